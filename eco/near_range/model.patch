--- a/model/snook_model.py
+++ b/model/snook_model.py
@@ -7,6 +7,7 @@
 GRID_SIZE = (32, 16, 16)
 COUNT_LIMIT = 0xFFFF
 PASS_THROUGH_LIMIT = 32
+NEAR_RANGE = 16
 MIN_HITS = 2
 WORDS = 512
 LANES = 4
@@ -381,6 +382,10 @@
             self.end_frame()
             return
 
+        # Drop a detection below range bin 16, as one that misses the grid
+        if range_bin < NEAR_RANGE:
+            return
+
         hit, sensor = line_of_sight(self.geometry, row, col, range_bin)
         if not in_grid(hit):
             return
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -37,6 +37,13 @@
 check("ignored bits", model.decode_detection(0x062FFBB8), (0, 3, 5, 3000))
 check("marker", model.decode_detection(0xFFFFFFFF)[0], 1)
 
+# Near-range blanking, with the sensor in voxel (2, 2, 2) and 1/16 voxel per range bin along x
+block = model.SnookCP()
+block.geometry = model.Geometry(origin=(0x280, 0x280, 0x280), dir0=(0x1000, 0, 0), dirrow=(0, 0, 0), dircol=(0, 0, 0))
+for word in (0x00000000, 0x0007F000, 0x0000000F, 0x0007F00F, 0x00000010, 0x0007F010):
+    block.detection(word)
+check("ranges 0 and 15 dropped, 16 kept", block.counts, {(3, 2, 2): [2, 0]})
+
 # Line of sight with origin (1.5, 2.5, -0.5), d = (266, 67, 11) for row 3, col 5
 geometry = model.Geometry(origin=(0x180, 0x280, -0x80), dir0=(0x100, 0x40, 0), dirrow=(0, 1, 2), dircol=(2, 0, 1))
 check("hit and sensor at range 3000", model.line_of_sight(geometry, 3, 5, 3000), ((13, 5, 0), (1, 2, -1)))
