diff -ruN -x build -x __pycache__ -x .pytest_cache a/rtl/common/sram_256x48.sv b/rtl/common/sram_256x48.sv
--- a/rtl/common/sram_256x48.sv
+++ b/rtl/common/sram_256x48.sv
@@ -1,6 +1,7 @@
 // Single-port 256x48 SRAM with its read data registered at the macro pins.
 module sram_256x48 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -31,8 +32,22 @@
   );
 
   // Output register, no logic ahead of it: the macro's clock-to-output
-  // leaves about 1.5 ns of the cycle.
+  // leaves about 1.5 ns of the cycle. It loads only on the edge after a
+  // read, so its gate sits on the clock and not in the data path.
+  logic read_done;
+  logic register_clk;
+
   always_ff @(posedge clk)
+    read_done <= enable && !write;
+
+  clock_gate u_cg_register (
+    .clk         (clk),
+    .enable      (read_done),
+    .test_enable (test_enable),
+    .gated_clk   (register_clk)
+  );
+
+  always_ff @(posedge register_clk)
     read_data <= macro_dout;
 
 endmodule
diff -ruN -x build -x __pycache__ -x .pytest_cache a/rtl/lane/lag_unit.sv b/rtl/lane/lag_unit.sv
--- a/rtl/lane/lag_unit.sv
+++ b/rtl/lane/lag_unit.sv
@@ -4,19 +4,35 @@
   input  logic        test_enable,
   input  logic [47:0] reference,     // four window samples at this lag
   input  logic [47:0] tracking,      // four kernel samples
+  input  logic        load_next,     // differences load in the next cycle
   input  logic        accumulate,
   input  logic        clear_next,    // clear ahead of a depth's first sum
   output logic [17:0] sad
 );
 
   // ABSOLUTE DIFFERENCES
+  // The differences load only in the cycle before the accumulator takes
+  // them. The unit keeps its own copy of the marker, so that the gate's
+  // enable stays local.
   logic [11:0] difference [0:3];
+  logic        difference_load;
+  logic        difference_clk;
+
+  always_ff @(posedge clk)
+    difference_load <= load_next;
+
+  clock_gate u_cg_difference (
+    .clk         (clk),
+    .enable      (difference_load),
+    .test_enable (test_enable),
+    .gated_clk   (difference_clk)
+  );
 
   for (genvar k = 0; k < 4; k++) begin : g_sample
     logic signed [12:0] delta;
     assign delta = $signed({tracking[12*k+11], tracking[12*k +: 12]}) - $signed({reference[12*k+11], reference[12*k +: 12]});
 
-    always_ff @(posedge clk)
+    always_ff @(posedge difference_clk)
       difference[k] <= delta[12] ? 12'(-delta) : delta[11:0];
   end
 
diff -ruN -x build -x __pycache__ -x .pytest_cache a/rtl/lane/lane_compare.sv b/rtl/lane/lane_compare.sv
--- a/rtl/lane/lane_compare.sv
+++ b/rtl/lane/lane_compare.sv
@@ -3,6 +3,8 @@
   parameter int LAGS = 16
 ) (
   input  logic               clk,
+  input  logic               test_enable,
+  input  logic [3:0]         stage_load, // stage k takes its inputs when bit k-1 is set
   input  logic [LAGS*18-1:0] sad,
   input  logic [LAGS*5-1:0]  rank,       // distance of each lag from the center lag
   output logic [17:0]        min_sad,
@@ -45,6 +47,15 @@
     localparam int COUNT  = nodes_at(stage);
     localparam int INPUTS = nodes_at(stage - 1);
 
+    logic stage_clk;
+
+    clock_gate u_cg_stage (
+      .clk         (clk),
+      .enable      (stage_load[stage-1]),
+      .test_enable (test_enable),
+      .gated_clk   (stage_clk)
+    );
+
     for (genvar i = 0; i < COUNT; i++) begin : g_node
       localparam int FIRST = 4 * i;
       localparam int WIDTH = (INPUTS - FIRST < 4) ? INPUTS - FIRST : 4;
@@ -79,7 +90,7 @@
         end
       end
 
-      always_ff @(posedge clk) begin
+      always_ff @(posedge stage_clk) begin
         node_key[stage][i]   <= pick_key;
         node_index[stage][i] <= pick_index;
       end
diff -ruN -x build -x __pycache__ -x .pytest_cache a/rtl/lane/sad_lane.sv b/rtl/lane/sad_lane.sv
--- a/rtl/lane/sad_lane.sv
+++ b/rtl/lane/sad_lane.sv
@@ -36,7 +36,9 @@
   // LOAD PORT CAPTURE
   // The capture registers hold still while a beat waits for a free bank. At
   // most one beat can arrive after ld_ready falls, because ld_ready is a
-  // register and is decided before the last beat of a line is seen.
+  // register and is decided before the last beat of a line is seen. The
+  // data registers load only with a beat, since a bank takes them only
+  // while beat_valid is set.
   logic        beat_valid;
   logic        beat_last;
   logic        beat_offered;     // ld_ready as the top saw it with this beat
@@ -47,7 +49,7 @@
 
   clock_gate u_cg_capture (
     .clk         (clk_core),
-    .enable      (!stall),
+    .enable      (!stall && ld_valid),
     .test_enable (scan_en),
     .gated_clk   (capture_clk)
   );
@@ -248,16 +250,19 @@
   // Read pipeline markers
   logic [3:0] kernel_pipe;
   logic [1:0] first_pipe;
+  logic [1:0] reference_pipe;    // a reference word at the wrapper's output
 
   always_ff @(posedge clk_core or negedge rst_core_n)
     if (!rst_core_n) begin
-      kernel_pipe <= '0;
-      first_pipe  <= '0;
-      last_pipe   <= '0;
+      kernel_pipe    <= '0;
+      first_pipe     <= '0;
+      last_pipe      <= '0;
+      reference_pipe <= '0;
     end else begin
-      kernel_pipe <= {kernel_pipe[2:0], track_fire};
-      first_pipe  <= {first_pipe[0], read_fire && read_count == 5'(HISTORY - 1)};
-      last_pipe   <= {last_pipe[UPDATE_STAGE-1:0], last_read};
+      kernel_pipe    <= {kernel_pipe[2:0], track_fire};
+      first_pipe     <= {first_pipe[0], read_fire && read_count == 5'(HISTORY - 1)};
+      last_pipe      <= {last_pipe[UPDATE_STAGE-1:0], last_read};
+      reference_pipe <= {reference_pipe[0], read_fire};
     end
 
   // LINE REGISTERS
@@ -456,27 +461,32 @@
     assign tracking_read_enable  = track_fire && proc_bank == 1'(b);
 
     sram_256x48 u_reference (
-      .clk        (clk_core),
-      .enable     (write || reference_read_enable),
-      .write      (write),
-      .address    (write ? load_count : reference_address),
-      .write_data (beat_data[47:0]),
-      .read_data  (reference_read[b])
+      .clk         (clk_core),
+      .test_enable (scan_en),
+      .enable      (write || reference_read_enable),
+      .write       (write),
+      .address     (write ? load_count : reference_address),
+      .write_data  (beat_data[47:0]),
+      .read_data   (reference_read[b])
     );
 
     sram_256x48 u_tracking (
-      .clk        (clk_core),
-      .enable     (write || tracking_read_enable),
-      .write      (write),
-      .address    (write ? load_count : tracking_address),
-      .write_data (beat_data[95:48]),
-      .read_data  (tracking_read[b])
+      .clk         (clk_core),
+      .test_enable (scan_en),
+      .enable      (write || tracking_read_enable),
+      .write       (write),
+      .address     (write ? load_count : tracking_address),
+      .write_data  (beat_data[95:48]),
+      .read_data   (tracking_read[b])
     );
   end
 
   // WINDOW REGISTER
   // Holds the reference samples from ws + 4i on, so that lag j reads its
-  // four samples at offset j. The word history shifts every cycle.
+  // four samples at offset j. The word history shifts with each word that
+  // a read brings, and the window and kernel load only in the cycle before
+  // the differences take them. A depth's reads run back to back, so every
+  // kernel cycle sees the same words as with free-running registers.
   logic [47:0]          reference_word;
   logic [47:0]          word_history [0:HISTORY-2];
   logic [48*HISTORY-1:0] span;
@@ -491,13 +501,42 @@
       span[48*k +: 48] = word_history[k];
   end
 
-  always_ff @(posedge clk_core) begin
+  logic history_clk;
+  logic window_clk;
+  logic kernel_clk;
+
+  clock_gate u_cg_history (
+    .clk         (clk_core),
+    .enable      (reference_pipe[1]),
+    .test_enable (scan_en),
+    .gated_clk   (history_clk)
+  );
+
+  clock_gate u_cg_window (
+    .clk         (clk_core),
+    .enable      (kernel_pipe[1]),
+    .test_enable (scan_en),
+    .gated_clk   (window_clk)
+  );
+
+  clock_gate u_cg_kernel (
+    .clk         (clk_core),
+    .enable      (kernel_pipe[1]),
+    .test_enable (scan_en),
+    .gated_clk   (kernel_clk)
+  );
+
+  always_ff @(posedge history_clk) begin
     for (int k = 0; k < HISTORY - 2; k++)
       word_history[k] <= word_history[k+1];
     word_history[HISTORY-2] <= reference_word;
+  end
+
+  always_ff @(posedge window_clk)
     window <= WINDOW_BITS'(span >> (12 * window_start[1:0]));
+
+  always_ff @(posedge kernel_clk)
     kernel <= proc_bank ? tracking_read[1] : tracking_read[0];
-  end
 
   // LAG ARRAY
   logic [LANE_LAGS*18-1:0] lag_sad;
@@ -508,6 +547,7 @@
       .test_enable (scan_en),
       .reference   (window[12*j +: 48]),
       .tracking    (kernel),
+      .load_next   (kernel_pipe[1]),
       .accumulate  (kernel_pipe[3]),
       .clear_next  (first_pipe[1]),
       .sad         (lag_sad[18*j +: 18])
@@ -515,17 +555,24 @@
   end
 
   // COMPARE TREE
+  // Stage k takes the final SADs in the cycle of last_pipe[3 + k], on their
+  // way to the update, which alone reads the tree's outputs.
   logic [17:0] min_sad;
   logic [4:0]  min_index;
+  logic [3:0]  stage_load;
+
+  assign stage_load = 4'(last_pipe[UPDATE_STAGE-1:4]);
 
   lane_compare #(
     .LAGS (LANE_LAGS)
   ) u_compare (
-    .clk       (clk_core),
-    .sad       (lag_sad),
-    .rank      (lag_rank),
-    .min_sad   (min_sad),
-    .min_index (min_index)
+    .clk         (clk_core),
+    .test_enable (scan_en),
+    .stage_load  (stage_load),
+    .sad         (lag_sad),
+    .rank        (lag_rank),
+    .min_sad     (min_sad),
+    .min_index   (min_index)
   );
 
   // NEXT CENTER
