diff --git a/rtl/fbist.sv b/rtl/fbist.sv
index 6d5edaf..1a4e7f8 100644
--- a/rtl/fbist.sv
+++ b/rtl/fbist.sv
@@ -339,6 +339,7 @@ module fbist
   logic [31:0] template_data;
   logic        template_valid;
   logic        template_ready;
+  logic        element_started;
 
   fbist_huff_decoder u_decoder (
     .clk              (clk),
@@ -373,6 +374,7 @@ module fbist
     .template_data    (template_data),
     .template_valid   (template_valid),
     .template_ready   (template_ready),
+    .element_started  (element_started),
     .element_count    (element_count),
     .decoder_error    (decoder_error)
   );
@@ -435,7 +437,9 @@ module fbist
     .issue_read     (issue_read),
     .issue_banks    (issue_banks),
     .issue_addr     (issue_addr),
-    .issue_element  (issue_element)
+    .issue_element  (issue_element),
+    .element_count_odd (element_count[0]),
+    .element_started   (element_started)
   );
 
   // image stores
diff --git a/rtl/fbist_huff_decoder.sv b/rtl/fbist_huff_decoder.sv
index 4623e70..eb3a811 100644
--- a/rtl/fbist_huff_decoder.sv
+++ b/rtl/fbist_huff_decoder.sv
@@ -50,6 +50,7 @@ module fbist_huff_decoder
   output logic [31:0]  template_data,
   output logic         template_valid,
   input  logic         template_ready,
+  input  logic         element_started,
   output logic [7:0]   element_count,
   output logic         decoder_error
 );
@@ -365,7 +366,7 @@ module fbist_huff_decoder
       element_count <= '0;
       decoder_error <= 1'b0;
     end else begin
-      if (pop && (head[2:0] != OP_END)) begin
+      if (element_started) begin
         element_count <= element_count + 8'd1;
       end
       if ((error_pending || push_error) && (count_next == 4'd1) && !abort) begin
diff --git a/rtl/fbist_scheduler.sv b/rtl/fbist_scheduler.sv
index a93dbbe..8476415 100644
--- a/rtl/fbist_scheduler.sv
+++ b/rtl/fbist_scheduler.sv
@@ -63,7 +63,11 @@ module fbist_scheduler
   output logic         issue_read,
   output logic [3:0]   issue_banks,
   output logic [15:0]  issue_addr,
-  output logic [6:0]   issue_element
+  output logic [6:0]   issue_element,
+
+  // element count
+  input  logic         element_count_odd,
+  output logic         element_started
 );
 
   localparam int GROUPS = (BANKS + LANES - 1) / LANES;
@@ -345,6 +349,11 @@ module fbist_scheduler
   assign late_element = stage_element[20:14];
   assign late_read = late_cmd == CMD_READ;
 
+  // first command of an element
+  // The decoder counts an element when its first command is loaded into the port registers. Elements reach
+  // the ports in order, and until then the count equals the element's index, so bit 0 is enough to compare.
+  assign element_started = late_valid && (|late_banks) && (late_element[0] == element_count_odd);
+
   // issue tags, cycle 0
   always_ff @(posedge pipe_clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/tb/fbist_model.sv b/tb/fbist_model.sv
index cd53eda..0505fc9 100644
--- a/tb/fbist_model.sv
+++ b/tb/fbist_model.sv
@@ -267,6 +267,7 @@ package fbist_model_pkg;
     longint total_cycles;
     longint cycles_run;
     int elements_run;
+    int elements_taken;
 
     // command cycle of the first failing read (-1: none), and STATUS.stopped
     longint first_fail;
@@ -440,24 +441,28 @@ package fbist_model_pkg;
       word_t word;
       int steps;
       longint element_start;
+      bit commanded;
+      bit counted;
       flash.copy_from(flash_before);
       clear_results();
       cycles_run = 0;
       elements_run = 0;
+      elements_taken = 0;
       first_fail = -1;
       element_start = 0;
       foreach (elements[index]) begin
         march = elements[index];
         steps = address_cycles(march);
-        // The scheduler takes a template four cycles ahead of the ports, so an element whose
-        // start falls within three cycles after the last command that left is counted too.
+        // The scheduler takes a template four cycles ahead of the ports, so after a cut it has
+        // also taken an element that starts within three cycles after the last command that left.
         if (max_cycles >= 0 && element_start >= max_cycles) begin
           if (element_start < max_cycles + 4)
-            elements_run++;
+            elements_taken++;
           break;
         end
-        elements_run++;
+        elements_taken++;
         element_start += element_cycles(index);
+        counted = 0;
         for (int offset = 0; offset < address_count(); offset++) begin
           addr = march[TPL_DESCEND] ? 16'(addr_last - offset) : 16'(addr_first + offset);
           word = expected_word(march, addr);
@@ -465,9 +470,11 @@ package fbist_model_pkg;
             if (max_cycles >= 0 && cycles_run >= max_cycles)
               break;
             cycles_run++;
+            commanded = 0;
             for (int b = 0; b < 4; b++) begin
               if (!bank_enable[b])
                 continue;
+              commanded |= march[2:0] != OP_READ || bank_reads(b, step);
               case (march[2:0])
                 OP_READ:
                   if (bank_reads(b, step) && record_read(b, index, addr, word) && first_fail < 0)
@@ -476,6 +483,12 @@ package fbist_model_pkg;
                 default:    flash.erase(b, addr);
               endcase
             end
+
+            // ELEMENTS counts an element once one of its commands is on the ports
+            if (commanded && !counted) begin
+              elements_run++;
+              counted = 1;
+            end
           end
         end
       end
diff --git a/tb/fbist_tb.sv b/tb/fbist_tb.sv
index 9b6238e..6d10d4d 100644
--- a/tb/fbist_tb.sv
+++ b/tb/fbist_tb.sv
@@ -43,6 +43,11 @@ module fbist_tb;
   // a response that is not to wait on a running test comes within this many aclk cycles
   localparam int PROMPT_CYCLES = 32;
 
+  // tests per aclk phase that move the reads of ELEMENTS and STATUS one cycle at a time, and how
+  // many command cycles ahead of its event the first read is aimed
+  localparam int STATUS_SWEEP = 12;
+  localparam int STATUS_LEAD = 12;
+
   // The design is built with four lanes unless the bench is compiled with FBIST_LANES.
 `ifdef FBIST_LANES
   localparam int LANES = `FBIST_LANES;
@@ -332,6 +337,8 @@ module fbist_tb;
   int stream_element;
   longint stream_step;
   longint issued;
+  int elements_seen;
+  realtime element_seen_time [int];
   bit stream_started;
   bit previous_active;
   longint first_command_cycle;
@@ -369,6 +376,8 @@ module fbist_tb;
     stream_element = 0;
     stream_step = 0;
     issued = 0;
+    elements_seen = 0;
+    element_seen_time.delete();
     stream_started = 0;
     previous_active = 0;
     first_command_cycle = -1;
@@ -505,6 +514,9 @@ module fbist_tb;
           if (!stream_started)
             first_command_cycle = cycle;
           stream_started = 1;
+          if (stream_element >= elements_seen)
+            element_seen_time[stream_element] = $realtime;
+          elements_seen = stream_element + 1;
           last_command_cycle = cycle;
           last_command_time = $realtime;
           if (issued == stop_index) begin
@@ -727,6 +739,17 @@ module fbist_tb;
     end
   end
 
+  // Time of the last read address handshake
+
+  realtime read_address_time;
+
+  initial
+    read_address_time = -1.0;
+
+  always @(posedge aclk)
+    if (s_axi_arvalid && s_axi_arready === 1'b1)
+      read_address_time = $realtime;
+
   // ---------------------------------------------------------------------------
   // Control outputs are never unknown once both resets have acted
 
@@ -1057,7 +1080,15 @@ module fbist_tb;
         check(first_command_cycle - start_issue_cycle >= 256,
               $sformatf("first command %0d cycles after the start, before the counter clear",
                         first_command_cycle - start_issue_cycle));
-      expect_read(A_ELEMENTS, model.elements_run, "ELEMENTS");
+      check_elements("after the test");
+    endtask
+
+    // ELEMENTS against the elements that had a command on the ports, once STATUS.busy is low
+    task check_elements(input string what);
+      check(model.elements_run == elements_seen,
+            $sformatf("ELEMENTS %s: %0d elements had a command on the ports, the model expects %0d",
+                      what, elements_seen, model.elements_run));
+      expect_read(A_ELEMENTS, elements_seen, {"ELEMENTS ", what});
     endtask
 
     task run_test(input int limit_cycles = 60000);
@@ -1838,6 +1869,7 @@ module fbist_tb;
       check(status[ST_ERROR] === 1'b0, "windows: error after abort");
       check(issued < model.total_cycles, "windows: abort came after the end");
       model.cut_test(issued);
+      check_elements("after the abort");
       check_results(0, 4);
       for (int b = 0; b < 4; b++) begin
         expect_read(A_COUNT + 16'(1024 * b + 4 * (b + 1)), {16'b0, model.column_count[b][b + 1]}, "count after the test");
@@ -2752,9 +2784,11 @@ module fbist_tb;
       faults.clear();
       faults.add_stuck(bank, addr, 33, 0);
       run_stop_test("seven cycles before the next element");
-      // The second element issues nothing, but the scheduler took it before the stop.
-      check(model.elements_run == 2 && model.cycles_run == 32 * LANE_GROUPS,
-            "stop_on_fail: the model's ELEMENTS count at an element boundary");
+      $display("stop_on_fail seven cycles before the next element: the scheduler took %0d elements, %0d had a command on the ports",
+               model.elements_taken, elements_seen);
+      // The scheduler took the second element before the stop, but none of its commands left.
+      check(model.elements_taken == 2 && model.elements_run == 1 && elements_seen == 1 && model.cycles_run == 32 * LANE_GROUPS,
+            "stop_on_fail: the stop does not fall between taking the second element and its first command");
     endtask
 
     // Back to back: the next start clears STATUS.stopped, a fail that the mask hides or that sits
@@ -2886,6 +2920,7 @@ module fbist_tb;
         cut[k] = int'(issued);
         model.cut_test(issued);
         check(status[ST_STOPPED] === 1'b0 && status[ST_ERROR] === 1'b0, $sformatf("stop_on_fail: STATUS %08h after an abort", status));
+        check_elements("after an abort with the option clear");
         check_results(0, 1);
       end
       check(latency[0] == latency[1], $sformatf("stop_on_fail: abort latency %0d then %0d cycles", latency[0], latency[1]));
@@ -2933,7 +2968,7 @@ module fbist_tb;
         check(status[ST_DONE] === 1'b1 && status[ST_STOPPED] === model.stopped && status[ST_ERROR] === 1'b0,
               $sformatf("stop_on_fail: STATUS %08h with the fail in cycle %0d, expected stopped %0d", status, f, model.stopped));
         check(stop_seen == model.stopped, "stop_on_fail: failing read and model disagree after the abort");
-        expect_read(A_ELEMENTS, model.elements_run, "ELEMENTS after the abort");
+        check_elements("after the abort");
         check_results(0, 1);
       end
       $display("stop_on_fail: abort before the failing read %0d times, stop first %0d, abort first with the read in flight %0d",
@@ -2945,6 +2980,184 @@ module fbist_tb;
       u_axi.random_timing = 1;
     endtask
 
+    // A test of two read elements, aborted once the given number of command cycles has left
+    task abort_after(input longint target, input string what, output longint cut);
+      logic [31:0] status;
+      longint deadline;
+      start_test();
+      deadline = cycle + 4000;
+      while (issued < target && cycle < deadline)
+        @(posedge clk);
+      check(issued >= target, $sformatf("%s: %0d command cycles left, expected %0d", what, issued, target));
+      axi_write(A_CTRL, CTRL_ABORT, RESP_OKAY);
+      wait_test_end(2000, status);
+      armed = 0;
+      cut = issued;
+      model.cut_test(issued);
+      check(status[ST_DONE] === 1'b1 && status[ST_ERROR] === 1'b0 && status[ST_STOPPED] === 1'b0,
+            $sformatf("%s: STATUS %08h after the abort", what, status));
+      check_elements(what);
+    endtask
+
+    // CTRL.abort timed against the commands that have left, so that the last command out moves
+    // one cycle at a time across the end of the first element. Some of these aborts land after
+    // the scheduler took the second element and before its first command, and ELEMENTS must then
+    // count the first element alone.
+    task abort_at_element_end();
+      fbist_program prog;
+      longint boundary;
+      longint cut;
+      longint delay;
+      int between;
+
+      prog = new_program();
+      prog.add(read_raw_ones(1));
+      prog.add(read_raw_ones(0, 1));
+      prog.add(T_END);
+      prog.build();
+      load_program(prog);
+      set_stop_on_fail(0);
+      faults.clear();
+      set_registers(4'hF, 16'h0B00, 16'h0B3F, 0);
+      u_axi.random_timing = 0;
+      model.decode();
+      boundary = model.element_cycles(0);
+
+      // We measure the delay from the write to the last command once. It moves by a cycle with
+      // the aclk phase, which the eight aims cover.
+      abort_after(16, "after an abort that measures the delay", cut);
+      delay = cut - 16;
+
+      between = 0;
+      for (int j = 0; j < 8; j++) begin
+        abort_after(boundary - delay - 5 + j, $sformatf("after an abort aimed at cycle %0d", boundary - 5 + j), cut);
+        $display("elements abort: %0d command cycles left of a first element of %0d, the scheduler took %0d elements, %0d had a command on the ports",
+                 cut, boundary, model.elements_taken, elements_seen);
+        if (model.elements_taken > elements_seen)
+          between++;
+      end
+      check(between > 0, "elements abort: no abort fell between taking the second element and its first command");
+      u_axi.random_timing = 1;
+    endtask
+
+    // With no bank enabled the scheduler runs every element, but no command reaches the ports.
+    task elements_without_banks();
+      fbist_program prog;
+      logic [31:0] status;
+
+      prog = new_program();
+      prog.add(read_raw_ones(0));
+      prog.add(make_template(OP_ERASE, 1));
+      prog.add(T_END);
+      prog.build();
+      load_program(prog);
+      set_stop_on_fail(0);
+      faults.clear();
+      set_registers(4'h0, 16'h0B40, 16'h0B4F, 0);
+      start_test();
+      wait_test_end(2000, status);
+      armed = 0;
+      check(status[ST_DONE] === 1'b1 && status[ST_ERROR] === 1'b0 && status[ST_STOPPED] === 1'b0,
+            $sformatf("no bank enabled: STATUS %08h at the end", status));
+      check(issued == 0 && elements_seen == 0, $sformatf("no bank enabled: %0d command cycles seen", issued));
+      check_elements("with no bank enabled");
+      check_results(0, 1);
+    endtask
+
+    // The cycle in which STATUS.stopped rises. The interface gives no read latency, so the cycle
+    // in which a read samples its register is taken from ELEMENTS, which counts an element from
+    // the cycle of its first command: both are plain register reads, sampled the same number of
+    // cycles after the address handshake. Each test erases n words and then reads them with a
+    // fail at the 25th address of bank 0. One read of ELEMENTS is aimed at the read element's
+    // first command and one read of STATUS at the seventh cycle after the failing read, both
+    // moved one cycle per test. n = 32 and 33 put the events on both aclk phases, so that each
+    // threshold is found to the cycle.
+    task stop_status_cycle();
+      fbist_program prog;
+      logic [31:0] status;
+      logic [31:0] sampled;
+      logic [31:0] count;
+      longint deadline;
+      longint element_index;
+      longint stop_index_aim;
+      realtime count_time;
+      realtime status_time;
+      int count_offsets [$];
+      bit count_values [$];
+      int status_offsets [$];
+      bit status_values [$];
+      int count_rise;
+      int status_rise;
+
+      prog = new_program();
+      prog.add(make_template(OP_ERASE, 0));
+      prog.add(read_raw_ones(0));
+      prog.add(T_END);
+      prog.build();
+      load_program(prog);
+      set_stop_on_fail(1);
+      u_axi.random_timing = 0;
+
+      for (int words = 32; words <= 33; words++) begin
+        faults.clear();
+        faults.add_stuck(0, 16'(16'h0B80 + 24), 5, 0);
+        set_registers(4'hF, 16'h0B80, 16'(16'h0B80 + words - 1), 0);
+        for (int j = 0; j < STATUS_SWEEP; j++) begin
+          start_test();
+          element_index = model.element_cycles(0);
+          stop_index_aim = model.first_fail + STOP_CYCLES;
+          deadline = cycle + 4000;
+          while (issued < element_index - STATUS_LEAD + j && cycle < deadline)
+            @(posedge clk);
+          axi_read(A_ELEMENTS, count, RESP_OKAY);
+          count_time = read_address_time;
+          while (issued < stop_index_aim - STATUS_LEAD + j && issued < model.cycles_run && cycle < deadline)
+            @(posedge clk);
+          read_status(sampled);
+          status_time = read_address_time;
+          wait_test_end(2000, status);
+          finish_test(status);
+          check_stop($sformatf("status cycle, %0d words, aim %0d", words, j));
+          check(count == 1 || count == 2, $sformatf("stopped cycle: ELEMENTS %0d during the read element", count));
+          check(element_seen_time.exists(1) && stop_seen, "stopped cycle: no read element or no failing read on the ports");
+          if (element_seen_time.exists(1) && stop_seen) begin
+            count_offsets.push_back(whole_cycles(count_time - element_seen_time[1]));
+            count_values.push_back(count == 2);
+            status_offsets.push_back(whole_cycles(status_time - stop_time));
+            status_values.push_back(sampled[ST_STOPPED]);
+          end
+        end
+      end
+
+      count_rise = first_rise(count_offsets, count_values, "ELEMENTS counting the read element");
+      status_rise = first_rise(status_offsets, status_values, "STATUS.stopped");
+      $display("stop_on_fail: a read shows the read element in ELEMENTS from %0d cycles after its first command, and STATUS.stopped from %0d cycles after the failing read",
+               count_rise, status_rise);
+      check(status_rise - count_rise == STOP_CYCLES,
+            $sformatf("stop_on_fail: STATUS.stopped rises %0d cycles after the failing read's command, counted from the cycle in which ELEMENTS counts an element's first command, expected %0d",
+                      status_rise - count_rise, STOP_CYCLES));
+      u_axi.random_timing = 1;
+    endtask
+
+    // The first handshake offset from an event at which a read shows the new value. The reads
+    // must change once, and the offset before that one must have been read.
+    function int first_rise(int offsets [$], bit values [$], string what);
+      int old_last;
+      int new_first;
+      old_last = -1000;
+      new_first = 1000;
+      foreach (offsets[i])
+        if (values[i] && offsets[i] < new_first)
+          new_first = offsets[i];
+        else if (!values[i] && offsets[i] > old_last)
+          old_last = offsets[i];
+      check(new_first < 1000 && old_last > -1000, $sformatf("stop_on_fail: the reads of %s never change", what));
+      check(old_last < new_first, $sformatf("stop_on_fail: %s read old at offset %0d and new at %0d", what, old_last, new_first));
+      check(old_last == new_first - 1, $sformatf("stop_on_fail: %s changes between offsets %0d and %0d, which no read hit",
+                                                 what, old_last, new_first));
+      return new_first;
+    endfunction
+
     // A full repair queue. Records left queued by a test with fuse_ready low hold the next test
     // before its first command; single ready cycles let it go, its first read fails, and the fails
     // of the reads in flight reach the queue while it holds the scheduler again. The test must
@@ -3097,6 +3310,9 @@ module fbist_tb;
       stop_back_to_back();
       stop_written_in_test();
       stop_with_abort();
+      abort_at_element_end();
+      elements_without_banks();
+      stop_status_cycle();
       stop_full_queue();
       stop_with_resets();
       stop_and_mbist();
