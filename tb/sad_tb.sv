`timescale 1ns/1ps

module sad_tb;

  import sad_ref_pkg::*;

  // CLOCKS
  localparam real AHB_PERIOD = 10.0;
  localparam real AHB_PHASE  = 3.1;  // first clk_ahb edge, keeps the two clocks' edges apart by varying amounts

  real core_period = 7.5;
  logic clk_core = 1'b0;
  logic clk_ahb  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(AHB_PHASE);
    forever begin
      clk_ahb = 1'b1;
      #(AHB_PERIOD / 2.0);
      clk_ahb = 1'b0;
      #(AHB_PERIOD / 2.0);
    end
  end

  // PORTS
  logic         rst_core_n = 1'b1;
  logic         rst_ahb_n  = 1'b1;
  logic         rf_valid = 1'b0;
  logic         rf_ready;
  logic [95:0]  rf_data = '0;
  logic         rf_last = 1'b0;
  logic [128:0] iq_in = '0;
  logic [128:0] iq_out;
  logic         disp_valid;
  logic         disp_ready = 1'b0;
  logic [31:0]  disp_data;
  logic         disp_last;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [2:0]   ahb_hburst = 3'b000;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;
  logic         irq;

  // HREADY is the slave's own HREADYOUT, except in a wait state that the
  // bench puts in as if another slave were stretching its data phase
  logic foreign_wait = 1'b0;
  assign ahb_hready = ahb_hreadyout & ~foreign_wait;

  sad_top dut (
    .clk_core      (clk_core),
    .clk_ahb       (clk_ahb),
    .rst_core_n    (rst_core_n),
    .rst_ahb_n     (rst_ahb_n),
    .rf_valid      (rf_valid),
    .rf_ready      (rf_ready),
    .rf_data       (rf_data),
    .rf_last       (rf_last),
    .iq_in         (iq_in),
    .iq_out        (iq_out),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_data     (disp_data),
    .disp_last     (disp_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .irq           (irq)
  );

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_INT_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_INT_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_LINES_IN   = 12'h014;
  localparam logic [11:0] ADDR_LINES_OUT  = 12'h018;
  localparam logic [11:0] ADDR_RESULTS    = 12'h01C;
  localparam logic [11:0] ADDR_ERRORS     = 12'h020;
  localparam logic [31:0] ID_VALUE        = 32'h5AD0_0100;
  localparam int          LIMIT_RESET     = 32;

  // STIMULUS TABLES
  localparam int          LINE_KINDS[12]     = '{1, 1, 1, 1, 1, 1, 0, 0, 2, 3, 4, 5};
  localparam int          RANDOM_LIMITS[7]   = '{0, 5, 17, 32, 64, 119, 127};
  localparam int          MIDLINE_LIMITS[6]  = '{3, 10, 24, 48, 90, 119};
  localparam int          SWEEP_LIMITS[2]    = '{6, 14};
  localparam logic [11:0] UNMAPPED[8]        = '{12'h024, 12'h028, 12'h03C, 12'h040, 12'h104, 12'h200, 12'h804, 12'hFFC};

  // RUN CONTROL
  string test_name = "workload";
  int unsigned seed = 1;
  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  function automatic string hex33(input word_t word);
    return $sformatf("%0d_%08h", word[32], word[31:0]);
  endfunction

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    return next_random(random_state);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic void random_line(input int beats_count, input int kind, input int shift_quarters,
                                      input int slope_quarters, output beat_t beats[]);
    make_line(random_state, beats_count, kind, shift_quarters, slope_quarters, beats);
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  longint core_cycle = 0;
  longint ahb_cycle  = 0;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_ahb)
    ahb_cycle <= ahb_cycle + 1;

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic ahb_cycles(input int count);
    repeat (count) @(posedge clk_ahb);
  endtask

  // LINE STORE
  beat_t     store_data[$];
  bit        store_last[$];
  int        line_first[$];
  int        line_beats[$];
  int        line_segment[$];  // results.hex segment of a directed line, or -1
  int        line_file_limit[$];
  real       line_start_time[$];
  real       line_reach_time[$];  // acceptance of the 17th beat
  word_t     file_words[$];
  int        segment_first[$];
  int        segment_words[$];

  function automatic int add_line(input beat_t beats[], input int segment, input int file_limit);
    int id;
    id = line_first.size();
    line_first.push_back(store_data.size());
    line_beats.push_back(beats.size());
    line_segment.push_back(segment);
    line_file_limit.push_back(file_limit);
    line_start_time.push_back(0.0);
    line_reach_time.push_back(1.0e30);
    foreach (beats[i]) begin
      store_data.push_back(beats[i]);
      store_last.push_back(i == beats.size() - 1);
    end
    return id;
  endfunction

  function automatic void model_words(input int id, input int limit, output word_t words[$]);
    beat_t beats[];
    beats = new[line_beats[id]];
    foreach (beats[i])
      beats[i] = store_data[line_first[id] + i];
    line_words(beats, 0, line_beats[id], limit, words);
  endfunction

  // CONFIGURATION LOG
  // Each entry says that the core's limit changed to value at some time in
  // [begin, end]. A line takes the limit in force when its first beat reaches
  // its lane, which is after the port accepts that beat and, because the path
  // from the port to a lane holds fewer than 16 beats, no later than the
  // acceptance of its 17th beat. A line whose two times straddle an entry's
  // begin may take either value, and a line that starts after its end takes
  // the new one.
  localparam int REACH_BEAT = 16;

  real cfg_begin[$];
  real cfg_end[$];
  int  cfg_value[$];
  int  ctrl_limit = LIMIT_RESET;  // the AHB domain's CTRL.center_limit
  bit  ctrl_enable = 1'b1;

  function automatic int log_config(input real begin_time, input int value);
    cfg_begin.push_back(begin_time);
    cfg_end.push_back(1.0e30);
    cfg_value.push_back(value);
    return cfg_value.size() - 1;
  endfunction

  function automatic void close_config(input int entry, input real end_time);
    cfg_end[entry] = end_time;
  endfunction

  function automatic void limit_candidates(input real start_time, input real reach_time, output int values[$]);
    values.delete();
    values.push_back(LIMIT_RESET);
    foreach (cfg_value[e]) begin
      if (start_time > cfg_end[e]) begin
        values.delete();
        values.push_back(cfg_value[e]);
      end else if (reach_time >= cfg_begin[e]) begin
        bit known;
        known = 1'b0;
        foreach (values[v])
          if (values[v] == cfg_value[e])
            known = 1'b1;
        if (!known)
          values.push_back(cfg_value[e]);
      end
    end
  endfunction

  // RF STREAM DRIVER
  int  send_queue[$];
  int  gap_percent = 0;
  int  gap_max = 4;
  int  gap_beat = -1;  // two idle cycles before this beat of every line
  int  max_outstanding = 0;  // lines not yet fully delivered, 0 for no limit
  int  send_line = -1;
  int  send_beat = 0;
  int  gap_left = 0;
  int  pause_at_beat = -1;  // holds the line before this beat
  longint beats_accepted = 0;
  int  lines_started = 0;
  int  lines_sent = 0;
  int  kept_sent = 0;
  int  errors_sent = 0;
  int  expect_lines[$];
  int  lines_delivered = 0;
  longint figure_start_cycle = -1;
  longint round_end_cycle[$];
  longint round_end_words[$];

  function automatic void drive_beat();
    beat_t beat;
    beat = store_data[line_first[send_line] + send_beat];
    rf_valid <= 1'b1;
    rf_data  <= beat;
    rf_last  <= store_last[line_first[send_line] + send_beat];
  endfunction

  function automatic void drive_idle();
    rf_valid <= 1'b0;
    rf_data  <= {random32(), random32(), random32()};
    rf_last  <= random32() & 1;
  endfunction

  function automatic bit may_start_line();
    if (send_queue.size() == 0)
      return 1'b0;
    if (max_outstanding == 0)
      return 1'b1;
    return (kept_sent - lines_delivered) < max_outstanding;
  endfunction

  always @(posedge clk_core) begin
    // Transfer at this edge
    if (rf_valid && rf_ready === 1'b1) begin
      if (rst_core_n !== 1'b1)
        fail("rf_ready high while rst_core_n is low");
      beats_accepted++;
      if (send_beat == 0) begin
        line_start_time[send_line] = $realtime;
        lines_started++;
        if (lines_started == 8)
          figure_start_cycle = core_cycle;
        if (kept_beats(line_beats[send_line]) != 0)
          expect_lines.push_back(send_line);
      end
      if (send_beat == REACH_BEAT)
        line_reach_time[send_line] = $realtime;
      send_beat++;
      if (send_beat == line_beats[send_line]) begin
        lines_sent++;
        if (kept_beats(line_beats[send_line]) != 0)
          kept_sent++;
        if (line_beats[send_line] < MIN_BEATS || line_beats[send_line] > MAX_BEATS)
          errors_sent++;
        send_line = -1;
      end
    end

    // A core reset abandons the line being sent
    if (rst_core_n !== 1'b1 && send_line >= 0 && send_beat > 0)
      send_line = -1;

    // Next beat
    if (send_line < 0 && may_start_line()) begin
      send_line = send_queue.pop_front();
      send_beat = 0;
      gap_left = chance(gap_percent) ? random_range(1, gap_max) : 0;
    end
    if (send_line < 0)
      drive_idle();
    else if (rf_valid && !(rf_ready === 1'b1))
      drive_beat();
    else if (pause_at_beat >= 0 && send_beat >= pause_at_beat)
      drive_idle();
    else if (gap_left > 0) begin
      gap_left--;
      drive_idle();
    end else begin
      drive_beat();
      gap_left = chance(gap_percent) ? random_range(1, gap_max) : 0;
      if (send_beat + 1 == gap_beat)
        gap_left += 2;
    end
  end

  // rf_ready stays low through the release synchronizer at least
  int cycles_since_core_release = 0;
  bit valid_at_release = 1'b0;

  always @(posedge clk_core)
    if (rst_core_n !== 1'b1)
      cycles_since_core_release = 0;
    else begin
      cycles_since_core_release++;
      if (cycles_since_core_release == 1)
        valid_at_release = rf_valid;
      if (rf_ready === 1'b1 && cycles_since_core_release <= 2)
        fail($sformatf("rf_ready high at the edge %0d after rst_core_n rose", cycles_since_core_release));
      if ($isunknown(rf_ready) && core_cycle > 2)
        fail("rf_ready unknown");
    end

  // DISPLACEMENT SINK AND CHECKER
  localparam int MAX_CANDIDATES = 4;

  int  ready_percent = 100;
  bit  ready_hold_low = 1'b0;
  int  current_line = -1;
  int  current_word = 0;
  word_t candidate[MAX_CANDIDATES][$];
  bit  candidate_ok[MAX_CANDIDATES];
  int  candidate_limit[MAX_CANDIDATES];
  int  candidate_count = 0;
  longint words_received = 0;
  int  ambiguous_lines = 0;
  bit  last_stalled = 1'b0;
  word_t stalled_word;
  longint last_word_cycle = 0;
  int  word_gaps[int][$];  // cycles between a line's accepted words

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      if (disp_valid !== 1'b0 && core_cycle > 2)
        fail("disp_valid not low during a core reset");
      last_stalled = 1'b0;
    end else begin
      // Stream rules
      if ($isunknown(disp_valid))
        fail("disp_valid unknown");
      if (last_stalled && !(disp_valid === 1'b1 && {disp_last, disp_data} === stalled_word))
        fail($sformatf("disp word changed or dropped while stalled: held %s", hex33(stalled_word)));
      last_stalled = (disp_valid === 1'b1) && !disp_ready;
      stalled_word = {disp_last, disp_data};

      if (disp_valid === 1'b1 && disp_ready)
        check_word({disp_last, disp_data});
    end

    if (ready_hold_low)
      disp_ready <= 1'b0;
    else
      disp_ready <= chance(ready_percent);
  end

  task automatic check_word(input word_t word);
    bit any_ok;
    string expected;
    words_received++;
    if (current_line < 0) begin
      if (expect_lines.size() == 0) begin
        fail($sformatf("unexpected disp word %s", hex33(word)));
        return;
      end
      current_line = expect_lines.pop_front();
      current_word = 0;
      prepare_line(current_line);
    end
    if (current_word > 0)
      word_gaps[current_line].push_back(int'(core_cycle - last_word_cycle));
    last_word_cycle = core_cycle;

    any_ok = 1'b0;
    for (int c = 0; c < candidate_count; c++) begin
      candidate_ok[c] &= (word === candidate[c][current_word]);
      any_ok |= candidate_ok[c];
    end
    if (!any_ok) begin
      expected = "";
      for (int c = 0; c < candidate_count; c++)
        expected = {expected, (c == 0) ? "" : " or ", hex33(candidate[c][current_word]),
                    $sformatf(" (limit %0d)", candidate_limit[c])};
      fail($sformatf("line %0d word %0d: expected %s, seen %s", current_line, current_word, expected, hex33(word)));
      candidate_ok[0] = 1'b1;
    end

    current_word++;
    if (current_word == candidate[0].size()) begin
      current_line = -1;
      lines_delivered++;
      if (figure_start_cycle >= 0 && lines_delivered % 4 == 0) begin
        round_end_cycle.push_back(core_cycle);
        round_end_words.push_back(words_received);
      end
    end
  endtask

  // Expected words of a line: the directed case's own words, else the bench
  // model at each limit the line could have sampled
  task automatic prepare_line(input int id);
    int limits[$];
    limit_candidates(line_start_time[id], line_reach_time[id], limits);
    if (line_segment[id] >= 0) begin
      candidate_count = 1;
      candidate_ok[0] = 1'b1;
      candidate_limit[0] = stored_limit(line_file_limit[id]);
      candidate[0].delete();
      for (int i = 0; i < segment_words[line_segment[id]]; i++)
        candidate[0].push_back(file_words[segment_first[line_segment[id]] + i]);
      if (limits.size() != 1 || limits[0] != candidate_limit[0])
        fail($sformatf("line %0d: directed limit %0d is not the only one in force", id, candidate_limit[0]));
      return;
    end
    if (limits.size() > MAX_CANDIDATES)
      fail($sformatf("line %0d: %0d limits possible, bench allows %0d", id, limits.size(), MAX_CANDIDATES));
    candidate_count = (limits.size() > MAX_CANDIDATES) ? MAX_CANDIDATES : limits.size();
    if (candidate_count > 1)
      ambiguous_lines++;
    for (int c = 0; c < candidate_count; c++) begin
      candidate_ok[c] = 1'b1;
      candidate_limit[c] = limits[c];
      model_words(id, limits[c], candidate[c]);
    end
  endtask

  // A core reset loses every line in flight
  always @(negedge rst_core_n) begin
    expect_lines.delete();
    current_line = -1;
    counters_cleared();
  end

  // IQ BUS
  logic [128:0] iq_history[2];
  int iq_checked = 0;
  bit iq_armed = 1'b0;

  always @(posedge clk_core) begin
    if (iq_armed) begin
      if (iq_checked >= 2 && iq_out !== iq_history[1])
        fail($sformatf("iq_out %h, expected %h", iq_out, iq_history[1]));
      iq_checked++;
    end
    iq_history[1] <= iq_history[0];
    iq_history[0] <= iq_in;
    iq_in <= {random32(), random32(), random32(), random32(), random32()};
  end

  // AHB-LITE MASTER
  // Transfers are queued and issued back to back. A transfer queued while
  // rst_ahb_n is low and release_ahb is set goes out in the first cycle after
  // the release.
  typedef struct {
    bit          idle;
    bit          sequential;  // SEQ beat of an INCR burst
    bit          held;        // address phase held for one cycle with HREADY low
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    int          tag;
  } transfer_t;

  transfer_t bus_queue[$];
  logic [31:0] bus_read_data[int];
  bit          bus_done[int];
  bit          bus_aborted[int];
  real         bus_done_time[int];
  longint      bus_issue_cycle[int];
  int          next_tag = 0;
  bit          release_ahb = 1'b0;
  bit          address_valid = 1'b0;
  bit          data_valid = 1'b0;
  transfer_t   address_phase;
  transfer_t   data_phase;

  function automatic void bus_idle();
    ahb_hsel   <= random32() & 1;
    ahb_htrans <= {1'b0, 1'(random32() & 1)};
    ahb_haddr  <= random32();
    ahb_hwrite <= random32() & 1;
    ahb_hsize  <= 3'b010;
  endfunction

  function automatic void bus_issue();
    address_phase = bus_queue.pop_front();
    bus_issue_cycle[address_phase.tag] = ahb_cycle;
    if (address_phase.idle) begin
      bus_done[address_phase.tag] = 1'b1;
      bus_done_time[address_phase.tag] = $realtime;
      bus_idle();
      return;
    end
    address_valid = 1'b1;
    ahb_hsel   <= 1'b1;
    ahb_htrans <= address_phase.sequential ? 2'b11 : 2'b10;
    ahb_haddr  <= address_phase.address;
    ahb_hwrite <= address_phase.write;
    ahb_hsize  <= address_phase.size;
    ahb_hburst <= (address_phase.sequential || bus_queue.size() > 0 && bus_queue[0].sequential) ? 3'b001 : 3'b000;
    ahb_hprot  <= random32();
    if (address_phase.held) begin
      foreign_wait <= 1'b1;
      ahb_hwdata <= 32'hFFFF_FFFF;
    end
  endfunction

  always @(posedge clk_ahb) begin
    if (rst_ahb_n !== 1'b1) begin
      if (address_valid)
        bus_aborted[address_phase.tag] = 1'b1;
      if (data_valid)
        bus_aborted[data_phase.tag] = 1'b1;
      address_valid = 1'b0;
      data_valid = 1'b0;
      ahb_hwdata <= random32();
      if (release_ahb) begin
        rst_ahb_n <= 1'b1;
        release_ahb = 1'b0;
        if (bus_queue.size() > 0)
          bus_issue();
        else
          bus_idle();
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
      end
    end else if (foreign_wait) begin
      // HREADY was low at this edge, so nothing moves
      foreign_wait <= 1'b0;
    end else begin
      if (ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout not 1");
      if (ahb_hresp !== 1'b0)
        fail("ahb_hresp not OKAY");
      if ($isunknown(irq))
        fail("irq unknown");

      // Data phase ends
      if (data_valid) begin
        if (!data_phase.write) begin
          bus_read_data[data_phase.tag] = ahb_hrdata;
          if ($isunknown(ahb_hrdata))
            fail($sformatf("hrdata unknown reading %03h", data_phase.address));
        end
        bus_done[data_phase.tag] = 1'b1;
        bus_done_time[data_phase.tag] = $realtime;
        data_valid = 1'b0;
      end

      // Address phase moves on
      if (address_valid) begin
        data_phase = address_phase;
        data_valid = 1'b1;
        address_valid = 1'b0;
        ahb_hwdata <= data_phase.write ? data_phase.data : random32();
      end else
        ahb_hwdata <= random32();

      if (bus_queue.size() > 0)
        bus_issue();
      else
        bus_idle();
    end
  end

  function automatic int bus_push(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input logic [2:0] size);
    transfer_t transfer;
    transfer.idle = 1'b0;
    transfer.sequential = 1'b0;
    transfer.held = 1'b0;
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    transfer.size = size;
    transfer.tag = next_tag++;
    bus_done[transfer.tag] = 1'b0;
    bus_aborted[transfer.tag] = 1'b0;
    bus_queue.push_back(transfer);
    return transfer.tag;
  endfunction

  // A cycle with no transfer, to space queued transfers exactly
  function automatic int bus_push_idle();
    int tag;
    tag = bus_push(1'b0, 12'h0, 32'h0, 3'b010);
    bus_queue[bus_queue.size() - 1].idle = 1'b1;
    return tag;
  endfunction

  task automatic bus_wait(input int tag);
    int waited = 0;
    while (!bus_done[tag] && !bus_aborted[tag]) begin
      @(posedge clk_ahb);
      waited++;
      if (waited > 1000) begin
        fail("AHB transfer never completed");
        return;
      end
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'b010);
    int tag;
    tag = bus_push(1'b1, address, data, size);
    bus_wait(tag);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, input logic [2:0] size = 3'b010);
    int tag;
    tag = bus_push(1'b0, address, 32'h0, size);
    bus_wait(tag);
    data = bus_read_data[tag];
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read %03h gave %08h, expected %08h", what, address, data, expected));
  endtask

  function automatic logic [31:0] ctrl_word(input bit enable, input int limit);
    return {17'b0, 7'(limit), 7'b0, enable};
  endfunction

  // Waits for STATUS.config_pending to read 0 and returns the end of that
  // read. Given the cycle of a CTRL write, it also holds the fall to 32
  // clk_ahb cycles, with two for the read itself.
  task automatic wait_config(output real done_time, input string what, input longint write_cycle = -1);
    logic [31:0] status;
    int tag;
    for (int i = 0; i < 200; i++) begin
      tag = bus_push(1'b0, ADDR_STATUS, 32'h0, 3'b010);
      bus_wait(tag);
      if (!bus_aborted[tag] && bus_read_data[tag][8] === 1'b0) begin
        done_time = bus_done_time[tag];
        if (write_cycle >= 0 && bus_issue_cycle[tag] > write_cycle + 34)
          fail($sformatf("%s: config_pending fell %0d clk_ahb cycles after the write", what,
                         bus_issue_cycle[tag] - write_cycle));
        return;
      end
    end
    fail($sformatf("%s: config_pending never cleared", what));
    done_time = $realtime;
  endtask

  task automatic write_ctrl(input bit enable, input int limit, input bit wait_done = 1'b1);
    int entry;
    real done_time;
    int write_tag;
    int read_tag;
    entry = log_config($realtime, stored_limit(limit));
    write_tag = bus_push(1'b1, ADDR_CTRL, ctrl_word(enable, limit), 3'b010);
    read_tag = bus_push(1'b0, ADDR_CTRL, 32'h0, 3'b010);
    bus_wait(read_tag);
    ctrl_limit = stored_limit(limit);
    ctrl_enable = enable;
    if (bus_read_data[read_tag] !== ctrl_word(enable, ctrl_limit))
      fail($sformatf("CTRL read right after writing %08h gave %08h, expected %08h", ctrl_word(enable, limit),
                     bus_read_data[read_tag], ctrl_word(enable, ctrl_limit)));
    if (wait_done) begin
      wait_config(done_time, "CTRL write", (rst_core_n === 1'b1) ? bus_issue_cycle[write_tag] : -1);
      close_config(entry, done_time);
    end
  endtask

  // RESETS
  task automatic assert_core_reset();
    rst_core_n = 1'b0;
  endtask

  // The core takes CTRL as it stands in the AHB domain
  task automatic release_core_reset();
    int entry;
    rst_core_n = 1'b1;
    entry = log_config($realtime, ctrl_limit);
    close_config(entry, $realtime);
  endtask

  // RESET PHASES
  // A reset that falls on an edge of its own clock is seen by that edge or
  // not by the order of processes. A random phase drawn from the other
  // clock's edge can land on one, and is then moved 0.1 ns later.
  real core_rise_time = -1.0e3;
  real ahb_rise_time  = -1.0e3;

  always @(posedge clk_core)
    core_rise_time = $realtime;

  always @(posedge clk_ahb)
    ahb_rise_time = $realtime;

  function automatic bit on_rise(input real last_rise, input real period);
    real since;
    since = $realtime - last_rise;
    return since < 0.0005 || (since > period - 0.0005 && since < period + 0.0005);
  endfunction

  task automatic pulse_core_reset(input int cycles);
    #(core_period * (0.15 + 0.7 * (random32() % 100) / 100.0));
    if (on_rise(core_rise_time, core_period))
      #0.1;
    assert_core_reset();
    #(core_period * cycles);
    release_core_reset();
  endtask

  // rst_ahb_n falls at once and rises on a clk_ahb edge, with any transfer
  // queued meanwhile in the first cycle after it
  int ahb_reset_entry;

  task automatic assert_ahb_reset(input bit random_delay = 1'b1);
    if (random_delay) begin
      #(AHB_PERIOD * (0.1 + 0.8 * (random32() % 100) / 100.0));
      if (on_rise(ahb_rise_time, AHB_PERIOD))
        #0.1;
    end
    rst_ahb_n = 1'b0;
    ctrl_limit = LIMIT_RESET;
    ctrl_enable = 1'b1;
    ahb_reset_entry = log_config($realtime, LIMIT_RESET);
  endtask

  // release_ahb is set after the master has taken its edge, so that the
  // reset holds for the given number of clk_ahb edges, the release included
  task automatic release_ahb_reset(input int cycles, input bit wait_done = 1'b1);
    real done_time;
    repeat (cycles - 1) @(posedge clk_ahb);
    #0.1;
    release_ahb = 1'b1;
    @(posedge clk_ahb);
    #0.1;
    if (wait_done) begin
      wait_config(done_time, "AHB reset");
      close_config(ahb_reset_entry, done_time);
    end
  endtask

  // COUNTERS
  function automatic void counters_cleared();
    kept_sent = 0;
    lines_delivered = 0;
    errors_sent = 0;
    words_received = 0;
    lines_started = 0;
  endfunction

  task automatic check_counters(input string what);
    logic [31:0] value[4];
    logic [31:0] expected[4];
    bit matched;
    expected[0] = kept_sent;
    expected[1] = lines_delivered;
    expected[2] = words_received;
    expected[3] = errors_sent;
    // The mirror lags the core, so poll until the counters settle
    for (int attempt = 0; attempt < 100; attempt++) begin
      ahb_read(ADDR_LINES_IN, value[0]);
      ahb_read(ADDR_LINES_OUT, value[1]);
      ahb_read(ADDR_RESULTS, value[2]);
      ahb_read(ADDR_ERRORS, value[3]);
      matched = 1'b1;
      for (int i = 0; i < 4; i++)
        matched &= (value[i] === expected[i]);
      if (matched)
        return;
    end
    fail($sformatf("%s: counters %0d %0d %0d %0d, expected %0d %0d %0d %0d", what,
                   value[0], value[1], value[2], value[3],
                   expected[0], expected[1], expected[2], expected[3]));
  endtask

  // TRAFFIC TASKS
  task automatic wait_drained(input string what, input int timeout_cycles = 200000);
    int idle = 0;
    longint last_words;
    last_words = words_received;
    while (send_queue.size() > 0 || send_line >= 0 || lines_delivered < kept_sent) begin
      @(posedge clk_core);
      if (words_received != last_words || send_line >= 0) begin
        last_words = words_received;
        idle = 0;
      end else
        idle++;
      if (idle > timeout_cycles) begin
        fail($sformatf("%s: no progress for %0d cycles, %0d lines outstanding", what, timeout_cycles,
                       kept_sent - lines_delivered));
        return;
      end
    end
    core_cycles(50);
    if (words_received != last_words)
      fail($sformatf("%s: words after the last expected line", what));
  endtask

  task automatic queue_line(input beat_t beats[]);
    int id;
    id = add_line(beats, -1, -1);
    send_queue.push_back(id);
  endtask

  function automatic int random_kind();
    return LINE_KINDS[random_range(0, 11)];
  endfunction

  task automatic queue_random_lines(input int count, input int min_beats, input int max_beats);
    beat_t beats[];
    for (int n = 0; n < count; n++) begin
      int kind;
      kind = random_kind();
      random_line(random_range(min_beats, max_beats), kind, random_range(-160, 160), random_range(-8, 8), beats);
      queue_line(beats);
    end
  endtask

  // DIRECTED CASES
  logic [99:0] case_beats[0:16383];
  logic [7:0]  case_limits[0:1023];
  logic [35:0] case_results[0:16383];
  logic [31:0] case_counters[0:4];

  // Loads a case, checks the bench model against its results and queues its
  // lines, writing each line's limit before the line with the stream drained
  task automatic play_case(input string name, input bit drain_on_limit = 1'b1);
    string folder;
    int beat_count;
    int line_count;
    int result_count;
    int position;
    int words;
    int mismatches;
    int segment;
    int first_segment;
    int base;
    word_t model[$];
    beat_t beats[];

    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i <= 16383; i++) begin
      case_beats[i] = 'x;
      case_results[i] = 'x;
    end
    $readmemh({folder, "beats.hex"}, case_beats);
    $readmemh({folder, "limits.hex"}, case_limits);
    $readmemh({folder, "results.hex"}, case_results);
    $readmemh({folder, "counters.hex"}, case_counters);
    if ($isunknown(case_beats[0]) || $isunknown(case_results[0]) || $isunknown(case_limits[0])) begin
      fail($sformatf("case %s: vectors not read", name));
      return;
    end
    beat_count = int'(case_beats[0]);
    line_count = int'(case_limits[0]);
    result_count = int'(case_results[0]);
    if ($isunknown(case_beats[beat_count]) || $isunknown(case_results[result_count])) begin
      fail($sformatf("case %s: vector files shorter than their counts", name));
      return;
    end

    // Segments of results.hex, one per processed line
    base = file_words.size();
    first_segment = segment_first.size();
    words = 0;
    for (int r = 1; r <= result_count; r++) begin
      if (words == 0)
        segment_first.push_back(base + r - 1);
      words++;
      file_words.push_back(case_results[r][32:0]);
      if (case_results[r][32]) begin
        segment_words.push_back(words);
        words = 0;
      end
    end
    if (words != 0)
      fail($sformatf("case %s: results.hex ends inside a line", name));
    segment = first_segment;

    // Lines, the model cross-check and the queue
    position = 1;
    mismatches = 0;
    for (int l = 0; l < line_count; l++) begin
      int count;
      int id;
      int limit;
      count = 0;
      while (position + count <= beat_count && !case_beats[position + count][96])
        count++;
      count++;
      if (position + count - 1 > beat_count) begin
        fail($sformatf("case %s: line %0d has no rf_last", name, l));
        return;
      end
      beats = new[count];
      foreach (beats[i])
        beats[i] = case_beats[position + i][95:0];
      position += count;
      limit = int'(case_limits[l + 1]);
      id = add_line(beats, (kept_beats(count) != 0) ? segment : -1, limit);
      if (kept_beats(count) != 0) begin
        if (segment >= segment_words.size()) begin
          fail($sformatf("case %s: more processed lines than result lines", name));
          return;
        end
        model_words(id, stored_limit(limit), model);
        if (model.size() != segment_words[segment])
          mismatches++;
        else
          for (int i = 0; i < model.size(); i++)
            if (model[i] !== file_words[segment_first[segment] + i]) begin
              if (mismatches < 5)
                $display("case %s line %0d word %0d: results.hex %s, bench model %s", name, l, i,
                         hex33(file_words[segment_first[segment] + i]), hex33(model[i]));
              mismatches++;
            end
        segment++;
      end

      if (stored_limit(limit) != ctrl_limit) begin
        if (drain_on_limit)
          wait_drained({"case ", name});
        write_ctrl(ctrl_enable, limit);
        core_cycles(4);
      end
      send_queue.push_back(id);
    end
    if (segment != segment_words.size())
      fail($sformatf("case %s: fewer processed lines than result lines", name));
    if (position != beat_count + 1)
      fail($sformatf("case %s: %0d beats left after the last line", name, beat_count + 1 - position));
    if (mismatches != 0)
      fail($sformatf("case %s: bench model and results.hex differ in %0d words", name, mismatches));
    else
      $display("case %s: bench model agrees with results.hex, %0d lines, %0d words", name, line_count, result_count);
  endtask

  task automatic check_case_counters(input string name);
    if (case_counters[1] !== kept_sent || case_counters[2] !== lines_delivered ||
        case_counters[3] !== words_received || case_counters[4] !== errors_sent)
      fail($sformatf("case %s: bench counts %0d %0d %0d %0d, counters.hex %0d %0d %0d %0d", name,
                     kept_sent, lines_delivered, words_received, errors_sent,
                     case_counters[1], case_counters[2], case_counters[3], case_counters[4]));
    check_counters({"case ", name});
  endtask

  // START
  // Both resets fall before the first clock edge, so that every flop sees a
  // falling reset whatever its start value. rst_ahb_n rises on a clk_ahb
  // edge, rst_core_n between edges, and the configuration then crosses.
  task automatic start_up(input int cycles);
    real done_time;
    int entry;
    #0.5;
    rst_core_n = 1'b0;
    rst_ahb_n = 1'b0;
    core_cycles(cycles);
    #(1.3);
    rst_core_n = 1'b1;
    iq_armed = 1'b1;

    // Four clk_core cycles end before the third clk_ahb edge when clk_core
    // runs faster than 6.23 ns, and rst_ahb_n needs four edges of its own
    while (ahb_cycle < 3) begin
      @(posedge clk_ahb);
      #0.1;
    end
    release_ahb = 1'b1;
    @(posedge clk_ahb);
    @(posedge clk_ahb);
    entry = log_config(0.0, LIMIT_RESET);
    wait_config(done_time, "start");
    close_config(entry, done_time);
  endtask

  // TESTS

  // WORKLOAD
  // The figure is taken over whole rounds of four lines, from the last word
  // of a line n = 3 mod 4 delivered after the eighth line's first beat (every
  // lane has then started its second line) to the last word of the last
  // complete round. Words of an earlier round that wait in the merger would
  // otherwise count in the window and flatter the figure.

  task automatic test_workload();
    longint cycles;
    longint words;
    int figure;
    gap_percent = 0;
    ready_percent = 100;
    play_case("workload");
    wait_drained("workload");
    check_case_counters("workload");
    if (round_end_cycle.size() < 2) begin
      fail("workload: fewer than two whole rounds after every lane started its second line");
      return;
    end
    cycles = round_end_cycle[round_end_cycle.size() - 1] - round_end_cycle[0];
    words = round_end_words[round_end_words.size() - 1] - round_end_words[0];
    figure = int'((4 * cycles + words / 2) / words);
    $display("workload: %0d words in %0d cycles from core cycle %0d, lines from the eighth at cycle %0d",
             words, cycles, round_end_cycle[0], figure_start_cycle);
    $display("FIGURE cycles_per_result %0d", figure);
    if (4 * cycles > 32 * words)
      fail($sformatf("cycles_per_result %0d over 32", figure));
  endtask

  // DIRECTED CASES
  task automatic test_directed(input string name);
    logic [31:0] value;
    gap_percent = 15;
    ready_percent = 85;
    play_case(name);
    wait_drained(name);
    check_case_counters(name);
    ahb_read(ADDR_INT_STATUS, value);
    if (value[1] !== 1'b1 || value[0] !== (errors_sent != 0))
      fail($sformatf("%s: INT_STATUS %08h after the case", name, value));
  endtask

  // A ramp that turns flat at sample knee, with the tracking line shifted
  // by shift samples. Depth 0 sees the ramp and finds the shift. Once the
  // window is all flat every lag ties, and the winner is the lag nearest
  // the center, so the displacement shows the center that depth 0 left.
  function automatic void knee_line(input int beats_count, input int knee, input int shift, output beat_t beats[]);
    int reference[];
    int tracking;
    reference = new[4 * beats_count + 64];
    foreach (reference[k])
      reference[k] = 2 * ((k < knee) ? k : knee) - 512 + (k < knee ? random_range(0, 1) : 0);
    beats = new[beats_count];
    foreach (beats[b])
      for (int i = 0; i < 4; i++) begin
        tracking = reference[clamp(4 * b + i + shift, 0, 4 * beats_count + 63)];
        beats[b][12*i +: 12]      = 12'(reference[4*b+i]);
        beats[b][48 + 12*i +: 12] = 12'(tracking);
      end
  endfunction

  // Shifts just inside and just past each limit from 0 to 15, four lines
  // each so that every lane sees every case
  task automatic test_limit_edges();
    beat_t beats[];
    gap_percent = 0;
    ready_percent = 100;
    for (int limit = 0; limit <= 15; limit++) begin
      wait_drained("limit edges");
      write_ctrl(1'b1, limit);
      for (int shift = limit - 1; shift <= limit + 2; shift++)
        for (int n = 0; n < 4; n++) begin
          knee_line(40, limit + 7, shift, beats);
          queue_line(beats);
        end
    end
    wait_drained("limit edges");
    check_counters("limit edges");
  endtask

  // The lags17 case holds the lags at +-127 and is made for 17 lags only
  task automatic test_limit();
    test_directed("limit");
    test_limit_edges();
    if (LAGS != 17) begin
      $display("limit: case lags17 left out, the bench model runs at %0d lags", LAGS);
      return;
    end
    pulse_core_reset(4);
    wait_rf_ready_after_reset("lags17");
    test_directed("lags17");
  endtask

  // RANDOM
  task automatic test_random();
    gap_percent = 35;
    gap_max = 6;
    ready_percent = 55;
    play_case("random");
    for (int group = 0; group < 3; group++) begin
      wait_drained("random");
      write_ctrl(1'b1, RANDOM_LIMITS[random_range(0, 6)]);
      queue_random_lines(6, MIN_BEATS, MAX_BEATS);
    end
    wait_drained("random");
    check_counters("random");
  endtask

  // LINES OF A KNOWN SHIFT
  // Used where the limit must show in the results: a ramp, whose SADs fall
  // steadily towards the true shift, or smooth noise
  task automatic queue_shift_line(input int beats_count, input int shift, input int kind = 4);
    beat_t beats[];
    random_line(beats_count, kind, 4 * shift, 0, beats);
    queue_line(beats);
  endtask

  function automatic bit same_words(input word_t first[$], input word_t second[$]);
    if (first.size() != second.size())
      return 1'b0;
    foreach (first[i])
      if (first[i] !== second[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // Fails unless the last queued line gives different words at the two limits
  task automatic check_separates(input int limit, input int other, input string what);
    word_t words[$];
    word_t other_words[$];
    int id;
    id = line_first.size() - 1;
    model_words(id, limit, words);
    model_words(id, other, other_words);
    if (same_words(words, other_words))
      fail($sformatf("%s: the probe line gives the same words at limits %0d and %0d", what, limit, other));
  endtask

  // DEPTH PERIOD AND DIVIDER
  // A lone line gives its words one depth period apart. A second line whose
  // lane runs in step with the first meets it at the fit arbiter every
  // depth, and the arbiter serves the other lane first, so the first line's
  // words slip by one divide, once, and come back when the second line ends.
  localparam int DEPTH_PERIOD = (LAGS == 17) ? 29 : (LAGS >= 15) ? 28 : 27;
  localparam int DIVIDE_CYCLES = 6;

  task automatic check_gaps(input int id, input int slip, input string what);
    int slipped;
    int returned;
    slipped = 0;
    returned = 0;
    foreach (word_gaps[id][i]) begin
      if (slip != 0 && word_gaps[id][i] == DEPTH_PERIOD + slip && slipped == 0)
        slipped++;
      else if (slip != 0 && word_gaps[id][i] == DEPTH_PERIOD - slip && slipped == 1 && returned == 0)
        returned++;
      else if (word_gaps[id][i] != DEPTH_PERIOD) begin
        fail($sformatf("%s: words %0d and %0d of line %0d are %0d cycles apart, expected %0d%s", what, i, i + 1,
                       id, word_gaps[id][i], DEPTH_PERIOD, (slip != 0) ? $sformatf(" or one slip of %0d", slip) : ""));
        return;
      end
    end
    if (slip != 0 && slipped == 0)
      fail($sformatf("%s: line %0d never slipped by %0d cycles", what, id, slip));
  endtask

  task automatic test_depth_timing();
    int first;
    gap_percent = 0;
    ready_percent = 100;
    max_outstanding = 1;
    first = line_first.size();
    for (int n = 0; n < 4; n++)
      queue_shift_line(80, random_range(-20, 20));
    wait_drained("depth period");
    for (int n = 0; n < 4; n++)
      check_gaps(first + n, 0, "lone line");

    // Lines of 58 beats sent back to back start their lanes two periods apart
    max_outstanding = 0;
    for (int lane = 0; lane < 4; lane++) begin
      first = line_first.size();
      queue_shift_line(160, random_range(-20, 20));
      queue_shift_line(2 * DEPTH_PERIOD, random_range(-20, 20));
      wait_drained("lines in step");
      check_gaps(first, DIVIDE_CYCLES, "line with a neighbour in step");
      queue_shift_line(40, 0);
      queue_shift_line(40, 0);
      queue_shift_line(40, 0);
      wait_drained("lines in step");
    end
  endtask

  // CTRL IN MID-TRAFFIC
  // First with at most four lines outstanding, so that a line's first beat
  // reaches its lane a few cycles after the port, then with full lines that
  // wait for a free bank.
  task automatic test_ctrl_midline();
    longint held_beats;
    max_outstanding = 4;
    gap_percent = 10;
    ready_percent = 90;
    for (int n = 0; n < 40; n++)
      queue_shift_line(random_range(40, 96), random_range(-60, 60), random_kind());

    // CTRL writes in mid-line
    for (int w = 0; w < 14; w++) begin
      int target;
      target = random_range(20, 39);
      while (!(send_line >= 0 && send_beat == target) && send_queue.size() > 0)
        @(posedge clk_core);
      if (send_queue.size() == 0)
        break;
      write_ctrl(1'b1, MIDLINE_LIMITS[random_range(0, 5)]);
      core_cycles(random_range(30, 200));
    end
    wait_drained("ctrl_midline");
    $display("ctrl_midline: %0d lines, %0d of them near a CTRL write and allowed either limit",
             kept_sent, ambiguous_lines);

    // enable at 0 in mid-line: that line completes and the next one waits
    queue_shift_line(64, 20);
    queue_shift_line(64, -20);
    while (!(send_line >= 0 && send_beat == 16))
      @(posedge clk_core);
    write_ctrl(1'b0, ctrl_limit);
    while (!(send_line >= 0 && send_beat == 0 && rf_valid))
      @(posedge clk_core);
    if (lines_sent == 0 || send_queue.size() != 0)
      fail("ctrl_midline: line under way when enable went to 0 did not complete");
    held_beats = beats_accepted;
    core_cycles(400);
    if (beats_accepted != held_beats)
      fail("ctrl_midline: a new line started with CTRL.enable at 0");
    write_ctrl(1'b1, ctrl_limit);
    wait_drained("ctrl_midline enable");
    check_counters("ctrl_midline");

    // Full lines with the stream always valid, so that CTRL also changes
    // while a line waits loaded in a bank
    max_outstanding = 0;
    gap_percent = 0;
    ready_percent = 100;
    ambiguous_lines = 0;
    for (int n = 0; n < 12; n++)
      queue_shift_line(256, random_range(-60, 60), 4 + n % 2);
    while (send_queue.size() > 0) begin
      core_cycles(random_range(250, 600));
      write_ctrl(1'b1, MIDLINE_LIMITS[random_range(0, 5)]);
    end
    wait_drained("ctrl_midline full lines");
    $display("ctrl_midline: 12 full lines, %0d of them near a CTRL write and allowed either limit", ambiguous_lines);
    check_counters("ctrl_midline full lines");

    test_ctrl_overlap();
  endtask

  // STATUS read in every cycle after a write; returns the first that shows
  // config_pending at 0, in clk_ahb cycles from the issue of start_tag
  task automatic pending_fall(input int start_tag, output int fall, output real done_time);
    int reads[$];
    for (int i = 0; i < 60; i++)
      reads.push_back(bus_push(1'b0, ADDR_STATUS, 32'h0, 3'b010));
    bus_wait(reads[59]);
    fall = -1;
    done_time = $realtime;
    foreach (reads[i])
      if (fall < 0 && bus_read_data[reads[i]][8] === 1'b0) begin
        fall = int'(bus_issue_cycle[reads[i]] - bus_issue_cycle[start_tag]);
        done_time = bus_done_time[reads[i]];
      end
  endtask

  // A second CTRL write at every spacing from the first, across the first
  // one's transfer: config_pending must read 1 right after it, and the
  // core must end up with the second value.
  task automatic test_ctrl_overlap();
    int write_tag;
    int first_tag;
    int second_tag;
    int status_tag;
    int first_entry;
    int second_entry;
    int lone_fall;
    int fall;
    real done_time;

    // A lone transfer first, for its length in this run
    first_entry = log_config($realtime, 32);
    write_tag = bus_push(1'b1, ADDR_CTRL, ctrl_word(1'b1, 32), 3'b010);
    pending_fall(write_tag, lone_fall, done_time);
    ctrl_limit = 32;
    close_config(first_entry, done_time);
    if (lone_fall < 0)
      fail("lone CTRL write: config_pending did not fall within 60 cycles");

    // A second write that lands while the first transfer waits for its
    // acknowledge must wait for the rest of that four-phase handshake. The
    // request's fall, the acknowledge's fall, the second request and its
    // acknowledge each wait for the first edge of the receiving clock and
    // two more. With clk_core between 5 and 10 ns that is at least 7 clk_ahb
    // cycles beyond the lone transfer, and the bound of 6 keeps one for the
    // phase.
    for (int spacing = 1; spacing <= 16; spacing++) begin
      string what;
      what = $sformatf("second CTRL write %0d cycles after the first", spacing);
      first_entry = log_config($realtime, 6);
      second_entry = log_config($realtime, 14);
      first_tag = bus_push(1'b1, ADDR_CTRL, ctrl_word(1'b1, 6), 3'b010);
      for (int i = 1; i < spacing; i++)
        void'(bus_push_idle());
      second_tag = bus_push(1'b1, ADDR_CTRL, ctrl_word(1'b1, 14), 3'b010);
      status_tag = bus_push(1'b0, ADDR_STATUS, 32'h0, 3'b010);
      pending_fall(first_tag, fall, done_time);
      if (fall < 0 || fall - spacing > 34)
        fail($sformatf("%s: config_pending still 1 %0d clk_ahb cycles after it", what,
                       (fall < 0) ? 60 - spacing : fall - spacing));
      else if (spacing + 2 < lone_fall && fall < lone_fall + 6)
        fail($sformatf("%s: config_pending fell %0d clk_ahb cycles after the first write, a lone transfer takes %0d",
                       what, fall, lone_fall));
      ctrl_limit = 14;
      if (bus_read_data[status_tag][8] !== 1'b1)
        fail($sformatf("%s: config_pending %b in the cycle after it", what, bus_read_data[status_tag][8]));
      close_config(first_entry, done_time);
      close_config(second_entry, done_time);
      check_read(ADDR_CTRL, ctrl_word(1'b1, 14), what);
      queue_shift_line(48, 60);
      check_separates(14, 6, what);
      wait_drained(what);
      write_ctrl(1'b1, 32);
    end

    // CTRL writes at random spacing, each followed at once by a STATUS read
    for (int n = 0; n < 150; n++) begin
      int limit;
      int status_tag;
      limit = random_range(0, 127);
      for (int i = random_range(0, 30); i > 0; i--)
        void'(bus_push_idle());
      write_tag = bus_push(1'b1, ADDR_CTRL, ctrl_word(1'b1, limit), 3'b010);
      status_tag = bus_push(1'b0, ADDR_STATUS, 32'h0, 3'b010);
      bus_wait(status_tag);
      ctrl_limit = stored_limit(limit);
      void'(log_config($realtime, ctrl_limit));
      if (bus_read_data[status_tag][8] !== 1'b1) begin
        fail($sformatf("config_pending %b in the cycle after CTRL write %0d", bus_read_data[status_tag][8], n));
        break;
      end
    end
    wait_config(done_time, "CTRL writes at random spacing");
    for (int e = 0; e < cfg_value.size(); e++)
      if (cfg_end[e] > 1.0e29)
        close_config(e, done_time);
    check_read(ADDR_CTRL, ctrl_word(1'b1, ctrl_limit), "CTRL after writes at random spacing");
    queue_shift_line(48, 60);
    wait_drained("CTRL writes at random spacing");
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    longint accepted;
    gap_percent = 0;
    ready_hold_low = 1'b1;
    for (int n = 0; n < 20; n++) begin
      if (n == 5 || n == 13)
        queue_shift_line(random_range(1, 31), 3, random_kind());
      if (n == 9 || n == 16)
        queue_shift_line(random_range(257, 400), random_range(-12, 12), random_kind());
      queue_shift_line(random_range(128, 256), random_range(-12, 12), random_kind());
    end
    core_cycles(6000);
    if (words_received != 0)
      fail("backpressure: words delivered with disp_ready low");
    accepted = beats_accepted;
    core_cycles(500);
    if (beats_accepted != accepted)
      fail("backpressure: stream still accepted beats after 6,000 cycles with disp_ready low");
    $display("backpressure: %0d beats held with disp_ready low", beats_accepted);

    ready_hold_low = 1'b0;
    ready_percent = 30;
    core_cycles(1500);
    ready_hold_low = 1'b1;
    core_cycles(3000);
    ready_hold_low = 1'b0;
    ready_percent = 100;
    wait_drained("backpressure");
    check_counters("backpressure");

    // Lines that take longer to process than to load, with a gap after
    // their second beat. A line that waits for its lane fills that lane's
    // load skid buffer with two beats, the input register then empties in
    // the gap, and the third beat arrives while the lane takes nothing.
    gap_percent = 0;
    gap_beat = 2;
    for (int n = 0; n < 16; n++)
      queue_shift_line(64, random_range(-12, 12), random_kind());
    wait_drained("backpressure from the lanes");
    check_counters("backpressure from the lanes");
    gap_beat = -1;
  endtask

  // REGISTERS
  task automatic check_irq(input logic expected, input string what);
    ahb_cycles(3);
    if (irq !== expected)
      fail($sformatf("%s: irq %b, expected %b", what, irq, expected));
  endtask

  task automatic wait_int_status(input logic [31:0] expected, input string what);
    logic [31:0] value;
    for (int i = 0; i < 200; i++) begin
      ahb_read(ADDR_INT_STATUS, value);
      if (value === expected)
        return;
    end
    fail($sformatf("%s: INT_STATUS %08h, expected %08h", what, value, expected));
  endtask

  task automatic wait_status_errors(input logic [3:0] expected, input string what);
    logic [31:0] value;
    for (int i = 0; i < 40; i++) begin
      ahb_read(ADDR_STATUS, value);
      if (value[7:4] === expected)
        return;
    end
    fail($sformatf("%s: STATUS %08h, lane_error expected %b", what, value, expected));
  endtask

  // A transfer whose address phase first meets HREADY low, with all ones on
  // HWDATA as another slave's write data in that cycle
  task automatic held_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                               output logic [31:0] read_data);
    int tag;
    void'(bus_push_idle());
    tag = bus_push(write, address, data, 3'b010);
    bus_queue[bus_queue.size() - 1].held = 1'b1;
    bus_wait(tag);
    read_data = bus_read_data[tag];
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] status;
    int tags[$];
    beat_t beats[];

    // Reset values
    check_read(ADDR_ID, ID_VALUE, "ID");
    check_read(ADDR_CTRL, ctrl_word(1'b1, LIMIT_RESET), "CTRL reset");
    check_read(ADDR_STATUS, 32'h0, "STATUS reset");
    check_read(ADDR_INT_STATUS, 32'h0, "INT_STATUS reset");
    check_read(ADDR_INT_ENABLE, 32'h0, "INT_ENABLE reset");
    check_read(ADDR_LINES_IN, 32'h0, "LINES_IN reset");
    check_read(ADDR_LINES_OUT, 32'h0, "LINES_OUT reset");
    check_read(ADDR_RESULTS, 32'h0, "RESULTS reset");
    check_read(ADDR_ERRORS, 32'h0, "ERRORS reset");
    if (irq !== 1'b0)
      fail("irq set after reset");

    // The same registers as one INCR burst of reads
    begin
      int burst[$];
      logic [31:0] expected[9];
      for (int i = 0; i < 9; i++)
        expected[i] = 32'h0;
      expected[0] = ID_VALUE;
      expected[1] = ctrl_word(1'b1, LIMIT_RESET);
      for (int i = 0; i < 9; i++) begin
        burst.push_back(bus_push(1'b0, 12'(4 * i), 32'h0, 3'b010));
        bus_queue[bus_queue.size() - 1].sequential = (i > 0);
      end
      bus_wait(burst[8]);
      foreach (burst[i])
        if (bus_read_data[burst[i]] !== expected[i])
          fail($sformatf("burst read of %03h gave %08h, expected %08h", 4 * i, bus_read_data[burst[i]], expected[i]));
    end

    // CTRL: saturation of the limit, unused bits
    write_ctrl(1'b1, 127);
    write_ctrl(1'b1, 120);
    write_ctrl(1'b1, 119);
    write_ctrl(1'b1, 0);
    write_ctrl(1'b0, 77);
    write_ctrl(1'b1, 32);
    ahb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    check_read(ADDR_CTRL, ctrl_word(1'b1, 119), "CTRL all ones");
    ahb_write(ADDR_CTRL, ctrl_word(1'b1, 32));
    check_read(ADDR_CTRL, ctrl_word(1'b1, 32), "CTRL");

    // Read-only registers ignore writes
    ahb_write(ADDR_ID, 32'h0);
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_write(ADDR_LINES_IN, 32'h1234_5678);
    ahb_write(ADDR_LINES_OUT, 32'h1234_5678);
    ahb_write(ADDR_RESULTS, 32'h1234_5678);
    ahb_write(ADDR_ERRORS, 32'h1234_5678);
    check_read(ADDR_ID, ID_VALUE, "ID after a write");
    check_read(ADDR_LINES_IN, 32'h0, "LINES_IN after a write");
    check_read(ADDR_LINES_OUT, 32'h0, "LINES_OUT after a write");
    check_read(ADDR_RESULTS, 32'h0, "RESULTS after a write");
    check_read(ADDR_ERRORS, 32'h0, "ERRORS after a write");
    ahb_read(ADDR_STATUS, status);
    if (status[31:9] !== 0 || status[3:0] !== 0)
      fail($sformatf("STATUS %08h after a write", status));

    // INT_ENABLE
    ahb_write(ADDR_INT_ENABLE, 32'hFFFF_FFFF);
    check_read(ADDR_INT_ENABLE, 32'h3, "INT_ENABLE all ones");
    ahb_write(ADDR_INT_ENABLE, 32'h0);
    check_read(ADDR_INT_ENABLE, 32'h0, "INT_ENABLE");

    // Sub-word writes are ignored, reads of any size give the word
    for (int size = 0; size < 2; size++) begin
      ahb_write(ADDR_CTRL, 32'h0000_0500, 3'(size));
      ahb_write(ADDR_INT_ENABLE, 32'h3, 3'(size));
    end
    check_read(ADDR_CTRL, ctrl_word(1'b1, 32), "CTRL after sub-word writes");
    check_read(ADDR_INT_ENABLE, 32'h0, "INT_ENABLE after sub-word writes");
    for (int size = 0; size < 3; size++) begin
      ahb_read(ADDR_ID, value, 3'(size));
      if (value !== ID_VALUE)
        fail($sformatf("ID read with HSIZE %0d gave %08h", size, value));
    end

    // haddr[1:0] is ignored
    check_read(12'h001, ID_VALUE, "ID at 001");
    check_read(12'h007, ctrl_word(1'b1, 32), "CTRL at 007");
    ahb_write(12'h006, ctrl_word(1'b1, 33));
    check_read(ADDR_CTRL, ctrl_word(1'b1, 33), "CTRL written at 006");
    ahb_write(ADDR_CTRL, ctrl_word(1'b1, 32));

    // Unmapped addresses read 0 and ignore writes
    foreach (UNMAPPED[i]) begin
      ahb_write(UNMAPPED[i], 32'hFFFF_FFFF);
      check_read(UNMAPPED[i], 32'h0, $sformatf("unmapped %03h", UNMAPPED[i]));
    end
    check_read(ADDR_CTRL, ctrl_word(1'b1, 32), "CTRL after unmapped writes");
    check_read(ADDR_INT_ENABLE, 32'h0, "INT_ENABLE after unmapped writes");
    check_read(ADDR_INT_STATUS, 32'h0, "INT_STATUS after unmapped writes");

    // Read in the cycle after a write, back to back
    tags.delete();
    tags.push_back(bus_push(1'b1, ADDR_INT_ENABLE, 32'h2, 3'b010));
    tags.push_back(bus_push(1'b0, ADDR_INT_ENABLE, 32'h0, 3'b010));
    tags.push_back(bus_push(1'b1, ADDR_INT_ENABLE, 32'h1, 3'b010));
    tags.push_back(bus_push(1'b0, ADDR_INT_ENABLE, 32'h0, 3'b010));
    tags.push_back(bus_push(1'b1, ADDR_CTRL, ctrl_word(1'b1, 45), 3'b010));
    tags.push_back(bus_push(1'b0, ADDR_CTRL, 32'h0, 3'b010));
    tags.push_back(bus_push(1'b0, ADDR_STATUS, 32'h0, 3'b010));
    bus_wait(tags[6]);
    if (bus_read_data[tags[1]] !== 32'h2 || bus_read_data[tags[3]] !== 32'h1)
      fail($sformatf("INT_ENABLE read after write gave %08h and %08h", bus_read_data[tags[1]], bus_read_data[tags[3]]));
    if (bus_read_data[tags[5]] !== ctrl_word(1'b1, 45))
      fail($sformatf("CTRL read after write gave %08h", bus_read_data[tags[5]]));
    if (bus_read_data[tags[6]][8] !== 1'b1)
      fail("STATUS.config_pending not set right after a CTRL write");
    begin
      int entry;
      real done_time;
      entry = log_config(bus_done_time[tags[4]] - AHB_PERIOD, 45);
      ctrl_limit = 45;
      wait_config(done_time, "regs");
      close_config(entry, done_time);
    end
    ahb_write(ADDR_INT_ENABLE, 32'h0);

    // Events: a short line gives line_error, a processed one line_done
    gap_percent = 0;
    random_line(10, 1, 0, 0, beats);
    queue_line(beats);
    wait_int_status(32'h1, "short line");
    wait_status_errors(4'b0001, "short line at lane 0");
    check_irq(1'b0, "line_error with INT_ENABLE 0");
    ahb_write(ADDR_INT_ENABLE, 32'h1);
    check_irq(1'b1, "line_error enabled");
    ahb_write(ADDR_INT_STATUS, 32'h2);
    check_read(ADDR_INT_STATUS, 32'h1, "W1C of the other bit");
    ahb_write(ADDR_INT_STATUS, 32'h1, 3'b000);
    check_read(ADDR_INT_STATUS, 32'h1, "W1C as a byte write");
    held_transfer(1'b1, ADDR_INT_STATUS, 32'h0, value);
    check_read(ADDR_INT_STATUS, 32'h1, "write of 0 held with HREADY low");
    held_transfer(1'b0, ADDR_INT_ENABLE, 32'h0, value);
    if (value !== 32'h1)
      fail($sformatf("INT_ENABLE read held with HREADY low gave %08h", value));
    ahb_write(ADDR_INT_STATUS, 32'h1);
    check_read(ADDR_INT_STATUS, 32'h0, "W1C");
    check_irq(1'b0, "after W1C");
    queue_shift_line(32, 3);
    wait_drained("regs");
    wait_int_status(32'h2, "line_done");
    wait_status_errors(4'b0000, "processed line at lane 0");
    check_irq(1'b0, "line_done with only line_error enabled");
    ahb_write(ADDR_INT_ENABLE, 32'h2);
    check_irq(1'b1, "line_done enabled");
    ahb_write(ADDR_INT_STATUS, 32'hFFFF_FFFF);
    check_read(ADDR_INT_STATUS, 32'h0, "W1C of both bits");
    check_irq(1'b0, "after W1C of both");
    check_counters("regs");

    // STATUS shows busy lanes during traffic and none after
    queue_shift_line(200, 5);
    core_cycles(300);
    ahb_read(ADDR_STATUS, status);
    if (status[3:0] === 4'h0)
      fail($sformatf("STATUS %08h shows no busy lane during a line", status));
    wait_drained("regs");
    ahb_cycles(40);
    ahb_read(ADDR_STATUS, status);
    if (status[3:0] !== 4'h0 || status[8] !== 1'b0)
      fail($sformatf("STATUS %08h after the traffic", status));
    check_counters("regs");

    test_counting();

    // First cycle after rst_ahb_n, with the core running and irq high
    ahb_write(ADDR_INT_ENABLE, 32'h3);
    queue_shift_line(32, 2);
    wait_drained("regs");
    for (int i = 0; i < 40 && irq !== 1'b1; i++)
      @(posedge clk_ahb);
    if (irq !== 1'b1)
      fail("irq not set by line_done before the AHB reset");
    first_access_after_ahb_reset("core running");

    // The same with the core in reset
    #(core_period * 0.4);
    assert_core_reset();
    first_access_after_ahb_reset("core in reset");
    core_cycles(5);
    release_core_reset();
    wait_rf_ready_after_reset("core reset after the AHB reset");
    queue_shift_line(48, 7);
    wait_drained("regs after resets");
    check_counters("regs after resets");

    test_w1c_race();
  endtask

  // COUNTING POINTS
  // LINES_IN counts at the 32nd beat, ERRORS at a long line's 256th beat and
  // at a short line's rf_last, and a loading lane shows busy
  // The counters are read only once the driver has reached its pause, since
  // a line can wait for its lane far longer than the read does
  task automatic wait_paused();
    if (pause_at_beat < 0)
      return;
    do
      @(posedge clk_core);
    while (!(send_line >= 0 && send_beat >= pause_at_beat && rf_valid !== 1'b1));
  endtask

  task automatic expect_counter(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    wait_paused();
    ahb_cycles(40);
    ahb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: read %03h gave %0d, expected %0d", what, address, value, expected));
  endtask

  task automatic test_counting();
    logic [31:0] lines_in;
    logic [31:0] errors;
    logic [31:0] status;
    beat_t beats[];
    int lane;
    ahb_read(ADDR_LINES_IN, lines_in);
    ahb_read(ADDR_ERRORS, errors);
    lane = kept_sent % 4;

    pause_at_beat = 31;
    queue_shift_line(100, 4);
    expect_counter(ADDR_LINES_IN, lines_in, "31 beats of a line");
    ahb_read(ADDR_STATUS, status);
    if (status[3:0] !== 4'(1 << lane))
      fail($sformatf("STATUS %08h while lane %0d loads", status, lane));
    pause_at_beat = 32;
    expect_counter(ADDR_LINES_IN, lines_in + 1, "32 beats of a line");
    pause_at_beat = -1;
    wait_drained("counting");

    pause_at_beat = 255;
    random_line(300, 1, 8, 0, beats);
    queue_line(beats);
    expect_counter(ADDR_ERRORS, errors, "255 beats of a long line");
    pause_at_beat = 256;
    expect_counter(ADDR_ERRORS, errors + 1, "256 beats of a long line");
    pause_at_beat = 257;
    expect_counter(ADDR_ERRORS, errors + 1, "257 beats of a long line");
    pause_at_beat = -1;
    wait_drained("counting");

    pause_at_beat = 20;
    random_line(21, 1, 8, 0, beats);
    queue_line(beats);
    expect_counter(ADDR_ERRORS, errors + 1, "20 beats of a short line");
    pause_at_beat = -1;
    expect_counter(ADDR_ERRORS, errors + 2, "short line");
    wait_drained("counting");
    check_counters("counting");
  endtask

  // A CTRL write and a read of it and of INT_ENABLE issued in the first
  // cycle after rst_ahb_n rises
  task automatic first_access_after_ahb_reset(input string what);
    int write_tag;
    int read_tag;
    int enable_tag;
    int entry;
    real done_time;
    assert_ahb_reset();
    ahb_cycles(2);
    write_tag = bus_push(1'b1, ADDR_CTRL, ctrl_word(1'b1, 21), 3'b010);
    read_tag = bus_push(1'b0, ADDR_CTRL, 32'h0, 3'b010);
    enable_tag = bus_push(1'b0, ADDR_INT_ENABLE, 32'h0, 3'b010);
    release_ahb_reset(3, 1'b0);
    bus_wait(enable_tag);
    if (bus_aborted[write_tag] || bus_read_data[read_tag] !== ctrl_word(1'b1, 21))
      fail($sformatf("%s: CTRL write in the first cycle after rst_ahb_n read back %08h", what,
                     bus_read_data[read_tag]));
    if (bus_read_data[enable_tag] !== 32'h0)
      fail($sformatf("%s: INT_ENABLE %08h after rst_ahb_n", what, bus_read_data[enable_tag]));
    ctrl_limit = 21;
    entry = log_config(bus_done_time[write_tag] - AHB_PERIOD, 21);
    if (rst_core_n === 1'b1) begin
      wait_config(done_time, what);
      close_config(ahb_reset_entry, done_time);
      close_config(entry, done_time);
    end else begin
      close_config(ahb_reset_entry, $realtime);
      close_config(entry, $realtime);
    end
    check_read(ADDR_INT_STATUS, 32'h0, {what, ": INT_STATUS after rst_ahb_n"});
    if (irq !== 1'b0)
      fail({what, ": irq set after rst_ahb_n"});
  endtask

  // W1C AND EVENT IN ONE CYCLE
  // A short line sets line_error at some clk_ahb edge S. A W1C write issued
  // at w takes effect at w+2, at the end of its data phase, and a clear that
  // meets the event must leave the bit set. The bit therefore ends set when
  // w+2 <= S and clear when w+2 > S.
  //
  // Trials start from both resets at a clk_ahb edge with any clk_core phase,
  // so S can move between trials by the status mirror's spread (interface
  // specification, Status mirror latency). Each trial is judged against its
  // own S, and the sweep adds trials until clears two edges before S, on it
  // and two after it have all been seen.
  localparam int W1C_EXTRA_TRIALS = 24;

  longint irq_watch_from = -1;
  longint irq_first_high = -1;
  real    irq_first_time = 0.0;
  real    last_beat_time = 0.0;

  // With the bit enabled, irq shows it one edge later, so the first edge that
  // samples irq high is S+2. The clear under test cannot move that edge: a
  // clear before S leaves the bit to the event, and the event wins a tie.
  always @(posedge clk_ahb)
    if (irq_watch_from >= 0 && irq_first_high < 0 && irq === 1'b1) begin
      irq_first_high = ahb_cycle;
      irq_first_time = $realtime;
    end

  always @(posedge clk_core)
    if (rf_valid === 1'b1 && rf_ready === 1'b1 && rf_last === 1'b1)
      last_beat_time = $realtime;

  // Latest less earliest edge of one event in trials that queue the same
  // line at the same clk_ahb edge
  function automatic int mirror_spread();
    return 6 + $rtoi($ceil(6.0 * core_period / AHB_PERIOD));
  endfunction

  task automatic w1c_trial(input int clear_offset, output int event_offset, output logic [31:0] final_value);
    beat_t beats[];
    longint start_cycle;
    int tag;
    real done_time;
    real set_time;

    // Both resets with fixed timing from one clk_ahb edge
    irq_watch_from = -1;
    @(posedge clk_ahb);
    #1.0;
    start_cycle = ahb_cycle;
    assert_core_reset();
    assert_ahb_reset(1'b0);
    #1.0;
    repeat (5)
      @(posedge clk_ahb);
    release_ahb = 1'b1;
    @(posedge clk_ahb);
    #2.0;
    release_core_reset();
    wait_config(done_time, "W1C trial");
    close_config(ahb_reset_entry, done_time);
    ahb_write(ADDR_INT_ENABLE, 32'h1);
    while (ahb_cycle < start_cycle + 60)
      @(posedge clk_ahb);
    #0.1;
    random_line(12, 2, 0, 0, beats);
    queue_line(beats);
    irq_first_high = -1;
    irq_watch_from = ahb_cycle;

    if (clear_offset >= 0) begin
      while (ahb_cycle < start_cycle + clear_offset) begin
        @(posedge clk_ahb);
        #0.1;
      end
      tag = bus_push(1'b1, ADDR_INT_STATUS, 32'h1, 3'b010);
      bus_wait(tag);
      if (bus_issue_cycle[tag] != start_cycle + clear_offset)
        fail("W1C race: clear not issued in the planned cycle");
    end
    ahb_cycles(80);
    ahb_read(ADDR_INT_STATUS, final_value);
    event_offset = (irq_first_high < 0) ? -1 : int'(irq_first_high - 2 - start_cycle);
    set_time = irq_first_time - 2.0 * AHB_PERIOD;
    if (irq_first_high >= 0 && set_time - last_beat_time > 32.0 * AHB_PERIOD)
      fail($sformatf("W1C race: line_error set %0.1f ns after the short line's last beat", set_time - last_beat_time));
    irq_watch_from = -1;
    wait_drained("W1C trial");
  endtask

  task automatic test_w1c_race();
    int first_edge;
    int edges[$];
    int seen;
    int spread;
    int offset;
    int trials;
    int ties;
    int missing;
    bit covered[int];
    logic [31:0] value;
    gap_percent = 0;
    ready_percent = 100;
    spread = mirror_spread();
    w1c_trial(-1, first_edge, value);
    if (first_edge < 0 || value !== 32'h1) begin
      fail($sformatf("W1C race: line_error not seen (INT_STATUS %08h)", value));
      return;
    end

    // Clears from two edges before the first trial's S to three after, then
    // trials aimed at the offsets still missing. Those aim at an edge drawn
    // from the ones seen, since S can alternate from trial to trial.
    edges = '{first_edge};
    trials = 0;
    ties = 0;
    forever begin
      missing = 3;
      for (int d = 2; d >= -2; d--)
        if (!covered.exists(d))
          missing = d;
      if (trials >= 6 && missing == 3)
        break;
      if (trials >= 6 + W1C_EXTRA_TRIALS) begin
        fail($sformatf("W1C race: no line_error trial with the clear %0d edges from the event after %0d trials",
                       missing, trials));
        break;
      end
      offset = (trials < 6) ? first_edge - 4 + trials : edges[random_range(0, edges.size() - 1)] + missing - 2;
      w1c_trial(offset, seen, value);
      trials++;
      if (seen < 0) begin
        fail($sformatf("W1C race: line_error not seen with the clear issued at %0d", offset));
        continue;
      end
      if (seen - first_edge > spread || first_edge - seen > spread)
        fail($sformatf("W1C race: line_error at edge %0d against %0d in the first trial, beyond the spread of %0d",
                       seen, first_edge, spread));
      if (!(seen inside {edges}))
        edges.push_back(seen);
      covered[offset + 2 - seen] = 1'b1;
      if (offset + 2 == seen)
        ties++;
      $display("W1C race: line_error set at edge %0d, clear issued at %0d takes effect at %0d, INT_STATUS %08h",
               seen, offset, offset + 2, value);
      if (offset + 2 <= seen && value[0] !== 1'b1)
        fail($sformatf("W1C race: clear at edge %0d lost the line_error event of edge %0d", offset + 2, seen));
      if (offset + 2 > seen && value[0] !== 1'b0)
        fail($sformatf("W1C race: clear at edge %0d, after the event of edge %0d, left the bit set",
                       offset + 2, seen));
    end
    $display("W1C race: line_error %0d trials, %0d on the tie, spread %0d", trials, ties, spread);
  endtask

  // RESETS IN MID-TRAFFIC
  task automatic wait_rf_ready_after_reset(input string what);
    int cycles;
    cycles = 0;
    while (rf_ready !== 1'b1) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > 500) begin
        fail({what, ": rf_ready did not rise after the core reset"});
        return;
      end
    end
  endtask

  task automatic test_resets();
    longint accepted;
    logic [31:0] value;

    // Core reset alone, limit 100 written before, then a line that needs it
    gap_percent = 10;
    ready_percent = 80;
    write_ctrl(1'b1, 100);
    for (int n = 0; n < 10; n++)
      queue_shift_line(random_range(64, 200), random_range(-30, 30), random_kind());
    while (words_received < 30)
      @(posedge clk_core);
    gap_percent = 0;
    pulse_core_reset(8);
    core_cycles(2);
    if (!valid_at_release)
      fail("core reset: no beat offered in the first cycle after it");
    wait_rf_ready_after_reset("core reset");
    gap_percent = 10;
    send_queue.delete();
    queue_shift_line(96, 70);
    check_separates(100, LIMIT_RESET, "core reset");
    for (int n = 0; n < 4; n++)
      queue_shift_line(random_range(64, 200), random_range(-30, 30), random_kind());
    wait_drained("core reset");
    check_counters("core reset");
    check_read(ADDR_CTRL, ctrl_word(1'b1, 100), "CTRL after a core reset");

    // AHB reset alone, with CTRL accesses in its first cycle after
    max_outstanding = 2;
    for (int n = 0; n < 8; n++)
      queue_shift_line(random_range(100, 200), random_range(-50, 50), random_kind());
    while (!(send_line >= 0 && send_beat == 20))
      @(posedge clk_core);
    accepted = beats_accepted;
    first_access_after_ahb_reset("AHB reset in traffic");
    if (beats_accepted == accepted)
      fail("AHB reset alone stopped the RF stream");
    queue_shift_line(96, 70);
    wait_drained("AHB reset");
    check_counters("AHB reset");

    // Both resets together in mid-traffic
    for (int n = 0; n < 8; n++)
      queue_shift_line(random_range(64, 200), random_range(-30, 30), random_kind());
    while (words_received < 60)
      @(posedge clk_core);
    fork
      pulse_core_reset(10);
      begin
        assert_ahb_reset();
        release_ahb_reset(8);
      end
    join
    send_queue.delete();
    wait_rf_ready_after_reset("both resets");
    check_read(ADDR_CTRL, ctrl_word(1'b1, LIMIT_RESET), "CTRL after both resets");
    check_read(ADDR_INT_STATUS, 32'h0, "INT_STATUS after both resets");
    queue_shift_line(96, 70);
    check_separates(LIMIT_RESET, 21, "both resets");
    wait_drained("both resets");
    check_counters("both resets");
    ahb_read(ADDR_INT_STATUS, value);
    if (value !== 32'h2)
      fail($sformatf("INT_STATUS %08h after a line following both resets", value));
  endtask

  // RESETS AT THEIR MINIMUM LENGTH
  // After each reset the configuration must settle to CTRL, and a probe line
  // whose words differ between the candidate limits shows the one in force.
  task automatic probe_config(input string what);
    logic [31:0] value;
    real done_time;
    int entry;
    wait_config(done_time, what);
    ahb_read(ADDR_CTRL, value);
    if (value !== ctrl_word(ctrl_enable, ctrl_limit))
      fail($sformatf("%s: CTRL %08h, expected %08h", what, value, ctrl_word(ctrl_enable, ctrl_limit)));
    entry = log_config(done_time, ctrl_limit);
    close_config(entry, done_time);
    core_cycles(2);
    queue_shift_line(48, 60);
    wait_drained(what);
    check_counters(what);
  endtask

  task automatic test_reset_min();
    int write_tag;
    int transfer_cycles;
    int pick = 0;
    logic [31:0] value;
    real done_time;

    // From a random point of random traffic, both at 4 cycles
    gap_percent = 30;
    ready_percent = 60;
    queue_random_lines(6, MIN_BEATS, 128);
    core_cycles(random_range(300, 1500));
    fork
      pulse_core_reset(4);
      begin
        assert_ahb_reset();
        release_ahb_reset(4, 1'b0);
      end
    join
    send_queue.delete();
    wait_rf_ready_after_reset("random start");
    probe_config("both resets from traffic");

    // Length of a CTRL transfer, with STATUS read in every cycle after the write
    begin
      int reads[$];
      write_tag = bus_push(1'b1, ADDR_CTRL, ctrl_word(1'b1, SWEEP_LIMITS[0]), 3'b010);
      for (int i = 0; i < 40; i++)
        reads.push_back(bus_push(1'b0, ADDR_STATUS, 32'h0, 3'b010));
      bus_wait(reads[39]);
      ctrl_limit = SWEEP_LIMITS[0];
      transfer_cycles = -1;
      foreach (reads[i])
        if (transfer_cycles < 0 && bus_read_data[reads[i]][8] === 1'b0)
          transfer_cycles = int'(bus_issue_cycle[reads[i]] - bus_issue_cycle[write_tag]);
      if (transfer_cycles < 0) begin
        fail("reset_min: CTRL transfer not acknowledged within 40 cycles");
        transfer_cycles = 40;
      end
    end
    $display("reset_min: config_pending falls %0d clk_ahb cycles after a CTRL write", transfer_cycles);
    probe_config("transfer length");

    // Each reset alone and both, starting in every cycle of a transfer
    for (int kind = 0; kind < 3; kind++) begin
      int steps;
      steps = (kind == 0) ? $rtoi((transfer_cycles + 1) * AHB_PERIOD / core_period) + 1 : transfer_cycles + 1;
      for (int step = 0; step <= steps; step++) begin
        int entry;
        string what;
        pick = (pick + 1) % 2;
        what = $sformatf("reset kind %0d at step %0d of a CTRL transfer", kind, step);
        entry = log_config($realtime, SWEEP_LIMITS[pick]);
        write_tag = bus_push(1'b1, ADDR_CTRL, ctrl_word(1'b1, SWEEP_LIMITS[pick]), 3'b010);
        bus_wait(write_tag);
        ctrl_limit = SWEEP_LIMITS[pick];
        if (kind == 0) begin
          core_cycles(step);
          pulse_core_reset(4);
          wait_rf_ready_after_reset(what);
        end else if (kind == 1) begin
          ahb_cycles(step);
          assert_ahb_reset();
          release_ahb_reset(4, 1'b0);
        end else begin
          ahb_cycles(step);
          fork
            pulse_core_reset(4);
            begin
              assert_ahb_reset();
              release_ahb_reset(4, 1'b0);
            end
          join
          wait_rf_ready_after_reset(what);
        end
        close_config(entry, $realtime);
        probe_config(what);
        check_separates(ctrl_limit, (ctrl_limit == SWEEP_LIMITS[0]) ? SWEEP_LIMITS[1] : SWEEP_LIMITS[0], what);
      end
    end
  endtask

  task automatic run_test();
    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "lengths":      test_directed("lengths");
      "flat":         test_directed("flat");
      "shift":        begin
                        test_directed("shift");
                        test_depth_timing();
                      end
      "limit":        test_limit();
      "ctrl_midline": test_ctrl_midline();
      "backpressure": test_backpressure();
      "regs":         test_regs();
      "resets":       test_resets();
      "reset_min":    test_reset_min();
      default:        fail({"unknown test ", test_name});
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    $display("run test=%s seed=%0d clk_core %0.3f ns, LANE_LAGS %0d in the bench model", test_name, seed, core_period, LAGS);

    // reset_min starts from the shortest reset, 4 cycles of each clock
    start_up((test_name == "reset_min") ? 4 : 8);
    run_test();

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(4.0e6);
    fail("watchdog: run did not finish in 4 ms");
    $finish;
  end

endmodule
