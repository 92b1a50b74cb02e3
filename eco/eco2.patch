diff -ruN -x build -x __pycache__ -x .pytest_cache a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -62,14 +62,14 @@
     "plusargs": [
       "+test=workload",
       "+test=random +seed=1",
-      "+test=lengths",
+      "+test=lengths,sad_runs",
       "+test=flat",
       "+test=shift",
       "+test=limit",
       "+test=ctrl_midline,limit_traffic",
       "+test=backpressure",
       "+test=regs,sad_high",
-      "+test=resets,limit_resets",
+      "+test=resets,limit_resets,run_resets",
       "+test=reset_min +seed=3",
       "+test=random +seed=2"
     ]
diff -ruN -x build -x __pycache__ -x .pytest_cache a/model/sad_model.py b/model/sad_model.py
--- a/model/sad_model.py
+++ b/model/sad_model.py
@@ -229,14 +229,28 @@
     return (int(result.last) << 32) | disp_data(result)
 
 
-def sad_high(word, limit=SAD_LIMIT_RESET):
-    """INT_STATUS.sad_high for a disp_data word accepted at the east port."""
+def sad_above(word, limit=SAD_LIMIT_RESET):
+    """Whether the SAD field of a disp_data word is above the limit."""
     return (word & 0xFFFF) > (limit & 0xFFFF)
 
 
-def sad_high_flags(results, limit=SAD_LIMIT_RESET):
-    """The flag of every (disp_data, disp_last) result in output order."""
-    return [sad_high(data, limit) for data, _ in results]
+def sad_high_flags(results, limits=SAD_LIMIT_RESET):
+    """The sad_high event of every (disp_data, disp_last) result in output order.
+
+    limits is one limit for all words or the limit at each word's accepting
+    edge. A word sets the event when it and the word before it in the same
+    line are above their own limits.
+    """
+    if isinstance(limits, int):
+        limits = [limits] * len(results)
+    assert len(limits) == len(results)
+    flags = []
+    previous_high = False
+    for (data, last), limit in zip(results, limits):
+        above = sad_above(data, limit)
+        flags.append(above and previous_high)
+        previous_high = above and not last
+    return flags
 
 
 def displacement(word):
diff -ruN -x build -x __pycache__ -x .pytest_cache a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -147,17 +147,49 @@
     assert model.disp_data(result(prev, minimum, nxt, lag=lag)) == word
 
 
-# SAD LIMIT
+# SAD LIMIT AND RUNS
 
-@pytest.mark.parametrize("sad, limit, flagged", [
+@pytest.mark.parametrize("sad, limit, above", [
     (0, 0, False), (1, 0, True), (0x1234, 0x1233, True), (0x1234, 0x1234, False),
     (0xFFFF, 0xFFFE, True), (0xFFFF, 0xFFFF, False), (0, 0xFFFF, False)])
-def test_sad_high(sad, limit, flagged):
+def test_sad_above(sad, limit, above):
     word = (0xFCD5 << 16) | sad
-    assert model.sad_high(word, limit) == flagged
+    assert model.sad_above(word, limit) == above
+
+
+def words_of(sads, lasts=()):
+    return [((0x0100 << 16) | sad, i in lasts) for i, sad in enumerate(sads)]
+
+
+@pytest.mark.parametrize("sads, lasts, flags", [
+    ([9, 9], (), [False, True]),                                  # run of two
+    ([9, 1, 9, 1, 9], (), [False] * 5),                           # single outliers
+    ([9, 9, 9, 9], (), [False, True, True, True]),                # every further word
+    ([9, 9, 9, 9], (1,), [False, True, False, True]),             # line end inside
+    ([1, 9, 9], (0,), [False, False, True]),
+    ([9, 9, 5, 9, 9], (), [False, True, False, False, True]),     # at the limit
+])
+def test_sad_high_runs(sads, lasts, flags):
+    assert model.sad_high_flags(words_of(sads, lasts), 5) == flags
+
+
+def test_sad_high_first_word_of_line():
+    results = words_of([9, 9, 9, 9, 9], lasts=(0, 1, 2, 3, 4))
+    assert not any(model.sad_high_flags(results, 0))
+
+
+def test_sad_high_limit_per_word():
+    # Each word against the limit at its own accepting edge
+    results = words_of([0x100, 0x200, 0x300])
+    assert model.sad_high_flags(results, [0x0FF, 0x1FF, 0x2FF]) == [False, True, True]
+    assert model.sad_high_flags(results, [0x100, 0x0FF, 0x0FF]) == [False, False, True]
+    assert model.sad_high_flags(results, [0x0FF, 0xFFFF, 0x0FF]) == [False, False, False]
 
 
 def test_sad_high_reset_flags_nothing():
+    results = words_of([0xFFFF] * 8)
+    assert not any(model.sad_high_flags(results))
+    assert model.sad_high_flags(results, 0xFFFE) == [False] + [True] * 7
     for case in gen_cases.CASES:
         words = read_hex(CASES_DIR / case / "results.hex")
         results = [(w & 0xFFFF_FFFF, w >> 32) for w in words]
@@ -167,14 +199,14 @@
 def test_sad_high_flags_follow_limit():
     words = read_hex(CASES_DIR / "random" / "results.hex")
     results = [(w & 0xFFFF_FFFF, w >> 32) for w in words]
-    sads = sorted(data & 0xFFFF for data, _ in results)
-    middle = sads[len(sads) // 2]
-    assert all(model.sad_high_flags(results, 0)[i] == (sads_i > 0)
-               for i, sads_i in enumerate(data & 0xFFFF for data, _ in results))
-    at_middle = model.sad_high_flags(results, middle)
-    below_middle = model.sad_high_flags(results, middle - 1)
-    assert sum(below_middle) == sum(at_middle) + sads.count(middle)
-    assert 0 < sum(at_middle) < len(results)
+    sads = [data & 0xFFFF for data, _ in results]
+    middle = sorted(sads)[len(sads) // 2]
+    for limit in (0, middle - 1, middle):
+        flags = model.sad_high_flags(results, limit)
+        for i, flag in enumerate(flags):
+            run = i > 0 and not results[i - 1][1] and sads[i - 1] > limit and sads[i] > limit
+            assert flag == run
+    assert 0 < sum(model.sad_high_flags(results, middle)) < sum(s > middle for s in sads)
 
 
 def test_res_data_fields():
diff -ruN -x build -x __pycache__ -x .pytest_cache a/rtl/top/ahb_regs.sv b/rtl/top/ahb_regs.sv
--- a/rtl/top/ahb_regs.sv
+++ b/rtl/top/ahb_regs.sv
@@ -39,7 +39,7 @@
   localparam logic [9:0] ADDR_ERRORS     = 10'h008;
   localparam logic [9:0] ADDR_SAD_LIMIT  = 10'h009;
 
-  localparam logic [31:0] ID_VALUE        = 32'h5AD0_0100;
+  localparam logic [31:0] ID_VALUE        = 32'h5AD0_0101;
   localparam logic [6:0]  LIMIT_MAX       = 7'd119;
   localparam logic [7:0]  CTRL_RESET      = {7'd32, 1'b1};
   localparam logic [15:0] LIMIT_RESET     = 16'hFFFF;
diff -ruN -x build -x __pycache__ -x .pytest_cache a/rtl/top/sad_top.sv b/rtl/top/sad_top.sv
--- a/rtl/top/sad_top.sv
+++ b/rtl/top/sad_top.sv
@@ -360,6 +360,10 @@
   logic result_out;
   logic line_out;
   logic sad_high;
+  logic sad_above;      // the word at the port is above the core's limit
+  logic previous_high;  // the word accepted before it in this line was above its limit
+
+  assign sad_above = disp_data[15:0] > core_config[23:8];
 
   always_ff @(posedge clk_core or negedge core_rst_n)
     if (!core_rst_n) begin
@@ -369,9 +373,17 @@
     end else begin
       result_out <= disp_valid && disp_ready;
       line_out   <= disp_valid && disp_ready && disp_last;
-      sad_high   <= disp_valid && disp_ready && disp_data[15:0] > core_config[23:8];
+      sad_high   <= disp_valid && disp_ready && sad_above && previous_high;
     end
 
+  // A run of two words sets sad_high. The last word of a line ends any run,
+  // so the first word of the next line never sets it.
+  always_ff @(posedge clk_core or negedge core_rst_n)
+    if (!core_rst_n)
+      previous_high <= 1'b0;
+    else if (disp_valid && disp_ready)
+      previous_high <= sad_above && !disp_last;
+
   // STATUS MIRROR
   logic [3:0]  mirror_busy;
   logic [3:0]  mirror_error;
diff -ruN -x build -x __pycache__ -x .pytest_cache a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -7,7 +7,7 @@
 cd "$(dirname "$0")/.."
 SEED=${1:-}
 BUILD=build/bench
-PERIOD_NS=7.5
+PERIOD_NS=6.666
 
 OBJ=$BUILD/obj
 INIT=""
diff -ruN -x build -x __pycache__ -x .pytest_cache a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -1,12 +1,12 @@
 +test=workload
 +test=random +seed=1
-+test=lengths
++test=lengths,sad_runs
 +test=flat
 +test=shift
 +test=limit
 +test=ctrl_midline,limit_traffic
 +test=backpressure
 +test=regs,sad_high
-+test=resets,limit_resets
++test=resets,limit_resets,run_resets
 +test=reset_min +seed=3
 +test=random +seed=2
diff -ruN -x build -x __pycache__ -x .pytest_cache a/tb/sad_ref_pkg.sv b/tb/sad_ref_pkg.sv
--- a/tb/sad_ref_pkg.sv
+++ b/tb/sad_ref_pkg.sv
@@ -35,8 +35,8 @@
     return (written > LIMIT_MAX) ? LIMIT_MAX : written;
   endfunction
 
-  // INT_STATUS.sad_high for a word accepted at the east port
-  function automatic bit sad_high_flag(input word_t word, input int limit);
+  // A word's SAD field against the SAD limit in force at its acceptance
+  function automatic bit sad_above(input word_t word, input int limit);
     return int'(word[15:0]) > limit;
   endfunction
 
diff -ruN -x build -x __pycache__ -x .pytest_cache a/tb/sad_tb.sv b/tb/sad_tb.sv
--- a/tb/sad_tb.sv
+++ b/tb/sad_tb.sv
@@ -111,7 +111,7 @@
   localparam logic [11:0] ADDR_RESULTS    = 12'h01C;
   localparam logic [11:0] ADDR_ERRORS     = 12'h020;
   localparam logic [11:0] ADDR_SAD_LIMIT  = 12'h024;
-  localparam logic [31:0] ID_VALUE        = 32'h5AD0_0100;
+  localparam logic [31:0] ID_VALUE        = 32'h5AD0_0101;
   localparam int          LIMIT_RESET     = 32;
   localparam int          SAD_LIMIT_RESET = 16'hFFFF;
 
@@ -433,6 +433,9 @@
   int  ready_credits = -1;  // words still to accept one by one, -1 for ready_percent
   real word_time[$];  // acceptance of every word, and its SAD field
   int  word_sad[$];
+  bit  word_first[$];  // the word before it ended a line, or a core reset came between
+  bit  run_clear = 1'b1;
+  real ready_after = 0.0;  // no word accepted at or before this time
 
   always @(posedge clk_core) begin
     if (rst_core_n !== 1'b1) begin
@@ -452,6 +455,8 @@
         check_word({disp_last, disp_data});
         word_time.push_back($realtime);
         word_sad.push_back(int'(disp_data[15:0]));
+        word_first.push_back(run_clear);
+        run_clear = disp_last;
         if (ready_credits > 0)
           ready_credits--;
       end
@@ -460,7 +465,7 @@
     if (ready_hold_low)
       disp_ready <= 1'b0;
     else if (ready_credits >= 0)
-      disp_ready <= ready_credits > 0;
+      disp_ready <= ready_credits > 0 && $realtime + core_period > ready_after;
     else
       disp_ready <= chance(ready_percent);
   end
@@ -540,6 +545,7 @@
     expect_lines.delete();
     current_line = -1;
     counters_cleared();
+    run_clear = 1'b1;
   end
 
   // IQ BUS
@@ -1871,18 +1877,18 @@
   endfunction
 
   // The port transfer behind the event: the short line's last beat, or the
-  // last word above the SAD limit
+  // last word that ends a run above the SAD limit
   function automatic real event_cause_time(input int event_bit);
     if (event_bit != 2)
       return last_beat_time;
-    for (int i = word_time.size() - 1; i >= 0; i--)
-      if (word_sad[i] > sad_limit)
+    for (int i = word_time.size() - 1; i > 0; i--)
+      if (run_sets(i, sad_limit))
         return word_time[i];
     return 0.0;
   endfunction
 
   task automatic w1c_trial(input int clear_offset, output int event_offset, output logic [31:0] final_value,
-                           input int event_bit = 0);
+                           input int event_bit = 0, input int run_length = 2);
     beat_t beats[];
     longint start_cycle;
     int tag;
@@ -1913,13 +1919,29 @@
       @(posedge clk_ahb);
     #0.1;
     if (event_bit == 2)
-      bump_line(beats);
+      bump_line(run_length, beats);
     else
       random_line(12, 2, 0, 0, beats);
     queue_line(beats);
     irq_first_high = -1;
     irq_watch_from = ahb_cycle;
 
+    // A run of three sets the bit at its second word, which is cleared at
+    // once, and the trial judges the event of the third
+    if (event_bit == 2 && run_length > 2) begin
+      for (int i = 0; i < 400 && irq !== 1'b1; i++)
+        @(posedge clk_ahb);
+      if (irq !== 1'b1)
+        fail("W1C race: no event from the second word of a run of three");
+      #0.1;
+      ahb_write(ADDR_INT_STATUS, 32'h4);
+      for (int i = 0; i < 10 && irq === 1'b1; i++)
+        @(posedge clk_ahb);
+      irq_first_high = -1;
+      irq_watch_from = ahb_cycle;
+      #0.1;
+    end
+
     if (clear_offset >= 0) begin
       while (ahb_cycle < start_cycle + clear_offset) begin
         @(posedge clk_ahb);
@@ -1941,9 +1963,9 @@
     wait_drained("W1C trial");
   endtask
 
-  // With bit 2, a bump line gives one word above a limit of 0, and with it
-  // line_done, so only bit 2 is judged.
-  task automatic test_w1c_race(input int event_bit = 0);
+  // With bit 2, a bump line ends in a run of words above a limit of 0, and
+  // with it line_done, so only bit 2 is judged.
+  task automatic test_w1c_race(input int event_bit = 0, input int run_length = 2);
     int first_edge;
     int edges[$];
     int seen;
@@ -1955,11 +1977,11 @@
     bit covered[int];
     string event_name;
     logic [31:0] value;
-    event_name = (event_bit == 2) ? "sad_high" : "line_error";
+    event_name = (event_bit == 2) ? $sformatf("sad_high of a run of %0d", run_length) : "line_error";
     gap_percent = 0;
     ready_percent = 100;
     spread = mirror_spread();
-    w1c_trial(-1, first_edge, value, event_bit);
+    w1c_trial(-1, first_edge, value, event_bit, run_length);
     if (first_edge < 0 || value[event_bit] !== 1'b1 || (event_bit == 0 && value !== 32'h1)) begin
       fail($sformatf("W1C race: %s not seen (INT_STATUS %08h)", event_name, value));
       return;
@@ -1984,7 +2006,7 @@
         break;
       end
       offset = (trials < 6) ? first_edge - 4 + trials : edges[random_range(0, edges.size() - 1)] + missing - 2;
-      w1c_trial(offset, seen, value, event_bit);
+      w1c_trial(offset, seen, value, event_bit, run_length);
       trials++;
       if (seen < 0) begin
         fail($sformatf("W1C race: %s not seen with the clear issued at %0d", event_name, offset));
@@ -2193,12 +2215,13 @@
 
   // SAD_HIGH MONITOR
   // INT_STATUS.sad_high is sticky, so a read judges every word accepted
-  // since the last clear. A word whose SAD field is above every limit that
-  // can be in force at its acceptance must have set the bit once the mirror
-  // has had 34 clk_ahb cycles, and a bit read as set needs a word above one
-  // of its limits, accepted after the clear or up to 40 cycles before it.
-  // A core reset may lose the events in flight, so only words after its
-  // release must show.
+  // since the last clear. A word sets the event when it and the word before
+  // it in its line are above their limits. Where both are above every limit
+  // that can be in force at their acceptance, the bit must be set once the
+  // mirror has had 34 clk_ahb cycles. A bit read as set needs such a pair
+  // above one of their limits, ending after the clear or up to 40 cycles
+  // before it. A core reset may lose the events in flight, so only words
+  // after its release must show.
   localparam real FLAG_LATENCY = 34 * AHB_PERIOD;
   localparam real FLAG_WINDOW  = 40 * AHB_PERIOD;
 
@@ -2223,6 +2246,24 @@
     return sad > limit;
   endfunction
 
+  // Word i and the word before it in its line, both above one limit
+  function automatic bit run_sets(input int i, input int limit);
+    return i > 0 && !word_first[i] && above(word_sad[i], limit) && above(word_sad[i - 1], limit);
+  endfunction
+
+  // Whether word i is above every limit (all) or some limit (any) that can
+  // be in force at its acceptance
+  task automatic word_above(input int i, output bit all, output bit any);
+    int values[$];
+    sad_limit_candidates(word_time[i], values);
+    all = 1'b1;
+    any = 1'b0;
+    foreach (values[v]) begin
+      all &= above(word_sad[i], values[v]);
+      any |= above(word_sad[i], values[v]);
+    end
+  endtask
+
   task automatic check_flag(input logic observed, input real read_time, input string what);
     bit must;
     bit may;
@@ -2231,20 +2272,17 @@
     must = 1'b0;
     may = 1'b0;
     must_word = -1;
-    for (int i = word_time.size() - 1; i >= 0 && word_time[i] > flag_may_from; i--) begin
+    for (int i = word_time.size() - 1; i > 0 && word_time[i] > flag_may_from; i--) begin
       bit all;
       bit any;
-      if (word_time[i] >= read_time)
+      bit previous_all;
+      bit previous_any;
+      if (word_time[i] >= read_time || word_first[i])
         continue;
-      sad_limit_candidates(word_time[i], values);
-      all = 1'b1;
-      any = 1'b0;
-      foreach (values[v]) begin
-        all &= above(word_sad[i], values[v]);
-        any |= above(word_sad[i], values[v]);
-      end
-      may |= any;
-      if (all && word_time[i] > flag_clear_time && word_time[i] > core_release_time &&
+      word_above(i, all, any);
+      word_above(i - 1, previous_all, previous_any);
+      may |= any && previous_any;
+      if (all && previous_all && word_time[i] > flag_clear_time && word_time[i - 1] > core_release_time &&
           word_time[i] + FLAG_LATENCY <= read_time) begin
         must = 1'b1;
         must_word = i;
@@ -2254,11 +2292,12 @@
     flag_reads_set += observed;
     flag_reads_bound += must;
     if (observed === 1'b1 && !may)
-      fail($sformatf("%s: INT_STATUS.sad_high set with no word above its limit since the clear", what));
+      fail($sformatf("%s: INT_STATUS.sad_high set with no run above the limit since the clear", what));
     if (observed !== 1'b1 && must) begin
       sad_limit_candidates(word_time[must_word], values);
-      fail($sformatf("%s: INT_STATUS.sad_high %b, but word %0d (SAD %04h at %0.1f ns) is above limit %04h",
-                     what, observed, must_word, word_sad[must_word], word_time[must_word], values[0]));
+      fail($sformatf("%s: INT_STATUS.sad_high %b, but words %0d and %0d (SAD %04h, %04h at %0.1f ns) are above %04h",
+                     what, observed, must_word - 1, must_word, word_sad[must_word - 1], word_sad[must_word],
+                     word_time[must_word], values[0]));
     end
   endtask
 
@@ -2316,16 +2355,16 @@
       end
   endfunction
 
-  // 32 beats, flat but for the last 16 tracking samples, so that only the
-  // last of its five words has a SAD above 0 (160)
-  function automatic void bump_line(output beat_t beats[]);
+  // 32 beats, flat but for the last 16 x count tracking samples, so that
+  // only the last count of its five words have a SAD above 0 (160, 320, 480)
+  function automatic void bump_line(input int count, output beat_t beats[]);
     level_line(32, 0, beats);
-    for (int b = 28; b < 32; b++)
+    for (int b = 32 - 4 * count; b < 32; b++)
       for (int i = 0; i < 4; i++)
         beats[b][48 + 12*i +: 12] = 12'(-990);
   endfunction
 
-  // SAD classes of the traffic runs: 192, 4000 and FFFF (hex)
+  // SAD classes of the traffic runs: C0, 4000 and FFFF (hex)
   localparam int LEVEL_OFFSETS[3] = '{3, 256, 1100};
 
   task automatic queue_level_lines(input int count, input int beats_count, input int lowest_class = 0);
@@ -2369,6 +2408,8 @@
     logic [31:0] value;
     logic [2:0] status;
     int flagged;
+    int above_count;
+    bit previous_above;
     beat_t beats[];
 
     // Lines of every texture: unrelated noise (SADs at FFFF), smooth and
@@ -2404,11 +2445,17 @@
       send_queue.push_back(ids[n]);
 
     flagged = 0;
+    above_count = 0;
+    previous_above = 1'b0;
     foreach (expected[w]) begin
+      bit word_is_above;
       accept_one_word(what);
       ahb_cycles(36);
       ahb_read(ADDR_INT_STATUS, value);
-      status = {sad_high_flag(expected[w], limit), expected[w][32], 1'b0};
+      word_is_above = sad_above(expected[w], limit);
+      status = {word_is_above && previous_above, expected[w][32], 1'b0};
+      previous_above = word_is_above && !expected[w][32];
+      above_count += word_is_above;
       flagged += status[2];
       if (value !== 32'(status))
         fail($sformatf("%s: word %0d (SAD %04h) gave INT_STATUS %08h, expected %08h at limit %04h", what, w,
@@ -2427,8 +2474,9 @@
     end
     ready_credits = -1;
     wait_drained(what);
-    $display("%s: limit %04h, %0d of %0d words flagged, INT_ENABLE %03b", what, limit, flagged, expected.size(), enable);
-    if (rule != GIVEN_LIMIT && (flagged == 0 || flagged == expected.size()))
+    $display("%s: limit %04h, %0d of %0d words above it, %0d set sad_high, INT_ENABLE %03b", what, limit, above_count,
+             expected.size(), flagged, enable);
+    if (rule != GIVEN_LIMIT && (above_count == 0 || above_count == expected.size()))
       fail($sformatf("%s: the limit does not split the words", what));
   endtask
 
@@ -2472,8 +2520,8 @@
 
   // LIMIT WRITES IN TRAFFIC
   // The stream is always valid and the sink always ready. Lines of one SAD
-  // class each (192, 4000 and FFFF) make the flag tell the two limits apart,
-  // and a core copy with any other value below 192 or at FFFF would show too.
+  // class each (C0, 4000 and FFFF) make the flag tell the two limits apart,
+  // and a core copy with any other value below C0 or at FFFF would show too.
   localparam int TRAFFIC_LIMITS[2] = '{16'h00FF, 16'hFF00};
 
   task automatic test_limit_traffic();
@@ -2601,7 +2649,8 @@
       check_separates(center, (center == 6) ? 14 : 6, what);
       any_flag = 1'b0;
       foreach (words[i])
-        any_flag |= sad_high_flag(words[i], limit);
+        if (i > 0)
+          any_flag |= sad_above(words[i - 1], limit) && sad_above(words[i], limit);
       wait_drained(what);
       ahb_cycles(40);
       ahb_read(ADDR_INT_STATUS, value);
@@ -2706,7 +2755,8 @@
     flag_window("after a write in the first cycle, drained");
 
     // rst_core_n alone. Every line is above 00FF and none above FFFF, so the
-    // first word after the reset shows which limit the core holds.
+    // second word after the reset shows which limit the core holds. The
+    // first starts a run and sets nothing.
     write_sad_limit(16'h00FF);
     ahb_write(ADDR_INT_ENABLE, 32'h4);
     queue_level_lines(16, 64, 1);
@@ -2735,8 +2785,12 @@
     check_read(ADDR_INT_STATUS, 32'h0, "rst_core_n: INT_STATUS before the first word");
     accept_one_word("rst_core_n");
     ahb_cycles(36);
-    check_read(ADDR_INT_STATUS, 32'h4, "rst_core_n: first word after the reset (SAD 4000) at limit 00FF");
-    check_irq(1'b1, "rst_core_n: first word after the reset");
+    check_read(ADDR_INT_STATUS, 32'h0, "rst_core_n: first word after the reset at limit 00FF");
+    check_irq(1'b0, "rst_core_n: first word after the reset");
+    accept_one_word("rst_core_n");
+    ahb_cycles(36);
+    check_read(ADDR_INT_STATUS, 32'h4, "rst_core_n: second word after the reset at limit 00FF");
+    check_irq(1'b1, "rst_core_n: second word after the reset");
     ahb_write(ADDR_INT_STATUS, 32'h4);
     flag_cleared($realtime);
     ready_credits = -1;
@@ -2774,6 +2828,306 @@
     $display("limit_resets: %0d INT_STATUS reads, %0d bound to sad_high by a word", flag_reads, flag_reads_bound);
   endtask
 
+  // SAD RUNS
+  // A script takes the words of its lines one at a time, with disp_ready low
+  // around each, so that every word meets idle cycles on both sides. Each
+  // code gives the limit that the word is taken under, written and in force
+  // before it: A one below its SAD, T at its SAD, F FFFF, P one below the
+  // SAD of the word before, K the limit as it stands. The event that each
+  // word must set is written beside the codes, and the bench's own rule
+  // must agree with it.
+  word_t script_words[$];
+  bit    script_previous_above = 1'b0;
+  int    script_previous_sad = 0;
+  int    script_steps = 0;
+  int    script_events = 0;
+
+  // A flat reference, with the tracking line raised by base + k over block
+  // k of 16 samples (rising) or over the k-th block from the end (falling),
+  // so that the SADs step by 64 from word to word
+  function automatic void stair_line(input int beats_count, input int base, input bit rising, output beat_t beats[]);
+    int step;
+    beats = new[beats_count];
+    foreach (beats[b]) begin
+      step = rising ? b / 4 : (beats_count - 1 - b) / 4;
+      for (int i = 0; i < 4; i++) begin
+        beats[b][12*i +: 12]      = 12'(-1000);
+        beats[b][48 + 12*i +: 12] = 12'(-1000 + base + step);
+      end
+    end
+  endfunction
+
+  task automatic queue_script_line(input beat_t beats[]);
+    word_t words[$];
+    int id;
+    id = add_line(beats, -1, -1);
+    model_words(id, ctrl_limit, words);
+    foreach (words[i])
+      script_words.push_back(words[i]);
+    send_queue.push_back(id);
+  endtask
+
+  // Judges the word just taken under the given limit, then clears INT_STATUS
+  task automatic judge_word(input word_t word, input int limit, input bit expected, input string what);
+    bit is_above;
+    bit reference;
+    logic [31:0] value;
+    is_above = sad_above(word, limit);
+    reference = is_above && script_previous_above && !word_first[word_first.size() - 1];
+    script_previous_above = is_above && !word[32];
+    script_previous_sad = int'(word[15:0]);
+    script_steps++;
+    script_events += expected;
+    if (reference != expected)
+      fail($sformatf("%s: the script expects %b, the bench's rule gives %b", what, expected, reference));
+    ahb_cycles(36);
+    ahb_read(ADDR_INT_STATUS, value);
+    if (value !== {29'd0, expected, word[32], 1'b0})
+      fail($sformatf("%s: word %s at limit %04h gave INT_STATUS %08h, sad_high expected %b", what, hex33(word),
+                     limit, value, expected));
+    if (irq !== expected)
+      fail($sformatf("%s: irq %b with INT_ENABLE 4", what, irq));
+    ahb_write(ADDR_INT_STATUS, 32'h7);
+    check_read(ADDR_INT_STATUS, 32'h0, {what, ": W1C"});
+  endtask
+
+  task automatic script_step(input byte code, input bit expected, input string what);
+    word_t word;
+    int limit;
+    if (script_words.size() == 0) begin
+      fail({what, ": script longer than its lines"});
+      return;
+    end
+    word = script_words.pop_front();
+    case (code)
+      "A":     limit = int'(word[15:0]) - 1;
+      "T":     limit = int'(word[15:0]);
+      "F":     limit = SAD_LIMIT_RESET;
+      "P":     limit = script_previous_sad - 1;
+      default: limit = sad_limit;
+    endcase
+    if (limit != sad_limit)
+      write_sad_limit(limit);
+    accept_one_word(what);
+    judge_word(word, limit, expected, what);
+  endtask
+
+  task automatic run_script(input string codes, input string events, input string what);
+    for (int k = 0; k < codes.len(); k++)
+      script_step(codes[k], events[k] == "1", $sformatf("%s, word %0d", what, k));
+  endtask
+
+  // Drains the rest of the script's lines at full rate
+  task automatic script_drain(input string what);
+    ready_credits = -1;
+    wait_drained(what);
+    script_words.delete();
+    ready_credits = 0;
+    ahb_cycles(40);
+    ahb_write(ADDR_INT_STATUS, 32'h7);
+  endtask
+
+  // Words held at the port until the lines are processed, then taken back
+  // to back. One INT_STATUS read judges them together.
+  task automatic run_batch(input int limit, input bit expected, input string what);
+    int first;
+    logic [31:0] value;
+    first = word_time.size();
+    write_sad_limit(limit);
+    ahb_write(ADDR_INT_STATUS, 32'h7);
+    flag_cleared($realtime);
+    core_cycles(1500);
+    ready_credits = -1;
+    wait_drained(what);
+    ready_credits = 0;
+    for (int i = first + 1; i < word_time.size(); i++)
+      if (word_time[i] - word_time[i - 1] > 1.5 * core_period)
+        fail($sformatf("%s: words %0d and %0d of the batch not back to back", what, i - first - 1, i - first));
+    ahb_cycles(36);
+    ahb_read(ADDR_INT_STATUS, value);
+    $display("%s: %0d words back to back at limit %04h, INT_STATUS %08h", what, word_time.size() - first, limit,
+             value);
+    check_flag(value[2], $realtime - AHB_PERIOD, what);
+    if (value[2] !== expected)
+      fail($sformatf("%s: INT_STATUS %08h after %0d words back to back at limit %04h, sad_high expected %b", what,
+                     value, word_time.size() - first, limit, expected));
+    ahb_write(ADDR_INT_STATUS, 32'h7);
+  endtask
+
+  task automatic test_sad_runs();
+    beat_t beats[];
+    gap_percent = 0;
+    ready_percent = 100;
+    max_outstanding = 0;
+    ready_credits = 0;
+    ahb_write(ADDR_INT_ENABLE, 32'h4);
+    ahb_write(ADDR_INT_STATUS, 32'h7);
+    script_previous_above = 1'b0;
+
+    // Lines of five words, SADs 160 to 416 rising by 64 (hex A0 to 1A0)
+    for (int n = 0; n < 4; n++) begin
+      stair_line(32, 1, 1'b1, beats);
+      queue_script_line(beats);
+    end
+    run_script("AFATA", "00000", "single words above the limit");
+    run_script("AAAAA", "01111", "run across a line's end, then one of five with a new limit each word");
+    run_script("ATPAF", "00010", "word before a new limit judged by its own");
+    run_script("AKKKK", "01111", "run of five under one limit");
+
+    // SAD FFFF at the reset limit and one below it
+    for (int n = 0; n < 2; n++) begin
+      level_line(32, 1100, beats);
+      queue_script_line(beats);
+    end
+    run_script("FKKKK", "00000", "SAD FFFF at limit FFFF");
+    run_script("AKKKK", "01111", "SAD FFFF at limit FFFE");
+
+    // Falling SADs, 352 down to 96, rising ones from 160 in a line of nine
+    // words, and falling ones from 416 after it
+    stair_line(32, 0, 1'b0, beats);
+    queue_script_line(beats);
+    stair_line(48, 1, 1'b1, beats);
+    queue_script_line(beats);
+    stair_line(32, 1, 1'b0, beats);
+    queue_script_line(beats);
+    run_script("FFFKK", "00000", "falling SADs at limit FFFF");
+    run_script("FFFAKKKKA", "000011111", "run that starts when the limit falls below the SADs");
+    run_script("AAATA", "01100", "run across the end of a long line");
+    if (script_words.size() != 0)
+      fail("sad_runs: words left over from the scripts");
+    $display("sad_runs: %0d words taken one at a time, %0d of them set sad_high", script_steps, script_events);
+
+    // Back to back: a rising line then a falling one, SADs 224 to 480 and
+    // back (hex E0 to 1E0). Above 1BF only the last word of the first line
+    // and the first of the second are above, across the line's end. Above
+    // 19F both lines hold a run.
+    stair_line(32, 2, 1'b1, beats);
+    queue_line(beats);
+    stair_line(32, 2, 1'b0, beats);
+    queue_line(beats);
+    run_batch(16'h01BF, 1'b0, "batch with a run across a line's end");
+    stair_line(32, 2, 1'b1, beats);
+    queue_line(beats);
+    stair_line(32, 2, 1'b0, beats);
+    queue_line(beats);
+    run_batch(16'h019F, 1'b1, "batch with runs of two");
+    level_line(32, 3, beats);
+    queue_line(beats);
+    run_batch(16'h00C0, 1'b0, "batch at its SAD, C0");
+    level_line(32, 3, beats);
+    queue_line(beats);
+    run_batch(16'h00BF, 1'b1, "batch above the limit BF");
+
+    ready_credits = -1;
+    write_sad_limit(SAD_LIMIT_RESET);
+    check_counters("sad_runs");
+
+    test_w1c_race(2, 3);
+  endtask
+
+  // RUNS ACROSS A RESET OF ONE DOMAIN
+  // A run of words above the firmware's limit is under way and the next
+  // word waits at the port when the reset comes. The core keeps its memory
+  // through rst_ahb_n, and the waiting word is taken in the first clk_core
+  // cycle after the release, still under the firmware's limit. rst_core_n
+  // clears the memory and the port, and disp_ready is held high from the
+  // reset on. Accesses go out in the first clk_ahb cycle after either
+  // release.
+  task automatic test_run_resets();
+    beat_t beats[];
+    word_t word;
+    int tags[$];
+    real done_time;
+    real release_time;
+    longint release_cycle;
+
+    gap_percent = 0;
+    ready_percent = 100;
+    max_outstanding = 0;
+    ready_credits = 0;
+    ahb_write(ADDR_INT_ENABLE, 32'h4);
+    write_sad_limit(16'h00FF);
+    ahb_write(ADDR_INT_STATUS, 32'h7);
+    script_previous_above = 1'b0;
+
+    // rst_ahb_n alone
+    for (int n = 0; n < 2; n++) begin
+      level_line(48, 256, beats);
+      queue_script_line(beats);
+    end
+    run_script("KK", "01", "before rst_ahb_n");
+    core_cycles(100);
+    assert_ahb_reset();
+    ahb_cycles(2);
+    #0.1;
+    release_cycle = ahb_cycle + 3;
+    tags.delete();
+    tags.push_back(bus_push(1'b0, ADDR_ID, 32'h0, 3'b010));
+    tags.push_back(bus_push(1'b0, ADDR_SAD_LIMIT, 32'h0, 3'b010));
+    tags.push_back(bus_push(1'b0, ADDR_INT_STATUS, 32'h0, 3'b010));
+    tags.push_back(bus_push(1'b1, ADDR_INT_ENABLE, 32'h4, 3'b010));
+    release_time = ahb_rise_time + 4 * AHB_PERIOD;
+    ready_after = release_time;
+    ready_credits = 1;
+    release_ahb_reset(4, 1'b0);
+    bus_wait(tags[3]);
+    ready_after = 0.0;
+    if (bus_issue_cycle[tags[0]] != release_cycle)
+      fail("rst_ahb_n in a run: first read not issued in the first cycle after it");
+    if (bus_read_data[tags[0]] !== ID_VALUE || bus_read_data[tags[1]] !== SAD_LIMIT_RESET ||
+        bus_read_data[tags[2]] !== 32'h0)
+      fail($sformatf("rst_ahb_n in a run: first reads gave ID %08h, SAD_LIMIT %08h, INT_STATUS %08h",
+                     bus_read_data[tags[0]], bus_read_data[tags[1]], bus_read_data[tags[2]]));
+    word = script_words.pop_front();
+    if (ready_credits != 0 || word_time[word_time.size() - 1] <= release_time ||
+        word_time[word_time.size() - 1] > release_time + core_period + 0.01)
+      fail("rst_ahb_n in a run: waiting word not taken in the first clk_core cycle after the release");
+    judge_word(word, 16'h00FF, 1'b1, "rst_ahb_n in a run, first word after it");
+    wait_config(done_time, "rst_ahb_n in a run");
+    close_config(ahb_reset_entry, done_time);
+    close_limit(ahb_limit_entry, done_time - AHB_PERIOD);
+    run_script("KAK", "001", "after rst_ahb_n, the reset limit then 00FF");
+    script_drain("rst_ahb_n in a run");
+
+    // rst_core_n alone
+    for (int n = 0; n < 2; n++) begin
+      level_line(48, 256, beats);
+      queue_script_line(beats);
+    end
+    run_script("KK", "01", "before rst_core_n");
+    core_cycles(100);
+    fork
+      pulse_core_reset(8);
+      begin
+        @(negedge rst_core_n);
+        ready_credits = 1;
+      end
+    join
+    release_cycle = ahb_cycle;
+    tags.delete();
+    tags.push_back(bus_push(1'b0, ADDR_SAD_LIMIT, 32'h0, 3'b010));
+    tags.push_back(bus_push(1'b0, ADDR_INT_STATUS, 32'h0, 3'b010));
+    tags.push_back(bus_push(1'b0, ADDR_ID, 32'h0, 3'b010));
+    send_queue.delete();
+    script_words.delete();
+    for (int n = 0; n < 2; n++) begin
+      level_line(48, 256, beats);
+      queue_script_line(beats);
+    end
+    bus_wait(tags[2]);
+    if (bus_issue_cycle[tags[0]] != release_cycle || bus_read_data[tags[0]] !== 32'(sad_limit) ||
+        bus_read_data[tags[1]] !== 32'h0 || bus_read_data[tags[2]] !== ID_VALUE)
+      fail($sformatf("rst_core_n in a run: first reads gave SAD_LIMIT %08h, INT_STATUS %08h, ID %08h",
+                     bus_read_data[tags[0]], bus_read_data[tags[1]], bus_read_data[tags[2]]));
+    if (disp_ready !== 1'b1)
+      fail("rst_core_n in a run: disp_ready low after the release");
+    run_script("KK", "01", "after rst_core_n");
+    script_drain("rst_core_n in a run");
+    check_counters("run_resets");
+    $display("run_resets: %0d words judged one at a time across rst_ahb_n and rst_core_n", script_steps);
+    ready_credits = -1;
+  endtask
+
   task automatic run_test(input string test_name);
     case (test_name)
       "workload":     test_workload();
@@ -2796,6 +3150,8 @@
                         test_limit_config();
                       end
       "limit_resets": test_limit_resets();
+      "sad_runs":     test_sad_runs();
+      "run_resets":   test_run_resets();
       default:        fail({"unknown test ", test_name});
     endcase
   endtask
diff -ruN -x build -x __pycache__ -x .pytest_cache a/tb/top_units/tb_ahb.sv b/tb/top_units/tb_ahb.sv
--- a/tb/top_units/tb_ahb.sv
+++ b/tb/top_units/tb_ahb.sv
@@ -113,7 +113,7 @@
     logic pending_view;
     pending_view = pending_before || config_waiting || !config_core_valid;
     case (address[11:2])
-      10'h000: return 32'h5AD0_0100;
+      10'h000: return 32'h5AD0_0101;
       10'h001: return {17'd0, model_limit, 7'd0, model_enable};
       10'h002: return {23'd0, pending_view, mirror_error, mirror_busy};
       10'h003: return {29'd0, model_int_status};
diff -ruN -x build -x __pycache__ -x .pytest_cache a/tb/xreset/xreset_tb.sv b/tb/xreset/xreset_tb.sv
--- a/tb/xreset/xreset_tb.sv
+++ b/tb/xreset/xreset_tb.sv
@@ -2,7 +2,7 @@
 `timescale 1ns/1ps
 module xreset_tb;
 
-  localparam realtime NOMINAL_CORE_PERIOD = 7.5ns;  // without +period_ns
+  localparam realtime NOMINAL_CORE_PERIOD = 6.666ns;  // without +period_ns
   localparam realtime AHB_PERIOD = 10ns;
   localparam int RESET_CYCLES = 4;
   localparam int IDLE_CYCLES = 400;
@@ -252,7 +252,7 @@
     read_register(12'h008, status);
     read_register(12'h024, sad_limit);
     $display("ID %h, STATUS %h, SAD_LIMIT %h, %0d result words", id, status, sad_limit, results);
-    if ($isunknown(id) || $isunknown(status) || id !== 32'h5AD0_0100 || sad_limit !== 32'h0000_FFFF) begin
+    if ($isunknown(id) || $isunknown(status) || id !== 32'h5AD0_0101 || sad_limit !== 32'h0000_FFFF) begin
       $display("register reads unknown or wrong");
       unknowns++;
     end
