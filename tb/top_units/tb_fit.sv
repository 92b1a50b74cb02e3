`timescale 1ns/1ps

module tb_fit;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = !clk;

  // DUT
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_result = '0;
  logic [1:0]  in_lane = '0;
  logic [5:0]  in_depth = '0;
  logic        in_buffer = 1'b0;
  logic        in_last = 1'b0;
  logic        write_valid;
  logic        write_buffer;
  logic [1:0]  write_lane;
  logic [5:0]  write_depth;
  logic        write_last;
  logic [31:0] write_data;

  fit_unit u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_result    (in_result),
    .in_lane      (in_lane),
    .in_depth     (in_depth),
    .in_buffer    (in_buffer),
    .in_last      (in_last),
    .write_valid  (write_valid),
    .write_buffer (write_buffer),
    .write_lane   (write_lane),
    .write_depth  (write_depth),
    .write_last   (write_last),
    .write_data   (write_data)
  );

  // REFERENCE
  function automatic logic [31:0] expected_word(int prev, int minimum, int next, int lag, bit at_edge);
    longint num;
    longint den;
    longint magnitude;
    longint q;
    longint disp;
    longint sad;
    num = longint'(prev) - longint'(next);
    den = longint'(prev) + longint'(next) - 2 * longint'(minimum);
    if (at_edge || den == 0) begin
      q = 0;
    end else begin
      magnitude = num < 0 ? -num : num;
      q = (256 * magnitude + den) / (2 * den);
      if (num < 0)
        q = -q;
    end
    disp = longint'(lag) * 256 + q;
    sad = minimum > 65535 ? 65535 : minimum;
    return {disp[15:0], sad[15:0]};
  endfunction

  // STIMULUS QUEUE
  typedef struct {
    logic [63:0] result;
    logic [31:0] word;
    logic [9:0]  tag;
  } case_t;

  case_t pending[$];
  case_t sent[$];
  int    errors = 0;
  int    checked = 0;
  bit    corrupt = 1'b0;

  task automatic add_case(int prev, int minimum, int next, int lag, bit at_edge);
    case_t c;
    c.result = {18'(next), 18'(minimum), 18'(prev), 9'(lag), at_edge};
    c.word   = expected_word(prev, minimum, next, lag, at_edge);
    c.tag    = 10'($urandom);
    pending.push_back(c);
  endtask

  // A triple with the minimum in the middle and neighbors at or above it.
  task automatic add_random(int max_value);
    int minimum;
    int prev;
    int next;
    minimum = $urandom_range(max_value);
    prev    = minimum + $urandom_range(max_value - minimum);
    next    = minimum + $urandom_range(max_value - minimum);
    add_case(prev, minimum, next, $urandom_range(511) - 256, 1'b0);
  endtask

  // DRIVER
  int gap_max = 0;

  initial begin : driver
    case_t c;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    forever begin
      while (pending.size() == 0)
        @(posedge clk);
      c = pending.pop_front();
      #1;
      in_valid  = 1'b1;
      in_result = c.result;
      {in_buffer, in_last, in_lane, in_depth} = c.tag;
      sent.push_back(c);
      do @(posedge clk); while (!in_ready);
      #1 in_valid = 1'b0;
      repeat ($urandom_range(gap_max)) @(posedge clk);
    end
  end

  // MONITOR
  always @(posedge clk)
    if (rst_n && write_valid) begin
      case_t c;
      logic [31:0] want;
      if (sent.size() == 0) begin
        $error("write with no case outstanding");
        errors++;
      end else begin
        c = sent.pop_front();
        want = c.word;
        if (corrupt && checked == 100)
          want[16] = !want[16];
        if (write_data !== want || {write_buffer, write_last, write_lane, write_depth} !== c.tag) begin
          errors++;
          if (errors < 10)
            $error("fit %h: got %h tag %h, want %h tag %h", c.result, write_data,
                   {write_buffer, write_last, write_lane, write_depth}, want, c.tag);
        end
        checked++;
      end
    end

  // THROUGHPUT
  // With the input always valid, one result must leave every 6 cycles.
  int last_write = -1;
  int cycle = 0;
  int spacing_errors = 0;
  bit spacing_check = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && write_valid) begin
      if (spacing_check && last_write >= 0 && cycle - last_write != 6)
        spacing_errors++;
      last_write = cycle;
    end
  end

  // CASES
  initial begin
    int s0;
    automatic int table_values[6][3] = '{
      '{300, 100, 200}, '{1257, 1000, 1255}, '{1255, 1000, 1257},
      '{1259, 1000, 1253}, '{500, 100, 100}, '{100, 100, 100}};
    automatic int tops[4] = '{0, 1000, 65535, 262143 - 64};

    if ($test$plusargs("corrupt"))
      corrupt = 1'b1;

    // Specification examples
    foreach (table_values[k])
      add_case(table_values[k][0], table_values[k][1], table_values[k][2], 0, 1'b0);
    add_case(200, 100, 300, -3, 1'b0);
    add_case(70100, 70000, 70050, 5, 1'b0);

    // Exhaustive small neighbors around several minima
    foreach (tops[t]) begin
      s0 = tops[t];
      for (int a = 0; a < 48; a++)
        for (int b = 0; b < 48; b++)
          add_case(s0 + a, s0, s0 + b, (a * 7 + b) % 271 - 135, 1'b0);
    end

    // Extremes of the 18-bit fields, edges and every lag
    add_case(262143, 0, 0, 0, 1'b0);
    add_case(0, 0, 262143, 0, 1'b0);
    add_case(262143, 0, 262143, 0, 1'b0);
    add_case(262143, 262143, 262143, 0, 1'b0);
    add_case(262143, 0, 1, 0, 1'b0);
    add_case(1, 0, 262143, 0, 1'b0);
    for (int lag = -256; lag < 256; lag++) begin
      add_case(262143, 10, 400, lag, 1'b1);
      add_case(300, 10, 262143, lag, 1'b1);
      add_case(300, 10, 250, lag, 1'b0);
    end

    // Random triples over the full range and a narrow one
    repeat (20000)
      add_random(262143);
    repeat (20000)
      add_random(300);

    while (pending.size() != 0 || sent.size() != 0)
      @(posedge clk);
    repeat (10) @(posedge clk);

    // Back-to-back inputs for the spacing check
    gap_max = 0;
    last_write = -1;
    spacing_check = 1'b1;
    repeat (200)
      add_random(262143);
    while (pending.size() != 0 || sent.size() != 0)
      @(posedge clk);
    repeat (10) @(posedge clk);

    $display("fit: %0d words checked, %0d mismatches, %0d spacing errors", checked, errors, spacing_errors);
    if (errors != 0 || spacing_errors != 0)
      $fatal(1, "FAIL tb_fit");
    $display("PASS tb_fit");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL tb_fit: time-out");
  end

endmodule
