`timescale 1ns/1ps

module tb_ahb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // BUS
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  // REGISTER FILE INPUTS
  logic [9:0]  read_address;
  logic [31:0] read_data;
  logic        write_enable;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [7:0]  ctrl_value;
  logic        config_send;
  logic        config_start = 1'b0;
  logic        config_waiting = 1'b0;
  logic        config_core_valid = 1'b1;
  logic [3:0]  mirror_busy = '0;
  logic [3:0]  mirror_error = '0;
  logic [31:0] mirror_lines_in = '0;
  logic [31:0] mirror_lines_out = '0;
  logic [31:0] mirror_results = '0;
  logic [31:0] mirror_errors = '0;
  logic [1:0]  mirror_events = '0;
  logic        irq;

  ahb_slave u_slave (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hready),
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
    .clk               (clk),
    .rst_n             (rst_n),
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

  // REFERENCE MODEL
  logic       model_enable;
  logic [6:0] model_limit;
  logic [1:0] model_int_status;
  logic [1:0] model_int_enable;
  logic       model_pending;

  task automatic model_reset();
    model_enable     = 1'b1;
    model_limit      = 7'd32;
    model_int_status = '0;
    model_int_enable = '0;
    model_pending    = 1'b1;
  endtask

  // The pending view holds from the write until the acknowledge, so it
  // still reads 1 in the cycle that starts the transfer.
  logic pending_before;

  function automatic logic [31:0] model_read(logic [11:0] address);
    logic pending_view;
    pending_view = pending_before || config_waiting || !config_core_valid;
    case (address[11:2])
      10'h000: return 32'h5AD0_0100;
      10'h001: return {17'd0, model_limit, 7'd0, model_enable};
      10'h002: return {23'd0, pending_view, mirror_error, mirror_busy};
      10'h003: return {30'd0, model_int_status};
      10'h004: return {30'd0, model_int_enable};
      10'h005: return mirror_lines_in;
      10'h006: return mirror_lines_out;
      10'h007: return mirror_results;
      10'h008: return mirror_errors;
      default: return 32'd0;
    endcase
  endfunction

  // TRANSFERS
  typedef struct {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic        ready;
  } op_t;

  op_t ops[$];
  op_t address_op;
  op_t data_op;
  bit  data_active = 1'b0;
  bit  data_is_write = 1'b0;
  bit  read_due = 1'b0;
  logic [31:0] read_expected;
  int  errors = 0;
  int  reads_checked = 0;
  int  raw_hits = 0;
  int  w1c_collisions = 0;
  int  first_cycle_accesses = 0;
  bit  corrupt = 1'b0;
  bit  just_released = 1'b0;
  bit  address_first = 1'b0;

  function automatic op_t idle_op();
    op_t o;
    o.sel = 1'b0; o.trans = 2'b00; o.write = 1'b0; o.size = 3'b010;
    o.addr = '0; o.wdata = '0; o.ready = 1'b1;
    return o;
  endfunction

  function automatic op_t access(bit write, logic [11:0] addr, logic [31:0] wdata);
    op_t o;
    o = idle_op();
    o.sel = 1'b1; o.trans = 2'b10; o.write = write; o.addr = addr; o.wdata = wdata;
    return o;
  endfunction

  function automatic bit taken(op_t o);
    return o.sel && o.trans[1] && o.ready;
  endfunction

  function automatic void fail(string what);
    errors++;
    if (errors < 20)
      $display("%0t ERROR %s", $time, what);
  endfunction

  // CYCLE PROCESS
  // The model steps at each rising edge in the same order as the registers:
  // the data-phase write, then events, then the address-phase read.
  logic [1:0] last_write_clear;
  logic       last_write_ctrl;
  logic [9:0] last_written_address;
  logic [1:0] events_now;

  always @(posedge clk) begin
    logic irq_expected;
    logic [1:0] clear;
    logic [6:0] limit;
    if (!rst_n) begin
      model_reset();
      read_due = 1'b0;
      data_active = 1'b0;
    end else begin
      irq_expected = |(model_int_status & model_int_enable);
      events_now = mirror_events;
      clear = 2'b00;
      pending_before = model_pending || (data_active && data_op.write && data_op.size == 3'b010 && data_op.addr[11:2] == 10'h001);
      if (data_active && data_op.write && data_op.size == 3'b010) begin
        case (data_op.addr[11:2])
          10'h001: begin
            limit = data_op.wdata[14:8] > 7'd119 ? 7'd119 : data_op.wdata[14:8];
            model_limit  = limit;
            model_enable = data_op.wdata[0];
            model_pending = 1'b1;
          end
          10'h003: clear = data_op.wdata[1:0];
          10'h004: model_int_enable = data_op.wdata[1:0];
          default: ;
        endcase
        if (data_op.addr[11:2] != 10'h001 && config_start)
          model_pending = 1'b0;
      end else if (config_start) begin
        model_pending = 1'b0;
      end
      if ((clear & events_now) != 0)
        w1c_collisions++;
      model_int_status = (model_int_status & ~clear) | events_now;

      if (taken(address_op) && !address_op.write) begin
        read_expected = model_read(address_op.addr);
        if (data_active && data_op.write && data_op.addr[11:2] == address_op.addr[11:2])
          raw_hits++;
        if (address_first)
          first_cycle_accesses++;
        if (corrupt && reads_checked == 50)
          read_expected[0] = !read_expected[0];
        read_due = 1'b1;
      end else begin
        read_due = 1'b0;
      end
      if (taken(address_op) && address_first && address_op.write)
        first_cycle_accesses++;
      data_active = taken(address_op);
      data_op = address_op;

      #1;
      if (read_due) begin
        reads_checked++;
        if (hrdata !== read_expected)
          fail($sformatf("read %h got %h want %h", data_op.addr, hrdata, read_expected));
      end
      if (irq !== irq_expected)
        fail($sformatf("irq %b want %b", irq, irq_expected));
      if (config_send !== (model_pending || !config_core_valid))
        fail("config_send");
      if (ctrl_value !== {model_limit, model_enable})
        fail("ctrl_value");
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail("hreadyout or hresp");
    end
  end

  // DRIVER
  // Signals change 2 ns after each edge, after the model has stepped.
  always @(posedge clk) begin
    #2;
    address_first = just_released;
    just_released = 1'b0;
    address_op = ops.size() != 0 ? ops.pop_front() : idle_op();
    if (!rst_n)
      address_op = idle_op();
    hsel   = address_op.sel;
    htrans = address_op.trans;
    hwrite = address_op.write;
    hsize  = address_op.size;
    haddr  = address_op.addr;
    hready = address_op.ready;
    hwdata = data_active ? data_op.wdata : 32'hDEAD_BEEF;
    mirror_events = '0;
    if ($urandom_range(7) == 0)
      mirror_events = 2'($urandom);
    if ($urandom_range(15) == 0) begin
      mirror_busy      = 4'($urandom);
      mirror_error     = 4'($urandom);
      mirror_lines_in  = $urandom;
      mirror_lines_out = $urandom;
      mirror_results   = $urandom;
      mirror_errors    = $urandom;
    end
    config_start = $urandom_range(5) == 0;
    if ($urandom_range(9) == 0)
      config_waiting = !config_waiting;
    if ($urandom_range(29) == 0)
      config_core_valid = !config_core_valid;
  end

  // RANDOM TRAFFIC
  function automatic op_t random_op();
    op_t o;
    int pick;
    o = access($urandom_range(1), 12'h000, $urandom);
    pick = $urandom_range(12);
    o.addr = pick < 10 ? 12'(pick * 4) : (pick == 10 ? 12'hFFC : 12'(12'h040 + 4 * $urandom_range(50)));
    o.addr[1:0] = 2'($urandom);
    if (pick == 1 && $urandom_range(1) == 1)
      o.wdata[14:8] = 7'(100 + $urandom_range(27));
    if ($urandom_range(9) == 0)
      o.size = 3'($urandom_range(1));
    if ($urandom_range(19) == 0)
      o.trans = 2'($urandom_range(1));
    if ($urandom_range(19) == 0)
      o.sel = 1'b0;
    if ($urandom_range(19) == 0)
      o.ready = 1'b0;
    return o;
  endfunction

  task automatic reset_bus(int cycles);
    @(posedge clk);
    #3 rst_n = 1'b0;
    ops.delete();
    repeat (cycles) @(posedge clk);
    // Release just after an edge, as a synchronous HRESETn does.
    #1 rst_n = 1'b1;
    just_released = 1'b1;
  endtask

  task automatic drain();
    while (ops.size() != 0)
      @(posedge clk);
    repeat (3) @(posedge clk);
  endtask

  initial begin
    if ($test$plusargs("corrupt"))
      corrupt = 1'b1;
    model_reset();
    repeat (3) @(posedge clk);

    // Reset values, read from the first cycle after the release
    reset_bus(4);
    for (int k = 0; k < 10; k++)
      ops.push_back(access(1'b0, 12'(4 * k), '0));
    drain();

    // Write in the first cycle after a release, read back at once
    reset_bus(5);
    ops.push_back(access(1'b1, 12'h004, 32'h0000_7F00));
    ops.push_back(access(1'b0, 12'h004, '0));
    ops.push_back(access(1'b1, 12'h010, 32'h0000_0003));
    ops.push_back(access(1'b0, 12'h010, '0));
    ops.push_back(access(1'b0, 12'h00C, '0));
    ops.push_back(access(1'b1, 12'h00C, 32'h0000_0003));
    ops.push_back(access(1'b0, 12'h00C, '0));
    drain();

    // Random traffic with resets in mid-traffic
    repeat (20) begin
      repeat (2000)
        ops.push_back(random_op());
      drain();
      reset_bus(4 + $urandom_range(6));
      ops.push_back(access($urandom_range(1), 12'(4 * $urandom_range(9)), $urandom));
    end
    drain();

    $display("ahb: %0d reads checked, %0d read-after-write, %0d W1C and event collisions, %0d first-cycle accesses, %0d errors",
             reads_checked, raw_hits, w1c_collisions, first_cycle_accesses, errors);
    if (raw_hits == 0 || w1c_collisions == 0 || first_cycle_accesses < 20)
      fail("a case was not reached");
    if (errors != 0)
      $fatal(1, "FAIL tb_ahb");
    $display("PASS tb_ahb");
    $finish;
  end

endmodule
