--- a/model/snook_model.py
+++ b/model/snook_model.py
@@ -7,6 +7,7 @@
 GRID_SIZE = (32, 16, 16)
 COUNT_LIMIT = 0xFFFF
 PASS_THROUGH_LIMIT = 32
+MIN_HITS = 2
 WORDS = 512
 LANES = 4
 BANKS = 4
@@ -204,8 +205,9 @@
     return settings.w_hit * hits - settings.w_exposure * exposures
 
 
+# A voxel with a single hit is most often a dark count, so it is cleared like an unhit one
 def passes(settings, hits, exposures):
-    return hits >= 1 and score(settings, hits, exposures) >= settings.threshold
+    return hits >= MIN_HITS and score(settings, hits, exposures) >= settings.threshold
 
 
 def point_record(settings, voxel, hits):
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -71,6 +71,10 @@
 check("passes at the threshold", model.passes(settings, 3, 5), True)
 check("fails below the threshold", model.passes(settings, 3, 6), False)
 check("no hit never passes", model.passes(settings, 0, 0), False)
+check("one hit never passes", model.passes(settings, 1, 0), False)
+check("two hits at the threshold pass", model.passes(model.Settings(w_hit=4, w_exposure=3, threshold=2), 2, 2), True)
+check("two hits below the threshold fail", model.passes(model.Settings(w_hit=4, w_exposure=3, threshold=3), 2, 2), False)
+check("saturated hits pass", model.passes(settings, 65535, 65535), True)
 check("point record", f"{model.point_record(settings, (5, 3, 6), 3):016x}", "0003000c01060009")
 
 # Frames through the command interface
@@ -98,6 +102,7 @@
 commit
 det 06280bb8
 det 06280ba2
+det 06280bb8
 det 80000000
 drain
 wait_taken
@@ -108,8 +113,12 @@
 det 80000000
 drain
 """
-check("one detection, then a lost frame", model.SnookCP().run(stim),
-      ["frame 1", "000100000005000d", "lost", "frame 1", "0000000000000000"])
+check("two hits on one voxel, then a lost frame", model.SnookCP().run(stim),
+      ["frame 1", "000200000005000d", "lost", "frame 1", "0000000000000000"])
+
+# A single hit is cleared without a record
+one_hit = stim.replace("det 06280ba2\ndet 06280bb8\n", "det 06280ba2\n", 1)
+check("one hit gives a trailer", model.SnookCP().run(one_hit)[:2], ["frame 1", "0000000000000000"])
 
 if failures:
     sys.exit(f"{failures} checks failed")
