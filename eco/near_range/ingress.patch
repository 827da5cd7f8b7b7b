--- a/rtl/ingress.v
+++ b/rtl/ingress.v
@@ -90,6 +90,7 @@
   reg  [1:0] frame_state;
   reg  [1:0] slot;
   reg        s1_valid;
+  reg [11:0] s1_range;
   reg        s2_valid;
   reg        s3_valid;
   reg        s4_valid;
@@ -119,6 +120,11 @@
                       | gathered | partial_valid | ray_valid;
   wire drained        = (frame_state == FRAME_DRAIN) & ~pipeline_busy & (&engine_idle);
 
+  // Drop a detection whose range bin is below 16 on its way into the second
+  // stage, where its three slots still hold their own range. Markers never
+  // issue, so they are never tested.
+  wire s1_taken       = s1_valid & (s1_range[11:4] != 8'd0);
+
   assign pop           = running & head_valid & (head_marker | (front_advance & (slot == 2'd2)));
   assign token_request = drained;
   assign geometry_take = (frame_state == FRAME_START) & geometry_pending;
@@ -174,7 +180,7 @@
         slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
       end
       s1_valid <= issue;
-      s2_valid <= s1_valid;
+      s2_valid <= s1_taken;
       s3_valid <= s2_valid;
       s4_valid <= s3_valid;
       s5_valid <= s4_valid;
@@ -203,7 +209,7 @@
 
   clock_gate u_s2_gate (
     .clk         (clk),
-    .enable      (front_advance & s1_valid),
+    .enable      (front_advance & s1_taken),
     .test_enable (scan_en),
     .gated_clk   (s2_clk)
   );
@@ -236,7 +242,6 @@
   reg signed [18:0] row_high_product;
   reg signed [18:0] col_low_product;
   reg signed [18:0] col_high_product;
-  reg        [11:0] s1_range;
 
   always @(posedge s1_clk) begin
     row_low_product  <= row_step * row_low;
