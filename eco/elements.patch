diff --git a/doc/interface.rst b/doc/interface.rst
index d89c033..0f189b8 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -264,10 +264,13 @@ The test ends when the scheduler has taken an END template and every read has be
 test the same way, after the reads in flight. A program of more than 128 elements, or a code word that
 matches no length, ends the test with ``STATUS.error`` after the elements before it.
 
-``ELEMENTS`` counts the templates that the scheduler has taken. It takes a template in the cycle in which
-it generates the last command of the element before, four cycles before that command reaches the ports.
-After an abort or a stop, an element whose first command would have reached the ports no more than four
-cycles after the last command that left is therefore counted, although none of its commands left.
+``ELEMENTS`` counts the elements of the test whose first command has been on the flash ports, and it
+includes an element from the cycle in which that command is on the ports. An element that the scheduler
+has taken, but that an abort or a stop ends before its first command leaves, is not counted. After an
+abort or a stop ``ELEMENTS`` is therefore the number of elements that put at least one command on the
+ports. The count is final when ``STATUS.busy`` falls. A test that ends with ``STATUS.error`` counts every
+element before the error. With ``BANK_ENABLE`` at 0 no element puts a command on the ports, so
+``ELEMENTS`` stays 0. ``test_mode`` idles only the outputs, so it does not change the count.
 
 Stop on first fail
 ------------------
@@ -395,7 +398,7 @@ image window, and ignored in the program, code and counter windows, which always
      - ELEMENTS
      - R
      - 0
-     - [7:0] templates run in the last test
+     - [7:0] elements of the last test that put a command on the flash ports
    * - 0028
      - STOP_ON_FAIL
      - RW
diff --git a/doc/spec.rst b/doc/spec.rst
index 127ed32..2865ace 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -356,9 +356,15 @@ Host window bus (``host_*``)
   the program, code, image and counter windows are used by the host only while no test and no MBIST runs.
 
 Templates (``template_*``)
-  Valid/ready from the decoder's queue to the scheduler. ``element_count`` counts the non-END templates that
-  the scheduler has taken since the start. ``decoder_error`` is a level from the error until the next
-  start; the decoder then offers an END template so the scheduler ends the test normally.
+  Valid/ready from the decoder's queue to the scheduler. ``decoder_error`` is a level from the error until
+  the next start; the decoder then offers an END template so the scheduler ends the test normally.
+
+Element count (``element_started``, ``element_count``)
+  The scheduler raises ``element_started`` in cycle -1 when the command that it loads into the port
+  registers goes to at least one bank, is not cut by an abort, and belongs to an element that has not been
+  counted yet. Elements reach the ports in order, so an element is new exactly when bit 0 of its index
+  equals bit 0 of ``element_count``. The decoder increments ``element_count`` at the end of that cycle,
+  and clears it at the start.
 
 Generate stream (``gen_*``)
   The scheduler drives ``gen_valid``, ``gen_addr``, ``gen_op``, ``gen_pattern``, ``gen_invert`` and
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
index 9b6238e..e205928 100644
--- a/tb/fbist_tb.sv
+++ b/tb/fbist_tb.sv
@@ -332,6 +332,7 @@ module fbist_tb;
   int stream_element;
   longint stream_step;
   longint issued;
+  int elements_seen;
   bit stream_started;
   bit previous_active;
   longint first_command_cycle;
@@ -369,6 +370,7 @@ module fbist_tb;
     stream_element = 0;
     stream_step = 0;
     issued = 0;
+    elements_seen = 0;
     stream_started = 0;
     previous_active = 0;
     first_command_cycle = -1;
@@ -505,6 +507,7 @@ module fbist_tb;
           if (!stream_started)
             first_command_cycle = cycle;
           stream_started = 1;
+          elements_seen = stream_element + 1;
           last_command_cycle = cycle;
           last_command_time = $realtime;
           if (issued == stop_index) begin
@@ -1057,7 +1060,15 @@ module fbist_tb;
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
@@ -1838,6 +1849,7 @@ module fbist_tb;
       check(status[ST_ERROR] === 1'b0, "windows: error after abort");
       check(issued < model.total_cycles, "windows: abort came after the end");
       model.cut_test(issued);
+      check_elements("after the abort");
       check_results(0, 4);
       for (int b = 0; b < 4; b++) begin
         expect_read(A_COUNT + 16'(1024 * b + 4 * (b + 1)), {16'b0, model.column_count[b][b + 1]}, "count after the test");
@@ -2752,9 +2764,11 @@ module fbist_tb;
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
@@ -2933,7 +2947,7 @@ module fbist_tb;
         check(status[ST_DONE] === 1'b1 && status[ST_STOPPED] === model.stopped && status[ST_ERROR] === 1'b0,
               $sformatf("stop_on_fail: STATUS %08h with the fail in cycle %0d, expected stopped %0d", status, f, model.stopped));
         check(stop_seen == model.stopped, "stop_on_fail: failing read and model disagree after the abort");
-        expect_read(A_ELEMENTS, model.elements_run, "ELEMENTS after the abort");
+        check_elements("after the abort");
         check_results(0, 1);
       end
       $display("stop_on_fail: abort before the failing read %0d times, stop first %0d, abort first with the read in flight %0d",
@@ -2945,6 +2959,66 @@ module fbist_tb;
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
     // A full repair queue. Records left queued by a test with fuse_ready low hold the next test
     // before its first command; single ready cycles let it go, its first read fails, and the fails
     // of the reads in flight reach the queue while it holds the scheduler again. The test must
@@ -3097,6 +3171,7 @@ module fbist_tb;
       stop_back_to_back();
       stop_written_in_test();
       stop_with_abort();
+      abort_at_element_end();
       stop_full_queue();
       stop_with_resets();
       stop_and_mbist();
