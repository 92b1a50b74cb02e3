// Radix-4 restoring divider for the subsample fit, floor((256*num + den) / (2*den)).
module fit_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        start,
  output logic        ready,
  input  logic [17:0] numerator,     // |S- - S+|
  input  logic [18:0] denominator,   // S- + S+ - 2*S0, never below |S- - S+|

  output logic        done,
  output logic [7:0]  quotient
);

  // The quotient never exceeds 128 because |num| <= den, so 8 bits and
  // four radix-4 steps cover it.
  localparam logic [2:0] STEP_CAPTURE = 3'd1;
  localparam logic [2:0] STEP_SETUP   = 3'd2;
  localparam logic [2:0] STEP_DONE    = 3'd6;

  // SEQUENCE
  logic [2:0] step;

  assign ready = step == 3'd0 || step == STEP_DONE;
  assign done  = step == STEP_DONE;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      step <= '0;
    else if (start && ready)
      step <= STEP_CAPTURE;
    else if (step == STEP_DONE)
      step <= '0;
    else if (step != 3'd0)
      step <= step + 3'd1;

  // OPERANDS
  logic        operand_clk;
  logic [17:0] held_numerator;
  logic [18:0] held_denominator;

  clock_gate u_cg_operand (
    .clk         (clk),
    .enable      (start && ready),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    held_numerator   <= numerator;
    held_denominator <= denominator;
  end

  // ITERATION
  logic        iterate_clk;
  logic        iterating;
  logic [20:0] remainder;
  logic [7:0]  dividend_low;
  logic [19:0] divisor;
  logic [20:0] setup_remainder;
  logic [20:0] trial_high;
  logic [20:0] remainder_high;
  logic [20:0] trial_low;
  logic [20:0] remainder_low;
  logic        bit_high;
  logic        bit_low;

  assign iterating = step >= STEP_SETUP && step < STEP_DONE;

  clock_gate u_cg_iterate (
    .clk         (clk),
    .enable      (step == STEP_CAPTURE || iterating),
    .test_enable (test_enable),
    .gated_clk   (iterate_clk)
  );

  // The dividend 256*num + den splits into den[7:0] below and num + den[18:8]
  // above, and the upper part is already below the divisor.
  assign setup_remainder = 21'(held_numerator) + 21'(held_denominator[18:8]);

  assign trial_high     = {remainder[19:0], dividend_low[7]};
  assign bit_high       = trial_high >= 21'(divisor);
  assign remainder_high = bit_high ? trial_high - 21'(divisor) : trial_high;
  assign trial_low      = {remainder_high[19:0], dividend_low[6]};
  assign bit_low        = trial_low >= 21'(divisor);
  assign remainder_low  = bit_low ? trial_low - 21'(divisor) : trial_low;

  always_ff @(posedge iterate_clk)
    if (step == STEP_CAPTURE) begin
      remainder    <= setup_remainder;
      dividend_low <= held_denominator[7:0];
      divisor      <= {held_denominator, 1'b0};
      quotient     <= '0;
    end else begin
      remainder    <= remainder_low;
      dividend_low <= {dividend_low[5:0], 2'b00};
      quotient     <= {quotient[5:0], bit_high, bit_low};
    end

endmodule
