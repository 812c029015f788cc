diff --git a/design.json b/design.json
index 155d708..67bdabc 100644
--- a/design.json
+++ b/design.json
@@ -53,7 +53,7 @@
     "inc": [],
     "data": ["tests/cases/march_faults.hex"],
     "timescale": "1ns/1ps",
-    "seconds": 10,
+    "seconds": 20,
     "plusargs": [
       "+test=workload",
       "+test=march_faults",
@@ -64,9 +64,9 @@
       "+test=mbist +sram_stuck=u_code,g_bank[2].u_log",
       "+test=reset_core",
       "+test=reset_axi",
-      "+test=reset_min +seed=1",
-      "+test=reset_min +seed=2",
-      "+test=scan_shift"
+      "+test=reset_min +seeds=1,2",
+      "+test=scan_shift",
+      "+test=stop_on_fail"
     ]
   },
   "spec": "doc/spec.rst",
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
diff --git a/tb/fbist_model.sv b/tb/fbist_model.sv
index 8f22e93..cd53eda 100644
--- a/tb/fbist_model.sv
+++ b/tb/fbist_model.sv
@@ -11,6 +11,9 @@ package fbist_model_pkg;
   localparam int TABLE_WORDS = 256;
   localparam int IMAGE_ROWS = 512;
 
+  // With STOP_ON_FAIL set, commands in the seven cycles after the failing read still leave.
+  localparam int STOP_CYCLES = 7;
+
   // Hamming positions of the data bits
   bit [127:0] position_mask [8] = '{default: '0};
   bit tables_ready = 0;
@@ -240,6 +243,7 @@ package fbist_model_pkg;
     bit [15:0] program_pulse;
     bit [15:0] erase_pulse;
     word_t compare_mask;
+    bit stop_on_fail;
     bit [127:0] image [IMAGE_ROWS];
 
     // With fewer lanes than banks, a read element reads the banks of lane group g (bank / lanes == g)
@@ -264,6 +268,10 @@ package fbist_model_pkg;
     longint cycles_run;
     int elements_run;
 
+    // command cycle of the first failing read (-1: none), and STATUS.stopped
+    longint first_fail;
+    bit stopped;
+
     function new(fbist_fault_map faults);
       this.faults = faults;
       lanes = 4;
@@ -288,6 +296,8 @@ package fbist_model_pkg;
       program_pulse = 16'h1;
       erase_pulse = 16'h1;
       compare_mask = '1;
+      stop_on_fail = 0;
+      stopped = 0;
       for (int l = 0; l <= 12; l++) begin
         code_limit[l] = '0;
         code_offset[l] = '0;
@@ -400,13 +410,13 @@ package fbist_model_pkg;
       end
     endfunction
 
-    // Compare one read and update the log, the counts and the repair list
-    function void record_read(int bank, int index, bit [15:0] addr, word_t expected);
+    // Compare one read and update the log, the counts and the repair list; 1 when it fails
+    function bit record_read(int bank, int index, bit [15:0] addr, word_t expected);
       word_t diff;
       bit [7:0] column;
       diff = (flash.read(bank, addr) ^ expected) & compare_mask;
       if (diff == '0)
-        return;
+        return 0;
       if (log_count[bank] < LOG_DEPTH) begin
         log_records[bank].push_back({7'(index), syndrome(diff), addr});
         log_count[bank]++;
@@ -419,6 +429,7 @@ package fbist_model_pkg;
         if (threshold != 0 && column_count[bank][column] == threshold)
           repairs[bank].push_back({15'b0, 7'(index), 2'(bank), column});
       end
+      return 1;
     endfunction
 
     // Run the decoded program from the saved flash state, for at most max_cycles command cycles.
@@ -428,16 +439,25 @@ package fbist_model_pkg;
       bit [15:0] addr;
       word_t word;
       int steps;
+      longint element_start;
       flash.copy_from(flash_before);
       clear_results();
       cycles_run = 0;
       elements_run = 0;
+      first_fail = -1;
+      element_start = 0;
       foreach (elements[index]) begin
         march = elements[index];
         steps = address_cycles(march);
-        if (max_cycles >= 0 && cycles_run >= max_cycles)
+        // The scheduler takes a template four cycles ahead of the ports, so an element whose
+        // start falls within three cycles after the last command that left is counted too.
+        if (max_cycles >= 0 && element_start >= max_cycles) begin
+          if (element_start < max_cycles + 4)
+            elements_run++;
           break;
+        end
         elements_run++;
+        element_start += element_cycles(index);
         for (int offset = 0; offset < address_count(); offset++) begin
           addr = march[TPL_DESCEND] ? 16'(addr_last - offset) : 16'(addr_first + offset);
           word = expected_word(march, addr);
@@ -449,7 +469,9 @@ package fbist_model_pkg;
               if (!bank_enable[b])
                 continue;
               case (march[2:0])
-                OP_READ:    if (bank_reads(b, step)) record_read(b, index, addr, word);
+                OP_READ:
+                  if (bank_reads(b, step) && record_read(b, index, addr, word) && first_fail < 0)
+                    first_fail = cycles_run - 1;
                 OP_PROGRAM: flash.program_word(b, addr, word);
                 default:    flash.erase(b, addr);
               endcase
@@ -459,7 +481,8 @@ package fbist_model_pkg;
       end
     endfunction
 
-    // Decode and run a whole test; the flash state of the previous test is the start
+    // Decode and run a whole test; the flash state of the previous test is the start. With the
+    // option set, the first failing read lets the commands of the next seven cycles leave.
     function void start_test();
       flash_before.copy_from(flash);
       decode();
@@ -467,12 +490,16 @@ package fbist_model_pkg;
       foreach (elements[index])
         total_cycles += element_cycles(index);
       run();
+      stopped = stop_on_fail && first_fail >= 0;
+      if (stopped && first_fail + 1 + STOP_CYCLES < total_cycles)
+        run(first_fail + 1 + STOP_CYCLES);
     endfunction
 
     // A test cut short after the given number of command cycles
     function void cut_test(longint cycles);
-      if (cycles < total_cycles)
+      if (cycles < cycles_run)
         run(cycles);
+      stopped = stop_on_fail && first_fail >= 0;
     endfunction
   endclass
 
diff --git a/tb/fbist_tb.sv b/tb/fbist_tb.sv
index be88a1b..9b6238e 100644
--- a/tb/fbist_tb.sv
+++ b/tb/fbist_tb.sv
@@ -16,6 +16,7 @@ module fbist_tb;
   localparam logic [15:0] A_PULSE = 16'h0018;
   localparam logic [15:0] A_MBIST_FAIL = 16'h001C;
   localparam logic [15:0] A_ELEMENTS = 16'h0020;
+  localparam logic [15:0] A_STOP_ON_FAIL = 16'h0028;
   localparam logic [15:0] A_MASK = 16'h0030;
   localparam logic [15:0] A_CODE_LIMIT = 16'h0080;
   localparam logic [15:0] A_CODE_OFFSET = 16'h00C0;
@@ -37,6 +38,7 @@ module fbist_tb;
   localparam int ST_MBIST_DONE = 4;
   localparam int ST_MBIST_FAIL = 5;
   localparam int ST_REFUSED = 6;
+  localparam int ST_STOPPED = 7;
 
   // a response that is not to wait on a running test comes within this many aclk cycles
   localparam int PROMPT_CYCLES = 32;
@@ -341,6 +343,15 @@ module fbist_tb;
   realtime first_read_time;
   realtime last_read_time;
 
+  realtime last_command_time;
+
+  // Stop on fail: the stream cycle of the read that stops the test, when its command was seen,
+  // and the commands that each bank got after it
+  longint stop_index;
+  bit stop_seen;
+  realtime stop_time;
+  int stop_after [4];
+
   // commands of one element of the test, timed for a power window
   int marked_element;
   bit marked_seen;
@@ -366,6 +377,19 @@ module fbist_tb;
     last_read_cycle = -1;
     bank_reads = 0;
     marked_seen = 0;
+    stop_index = model.stopped ? model.first_fail : -1;
+    stop_seen = 0;
+    for (int b = 0; b < 4; b++)
+      stop_after[b] = 0;
+  endfunction
+
+  // A time span in clk cycles, rounded to the nearest whole cycle
+  function automatic int whole_cycles(realtime span);
+    return $rtoi($floor(span / period_ns + 0.5));
+  endfunction
+
+  function automatic int cycles_since_stop();
+    return whole_cycles($realtime - stop_time);
   endfunction
 
   function automatic bit stream_complete();
@@ -420,6 +444,14 @@ module fbist_tb;
           active = 1;
       end
 
+      if (stop_seen && active) begin
+        if (cycles_since_stop() > STOP_CYCLES)
+          fail($sformatf("flash command %0d cycles after the failing read", cycles_since_stop()));
+        for (int b = 0; b < 4; b++)
+          if (flash_cmd[b] != CMD_IDLE)
+            stop_after[b]++;
+      end
+
       if (core_held)
         armed = 0;
       if (core_held || test_mode) begin
@@ -474,6 +506,11 @@ module fbist_tb;
             first_command_cycle = cycle;
           stream_started = 1;
           last_command_cycle = cycle;
+          last_command_time = $realtime;
+          if (issued == stop_index) begin
+            stop_seen = 1;
+            stop_time = $realtime;
+          end
           issued++;
           if (stream_element == marked_element) begin
             if (!marked_seen)
@@ -588,6 +625,7 @@ module fbist_tb;
 
   int fuse_mode;        // 0 ready, 1 random, 2 held low
   int fuse_percent;
+  bit fuse_pulse;       // one ready cycle while held low
   bit [31:0] fuse_expected [4][$];
   int fuse_received;
   logic hold_fuse;
@@ -596,6 +634,7 @@ module fbist_tb;
   initial begin
     fuse_mode = 0;
     fuse_percent = 50;
+    fuse_pulse = 0;
     fuse_received = 0;
     fuse_ready = 1;
     hold_fuse = 0;
@@ -605,7 +644,10 @@ module fbist_tb;
     case (fuse_mode)
       0: fuse_ready <= 1'b1;
       1: fuse_ready <= ($urandom_range(0, 99) < fuse_percent);
-      default: fuse_ready <= 1'b0;
+      default: begin
+        fuse_ready <= fuse_pulse;
+        fuse_pulse = 0;
+      end
     endcase
   end
 
@@ -656,6 +698,35 @@ module fbist_tb;
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Time at which a CTRL write with the abort bit is taken, both handshakes done
+
+  realtime abort_time;
+  bit abort_address_taken;
+  bit abort_data_taken;
+
+  initial begin
+    abort_time = -1.0;
+    abort_address_taken = 0;
+    abort_data_taken = 0;
+  end
+
+  always @(posedge aclk) begin
+    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
+      abort_address_taken = 0;
+      abort_data_taken = 0;
+    end
+    if (s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_awaddr == A_CTRL)
+      abort_address_taken = 1;
+    if (s_axi_wvalid && s_axi_wready === 1'b1 && s_axi_wdata[1] && s_axi_wstrb[0])
+      abort_data_taken = 1;
+    if (abort_address_taken && abort_data_taken) begin
+      abort_time = $realtime;
+      abort_address_taken = 0;
+      abort_data_taken = 0;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Control outputs are never unknown once both resets have acted
 
@@ -868,8 +939,11 @@ module fbist_tb;
         fail($sformatf("%s %s %04h took %0d aclk cycles", what, direction(write), addr, cycles));
     endtask
 
+    // STATUS.stopped may only be set once the read that stops the test has left
     task read_status(output logic [31:0] status);
       axi_read(A_STATUS, status, RESP_OKAY);
+      if (status[ST_STOPPED] === 1'b1 && !stop_seen)
+        fail($sformatf("STATUS %08h: stopped with no failing read since the start", status));
     endtask
 
     task wait_cycles(input int count);
@@ -971,13 +1045,19 @@ module fbist_tb;
       armed = 0;
       check(status[ST_ERROR] === model.decode_error,
             $sformatf("STATUS.error %0d, expected %0d", status[ST_ERROR], model.decode_error));
-      check(stream_complete(), $sformatf("test ended after %0d of %0d elements, step %0d",
-                                         stream_element, model.elements.size(), stream_step));
+      check(status[ST_STOPPED] === model.stopped,
+            $sformatf("STATUS.stopped %0d, expected %0d", status[ST_STOPPED], model.stopped));
+      if (model.stopped)
+        check(issued == model.cycles_run, $sformatf("stopped test issued %0d command cycles, expected %0d",
+                                                    issued, model.cycles_run));
+      else
+        check(stream_complete(), $sformatf("test ended after %0d of %0d elements, step %0d",
+                                           stream_element, model.elements.size(), stream_step));
       if (first_command_cycle >= 0)
         check(first_command_cycle - start_issue_cycle >= 256,
               $sformatf("first command %0d cycles after the start, before the counter clear",
                         first_command_cycle - start_issue_cycle));
-      expect_read(A_ELEMENTS, model.elements.size(), "ELEMENTS");
+      expect_read(A_ELEMENTS, model.elements_run, "ELEMENTS");
     endtask
 
     task run_test(input int limit_cycles = 60000);
@@ -1094,6 +1174,7 @@ module fbist_tb;
       expect_read(A_LFSR_SEED, 32'h1, "LFSR_SEED after reset");
       expect_read(A_THRESHOLD, 32'h0, "REPAIR_THRESHOLD after reset");
       expect_read(A_PULSE, 32'h00010001, "PULSE after reset");
+      expect_read(A_STOP_ON_FAIL, 32'h0, "STOP_ON_FAIL after reset");
       for (int k = 0; k < 4; k++)
         expect_read(A_MASK + 16'(4 * k), 32'hFFFFFFFF, "COMPARE_MASK after reset");
       expect_read(A_MASK + 16'd16, 32'h1FF, "COMPARE_MASK4 after reset");
@@ -1604,6 +1685,7 @@ module fbist_tb;
       expect_prompt(1, A_LFSR_SEED, RESP_SLVERR, {what, " register write"});
       expect_prompt(1, A_THRESHOLD, RESP_SLVERR, {what, " register write"});
       expect_prompt(1, A_PULSE, RESP_SLVERR, {what, " register write"});
+      expect_prompt(1, A_STOP_ON_FAIL, RESP_SLVERR, {what, " register write"});
       expect_prompt(1, A_MASK + 16'd8, RESP_SLVERR, {what, " register write"});
       expect_prompt(1, A_CODE_LIMIT + 16'd12, RESP_SLVERR, {what, " register write"});
       expect_prompt(1, A_CODE_OFFSET + 16'd44, RESP_SLVERR, {what, " register write"});
@@ -1625,6 +1707,7 @@ module fbist_tb;
       expect_read(A_LFSR_SEED, model.lfsr_seed, "LFSR_SEED");
       expect_read(A_THRESHOLD, {16'b0, model.threshold}, "REPAIR_THRESHOLD");
       expect_read(A_PULSE, {model.erase_pulse, model.program_pulse}, "PULSE");
+      expect_read(A_STOP_ON_FAIL, {31'b0, model.stop_on_fail}, "STOP_ON_FAIL");
       expect_read(A_MASK + 16'd8, model.compare_mask[95:64], "COMPARE_MASK2");
       expect_read(A_CODE_LIMIT + 16'd12, {19'b0, model.code_limit[4]}, "CODE_LIMIT4");
       expect_read(A_CODE_OFFSET + 16'd44, {24'b0, model.code_offset[12]}, "CODE_OFFSET12");
@@ -2472,6 +2555,552 @@ module fbist_tb;
       run_test();
       check_results(0, 2);
     endtask
+
+    // ---------------------------------------------------------------------------
+    // Stop on first fail
+
+    task set_stop_on_fail(input bit value);
+      axi_write(A_STOP_ON_FAIL, {31'b0, value}, RESP_OKAY);
+      model.stop_on_fail = value;
+    endtask
+
+    // A bank and address that read in stream cycle f of a read element that is the first one
+    function void read_at_cycle(input longint f, input bit descend, output int bank, output bit [15:0] addr);
+      longint offset;
+      int group;
+      offset = f / LANE_GROUPS;
+      group = int'(f % LANE_GROUPS);
+      addr = descend ? 16'(model.addr_last - offset) : 16'(model.addr_first + offset);
+      bank = group * LANES + int'(offset % LANES);
+    endfunction
+
+    // The stop against the model: the failing read left, and after it each bank got exactly the
+    // commands that the model's stream has in the next seven cycles
+    task check_stop(input string what);
+      int expected [4];
+      int element;
+      longint step;
+      bit [2:0] command;
+      bit [15:0] addr;
+      bit [1:0] margin;
+      word_t wdata;
+      int group;
+      check(stop_seen == model.stopped, $sformatf("%s: failing read seen %0d, model stopped %0d", what, stop_seen, model.stopped));
+      if (!model.stopped)
+        return;
+      for (int b = 0; b < 4; b++)
+        expected[b] = 0;
+      element = 0;
+      step = 0;
+      for (longint index = 0; index < model.cycles_run; index++) begin
+        if (index > model.first_fail) begin
+          model.command_at(element, step, command, addr, margin, wdata, group);
+          for (int b = 0; b < 4; b++)
+            if (group < 0 ? model.bank_enable[b] : model.bank_reads(b, group))
+              expected[b]++;
+        end
+        step++;
+        if (step >= model.element_cycles(element)) begin
+          step = 0;
+          element++;
+        end
+      end
+      for (int b = 0; b < 4; b++)
+        check(stop_after[b] == expected[b], $sformatf("%s: bank %0d got %0d commands after the failing read, expected %0d",
+                                                      what, b, stop_after[b], expected[b]));
+      $display("stop_on_fail %s: failing read in command cycle %0d of %0d, %0d cycles issued, after it %0d %0d %0d %0d",
+               what, model.first_fail, model.total_cycles, issued, stop_after[0], stop_after[1], stop_after[2], stop_after[3]);
+    endtask
+
+    task run_stop_test(input string what);
+      logic [31:0] status;
+      start_test();
+      wait_test_end(20000, status);
+      finish_test(status);
+      check(status[ST_DONE] === 1'b1, $sformatf("%s: STATUS %08h, expected done", what, status));
+      check_stop(what);
+      check_results(0, 2);
+      wait_fuse_drained();
+    endtask
+
+    task wait_first_command();
+      longint deadline;
+      deadline = cycle + 2000;
+      while (!stream_started && cycle < deadline)
+        @(posedge clk);
+      check(stream_started, "no command within 2000 cycles of the start");
+    endtask
+
+    task wait_failing_read();
+      longint deadline;
+      deadline = cycle + 20000;
+      while (!stop_seen && cycle < deadline)
+        @(posedge clk);
+      check(stop_seen, "the failing read never left");
+    endtask
+
+    // The register alone: reset value, one bit wide, byte strobe, whole words only
+    task stop_register();
+      logic [31:0] data;
+      logic [31:0] status;
+      expect_read(A_STOP_ON_FAIL, 32'h0, "STOP_ON_FAIL after reset");
+      axi_write(A_STOP_ON_FAIL, 32'hFFFF_FFFF, RESP_OKAY);
+      expect_read(A_STOP_ON_FAIL, 32'h1, "STOP_ON_FAIL width");
+      axi_write(A_STOP_ON_FAIL, 32'h0, RESP_OKAY, 4'b1110);
+      expect_read(A_STOP_ON_FAIL, 32'h1, "STOP_ON_FAIL after a write without byte 0");
+      axi_write(A_STOP_ON_FAIL + 16'd2, 32'h0, RESP_SLVERR);
+      axi_read(A_STOP_ON_FAIL + 16'd1, data, RESP_SLVERR);
+      expect_read(A_STOP_ON_FAIL, 32'h1, "STOP_ON_FAIL after an unaligned write");
+      axi_write(A_STOP_ON_FAIL, 32'hFFFF_FFFE, RESP_OKAY, 4'b0001);
+      expect_read(A_STOP_ON_FAIL, 32'h0, "STOP_ON_FAIL cleared");
+      axi_read(16'h0024, data, RESP_DECERR);
+      axi_write(16'h002C, 32'h1, RESP_DECERR);
+      read_status(status);
+      check(status[ST_STOPPED] === 1'b0, $sformatf("STATUS %08h after reset", status));
+      model.stop_on_fail = 0;
+    endtask
+
+    // A fail in each bank in turn. Stuck-at-0 cells fail the read of ones in the first element,
+    // stuck-at-1 cells the read of zeros in the third, so the four cases stop on the first or last
+    // address of an element. Later fails inside the seven cycles are logged, one after them is not.
+    task stop_each_bank();
+      fbist_program prog;
+      bit [3:0] enables [4] = '{4'hF, 4'b0011, 4'b0110, 4'b1100};
+      bit [15:0] first;
+      bit [15:0] last;
+
+      prog = new_program();
+      prog.add(read_raw_ones(0, 1));
+      prog.add(make_template(OP_PROGRAM, 0, PAT_SOLID, 0, 1));
+      prog.add(make_template(OP_READ, 1, PAT_SOLID, 0, 1, 2));
+      prog.add(make_template(OP_ERASE, 0));
+      prog.add(T_END);
+      prog.build();
+      load_program(prog);
+      set_stop_on_fail(1);
+
+      for (int b = 0; b < 4; b++) begin
+        first = 16'(16'h0400 + 16'h0040 * b);
+        last = 16'(first + 16'h001F);
+        faults.clear();
+        case (b)
+          0: begin
+            faults.add_stuck(0, first, 17, 0);
+            faults.add_stuck(3, 16'(first + 2), 130, 0);
+            faults.add_stuck(1, 16'(first + 20), 4, 0);
+          end
+          1: begin
+            faults.add_stuck(1, last, 60, 1);
+            faults.add_stuck(0, 16'(last - 1), 61, 1);
+            faults.add_stuck(3, first, 0, 0);
+          end
+          2: begin
+            faults.add_stuck(2, last, 127, 0);
+            faults.add_stuck(1, 16'(last - 1), 5, 1);
+          end
+          default: begin
+            faults.add_stuck(3, first, 128, 1);
+            faults.add_stuck(2, first, 3, 1);
+          end
+        endcase
+        set_registers(enables[b], first, last, 1, 2, 3);
+        run_stop_test($sformatf("bank %0d", b));
+        check(model.stopped && model.log_records[b].size() > 0 && model.log_records[b][0][15:0] == (b % 3 == 0 ? first : last),
+              $sformatf("stop_on_fail: the model does not stop on bank %0d", b));
+        if (b == 0 && LANES == 4)
+          for (int k = 0; k < 4; k++)
+            check(stop_after[k] == STOP_CYCLES, $sformatf("bank %0d got %0d reads after the failing one in an all-bank read element",
+                                                          k, stop_after[k]));
+      end
+    endtask
+
+    // A fail on the last read of the program, one three cycles before the end, and one whose
+    // seventh cycle is the last of its element, so the next element never starts
+    task stop_at_end();
+      fbist_program prog;
+      int bank;
+      bit [15:0] addr;
+      prog = new_program();
+      prog.add(make_template(OP_ERASE, 1));
+      prog.add(read_raw_ones(1, 3));
+      prog.add(T_END);
+      prog.build();
+      load_program(prog);
+      set_stop_on_fail(1);
+
+      faults.clear();
+      faults.add_stuck(3, 16'h0600, 100, 0);
+      set_registers(4'hF, 16'h0600, 16'h060F, 0);
+      run_stop_test("last read");
+      check(model.first_fail == model.total_cycles - 1 && model.cycles_run == model.total_cycles,
+            "stop_on_fail: the model's fail is not on the last read");
+
+      faults.clear();
+      faults.add_stuck(0, 16'h0603, 9, 0);
+      faults.add_stuck(2, 16'h0601, 9, 0);
+      run_stop_test("three reads before the end");
+      check(model.cycles_run == model.total_cycles, "stop_on_fail: the model cuts a fail near the end");
+
+      prog = new_program();
+      prog.add(read_raw_ones(0, 2));
+      prog.add(read_raw_ones(1));
+      prog.add(T_END);
+      prog.build();
+      load_program(prog);
+      set_registers(4'hF, 16'h0610, 16'h062F, 0);
+      read_at_cycle(32 * LANE_GROUPS - 1 - STOP_CYCLES, 0, bank, addr);
+      faults.clear();
+      faults.add_stuck(bank, addr, 33, 0);
+      run_stop_test("seven cycles before the next element");
+      // The second element issues nothing, but the scheduler took it before the stop.
+      check(model.elements_run == 2 && model.cycles_run == 32 * LANE_GROUPS,
+            "stop_on_fail: the model's ELEMENTS count at an element boundary");
+    endtask
+
+    // Back to back: the next start clears STATUS.stopped, a fail that the mask hides or that sits
+    // in a disabled bank does not stop, and with the option clear the test runs to its END
+    task stop_back_to_back();
+      fbist_program prog;
+      logic [31:0] status;
+      word_t mask;
+
+      prog = new_program();
+      prog.add(read_raw_ones(0));
+      prog.add(read_raw_ones(1, 1));
+      prog.add(T_END);
+      prog.build();
+      load_program(prog);
+      faults.clear();
+      faults.add_stuck(1, 16'h0710, 44, 0);
+      faults.add_stuck(1, 16'h0712, 45, 0);
+      faults.add_stuck(1, 16'h0738, 44, 0);
+      set_stop_on_fail(1);
+      set_registers(4'hF, 16'h0700, 16'h073F, 1);
+      run_stop_test("back to back, first");
+
+      mask = '1;
+      mask[44] = 0;
+      mask[45] = 0;
+      set_registers(4'hF, 16'h0700, 16'h073F, 1, 1, 1, 1, mask);
+      start_test();
+      read_status(status);
+      check(status[ST_BUSY] === 1'b1 && status[ST_STOPPED] === 1'b0 && status[ST_DONE] === 1'b0,
+            $sformatf("stop_on_fail: STATUS %08h just after the next start", status));
+      wait_test_end(20000, status);
+      finish_test(status);
+      check(!model.stopped && model_fails() == 0, "stop_on_fail: the mask leaves a fail in the model");
+      check_results(0, 2);
+
+      set_registers(4'b1101, 16'h0700, 16'h073F, 1);
+      run_stop_test("fail in a disabled bank");
+      check(!model.stopped, "stop_on_fail: the model stops on a disabled bank");
+
+      set_stop_on_fail(0);
+      set_registers(4'hF, 16'h0700, 16'h073F, 1);
+      run_stop_test("option clear after a stop");
+      check(!model.stopped && model.log_count[1] == 6 && model.repairs[1].size() == 3,
+            "stop_on_fail: the model with the option clear");
+    endtask
+
+    // The option written during a test answers SLVERR and leaves the test as it started
+    task stop_written_in_test();
+      fbist_program prog;
+      logic [31:0] status;
+
+      prog = new_program();
+      prog.add(read_raw_ones(0, 2));
+      prog.add(T_END);
+      prog.build();
+      load_program(prog);
+      faults.clear();
+      faults.add_stuck(2, 16'h0802, 77, 0);
+      faults.add_stuck(0, 16'h08C8, 78, 0);
+      set_registers(4'hF, 16'h0800, 16'h08FF, 0);
+
+      set_stop_on_fail(0);
+      start_test();
+      wait_first_command();
+      wait_cycles(20);
+      expect_prompt(1, A_STOP_ON_FAIL, RESP_SLVERR, "STOP_ON_FAIL set during a test");
+      axi_write(A_STOP_ON_FAIL, 32'h1, RESP_SLVERR);
+      expect_read(A_STOP_ON_FAIL, 32'h0, "STOP_ON_FAIL after writes during a test");
+      wait_test_end(20000, status);
+      finish_test(status);
+      check_stop("set during a test");
+      check_results(0, 2);
+
+      faults.clear();
+      faults.add_stuck(0, 16'h08C8, 78, 0);
+      set_stop_on_fail(1);
+      start_test();
+      wait_first_command();
+      wait_cycles(20);
+      axi_write(A_STOP_ON_FAIL, 32'h0, RESP_SLVERR);
+      expect_read(A_STOP_ON_FAIL, 32'h1, "STOP_ON_FAIL after a write during a test");
+      check(!stop_seen, "stop_on_fail: the failing read left before the write");
+      wait_test_end(20000, status);
+      finish_test(status);
+      check_stop("cleared during a test");
+      check_results(0, 2);
+    endtask
+
+    // CTRL.abort around the failing read. The abort's own latency is measured with the option
+    // clear; with the option set, the last command must then be whichever comes first, the abort's
+    // or the seventh cycle after the failing read, and STATUS.stopped must follow the failing read.
+    task stop_with_abort();
+      fbist_program prog;
+      logic [31:0] status;
+      int latency [2];
+      int cut [2];
+      int bank;
+      bit [15:0] addr;
+      longint f;
+      int expected_last;
+      int last;
+      int stop_last;
+      int outcomes [3];
+      int earliest;
+      int latest;
+
+      prog = new_program();
+      prog.add(read_raw_ones(1, 1));
+      prog.add(T_END);
+      prog.build();
+      load_program(prog);
+      set_registers(4'hF, 16'h0A00, 16'h0AFF, 0);
+      u_axi.random_timing = 0;
+
+      set_stop_on_fail(0);
+      for (int k = 0; k < 2; k++) begin
+        faults.clear();
+        faults.add_stuck(1, 16'h0A80, 12, 0);
+        start_test();
+        wait_first_command();
+        wait_cycles(60 + k);
+        abort_time = -1.0;
+        axi_write(A_CTRL, CTRL_ABORT, RESP_OKAY);
+        wait_test_end(2000, status);
+        armed = 0;
+        check(abort_time > 0, "stop_on_fail: abort write not seen");
+        latency[k] = whole_cycles(last_command_time - abort_time);
+        cut[k] = int'(issued);
+        model.cut_test(issued);
+        check(status[ST_STOPPED] === 1'b0 && status[ST_ERROR] === 1'b0, $sformatf("stop_on_fail: STATUS %08h after an abort", status));
+        check_results(0, 1);
+      end
+      check(latency[0] == latency[1], $sformatf("stop_on_fail: abort latency %0d then %0d cycles", latency[0], latency[1]));
+      $display("stop_on_fail: abort leaves its last command %0d cycles after the write is taken, %0d and %0d cycles issued",
+               latency[0], cut[0], cut[1]);
+
+      // The failing read moves one command cycle at a time across the abort.
+      set_stop_on_fail(1);
+      outcomes = '{0, 0, 0};
+      earliest = 1000;
+      latest = -1000;
+      for (int j = 0; j < 14; j++) begin
+        f = cut[0] - 11 + j;
+        read_at_cycle(f, 1, bank, addr);
+        faults.clear();
+        faults.add_stuck(bank, addr, 90, 0);
+        faults.add_stuck((bank + 1) % 4, 16'(addr - 1), 91, 0);
+        start_test();
+        check(model.first_fail == f, $sformatf("stop_on_fail: model fails in cycle %0d, placed in %0d", model.first_fail, f));
+        wait_first_command();
+        wait_cycles(60);
+        abort_time = -1.0;
+        axi_write(A_CTRL, CTRL_ABORT, RESP_OKAY);
+        wait_test_end(2000, status);
+        armed = 0;
+        check(abort_time > 0, "stop_on_fail: abort write not seen");
+        last = whole_cycles(last_command_time - abort_time);
+        stop_last = whole_cycles(stop_time - abort_time) + STOP_CYCLES;
+        expected_last = latency[0];
+        if (stop_seen && whole_cycles(abort_time - stop_time) < earliest)
+          earliest = whole_cycles(abort_time - stop_time);
+        if (stop_seen && whole_cycles(abort_time - stop_time) > latest)
+          latest = whole_cycles(abort_time - stop_time);
+        if (!stop_seen)
+          outcomes[0]++;
+        else if (stop_last < latency[0])
+          outcomes[1]++;
+        else
+          outcomes[2]++;
+        if (stop_seen && stop_last < expected_last)
+          expected_last = stop_last;
+        check(last == expected_last, $sformatf("stop_on_fail: fail in cycle %0d, abort after %0d: last command %0d cycles after the abort, expected %0d",
+                                               f, cut[0], last, expected_last));
+        model.cut_test(issued);
+        check(status[ST_DONE] === 1'b1 && status[ST_STOPPED] === model.stopped && status[ST_ERROR] === 1'b0,
+              $sformatf("stop_on_fail: STATUS %08h with the fail in cycle %0d, expected stopped %0d", status, f, model.stopped));
+        check(stop_seen == model.stopped, "stop_on_fail: failing read and model disagree after the abort");
+        expect_read(A_ELEMENTS, model.elements_run, "ELEMENTS after the abort");
+        check_results(0, 1);
+      end
+      $display("stop_on_fail: abort before the failing read %0d times, stop first %0d, abort first with the read in flight %0d",
+               outcomes[0], outcomes[1], outcomes[2]);
+      $display("stop_on_fail: with the failing read out, the abort was taken from %0d to %0d cycles after its command",
+               earliest, latest);
+      check(outcomes[0] > 0 && outcomes[1] > 0 && outcomes[2] > 0 && earliest <= 0 && latest >= STOP_CYCLES,
+            "stop_on_fail: the abort cases miss an order");
+      u_axi.random_timing = 1;
+    endtask
+
+    // A full repair queue. Records left queued by a test with fuse_ready low hold the next test
+    // before its first command; single ready cycles let it go, its first read fails, and the fails
+    // of the reads in flight reach the queue while it holds the scheduler again. The test must
+    // end from the hold, with fuse_ready still low, and every record must follow.
+    task stop_full_queue();
+      fbist_program prog;
+      logic [31:0] status;
+      int pulses;
+
+      prog = new_program();
+      prog.add(read_raw_ones(0));
+      prog.add(T_END);
+      prog.build();
+      load_program(prog);
+
+      // The last six reads fail, so every command has left before their records arrive.
+      set_stop_on_fail(0);
+      faults.clear();
+      for (int k = 0; k < 6; k++)
+        faults.add_stuck(2, 16'(16'h0C1F - k), 20 + k, 0);
+      set_registers(4'hF, 16'h0C00, 16'h0C1F, 1);
+      fuse_mode = 2;
+      run_test();
+      check_results(0, 2);
+      check(fuse_pending() == 6, $sformatf("stop_on_fail: %0d repair records queued, expected 6", fuse_pending()));
+
+      set_stop_on_fail(1);
+      faults.clear();
+      faults.dead_bank[2] = 1;
+      faults.dead_word = '0;
+      set_registers(4'hF, 16'h0D00, 16'h0D3F, 1);
+
+      // The model's records join the fuse checker only after the end, once they are cut to what left.
+      model.start_test();
+      arm_stream();
+      gap_check = 0;
+      start_issue_cycle = cycle;
+      axi_write(A_CTRL, CTRL_START, RESP_OKAY);
+      wait_cycles(600);
+      check(!stream_started, "stop_on_fail: the queued records do not hold the scheduler");
+      pulses = 0;
+      while (!stream_started && pulses < 16) begin
+        fuse_pulse = 1;
+        pulses++;
+        wait_cycles(40);
+      end
+      check(stream_started, "stop_on_fail: the scheduler does not leave the hold");
+      wait_test_end(5000, status);
+      check(fuse_valid === 1'b1, "stop_on_fail: no record waiting when the stopped test ends");
+
+      // The scheduler may hold inside the seven cycles, so the model follows what left.
+      model.cut_test(issued);
+      finish_test(status);
+      check_stop("full repair queue");
+      for (int b = 0; b < 4; b++)
+        for (int i = 0; i < model.repairs[b].size(); i++)
+          fuse_expected[b].push_back(model.repairs[b][i]);
+      check(model.repairs[2].size() == model.log_count[2] && model.log_count[2] > 0,
+            "stop_on_fail: the model queues no record from the reads in flight");
+      $display("stop_on_fail: %0d ready cycles ended the hold, %0d records wait after the test", pulses, fuse_pending());
+      check_results(0, 2);
+      fuse_mode = 1;
+      wait_fuse_drained();
+      fuse_mode = 0;
+    endtask
+
+    // Resets while the stop is under way
+    task stop_with_resets();
+      fbist_program prog;
+      logic [31:0] status;
+
+      prog = new_program();
+      prog.add(read_raw_ones(0));
+      prog.add(make_template(OP_ERASE, 1));
+      prog.add(T_END);
+      prog.build();
+      load_program(prog);
+      faults.clear();
+      faults.add_stuck(1, 16'h0E21, 50, 0);
+      faults.add_stuck(3, 16'h0E22, 51, 0);
+      set_registers(4'hF, 16'h0E00, 16'h0E7F, 1);
+      set_stop_on_fail(1);
+
+      // AXI reset: the test and the stop go on, the register and STATUS keep their values
+      start_test();
+      wait_failing_read();
+      wait_cycles(1);
+      pulse_resets(0, 1, 8, 0.4);
+      wait_cycles(4);
+      wait_test_end(2000, status);
+      finish_test(status);
+      check_stop("AXI reset");
+      expect_read(A_STOP_ON_FAIL, 32'h1, "STOP_ON_FAIL after an AXI reset");
+      check_results(0, 2);
+      wait_fuse_drained();
+
+      // core reset: ends the test and clears the register and STATUS.stopped
+      start_test();
+      wait_failing_read();
+      wait_cycles(2);
+      pulse_resets(1, 0, 8, 0.6);
+      cut_model_test();
+      check(stop_seen, "stop_on_fail: no failing read before the core reset");
+      wait_cycles(6);
+      check_reset_values();
+
+      // the same fails then run to the END of the program
+      set_registers(4'hF, 16'h0E00, 16'h0E7F, 1);
+      load_code(prog.code_limit, prog.code_offset);
+      run_test();
+      check(!model.stopped && model.log_count[1] == 1 && model.log_count[3] == 1, "stop_on_fail: the model after the core reset");
+      check_results(0, 2);
+      wait_fuse_drained();
+    endtask
+
+    // MBIST compares nothing on the lanes, so the option cannot stop it, and it cannot be
+    // written while MBIST runs. STATUS.stopped stays from the last test.
+    task stop_and_mbist();
+      fbist_program prog;
+      logic [31:0] status;
+
+      prog = new_program();
+      prog.add(read_raw_ones(0));
+      prog.add(T_END);
+      prog.build();
+      load_program(prog);
+      faults.clear();
+      faults.add_stuck(0, 16'h0F05, 1, 0);
+      set_registers(4'hF, 16'h0F00, 16'h0F3F, 0);
+      set_stop_on_fail(1);
+      run_stop_test("before MBIST");
+
+      axi_write(A_CTRL, CTRL_MBIST, RESP_OKAY);
+      wait_cycles(20);
+      expect_prompt(1, A_STOP_ON_FAIL, RESP_SLVERR, "STOP_ON_FAIL written during MBIST");
+      axi_write(A_STOP_ON_FAIL, 32'h0, RESP_SLVERR);
+      expect_read(A_STOP_ON_FAIL, 32'h1, "STOP_ON_FAIL after a write during MBIST");
+      wait_mbist(status);
+      check_mbist_result(status, "stop_on_fail");
+      check(status[ST_STOPPED] === 1'b1 && status[ST_DONE] === 1'b1,
+            $sformatf("stop_on_fail: STATUS %08h after MBIST, expected done and stopped kept", status));
+      for (int b = 0; b < 4; b++)
+        expect_read(A_LOG_COUNT + 16'(4 * b), 32'h0, "LOG_COUNT after MBIST");
+    endtask
+
+    task test_stop_on_fail();
+      stop_register();
+      stop_each_bank();
+      stop_at_end();
+      stop_back_to_back();
+      stop_written_in_test();
+      stop_with_abort();
+      stop_full_queue();
+      stop_with_resets();
+      stop_and_mbist();
+    endtask
   endclass
 
   fbist_bench bench;
@@ -2481,6 +3110,25 @@ module fbist_tb;
 
   longint watchdog_cycles;
 
+  // +seeds=1,2 runs the whole test once for each seed, power-up included
+  int seeds [$];
+
+  function automatic void read_seeds();
+    string list;
+    int from;
+    seeds.delete();
+    if (!$value$plusargs("seeds=%s", list)) begin
+      seeds.push_back(seed);
+      return;
+    end
+    from = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        seeds.push_back(list.substr(from, i - 1).atoi());
+        from = i + 1;
+      end
+  endfunction
+
   initial begin
     test_mode = 0;
     scan_en = 0;
@@ -2493,6 +3141,9 @@ module fbist_tb;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     void'($value$plusargs("seed=%d", seed));
+    read_seeds();
+    watchdog_cycles = 400_000 * LANE_GROUPS * seeds.size();
+    seed = seeds[0];
     void'($urandom(seed));
     read_stuck_macros();
 
@@ -2509,29 +3160,46 @@ module fbist_tb;
     u_axi.random_timing = test_name != "workload";
     fuse_mode = 0;
 
-    bench.check_model();
-
-    if (test_name == "reset_min")
-      bench.power_up(8, 8);
-    else
-      bench.power_up(10, 10);
-    if (!core_seen || !axi_seen)
-      fail("power-up reset never took hold");
-
-    case (test_name)
-      "workload":      bench.test_workload();
-      "march_faults":  bench.test_march_faults();
-      "program_erase": bench.test_program_erase();
-      "backpressure":  bench.test_backpressure();
-      "long_program":  bench.test_long_program();
-      "windows":       bench.test_windows();
-      "mbist":         bench.test_mbist();
-      "reset_core":    bench.test_reset_core();
-      "reset_axi":     bench.test_reset_axi();
-      "reset_min":     bench.test_reset_min();
-      "scan_shift":    bench.test_scan_shift();
-      default:         fail({"unknown test ", test_name});
-    endcase
+    foreach (seeds[k]) begin
+      // Later seeds start over from a powered block, with both resets asserted between clock edges.
+      if (k > 0) begin
+        seed = seeds[k];
+        void'($urandom(seed));
+        faults.clear();
+        fuse_mode = 0;
+        bench.wait_cycles(4);
+        @(negedge clk);
+      end
+      if (seeds.size() > 1)
+        $display("seed %0d", seed);
+
+      bench.check_model();
+
+      if (test_name == "reset_min")
+        bench.power_up(8, 8);
+      else
+        bench.power_up(10, 10);
+      if (!core_seen || !axi_seen)
+        fail("power-up reset never took hold");
+      if (k > 0)
+        model.set_reset_values();
+
+      case (test_name)
+        "workload":      bench.test_workload();
+        "march_faults":  bench.test_march_faults();
+        "program_erase": bench.test_program_erase();
+        "backpressure":  bench.test_backpressure();
+        "long_program":  bench.test_long_program();
+        "windows":       bench.test_windows();
+        "mbist":         bench.test_mbist();
+        "reset_core":    bench.test_reset_core();
+        "reset_axi":     bench.test_reset_axi();
+        "reset_min":     bench.test_reset_min();
+        "scan_shift":    bench.test_scan_shift();
+        "stop_on_fail":  bench.test_stop_on_fail();
+        default:         fail({"unknown test ", test_name});
+      endcase
+    end
 
     bench.wait_cycles(20);
     if (fuse_pending() > 0)
@@ -2551,8 +3219,8 @@ module fbist_tb;
   end
 
   // watchdog
+  // The limit is set by the main process at time 0, for each seed of the run.
   initial begin
-    watchdog_cycles = 400_000 * LANE_GROUPS;
     #1;
     wait (cycle >= watchdog_cycles);
     $display("watchdog: %0d cycles in test %s", cycle, test_name);
