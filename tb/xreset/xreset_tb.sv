// Four-state run of the tracker from X through both resets, idle and with one line pair.
`timescale 1ns/1ps
module xreset_tb;

  localparam realtime NOMINAL_CORE_PERIOD = 7.5ns;  // without +period_ns
  localparam realtime AHB_PERIOD = 10ns;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int LINE_BEATS = 32;
  localparam int SHORT_BEATS = 8;
  localparam int DRAIN_CYCLES = 1500;
  localparam int LANES = 4;

  logic         clk_core = 0;
  logic         clk_ahb = 0;
  logic         rst_core_n;
  logic         rst_ahb_n;
  logic         rf_valid = 0;
  wire          rf_ready;
  logic [95:0]  rf_data = 'x;
  logic         rf_last = 0;
  logic [128:0] iq_in = 'x;
  wire  [128:0] iq_out;
  wire          disp_valid;
  logic         disp_ready = 1;
  wire  [31:0]  disp_data;
  wire          disp_last;
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = 4'd3;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready = 1;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire  [19:0]  scan_out;
  wire          irq;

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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .irq           (irq)
  );

  // CORE PERIOD
  // The core period comes from +period_ns. A period whose half is not a whole
  // number of time steps is refused, because the simulator would round it.
  realtime core_period = period_argument();
  realtime time_step = 10.0 ** ($timeprecision - $timeunit);
  realtime core_rise;
  realtime measured_period;

  function automatic realtime period_argument();
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) return period_ns * 1ns;
    return NOMINAL_CORE_PERIOD;
  endfunction

  initial begin
    real steps;
    steps = core_period / 2 / time_step;
    if (core_period <= 0 || steps - $rtoi(steps + 0.5) > 1e-6 || $rtoi(steps + 0.5) - steps > 1e-6)
      $fatal(1, "clk_core period %0g ns refused: its half period of %0g ns is not a whole number of %0g ns time steps",
             core_period, core_period / 2, time_step);
    @(posedge clk_core) core_rise = $realtime;
    @(posedge clk_core) measured_period = $realtime - core_rise;
    $display("clk_core period %0.3f ns, measured between the rising edges at %0.3f and %0.3f ns",
             measured_period, core_rise, $realtime);
    if (measured_period - core_period > 1e-6 || core_period - measured_period > 1e-6)
      $fatal(1, "clk_core ran at %0.3f ns, not at the %0g ns asked", measured_period, core_period);
  end

  // CLOCKS
  // clk_ahb starts a third of a core period after clk_core. The two clocks
  // still share edges: at 7.5 ns every second falling edge of clk_core meets
  // an edge of clk_ahb, and at 6.666 ns both fall together once in the run.
  initial begin
    #(core_period);
    forever #(core_period / 2) clk_core = !clk_core;
  end

  initial begin
    #(core_period + core_period / 3);
    forever #(AHB_PERIOD / 2) clk_ahb = !clk_ahb;
  end

  // CONTROL OUTPUTS
  wire [LANES-1:0] ld_ready  = {dut.u_lane3.ld_ready, dut.u_lane2.ld_ready, dut.u_lane1.ld_ready, dut.u_lane0.ld_ready};
  wire [LANES-1:0] res_valid = {dut.u_lane3.res_valid, dut.u_lane2.res_valid, dut.u_lane1.res_valid, dut.u_lane0.res_valid};
  wire [LANES-1:0] res_last  = {dut.u_lane3.res_last, dut.u_lane2.res_last, dut.u_lane1.res_last, dut.u_lane0.res_last};
  wire [LANES-1:0] sts_busy  = {dut.u_lane3.sts_busy, dut.u_lane2.sts_busy, dut.u_lane1.sts_busy, dut.u_lane0.sts_busy};
  wire [LANES-1:0] sts_error = {dut.u_lane3.sts_error, dut.u_lane2.sts_error, dut.u_lane1.sts_error, dut.u_lane0.sts_error};

  // CHECKS
  // Every control output is sampled at each falling edge of its clock, from
  // the first rising edge that its reset has seen on.
  bit core_checked = 0;
  bit ahb_checked = 0;
  int core_samples = 0;
  int ahb_samples = 0;
  int unknowns = 0;
  int results = 0;
  int data_unknowns = 0;

  int  unknown_count [string];
  time unknown_first [string];
  time unknown_last [string];
  logic [LANES-1:0] unknown_value [string];

  task automatic flag(string name, logic [LANES-1:0] value);
    if (unknowns < 20) $display("%t unknown %s = %b", $time, name, value);
    unknowns++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_first[name] = $time;
    end
    unknown_count[name]++;
    unknown_last[name] = $time;
    unknown_value[name] = value;
  endtask

  always @(negedge clk_core) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(rf_ready)) flag("rf_ready", rf_ready);
      if ($isunknown(disp_valid)) flag("disp_valid", disp_valid);
      if ($isunknown(disp_last)) flag("disp_last", disp_last);
      if ($isunknown(ld_ready)) flag("ld_ready", ld_ready);
      if ($isunknown(res_valid)) flag("res_valid", res_valid);
      if ($isunknown(res_last)) flag("res_last", res_last);
      if ($isunknown(sts_busy)) flag("sts_busy", sts_busy);
      if ($isunknown(sts_error)) flag("sts_error", sts_error);
      if (disp_valid === 1'b1 && disp_ready) begin
        results++;
        if ($isunknown(disp_data)) begin
          if (data_unknowns < 5) $display("%t unknown disp_data = %h", $time, disp_data);
          data_unknowns++;
        end
      end
    end
  end

  always @(negedge clk_ahb) begin
    if (ahb_checked) begin
      ahb_samples++;
      if ($isunknown(ahb_hreadyout)) flag("ahb_hreadyout", ahb_hreadyout);
      if ($isunknown(ahb_hresp)) flag("ahb_hresp", ahb_hresp);
      if ($isunknown(irq)) flag("irq", irq);
    end
  end

  // RESETS
  // Both are asserted from X at the same time and held for their minimum
  // length. The core reset is released asynchronously, the AHB reset just
  // after a clk_ahb edge, as the bus does.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #1ns;
    rst_core_n = 0;
    rst_ahb_n = 0;
  end

  initial begin
    @(posedge clk_core);
    core_checked = 1;
    repeat (RESET_CYCLES - 1) @(posedge clk_core);
    #(core_period / 3) rst_core_n = 1;
  end

  initial begin
    @(posedge clk_ahb);
    ahb_checked = 1;
    repeat (RESET_CYCLES - 1) @(posedge clk_ahb);
    #1ns rst_ahb_n = 1;
  end

  // TRAFFIC
  task automatic send_line(int beats);
    for (int beat = 0; beat < beats; beat++) begin
      @(posedge clk_core);
      #1ns;
      rf_valid = 1;
      rf_last = (beat == beats - 1);
      for (int sample = 0; sample < 8; sample++) rf_data[12 * sample +: 12] = $urandom;
      do @(posedge clk_core); while (rf_ready !== 1'b1);
      #1ns;
      rf_valid = 0;
      rf_last = 0;
      rf_data = 'x;
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    @(posedge clk_ahb);
    #1ns;
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 0;
    @(posedge clk_ahb);
    #1ns;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    @(negedge clk_ahb);
    value = ahb_hrdata;
  endtask

  logic [31:0] id;
  logic [31:0] status;

  initial begin
    wait (rst_core_n === 1'b1 && rst_ahb_n === 1'b1);
    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("%t idle for %0d cycles, rf_ready %b", $time, IDLE_CYCLES, rf_ready);
    read_register(12'h000, id);
    send_line(LINE_BEATS);
    send_line(SHORT_BEATS);
    repeat (DRAIN_CYCLES) @(posedge clk_core);
    read_register(12'h008, status);
    $display("ID %h, STATUS %h, %0d result words", id, status, results);
    if ($isunknown(id) || $isunknown(status) || id !== 32'h5AD0_0100) begin
      $display("register reads unknown or wrong");
      unknowns++;
    end
    if (results == 0) begin
      $display("no result word left the east port");
      unknowns++;
    end
    foreach (unknown_count[name]) begin
      $display("%s unknown in %0d samples, from %0t to %0t, last %b", name, unknown_count[name],
               unknown_first[name], unknown_last[name], unknown_value[name]);
    end
    $display("XRESET %s samples=%0d,%0d unknowns=%0d data_unknowns=%0d results=%0d",
             (unknowns == 0 && data_unknowns == 0) ? "PASS" : "FAIL", core_samples, ahb_samples,
             unknowns, data_unknowns, results);
    if (unknowns != 0 || data_unknowns != 0) $error("control outputs unknown after reset");
    $finish;
  end

endmodule
