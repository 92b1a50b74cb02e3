`timescale 1ns/1ps
// Lane values of the new RTL against the reference's where they are read, and holds of the gated groups.
module lane_check #(
  parameter string LANE         = "u_lane0",
  parameter int    LAGS         = 17,
  parameter bit    HOLD         = 1'b0,
  parameter int    HISTORY      = (LAGS + 5) / 4 + 1,
  parameter int    WINDOW_BITS  = 12 * (LAGS + 3),
  parameter int    STAGES       = ($clog2(LAGS) + 1) / 2,
  parameter int    UPDATE_STAGE = STAGES + 4,
  parameter int    NODES        = 1,
  parameter int    GROUPS       = LAGS + STAGES + 8,
  parameter string REFERENCE    = "release 1.4"
) (
  input logic                          clk,
  input logic                          go_on,
  input logic                          rst_n,             // the reference's lane reset

  // the reference's markers
  input logic [3:0]                    kernel_pipe,
  input logic [UPDATE_STAGE:0]         last_pipe,
  input logic                          read_fire,
  input logic                          proc_bank,
  input logic                          load_write,
  input logic                          stall,
  input logic                          ld_valid,
  input logic [3:0]                    macro_enable,      // wrapper w = 2 * bank + (w is tracking)
  input logic [3:0]                    macro_write,

  // values of both sides
  input logic [WINDOW_BITS-1:0]        ref_window,
  input logic [WINDOW_BITS-1:0]        new_window,
  input logic [47:0]                   ref_kernel,
  input logic [47:0]                   new_kernel,
  input logic [LAGS*48-1:0]            ref_difference,    // lag j, sample k at 12 * (4j + k)
  input logic [LAGS*48-1:0]            new_difference,
  input logic [LAGS*18-1:0]            ref_sad,
  input logic [LAGS*18-1:0]            new_sad,
  input logic [17:0]                   ref_min_sad,
  input logic [17:0]                   new_min_sad,
  input logic [4:0]                    ref_min_index,
  input logic [4:0]                    new_min_index,
  input logic [95:0]                   ref_beat_data,
  input logic [95:0]                   new_beat_data,
  input logic [6:0]                    ref_beat_limit,
  input logic [6:0]                    new_beat_limit,
  input logic [4*48-1:0]               ref_read_data,
  input logic [4*48-1:0]               new_read_data,
  input logic [48*(HISTORY-1)-1:0]     new_history,
  input logic [NODES*28-1:0]           new_nodes,         // {key, index} of each node, stage by stage
  input logic [GROUPS-1:0]             new_gated_clk
);

  // GROUPS
  // Group numbers, also the order of new_gated_clk: the lags' differences,
  // then window, kernel, word history, each compare stage, the four
  // wrappers and the load capture.
  localparam int WINDOW_GROUP  = LAGS;
  localparam int KERNEL_GROUP  = LAGS + 1;
  localparam int HISTORY_GROUP = LAGS + 2;
  localparam int STAGE_GROUP   = LAGS + 3;
  localparam int WRAPPER_GROUP = LAGS + 3 + STAGES;
  localparam int CAPTURE_GROUP = LAGS + 7 + STAGES;

  function automatic int nodes_at(int stage);
    int count;
    count = LAGS;
    for (int k = 0; k < stage; k++)
      count = (count + 3) / 4;
    return count;
  endfunction

  function automatic int first_node(int stage);
    int first;
    first = 0;
    for (int k = 1; k < stage; k++)
      first += nodes_at(k);
    return first;
  endfunction

  function automatic string wrapper_name(int w);
    return $sformatf("g_bank[%0d].%s.read_data", w / 2, (w % 2 != 0) ? "u_tracking" : "u_reference");
  endfunction

  function automatic string group_name(int group);
    if (group < LAGS)
      return $sformatf("g_lag[%0d].u_lag.difference", group);
    if (group == WINDOW_GROUP)
      return "window";
    if (group == KERNEL_GROUP)
      return "kernel";
    if (group == HISTORY_GROUP)
      return "word_history";
    if (group < WRAPPER_GROUP)
      return $sformatf("u_compare stage %0d nodes", group - STAGE_GROUP + 1);
    if (group < CAPTURE_GROUP)
      return wrapper_name(group - WRAPPER_GROUP);
    return "beat_data, beat_limit";
  endfunction

  function automatic string marker_name(int group);
    if (group < LAGS)
      return "kernel_pipe[2]";
    if (group == WINDOW_GROUP || group == KERNEL_GROUP)
      return "kernel_pipe[1]";
    if (group == HISTORY_GROUP)
      return "read_fire two cycles before";
    if (group < WRAPPER_GROUP)
      return $sformatf("last_pipe[%0d]", group - STAGE_GROUP + 4);
    if (group < CAPTURE_GROUP)
      return "a macro read in the cycle before";
    return "!stall && ld_valid";
  endfunction

  initial
    if (first_node(STAGES + 1) != NODES || nodes_at(STAGES) != 1)
      $fatal(1, "lockstep: %s has %0d compare nodes in %0d stages, the checker counts %0d", LANE, NODES,
             STAGES, first_node(STAGES + 1));

  // COUNTS AND FAILURES
  int unsigned edges = 0;
  int unsigned compared = 0;
  int unsigned held = 0;
  int unsigned clocked = 0;
  int unsigned failures = 0;
  int unsigned excused = 0;
  string       first_failure = "";
  realtime     first_time = 0.0;

  task automatic fail(string kind, string text);
    failures++;
    if (failures == 1) begin
      first_time    = $realtime;
      first_failure = $sformatf("at %0.3f ns, %s %s: %s", $realtime, LANE, kind, text);
      $display("LOCKSTEP FAIL %s", first_failure);
    end
    if (!go_on)
      $fatal(1, "lockstep: %s %s check failed", LANE, kind);
  endtask

  task automatic differ(string signal, string ref_value, string new_value);
    fail("inner", $sformatf("%s at clk_core rising edge %0d, reference %s, new %s", signal, edges, ref_value,
                            new_value));
  endtask

  // MARKERS OF THE SAMPLED CYCLE
  // Every sample is taken at a rising edge of clk_core, before the edge's own
  // updates, and so describes the cycle that the edge ends.
  logic [1:0] fire_pipe = '0;            // read_fire one and two cycles before
  logic [1:0] fire_bank = '0;
  logic [3:0] macro_read_before = '0;    // macro read in the cycle before
  logic       reset_fell = 1'b0;

  // The new copy's own marker copies (difference_load, read_done) have no
  // reset, so a core reset in mid-depth leaves a gate open for one more
  // edge. The edge that ends the cycle in which the reset falls is not
  // judged by the holds and the gate check, and such edges are counted.
  always @(negedge rst_n)
    reset_fell = 1'b1;

  function automatic logic [GROUPS-1:0] edge_opens();
    logic [GROUPS-1:0] opens;
    for (int g = 0; g < LAGS; g++)
      opens[g] = kernel_pipe[2];
    opens[WINDOW_GROUP]  = kernel_pipe[1];
    opens[KERNEL_GROUP]  = kernel_pipe[1];
    opens[HISTORY_GROUP] = fire_pipe[1];
    for (int k = 1; k <= STAGES; k++)
      opens[STAGE_GROUP+k-1] = last_pipe[3+k];
    for (int w = 0; w < 4; w++)
      opens[WRAPPER_GROUP+w] = macro_read_before[w];
    opens[CAPTURE_GROUP] = !stall && ld_valid;
    return opens;
  endfunction

  // Values as the edge before left them, for the holds
  logic [WINDOW_BITS-1:0]      last_window;
  logic [47:0]                 last_kernel;
  logic [LAGS*48-1:0]          last_difference;
  logic [48*(HISTORY-1)-1:0]   last_history;
  logic [NODES*28-1:0]         last_nodes;
  logic [4*48-1:0]             last_read_data;
  logic [102:0]                last_capture;
  logic [GROUPS-1:0]           last_allow = '1;
  logic [GROUPS-1:0]           edge_allow = '1;
  realtime                     last_edge_time = 0.0;

  task automatic moved(int group, string old_value, string new_value);
    fail("hold", $sformatf("%s changed at clk_core rising edge %0d (%0.3f ns), where %s's %s is clear, from %s to %s",
                           group_name(group), edges - 1, last_edge_time, REFERENCE, marker_name(group), old_value,
                           new_value));
  endtask

  always @(posedge clk) begin
    edges++;

    // INNER COMPARES
    if (kernel_pipe[2] === 1'b1) begin
      compared += 2;
      if (ref_window !== new_window)
        differ("window", $sformatf("%0d'h%h", WINDOW_BITS, ref_window), $sformatf("%0d'h%h", WINDOW_BITS, new_window));
      if (ref_kernel !== new_kernel)
        differ("kernel", $sformatf("48'h%h", ref_kernel), $sformatf("48'h%h", new_kernel));
    end

    if (kernel_pipe[3] === 1'b1)
      for (int n = 0; n < 4 * LAGS; n++) begin
        compared++;
        if (ref_difference[12*n +: 12] !== new_difference[12*n +: 12])
          differ($sformatf("g_lag[%0d].u_lag.difference[%0d]", n / 4, n % 4),
                 $sformatf("12'h%h", ref_difference[12*n +: 12]), $sformatf("12'h%h", new_difference[12*n +: 12]));
      end

    if (last_pipe[UPDATE_STAGE] === 1'b1) begin
      for (int j = 0; j < LAGS; j++) begin
        compared++;
        if (ref_sad[18*j +: 18] !== new_sad[18*j +: 18])
          differ($sformatf("g_lag[%0d].u_lag.sad", j), $sformatf("18'h%h", ref_sad[18*j +: 18]),
                 $sformatf("18'h%h", new_sad[18*j +: 18]));
      end
      compared += 2;
      if (ref_min_sad !== new_min_sad)
        differ("min_sad", $sformatf("18'h%h", ref_min_sad), $sformatf("18'h%h", new_min_sad));
      if (ref_min_index !== new_min_index)
        differ("min_index", $sformatf("5'h%h", ref_min_index), $sformatf("5'h%h", new_min_index));
    end

    if (load_write === 1'b1) begin
      compared += 2;
      if (ref_beat_data !== new_beat_data)
        differ("beat_data", $sformatf("96'h%h", ref_beat_data), $sformatf("96'h%h", new_beat_data));
      if (ref_beat_limit !== new_beat_limit)
        differ("beat_limit", $sformatf("7'h%h", ref_beat_limit), $sformatf("7'h%h", new_beat_limit));
    end

    // The window takes the processing bank's reference word two cycles
    // after its read, and the kernel the tracking word with kernel_pipe[1].
    if (fire_pipe[1] === 1'b1 && !$isunknown(fire_bank[1])) begin
      compared++;
      if (ref_read_data[96*fire_bank[1] +: 48] !== new_read_data[96*fire_bank[1] +: 48])
        differ(wrapper_name(2 * fire_bank[1]), $sformatf("48'h%h", ref_read_data[96*fire_bank[1] +: 48]),
               $sformatf("48'h%h", new_read_data[96*fire_bank[1] +: 48]));
    end
    if (kernel_pipe[1] === 1'b1 && !$isunknown(proc_bank)) begin
      compared++;
      if (ref_read_data[96*proc_bank+48 +: 48] !== new_read_data[96*proc_bank+48 +: 48])
        differ(wrapper_name(2 * proc_bank + 1), $sformatf("48'h%h", ref_read_data[96*proc_bank+48 +: 48]),
               $sformatf("48'h%h", new_read_data[96*proc_bank+48 +: 48]));
    end

    // HOLDS
    // The values sampled at this edge were made by the edge before, so a
    // change is judged by the markers of the cycle that the edge before
    // ended.
    if (HOLD && edges > 1) begin
      for (int g = 0; g < LAGS; g++)
        if (last_allow[g] === 1'b0) begin
          held++;
          if (new_difference[48*g +: 48] !== last_difference[48*g +: 48])
            moved(g, $sformatf("48'h%h", last_difference[48*g +: 48]), $sformatf("48'h%h", new_difference[48*g +: 48]));
        end
      if (last_allow[WINDOW_GROUP] === 1'b0) begin
        held++;
        if (new_window !== last_window)
          moved(WINDOW_GROUP, $sformatf("%0d'h%h", WINDOW_BITS, last_window), $sformatf("%0d'h%h", WINDOW_BITS, new_window));
      end
      if (last_allow[KERNEL_GROUP] === 1'b0) begin
        held++;
        if (new_kernel !== last_kernel)
          moved(KERNEL_GROUP, $sformatf("48'h%h", last_kernel), $sformatf("48'h%h", new_kernel));
      end
      if (last_allow[HISTORY_GROUP] === 1'b0) begin
        held++;
        if (new_history !== last_history)
          moved(HISTORY_GROUP, $sformatf("%0d'h%h", 48 * (HISTORY - 1), last_history),
                $sformatf("%0d'h%h", 48 * (HISTORY - 1), new_history));
      end
      for (int k = 1; k <= STAGES; k++)
        if (last_allow[STAGE_GROUP+k-1] === 1'b0) begin
          held++;
          for (int i = first_node(k); i < first_node(k + 1); i++)
            if (new_nodes[28*i +: 28] !== last_nodes[28*i +: 28])
              moved(STAGE_GROUP + k - 1, $sformatf("node %0d 28'h%h", i - first_node(k), last_nodes[28*i +: 28]),
                    $sformatf("28'h%h", new_nodes[28*i +: 28]));
        end
      for (int w = 0; w < 4; w++)
        if (last_allow[WRAPPER_GROUP+w] === 1'b0) begin
          held++;
          if (new_read_data[48*w +: 48] !== last_read_data[48*w +: 48])
            moved(WRAPPER_GROUP + w, $sformatf("48'h%h", last_read_data[48*w +: 48]),
                  $sformatf("48'h%h", new_read_data[48*w +: 48]));
        end
      if (last_allow[CAPTURE_GROUP] === 1'b0) begin
        held++;
        if ({new_beat_limit, new_beat_data} !== last_capture)
          moved(CAPTURE_GROUP, $sformatf("103'h%h", last_capture), $sformatf("103'h%h", {new_beat_limit, new_beat_data}));
      end
    end

    last_window     = new_window;
    last_kernel     = new_kernel;
    last_difference = new_difference;
    last_history    = new_history;
    last_nodes      = new_nodes;
    last_read_data  = new_read_data;
    last_capture    = {new_beat_limit, new_beat_data};
    last_allow      = edge_opens();
    if (reset_fell) begin
      last_allow = '1;
      excused++;
      reset_fell = 1'b0;
    end
    edge_allow      = last_allow;
    last_edge_time  = $realtime;

    // Markers for the next cycle
    fire_pipe         = {fire_pipe[0], read_fire};
    fire_bank         = {fire_bank[0], proc_bank};
    macro_read_before = macro_enable & ~macro_write;
  end

  // GATED CLOCKS
  // A group whose data did not change can still be clocked: the window and
  // kernel ahead of the differences are gated too, so a difference gate left
  // open loads the value that it holds. Each gated clock of the new side is
  // counted, and at the falling edge of clk_core the pulses of the rising
  // edge before are judged by that edge's markers.
  int unsigned pulses [GROUPS];
  int unsigned judged [GROUPS];

  initial
    for (int g = 0; g < GROUPS; g++) begin
      pulses[g] = 0;
      judged[g] = 0;
    end

  for (genvar g = 0; g < GROUPS; g++) begin : g_pulse
    always @(posedge new_gated_clk[g])
      pulses[g]++;
  end

  always @(negedge clk)
    if (HOLD)
      for (int g = 0; g < GROUPS; g++) begin
        if (edges > 1 && edge_allow[g] === 1'b0) begin
          clocked++;
          if (pulses[g] != judged[g])
            fail("gate", $sformatf("%s clocked at clk_core rising edge %0d, where %s's %s is clear",
                                   group_name(g), edges, REFERENCE, marker_name(g)));
        end
        judged[g] = pulses[g];
      end

endmodule
