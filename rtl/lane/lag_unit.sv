// One lag of the search: absolute differences, adder tree and SAD accumulator.
module lag_unit (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [47:0] reference,     // four window samples at this lag
  input  logic [47:0] tracking,      // four kernel samples
  input  logic        accumulate,
  input  logic        clear_next,    // clear ahead of a depth's first sum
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
  // The accumulator is cleared in the cycle before a depth's first sum, so
  // that the clear flag, whose copies synthesis may merge into one net of
  // high fan-out, meets the sum only at the register input.
  logic clear;
  logic accumulator_clk;

  always_ff @(posedge clk)
    clear <= clear_next;

  clock_gate u_cg_accumulator (
    .clk         (clk),
    .enable      (accumulate || clear),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk)
    if (clear)
      sad <= 18'd0;
    else
      sad <= sad + 18'(difference[0]) + 18'(difference[1]) + 18'(difference[2]) + 18'(difference[3]);

endmodule
