// Two-entry valid/ready register slice with registered ready and data.
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  logic in_fire;
  logic out_fire;
  assign in_fire  = in_valid && in_ready;
  assign out_fire = out_valid && out_ready;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      in_ready <= 1'b1;
      if (out_valid && !out_ready && in_fire)
        spare_valid <= 1'b1;
      else if (out_ready)
        spare_valid <= 1'b0;
      if (out_ready || !out_valid)
        out_valid <= spare_valid || in_fire;
      if (out_valid && !out_ready && in_fire)
        in_ready <= 1'b0;
      else if (spare_valid && !out_ready)
        in_ready <= 1'b0;
    end

  // DATA
  logic spare_load;
  logic out_load;
  logic spare_clk;
  logic out_clk;
  assign spare_load = in_fire && out_valid && !out_ready;
  assign out_load   = (out_ready || !out_valid) && (spare_valid || in_fire);

  clock_gate u_cg_spare (.clk, .enable(spare_load), .test_enable, .gated_clk(spare_clk));
  clock_gate u_cg_out   (.clk, .enable(out_load),   .test_enable, .gated_clk(out_clk));

  always_ff @(posedge spare_clk)
    spare_data <= in_data;

  always_ff @(posedge out_clk)
    out_data <= spare_valid ? spare_data : in_data;

endmodule
