// Directed testbench of the RF admission and of the center limit that each line takes.
`timescale 1ns/1ps

module admission_tb;

  // CLOCKS
  // The AHB clock's low phase can be stretched once, to move its edges
  // against clk_core between two transfers.
  localparam real AHB_PERIOD = 10.0;

  real core_period = 6.666;
  real ahb_phase   = 3.1;
  real ahb_stretch = 0.0;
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
    real stretch;
    void'($value$plusargs("ahb_phase=%f", ahb_phase));
    #(ahb_phase);
    forever begin
      clk_ahb = 1'b1;
      #(AHB_PERIOD / 2.0);
      clk_ahb = 1'b0;
      stretch = ahb_stretch;
      ahb_stretch = 0.0;
      #(AHB_PERIOD / 2.0 + stretch);
    end
  end

  // PORTS
  logic         rst_core_n = 1'b0;
  logic         rst_ahb_n  = 1'b0;
  logic         rf_valid = 1'b0;
  logic         rf_ready;
  logic [95:0]  rf_data = '0;
  logic         rf_last = 1'b0;
  logic [128:0] iq_out;
  logic         disp_valid;
  logic         disp_ready = 1'b1;
  logic [31:0]  disp_data;
  logic         disp_last;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [19:0]  scan_out;
  logic         irq;

  sad_top dut (
    .clk_core      (clk_core),
    .clk_ahb       (clk_ahb),
    .rst_core_n    (rst_core_n),
    .rst_ahb_n     (rst_ahb_n),
    .rf_valid      (rf_valid),
    .rf_ready      (rf_ready),
    .rf_data       (rf_data),
    .rf_last       (rf_last),
    .iq_in         ('0),
    .iq_out        (iq_out),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_data     (disp_data),
    .disp_last     (disp_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .irq           (irq)
  );

  // REGISTERS AND BOUNDS
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_INT_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_LINES_IN   = 12'h014;
  localparam logic [11:0] ADDR_ERRORS     = 12'h020;
  localparam int          PENDING_BIT     = 8;

  // A short line's lane_error register follows its last beat after exactly
  // this many clk_core edges, and a line's lane_busy register its first
  // beat. The status mirror adds at most 10 clk_ahb and 6 clk_core periods
  // (interface specification, section Status mirror latency), and a polled
  // read returns a new value at most two clk_ahb edges after the mirror.
  localparam int LANE_ERROR_EDGES = 4;
  localparam int LANE_BUSY_EDGES  = 5;

  // RUN CONTROL
  string test_name = "keep";
  string case_dir  = "tests/cases/admission/";
  int    error_count = 0;

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= 30) begin
      $display("BENCH FAIL: too many errors");
      $fatal(1, "admission bench failed");
    end
  endtask

  function automatic real mirror_bound(input int edges);
    return (edges + 6) * core_period + 12 * AHB_PERIOD;
  endfunction

  // CASE FILES
  // Written by model/gen_admission.py. Entry 0 of each is its count.
  logic [99:0] case_beats [0:1023];
  logic [99:0] short_beats[0:7];
  logic [31:0] case_lines [0:15];
  logic [31:0] case_lanes [0:15];
  logic [31:0] case_limits[0:3];
  logic [35:0] keep_words [0:511];
  logic [35:0] take_words [0:511];
  logic [31:0] case_counters[0:31];

  localparam int LINES      = 9;
  localparam int SHORT_LINE = 9;   // line number of the short line

  int line_first[10];
  int line_beats[10];
  int line_lane [10];
  int limit_first;
  int limit_second;

  task automatic load_case();
    int position;
    $readmemh({case_dir, "beats.hex"}, case_beats);
    $readmemh({case_dir, "short.hex"}, short_beats);
    $readmemh({case_dir, "lines.hex"}, case_lines);
    $readmemh({case_dir, "lanes.hex"}, case_lanes);
    $readmemh({case_dir, "limits.hex"}, case_limits);
    $readmemh({case_dir, "keep.hex"}, keep_words);
    $readmemh({case_dir, "take.hex"}, take_words);
    $readmemh({case_dir, "counters.hex"}, case_counters);
    if ($isunknown(case_beats[0]) || $isunknown(case_lines[0]) || $isunknown(keep_words[0])
        || $isunknown(take_words[0]) || $isunknown(case_counters[0]) || case_lines[0] != LINES
        || case_lanes[0] != LINES + 1 || $isunknown(short_beats[4])) begin
      fail($sformatf("case files in %s not read", case_dir));
      $finish;
    end
    position = 1;
    for (int n = 0; n < LINES; n++) begin
      line_first[n] = position;
      line_beats[n] = int'(case_lines[n + 1]);
      position += line_beats[n];
    end
    if (position != int'(case_beats[0]) + 1)
      fail("beats.hex does not hold the lines of lines.hex");
    for (int n = 0; n <= SHORT_LINE; n++)
      line_lane[n] = int'(case_lanes[n + 1]);
    limit_first  = int'(case_limits[1]);
    limit_second = int'(case_limits[2]);
  endtask

  // LANE STATE
  function automatic logic [1:0] bank_state(input int lane);
    case (lane)
      0:       return dut.u_lane0.bank_full;
      1:       return dut.u_lane1.bank_full;
      2:       return dut.u_lane2.bank_full;
      default: return dut.u_lane3.bank_full;
    endcase
  endfunction

  function automatic logic lane_sts_busy(input int lane);
    case (lane)
      0:       return dut.u_lane0.sts_busy;
      1:       return dut.u_lane1.sts_busy;
      2:       return dut.u_lane2.sts_busy;
      default: return dut.u_lane3.sts_busy;
    endcase
  endfunction

  // RF DRIVER AND MONITORS
  // One process at clk_core keeps the edge count, so that every record
  // below counts edges alike. Values are read before the edge updates them.
  typedef struct {
    logic [95:0] data;
    bit          last;
    int          line;
    int          beat;
  } beat_t;

  beat_t  send_queue[$];
  int     lane_order[4][$];      // lines in the order each lane takes them
  longint edge_number = 0;
  real    edge_time[$];

  longint first_accept[10];
  longint last_accept[10];
  longint lane_first[10];       // edge of the first beat's transfer into the lane
  int     lane_limit[10];       // cfg_center_limit that the lane took with it
  int     copy_after[10];       // core copy just after the edge that accepted the first beat
  int     accepted[10];
  bit     between_lines;
  int     pending_copy;
  bit     lane_in_line[4];
  int     lane_seen[4];
  int     lane_current[4];

  int     copy_seen;
  longint copy_edge[$];         // edge that loaded the core copy
  int     copy_value[$];

  logic [32:0] words[$];
  longint      word_edge[$];

  logic [3:0] busy_seen, error_seen, sts_busy_seen;
  longint     busy_rise[4], busy_fall[4], error_rise[4], sts_busy_rise[4], sts_busy_fall[4];
  longint     bank_free[$];      // edges at which u_lane0 went from two lines to one
  logic [1:0] lane0_banks;
  int         ready_faults;      // faults reported so far, the first three of each kind
  int         full_faults;

  task automatic clear_records();
    send_queue.delete();
    words.delete();
    word_edge.delete();
    copy_edge.delete();
    copy_value.delete();
    for (int n = 0; n < 10; n++) begin
      first_accept[n] = -1;
      last_accept[n]  = -1;
      lane_first[n]   = -1;
      lane_limit[n]   = -1;
      copy_after[n]   = -1;
      accepted[n]     = 0;
    end
    for (int i = 0; i < 4; i++) begin
      lane_order[i].delete();
      lane_in_line[i] = 1'b0;
      lane_seen[i] = 0;
      lane_current[i] = -1;
      busy_rise[i] = -1;
      busy_fall[i] = -1;
      error_rise[i] = -1;
      sts_busy_rise[i] = -1;
      sts_busy_fall[i] = -1;
    end
    between_lines  = 1'b1;
    pending_copy   = -1;
    copy_seen      = -1;
    bank_free.delete();
    busy_seen      = '0;
    error_seen     = '0;
    sts_busy_seen  = '0;
    lane0_banks    = '0;
  endtask

  initial edge_time.push_back(0.0);

  always @(posedge clk_core) begin
    beat_t beat;
    int    copy_now;

    edge_number++;
    edge_time.push_back($realtime);

    // Core copy of the center limit
    copy_now = int'(dut.core_config[7:1]);
    if (copy_now != copy_seen && rst_core_n) begin
      copy_edge.push_back(edge_number - 1);
      copy_value.push_back(copy_now);
    end
    copy_seen = copy_now;
    if (pending_copy >= 0) begin
      copy_after[pending_copy] = copy_now;
      pending_copy = -1;
    end

    // West port
    if (rf_valid && rf_ready) begin
      beat = send_queue.pop_front();
      accepted[beat.line]++;
      if (beat.beat == 0) begin
        first_accept[beat.line] = edge_number;
        pending_copy = beat.line;
      end
      if (beat.last)
        last_accept[beat.line] = edge_number;
      if (bank_state(line_lane[beat.line]) == 2'b11) begin
        full_faults++;
        if (full_faults <= 3)
          fail($sformatf("beat %0d of line %0d accepted while u_lane%0d holds two lines", beat.beat,
                         beat.line, line_lane[beat.line]));
      end
      between_lines = beat.last;
    end else if (rf_ready && between_lines && send_queue.size() > 0
                 && bank_state(line_lane[send_queue[0].line]) == 2'b11) begin
      ready_faults++;
      if (ready_faults <= 3)
        fail($sformatf("rf_ready high before line %0d while u_lane%0d, whose turn it is, holds two lines",
                       send_queue[0].line, line_lane[send_queue[0].line]));
    end

    rf_valid <= send_queue.size() > 0;
    if (send_queue.size() > 0) begin
      rf_data <= send_queue[0].data;
      rf_last <= send_queue[0].last;
    end

    // Lane load ports
    for (int i = 0; i < 4; i++)
      if (dut.ld_valid[i] && dut.ld_ready[i]) begin
        if (!lane_in_line[i]) begin
          if (lane_seen[i] < lane_order[i].size()) begin
            lane_current[i] = lane_order[i][lane_seen[i]];
            lane_first[lane_current[i]] = edge_number;
            lane_limit[lane_current[i]] = int'(dut.cfg_center_limit[i]);
          end else
            fail($sformatf("u_lane%0d took a line that the bench did not send", i));
          lane_seen[i]++;
        end
        lane_in_line[i] = !dut.ld_last[i];
      end

    // East port
    if (disp_valid && disp_ready) begin
      words.push_back({disp_last, disp_data});
      word_edge.push_back(edge_number);
    end

    // Lane status as the top registers it, and the lanes' own busy
    for (int i = 0; i < 4; i++) begin
      if (dut.lane_busy[i] !== busy_seen[i]) begin
        if (dut.lane_busy[i]) busy_rise[i] = edge_number - 1;
        else busy_fall[i] = edge_number - 1;
        busy_seen[i] = dut.lane_busy[i];
      end
      if (dut.lane_error[i] !== error_seen[i]) begin
        if (dut.lane_error[i]) error_rise[i] = edge_number - 1;
        error_seen[i] = dut.lane_error[i];
      end
      if (lane_sts_busy(i) !== sts_busy_seen[i]) begin
        if (lane_sts_busy(i)) sts_busy_rise[i] = edge_number - 1;
        else sts_busy_fall[i] = edge_number - 1;
        sts_busy_seen[i] = lane_sts_busy(i);
      end
    end
    if (bank_state(0) != lane0_banks) begin
      if (lane0_banks == 2'b11)
        bank_free.push_back(edge_number - 1);
      lane0_banks = bank_state(0);
    end
  end

  // The last edge before the given one at which u_lane0 freed a bank
  function automatic longint free_before(input longint number);
    longint found = -1;
    foreach (bank_free[k])
      if (bank_free[k] < number)
        found = bank_free[k];
    return found;
  endfunction

  function automatic real time_of(input longint number);
    return (number >= 0 && number < edge_time.size()) ? edge_time[number] : -1.0;
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_edge(input longint number, input string what);
    int waited = 0;
    while (edge_number < number) begin
      @(posedge clk_core);
      if (++waited > 1000000) begin
        fail($sformatf("%s: never reached", what));
        return;
      end
    end
  endtask

  // Waits for the first or the last beat of a line to be accepted
  task automatic wait_accept(input int line, input bit last, input int limit, input string what);
    for (int i = 0; i < limit && (last ? last_accept[line] : first_accept[line]) < 0; i++)
      @(posedge clk_core);
    if ((last ? last_accept[line] : first_accept[line]) < 0)
      fail($sformatf("%s: not within %0d clk_core cycles", what, limit));
  endtask

  // AHB-LITE MASTER
  task automatic bus_address(input bit write, input logic [11:0] address);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_haddr  <= address;
  endtask

  task automatic bus_idle();
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
  endtask

  // Returns the time of the edge that ends the data phase, where the
  // register takes the value
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output real taken);
    @(posedge clk_ahb);
    bus_address(1'b1, address);
    @(posedge clk_ahb);
    bus_idle();
    ahb_hwdata <= data;
    @(posedge clk_ahb);
    taken = $realtime;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge clk_ahb);
    bus_address(1'b0, address);
    @(posedge clk_ahb);
    bus_idle();
    @(posedge clk_ahb);
    data = ahb_hrdata;
  endtask

  // Reads one register back to back, one read a clk_ahb cycle, until the
  // masked value matches, and returns the end of that read's data phase
  task automatic ahb_poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] want,
                          input int reads, output bit found, output real seen, output logic [31:0] data);
    found = 1'b0;
    seen = 0.0;
    @(posedge clk_ahb);
    bus_address(1'b0, address);
    @(posedge clk_ahb);
    for (int i = 0; i < reads; i++) begin
      @(posedge clk_ahb);
      data = ahb_hrdata;
      if ((data & mask) == want) begin
        found = 1'b1;
        seen = $realtime;
        break;
      end
    end
    bus_idle();
  endtask

  task automatic wait_config(input string what);
    bit found;
    real seen;
    logic [31:0] data;
    ahb_poll(ADDR_STATUS, 32'(1) << PENDING_BIT, 32'h0, 200, found, seen, data);
    if (!found)
      fail($sformatf("%s: config_pending never read 0", what));
  endtask

  // Writes CTRL and returns its data phase edge and the clk_core edge that
  // loaded the core copy with the new limit
  task automatic write_limit(input int limit, output real taken, output longint loaded, input bit wait_done = 1'b1);
    int first_entry;
    first_entry = copy_edge.size();
    ahb_write(ADDR_CTRL, {17'b0, 7'(limit), 7'b0, 1'b1}, taken);
    loaded = -1;
    if (wait_done) begin
      wait_config($sformatf("CTRL write of limit %0d", limit));
      core_cycles(2);
      for (int e = first_entry; e < copy_edge.size(); e++)
        if (copy_value[e] == limit && time_of(copy_edge[e]) > taken) begin
          loaded = copy_edge[e];
          break;
        end
      if (loaded < 0)
        fail($sformatf("CTRL write of limit %0d: the core copy never took it", limit));
    end
  endtask

  // RESETS
  task automatic start_up();
    real taken;
    longint loaded;
    #0.5;
    rst_core_n = 1'b0;
    rst_ahb_n  = 1'b0;
    bus_idle();
    clear_records();
    core_cycles(10);
    #1.3;
    rst_core_n = 1'b1;
    @(posedge clk_ahb);
    #0.1;
    rst_ahb_n = 1'b1;
    wait_config("start");
  endtask

  // LINES
  task automatic queue_line(input int line, input int beats = -1);
    beat_t beat;
    if (beats < 0)
      beats = line_beats[line];
    for (int b = 0; b < beats; b++) begin
      beat.data = (line == SHORT_LINE) ? short_beats[b + 1][95:0] : case_beats[line_first[line] + b][95:0];
      beat.last = (b == beats - 1);
      beat.line = line;
      beat.beat = b;
      send_queue.push_back(beat);
    end
    lane_order[line_lane[line]].push_back(line);
  endtask

  task automatic wait_words(input int count, input string what);
    for (int i = 0; i < 20000 && words.size() < count; i++)
      @(posedge clk_core);
    if (words.size() != count)
      fail($sformatf("%s: %0d words at the east port, expected %0d", what, words.size(), count));
  endtask

  task automatic check_words(input int first, input int count, input bit take, input string what);
    int mismatches = 0;
    for (int k = first; k < first + count && k < words.size(); k++) begin
      logic [32:0] expected;
      expected = take ? take_words[k + 1][32:0] : keep_words[k + 1][32:0];
      if (words[k] !== expected) begin
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("%s: word %0d is %0d_%08h, the model gives %0d_%08h", what, k, words[k][32],
                         words[k][31:0], expected[32], expected[31:0]));
      end
    end
    if (mismatches > 0)
      fail($sformatf("%s: %0d of %0d words differ from the model", what, mismatches, count));
  endtask

  // Words of lines before the given one, in output order
  function automatic int words_before(input int line);
    int count = 0;
    for (int n = 0; n < line; n++)
      count += (line_beats[n] * 4 - 64) / 16 + 1;
    return count;
  endfunction

  // Each line takes the core copy of the limit as it stands after the edge
  // that accepts its first beat
  task automatic check_line_limits(input int lines);
    for (int n = 0; n < lines; n++) begin
      if (lane_first[n] < 0 || first_accept[n] < 0)
        fail($sformatf("line %0d never reached u_lane%0d", n, line_lane[n]));
      else if (lane_limit[n] != copy_after[n])
        fail($sformatf("line %0d took limit %0d in u_lane%0d at edge %0d, the core copy after its first beat (edge %0d) was %0d",
                       n, lane_limit[n], line_lane[n], lane_first[n], first_accept[n], copy_after[n]));
    end
  endtask

  task automatic check_counters(input int row, input string what);
    logic [31:0] data;
    core_cycles(40);
    for (int c = 0; c < 4; c++) begin
      ahb_read(ADDR_LINES_IN + 12'(4 * c), data);
      if (data !== case_counters[4 * row + c + 1])
        fail($sformatf("%s: counter at %03h reads %0d, the model gives %0d", what, ADDR_LINES_IN + 12'(4 * c),
                       data, case_counters[4 * row + c + 1]));
    end
  endtask

  task automatic report_path(input int lines);
    int low = 1000, high = -1;
    for (int n = 0; n < lines; n++)
      if (lane_first[n] >= 0 && first_accept[n] >= 0) begin
        low  = int'(lane_first[n] - first_accept[n]) < low ? int'(lane_first[n] - first_accept[n]) : low;
        high = int'(lane_first[n] - first_accept[n]) > high ? int'(lane_first[n] - first_accept[n]) : high;
      end
    $display("FIGURE first beat accepted to its transfer into the lane, where cfg_center_limit is sampled: %0d to %0d clk_core edges",
             low, high);
  endtask

  // CASES

  // Lines 0 to 8 back to back, with the limit 5 write made when given:
  // after line 8's first beat (keep) or after line 7's last (take)
  task automatic test_line8(input bit take);
    real    taken;
    longint loaded;
    string  what;
    int     total;
    what = take ? "take" : "keep";
    start_up();
    write_limit(limit_first, taken, loaded);
    for (int n = 0; n < LINES; n++)
      queue_line(n);

    if (take) begin
      wait_accept(7, 1'b1, 20000, "line 7's last beat");
      core_cycles(20);
      write_limit(limit_second, taken, loaded);
      if (first_accept[8] >= 0 && first_accept[8] < loaded)
        fail($sformatf("take: line 8's first beat was accepted at edge %0d, before the core copy took limit %0d at edge %0d",
                       first_accept[8], limit_second, loaded));
    end else begin
      wait_accept(8, 1'b0, 20000, "line 8's first beat");
      core_cycles(20);
      write_limit(limit_second, taken, loaded);
      if (loaded <= first_accept[8])
        fail($sformatf("keep: the core copy took limit %0d at edge %0d, not after line 8's first beat at edge %0d",
                       limit_second, loaded, first_accept[8]));
    end

    total = int'(keep_words[0]);
    wait_words(total, what);
    check_words(0, total, take, what);
    check_line_limits(LINES);
    if (lane_limit[8] != (take ? limit_second : limit_first))
      fail($sformatf("%s: line 8 took limit %0d", what, lane_limit[8]));
    check_counters(0, what);

    $display("FIGURE %s: line 7's last beat at edge %0d, u_lane0 frees a bank at edge %0d, line 8's first beat at edge %0d (%0d edges after the free bank), limit %0d loaded at edge %0d, line 8 took %0d",
             what, last_accept[7], free_before(first_accept[8]), first_accept[8],
             first_accept[8] - free_before(first_accept[8]),
             limit_second, loaded, lane_limit[8]);
    report_path(LINES);
  endtask

  // A short line of 1 to 4 beats to u_lane0 while both its banks hold lines
  task automatic test_short();
    real    taken;
    longint loaded;
    bit     found;
    real    seen;
    logic [31:0] data;
    for (int beats = 1; beats <= 4; beats++) begin
      string what;
      what = $sformatf("short line of %0d", beats);
      start_up();
      write_limit(limit_first, taken, loaded);
      for (int n = 0; n < LINES - 1; n++)
        queue_line(n);
      queue_line(SHORT_LINE, beats);

      // Held back: nothing counted while u_lane0 is full
      wait_accept(7, 1'b1, 20000, {what, ": line 7's last beat"});
      core_cycles(200);
      ahb_read(ADDR_ERRORS, data);
      if (last_accept[SHORT_LINE] < 0 && data !== 32'd0)
        fail($sformatf("%s: ERRORS reads %0d before the line was accepted", what, data));
      if (last_accept[SHORT_LINE] >= 0 && time_of(last_accept[SHORT_LINE]) + mirror_bound(LANE_ERROR_EDGES) < $realtime
          && data !== 32'd1)
        fail($sformatf("%s: ERRORS reads %0d after the line was accepted", what, data));
      ahb_read(ADDR_STATUS, data);
      if (last_accept[SHORT_LINE] >= 0 && time_of(last_accept[SHORT_LINE]) + mirror_bound(LANE_ERROR_EDGES) < $realtime
          && data[4] !== 1'b1)
        fail($sformatf("%s: STATUS reads %08h, %0.1f ns after the line's last beat", what, data,
                       $realtime - time_of(last_accept[SHORT_LINE])));

      // Taken when the lane has a free bank
      wait_accept(SHORT_LINE, 1'b1, 20000, {what, ": its last beat"});
      ahb_poll(ADDR_STATUS, 32'h0000_00F0, 32'h0000_0010, 100, found, seen, data);
      if (!found) begin
        fail($sformatf("%s: STATUS.lane_error did not read 0001 in 100 reads, last read %08h", what, data));
        for (int i = 0; i < 4000 && error_rise[0] < 0; i++)
          @(posedge clk_core);
      end
      else if (seen - time_of(last_accept[SHORT_LINE]) > mirror_bound(LANE_ERROR_EDGES))
        fail($sformatf("%s: STATUS.lane_error read 1 %0.1f ns after the last beat, bound %0.1f ns", what,
                       seen - time_of(last_accept[SHORT_LINE]), mirror_bound(LANE_ERROR_EDGES)));
      if (error_rise[0] < 0)
        fail($sformatf("%s: lane_error of u_lane0 never rose", what));
      else if (error_rise[0] - last_accept[SHORT_LINE] != longint'(LANE_ERROR_EDGES))
        fail($sformatf("%s: lane_error of u_lane0 rose %0d edges after the last beat, expected %0d", what,
                       error_rise[0] - last_accept[SHORT_LINE], LANE_ERROR_EDGES));
      $display("FIGURE %s: last beat at edge %0d, %0d edges after u_lane0 freed a bank; lane_error register %0d edges after it; STATUS.lane_error read 1 %0.1f ns after it",
               what, last_accept[SHORT_LINE], last_accept[SHORT_LINE] - free_before(first_accept[SHORT_LINE]),
               error_rise[0] - last_accept[SHORT_LINE], seen - time_of(last_accept[SHORT_LINE]));

      ahb_poll(ADDR_INT_STATUS, 32'h1, 32'h1, 40, found, seen, data);
      if (!found)
        fail($sformatf("%s: INT_STATUS.line_error never set", what));
      ahb_poll(ADDR_ERRORS, 32'hFFFF_FFFF, 32'd1, 40, found, seen, data);
      if (!found)
        fail($sformatf("%s: ERRORS never read 1, last read %0d", what, data));

      wait_words(int'(case_counters[4 * beats + 3]), what);
      check_words(0, words.size(), 1'b0, what);
      check_line_limits(LINES - 1);
      check_counters(beats, what);
      if (free_before(first_accept[SHORT_LINE]) < 0)
        fail($sformatf("%s: first beat at edge %0d, before u_lane0 freed a bank", what,
                       first_accept[SHORT_LINE]));
    end
  endtask

  // The limit 5 write moved a clk_core cycle at a time against line 8's
  // first beat by starting the stream later, at three phases of clk_ahb.
  // The core copy changes at edge L and the first beat is accepted at edge E.
  localparam int  SWEEP_SHIFTS = 7;
  localparam real SWEEP_PHASES[3] = '{0.0, 2.2, 4.4};

  task automatic test_sweep();
    real    taken;
    longint loaded;
    longint start_edge;
    longint reference_span;
    int     write_wait;
    int     trial = 0;
    int     new_low = 1000, new_high = -1000;
    int     old_low = 1000, old_high = -1000;

    // Span from the stream's start to line 8's first beat
    start_up();
    write_limit(limit_first, taken, loaded);
    start_edge = edge_number;
    for (int n = 0; n < LINES; n++)
      queue_line(n);
    wait_accept(8, 1'b0, 20000, "sweep: line 8's first beat");
    reference_span = first_accept[8] - start_edge;
    $display("FIGURE sweep: line 8's first beat %0d edges after the stream starts", reference_span);

    // The copy changes near the first beat when the stream starts about
    // three cycles late
    write_wait = int'((reference_span + 0.5) * core_period / AHB_PERIOD) - 4;

    foreach (SWEEP_PHASES[p])
      for (int shift = 0; shift < SWEEP_SHIFTS; shift++) begin
        int    expected;
        int    offset;
        string what;
        what = $sformatf("sweep trial %0d", trial);
        ahb_stretch = SWEEP_PHASES[p];
        start_up();
        write_limit(limit_first, taken, loaded);
        @(posedge clk_ahb);
        fork
          begin
            core_cycles(shift);
            for (int n = 0; n < LINES; n++)
              queue_line(n);
          end
          begin
            repeat (write_wait) @(posedge clk_ahb);
            write_limit(limit_second, taken, loaded);
          end
        join
        wait_accept(8, 1'b0, 20000, {what, ": line 8's first beat"});
        expected = (loaded <= first_accept[8]) ? limit_second : limit_first;
        offset = int'(loaded - first_accept[8]);
        if (lane_limit[8] == limit_second) begin
          new_low  = offset < new_low ? offset : new_low;
          new_high = offset > new_high ? offset : new_high;
        end else begin
          old_low  = offset < old_low ? offset : old_low;
          old_high = offset > old_high ? offset : old_high;
        end
        wait_words(int'(keep_words[0]), what);
        check_words(words_before(8), int'(keep_words[0]) - words_before(8), expected == limit_second, what);
        check_line_limits(LINES);
        $display("TRIAL %0d phase %0.1f ns, stream %0d cycles late: write data phase edge at %0.3f ns, core copy loaded %0.3f ns and %0d clk_core edges after it, at L = E %s %0d, line 8 took %0d",
                 trial, SWEEP_PHASES[p], shift, taken, time_of(loaded) - taken, edges_after(taken, loaded),
                 offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, lane_limit[8]);
        if (lane_limit[8] != expected)
          fail($sformatf("%s: line 8 took limit %0d, expected %0d", what, lane_limit[8], expected));
        trial++;
      end

    // The sweep must cover the boundary itself
    if (new_high != 0 || old_low != 1)
      fail("sweep: no trial with the copy loaded at E and at E + 1");
    $display("FIGURE sweep: line 8 took the new limit with L - E from %0d to %0d and the old one from %0d to %0d",
             new_low, new_high, old_low, old_high);
  endtask

  // clk_core edges after a time, up to and including the given edge
  function automatic int edges_after(input real start, input longint number);
    int count = 0;
    for (longint e = number; e > 0 && edge_time[e] > start; e--)
      count++;
    return count;
  endfunction

  // The crossing from the data phase edge to the core copy, over AHB edges
  // moved against clk_core, then lane_busy and lane_error as firmware sees
  // them for a line and short lines sent to idle lanes
  task automatic test_timing();
    real    taken;
    longint loaded;
    real    shortest = 1.0e9, longest = 0.0;
    int     fewest = 1000, most = 0;
    bit     found;
    real    seen;
    real    last_word;
    logic [31:0] data;

    start_up();
    for (int w = 0; w < 48; w++) begin
      ahb_stretch = 0.17;
      write_limit((w % 2 == 0) ? limit_second : limit_first, taken, loaded);
      if (loaded >= 0) begin
        real span;
        int  edges;
        span = time_of(loaded) - taken;
        edges = edges_after(taken, loaded);
        shortest = span < shortest ? span : shortest;
        longest  = span > longest ? span : longest;
        fewest   = edges < fewest ? edges : fewest;
        most     = edges > most ? edges : most;
        if (span > AHB_PERIOD + 3 * core_period + 0.001 || span < AHB_PERIOD + 2 * core_period)
          fail($sformatf("CTRL write: core copy loaded %0.3f ns after the data phase edge", span));
      end
    end
    $display("FIGURE CTRL data phase edge to core copy: %0.3f to %0.3f ns, clk_core edge %0d to %0d after it, over 48 writes",
             shortest, longest, fewest, most);

    // A line of 256 beats to the idle u_lane0
    start_up();
    write_limit(limit_first, taken, loaded);
    fork
      queue_line(0);
      ahb_poll(ADDR_STATUS, 32'h1, 32'h1, 200, found, seen, data);
    join
    if (!found)
      fail("STATUS.lane_busy[0] never read 1 for a line");
    else if (seen - time_of(first_accept[0]) > mirror_bound(LANE_BUSY_EDGES))
      fail($sformatf("STATUS.lane_busy[0] read 1 %0.1f ns after the first beat", seen - time_of(first_accept[0])));
    if (busy_rise[0] - first_accept[0] != longint'(LANE_BUSY_EDGES))
      fail($sformatf("lane_busy of u_lane0 rose %0d edges after the first beat", busy_rise[0] - first_accept[0]));
    $display("FIGURE line of 256 beats: first beat at edge %0d, sts_busy %0d and lane_busy %0d edges after it; STATUS.lane_busy read 1 %0.1f ns after it",
             first_accept[0], sts_busy_rise[0] - first_accept[0], busy_rise[0] - first_accept[0],
             seen - time_of(first_accept[0]));
    wait_accept(0, 1'b1, 1000, "line 0's last beat");
    ahb_poll(ADDR_STATUS, 32'h1, 32'h0, 3000, found, seen, data);
    wait_words(61, "line of 256 beats");
    last_word = time_of(word_edge[60]);
    if (!found)
      fail("STATUS.lane_busy[0] never read 0 after a line");
    $display("FIGURE line of 256 beats: last word at the east port at edge %0d; sts_busy fell at edge %0d and lane_busy at %0d (%0d edges after the word); STATUS.lane_busy read 0 %0.1f ns after the word",
             word_edge[60], sts_busy_fall[0], busy_fall[0], busy_fall[0] - word_edge[60], seen - last_word);

    // Short lines of 1 to 4 beats to the idle u_lane0, STATUS read throughout
    for (int beats = 1; beats <= 4; beats++) begin
      int    busy_reads;
      string pulse;
      start_up();
      write_limit(limit_first, taken, loaded);
      line_lane[SHORT_LINE] = 0;
      found = 1'b0;
      busy_reads = 0;
      fork
        begin
          core_cycles(3);
          queue_line(SHORT_LINE, beats);
        end
        for (int r = 0; r < 30; r++) begin
          ahb_read(ADDR_STATUS, data);
          busy_reads += int'(data[0]);
          if (data[4] && !found) begin
            found = 1'b1;
            seen = $realtime;
          end
        end
      join
      if (sts_busy_rise[0] < 0)
        pulse = "never rose";
      else
        pulse = $sformatf("rose %0d and fell %0d edges after the last beat", sts_busy_rise[0] - last_accept[SHORT_LINE],
                          sts_busy_fall[0] - last_accept[SHORT_LINE]);
      $display("FIGURE short line of %0d to an idle lane: sts_busy %s; lane_error register %0d edges after the last beat; STATUS.lane_busy read 1 in %0d of 30 reads; STATUS.lane_error read 1 %0.1f ns after the last beat",
               beats, pulse, error_rise[0] - last_accept[SHORT_LINE], busy_reads,
               seen - time_of(last_accept[SHORT_LINE]));
      if (!found)
        fail($sformatf("short line of %0d to an idle lane: STATUS.lane_error never read 1", beats));
      if (error_rise[0] - last_accept[SHORT_LINE] != longint'(LANE_ERROR_EDGES))
        fail($sformatf("short line of %0d to an idle lane: lane_error rose %0d edges after the last beat", beats,
                       error_rise[0] - last_accept[SHORT_LINE]));
      line_lane[SHORT_LINE] = int'(case_lanes[SHORT_LINE + 1]);
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    load_case();
    clear_records();
    ready_faults = 0;
    full_faults = 0;
    case (test_name)
      "keep":   test_line8(1'b0);
      "take":   test_line8(1'b1);
      "short":  test_short();
      "sweep":  test_sweep();
      "timing": test_timing();
      default:  fail($sformatf("no test %s", test_name));
    endcase
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "admission bench failed");
    end
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: time-out");
    $fatal(1, "admission bench timed out");
  end

endmodule
