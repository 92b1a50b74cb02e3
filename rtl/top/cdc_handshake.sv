// Four-phase request and acknowledge crossing that carries a held data word.
module cdc_handshake #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_test_enable,
  input  logic             src_send,        // start a transfer when idle
  input  logic [WIDTH-1:0] src_data,
  output logic             src_start,       // src_data taken this cycle
  output logic             src_waiting,     // a taken word not yet acknowledged
  output logic             src_dst_valid,   // destination copy valid, seen here

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_test_enable,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_valid,       // a word arrived since the destination reset
  output logic             dst_arrive       // dst_data changed on the last edge
);

  // SOURCE
  logic             request;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] held_data;
  logic             held_clk;

  // After a source reset the acknowledge is taken as high until the real one
  // has passed the synchronizer, so that held_data stays put while the
  // destination may still see the old request.
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_acknowledge (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_valid (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_valid),
    .q     (src_dst_valid)
  );

  assign src_start   = src_send && !request && !acknowledge_seen;
  assign src_waiting = request;

  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n)
      request <= 1'b0;
    else if (src_start)
      request <= 1'b1;
    else if (acknowledge_seen)
      request <= 1'b0;

  clock_gate u_cg_held (
    .clk         (src_clk),
    .enable      (src_start),
    .test_enable (src_test_enable),
    .gated_clk   (held_clk)
  );

  // No reset, so that a source reset never changes the word under a request.
  always_ff @(posedge held_clk)
    held_data <= src_data;

  // DESTINATION
  logic request_seen;
  logic capture;
  logic capture_clk;

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_request (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign capture = request_seen && !acknowledge;

  always_ff @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_valid   <= 1'b0;
      dst_arrive  <= 1'b0;
    end else begin
      dst_arrive <= capture;
      if (capture) begin
        acknowledge <= 1'b1;
        dst_valid   <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end

  // Gates that feed reset flops also open in reset, so that a simulator
  // that sees no reset edge at time zero still clears the bank.
  clock_gate u_cg_capture (
    .clk         (dst_clk),
    .enable      (capture || !dst_rst_n),
    .test_enable (dst_test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge dst_rst_n)
    if (!dst_rst_n)
      dst_data <= RESET_VALUE;
    else
      dst_data <= held_data;

  // CHECKS
  // New data is taken only when the destination holds no trace of the last
  // request, in its acknowledge or in either synchronizer stage.
  always_ff @(posedge src_clk)
    if (src_rst_n && src_start)
      assert (!acknowledge && !request_seen && !u_sync_request.stage1)
      else $error("handshake data taken while the destination still sees a request");

endmodule
