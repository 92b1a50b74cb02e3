`timescale 1ns/1ps

module tb_ingress;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = !clk;

  // DUT
  logic        rf_valid = 1'b0;
  logic        rf_ready;
  logic [95:0] rf_data = '0;
  logic        rf_last = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        cfg_enable = 1'b1;
  logic [3:0]  lane_valid;
  logic [3:0]  lane_ready = '0;
  logic [96:0] lane_beat;
  logic        line_given;
  logic        line_error;

  rf_ingress u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .rf_valid    (rf_valid),
    .rf_ready    (rf_ready),
    .rf_data     (rf_data),
    .rf_last     (rf_last),
    .cfg_valid   (cfg_valid),
    .cfg_enable  (cfg_enable),
    .lane_valid  (lane_valid),
    .lane_ready  (lane_ready),
    .lane_beat   (lane_beat),
    .line_given  (line_given),
    .line_error  (line_error)
  );

  // REFERENCE
  // A line of L beats sends min(L, 256) beats to the lane whose turn it is,
  // with the last flag on the final one; lines of 32 beats or more take a turn.
  logic [96:0] expected[4][$];
  int          turn = 0;
  int          want_given = 0;
  int          want_errors = 0;
  int          got_given = 0;
  int          got_errors = 0;
  int          errors = 0;
  int          beats_checked = 0;
  int          lines_sent = 0;
  bit          corrupt = 1'b0;

  function automatic void fail(string what);
    errors++;
    if (errors < 20)
      $display("%0t ERROR %s", $time, what);
  endfunction

  function automatic void plan_line(int line, int length);
    int forwarded;
    forwarded = length > 256 ? 256 : length;
    for (int k = 0; k < forwarded; k++)
      expected[turn].push_back({1'(k == forwarded - 1), 32'(line), 32'(k), 32'(length)});
    if (length >= 32) begin
      turn = (turn + 1) % 4;
      want_given++;
    end
    if (length < 32 || length > 256)
      want_errors++;
  endfunction

  // SOURCE
  int  gap_percent = 0;
  bit  enable_before = 1'b1;
  bit  valid_before = 1'b0;
  bit  in_line = 1'b0;

  task automatic send_line(int line, int length);
    for (int k = 0; k < length; k++) begin
      while ($urandom_range(99) < gap_percent) begin
        rf_valid = 1'b0;
        @(posedge clk);
        #1;
      end
      rf_valid = 1'b1;
      rf_last  = k == length - 1;
      rf_data  = {32'(line), 32'(k), 32'(length)};
      @(posedge clk);
      while (!rf_ready)
        @(posedge clk);
      #1;
    end
    rf_valid = 1'b0;
    rf_last  = 1'b0;
  endtask

  // ADMISSION CHECKS
  // rf_ready is a register, so it reflects cfg_valid and cfg_enable of the
  // cycle before. A first beat must never pass with either low there.
  always @(posedge clk) begin
    if (rst_n && rf_valid && rf_ready) begin
      if (!in_line && !(enable_before && valid_before))
        fail("first beat accepted while disabled or unconfigured");
      in_line = !rf_last;
    end
    if (rst_n && rf_ready && !valid_before)
      fail("rf_ready high without a valid configuration");
    enable_before = cfg_enable;
    valid_before  = cfg_valid;
  end

  // LANE SINKS
  int ready_percent = 100;

  always @(posedge clk) begin
    if (rst_n) begin
      if ($countones(lane_valid) > 1)
        fail("more than one lane valid");
      for (int i = 0; i < 4; i++)
        if (lane_valid[i] && lane_ready[i]) begin
          logic [96:0] want;
          if (expected[i].size() == 0) begin
            fail($sformatf("lane %0d got an unexpected beat %h", i, lane_beat));
          end else begin
            want = expected[i].pop_front();
            if (corrupt && beats_checked == 500)
              want[96] = !want[96];
            if (lane_beat !== want)
              fail($sformatf("lane %0d got %h want %h", i, lane_beat, want));
            beats_checked++;
          end
        end
      got_given  += int'(line_given);
      got_errors += int'(line_error);
    end
    #1;
    for (int i = 0; i < 4; i++)
      lane_ready[i] = $urandom_range(99) < ready_percent;
  end

  // SEQUENCES
  task automatic run_lines(int count);
    int length;
    int pick;
    for (int n = 0; n < count; n++) begin
      pick = $urandom_range(9);
      if (pick < 2)
        length = 1 + $urandom_range(30);
      else if (pick < 4)
        length = 31 + $urandom_range(2);
      else if (pick < 6)
        length = 255 + $urandom_range(3);
      else if (pick < 7)
        length = 258 + $urandom_range(100);
      else
        length = 32 + $urandom_range(223);
      plan_line(lines_sent, length);
      send_line(lines_sent, length);
      lines_sent++;
      // Disable for a while, between lines or within one. A line in
      // progress must finish, and the next must wait.
      if ($urandom_range(3) == 0) begin
        fork
          begin
            repeat ($urandom_range(0, 150)) @(posedge clk);
            #1 cfg_enable = 1'b0;
            repeat ($urandom_range(5, 40)) @(posedge clk);
            #1 cfg_enable = 1'b1;
          end
        join_none
      end
    end
  endtask

  initial begin
    int waited;
    if ($test$plusargs("corrupt"))
      corrupt = 1'b1;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // No beat before the configuration is valid
    rf_valid = 1'b1;
    rf_data = '0;
    repeat (20) @(posedge clk);
    #1 cfg_valid = 1'b1;
    rf_valid = 1'b0;

    gap_percent = 0;
    ready_percent = 100;
    run_lines(40);
    gap_percent = 20;
    ready_percent = 60;
    run_lines(60);
    gap_percent = 5;
    ready_percent = 15;
    run_lines(30);

    ready_percent = 100;
    waited = 0;
    while (waited < 2000 && (expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size()) != 0) begin
      @(posedge clk);
      waited++;
    end
    repeat (5) @(posedge clk);
    for (int i = 0; i < 4; i++)
      if (expected[i].size() != 0)
        fail($sformatf("lane %0d still owed %0d beats", i, expected[i].size()));
    if (got_given != want_given || got_errors != want_errors)
      fail($sformatf("events: %0d lines given and %0d errors, want %0d and %0d",
                     got_given, got_errors, want_given, want_errors));

    $display("ingress: %0d lines, %0d beats checked, %0d lines given, %0d line errors, %0d errors",
             lines_sent, beats_checked, got_given, got_errors, errors);
    if (errors != 0)
      $fatal(1, "FAIL tb_ingress");
    $display("PASS tb_ingress");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL tb_ingress: time-out");
  end

endmodule
