diff --git a/rtl/fbist.sv b/rtl/fbist.sv
index de6f921..6d5edaf 100644
--- a/rtl/fbist.sv
+++ b/rtl/fbist.sv
@@ -179,6 +179,7 @@ module fbist
   logic         mbist_busy;
   logic         mbist_done;
   logic [12:0]  mbist_fail;
+  logic [3:0]   fail_valid;
 
   fbist_regs u_regs (
     .clk                (clk),
@@ -228,7 +229,8 @@ module fbist
     .mbist_start        (mbist_start),
     .mbist_busy         (mbist_busy),
     .mbist_done         (mbist_done),
-    .mbist_fail         (mbist_fail)
+    .mbist_fail         (mbist_fail),
+    .compare_fail       (fail_valid)
   );
 
   // MBIST broadcast
@@ -532,7 +534,6 @@ module fbist
   localparam int SHARE = BANKS / LANES;
 
   logic [BANKS*WORD_BITS-1:0] flash_rdata_all;
-  logic [3:0]                 fail_valid;
   logic [63:0]                fail_addr;
   logic [35:0]                fail_syndrome;
   logic [27:0]                fail_element;
diff --git a/rtl/fbist_regs.sv b/rtl/fbist_regs.sv
index e094e4b..3413882 100644
--- a/rtl/fbist_regs.sv
+++ b/rtl/fbist_regs.sv
@@ -57,6 +57,7 @@ module fbist_regs
   input  logic [7:0]   element_count,
   input  logic [35:0]  log_count,
   input  logic [63:0]  log_overflow,
+  input  logic [3:0]   compare_fail,
 
   // MBIST
   output logic         mbist_start,
@@ -133,6 +134,7 @@ module fbist_regs
   logic                 sel_mbist_fail;
   logic                 sel_elements;
   logic                 sel_log_count;
+  logic                 sel_stop;
   logic [CONFIGS-1:0]   sel_config;
   logic                 sel_program;
   logic                 sel_code;
@@ -150,6 +152,7 @@ module fbist_regs
   assign sel_mbist_fail = req_addr[15:2] == 14'h0007;
   assign sel_elements = req_addr[15:2] == 14'h0008;
   assign sel_log_count = req_addr[15:4] == 12'h010;
+  assign sel_stop = req_addr[15:2] == 14'h000A;
   assign sel_program = req_addr[15:12] == 4'h1;
   assign sel_code = req_addr[15:10] == 6'b0010_00;
   assign sel_image = req_addr[15:13] == 3'b010;
@@ -166,7 +169,7 @@ module fbist_regs
   assign read_only = sel_status | sel_mbist_fail | sel_elements | sel_log_count;
   assign config_hit = |sel_config;
   assign store_window = sel_program | sel_code | sel_image | sel_count;
-  assign mapped = sel_ctrl | read_only | config_hit | store_window | sel_log;
+  assign mapped = sel_ctrl | read_only | config_hit | sel_stop | store_window | sel_log;
 
   // activity
   logic test_pending_q;
@@ -204,7 +207,7 @@ module fbist_regs
     end else if (sel_log) begin
       code = mbist_active ? RESP_SLVERR : RESP_OKAY;
       forward = !mbist_active;
-    end else if (config_hit && req_write) begin
+    end else if ((config_hit || sel_stop) && req_write) begin
       code = active ? RESP_SLVERR : RESP_OKAY;
       config_write = !active;
     end
@@ -216,6 +219,7 @@ module fbist_regs
   logic mbist_taken;
   logic abort_taken;
   logic refuse;
+  logic stop_request;
 
   assign ctrl_write = request && req_write && sel_ctrl && aligned && req_wstrb[0];
   assign start_taken = ctrl_write && req_wdata[0] && !active;
@@ -244,7 +248,7 @@ module fbist_regs
       refused_q <= 1'b0;
     end else begin
       test_start_q <= start_taken;
-      test_abort_q <= abort_taken;
+      test_abort_q <= abort_taken | stop_request;
       mbist_start_q <= mbist_taken;
       log_clear_q <= start_taken | mbist_taken;
 
@@ -281,6 +285,38 @@ module fbist_regs
     end
   end
 
+  // stop on fail
+  // A failing compare is registered once near the lanes, and the abort follows one cycle later, so
+  // the last flash command leaves 7 cycles after the failing read's command. Only the first fail of
+  // a test raises the abort.
+  logic stop_write;
+  logic stop_enable_q;
+  logic fail_seen_q;
+  logic stopped_q;
+
+  assign stop_write = request && config_write && sel_stop && req_wstrb[0];
+  assign stop_request = stop_enable_q && fail_seen_q && !stopped_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stop_enable_q <= 1'b0;
+      fail_seen_q <= 1'b0;
+      stopped_q <= 1'b0;
+    end else begin
+      if (stop_write) begin
+        stop_enable_q <= req_wdata[0];
+      end
+
+      fail_seen_q <= |compare_fail;
+
+      if (start_taken) begin
+        stopped_q <= 1'b0;
+      end else if (stop_request) begin
+        stopped_q <= 1'b1;
+      end
+    end
+  end
+
   assign test_start = test_start_q;
   assign test_abort = test_abort_q;
   assign mbist_start = mbist_start_q;
@@ -367,7 +403,8 @@ module fbist_regs
   logic [31:0] status_word;
   logic [31:0] register_data;
 
-  assign status_word = {25'd0,
+  assign status_word = {24'd0,
+                        stopped_q,
                         refused_q,
                         |mbist_fail,
                         mbist_done_q,
@@ -387,6 +424,9 @@ module fbist_regs
     if (sel_elements) begin
       register_data = {24'd0, element_count};
     end
+    if (sel_stop) begin
+      register_data = {31'd0, stop_enable_q};
+    end
     if (sel_log_count) begin
       register_data = {log_overflow[16 * req_addr[3:2] +: 16], 7'd0, log_count[9 * req_addr[3:2] +: 9]};
     end
