`timescale 1ns/1ps

module tb_cdc;

  // CLOCKS
  // The AHB half period is redrawn now and then, so that the two clocks pass
  // through every phase relation.
  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;
  real  ahb_half = 5.0;

  always #3.75 clk_core = !clk_core;

  initial begin
    #1.3;
    forever #(ahb_half) clk_ahb = !clk_ahb;
  end

  // RESETS
  logic rst_core_n = 1'b0;
  logic rst_ahb_n = 1'b0;
  logic core_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  // AHB SIDE
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic [9:0]  read_address;
  logic [31:0] read_data;
  logic        write_enable;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [7:0]  ctrl_value;
  logic        config_send;
  logic        config_start;
  logic        config_waiting;
  logic        config_core_valid;
  logic [3:0]  mirror_busy;
  logic [3:0]  mirror_error;
  logic [31:0] mirror_lines_in;
  logic [31:0] mirror_lines_out;
  logic [31:0] mirror_results;
  logic [31:0] mirror_errors;
  logic [1:0]  mirror_events;
  logic        irq;

  ahb_slave u_slave (
    .clk           (clk_ahb),
    .rst_n         (rst_ahb_n),
    .test_enable   (1'b0),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (hreadyout),
    .ahb_hrdata    (hrdata),
    .ahb_hresp     (hresp),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  ahb_regs u_regs (
    .clk               (clk_ahb),
    .rst_n             (rst_ahb_n),
    .test_enable       (1'b0),
    .read_address      (read_address),
    .read_data         (read_data),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .ctrl_value        (ctrl_value),
    .config_send       (config_send),
    .config_start      (config_start),
    .config_waiting    (config_waiting),
    .config_core_valid (config_core_valid),
    .mirror_busy       (mirror_busy),
    .mirror_error      (mirror_error),
    .mirror_lines_in   (mirror_lines_in),
    .mirror_lines_out  (mirror_lines_out),
    .mirror_results    (mirror_results),
    .mirror_errors     (mirror_errors),
    .mirror_events     (mirror_events),
    .irq               (irq)
  );

  // CROSSINGS
  logic [7:0] core_config;
  logic       core_config_valid;
  logic [3:0] lane_busy = '0;
  logic [3:0] lane_error = '0;
  logic       line_given = 1'b0;
  logic       line_error = 1'b0;
  logic       result_out = 1'b0;
  logic       line_out = 1'b0;

  cdc_handshake #(.WIDTH(8), .RESET_VALUE({7'd32, 1'b1})) u_config (
    .src_clk         (clk_ahb),
    .src_rst_n       (rst_ahb_n),
    .src_test_enable (1'b0),
    .src_send        (config_send),
    .src_data        (ctrl_value),
    .src_start       (config_start),
    .src_waiting     (config_waiting),
    .src_dst_valid   (config_core_valid),
    .dst_clk         (clk_core),
    .dst_rst_n       (core_rst_n),
    .dst_test_enable (1'b0),
    .dst_data        (core_config),
    .dst_valid       (core_config_valid),
    .dst_arrive      ()
  );

  status_mirror u_mirror (
    .core_clk         (clk_core),
    .core_rst_n       (core_rst_n),
    .ahb_clk          (clk_ahb),
    .ahb_rst_n        (rst_ahb_n),
    .test_enable      (1'b0),
    .lane_busy        (lane_busy),
    .lane_error       (lane_error),
    .line_given       (line_given),
    .line_error       (line_error),
    .result_out       (result_out),
    .line_out         (line_out),
    .mirror_busy      (mirror_busy),
    .mirror_error     (mirror_error),
    .mirror_lines_in  (mirror_lines_in),
    .mirror_lines_out (mirror_lines_out),
    .mirror_results   (mirror_results),
    .mirror_errors    (mirror_errors),
    .mirror_events    (mirror_events)
  );

  // CORE EVENTS
  bit events_on = 1'b0;
  int count_given = 0;
  int count_error = 0;
  int count_result = 0;
  int count_line = 0;

  always @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n) begin
      count_given  = 0;
      count_error  = 0;
      count_result = 0;
      count_line   = 0;
      line_given <= 1'b0;
      line_error <= 1'b0;
      result_out <= 1'b0;
      line_out   <= 1'b0;
    end else begin
      line_given <= events_on && $urandom_range(3) == 0;
      line_error <= events_on && $urandom_range(5) == 0;
      result_out <= events_on && $urandom_range(1) == 0;
      line_out   <= events_on && $urandom_range(7) == 0;
      lane_busy  <= 4'($urandom);
      lane_error <= 4'($urandom);
      count_given  += int'(line_given);
      count_error  += int'(line_error);
      count_result += int'(result_out);
      count_line   += int'(line_out);
    end

  // BUS FUNCTIONS
  int errors = 0;
  bit corrupt = 1'b0;
  logic [7:0] ctrl_model = {7'd32, 1'b1};

  function automatic void fail(string what);
    errors++;
    if (errors < 20)
      $display("%0t ERROR %s", $time, what);
  endfunction

  task automatic bus_write(logic [11:0] addr, logic [31:0] data);
    @(posedge clk_ahb);
    #1;
    hsel = 1'b1; htrans = 2'b10; hwrite = 1'b1; haddr = addr;
    @(posedge clk_ahb);
    #1;
    hsel = 1'b0; htrans = 2'b00; hwrite = 1'b0; hwdata = data;
    if (addr == 12'h004)
      ctrl_model = {data[14:8] > 7'd119 ? 7'd119 : data[14:8], data[0]};
  endtask

  task automatic bus_read(logic [11:0] addr, output logic [31:0] data);
    @(posedge clk_ahb);
    #1;
    hsel = 1'b1; htrans = 2'b10; hwrite = 1'b0; haddr = addr;
    @(posedge clk_ahb);
    #1;
    hsel = 1'b0; htrans = 2'b00;
    data = hrdata;
  endtask

  task automatic ahb_reset(int cycles);
    #($urandom_range(9000) / 1000.0);
    rst_ahb_n = 1'b0;
    ctrl_model = {7'd32, 1'b1};
    hsel = 1'b0; htrans = 2'b00;
    repeat (cycles) @(posedge clk_ahb);
    #1 rst_ahb_n = 1'b1;
  endtask

  task automatic core_reset(int cycles);
    #($urandom_range(7000) / 1000.0);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #($urandom_range(7000) / 1000.0);
    rst_core_n = 1'b1;
  endtask

  // CHECK AFTER A QUIET SPELL
  // Both domains settle, then the core copy must equal CTRL, config_pending
  // must read 0 and the mirror must match the core counters.
  int settle_cycles_max = 0;
  int episodes = 0;
  int core_resets = 0;
  int ahb_resets = 0;

  task automatic settle_and_check();
    logic [31:0] value;
    int cycles;
    events_on = 1'b0;
    cycles = 0;
    do begin
      bus_read(12'h008, value);
      cycles += 2;
    end while (value[8] && cycles < 400);
    if (cycles > settle_cycles_max)
      settle_cycles_max = cycles;
    if (value[8])
      fail("config_pending stuck at 1");
    repeat (40) @(posedge clk_ahb);
    if (core_config !== (corrupt && episodes == 3 ? ~ctrl_model : ctrl_model) || ctrl_value !== ctrl_model)
      fail($sformatf("core copy %h, CTRL %h, expected %h", core_config, ctrl_value, ctrl_model));
    if (!core_config_valid)
      fail("core copy not valid");
    bus_read(12'h014, value);
    if (value != 32'(count_given))
      fail($sformatf("LINES_IN %0d want %0d", value, count_given));
    bus_read(12'h018, value);
    if (value != 32'(count_line))
      fail($sformatf("LINES_OUT %0d want %0d", value, count_line));
    bus_read(12'h01C, value);
    if (value != 32'(count_result))
      fail($sformatf("RESULTS %0d want %0d", value, count_result));
    bus_read(12'h020, value);
    if (value != 32'(count_error))
      fail($sformatf("ERRORS %0d want %0d", value, count_error));

    // Events after a clear must reach INT_STATUS.
    bus_write(12'h00C, 32'h3);
    @(posedge clk_core);
    #1 force line_error = 1'b1;
    force line_out = 1'b1;
    @(posedge clk_core);
    #1 release line_error;
    release line_out;
    repeat (40) @(posedge clk_ahb);
    bus_read(12'h00C, value);
    if (value[1:0] != 2'b11)
      fail($sformatf("INT_STATUS %b after events", value[1:0]));
    bus_write(12'h00C, 32'h3);
    repeat (40) @(posedge clk_ahb);
    episodes++;
  endtask

  // SEQUENCES
  initial begin
    logic [31:0] data;
    if ($test$plusargs("corrupt"))
      corrupt = 1'b1;
    #2;
    fork
      core_reset(4);
      ahb_reset(4);
    join
    events_on = 1'b1;
    settle_and_check();

    // A reset of either domain at every cycle offset after a CTRL write
    for (int offset = 0; offset < 48; offset++) begin
      events_on = 1'b1;
      bus_write(12'h004, {17'd0, 7'($urandom), 7'd0, 1'($urandom)});
      repeat (offset) @(posedge clk_core);
      core_reset(4);
      core_resets++;
      settle_and_check();
    end
    for (int offset = 0; offset < 40; offset++) begin
      events_on = 1'b1;
      bus_write(12'h004, {17'd0, 7'($urandom), 7'd0, 1'($urandom)});
      repeat (offset) @(posedge clk_ahb);
      ahb_reset(4);
      ahb_resets++;
      settle_and_check();
    end

    // Random writes and resets of both domains, overlapping at random
    repeat (300) begin
      ahb_half = 4.0 + $urandom_range(2000) / 1000.0;
      events_on = 1'b1;
      fork
        begin
          repeat ($urandom_range(3)) begin
            repeat ($urandom_range(30)) @(posedge clk_core);
            core_reset(4 + $urandom_range(8));
            core_resets++;
          end
        end
        begin
          repeat ($urandom_range(6)) begin
            repeat ($urandom_range(20)) @(posedge clk_ahb);
            if ($urandom_range(3) == 0) begin
              ahb_reset(4 + $urandom_range(6));
              ahb_resets++;
            end else begin
              bus_write(12'h004, {17'd0, 7'($urandom), 7'd0, 1'($urandom)});
            end
          end
        end
      join
      settle_and_check();
    end

    $display("cdc: %0d episodes, %0d core resets, %0d AHB resets, longest settle %0d AHB cycles, %0d errors",
             episodes, core_resets, ahb_resets, settle_cycles_max, errors);
    if (errors != 0)
      $fatal(1, "FAIL tb_cdc");
    $display("PASS tb_cdc");
    $finish;
  end

endmodule
