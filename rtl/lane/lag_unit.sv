// One lag of the search: absolute differences, adder tree and SAD accumulator.
module lag_unit (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [47:0] reference,     // four window samples at this lag
  input  logic [47:0] tracking,      // four kernel samples
  input  logic        accumulate,
  input  logic        first,
  output logic [17:0] sad
);

  // ABSOLUTE DIFFERENCES
  logic [11:0] difference [0:3];

  for (genvar k = 0; k < 4; k++) begin : g_sample
    logic signed [12:0] delta;
    assign delta = $signed({tracking[12*k+11], tracking[12*k +: 12]}) - $signed({reference[12*k+11], reference[12*k +: 12]});

    always_ff @(posedge clk)
      difference[k] <= delta[12] ? 12'(-delta) : delta[11:0];
  end

  // ADDER TREE AND ACCUMULATOR
  logic [13:0] word_sum;
  logic [17:0] base;
  logic        accumulator_clk;

  assign word_sum = 14'(difference[0]) + 14'(difference[1]) + 14'(difference[2]) + 14'(difference[3]);
  assign base     = first ? 18'd0 : sad;

  clock_gate u_cg_accumulator (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk)
    sad <= base + 18'(word_sum);

endmodule
