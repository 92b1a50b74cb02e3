// Runs the memory test of sad_top once and checks MBIST_STATUS against the expected fail flags.
module fault_tb;

  localparam real CORE_PERIOD = 6.666;
  localparam real AHB_PERIOD  = 10.0;

  localparam logic [11:0] CTRL         = 12'h004;
  localparam logic [11:0] STATUS       = 12'h008;
  localparam logic [11:0] INT_STATUS   = 12'h00C;
  localparam logic [11:0] INT_ENABLE   = 12'h010;
  localparam logic [11:0] MBIST_CTRL   = 12'h028;
  localparam logic [11:0] MBIST_STATUS = 12'h02C;

  localparam int TEST_LIMIT = 8192;  // core cycles from the start's data phase to irq

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_ahb  = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(AHB_PERIOD / 2.0) clk_ahb = ~clk_ahb;

  // DUT
  logic         rst_core_n = 1'b0;
  logic         rst_ahb_n  = 1'b0;
  logic         rf_ready;
  logic [128:0] iq_out;
  logic         disp_valid;
  logic [31:0]  disp_data;
  logic         disp_last;
  logic         ahb_hsel   = 1'b0;
  logic [11:0]  ahb_haddr  = '0;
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
    .rf_valid      (1'b0),
    .rf_ready      (rf_ready),
    .rf_data       (96'd0),
    .rf_last       (1'b0),
    .iq_in         (129'd0),
    .iq_out        (iq_out),
    .disp_valid    (disp_valid),
    .disp_ready    (1'b1),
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
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .irq           (irq)
  );

  // VERDICT
  string failures = "";

  task automatic fail(input string message);
    failures = failures.len() == 0 ? message : {failures, "; ", message};
  endtask

  // CORE CYCLE COUNT
  // Counts from the start's data phase.
  int core_cycles = 0;
  bit counting    = 1'b0;

  always @(posedge clk_core)
    if (counting)
      core_cycles <= core_cycles + 1;

  // AHB
  // One transfer at a time. The bus is driven and sampled at the falling
  // edge of clk_ahb to keep clear of the slave's rising edge. A phase ends
  // at the rising edge after a falling edge that saw HREADYOUT high.
  task automatic ahb_transfer(input logic [11:0] address, input logic write, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(negedge clk_ahb);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    while (ahb_hreadyout !== 1'b1)
      @(negedge clk_ahb);

    @(negedge clk_ahb);
    if (address == MBIST_CTRL && write)
      counting = 1'b1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'd0;
    while (ahb_hreadyout !== 1'b1)
      @(negedge clk_ahb);
    rdata = ahb_hrdata;
    if (ahb_hresp !== 1'b0)
      fail($sformatf("ERROR response at %03h", address));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(address, 1'b1, data, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(address, 1'b0, 32'd0, data);
  endtask

  // TEST
  logic [17:0] expect_fail = '0;
  logic [31:0] value;
  logic [31:0] test_status;
  logic [31:0] test_events;

  initial begin : test
    int polls;
    if (!$value$plusargs("expect_fail=%h", expect_fail))
      $fatal(1, "BENCH FAIL no +expect_fail");

    // Resets
    repeat (10) @(negedge clk_ahb);
    rst_ahb_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;

    // Idle the core
    ahb_write(CTRL, 32'h0000_2000);
    polls = 0;
    do begin
      ahb_read(STATUS, value);
      polls++;
    end while ((value[8] !== 1'b0 || value[3:0] !== 4'd0) && polls < 200);
    if (value[8] !== 1'b0 || value[3:0] !== 4'd0)
      fail($sformatf("STATUS %08h, the core never went idle", value));
    ahb_write(INT_ENABLE, 32'h0000_0008);

    // Start
    ahb_write(MBIST_CTRL, 32'h4D42_0001);

    // Wait for mbist_done
    while (irq !== 1'b1 && core_cycles < TEST_LIMIT)
      @(posedge clk_core);
    counting = 1'b0;
    if (irq !== 1'b1)
      fail($sformatf("no irq within %0d core cycles", TEST_LIMIT));

    // Result
    ahb_read(INT_STATUS, test_events);
    ahb_read(MBIST_STATUS, test_status);
    if (test_events[3] !== 1'b1)
      fail($sformatf("INT_STATUS %08h without mbist_done", test_events));
    if (test_status[24] !== 1'b0)
      fail("running 1");
    if (test_status[25] !== 1'b1)
      fail("done 0");
    if (test_status[26] !== 1'b0)
      fail("refused 1");
    if (test_status[17:0] !== expect_fail)
      fail($sformatf("fail %05h, expected %05h", test_status[17:0], expect_fail));
    if ({test_status[31:27], test_status[23:18]} !== '0)
      fail("reserved bits set");

    if (failures.len() == 0) begin
      $display("RESULT status %08h fail %05h expect %05h cycles %0d PASS", test_status, test_status[17:0],
               expect_fail, core_cycles);
      $display("BENCH PASS");
    end else begin
      $display("RESULT status %08h fail %05h expect %05h cycles %0d FAIL %s", test_status, test_status[17:0],
               expect_fail, core_cycles, failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Ends a run whose bus or clocks hang, at about four test lengths.
  initial begin : watchdog
    #(4.0 * TEST_LIMIT * CORE_PERIOD);
    $display("RESULT FAIL time-out at %0t", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
