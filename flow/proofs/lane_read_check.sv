// The released lane with the read counter's end condition checked against mutant 0's form.
module lane_read_check (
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

  logic        ld_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_last;
  logic        sts_busy;
  logic        sts_error;
  logic [3:0]  scan_out;

  sad_lane u_lane (.*);

  assign u_lane.g_bank[0].u_reference.u_macro.array_word = array_word[0][0];
  assign u_lane.g_bank[0].u_tracking.u_macro.array_word  = array_word[0][1];
  assign u_lane.g_bank[1].u_reference.u_macro.array_word = array_word[1][0];
  assign u_lane.g_bank[1].u_tracking.u_macro.array_word  = array_word[1][1];

  logic first;

  initial_step u_initial_step (.first);

  // START
  always_comb
    if (first)
      assume (!rst_core_n);

  // FUNCTIONAL MODE
  // scan_en opens every clock gate and is 1 only while a chain shifts.
`ifdef FUNCTIONAL_MODE
  always_comb
    assume (!scan_en);
`endif

  // END OF READS
  // Mutant 0 drops read_fire from last_read. Where both forms agree in
  // every reachable state, the mutant takes the same steps as the lane.
`ifndef REACH
  always_comb
    assert (u_lane.last_read == (u_lane.read_count == 5'(u_lane.READS - 1)));
`endif

  // REACH
  // A counterexample here shows that a depth's last read is reached under
  // the same assumptions, so the check above is not met vacuously.
`ifdef REACH
  always_comb
    assert (!u_lane.last_read);
`endif

endmodule
