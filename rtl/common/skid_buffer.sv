// Two-entry valid/ready register slice with registered ready and data.
module skid_buffer #(
  parameter int WIDTH      = 8,
  parameter int FLAG_WIDTH = 1    // top bits that are control flags, such as a last flag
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
  // The flags are control outputs, so they are reset. Gates that feed reset
  // flops also open in reset, so that a simulator that sees no reset edge at
  // time zero still clears them.
  localparam int PAYLOAD_WIDTH = WIDTH - FLAG_WIDTH;

  logic spare_load;
  logic out_load;
  logic spare_clk;
  logic out_clk;
  assign spare_load = in_fire && out_valid && !out_ready;
  assign out_load   = (out_ready || !out_valid) && (spare_valid || in_fire);

  clock_gate u_cg_spare (.clk, .enable(spare_load || !rst_n), .test_enable, .gated_clk(spare_clk));
  clock_gate u_cg_out   (.clk, .enable(out_load || !rst_n),   .test_enable, .gated_clk(out_clk));

  logic [FLAG_WIDTH-1:0]    spare_flags;
  logic [PAYLOAD_WIDTH-1:0] spare_payload;
  logic [FLAG_WIDTH-1:0]    out_flags;
  logic [PAYLOAD_WIDTH-1:0] out_payload;

  always_ff @(posedge spare_clk or negedge rst_n)
    if (!rst_n)
      spare_flags <= '0;
    else
      spare_flags <= in_data[WIDTH-1:PAYLOAD_WIDTH];

  always_ff @(posedge spare_clk)
    spare_payload <= in_data[PAYLOAD_WIDTH-1:0];

  always_ff @(posedge out_clk or negedge rst_n)
    if (!rst_n)
      out_flags <= '0;
    else
      out_flags <= spare_valid ? spare_flags : in_data[WIDTH-1:PAYLOAD_WIDTH];

  always_ff @(posedge out_clk)
    out_payload <= spare_valid ? spare_payload : in_data[PAYLOAD_WIDTH-1:0];

  assign spare_data = {spare_flags, spare_payload};
  assign out_data   = {out_flags, out_payload};

endmodule
