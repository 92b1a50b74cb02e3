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
  // Each step compares the shifted remainder with one, two and three times
  // the divisor in parallel, so two quotient bits cost one subtractor delay.
  logic        iterate_clk;
  logic        iterating;
  logic [19:0] remainder;
  logic [7:0]  dividend_low;
  logic [19:0] divisor;
  logic [21:0] divisor_triple;
  logic [19:0] setup_remainder;
  logic [21:0] shifted;
  logic [22:0] minus_one;
  logic [22:0] minus_two;
  logic [22:0] minus_three;
  logic [1:0]  digit;
  logic [19:0] remainder_next;

  assign iterating = step >= STEP_SETUP && step < STEP_DONE;

  clock_gate u_cg_iterate (
    .clk         (clk),
    .enable      (step == STEP_CAPTURE || iterating),
    .test_enable (test_enable),
    .gated_clk   (iterate_clk)
  );

  // The dividend 256*num + den splits into den[7:0] below and num + den[18:8]
  // above, and the upper part is already below the divisor.
  assign setup_remainder = 20'(held_numerator) + 20'(held_denominator[18:8]);

  assign shifted     = {remainder, dividend_low[7:6]};
  assign minus_one   = {1'b0, shifted} - {3'b000, divisor};
  assign minus_two   = {1'b0, shifted} - {2'b00, divisor, 1'b0};
  assign minus_three = {1'b0, shifted} - {1'b0, divisor_triple};

  always_comb
    if (!minus_three[22]) begin
      digit          = 2'd3;
      remainder_next = minus_three[19:0];
    end else if (!minus_two[22]) begin
      digit          = 2'd2;
      remainder_next = minus_two[19:0];
    end else if (!minus_one[22]) begin
      digit          = 2'd1;
      remainder_next = minus_one[19:0];
    end else begin
      digit          = 2'd0;
      remainder_next = shifted[19:0];
    end

  always_ff @(posedge iterate_clk)
    if (step == STEP_CAPTURE) begin
      remainder      <= setup_remainder;
      dividend_low   <= held_denominator[7:0];
      divisor        <= {held_denominator, 1'b0};
      divisor_triple <= 22'({held_denominator, 1'b0}) + 22'({held_denominator, 2'b00});
      quotient       <= '0;
    end else begin
      remainder    <= remainder_next;
      dividend_low <= {dividend_low[5:0], 2'b00};
      quotient     <= {quotient[5:0], digit};
    end

endmodule
