--- a/tb/voxel_bank_tb.sv
+++ b/tb/voxel_bank_tb.sv
@@ -29,6 +29,10 @@
 
   localparam [23:0] THRESHOLD_MIN = 24'h800000;
   localparam [23:0] THRESHOLD_MAX = 24'h7fffff;
+  localparam [15:0] MIN_HITS = 16'd2;
+
+  // A sweep whose dropped voxels return their credits at once ends this soon after its token
+  localparam integer SWEEP_CYCLES_MAX = CLEAR_CYCLES + 40;
 
   // Clock and reset
   real period_ns;
@@ -161,7 +165,7 @@
       score = cfg_w_hit * hits;
       score = score - cfg_w_exposure * exposures;
       threshold = {{8{cfg_threshold[23]}}, cfg_threshold};
-      voxel_passes = (hits != 16'd0) && (score >= threshold);
+      voxel_passes = (hits >= MIN_HITS) && (score >= threshold);
     end
   endfunction
 
@@ -625,6 +629,17 @@
     end
   endtask
 
+  // Give every voxel with a single hit a second one, so random hits show in the records
+  task automatic lift_single_hits;
+    integer index;
+    begin
+      wait_sent(4096);
+      for (index = 0; index < VOXELS; index = index + 1)
+        if (model_hits[index] == 16'd1)
+          push_raw(OP_HIT, index);
+    end
+  endtask
+
   task automatic preload(input [1:0] op, input integer lane, input integer word, input integer count);
     integer index;
     for (index = 0; index < count; index = index + 1)
@@ -844,7 +859,7 @@
     integer exposure_weight;
     integer threshold;
     begin
-      // Reset values: every voxel with a hit scores 0 and passes
+      // Reset values: every voxel with two hits or more scores 0 and passes
       set_settings(8'd0, 8'd0, 24'd0);
       $display("%0d: thresholds, zero weights and threshold", cycle);
       push_random(400, 30);
@@ -926,6 +941,7 @@
     begin
       set_settings(8'd1, 8'd0, 24'd1);
       push_random(500, 100);
+      lift_single_hits;
       wait_full_credit(2048);
 
       $display("%0d: credits, output credits withheld", cycle);
@@ -959,10 +975,12 @@
       drain_mode = DRAIN_RANDOM;
       wait_records(8 * CLEAR_CYCLES);
       push_random(700, 100);
+      lift_single_hits;
       end_frame;
 
       $display("%0d: credits, bursts of release", cycle);
       push_random(900, 80);
+      lift_single_hits;
       push_token;
       for (index = 0; index < 30; index = index + 1) begin
         drain_mode = DRAIN_HOLD;
@@ -976,6 +994,129 @@
     end
   endtask
 
+  // Check the points of the frames since a count was taken
+  task automatic check_points(input integer since, input integer expected, input string what);
+    begin
+      if (points_checked - since != expected)
+        fail($sformatf("%0s: %0d points, expected %0d", what, points_checked - since, expected));
+    end
+  endtask
+
+  task automatic run_two_hits;
+    integer index;
+    integer start;
+    integer since;
+    integer gap;
+    integer bit_index;
+    begin
+      // Single hits all pass the score here, so only the hit count drops them
+      set_settings(8'd1, 8'd0, 24'd1);
+      $display("%0d: two_hits, 512 single hits, then three double ones on four output credits", cycle);
+      for (index = 0; index < 512; index = index + 1)
+        push(OP_HIT, index % LANES, RESERVED_WORDS + index / LANES);
+      preload(OP_HIT, 2, 509, 2);
+      push(OP_HIT, 3, 509);
+      push(OP_HIT, 1, 510);
+      preload(OP_HIT, 0, 510, 2);
+      push(OP_HIT, 2, 511);
+      preload(OP_HIT, 3, 511, 2);
+      wait_full_credit(2048);
+      wait_cycles(OUTPUT_ENTRIES + 4);
+
+      // The merge takes nothing. The sweep keeps one step per cycle on its four
+      // credits, which then cover the three points and the end-of-sweep record,
+      // only if every single hit hands its credit back at once.
+      since = points_checked;
+      drain_mode = DRAIN_HOLD;
+      drain_grants = 0;
+      start = cycle;
+      push_token;
+      wait_records(4 * CLEAR_CYCLES);
+      $display("%0d: sweep ended %0d cycles after its token", cycle, idle_cycle - start);
+      if (idle_cycle - start > SWEEP_CYCLES_MAX)
+        fail($sformatf("sweep over 512 single hits took %0d cycles, more than %0d", idle_cycle - start, SWEEP_CYCLES_MAX));
+      check_points(since, 3, "single hits with a passing score");
+      drain_mode = DRAIN_FREE;
+      wait_full_credit(64);
+
+      // Scores exactly at the threshold with one, two and three hits
+      set_settings(8'd7, 8'd1, 24'd7);
+      $display("%0d: two_hits, scores at the threshold", cycle);
+      since = points_checked;
+      push(OP_HIT, 0, 10);
+      preload(OP_HIT, 1, 10, 2);
+      preload(OP_EXPOSURE, 1, 10, 7);
+      preload(OP_HIT, 2, 10, 2);
+      preload(OP_EXPOSURE, 2, 10, 8);
+      preload(OP_HIT, 3, 10, 3);
+      preload(OP_EXPOSURE, 3, 10, 14);
+      push(OP_HIT, 0, 11);
+      preload(OP_HIT, 1, 11, 2);
+      preload(OP_EXPOSURE, 1, 11, 6);
+      end_frame;
+      check_points(since, 3, "scores at the threshold");
+
+      set_settings(8'd200, 8'd0, 24'd400);
+      $display("%0d: two_hits, two hits exactly at the threshold on the hit weight alone", cycle);
+      since = points_checked;
+      push(OP_HIT, 1, 12);
+      preload(OP_HIT, 2, 12, 2);
+      push(OP_HIT, 3, 12);
+      push(OP_EXPOSURE, 3, 12);
+      end_frame;
+      check_points(since, 1, "two hits at the threshold");
+
+      // One count bit at a time above the lowest, then the saturated count
+      set_settings(8'd1, 8'd0, THRESHOLD_MIN);
+      $display("%0d: two_hits, hit counts of 2 to 32768 and a saturated count", cycle);
+      since = points_checked;
+      for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1)
+        preload(OP_HIT, bit_index % LANES, 20 + bit_index, 1 << bit_index);
+      preload(OP_HIT, 0, 40, 3);
+      preload(OP_HIT, 1, 40, 65540);
+      preload(OP_EXPOSURE, 1, 40, 3);
+      end_frame;
+      check_points(since, 17, "hit counts of 2 to 65535");
+
+      // A dropped voxel is cleared, so a second single hit in the next frame is dropped too
+      set_settings(8'd1, 8'd0, THRESHOLD_MIN);
+      $display("%0d: two_hits, single hits in two frames running", cycle);
+      since = points_checked;
+      for (index = 0; index < 32; index = index + 1) begin
+        push(OP_HIT, index % LANES, 48 + index / LANES);
+        preload(OP_EXPOSURE, (index + 1) % LANES, 48 + index / LANES, 1);
+      end
+      end_frame;
+      for (index = 0; index < 32; index = index + 1)
+        push(OP_HIT, index % LANES, 48 + index / LANES);
+      end_frame;
+      check_points(since, 0, "single hits in two frames running");
+      for (index = 0; index < 32; index = index + 1)
+        preload(OP_HIT, index % LANES, 48 + index / LANES, 2);
+      end_frame;
+      check_points(since, 32, "two hits after two frames of single hits");
+
+      // The second hits go in just before the token, so the sweep reads the first two
+      // voxels while those hits are still in the lanes. Without a gap the last hit is
+      // issued two cycles before the sweep's first operation, and each idle cycle adds
+      // one, so the reads take them from two and three operations back or from the SRAM.
+      $display("%0d: two_hits, second hits forwarded into the sweep's first reads", cycle);
+      since = points_checked;
+      for (gap = 0; gap < 4; gap = gap + 1) begin
+        push(OP_HIT, 0, 0);
+        push(OP_HIT, 1, 0);
+        wait_full_credit(256);
+        push(OP_HIT, gap % 2, 0);
+        push(OP_HIT, 1 - gap % 2, 0);
+        push_idle(gap / 2);
+        push_token;
+        wait_records(4 * CLEAR_CYCLES);
+        wait_full_credit(64);
+      end
+      check_points(since, 8, "second hits forwarded into the sweep");
+    end
+  endtask
+
   // Reset in mid-traffic, mid-sweep, mid-clear and with the sweep stalled
   task automatic reset_and_check(input integer length);
     begin
@@ -1177,6 +1318,8 @@
     driver_seed = 32'h2545f491 ^ (seed << 7);
     if (test_name == "saturate")
       cycle_limit = 480000;
+    else if (test_name == "two_hits")
+      cycle_limit = 320000;
     $display("voxel_bank run %0s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);
 
     // Reset and wait out the clear
@@ -1200,6 +1343,8 @@
       run_reset;
     else if (test_name == "reset_outputs")
       run_reset_outputs;
+    else if (test_name == "two_hits")
+      run_two_hits;
     else
       abort($sformatf("unknown run %0s", test_name));
 
