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
