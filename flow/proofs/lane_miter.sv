// The released lane beside a mutated copy, on the same inputs, for counterexamples with scan_en free.
module lane_miter (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        ld_valid,
  input  logic [95:0] ld_data,
  input  logic        ld_last,
  input  logic        res_ready,
  input  logic [6:0]  cfg_center_limit,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  input  logic [1:0][1:0][47:0] array_word    // [bank][reference, tracking]
);

  logic        released_ld_ready,  mutant_ld_ready;
  logic        released_res_valid, mutant_res_valid;
  logic [63:0] released_res_data,  mutant_res_data;
  logic        released_res_last,  mutant_res_last;
  logic        released_sts_busy,  mutant_sts_busy;
  logic        released_sts_error, mutant_sts_error;
  logic [3:0]  released_scan_out,  mutant_scan_out;

  sad_lane u_released (
    .clk_core, .rst_core_n, .ld_valid, .ld_data, .ld_last, .res_ready, .cfg_center_limit,
    .scan_en, .test_mode, .scan_in,
    .ld_ready  (released_ld_ready),
    .res_valid (released_res_valid),
    .res_data  (released_res_data),
    .res_last  (released_res_last),
    .sts_busy  (released_sts_busy),
    .sts_error (released_sts_error),
    .scan_out  (released_scan_out)
  );

  sad_lane_mutant u_mutant (
    .clk_core, .rst_core_n, .ld_valid, .ld_data, .ld_last, .res_ready, .cfg_center_limit,
    .scan_en, .test_mode, .scan_in,
    .ld_ready  (mutant_ld_ready),
    .res_valid (mutant_res_valid),
    .res_data  (mutant_res_data),
    .res_last  (mutant_res_last),
    .sts_busy  (mutant_sts_busy),
    .sts_error (mutant_sts_error),
    .scan_out  (mutant_scan_out)
  );

  // MACRO ARRAYS
  // Each macro of both copies reads the same free word at each edge. That
  // is exact while both copies write and read alike and looser than the
  // array otherwise, so a counterexample found here must be checked against
  // it. The harness is never used for a proof.
  assign u_released.g_bank[0].u_reference.u_macro.array_word = array_word[0][0];
  assign u_released.g_bank[0].u_tracking.u_macro.array_word  = array_word[0][1];
  assign u_released.g_bank[1].u_reference.u_macro.array_word = array_word[1][0];
  assign u_released.g_bank[1].u_tracking.u_macro.array_word  = array_word[1][1];
  assign u_mutant.g_bank[0].u_reference.u_macro.array_word   = array_word[0][0];
  assign u_mutant.g_bank[0].u_tracking.u_macro.array_word    = array_word[0][1];
  assign u_mutant.g_bank[1].u_reference.u_macro.array_word   = array_word[1][0];
  assign u_mutant.g_bank[1].u_tracking.u_macro.array_word    = array_word[1][1];

  logic first;

  initial_step u_initial_step (.first);

  // START
  // The script sets every register that no reset sets to zero at power-up,
  // in both copies. The gate latches start free, which cannot make an edge,
  // since a gated clock rises only after its latch has been open.
  always_comb
    if (first)
      assume (!rst_core_n);

  // PORTS
  // CONTROL_PORTS leaves out the result word, whose cone holds the whole
  // datapath, for a mutant that changes only the lane's control.
  always_comb begin
    assert (released_ld_ready == mutant_ld_ready);
    assert (released_res_valid == mutant_res_valid);
    assert (released_sts_busy == mutant_sts_busy);
    assert (released_sts_error == mutant_sts_error);
    assert (released_scan_out == mutant_scan_out);
`ifndef CONTROL_PORTS
    assert (released_res_data == mutant_res_data);
    assert (released_res_last == mutant_res_last);
`endif
  end

endmodule
