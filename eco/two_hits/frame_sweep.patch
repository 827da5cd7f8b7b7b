--- a/rtl/frame_sweep.v
+++ b/rtl/frame_sweep.v
@@ -110,12 +110,13 @@
     end
   end
 
-  wire swept_voxel = pending_valid[2] && !pending_end[2];
-  wire unhit       = (swept_value[31:16] == 16'd0);
+  wire swept_voxel  = pending_valid[2] && !pending_end[2];
+  wire too_few_hits = (swept_value[31:17] == 15'd0);
 
-  // Drop a voxel with no hit at once, so that its credit comes back in
-  // time for the sweep to keep one step per cycle on four credits
-  assign early_release = swept_voxel && unhit;
+  // Drop a voxel with fewer than two hits at once, so that its credit comes
+  // back in time for the sweep to keep one step per cycle on four credits.
+  // A single hit is most often a dark count, so it is never emitted.
+  assign early_release = swept_voxel && too_few_hits;
 
   // Count swept voxels in sweep order
   reg [10:0] swept_address;
@@ -129,7 +130,7 @@
   end
 
   // Candidate stage
-  wire candidate_load = swept_voxel && !unhit;
+  wire candidate_load = swept_voxel && !too_few_hits;
   wire candidate_clk;
   reg  candidate_valid;
   reg  candidate_end;
