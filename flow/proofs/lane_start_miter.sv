// Release 1.6's lane beside a copy whose memory test start register has no reset.
module lane_start_miter (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        ld_valid,
  input  logic [95:0] ld_data,
  input  logic        ld_last,
  input  logic        res_ready,
  input  logic [6:0]  cfg_center_limit,
  input  logic        mbist_start,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  input  logic [1:0][1:0][47:0] array_word    // [bank][reference, tracking]
);

  logic        released_mbist_busy, mutant_mbist_busy;
  logic [3:0]  released_mbist_fail, mutant_mbist_fail;

  sad_lane u_released (
    .clk_core, .rst_core_n, .ld_valid, .ld_data, .ld_last, .ld_ready (), .res_valid (), .res_data (),
    .res_last (), .res_ready, .cfg_center_limit, .sts_busy (), .sts_error (), .mbist_start,
    .mbist_busy (released_mbist_busy), .mbist_fail (released_mbist_fail),
    .scan_en, .test_mode, .scan_in, .scan_out ()
  );

  sad_lane_mutant u_mutant (
    .clk_core, .rst_core_n, .ld_valid, .ld_data, .ld_last, .ld_ready (), .res_valid (), .res_data (),
    .res_last (), .res_ready, .cfg_center_limit, .sts_busy (), .sts_error (), .mbist_start,
    .mbist_busy (mutant_mbist_busy), .mbist_fail (mutant_mbist_fail),
    .scan_en, .test_mode, .scan_in, .scan_out ()
  );

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign u_released.g_bank[b].u_reference.u_macro.array_word = array_word[b][0];
    assign u_released.g_bank[b].u_tracking.u_macro.array_word  = array_word[b][1];
    assign u_mutant.g_bank[b].u_reference.u_macro.array_word   = array_word[b][0];
    assign u_mutant.g_bank[b].u_tracking.u_macro.array_word    = array_word[b][1];
  end

  logic first;
  logic early;

  initial_step u_initial_step (.first);
  reset_edge u_reset_edge (.clk (clk_core), .rst_n (rst_core_n), .early);

  // START
  always_comb
    if (first)
      assume (!rst_core_n);

  // FUNCTIONAL MODE
  always_comb
    assume (!scan_en && !test_mode);

  // RESETS
  // Every core reset spans a rising edge of clk_core, and mbist_start is
  // low while it lasts, since the top's spine register that drives it is
  // cleared by the same reset.
`ifndef NO_EDGE
  always_comb
    assume (!early);
`endif

`ifndef START_IN_RESET
  always_comb
    assume (rst_core_n || !mbist_start);
`endif

  // CONTROLLER OUTPUTS
  // test_start has no reader but the controller, whose outputs are all that
  // reach the rest of the lane.
`define CONTROLLER(lane) {lane.test_busy, lane.bist_enable, lane.bist_access, lane.bist_write, lane.bist_address, \
                          lane.bist_data_code, lane.bist_mask_code, lane.bist_compare, lane.bist_expect_code, lane.bist_clear}

`ifndef REACH
`ifndef PORT_RULE
  always_comb begin
    assert (`CONTROLLER(u_released) == `CONTROLLER(u_mutant));
    assert (released_mbist_busy == mutant_mbist_busy);
  end
`endif
`endif

  // PORT RULE
  // The wrappers' proofs take a BIST access only with the BIST enable high.
`ifdef PORT_RULE
  always_comb
    assert (!u_released.bist_access || u_released.bist_enable);
`endif

  // REACH
  // A counterexample here shows that the test runs under the same
  // assumptions, so the checks above are not met vacuously.
`ifdef REACH
  always_comb
    assert (!u_released.bist_access);
`endif

endmodule
