--- a/tb/snook_cp_tb.sv
+++ b/tb/snook_cp_tb.sv
@@ -12,6 +12,7 @@
   localparam [7:0] REG_STATUS = 8'h02;
   localparam [7:0] REG_W_HIT = 8'h04;
   localparam [7:0] ID_VALUE = 8'h5C;
+  localparam [15:0] MIN_HITS = 16'd2;
   localparam real RING_PERIOD_NS = 40.0;
   localparam real RING_PHASE_NS = 11.3;
 
@@ -100,7 +101,7 @@
 
   // Run options
   string test_name = "";
-  string case_dir = "tests/cases";
+  string case_dir = "build/eco/two_hits/src/tests/cases";
   integer seed = 1;
   integer gap_percent = 0;
   integer ready_percent = 100;
@@ -429,6 +430,14 @@
 
     records_received = records_received + 1;
     progress_cycle = cycle;
+
+    // Check the form: an all-zero trailer ends an empty frame, and every point has two hits or more
+    if (record === 64'd0 ? !last : record[63:48] < MIN_HITS) begin
+      report_error($sformatf("record %s (last %0d) is neither a trailer nor a point of at least %0d hits",
+                             describe_record(record), last, MIN_HITS));
+      return;
+    end
+
     skip_lost_frames();
     if (receive_frame >= stim_frame) begin
       report_error($sformatf("record %s (last %0d) arrived with no frame ended; frames ended %0d, received %0d",
