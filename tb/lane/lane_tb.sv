// Unit testbench of one lane against the reference model's lane words.
`timescale 1ns/1ps

module lane_tb #(
  parameter int LANE_LAGS = 17
);

  localparam int MAX_WORDS = 65536;

  logic        clk_core = 1'b0;
  logic        rst_core_n;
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

  always #3.75 clk_core = !clk_core;

  sad_lane #(
    .LANE_LAGS (LANE_LAGS)
  ) dut (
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

  // VECTORS
  logic [107:0] load_words   [0:MAX_WORDS-1];   // {limit, ld_last, ld_data}
  logic [67:0]  expect_words [0:MAX_WORDS-1];   // {res_last, res_data}
  int           load_count;
  int           expect_count;

  function automatic int read_hex(input string path, output logic [107:0] words [0:MAX_WORDS-1]);
    int          handle;
    int          count;
    logic [107:0] value;
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", path);
    if ($fscanf(handle, "%h", count) != 1)
      $fatal(1, "no word count in %s", path);
    if (count > MAX_WORDS)
      $fatal(1, "%s holds %0d words, more than %0d", path, count, MAX_WORDS);
    for (int i = 0; i < count; i++)
      if ($fscanf(handle, "%h", value) != 1)
        $fatal(1, "%s ends after %0d of %0d words", path, i, count);
      else
        words[i] = value;
    $fclose(handle);
    return count;
  endfunction

  // SETTINGS
  int    seed;
  int    gap_percent;      // chance of an idle load cycle
  int    stall_percent;    // chance that res_ready goes low
  int    stall_cycles;     // longest res_ready low stretch
  int    timeout;
  int    line_limit;       // load only so many lines, 0 for all
  bit    strip_last;       // clear ld_last on every 256th beat
  string load_path;
  string expect_path;

  logic [107:0] scratch [0:MAX_WORDS-1];

  initial begin
    if (!$value$plusargs("load=%s", load_path))
      $fatal(1, "no +load file");
    if (!$value$plusargs("expect=%s", expect_path))
      $fatal(1, "no +expect file");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("gap=%d", gap_percent))
      gap_percent = 0;
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    if (!$value$plusargs("stall_cycles=%d", stall_cycles))
      stall_cycles = 1;
    if (!$value$plusargs("timeout=%d", timeout))
      timeout = 2000000;
    if (!$value$plusargs("lines=%d", line_limit))
      line_limit = 0;
    strip_last = $test$plusargs("strip_last");
    void'($urandom(seed));

    load_count = read_hex(load_path, load_words);
    expect_count = read_hex(expect_path, scratch);
    for (int i = 0; i < expect_count; i++)
      expect_words[i] = scratch[i][67:0];

    // A long line without ld_last must end at its 256th beat all the same.
    if (strip_last) begin
      int beats;
      beats = 0;
      for (int i = 0; i < load_count; i++) begin
        beats++;
        if (beats == 256)
          load_words[i][96] = 1'b0;
        if (load_words[i][96] || beats == 256)
          beats = 0;
      end
    end

    // Cut the loads after the given number of lines, and the expected words
    // after the lines of them that are long enough to give results.
    if (line_limit > 0) begin
      int beats;
      int lines;
      int kept;
      int ends;
      beats = 0;
      lines = 0;
      kept = 0;
      for (int i = 0; i < load_count && lines < line_limit; i++) begin
        beats++;
        if (load_words[i][96] || beats == 256) begin
          lines++;
          kept += (beats >= 32) ? 1 : 0;
          if (lines == line_limit)
            load_count = i + 1;
          beats = 0;
        end
      end
      ends = 0;
      for (int i = 0; i < expect_count; i++)
        if (ends == kept) begin
          expect_count = i;
          break;
        end else if (expect_words[i][64]) begin
          ends++;
        end
    end
    $display("lane_tb: LANE_LAGS %0d, %0d beats, %0d results expected, seed %0d",
             LANE_LAGS, load_count, expect_count, seed);
  end

  // RESET
  // A second reset of the minimum length, 4 cycles, can be asserted in
  // mid-traffic at a given cycle after the first one ends. The load stream
  // then starts over, as the top's would, and every result is expected again.
  logic reset_seen = 1'b0;
  logic reset_done = 1'b0;
  int   reset_at;

  initial begin
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = 0;
    rst_core_n = 1'b1;
    #1;
    rst_core_n = 1'b0;
    reset_seen = 1'b1;
    // Released a little after the edge, as the top's reset synchronizer does
    repeat (5) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    if (reset_at > 0) begin
      repeat (reset_at) @(posedge clk_core);
      #1;
      rst_core_n = 1'b0;
      repeat (4) @(posedge clk_core);
      #1 rst_core_n = 1'b1;
      $display("lane_tb: reset again from cycle %0d for 4 cycles", cycle - 4);
    end
    reset_done = 1'b1;
  end

  always @(posedge clk_core)
    if (!rst_core_n && (ld_ready || res_valid))
      $error("lane offers a transfer during reset");

  // Control outputs must be known from the start of reset on.
  always @(posedge clk_core)
    if (reset_seen && $isunknown({ld_ready, res_valid, sts_busy, sts_error}))
      $error("unknown control output: ld_ready %b res_valid %b sts_busy %b sts_error %b",
             ld_ready, res_valid, sts_busy, sts_error);

  // LOAD STREAM
  int beat_index = 0;

  always @(posedge clk_core)
    if (!rst_core_n) begin
      beat_index <= 0;
      ld_valid   <= 1'b0;
    end else begin
      if (ld_valid && ld_ready)
        beat_index <= beat_index + 1;
      if (!ld_valid || ld_ready) begin
        int next;
        next = beat_index + (ld_valid && ld_ready ? 1 : 0);
        if (next < load_count && ($urandom % 100) >= gap_percent) begin
          ld_valid         <= 1'b1;
          ld_data          <= load_words[next][95:0];
          ld_last          <= load_words[next][96];
          cfg_center_limit <= load_words[next][106:100];
        end else begin
          ld_valid <= 1'b0;
          ld_data  <= 'x;
          ld_last  <= 1'bx;
        end
      end
    end

  // RESULT STREAM
  int result_index = 0;
  int mismatches = 0;
  int stall_left = 0;
  longint first_result_cycle = 0;
  longint last_result_cycle = 0;
  longint cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (!rst_core_n)
      result_index <= 0;
    if (rst_core_n && res_valid && res_ready) begin
      if (result_index >= expect_count) begin
        $error("result %0d is one more than expected: %017h", result_index, {res_last, res_data});
        mismatches <= mismatches + 1;
      end else if ({res_last, res_data} !== expect_words[result_index][64:0]) begin
        $error("result %0d: got %017h, expected %017h", result_index, {res_last, res_data},
               expect_words[result_index][64:0]);
        mismatches <= mismatches + 1;
      end
      if (result_index == 0)
        first_result_cycle <= cycle;
      last_result_cycle <= cycle;
      if ($test$plusargs("trace_results"))
        $display("lane_tb: result %0d at cycle %0d", result_index, cycle);
      result_index <= result_index + 1;
    end

    if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      res_ready  <= 1'b0;
    end else if (rst_core_n && ($urandom % 100) < stall_percent) begin
      stall_left <= $urandom % stall_cycles;
      res_ready  <= 1'b0;
    end else begin
      res_ready <= rst_core_n;
    end
  end

  // END OF TEST
  int short_lines;
  logic last_line_bad;

  initial begin
    int beats_in_line;
    @(posedge rst_core_n);
    beats_in_line = 0;
    short_lines = 0;
    last_line_bad = 1'b0;
    for (int i = 0; i < load_count; i++) begin
      beats_in_line++;
      if (load_words[i][96] || beats_in_line == 256) begin
        last_line_bad = beats_in_line < 32 || !load_words[i][96];
        short_lines += (beats_in_line < 32) ? 1 : 0;
        beats_in_line = 0;
      end
    end

    fork
      begin
        wait (reset_done && result_index == expect_count && beat_index == load_count);
        repeat (200) @(posedge clk_core);
      end
      begin
        repeat (timeout) @(posedge clk_core);
        $error("time-out after %0d cycles with %0d of %0d results", timeout, result_index, expect_count);
        mismatches = mismatches + 1;
      end
    join_any
    disable fork;

    if (sts_busy)
      $error("sts_busy still high after the last result");
    if (sts_error !== last_line_bad)
      $error("sts_error is %b, the last line makes it %b", sts_error, last_line_bad);
    if (result_index != expect_count)
      $error("%0d results of %0d expected", result_index, expect_count);
    if (result_index > 1)
      $display("lane_tb: %0d cycles a result after the first", (last_result_cycle - first_result_cycle) / (result_index - 1));
    if (mismatches == 0 && result_index == expect_count && !sts_busy && sts_error === last_line_bad)
      $display("lane_tb: PASS, %0d results checked", result_index);
    else
      $fatal(1, "lane_tb: FAIL, %0d mismatches", mismatches);
    $finish;
  end

endmodule
