// Parabolic subsample fit of a lane result and the merger write it produces.
module fit_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_result,     // {sad_next, sad_min, sad_prev, lag, edge}
  input  logic [1:0]  in_lane,
  input  logic [5:0]  in_depth,
  input  logic        in_buffer,
  input  logic        in_last,

  output logic        write_valid,
  output logic        write_buffer,
  output logic [1:0]  write_lane,
  output logic [5:0]  write_depth,
  output logic        write_last,
  output logic [31:0] write_data     // {displacement 8.8, saturated SAD}
);

  // RESULT FIELDS
  logic [17:0] sad_next;
  logic [17:0] sad_min;
  logic [17:0] sad_prev;
  logic [8:0]  lag;
  logic        edge_hit;

  assign {sad_next, sad_min, sad_prev, lag, edge_hit} = in_result;

  // NUMERATOR AND DENOMINATOR
  logic        num_negative;
  logic [17:0] num_magnitude;
  logic [19:0] den_signed;
  logic        den_positive;

  assign num_negative  = sad_prev < sad_next;
  assign num_magnitude = num_negative ? sad_next - sad_prev : sad_prev - sad_next;
  assign den_signed    = 20'(sad_prev) + 20'(sad_next) - {1'b0, sad_min, 1'b0};
  assign den_positive  = !den_signed[19] && den_signed != '0;

  // OPERAND STAGE
  logic        op_valid;
  logic        op_clk;
  logic        op_take;
  logic        divider_ready;
  logic [17:0] op_numerator;
  logic [18:0] op_denominator;
  logic        op_negative;
  logic        op_zero;
  logic [8:0]  op_lag;
  logic [15:0] op_sad;
  logic [1:0]  op_lane;
  logic [5:0]  op_depth;
  logic        op_buffer;
  logic        op_last;

  assign in_ready = !op_valid;
  assign op_take  = op_valid && divider_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      op_valid <= 1'b0;
    else if (in_valid && in_ready)
      op_valid <= 1'b1;
    else if (op_take)
      op_valid <= 1'b0;

  clock_gate u_cg_op (
    .clk         (clk),
    .enable      (in_valid && in_ready),
    .test_enable (test_enable),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_numerator   <= num_magnitude;
    op_denominator <= den_signed[18:0];
    op_negative    <= num_negative;
    op_zero        <= edge_hit || !den_positive;
    op_lag         <= lag;
    op_sad         <= sad_min > 18'd65535 ? 16'hFFFF : sad_min[15:0];
    op_lane        <= in_lane;
    op_depth       <= in_depth;
    op_buffer      <= in_buffer;
    op_last        <= in_last;
  end

  // DIVIDER
  logic       divider_done;
  logic [7:0] quotient;

  fit_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (op_valid),
    .ready       (divider_ready),
    .numerator   (op_numerator),
    .denominator (op_denominator),
    .done        (divider_done),
    .quotient    (quotient)
  );

  // Fields wait here while the divider runs.
  logic        wait_clk;
  logic        wait_negative;
  logic        wait_zero;
  logic [8:0]  wait_lag;
  logic [15:0] wait_sad;
  logic [1:0]  wait_lane;
  logic [5:0]  wait_depth;
  logic        wait_buffer;
  logic        wait_last;

  clock_gate u_cg_wait (
    .clk         (clk),
    .enable      (op_take),
    .test_enable (test_enable),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_negative <= op_negative;
    wait_zero     <= op_zero;
    wait_lag      <= op_lag;
    wait_sad      <= op_sad;
    wait_lane     <= op_lane;
    wait_depth    <= op_depth;
    wait_buffer   <= op_buffer;
    wait_last     <= op_last;
  end

  // DISPLACEMENT
  logic [8:0]  fraction;
  logic [15:0] displacement;
  logic        write_clk;

  always_comb
    if (wait_zero)
      fraction = '0;
    else if (wait_negative)
      fraction = -{1'b0, quotient};
    else
      fraction = {1'b0, quotient};

  assign displacement = {wait_lag[7:0], 8'h00} + {{7{fraction[8]}}, fraction};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= divider_done;

  clock_gate u_cg_write (
    .clk         (clk),
    .enable      (divider_done),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_buffer <= wait_buffer;
    write_lane   <= wait_lane;
    write_depth  <= wait_depth;
    write_last   <= wait_last;
    write_data   <= {displacement, wait_sad};
  end

  // CHECKS
  always_ff @(posedge clk)
    if (rst_n && op_valid && !op_zero)
      assert (19'(op_numerator) <= op_denominator)
      else $error("fit numerator above denominator");

endmodule
