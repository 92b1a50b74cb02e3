// Lane testbench for the load banks, with lines back to back so that beats wait for a bank.
`timescale 1ns/1ps

module lane_bank_tb;

  localparam int MAX_LINES   = 64;
  localparam int MAX_BEATS   = 8192;
  localparam int MAX_RESULTS = 2048;
  localparam int MAX_ERRORS  = 20;

  // CLOCK
  real core_period = 7.5;
  logic clk_core = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // LANE
  logic        rst_core_n = 1'b1;
  logic        ld_valid = 1'b0;
  logic [95:0] ld_data = '0;
  logic        ld_last = 1'b0;
  logic        ld_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_last;
  logic        res_ready = 1'b0;
  logic [6:0]  cfg_center_limit = 7'd0;
  logic        sts_busy;
  logic        sts_error;
  logic [3:0]  scan_out;

  sad_lane dut (
    .clk_core,
    .rst_core_n,
    .ld_valid,
    .ld_data,
    .ld_last,
    .ld_ready,
    .res_valid,
    .res_data,
    .res_last,
    .res_ready,
    .cfg_center_limit,
    .sts_busy,
    .sts_error,
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (4'b0000),
    .scan_out
  );

  // RUN CONTROL
  string       test_name = "back_to_back";
  int unsigned seed = 1;
  int          error_count = 0;

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int permille);
    return (random32() % 1000) < permille;
  endfunction

  // LINES
  // Every beat is {limit, ld_last, ld_data} and every expected word is
  // {res_last, res_data}. The lines of all cases of a run are sent as one
  // stream, and a line's results depend only on the line itself.
  logic [103:0] beats [0:MAX_BEATS-1];
  logic [64:0]  expected [0:MAX_RESULTS-1];
  int beat_total = 0;
  int result_total = 0;
  int line_total = 0;

  int line_first_beat   [0:MAX_LINES-1];
  int line_beats        [0:MAX_LINES-1];
  int line_depths       [0:MAX_LINES-1];
  int line_first_result [0:MAX_LINES-1];
  bit line_kept         [0:MAX_LINES-1];
  bit line_bad          [0:MAX_LINES-1];   // short, or ended at its 256th beat without ld_last
  int beat_line         [0:MAX_BEATS-1];
  int result_line       [0:MAX_RESULTS-1];

  logic [107:0] load_file [0:2047];
  logic [67:0]  lane_file [0:1023];

  // Reads one lane's loads and words from a case. With strip_last, the 256th
  // beat of a line loses its ld_last, and the lane must end the line itself.
  task automatic add_case(input string case_name, input int lane, input bit strip_last);
    string folder;
    int    load_count;
    int    word_count;
    int    beats_in_line;
    int    words_used;
    int    line;

    folder = $sformatf("tests/cases/%s/", case_name);
    for (int i = 0; i < 2048; i++)
      load_file[i] = '0;
    for (int i = 0; i < 1024; i++)
      lane_file[i] = '0;
    $readmemh({folder, $sformatf("load%0d.hex", lane)}, load_file);
    $readmemh({folder, $sformatf("lane%0d.hex", lane)}, lane_file);
    load_count = int'(load_file[0]);
    word_count = int'(lane_file[0]);
    if (load_count == 0 || load_count > 2047 || word_count > 1023) begin
      fail($sformatf("case %s lane %0d: no vectors read", case_name, lane));
      return;
    end

    beats_in_line = 0;
    words_used = 0;
    for (int i = 1; i <= load_count; i++) begin
      logic [107:0] word;
      word = load_file[i];
      if (beats_in_line == 0) begin
        line_first_beat[line_total] = beat_total;
        line_first_result[line_total] = result_total;
      end
      beats_in_line++;
      if (strip_last && beats_in_line == 256)
        word[96] = 1'b0;
      beats[beat_total] = {word[106:100], word[96:0]};
      beat_line[beat_total] = line_total;
      beat_total++;

      if (word[96] || beats_in_line == 256) begin
        line = line_total;
        line_beats[line] = beats_in_line;
        line_kept[line] = beats_in_line >= 32;
        line_bad[line] = !line_kept[line] || !word[96];
        line_depths[line] = line_kept[line] ? (4 * beats_in_line - 64) / 16 + 1 : 0;
        for (int d = 0; d < line_depths[line]; d++) begin
          expected[result_total] = lane_file[1 + words_used + d][64:0];
          result_line[result_total] = line;
          if (expected[result_total][64] != (d == line_depths[line] - 1))
            fail($sformatf("case %s lane %0d: res_last of line %0d does not fall on its depth %0d",
                           case_name, lane, line, line_depths[line] - 1));
          result_total++;
        end
        words_used += line_depths[line];
        line_total++;
        beats_in_line = 0;
      end
    end
    if (beats_in_line != 0 || words_used != word_count)
      fail($sformatf("case %s lane %0d: %0d words for %0d depths, or a line left open",
                     case_name, lane, word_count, words_used));
  endtask

  // SETTINGS
  int gap_permille   = 0;   // chance of an idle load cycle
  int stall_permille = 0;   // chance that res_ready falls
  int stall_longest  = 1;   // longest res_ready low stretch, cycles

  task automatic choose_test();
    case (test_name)
      // Three lines of 256 beats from each of two lanes, back to back.
      "back_to_back": begin
        add_case("workload", 0, 1'b0);
        add_case("workload", 1, 1'b0);
      end
      // Sixteen lines of 33 to 235 beats at several limits.
      "mixed":
        for (int lane = 0; lane < 4; lane++)
          add_case("random", lane, 1'b0);
      // Short lines whose first beat waits for a bank: 100, 256, 10, 32, 31,
      // 33 and 256 beats.
      "short":
        for (int lane = 0; lane < 4; lane++)
          add_case("lengths", lane, 1'b0);
      // Lines of 256 beats without ld_last
      "no_last": begin
        add_case("workload", 2, 1'b1);
        add_case("shift", 0, 1'b1);
      end
      // res_ready low for up to 1,500 cycles, gaps in the load stream
      "hold": begin
        for (int lane = 0; lane < 4; lane++)
          add_case("flat", lane, 1'b0);
        add_case("limit", 0, 1'b0);
        add_case("limit", 3, 1'b0);
        gap_permille = 200;
        stall_permille = 2;
        stall_longest = 1500;
      end
      // Short res_ready stalls and many load gaps
      "jitter": begin
        for (int lane = 0; lane < 4; lane++)
          add_case("shift", lane, 1'b0);
        add_case("lags17", 2, 1'b0);
        add_case("lags17", 3, 1'b0);
        gap_permille = 300;
        stall_permille = 400;
        stall_longest = 12;
      end
      default:
        fail({"unknown test ", test_name});
    endcase
  endtask

  // RESET
  longint cycle = 0;
  longint checks_from = -1;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  always @(posedge clk_core)
    if (!rst_core_n && (ld_ready || res_valid))
      fail("lane offers a transfer during reset");

  // LOAD STREAM
  // The limit is driven with a line's first beat only and is random in every
  // other cycle, since the lane takes it with the first beat.
  int beats_sent = 0;

  always @(posedge clk_core)
    if (checks_from >= 0) begin
      int next;
      next = beats_sent;
      if (ld_valid && ld_ready) begin
        beats_sent <= beats_sent + 1;
        next = beats_sent + 1;
      end
      if (!ld_valid || ld_ready) begin
        if (next < beat_total && !chance(gap_permille)) begin
          ld_valid <= 1'b1;
          ld_data  <= beats[next][95:0];
          ld_last  <= beats[next][96];
          cfg_center_limit <= (line_first_beat[beat_line[next]] == next)
                              ? beats[next][103:97] : 7'(random32() % 120);
        end else begin
          ld_valid <= 1'b0;
          ld_data  <= {3{random32()}};
          ld_last  <= random32() % 2;
          cfg_center_limit <= 7'(random32() % 120);
        end
      end else if (line_first_beat[beat_line[beats_sent]] != beats_sent) begin
        cfg_center_limit <= 7'(random32() % 120);
      end
    end

  // RESULT STREAM
  int     results_seen = 0;
  int     stall_left = 0;
  logic   held_valid = 1'b0;
  logic [64:0] held_word;

  always @(posedge clk_core)
    if (checks_from >= 0) begin
      if (held_valid && (!res_valid || {res_last, res_data} !== held_word))
        fail("a result changed or left before it was taken");
      held_valid <= res_valid && !res_ready;
      held_word  <= {res_last, res_data};

      if (res_valid && res_ready) begin
        if (results_seen >= result_total) begin
          fail($sformatf("result %0d is one more than expected: %017h", results_seen, {res_last, res_data}));
        end else if ({res_last, res_data} !== expected[results_seen]) begin
          int line;
          line = result_line[results_seen];
          fail($sformatf("line %0d word %0d: expected %017h, seen %017h", line,
                         results_seen - line_first_result[line], expected[results_seen], {res_last, res_data}));
        end
        results_seen <= results_seen + 1;
      end

      if (stall_left > 0) begin
        stall_left <= stall_left - 1;
        res_ready  <= 1'b0;
      end else if (chance(stall_permille)) begin
        stall_left <= random32() % stall_longest;
        res_ready  <= 1'b0;
      end else begin
        res_ready <= 1'b1;
      end
    end

  // BANK OCCUPANCY
  // A kept line takes its bank from its last beat until the last reference
  // read of its last depth. By that read the line's words up to its
  // second-last are made, and up to three of them can still wait in the
  // result register and the two-entry skid buffer. Seen from the ports, the
  // bank is therefore surely taken from the second edge after the last beat
  // (ld_ready is a register) until the line's fifth-last word leaves, and
  // surely free once its last word has left. With two lines surely held no
  // beat may be taken, and with at most one possibly held ld_ready must be
  // high.
  longint line_end_edge     [0:MAX_LINES-1];
  longint line_drain_edge   [0:MAX_LINES-1];   // fifth-last word left
  longint line_done_edge    [0:MAX_LINES-1];
  int     late_beats        = 0;   // beats taken in the edge after a kept line ended, with the other bank held

  initial
    for (int i = 0; i < MAX_LINES; i++) begin
      line_end_edge[i] = -1;
      line_drain_edge[i] = -1;
      line_done_edge[i] = -1;
    end

  always @(posedge clk_core)
    if (checks_from >= 0 && cycle >= checks_from) begin
      int surely_held;
      int maybe_held;
      int oldest;
      surely_held = 0;
      maybe_held = 0;
      oldest = -1;
      for (int i = 0; i < line_total; i++)
        if (line_kept[i] && line_end_edge[i] >= 0) begin
          if (line_done_edge[i] < 0)
            maybe_held++;
          if (line_end_edge[i] <= cycle - 2 && line_drain_edge[i] < 0) begin
            surely_held++;
            if (oldest < 0)
              oldest = i;
          end
        end

      if (surely_held >= 2 && ld_ready)
        fail($sformatf("ld_ready high while both banks hold lines (line %0d has given %0d of %0d words)",
                       oldest, results_seen - line_first_result[oldest], line_depths[oldest]));
      if (maybe_held <= 1 && !ld_ready)
        fail($sformatf("ld_ready low with a bank free (%0d lines held)", maybe_held));
      if (surely_held >= 1 && !sts_busy)
        fail("sts_busy low while a line is held");

      for (int i = 0; i < line_total; i++)
        if (line_end_edge[i] >= 0 && line_end_edge[i] == cycle - 2 && sts_error !== line_bad[i])
          fail($sformatf("sts_error %b after line %0d of %0d beats, expected %b",
                         sts_error, i, line_beats[i], line_bad[i]));

      if (ld_valid && ld_ready) begin
        int line;
        line = beat_line[beats_sent];
        if (beats_sent == line_first_beat[line] + line_beats[line] - 1)
          line_end_edge[line] <= cycle;
        if (line > 0 && line_kept[line - 1] && line_end_edge[line - 1] == cycle - 1 && surely_held >= 1)
          late_beats <= late_beats + 1;
      end
      if (res_valid && res_ready && results_seen < result_total) begin
        int line;
        line = result_line[results_seen];
        if (results_seen == line_first_result[line] + line_depths[line] - 5)
          line_drain_edge[line] <= cycle;
        if (results_seen == line_first_result[line] + line_depths[line] - 1)
          line_done_edge[line] <= cycle;
      end
    end

  // MAIN
  initial begin
    longint limit_cycles;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;

    choose_test();
    if (line_total > MAX_LINES || beat_total > MAX_BEATS || result_total > MAX_RESULTS)
      fail($sformatf("test %s needs more room: %0d lines, %0d beats, %0d words", test_name,
                     line_total, beat_total, result_total));
    $display("run test=%s seed=%0d clk_core %0.3f ns: %0d lines, %0d beats, %0d words expected",
             test_name, seed, core_period, line_total, beat_total, result_total);

    // Reset of 8 cycles, released a little after an edge as the top's
    // synchronizer does.
    #1 rst_core_n = 1'b0;
    repeat (8) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    @(posedge clk_core);
    checks_from = cycle + 2;

    limit_cycles = 40 * longint'(result_total) + 4 * longint'(beat_total) + 2000;
    if (stall_permille > 0)
      limit_cycles *= 4;
    fork
      wait (results_seen == result_total && beats_sent == beat_total);
      begin
        repeat (limit_cycles) @(posedge clk_core);
        fail($sformatf("time-out after %0d cycles with %0d of %0d words and %0d of %0d beats",
                       limit_cycles, results_seen, result_total, beats_sent, beat_total));
      end
    join_any
    disable fork;
    repeat (100) @(posedge clk_core);

    if (sts_busy)
      fail("sts_busy still high after the last word");
    if (sts_error !== line_bad[line_total - 1])
      fail($sformatf("sts_error %b at the end, the last line makes it %b", sts_error, line_bad[line_total - 1]));
    if (late_beats == 0)
      fail("no beat was taken while both banks were about to be held");
    $display("%0d words checked, %0d beats waited for a bank", results_seen, late_beats);

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
