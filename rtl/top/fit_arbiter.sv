// Round-robin choice among the four lane result streams, gated by merger space.
module fit_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic [3:0]       res_valid,
  output logic [3:0]       res_ready,
  input  logic [3:0][63:0] res_data,
  input  logic [3:0]       res_last,

  input  logic [1:0][3:0]  slot_free,     // [buffer][lane]
  output logic             claim_valid,
  output logic             claim_buffer,
  output logic [1:0]       claim_lane,

  output logic             grant_valid,
  input  logic             grant_ready,
  output logic [63:0]      grant_result,
  output logic [1:0]       grant_lane,
  output logic [5:0]       grant_depth,
  output logic             grant_buffer,
  output logic             grant_last
);

  // LANE POSITION
  // Line k of a lane uses buffer k mod 2, so one parity bit per lane is enough.
  logic [3:0][5:0] depth;
  logic [3:0]      parity;
  logic [3:0]      eligible;

  for (genvar i = 0; i < 4; i++) begin : gen_lane
    assign eligible[i] = res_valid[i] && (depth[i] != '0 || slot_free[parity[i]][i]);
  end

  // CHOICE
  logic [1:0] last_lane;
  logic       choose;
  logic       found;
  logic [1:0] chosen;

  always_comb begin
    found  = 1'b0;
    chosen = last_lane;
    for (int k = 1; k <= 4; k++)
      if (!found && eligible[2'(last_lane + 2'(k))]) begin
        found  = 1'b1;
        chosen = 2'(last_lane + 2'(k));
      end
  end

  assign choose = found && (!grant_valid || grant_ready);

  always_comb begin
    res_ready         = '0;
    res_ready[chosen] = choose;
  end

  // POSITION UPDATE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      last_lane <= '0;
      parity    <= '0;
    end else if (choose) begin
      last_lane <= chosen;
      if (res_last[chosen])
        parity[chosen] <= !parity[chosen];
    end

  // Gates that feed reset flops also open in reset, so that a simulator
  // that sees no reset edge at time zero still clears the bank.
  for (genvar i = 0; i < 4; i++) begin : gen_depth
    logic depth_clk;

    clock_gate u_cg_depth (
      .clk         (clk),
      .enable      (res_ready[i] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (depth_clk)
    );

    always_ff @(posedge depth_clk or negedge rst_n)
      if (!rst_n)
        depth[i] <= '0;
      else if (res_last[i])
        depth[i] <= '0;
      else
        depth[i] <= depth[i] + 6'd1;
  end

  // CLAIM
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      claim_valid <= 1'b0;
    else
      claim_valid <= choose && depth[chosen] == '0;

  always_ff @(posedge clk)
    if (choose) begin
      claim_buffer <= parity[chosen];
      claim_lane   <= chosen;
    end

  // GRANT REGISTER
  logic grant_clk;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      grant_valid <= 1'b0;
    else if (choose)
      grant_valid <= 1'b1;
    else if (grant_ready)
      grant_valid <= 1'b0;

  clock_gate u_cg_grant (
    .clk         (clk),
    .enable      (choose),
    .test_enable (test_enable),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant_result <= res_data[chosen];
    grant_lane   <= chosen;
    grant_depth  <= depth[chosen];
    grant_buffer <= parity[chosen];
    grant_last   <= res_last[chosen];
  end

endmodule
