diff -ruN a/rtl/top/sad_top.sv b/rtl/top/sad_top.sv
--- a/rtl/top/sad_top.sv
+++ b/rtl/top/sad_top.sv
@@ -96,6 +96,7 @@
   logic [96:0] load_beat;
   logic        line_given;
   logic        line_error;
+  logic        line_enable;
 
   rf_ingress u_ingress (
     .clk         (clk_core),
@@ -106,7 +107,7 @@
     .rf_data     (rf_data),
     .rf_last     (rf_last),
     .cfg_valid   (core_config_valid),
-    .cfg_enable  (core_config[0]),
+    .cfg_enable  (line_enable),
     .lane_valid  (load_valid),
     .lane_ready  (load_ready),
     .lane_beat   (load_beat),
@@ -114,6 +115,35 @@
     .line_error  (line_error)
   );
 
+  // RF ADMISSION
+  // A line's first beat is accepted only while the lane whose turn it is has
+  // a free bank, so that no line waits in the load path and each line takes
+  // the center limit of the cycle in which it starts. The ingress advances
+  // its turn when it steers a line's last beat, some cycles after the port,
+  // so the turn is counted again here, at the port: one for every line of 32
+  // beats or more.
+  logic       rf_fire;
+  logic [4:0] line_beats;        // beats of the line so far, held at 31
+  logic       line_turn;         // this beat ends a line that takes a turn
+  logic [1:0] port_turn;
+  logic [1:0] port_turn_next;
+  logic [3:0] lane_open;         // ld_ready of each lane, a cycle late
+
+  assign rf_fire        = rf_valid && rf_ready;
+  assign line_turn      = rf_fire && rf_last && line_beats == 5'd31;
+  assign port_turn_next = port_turn + 2'(line_turn);
+  assign line_enable    = core_config[0] && lane_open[port_turn_next];
+
+  always_ff @(posedge clk_core or negedge core_rst_n)
+    if (!core_rst_n) begin
+      line_beats <= '0;
+      port_turn  <= '0;
+    end else begin
+      if (rf_fire)
+        line_beats <= rf_last ? 5'd0 : line_beats + 5'(line_beats != 5'd31);
+      port_turn <= port_turn_next;
+    end
+
   // LANE PORT REGISTERS
   // Every net to or from a lane starts or ends in one of these registers,
   // placed beside that lane's pins.
@@ -165,10 +195,12 @@
         cfg_center_limit[i] <= 7'd32;
         lane_busy[i]        <= 1'b0;
         lane_error[i]       <= 1'b0;
+        lane_open[i]        <= 1'b0;
       end else begin
         cfg_center_limit[i] <= core_config[7:1];
         lane_busy[i]        <= sts_busy[i];
         lane_error[i]       <= sts_error[i];
+        lane_open[i]        <= ld_ready[i];
       end
   end
 
