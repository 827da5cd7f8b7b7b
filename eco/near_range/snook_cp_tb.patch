--- a/tb/snook_cp_tb.sv
+++ b/tb/snook_cp_tb.sv
@@ -19,6 +19,9 @@
   // The design's default, which the bench never overrides
   localparam integer RAY_ENGINES = 4;
 
+  // Cycles that ingress spends on every detection, dropped or not
+  localparam integer ISSUE_CYCLES = 3;
+
   // Stimulus commands
   localparam integer COMMAND_RING_WRITE = 0;
   localparam integer COMMAND_RING_READ = 1;
@@ -101,13 +104,16 @@
 
   // Run options
   string test_name = "";
-  string case_dir = "tests/cases";
+  string case_dir = "build/eco/near_range/src/tests/cases";
+  string then_name = "";
+  integer join_index = -1;
   integer seed = 1;
   integer gap_percent = 0;
   integer ready_percent = 100;
   longint hold_cycles = 0;
   reg expect_full = 1'b0;
   reg measure_figure = 1'b0;
+  reg measure_far = 1'b0;
   reg capture_mode = 1'b0;
   integer max_errors = 1;
   longint stall_limit = 40000;
@@ -171,6 +177,15 @@
   real window_start_ns = 0.0;
   real window_end_ns = 0.0;
 
+  // Far detections in the windows, for a stream that mixes them with near ones
+  longint window_far = 0;
+  longint window_far_first = 0;
+  longint window_far_last = 0;
+  longint longest_far = 0;
+  longint longest_far_cycles = 0;
+  string window_case = "";
+  string longest_case = "";
+
   // Frame accounting
   integer stim_frame = 0;
   integer receive_frame = 0;
@@ -364,17 +379,22 @@
         longest_words = window_words;
         longest_start_ns = window_start_ns;
         longest_end_ns = window_end_ns;
+        longest_far = window_far;
+        longest_far_cycles = window_far_last - window_far_first;
+        longest_case = window_case;
       end
     end
     window_open = 1'b0;
   endtask
 
-  task automatic note_acceptance(input longint accept_cycle);
+  task automatic note_acceptance(input longint accept_cycle, input [31:0] word);
     if (window_open && accept_cycle - window_last > STALL_CYCLES) close_window();
     if (!window_open && full_seen) begin
       window_open = 1'b1;
       window_first = accept_cycle;
       window_words = 0;
+      window_far = 0;
+      window_case = test_name;
       window_start_ns = $realtime;
       full_seen = 1'b0;
     end
@@ -382,6 +402,11 @@
       window_last = accept_cycle;
       window_end_ns = $realtime;
       window_words = window_words + 1;
+      if (!word[31] && word[11:4] != 8'd0) begin
+        if (window_far == 0) window_far_first = accept_cycle;
+        window_far_last = accept_cycle;
+        window_far = window_far + 1;
+      end
     end
   endtask
 
@@ -579,7 +604,7 @@
         det_accepted = det_accepted + 1;
         if (det_tdata[31]) markers_accepted = markers_accepted + 1;
         progress_cycle = cycle;
-        note_acceptance(cycle + 1);
+        note_acceptance(cycle + 1, det_tdata);
         if (det_tdata[31]) end_frame();
         if (det_accepted % 500 == 0)
           $display("[cycle %0d] %0d detection words accepted", cycle, det_accepted);
@@ -997,6 +1022,10 @@
   initial begin : main
     real figure;
     integer index;
+    integer far_limit;
+    integer far_spacing;
+    string pattern;
+    string run_name;
 
     if ($value$plusargs("test=%s", test_name) == 0) begin
       $display("BENCH FAIL: no +test=NAME given");
@@ -1023,6 +1052,7 @@
     for (index = 0; index < test_name.len(); index = index + 1)
       seed = (seed * 31 + integer'(test_name.getc(index))) & 32'h7FFF_FFFF;
     void'($value$plusargs("cases=%s", case_dir));
+    void'($value$plusargs("then=%s", then_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("gaps=%d", gap_percent));
     void'($value$plusargs("ready=%d", ready_percent));
@@ -1032,6 +1062,7 @@
     if ($test$plusargs("expect_full")) expect_full = 1'b1;
     if ($test$plusargs("no_hold")) hold_cycles = 0;
     if ($test$plusargs("figure")) measure_figure = 1'b1;
+    if ($test$plusargs("far_figure")) measure_far = 1'b1;
     if ($test$plusargs("capture")) capture_mode = 1'b1;
     stall_limit = stall_limit + hold_cycles;
     random_state = random_state ^ ({32'd0, seed} * 64'hD1B5_4A32_D192_ED03);
@@ -1039,8 +1070,21 @@
 
     load_stimulus({case_dir, "/", test_name, ".stim"});
     load_expect({case_dir, "/", test_name, ".expect"});
+
+    // Append a second case on the first one's timing. Its own resets at the start give it
+    // the state that its expected frames assume, once the first case has drained.
+    if (then_name != "") begin
+      join_index = command_kind.size();
+      load_stimulus({case_dir, "/", then_name, ".stim"});
+      load_expect({case_dir, "/", then_name, ".expect"});
+      if (command_kind[join_index - 1] != COMMAND_DRAIN || command_kind.size() < join_index + 2 ||
+          command_kind[join_index] != COMMAND_RESET_RING || command_kind[join_index + 1] != COMMAND_RESET_CORE)
+        fatal($sformatf("+then=%s needs a first case that ends with drain and a second that starts with reset_ring and reset_core",
+                        then_name));
+    end
+    run_name = (then_name != "") ? {test_name, ", then ", then_name} : test_name;
     $display("case %s: %0d command(s), %0d expected frame entr(ies), %0d record(s); seed %0d, gaps %0d%%, ready %0d%%, hold %0d, period %0.3f ns%s",
-             test_name, command_kind.size(), frame_record_count.size(), expect_records.size(), seed,
+             run_name, command_kind.size(), frame_record_count.size(), expect_records.size(), seed,
              gap_percent, ready_percent, hold_cycles, period_ns, capture_mode ? ", capture mode" : "");
 
     // Run a few edges with both resets released first. From a random start a
@@ -1056,8 +1100,15 @@
     $display("[cycle %0d] resets done, running the stimulus", cycle);
 
     // Play the stimulus
-    for (command_index = 0; command_index < command_kind.size(); command_index = command_index + 1)
+    for (command_index = 0; command_index < command_kind.size(); command_index = command_index + 1) begin
+
+      // Name the second case in the messages from its first command on
+      if (command_index == join_index) begin
+        test_name = then_name;
+        $display("[cycle %0d] case %s starts", cycle, test_name);
+      end
       run_command(command_index);
+    end
 
     // Wait for the remaining frames, then for any stray record
     wait (!ring_reset_running);
@@ -1077,7 +1128,7 @@
       report_error("det_tready never fell while pnt_tready was held low");
 
     $display("case %s: %0d frame(s), %0d record(s), %0d detection word(s), %0d refused cycle(s), %0d foreign ring packet(s), %0d cycles",
-             test_name, receive_frame, records_received, det_accepted, refusals, foreign_packets, cycle);
+             run_name, receive_frame, records_received, det_accepted, refusals, foreign_packets, cycle);
 
     // Report the steady-state throughput
     if (measure_figure) begin
@@ -1093,6 +1144,25 @@
         report_error($sformatf("%0.2f cycles per detection, more than %0d", figure, $rtoi($ceil(33.0 / RAY_ENGINES))));
     end
 
+    // Report how often a far detection passes in the longest stretch with the ingress buffer
+    // full. The front end spends ISSUE_CYCLES on each word of the stretch.
+    if (measure_far) begin
+      close_window();
+      figure = (longest_far > 1) ? longest_far_cycles * 1.0 / (longest_far - 1) : 0.0;
+      far_spacing = (longest_far > 0) ? (longest_words + longest_far / 2) / longest_far : 1;
+      far_limit = ISSUE_CYCLES * far_spacing;
+      if (far_limit < $ceil(33.0 / RAY_ENGINES)) far_limit = $rtoi($ceil(33.0 / RAY_ENGINES));
+      pattern = "far";
+      for (index = 1; index < far_spacing; index = index + 1) pattern = {pattern, ", near"};
+      $display("longest stream: %0d far detection(s) among %0d words, %0d cycles from the first far one to the last",
+               longest_far, longest_words, longest_far_cycles);
+      $display("%s: %s stream: %0.2f cycles per far detection", longest_case, pattern, figure);
+      if (longest_far < 1000)
+        report_error($sformatf("only %0d far detections measured with the ingress buffer full, need 1000", longest_far));
+      else if (figure > far_limit)
+        report_error($sformatf("%0.2f cycles per far detection, more than %0d", figure, far_limit));
+    end
+
     if (error_count > 0) begin
       $display("BENCH FAIL: %0d error(s) in case %s", error_count, test_name);
     end else begin
