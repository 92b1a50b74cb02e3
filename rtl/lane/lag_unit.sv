// One lag of the search: absolute differences, adder tree and SAD accumulator.
module lag_unit (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [47:0] reference,     // four window samples at this lag
  input  logic [47:0] tracking,      // four kernel samples
  input  logic        accumulate,
  input  logic        first_next,    // the next sum starts a depth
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
  // The start flag is registered in every lag unit and selects after the
  // adder, to keep its fan-out off the accumulator path.
  logic        first;
  logic [13:0] word_sum;
  logic        accumulator_clk;

  always_ff @(posedge clk)
    first <= first_next;

  assign word_sum = 14'(difference[0]) + 14'(difference[1]) + 14'(difference[2]) + 14'(difference[3]);

  clock_gate u_cg_accumulator (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk)
    sad <= first ? 18'(word_sum) : sad + 18'(word_sum);

endmodule
