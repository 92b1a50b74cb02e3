diff -ruN -x build -x __pycache__ -x .pytest_cache a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -2,6 +2,7 @@
   "top": "sad_top",
   "files": [
     "rtl/common/clock_gate.sv",
+    "rtl/common/mbist_controller.sv",
     "rtl/common/skid_buffer.sv",
     "rtl/common/sram_256x32.sv",
     "rtl/common/sram_256x48.sv",
@@ -16,6 +17,7 @@
     "rtl/top/fit_divider.sv",
     "rtl/top/fit_unit.sv",
     "rtl/top/iq_stage.sv",
+    "rtl/top/mbist_control.sv",
     "rtl/top/merger.sv",
     "rtl/top/reset_sync.sv",
     "rtl/top/rf_ingress.sv",
diff -ruN -x build -x __pycache__ -x .pytest_cache a/rtl/common/mbist_controller.sv b/rtl/common/mbist_controller.sv
--- a/rtl/common/mbist_controller.sv
+++ b/rtl/common/mbist_controller.sv
@@ -0,0 +1,198 @@
+// Memory test sequencer that drives the SRAM wrappers of one level with access codes.
+module mbist_controller (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       test_enable,
+  input  logic       start,
+  output logic       busy,
+  output logic       bist_enable,
+  output logic       access,
+  output logic       write,
+  output logic [7:0] address,
+  output logic [1:0] data_code,
+  output logic [1:0] mask_code,
+  output logic       compare,
+  output logic [1:0] expect_code,
+  output logic       clear
+);
+
+  // Codes that the wrappers expand to a word: A has bit 0 set.
+  localparam logic [1:0] CODE_ZERO    = 2'b00;
+  localparam logic [1:0] CODE_ONE     = 2'b01;
+  localparam logic [1:0] CODE_PATTERN = 2'b10;
+  localparam logic [1:0] CODE_INVERSE = 2'b11;
+
+  localparam logic [1:0] PASS_SOLID   = 2'd0;
+  localparam logic [1:0] PASS_MASK    = 2'd1;
+  localparam logic [1:0] PASS_CHECKER = 2'd2;
+
+  typedef enum logic [2:0] {
+    PHASE_IDLE,
+    PHASE_SETUP,
+    PHASE_RUN,
+    PHASE_DRAIN,
+    PHASE_OFF
+  } phase_t;
+
+  phase_t     phase;
+  logic [1:0] wait_count;
+  logic [1:0] pass;
+  logic [2:0] element;
+  logic [7:0] row;
+  logic       second;            // second operation of a two-operation element
+
+  logic begin_test;
+
+  assign begin_test = start && phase == PHASE_IDLE;
+
+  // OPERATION DECODE
+  // March C- elements 0 to 5: up(w0) up(r0,w1) up(r1,w0) down(r0,w1)
+  // down(r1,w0) up(r0). The mask pass has two elements, each a masked write
+  // and a read of the same word.
+  logic       march;
+  logic       two_operations;
+  logic       down;
+  logic       operation_write;
+  logic       operation_value;
+  logic [1:0] march_code;
+  logic [1:0] operation_data;
+  logic [1:0] operation_mask;
+  logic [1:0] operation_expect;
+
+  assign march          = pass != PASS_MASK;
+  assign two_operations = !march || (element != 3'd0 && element != 3'd5);
+  assign down           = march && (element == 3'd3 || element == 3'd4);
+
+  always_comb begin
+    if (!march)
+      operation_write = !second;
+    else if (element == 3'd0)
+      operation_write = 1'b1;
+    else if (element == 3'd5)
+      operation_write = 1'b0;
+    else
+      operation_write = second;
+
+    if (element == 3'd1 || element == 3'd3)
+      operation_value = second;
+    else if (element == 3'd2 || element == 3'd4)
+      operation_value = !second;
+    else
+      operation_value = 1'b0;
+  end
+
+  // The checkerboard reads 0 as A on even rows and as ~A on odd rows.
+  assign march_code = (pass == PASS_CHECKER) ? {1'b1, operation_value ^ row[0]} : {1'b0, operation_value};
+
+  always_comb
+    if (march) begin
+      operation_data   = march_code;
+      operation_mask   = CODE_ONE;
+      operation_expect = march_code;
+    end else begin
+      operation_data   = (element == 3'd0) ? CODE_ONE : CODE_ZERO;
+      operation_mask   = (element == 3'd0) ? CODE_PATTERN : CODE_INVERSE;
+      operation_expect = CODE_PATTERN;
+    end
+
+  // SEQUENCE
+  logic last_operation;
+  logic last_row;
+  logic last_element;
+  logic last_pass;
+  logic sequence_clk;
+
+  assign last_operation = !two_operations || second;
+  assign last_row       = down ? row == 8'd0 : row == 8'd255;
+  assign last_element   = march ? element == 3'd5 : element == 3'd1;
+  assign last_pass      = pass == PASS_CHECKER;
+
+  // Gates that feed reset flops also open in reset, so that a simulator
+  // that sees no reset edge at time zero still clears the bank.
+  clock_gate u_cg_sequence (
+    .clk         (clk),
+    .enable      (start || busy || !rst_n),
+    .test_enable (test_enable),
+    .gated_clk   (sequence_clk)
+  );
+
+  always_ff @(posedge sequence_clk or negedge rst_n)
+    if (!rst_n) begin
+      phase      <= PHASE_IDLE;
+      wait_count <= 2'd0;
+      pass       <= PASS_SOLID;
+      element    <= 3'd0;
+      row        <= 8'd0;
+      second     <= 1'b0;
+    end else begin
+      case (phase)
+        PHASE_IDLE:
+          if (begin_test)
+            phase <= PHASE_SETUP;
+        PHASE_SETUP:
+          phase <= PHASE_RUN;
+        PHASE_RUN:
+          if (!last_operation) begin
+            second <= 1'b1;
+          end else begin
+            second <= 1'b0;
+            if (!last_row) begin
+              row <= down ? row - 8'd1 : row + 8'd1;
+            end else if (!last_element) begin
+              element <= element + 3'd1;
+              row     <= (march && (element == 3'd2 || element == 3'd3)) ? 8'd255 : 8'd0;
+            end else begin
+              element <= 3'd0;
+              row     <= 8'd0;
+              pass    <= last_pass ? PASS_SOLID : pass + 2'd1;
+              if (last_pass) begin
+                phase      <= PHASE_DRAIN;
+                wait_count <= 2'd2;
+              end
+            end
+          end
+        PHASE_DRAIN:
+          if (wait_count == 2'd0) begin
+            phase      <= PHASE_OFF;
+            wait_count <= 2'd1;
+          end else begin
+            wait_count <= wait_count - 2'd1;
+          end
+        default:
+          if (wait_count == 2'd0)
+            phase <= PHASE_IDLE;
+          else
+            wait_count <= wait_count - 2'd1;
+      endcase
+    end
+
+  // OUTPUT REGISTERS
+  // The enable rises with the start and leads the first access by two
+  // cycles. After the last read it stays up for the three cycles that the
+  // wrappers' compare takes, and busy outlasts it by two more.
+  always_ff @(posedge sequence_clk or negedge rst_n)
+    if (!rst_n) begin
+      busy        <= 1'b0;
+      bist_enable <= 1'b0;
+      clear       <= 1'b0;
+      access      <= 1'b0;
+      write       <= 1'b0;
+      compare     <= 1'b0;
+      address     <= 8'd0;
+      data_code   <= CODE_ZERO;
+      mask_code   <= CODE_ZERO;
+      expect_code <= CODE_ZERO;
+    end else begin
+      busy        <= begin_test || phase != PHASE_IDLE;
+      bist_enable <= begin_test || phase == PHASE_SETUP || phase == PHASE_RUN || phase == PHASE_DRAIN;
+      clear       <= begin_test;
+      access      <= phase == PHASE_RUN;
+      write       <= phase == PHASE_RUN && operation_write;
+      compare     <= phase == PHASE_RUN && !operation_write;
+      address     <= row;
+      data_code   <= operation_data;
+      mask_code   <= operation_mask;
+      expect_code <= operation_expect;
+    end
+
+endmodule
diff -ruN -x build -x __pycache__ -x .pytest_cache a/rtl/common/sram_256x32.sv b/rtl/common/sram_256x32.sv
--- a/rtl/common/sram_256x32.sv
+++ b/rtl/common/sram_256x32.sv
@@ -1,14 +1,42 @@
 // Single-port 256x32 SRAM with its read data registered at the macro pins.
 module sram_256x32 (
   input  logic        clk,
+  input  logic        rst_n,
+  input  logic        test_enable,
+  input  logic        test_mode,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
   input  logic [31:0] write_data,
-  output logic [31:0] read_data
+  output logic [31:0] read_data,
+
+  input  logic        bist_enable,
+  input  logic        bist_access,
+  input  logic        bist_write,
+  input  logic [7:0]  bist_address,
+  input  logic [1:0]  bist_data_code,
+  input  logic [1:0]  bist_mask_code,
+  input  logic        bist_compare,
+  input  logic [1:0]  bist_expect_code,
+  input  logic        bist_clear,
+  output logic        bist_fail
 );
 
+  localparam logic [31:0] PATTERN = {16{2'b01}};
+
+  // A code selects all zeros, all ones, the pattern or its inverse.
+  function automatic logic [31:0] expand(input logic [1:0] code);
+    return {32{code[0]}} ^ (code[1] ? PATTERN : 32'd0);
+  endfunction
+
+  // MACRO
+  // The BIST port shares the functional clock net, so the macro's clock
+  // select never switches between two clocks. Scan keeps the macro on its
+  // functional port.
   logic [31:0] macro_dout;
+  logic        port_enable;
+
+  assign port_enable = bist_enable && !test_mode;
 
   RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
@@ -20,19 +48,81 @@
     .A_DLY       (1'b1),
     .A_DOUT      (macro_dout),
     .A_BM        ({32{1'b1}}),
-    .A_BIST_CLK  (1'b0),
-    .A_BIST_EN   (1'b0),
-    .A_BIST_MEN  (1'b0),
-    .A_BIST_WEN  (1'b0),
-    .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (8'd0),
-    .A_BIST_DIN  (32'd0),
-    .A_BIST_BM   (32'd0)
+    .A_BIST_CLK  (clk),
+    .A_BIST_EN   (port_enable),
+    .A_BIST_MEN  (bist_access),
+    .A_BIST_WEN  (bist_write),
+    .A_BIST_REN  (bist_access && !bist_write),
+    .A_BIST_ADDR (bist_address),
+    .A_BIST_DIN  (expand(bist_data_code)),
+    .A_BIST_BM   (expand(bist_mask_code))
   );
 
   // Output register, no logic ahead of it: the macro's clock-to-output
-  // leaves about 1.5 ns of the cycle.
+  // leaves about 1.5 ns of the cycle. It loads on every edge, so it also
+  // holds the word of a BIST read on the edge after it.
   always_ff @(posedge clk)
     read_data <= macro_dout;
 
+  // COMPARATOR
+  // The compare flag and expected code follow a read by two stages, to the
+  // cycle in which its word sits in the output register.
+  logic       compare_clk;
+  logic       compare_first;
+  logic       compare_second;
+  logic [1:0] expect_first;
+  logic [1:0] expect_second;
+  logic       mismatch;
+
+  assign mismatch = read_data != expand(expect_second);
+
+  clock_gate u_cg_compare (
+    .clk         (clk),
+    .enable      (bist_enable || !rst_n),
+    .test_enable (test_enable),
+    .gated_clk   (compare_clk)
+  );
+
+  always_ff @(posedge compare_clk or negedge rst_n)
+    if (!rst_n) begin
+      compare_first  <= 1'b0;
+      compare_second <= 1'b0;
+      bist_fail      <= 1'b0;
+    end else begin
+      compare_first  <= bist_compare;
+      compare_second <= compare_first;
+      if (bist_clear)
+        bist_fail <= 1'b0;
+      else if (compare_second && mismatch)
+        bist_fail <= 1'b1;
+    end
+
+  always_ff @(posedge compare_clk) begin
+    expect_first  <= bist_expect_code;
+    expect_second <= expect_first;
+  end
+
+  // CHECKS
+  // The Liberty has no timing check on A_BIST_EN, so it may change only
+  // between two cycles without an access on either port.
+  logic any_access;
+  logic access_before;
+  logic port_enable_before;
+
+  assign any_access = enable || bist_access;
+
+  always_ff @(posedge clk or negedge rst_n)
+    if (!rst_n) begin
+      access_before      <= 1'b0;
+      port_enable_before <= 1'b0;
+    end else begin
+      access_before      <= any_access;
+      port_enable_before <= port_enable;
+    end
+
+  always_ff @(posedge clk)
+    if (rst_n)
+      assert (port_enable == port_enable_before || !(any_access || access_before))
+      else $error("A_BIST_EN changed next to an SRAM access");
+
 endmodule
diff -ruN -x build -x __pycache__ -x .pytest_cache a/rtl/common/sram_256x48.sv b/rtl/common/sram_256x48.sv
--- a/rtl/common/sram_256x48.sv
+++ b/rtl/common/sram_256x48.sv
@@ -1,15 +1,42 @@
 // Single-port 256x48 SRAM with its read data registered at the macro pins.
 module sram_256x48 (
   input  logic        clk,
+  input  logic        rst_n,
   input  logic        test_enable,
+  input  logic        test_mode,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
   input  logic [47:0] write_data,
-  output logic [47:0] read_data
+  output logic [47:0] read_data,
+
+  input  logic        bist_enable,
+  input  logic        bist_access,
+  input  logic        bist_write,
+  input  logic [7:0]  bist_address,
+  input  logic [1:0]  bist_data_code,
+  input  logic [1:0]  bist_mask_code,
+  input  logic        bist_compare,
+  input  logic [1:0]  bist_expect_code,
+  input  logic        bist_clear,
+  output logic        bist_fail
 );
 
+  localparam logic [47:0] PATTERN = {24{2'b01}};
+
+  // A code selects all zeros, all ones, the pattern or its inverse.
+  function automatic logic [47:0] expand(input logic [1:0] code);
+    return {48{code[0]}} ^ (code[1] ? PATTERN : 48'd0);
+  endfunction
+
+  // MACRO
+  // The BIST port shares the functional clock net, so the macro's clock
+  // select never switches between two clocks. Scan keeps the macro on its
+  // functional port.
   logic [47:0] macro_dout;
+  logic        port_enable;
+
+  assign port_enable = bist_enable && !test_mode;
 
   RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
     .A_CLK       (clk),
@@ -21,14 +48,14 @@
     .A_DLY       (1'b1),
     .A_DOUT      (macro_dout),
     .A_BM        ({48{1'b1}}),
-    .A_BIST_CLK  (1'b0),
-    .A_BIST_EN   (1'b0),
-    .A_BIST_MEN  (1'b0),
-    .A_BIST_WEN  (1'b0),
-    .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (8'd0),
-    .A_BIST_DIN  (48'd0),
-    .A_BIST_BM   (48'd0)
+    .A_BIST_CLK  (clk),
+    .A_BIST_EN   (port_enable),
+    .A_BIST_MEN  (bist_access),
+    .A_BIST_WEN  (bist_write),
+    .A_BIST_REN  (bist_access && !bist_write),
+    .A_BIST_ADDR (bist_address),
+    .A_BIST_DIN  (expand(bist_data_code)),
+    .A_BIST_BM   (expand(bist_mask_code))
   );
 
   // Output register, no logic ahead of it: the macro's clock-to-output
@@ -38,7 +65,7 @@
   logic register_clk;
 
   always_ff @(posedge clk)
-    read_done <= enable && !write;
+    read_done <= (enable && !write) || (bist_access && !bist_write);
 
   clock_gate u_cg_register (
     .clk         (clk),
@@ -50,4 +77,65 @@
   always_ff @(posedge register_clk)
     read_data <= macro_dout;
 
+  // COMPARATOR
+  // The compare flag and expected code follow a read by two stages, to the
+  // cycle in which its word sits in the output register.
+  logic       compare_clk;
+  logic       compare_first;
+  logic       compare_second;
+  logic [1:0] expect_first;
+  logic [1:0] expect_second;
+  logic       mismatch;
+
+  assign mismatch = read_data != expand(expect_second);
+
+  clock_gate u_cg_compare (
+    .clk         (clk),
+    .enable      (bist_enable || !rst_n),
+    .test_enable (test_enable),
+    .gated_clk   (compare_clk)
+  );
+
+  always_ff @(posedge compare_clk or negedge rst_n)
+    if (!rst_n) begin
+      compare_first  <= 1'b0;
+      compare_second <= 1'b0;
+      bist_fail      <= 1'b0;
+    end else begin
+      compare_first  <= bist_compare;
+      compare_second <= compare_first;
+      if (bist_clear)
+        bist_fail <= 1'b0;
+      else if (compare_second && mismatch)
+        bist_fail <= 1'b1;
+    end
+
+  always_ff @(posedge compare_clk) begin
+    expect_first  <= bist_expect_code;
+    expect_second <= expect_first;
+  end
+
+  // CHECKS
+  // The Liberty has no timing check on A_BIST_EN, so it may change only
+  // between two cycles without an access on either port.
+  logic any_access;
+  logic access_before;
+  logic port_enable_before;
+
+  assign any_access = enable || bist_access;
+
+  always_ff @(posedge clk or negedge rst_n)
+    if (!rst_n) begin
+      access_before      <= 1'b0;
+      port_enable_before <= 1'b0;
+    end else begin
+      access_before      <= any_access;
+      port_enable_before <= port_enable;
+    end
+
+  always_ff @(posedge clk)
+    if (rst_n)
+      assert (port_enable == port_enable_before || !(any_access || access_before))
+      else $error("A_BIST_EN changed next to an SRAM access");
+
 endmodule
diff -ruN -x build -x __pycache__ -x .pytest_cache a/rtl/lane/sad_lane.sv b/rtl/lane/sad_lane.sv
--- a/rtl/lane/sad_lane.sv
+++ b/rtl/lane/sad_lane.sv
@@ -15,6 +15,9 @@
   input  logic [6:0]  cfg_center_limit,
   output logic        sts_busy,
   output logic        sts_error,
+  input  logic        mbist_start,
+  output logic        mbist_busy,
+  output logic [3:0]  mbist_fail,
   input  logic        scan_en,
   input  logic        test_mode,
   input  logic [3:0]  scan_in,
@@ -447,6 +450,50 @@
     start_high_lag <= lag_threshold($signed({2'b00, start_max}) - start_base + 12'sd1);
   end
 
+  // MEMORY TEST
+  // The start and the results are registered at the pins like the other
+  // lane ports. One controller drives all four wrappers.
+  logic       test_start;
+  logic       test_busy;
+  logic [3:0] test_fail;         // {bank 1 tracking, bank 1 reference, bank 0 tracking, bank 0 reference}
+  logic       bist_enable;
+  logic       bist_access;
+  logic       bist_write;
+  logic [7:0] bist_address;
+  logic [1:0] bist_data_code;
+  logic [1:0] bist_mask_code;
+  logic       bist_compare;
+  logic [1:0] bist_expect_code;
+  logic       bist_clear;
+
+  always_ff @(posedge clk_core or negedge rst_core_n)
+    if (!rst_core_n) begin
+      test_start <= 1'b0;
+      mbist_busy <= 1'b0;
+      mbist_fail <= 4'b0000;
+    end else begin
+      test_start <= mbist_start;
+      mbist_busy <= test_busy;
+      mbist_fail <= test_fail;
+    end
+
+  mbist_controller u_mbist_controller (
+    .clk         (clk_core),
+    .rst_n       (rst_core_n),
+    .test_enable (scan_en),
+    .start       (test_start),
+    .busy        (test_busy),
+    .bist_enable (bist_enable),
+    .access      (bist_access),
+    .write       (bist_write),
+    .address     (bist_address),
+    .data_code   (bist_data_code),
+    .mask_code   (bist_mask_code),
+    .compare     (bist_compare),
+    .expect_code (bist_expect_code),
+    .clear       (bist_clear)
+  );
+
   // MEMORIES
   logic [47:0] reference_read [0:1];
   logic [47:0] tracking_read  [0:1];
@@ -461,23 +508,47 @@
     assign tracking_read_enable  = track_fire && proc_bank == 1'(b);
 
     sram_256x48 u_reference (
-      .clk         (clk_core),
-      .test_enable (scan_en),
-      .enable      (write || reference_read_enable),
-      .write       (write),
-      .address     (write ? load_count : reference_address),
-      .write_data  (beat_data[47:0]),
-      .read_data   (reference_read[b])
+      .clk              (clk_core),
+      .rst_n            (rst_core_n),
+      .test_enable      (scan_en),
+      .test_mode        (test_mode),
+      .enable           (write || reference_read_enable),
+      .write            (write),
+      .address          (write ? load_count : reference_address),
+      .write_data       (beat_data[47:0]),
+      .read_data        (reference_read[b]),
+      .bist_enable      (bist_enable),
+      .bist_access      (bist_access),
+      .bist_write       (bist_write),
+      .bist_address     (bist_address),
+      .bist_data_code   (bist_data_code),
+      .bist_mask_code   (bist_mask_code),
+      .bist_compare     (bist_compare),
+      .bist_expect_code (bist_expect_code),
+      .bist_clear       (bist_clear),
+      .bist_fail        (test_fail[2*b])
     );
 
     sram_256x48 u_tracking (
-      .clk         (clk_core),
-      .test_enable (scan_en),
-      .enable      (write || tracking_read_enable),
-      .write       (write),
-      .address     (write ? load_count : tracking_address),
-      .write_data  (beat_data[95:48]),
-      .read_data   (tracking_read[b])
+      .clk              (clk_core),
+      .rst_n            (rst_core_n),
+      .test_enable      (scan_en),
+      .test_mode        (test_mode),
+      .enable           (write || tracking_read_enable),
+      .write            (write),
+      .address          (write ? load_count : tracking_address),
+      .write_data       (beat_data[95:48]),
+      .read_data        (tracking_read[b]),
+      .bist_enable      (bist_enable),
+      .bist_access      (bist_access),
+      .bist_write       (bist_write),
+      .bist_address     (bist_address),
+      .bist_data_code   (bist_data_code),
+      .bist_mask_code   (bist_mask_code),
+      .bist_compare     (bist_compare),
+      .bist_expect_code (bist_expect_code),
+      .bist_clear       (bist_clear),
+      .bist_fail        (test_fail[2*b+1])
     );
   end
 
diff -ruN -x build -x __pycache__ -x .pytest_cache a/rtl/top/ahb_regs.sv b/rtl/top/ahb_regs.sv
--- a/rtl/top/ahb_regs.sv
+++ b/rtl/top/ahb_regs.sv
@@ -17,13 +17,18 @@
   input  logic        config_waiting,
   input  logic        config_core_valid,
 
+  output logic        mbist_send,        // a start request waits for the crossing
+  input  logic        mbist_start,       // the crossing took the request
+  input  logic        mbist_waiting,     // the request has not been acknowledged yet
+
   input  logic [3:0]  mirror_busy,
   input  logic [3:0]  mirror_error,
   input  logic [31:0] mirror_lines_in,
   input  logic [31:0] mirror_lines_out,
   input  logic [31:0] mirror_results,
   input  logic [31:0] mirror_errors,
-  input  logic [2:0]  mirror_events,
+  input  logic [20:0] mirror_mbist,
+  input  logic [3:0]  mirror_events,
 
   output logic        irq
 );
@@ -38,8 +43,11 @@
   localparam logic [9:0] ADDR_RESULTS    = 10'h007;
   localparam logic [9:0] ADDR_ERRORS     = 10'h008;
   localparam logic [9:0] ADDR_SAD_LIMIT  = 10'h009;
+  localparam logic [9:0] ADDR_MBIST_CTRL   = 10'h00A;
+  localparam logic [9:0] ADDR_MBIST_STATUS = 10'h00B;
 
-  localparam logic [31:0] ID_VALUE        = 32'h5AD0_0101;
+  localparam logic [31:0] ID_VALUE        = 32'h5AD0_0102;
+  localparam logic [31:0] MBIST_KEY       = 32'h4D42_0001;
   localparam logic [6:0]  LIMIT_MAX       = 7'd119;
   localparam logic [7:0]  CTRL_RESET      = {7'd32, 1'b1};
   localparam logic [15:0] LIMIT_RESET     = 16'hFFFF;
@@ -49,12 +57,14 @@
   logic       limit_write;
   logic       int_status_write;
   logic       int_enable_write;
+  logic       mbist_write;
   logic [6:0] written_limit;
 
   assign ctrl_write       = write_enable && write_address == ADDR_CTRL;
   assign limit_write      = write_enable && write_address == ADDR_SAD_LIMIT;
   assign int_status_write = write_enable && write_address == ADDR_INT_STATUS;
   assign int_enable_write = write_enable && write_address == ADDR_INT_ENABLE;
+  assign mbist_write      = write_enable && write_address == ADDR_MBIST_CTRL && write_data == MBIST_KEY;
   assign written_limit    = write_data[14:8] > LIMIT_MAX ? LIMIT_MAX : write_data[14:8];
 
   // NEXT VALUES
@@ -62,21 +72,28 @@
   // a read right after a write returns what was written.
   logic [7:0]  ctrl_next;
   logic [15:0] limit_next;
-  logic [2:0]  int_status;
-  logic [2:0]  int_status_next;
-  logic [2:0]  int_status_clear;
-  logic [2:0]  int_enable;
-  logic [2:0]  int_enable_next;
+  logic [3:0]  int_status;
+  logic [3:0]  int_status_next;
+  logic [3:0]  int_status_clear;
+  logic [3:0]  int_enable;
+  logic [3:0]  int_enable_next;
   logic        pending;
   logic        pending_next;
+  logic        mbist_pending;
+  logic        mbist_pending_next;
+  logic        mbist_requested;
 
   assign ctrl_next        = ctrl_write ? {written_limit, write_data[0]} : ctrl_value;
   assign limit_next       = limit_write ? write_data[15:0] : limit_value;
-  assign int_status_clear = int_status_write ? write_data[2:0] : 3'b000;
+  assign int_status_clear = int_status_write ? write_data[3:0] : 4'b0000;
   assign int_status_next  = (int_status & ~int_status_clear) | mirror_events;
-  assign int_enable_next  = int_enable_write ? write_data[2:0] : int_enable;
+  assign int_enable_next  = int_enable_write ? write_data[3:0] : int_enable;
   assign pending_next     = ctrl_write || limit_write || (pending && !config_start);
 
+  // A start written while one is pending or crossing joins that request.
+  assign mbist_requested    = mbist_write || mbist_pending || mbist_waiting;
+  assign mbist_pending_next = mbist_pending ? !mbist_start : mbist_write && !mbist_waiting;
+
   // REGISTERS
   logic ctrl_clk;
   logic limit_clk;
@@ -113,19 +130,22 @@
   // SAD_LIMIT are sent to the core after every AHB reset.
   always_ff @(posedge clk or negedge rst_n)
     if (!rst_n) begin
-      int_status <= '0;
-      int_enable <= '0;
-      pending    <= 1'b1;
-      irq        <= 1'b0;
+      int_status    <= '0;
+      int_enable    <= '0;
+      pending       <= 1'b1;
+      mbist_pending <= 1'b0;
+      irq           <= 1'b0;
     end else begin
-      int_status <= int_status_next;
-      int_enable <= int_enable_next;
-      pending    <= pending_next;
-      irq        <= |(int_status & int_enable);
+      int_status    <= int_status_next;
+      int_enable    <= int_enable_next;
+      pending       <= pending_next;
+      mbist_pending <= mbist_pending_next;
+      irq           <= |(int_status & int_enable);
     end
 
   // A core reset clears the core copy, and the invalid flag asks for a resend.
   assign config_send = pending || !config_core_valid;
+  assign mbist_send  = mbist_pending;
 
   // READ MUX
   logic [8:0] status_value;
@@ -137,13 +157,15 @@
       ADDR_ID:         read_data = ID_VALUE;
       ADDR_CTRL:       read_data = {17'd0, ctrl_next[7:1], 7'd0, ctrl_next[0]};
       ADDR_STATUS:     read_data = {23'd0, status_value};
-      ADDR_INT_STATUS: read_data = {29'd0, int_status_next};
-      ADDR_INT_ENABLE: read_data = {29'd0, int_enable_next};
+      ADDR_INT_STATUS: read_data = {28'd0, int_status_next};
+      ADDR_INT_ENABLE: read_data = {28'd0, int_enable_next};
       ADDR_LINES_IN:   read_data = mirror_lines_in;
       ADDR_LINES_OUT:  read_data = mirror_lines_out;
       ADDR_RESULTS:    read_data = mirror_results;
       ADDR_ERRORS:     read_data = mirror_errors;
       ADDR_SAD_LIMIT:  read_data = {16'd0, limit_next};
+      ADDR_MBIST_CTRL:   read_data = {31'd0, mbist_requested};
+      ADDR_MBIST_STATUS: read_data = {5'd0, mirror_mbist[20:18], 6'd0, mirror_mbist[17:0]};
       default:         read_data = '0;
     endcase
 
diff -ruN -x build -x __pycache__ -x .pytest_cache a/rtl/top/cdc_handshake.sv b/rtl/top/cdc_handshake.sv
--- a/rtl/top/cdc_handshake.sv
+++ b/rtl/top/cdc_handshake.sv
@@ -1,7 +1,8 @@
 // Four-phase request and acknowledge crossing that carries a held data word.
 module cdc_handshake #(
   parameter int               WIDTH       = 8,
-  parameter logic [WIDTH-1:0] RESET_VALUE = '0
+  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
+  parameter bit               DROP_STALE  = 1'b0   // drop a request already high when the destination leaves reset
 ) (
   input  logic             src_clk,
   input  logic             src_rst_n,
@@ -68,7 +69,9 @@
 
   // DESTINATION
   logic request_seen;
+  logic armed;                   // the request has been seen low since the reset
   logic capture;
+  logic drop;
   logic capture_clk;
 
   sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_request (
@@ -78,7 +81,31 @@
     .q     (request_seen)
   );
 
-  assign capture = request_seen && !acknowledge;
+  // A request that was high across a destination reset may have been taken
+  // just before it. With DROP_STALE it is acknowledged without a capture.
+  // The synchronizer's own reset value does not count as a low request, so
+  // the flag waits until both stages hold samples taken after the release.
+  if (DROP_STALE) begin : gen_stale
+    logic settled;
+
+    sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_settle (
+      .clk   (dst_clk),
+      .rst_n (dst_rst_n),
+      .d     (1'b1),
+      .q     (settled)
+    );
+
+    always_ff @(posedge dst_clk or negedge dst_rst_n)
+      if (!dst_rst_n)
+        armed <= 1'b0;
+      else if (settled && !request_seen)
+        armed <= 1'b1;
+  end else begin : gen_take_any
+    assign armed = 1'b1;
+  end
+
+  assign capture = request_seen && !acknowledge && armed;
+  assign drop    = request_seen && !acknowledge && !armed;
 
   always_ff @(posedge dst_clk or negedge dst_rst_n)
     if (!dst_rst_n) begin
@@ -90,6 +117,8 @@
       if (capture) begin
         acknowledge <= 1'b1;
         dst_valid   <= 1'b1;
+      end else if (drop) begin
+        acknowledge <= 1'b1;
       end else if (!request_seen) begin
         acknowledge <= 1'b0;
       end
diff -ruN -x build -x __pycache__ -x .pytest_cache a/rtl/top/fit_unit.sv b/rtl/top/fit_unit.sv
--- a/rtl/top/fit_unit.sv
+++ b/rtl/top/fit_unit.sv
@@ -17,7 +17,8 @@
   output logic [1:0]  write_lane,
   output logic [5:0]  write_depth,
   output logic        write_last,
-  output logic [31:0] write_data     // {displacement 8.8, saturated SAD}
+  output logic [31:0] write_data,    // {displacement 8.8, saturated SAD}
+  output logic        idle           // no result in any stage
 );
 
   // RESULT FIELDS
@@ -168,6 +169,9 @@
     write_data   <= {displacement, wait_sad};
   end
 
+  // The divider holds a result from its capture step to its done step.
+  assign idle = !op_valid && divider_ready && !divider_done && !write_valid;
+
   // CHECKS
   always_ff @(posedge clk)
     if (rst_n && op_valid && !op_zero)
diff -ruN -x build -x __pycache__ -x .pytest_cache a/rtl/top/mbist_control.sv b/rtl/top/mbist_control.sv
--- a/rtl/top/mbist_control.sv
+++ b/rtl/top/mbist_control.sv
@@ -0,0 +1,98 @@
+// Memory test start, idle check and result collection in the core domain.
+module mbist_control (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        test_enable,
+
+  input  logic        request,         // a start request arrived from the AHB domain
+  input  logic        cfg_enable,      // core copy of CTRL.enable
+  input  logic        rf_ready,
+  input  logic        ingress_idle,
+  input  logic [3:0]  load_valid,      // load skids
+  input  logic [3:0]  lane_busy,
+  input  logic [3:0]  result_valid,    // result skids
+  input  logic        grant_valid,
+  input  logic        fit_idle,
+  input  logic        merger_empty,
+  input  logic        merged_valid,
+  input  logic        disp_valid,
+  output logic        block,           // hold rf_ready low
+
+  output logic        start,
+  input  logic [4:0]  busy,            // {top, lane 3 to lane 0}
+  input  logic [17:0] fail,
+
+  output logic        running,
+  output logic        done,
+  output logic        refused,
+  output logic [17:0] result,          // fail flags of the last test taken
+  output logic        mbist_done       // a test ended or a start was refused
+);
+
+  // START
+  // A start is taken only with no beat, line or result anywhere in the
+  // core, and with rf_ready already low, so that no beat is accepted at the
+  // edge that takes it.
+  logic idle;
+  logic take;
+  logic refuse;
+
+  assign idle = !cfg_enable && !rf_ready && ingress_idle && load_valid == 4'b0000 && lane_busy == 4'b0000
+             && result_valid == 4'b0000 && !grant_valid && fit_idle && merger_empty && !merged_valid && !disp_valid
+             && !running;
+
+  assign take   = request && idle;
+  assign refuse = request && !idle;
+  assign block  = take || running;
+
+  // END
+  // The lanes' busy flags return through two registers each way, so the
+  // end waits until every controller has been seen busy and then idle.
+  logic [4:0] busy_seen;
+  logic       finish;
+
+  assign finish = running && busy_seen == 5'b11111 && busy == 5'b00000;
+
+  // STATE
+  // Gates that feed reset flops also open in reset, so that a simulator
+  // that sees no reset edge at time zero still clears the bank.
+  logic control_clk;
+
+  clock_gate u_cg_control (
+    .clk         (clk),
+    .enable      (request || running || mbist_done || !rst_n),
+    .test_enable (test_enable),
+    .gated_clk   (control_clk)
+  );
+
+  always_ff @(posedge control_clk or negedge rst_n)
+    if (!rst_n) begin
+      start      <= 1'b0;
+      running    <= 1'b0;
+      done       <= 1'b0;
+      refused    <= 1'b0;
+      result     <= '0;
+      busy_seen  <= '0;
+      mbist_done <= 1'b0;
+    end else begin
+      start      <= take;
+      mbist_done <= finish || refuse;
+      if (take) begin
+        running   <= 1'b1;
+        done      <= 1'b0;
+        refused   <= 1'b0;
+        result    <= '0;
+        busy_seen <= '0;
+      end else begin
+        busy_seen <= busy_seen | busy;
+        if (refuse)
+          refused <= 1'b1;
+        if (finish) begin
+          running <= 1'b0;
+          done    <= 1'b1;
+          result  <= fail;
+        end
+      end
+    end
+
+endmodule
diff -ruN -x build -x __pycache__ -x .pytest_cache a/rtl/top/merger.sv b/rtl/top/merger.sv
--- a/rtl/top/merger.sv
+++ b/rtl/top/merger.sv
@@ -3,6 +3,7 @@
   input  logic            clk,
   input  logic            rst_n,
   input  logic            test_enable,
+  input  logic            test_mode,
 
   input  logic            claim_valid,
   input  logic            claim_buffer,
@@ -19,7 +20,19 @@
   output logic            out_valid,
   input  logic            out_ready,
   output logic [31:0]     out_data,
-  output logic            out_last
+  output logic            out_last,
+
+  input  logic            bist_enable,
+  input  logic            bist_access,
+  input  logic            bist_write,
+  input  logic [7:0]      bist_address,
+  input  logic [1:0]      bist_data_code,
+  input  logic [1:0]      bist_mask_code,
+  input  logic            bist_compare,
+  input  logic [1:0]      bist_expect_code,
+  input  logic            bist_clear,
+  output logic [1:0]      bist_fail,     // [buffer]
+  output logic            empty          // no slot in use and no word on its way to the output stage
 );
 
   localparam int FIFO_DEPTH = 4;
@@ -133,12 +146,25 @@
     assign address    = take_write ? {write_lane, write_depth} : {drain_lane, drain_depth};
 
     sram_256x32 u_sram (
-      .clk        (clk),
-      .enable     (take_write || take_read),
-      .write      (take_write),
-      .address    (address),
-      .write_data (write_data),
-      .read_data  (read_data[b])
+      .clk              (clk),
+      .rst_n            (rst_n),
+      .test_enable      (test_enable),
+      .test_mode        (test_mode),
+      .enable           (take_write || take_read),
+      .write            (take_write),
+      .address          (address),
+      .write_data       (write_data),
+      .read_data        (read_data[b]),
+      .bist_enable      (bist_enable),
+      .bist_access      (bist_access),
+      .bist_write       (bist_write),
+      .bist_address     (bist_address),
+      .bist_data_code   (bist_data_code),
+      .bist_mask_code   (bist_mask_code),
+      .bist_compare     (bist_compare),
+      .bist_expect_code (bist_expect_code),
+      .bist_clear       (bist_clear),
+      .bist_fail        (bist_fail[b])
     );
   end
 
@@ -212,6 +238,8 @@
       fifo_entry[e] <= {return2_last, read_data[return2_buffer]};
   end
 
+  assign empty = slot_used == '0 && !return1_valid && !return2_valid && fifo_count == '0;
+
   // OUTPUT STAGE
   skid_buffer #(.WIDTH(33)) u_out_skid (
     .clk         (clk),
diff -ruN -x build -x __pycache__ -x .pytest_cache a/rtl/top/rf_ingress.sv b/rtl/top/rf_ingress.sv
--- a/rtl/top/rf_ingress.sv
+++ b/rtl/top/rf_ingress.sv
@@ -11,6 +11,8 @@
 
   input  logic             cfg_valid,
   input  logic             cfg_enable,
+  input  logic             block,         // hold rf_ready low, for the memory test
+  output logic             idle,          // no line in progress and no beat held
 
   output logic [3:0]       lane_valid,
   input  logic [3:0]       lane_ready,
@@ -111,9 +113,11 @@
       spare_valid <= spare_valid_next;
       if (head_ready || !head_valid)
         head_valid <= spare_valid || port_fire;
-      rf_ready    <= !spare_valid_next && cfg_valid && (in_line_next || cfg_enable);
+      rf_ready    <= !spare_valid_next && cfg_valid && (in_line_next || cfg_enable) && !block;
     end
 
+  assign idle = !in_line && !head_valid && !spare_valid;
+
   logic spare_clk;
   logic head_clk;
 
diff -ruN -x build -x __pycache__ -x .pytest_cache a/rtl/top/sad_top.sv b/rtl/top/sad_top.sv
--- a/rtl/top/sad_top.sv
+++ b/rtl/top/sad_top.sv
@@ -92,7 +92,34 @@
     .dst_arrive      ()
   );
 
+  // MEMORY TEST START CROSSING
+  // A request that was crossing when the core reset began is dropped, not
+  // taken a second time after the release.
+  logic mbist_send;
+  logic mbist_taken;
+  logic mbist_waiting;
+  logic mbist_request;
+
+  cdc_handshake #(.WIDTH(1), .RESET_VALUE(1'b0), .DROP_STALE(1'b1)) u_mbist_start (
+    .src_clk         (clk_ahb),
+    .src_rst_n       (rst_ahb_n),
+    .src_test_enable (scan_en),
+    .src_send        (mbist_send),
+    .src_data        (1'b1),
+    .src_start       (mbist_taken),
+    .src_waiting     (mbist_waiting),
+    .src_dst_valid   (),
+    .dst_clk         (clk_core),
+    .dst_rst_n       (core_rst_n),
+    .dst_test_enable (scan_en),
+    .dst_data        (),
+    .dst_valid       (),
+    .dst_arrive      (mbist_request)
+  );
+
   // RF INGRESS
+  logic        ingress_block;
+  logic        ingress_idle;
   logic [3:0]  load_valid;
   logic [3:0]  load_ready;
   logic [96:0] load_beat;
@@ -109,6 +136,8 @@
     .rf_last     (rf_last),
     .cfg_valid   (core_config_valid),
     .cfg_enable  (core_config[0]),
+    .block       (ingress_block),
+    .idle        (ingress_idle),
     .lane_valid  (load_valid),
     .lane_ready  (load_ready),
     .lane_beat   (load_beat),
@@ -136,6 +165,12 @@
   logic [3:0]        result_ready;
   logic [3:0][63:0]  result_data;
   logic [3:0]        result_last;
+  logic              test_start;
+  logic [3:0]        mbist_start;
+  logic [3:0]        mbist_busy;
+  logic [3:0][3:0]   mbist_fail;
+  logic [3:0]        lane_mbist_busy;
+  logic [3:0][3:0]   lane_mbist_fail;
 
   for (genvar i = 0; i < 4; i++) begin : gen_port
     skid_buffer #(.WIDTH(97)) u_load_skid (
@@ -167,10 +202,16 @@
         cfg_center_limit[i] <= 7'd32;
         lane_busy[i]        <= 1'b0;
         lane_error[i]       <= 1'b0;
+        mbist_start[i]      <= 1'b0;
+        lane_mbist_busy[i]  <= 1'b0;
+        lane_mbist_fail[i]  <= 4'b0000;
       end else begin
         cfg_center_limit[i] <= core_config[7:1];
         lane_busy[i]        <= sts_busy[i];
         lane_error[i]       <= sts_error[i];
+        mbist_start[i]      <= test_start;
+        lane_mbist_busy[i]  <= mbist_busy[i];
+        lane_mbist_fail[i]  <= mbist_fail[i];
       end
   end
 
@@ -189,6 +230,9 @@
     .cfg_center_limit (cfg_center_limit[0]),
     .sts_busy         (sts_busy[0]),
     .sts_error        (sts_error[0]),
+    .mbist_start      (mbist_start[0]),
+    .mbist_busy       (mbist_busy[0]),
+    .mbist_fail       (mbist_fail[0]),
     .scan_en          (scan_en),
     .test_mode        (test_mode),
     .scan_in          (scan_in[3:0]),
@@ -209,6 +253,9 @@
     .cfg_center_limit (cfg_center_limit[1]),
     .sts_busy         (sts_busy[1]),
     .sts_error        (sts_error[1]),
+    .mbist_start      (mbist_start[1]),
+    .mbist_busy       (mbist_busy[1]),
+    .mbist_fail       (mbist_fail[1]),
     .scan_en          (scan_en),
     .test_mode        (test_mode),
     .scan_in          (scan_in[7:4]),
@@ -229,6 +276,9 @@
     .cfg_center_limit (cfg_center_limit[2]),
     .sts_busy         (sts_busy[2]),
     .sts_error        (sts_error[2]),
+    .mbist_start      (mbist_start[2]),
+    .mbist_busy       (mbist_busy[2]),
+    .mbist_fail       (mbist_fail[2]),
     .scan_en          (scan_en),
     .test_mode        (test_mode),
     .scan_in          (scan_in[11:8]),
@@ -249,6 +299,9 @@
     .cfg_center_limit (cfg_center_limit[3]),
     .sts_busy         (sts_busy[3]),
     .sts_error        (sts_error[3]),
+    .mbist_start      (mbist_start[3]),
+    .mbist_busy       (mbist_busy[3]),
+    .mbist_fail       (mbist_fail[3]),
     .scan_en          (scan_en),
     .test_mode        (test_mode),
     .scan_in          (scan_in[15:12]),
@@ -298,6 +351,7 @@
   logic [5:0]  write_depth;
   logic        write_last;
   logic [31:0] write_data;
+  logic        fit_idle;
 
   fit_unit u_fit_unit (
     .clk          (clk_core),
@@ -315,7 +369,8 @@
     .write_lane   (write_lane),
     .write_depth  (write_depth),
     .write_last   (write_last),
-    .write_data   (write_data)
+    .write_data   (write_data),
+    .idle         (fit_idle)
   );
 
   // MERGER
@@ -323,25 +378,66 @@
   logic        merged_ready;
   logic [31:0] merged_data;
   logic        merged_last;
+  logic        merger_empty;
+  logic        top_test_busy;
+  logic [1:0]  merger_fail;
+  logic        bist_enable;
+  logic        bist_access;
+  logic        bist_write;
+  logic [7:0]  bist_address;
+  logic [1:0]  bist_data_code;
+  logic [1:0]  bist_mask_code;
+  logic        bist_compare;
+  logic [1:0]  bist_expect_code;
+  logic        bist_clear;
+
+  mbist_controller u_mbist_controller (
+    .clk         (clk_core),
+    .rst_n       (core_rst_n),
+    .test_enable (scan_en),
+    .start       (test_start),
+    .busy        (top_test_busy),
+    .bist_enable (bist_enable),
+    .access      (bist_access),
+    .write       (bist_write),
+    .address     (bist_address),
+    .data_code   (bist_data_code),
+    .mask_code   (bist_mask_code),
+    .compare     (bist_compare),
+    .expect_code (bist_expect_code),
+    .clear       (bist_clear)
+  );
 
   merger u_merger (
-    .clk          (clk_core),
-    .rst_n        (core_rst_n),
-    .test_enable  (scan_en),
-    .claim_valid  (claim_valid),
-    .claim_buffer (claim_buffer),
-    .claim_lane   (claim_lane),
-    .slot_free    (slot_free),
-    .write_valid  (write_valid),
-    .write_buffer (write_buffer),
-    .write_lane   (write_lane),
-    .write_depth  (write_depth),
-    .write_last   (write_last),
-    .write_data   (write_data),
-    .out_valid    (merged_valid),
-    .out_ready    (merged_ready),
-    .out_data     (merged_data),
-    .out_last     (merged_last)
+    .clk              (clk_core),
+    .rst_n            (core_rst_n),
+    .test_enable      (scan_en),
+    .test_mode        (test_mode),
+    .claim_valid      (claim_valid),
+    .claim_buffer     (claim_buffer),
+    .claim_lane       (claim_lane),
+    .slot_free        (slot_free),
+    .write_valid      (write_valid),
+    .write_buffer     (write_buffer),
+    .write_lane       (write_lane),
+    .write_depth      (write_depth),
+    .write_last       (write_last),
+    .write_data       (write_data),
+    .out_valid        (merged_valid),
+    .out_ready        (merged_ready),
+    .out_data         (merged_data),
+    .out_last         (merged_last),
+    .bist_enable      (bist_enable),
+    .bist_access      (bist_access),
+    .bist_write       (bist_write),
+    .bist_address     (bist_address),
+    .bist_data_code   (bist_data_code),
+    .bist_mask_code   (bist_mask_code),
+    .bist_compare     (bist_compare),
+    .bist_expect_code (bist_expect_code),
+    .bist_clear       (bist_clear),
+    .bist_fail        (merger_fail),
+    .empty            (merger_empty)
   );
 
   // EAST OUTPUT STAGE
@@ -384,6 +480,47 @@
     else if (disp_valid && disp_ready)
       previous_high <= sad_above && !disp_last;
 
+  // MEMORY TEST CONTROL
+  logic        mbist_running;
+  logic        mbist_done;
+  logic        mbist_refused;
+  logic [17:0] mbist_result;
+  logic        mbist_event;
+
+  mbist_control u_mbist_control (
+    .clk          (clk_core),
+    .rst_n        (core_rst_n),
+    .test_enable  (scan_en),
+    .request      (mbist_request),
+    .cfg_enable   (core_config[0]),
+    .rf_ready     (rf_ready),
+    .ingress_idle (ingress_idle),
+    .load_valid   (ld_valid),
+    .lane_busy    (lane_busy),
+    .result_valid (result_valid),
+    .grant_valid  (grant_valid),
+    .fit_idle     (fit_idle),
+    .merger_empty (merger_empty),
+    .merged_valid (merged_valid),
+    .disp_valid   (disp_valid),
+    .block        (ingress_block),
+    .start        (test_start),
+    .busy         ({top_test_busy, lane_mbist_busy}),
+    .fail         ({merger_fail, lane_mbist_fail[3], lane_mbist_fail[2], lane_mbist_fail[1], lane_mbist_fail[0]}),
+    .running      (mbist_running),
+    .done         (mbist_done),
+    .refused      (mbist_refused),
+    .result       (mbist_result),
+    .mbist_done   (mbist_event)
+  );
+
+  // No RF beat may enter from the edge that takes a start to the end of the
+  // test, so that the lanes see no load while the BIST port owns the SRAMs.
+  always_ff @(posedge clk_core)
+    if (core_rst_n)
+      assert (!(rf_valid && rf_ready && ingress_block))
+      else $error("RF beat accepted during the memory test");
+
   // STATUS MIRROR
   logic [3:0]  mirror_busy;
   logic [3:0]  mirror_error;
@@ -391,7 +528,8 @@
   logic [31:0] mirror_lines_out;
   logic [31:0] mirror_results;
   logic [31:0] mirror_errors;
-  logic [2:0]  mirror_events;
+  logic [20:0] mirror_mbist;
+  logic [3:0]  mirror_events;
 
   status_mirror u_status_mirror (
     .core_clk         (clk_core),
@@ -406,12 +544,15 @@
     .result_out       (result_out),
     .line_out         (line_out),
     .sad_high         (sad_high),
+    .mbist_status     ({mbist_refused, mbist_done, mbist_running, mbist_result}),
+    .mbist_done       (mbist_event),
     .mirror_busy      (mirror_busy),
     .mirror_error     (mirror_error),
     .mirror_lines_in  (mirror_lines_in),
     .mirror_lines_out (mirror_lines_out),
     .mirror_results   (mirror_results),
     .mirror_errors    (mirror_errors),
+    .mirror_mbist     (mirror_mbist),
     .mirror_events    (mirror_events)
   );
 
@@ -460,12 +601,16 @@
     .config_start      (config_start),
     .config_waiting    (config_waiting),
     .config_core_valid (config_core_valid),
+    .mbist_send        (mbist_send),
+    .mbist_start       (mbist_taken),
+    .mbist_waiting     (mbist_waiting),
     .mirror_busy       (mirror_busy),
     .mirror_error      (mirror_error),
     .mirror_lines_in   (mirror_lines_in),
     .mirror_lines_out  (mirror_lines_out),
     .mirror_results    (mirror_results),
     .mirror_errors     (mirror_errors),
+    .mirror_mbist      (mirror_mbist),
     .mirror_events     (mirror_events),
     .irq               (irq)
   );
diff -ruN -x build -x __pycache__ -x .pytest_cache a/rtl/top/status_mirror.sv b/rtl/top/status_mirror.sv
--- a/rtl/top/status_mirror.sv
+++ b/rtl/top/status_mirror.sv
@@ -13,6 +13,8 @@
   input  logic        result_out,
   input  logic        line_out,
   input  logic        sad_high,
+  input  logic [20:0] mbist_status,      // {refused, done, running, fail[17:0]}
+  input  logic        mbist_done,
 
   output logic [3:0]  mirror_busy,
   output logic [3:0]  mirror_error,
@@ -20,10 +22,11 @@
   output logic [31:0] mirror_lines_out,
   output logic [31:0] mirror_results,
   output logic [31:0] mirror_errors,
-  output logic [2:0]  mirror_events      // {sad_high, line_done, line_error}, one cycle a snapshot
+  output logic [20:0] mirror_mbist,
+  output logic [3:0]  mirror_events      // {mbist_done, sad_high, line_done, line_error}, one cycle a snapshot
 );
 
-  localparam int WIDTH = 139;
+  localparam int WIDTH = 161;
 
   // COUNTERS
   logic [3:0]       count_event;
@@ -52,11 +55,11 @@
 
   // EVENT FLAGS
   // Events seen in the cycle that takes a snapshot go into that snapshot.
-  logic [2:0] event_now;
-  logic [2:0] event_held;
+  logic [3:0] event_now;
+  logic [3:0] event_held;
   logic       snapshot_taken;
 
-  assign event_now = {sad_high, line_out, line_error};
+  assign event_now = {mbist_done, sad_high, line_out, line_error};
 
   always_ff @(posedge core_clk or negedge core_rst_n)
     if (!core_rst_n)
@@ -71,7 +74,7 @@
   logic [WIDTH-1:0] mirror;
   logic             arrive;
 
-  assign snapshot = {event_held | event_now, count[3], count[2], count[1], count[0], lane_error, lane_busy};
+  assign snapshot = {event_held | event_now, mbist_status, count[3], count[2], count[1], count[0], lane_error, lane_busy};
 
   cdc_handshake #(.WIDTH(WIDTH), .RESET_VALUE('0)) u_handshake (
     .src_clk         (core_clk),
@@ -96,6 +99,7 @@
   assign mirror_lines_out = mirror[71:40];
   assign mirror_results   = mirror[103:72];
   assign mirror_errors    = mirror[135:104];
-  assign mirror_events    = arrive ? mirror[138:136] : 3'b000;
+  assign mirror_mbist     = mirror[156:136];
+  assign mirror_events    = arrive ? mirror[160:157] : 4'b0000;
 
 endmodule
