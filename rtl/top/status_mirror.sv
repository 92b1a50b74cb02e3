// Core-domain counters and status, copied continuously into the AHB domain.
module status_mirror (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ahb_clk,
  input  logic        ahb_rst_n,
  input  logic        test_enable,

  input  logic [3:0]  lane_busy,
  input  logic [3:0]  lane_error,
  input  logic        line_given,
  input  logic        line_error,
  input  logic        result_out,
  input  logic        line_out,

  output logic [3:0]  mirror_busy,
  output logic [3:0]  mirror_error,
  output logic [31:0] mirror_lines_in,
  output logic [31:0] mirror_lines_out,
  output logic [31:0] mirror_results,
  output logic [31:0] mirror_errors,
  output logic [1:0]  mirror_events      // {line_done, line_error}, one cycle a snapshot
);

  localparam int WIDTH = 138;

  // COUNTERS
  logic [3:0]       count_event;
  logic [3:0][31:0] count;

  assign count_event = {line_error, result_out, line_out, line_given};

  // Gates that feed reset flops also open in reset, so that a simulator
  // that sees no reset edge at time zero still clears the bank.
  for (genvar c = 0; c < 4; c++) begin : gen_counter
    logic counter_clk;

    clock_gate u_cg_counter (
      .clk         (core_clk),
      .enable      (count_event[c] || !core_rst_n),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge core_rst_n)
      if (!core_rst_n)
        count[c] <= '0;
      else
        count[c] <= count[c] + 32'd1;
  end

  // EVENT FLAGS
  // Events seen in the cycle that takes a snapshot go into that snapshot.
  logic [1:0] event_now;
  logic [1:0] event_held;
  logic       snapshot_taken;

  assign event_now = {line_out, line_error};

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      event_held <= '0;
    else if (snapshot_taken)
      event_held <= '0;
    else
      event_held <= event_held | event_now;

  // CROSSING
  logic [WIDTH-1:0] snapshot;
  logic [WIDTH-1:0] mirror;
  logic             arrive;

  assign snapshot = {event_held | event_now, count[3], count[2], count[1], count[0], lane_error, lane_busy};

  cdc_handshake #(.WIDTH(WIDTH), .RESET_VALUE('0)) u_handshake (
    .src_clk         (core_clk),
    .src_rst_n       (core_rst_n),
    .src_test_enable (test_enable),
    .src_send        (1'b1),
    .src_data        (snapshot),
    .src_start       (snapshot_taken),
    .src_waiting     (),
    .src_dst_valid   (),
    .dst_clk         (ahb_clk),
    .dst_rst_n       (ahb_rst_n),
    .dst_test_enable (test_enable),
    .dst_data        (mirror),
    .dst_valid       (),
    .dst_arrive      (arrive)
  );

  assign mirror_busy      = mirror[3:0];
  assign mirror_error     = mirror[7:4];
  assign mirror_lines_in  = mirror[39:8];
  assign mirror_lines_out = mirror[71:40];
  assign mirror_results   = mirror[103:72];
  assign mirror_errors    = mirror[135:104];
  assign mirror_events    = arrive ? mirror[137:136] : 2'b00;

endmodule
