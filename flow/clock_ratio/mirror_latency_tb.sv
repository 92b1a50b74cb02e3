`timescale 1ns/1ps

module mirror_latency_tb;

  real core_period = 7.5;
  real ahb_phase   = 3.1;
  localparam real AHB_PERIOD = 10.0;
  localparam int  EVENTS     = 20000;

  logic core_clk   = 1'b0;
  logic ahb_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_rst_n  = 1'b0;
  logic line_error = 1'b0;
  logic [1:0] events;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    void'($value$plusargs("phase_ns=%f", ahb_phase));
    #(ahb_phase);
    forever begin
      ahb_clk = 1'b1;
      #(AHB_PERIOD / 2.0);
      ahb_clk = 1'b0;
      #(AHB_PERIOD / 2.0);
    end
  end

  status_mirror dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ahb_clk          (ahb_clk),
    .ahb_rst_n        (ahb_rst_n),
    .test_enable      (1'b0),
    .lane_busy        (4'h0),
    .lane_error       (4'h0),
    .line_given       (1'b0),
    .line_error       (line_error),
    .result_out       (1'b0),
    .line_out         (1'b0),
    .mirror_busy      (),
    .mirror_error     (),
    .mirror_lines_in  (),
    .mirror_lines_out (),
    .mirror_results   (),
    .mirror_errors    (),
    .mirror_events    (events)
  );

  // ARRIVALS
  // INT_STATUS takes an event on the clk_ahb edge that sees mirror_events
  // high, so that edge is S
  real event_time;
  real shortest = 1.0e9;
  real longest  = 0.0;
  int  fewest   = 1000;
  int  most     = 0;
  int  edges_after;
  int  seen     = 0;
  bit  waiting  = 1'b0;

  always @(posedge ahb_clk) begin
    if (waiting)
      edges_after++;
    if (waiting && events[0]) begin
      waiting = 1'b0;
      seen++;
      if ($realtime - event_time < shortest)
        shortest = $realtime - event_time;
      if ($realtime - event_time > longest)
        longest = $realtime - event_time;
      if (edges_after < fewest)
        fewest = edges_after;
      if (edges_after > most)
        most = edges_after;
    end
  end

  // EVENTS
  // One event at a time, registered on a random clk_core edge E, with 0.1 ns
  // of clock-to-output so that no flop of the mirror samples it on E itself
  int gap;
  real earliest;
  real latest;
  int  first_edge;
  int  last_edge;

  initial begin
    #20.0;
    core_rst_n = 1'b1;
    ahb_rst_n = 1'b1;
    repeat (EVENTS) begin
      gap = $urandom_range(0, 40);
      repeat (gap + 1)
        @(posedge core_clk);
      event_time = $realtime;
      edges_after = 0;
      waiting = 1'b1;
      line_error <= #0.1 1'b1;
      @(posedge core_clk);
      line_error <= #0.1 1'b0;
      while (waiting)
        @(posedge core_clk);
    end

    earliest = 3.0 * AHB_PERIOD + core_period;
    latest = 10.0 * AHB_PERIOD + 6.0 * core_period;
    first_edge = 4;
    last_edge = 10 + $rtoi($ceil(6.0 * core_period / AHB_PERIOD));
    $display("MIRROR clk_core %0.3f ns, clk_ahb phase %0.1f ns: %0d events, S - E %0.3f to %0.3f ns, edges %0d to %0d; derived above %0.3f and at most %0.3f ns, edges %0d to %0d",
             core_period, ahb_phase, seen, shortest, longest, fewest, most, earliest, latest, first_edge, last_edge);
    if (seen == EVENTS && shortest > earliest && longest <= latest && fewest >= first_edge && most <= last_edge)
      $display("MIRROR PASS");
    else
      $display("MIRROR FAIL");
    $finish;
  end

endmodule
