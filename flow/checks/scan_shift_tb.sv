// Shifts a random pattern through every scan chain of the tracker's netlist.
`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS = 20;
  localparam int AHB_CHAIN = 19;
  localparam int EXTRA = 64;
  localparam int MAX_BITS = 4096;
  localparam time PERIOD = 40ns;
  localparam time AHB_OFFSET = 10ns;

  // STALLS
  // Each clock is held low for a few cycles while the other runs, so that a
  // chain with a flop of the other domain loses or repeats a bit.
  localparam int CORE_STALL_AT = 300;
  localparam int CORE_STALL_CYCLES = 5;
  localparam int AHB_STALL_AT = 500;
  localparam int AHB_STALL_CYCLES = 7;

  logic         clk_core = 0;
  logic         clk_ahb = 0;
  logic         rst_core_n = 0;
  logic         rst_ahb_n = 0;
  logic         scan_en = 1;
  logic         test_mode = 1;
  logic [19:0]  scan_in = '0;
  wire  [19:0]  scan_out;
  wire          rf_ready;
  wire  [128:0] iq_out;
  wire          disp_valid;
  wire  [31:0]  disp_data;
  wire          disp_last;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire          irq;

  sad_top dut (
    .clk_core      (clk_core),
    .clk_ahb       (clk_ahb),
    .rst_core_n    (rst_core_n),
    .rst_ahb_n     (rst_ahb_n),
    .rf_valid      (1'b0),
    .rf_ready      (rf_ready),
    .rf_data       (96'd0),
    .rf_last       (1'b0),
    .iq_in         (129'd0),
    .iq_out        (iq_out),
    .disp_valid    (disp_valid),
    .disp_ready    (1'b0),
    .disp_data     (disp_data),
    .disp_last     (disp_last),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .irq           (irq)
  );

  // CHAIN LENGTHS FROM THE TRACE
  int length [CHAINS];
  int bits;

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +chain_length_%0d", chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    bits = longest + EXTRA;
    if (bits > MAX_BITS) $fatal(1, "chains too long for the bench");
  end

  // CLOCKS
  int core_cycle = 0;
  int ahb_cycle = 0;
  bit shifting = 0;
  bit done = 0;

  initial begin
    #(PERIOD);
    while (!done) begin
      if (!(core_cycle >= CORE_STALL_AT && core_cycle < CORE_STALL_AT + CORE_STALL_CYCLES)) begin
        clk_core = 1;
      end
      core_cycle++;
      #(PERIOD / 2) clk_core = 0;
      #(PERIOD / 2);
    end
  end

  initial begin
    #(PERIOD + AHB_OFFSET);
    while (!done) begin
      if (!(ahb_cycle >= AHB_STALL_AT && ahb_cycle < AHB_STALL_AT + AHB_STALL_CYCLES)) begin
        clk_ahb = 1;
      end
      ahb_cycle++;
      #(PERIOD / 2) clk_ahb = 0;
      #(PERIOD / 2);
    end
  end

  // STREAMS
  // Bit n goes in at the nth falling edge of the chain's own clock, and the
  // scan output is sampled at the same edge before the new bit lands.
  logic sent     [CHAINS][MAX_BITS];
  logic received [CHAINS][MAX_BITS];
  int   count    [CHAINS];

  task automatic step(input int chain);
    if (count[chain] < bits) begin
      received[chain][count[chain]] = scan_out[chain];
      sent[chain][count[chain]] = $urandom_range(0, 1);
      scan_in[chain] = sent[chain][count[chain]];
      count[chain]++;
    end
  endtask

  always @(negedge clk_core) begin
    if (shifting) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain != AHB_CHAIN) step(chain);
      end
    end
  end

  always @(negedge clk_ahb) begin
    if (shifting) step(AHB_CHAIN);
  end

  // OUTPUT DELAY
  // A timed run must see scan_out[0] change well after the clock edge, or the
  // delays were never annotated.
  realtime core_edge = 0;
  realtime output_delay = 0;

  always @(posedge clk_core) core_edge = $realtime;

  always @(scan_out[0]) begin
    if (shifting && $realtime - core_edge > output_delay) output_delay = $realtime - core_edge;
  end

  // CLOCK GATES
  int gates = 0;
  int gate_edges = 0;
  int gate_faults = 0;

`ifdef SCAN_EN_PULSE
  // SCAN ENABLE PULSES
  // scan_en drops 2 ns after each AHB edge and rises again 16 ns after the core
  // edge, the latest input time of the shift constraints, so that its rise
  // must cross the whole enable tree before the next edges. No clock edge
  // comes while it is low, so nothing is captured.
  localparam time PULSE_FALL = AHB_OFFSET + 2ns;
  localparam time PULSE_RISE = 16ns;

  int      pulses = 0;
  realtime pulse_rise = 0;
  int      enable_sinks = 0;
  int      enable_whole = 0;
  int      enable_late = 0;
  realtime enable_latest = 0;
  int      spare_sinks = 0;
  int      spare_faults = 0;
  int      used_spares = 0;
  event    tally;

  always @(posedge clk_core) begin
    if (shifting) begin
      #(PULSE_FALL) scan_en = 0;
      #(PULSE_RISE - PULSE_FALL) scan_en = 1;
      pulse_rise = $realtime;
      pulses++;
    end
  end
`endif

  // RESET AND SHIFT
  initial begin
    foreach (count[chain]) count[chain] = 0;
    repeat (4) @(posedge clk_core);
    repeat (4) @(posedge clk_ahb);
    @(negedge clk_core);
    rst_core_n = 1;
    @(negedge clk_ahb);
    rst_ahb_n = 1;
    @(negedge clk_core);
    @(negedge clk_ahb);
    shifting = 1;
    forever begin
      int waiting;
      @(negedge clk_core);
      waiting = 0;
      foreach (count[chain]) if (count[chain] < bits) waiting++;
      if (waiting == 0) break;
    end
    shifting = 0;
    done = 1;
`ifdef SCAN_EN_PULSE
    // The last rise of scan_en is still on its way to the far sinks.
    #(PERIOD);
    -> tally;
    #1ns;
`endif
    report();
    $finish;
  end

  // VERDICT
  // The delay that fits is searched for too, as the measured length, also
  // with the output inverted.
  function automatic bit fits(int chain, int delay, bit inverted);
    for (int n = delay; n < bits; n++) begin
      if (received[chain][n] !== (sent[chain][n - delay] ^ inverted)) return 0;
    end
    return 1;
  endfunction

  task automatic report();
    int failed = 0;
    string lengths = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors = 0;
      string measured = "none";
      for (int n = length[chain]; n < bits; n++) begin
        if (received[chain][n] !== sent[chain][n - length[chain]]) errors++;
      end
      for (int delay = 0; delay < bits - 16; delay++) begin
        if (fits(chain, delay, 0)) begin
          measured = $sformatf("%0d", delay);
          break;
        end
        if (fits(chain, delay, 1)) begin
          measured = $sformatf("%0d inverted", delay);
          break;
        end
      end
      $display("chain %2d traced %4d measured %s mismatches %0d of %0d", chain, length[chain], measured,
               errors, bits - length[chain]);
      if (errors != 0) failed++;
      lengths = {lengths, (chain == 0) ? "" : ",", $sformatf("%0d", length[chain])};
    end
    $display("clock gates %0d, gated edges checked %0d, blocked %0d", gates, gate_edges, gate_faults);
    if (gates == 0 || gate_edges == 0 || gate_faults != 0) failed++;
`ifdef SCAN_EN_PULSE
    $display("scan_en pulses %0d, sinks %0d, with every rise %0d, low at their clock edge %0d, latest rise %.3f ns after the port",
             pulses, enable_sinks, enable_whole, enable_late, enable_latest);
    if (pulses == 0 || enable_sinks == 0 || enable_whole != enable_sinks || enable_late != 0) failed++;
    $display("spare flops %0d, with their scan enable off its tie %0d, used on a chain %0d",
             spare_sinks, spare_faults, used_spares);
    if (spare_faults != 0) failed++;
`endif
    $display("scan_out[0] changes up to %.3f ns after clk_core rises", output_delay);
    if ($test$plusargs("timed") && output_delay < 0.5ns) begin
      $display("no delay on scan_out[0] in a timed run");
      failed++;
    end
    $display("SCAN SHIFT %s chains=%0d lengths=%s", failed ? "FAIL" : "PASS", CHAINS, lengths);
    if (failed) $error("scan shift failed");
  endtask

endmodule

// Every clock gate must pass its clock while the scan enable is high.
module scan_shift_gate_probe (input wire CLK, input wire GCLK);

  initial scan_shift_tb.gates++;

  always @(CLK) begin
    #1ns;
    if (scan_shift_tb.shifting) begin
      scan_shift_tb.gate_edges++;
      if (GCLK !== CLK) scan_shift_tb.gate_faults++;
    end
  end

endmodule

bind sg13g2_slgcp_1 scan_shift_gate_probe gate_probe (.CLK(CLK), .GCLK(GCLK));

`ifdef SCAN_EN_PULSE
// Every scan flop and clock gate must see each rise of scan_en, and see it high
// at each of its own clock edges.
module scan_shift_enable_probe (input wire CLK, input wire SCE);

  int rises = 0;
  int low_edges = 0;
  int high_edges = 0;

  // Spare flops keep their scan enable tied low and sit on no chain, so they
  // count apart and must see it low at every clock edge. Their names are
  // spare_<region>_<nn>_..., which the skid buffers' spare registers are not.
  function automatic bit is_spare(string path);
    for (int i = 0; i + 7 <= path.len(); i++) begin
      int j;
      if (path.substr(i, i + 6) != ".spare_") continue;
      j = i + 7;
      while (j < path.len() && path[j] >= "a" && path[j] <= "z") j++;
      if (j > i + 7 && j + 3 < path.len() && path[j] == "_" && path[j + 1] >= "0" && path[j + 1] <= "9" &&
          path[j + 2] >= "0" && path[j + 2] <= "9" && path[j + 3] == "_") return 1;
    end
    return 0;
  endfunction
  // A spare flop that a metal-only change put on a chain is named in
  // +used_spares and is checked as a scan flop.
  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  function automatic bit is_used(string path);
    string names;
    string name = "";
    if (!$value$plusargs("used_spares=%s", names)) return 0;
    names = {names, ","};
    for (int i = 0; i < names.len(); i++) begin
      if (names[i] != ",") begin
        name = {name, names.substr(i, i)};
      end else begin
        if (name.len() > 0 && contains(path, {".", name, "."})) return 1;
        name = "";
      end
    end
    return 0;
  endfunction

  bit used = is_spare($sformatf("%m")) && is_used($sformatf("%m"));
  bit spare = is_spare($sformatf("%m")) && !used;

  initial begin
    if (spare) scan_shift_tb.spare_sinks++;
    else scan_shift_tb.enable_sinks++;
    if (used) scan_shift_tb.used_spares++;
  end

  always @(posedge SCE) begin
    if (!spare && scan_shift_tb.pulses > 0) begin
      rises++;
      if ($realtime - scan_shift_tb.pulse_rise > scan_shift_tb.enable_latest) begin
        scan_shift_tb.enable_latest = $realtime - scan_shift_tb.pulse_rise;
      end
    end
  end

  always @(posedge CLK) begin
    if (!spare && scan_shift_tb.pulses > 0 && scan_shift_tb.shifting && SCE !== 1'b1) low_edges++;
    if (spare && scan_shift_tb.shifting && SCE !== 1'b0) high_edges++;
  end

  always @(scan_shift_tb.tally) begin
    if (spare) begin
      if (high_edges != 0) scan_shift_tb.spare_faults++;
    end else begin
      if (rises == scan_shift_tb.pulses) scan_shift_tb.enable_whole++;
      if (low_edges != 0) scan_shift_tb.enable_late++;
    end
  end

endmodule

bind sg13g2_sdfrbpq_1 scan_shift_enable_probe enable_probe (.CLK(CLK), .SCE(SCE));
bind sg13g2_sdfrbpq_2 scan_shift_enable_probe enable_probe (.CLK(CLK), .SCE(SCE));
bind sg13g2_slgcp_1 scan_shift_enable_probe enable_probe (.CLK(CLK), .SCE(SCE));
`endif
