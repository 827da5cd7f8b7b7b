--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -102,7 +102,7 @@
     for word in words:
         _, row, col, range_bin = model.decode_detection(word)
         hit, sensor = model.line_of_sight(geometry, row, col, range_bin)
-        if not model.in_grid(hit):
+        if range_bin < model.NEAR_RANGE or not model.in_grid(hit):
             continue
         counts.setdefault(hit, [0, 0])[0] += 1
         for voxel in model.walk(hit, sensor):
@@ -206,6 +206,11 @@
 # sensor inside the grid, in voxel (16, 8, 8), looking out to the sides and slightly up
 ABOVE = make_geometry((16.5, 8.5, 8.05), (-0.1, -0.1, 0.008), (0, 0.2 / 63, 0), (0.2 / 63, 0, 0))
 
+# sensor inside the grid, in voxel (2, 2, 2), looking toward +x with y and z rising. Row 0
+# and column 0 reach voxel (3, 2, 2) at range bins 10 to 24, (15, 7, 7) at 256 and
+# (28, 12, 12) at 512, and every range below 16 stays within voxels 2 and 3 of each axis.
+NEAR = make_geometry((2.5, 2.5, 2.5), (0.05, 0.02, 0.02), (0, 0.0004, 0), (0, 0, 0.0004))
+
 
 class Case:
     def __init__(self, name, description):
@@ -844,9 +849,119 @@
     case.save()
 
 
+def near_range():
+    case = Case("near_range", "detections below range bin 16 beside far ones, at frame ends, after resets and behind a held sweep")
+
+    # far detections of 33 updates each
+    sensor = sensor_voxel(NEAR)
+    full_walks = [voxel for voxel in all_voxels() if len(model.walk(voxel, sensor)) == model.PASS_THROUGH_LIMIT]
+    far = aim_all(NEAR, spread([voxel for voxel in full_walks if aim(NEAR, voxel) is not None], 16))
+
+    # Near words, every one on a voxel in the grid, so that any of them counted shows
+    range_edges = [detection_word(0, 0, range_bin, ignored) for range_bin in (0, 15, 16) for ignored in (0, 0x7F)]
+    back_to_back = [0x0000000C, 0x00000100, 0x00000200, 0x0000000C]
+    near = [detection_word(row, col, range_bin, ignored) for row, col, range_bin, ignored in (
+        (0, 0, 12, 0), (63, 63, 15, 0x7F), (63, 0, 9, 0x55), (0, 63, 1, 0),
+        (31, 31, 15, 0x2A), (17, 40, 4, 0x7F), (50, 8, 0, 0), (8, 50, 14, 0x01))]
+    for word in range_edges + back_to_back + near:
+        _, row, col, range_bin = model.decode_detection(word)
+        if not model.in_grid(model.line_of_sight(NEAR, row, col, range_bin)[0]):
+            raise SystemExit(f"near_range: word {word:08x} misses the grid")
+
+    # A single far hit on voxel (3, 2, 2), where a near word of row 0 and column 0
+    # lands too. The voxel then stays one hit short of a point unless a near word counts.
+    beside = detection_word(0, 0, 16)
+
+    settings = model.Settings(w_hit=1, w_exposure=0, threshold=1, pitch=1, base=(0x0100, 0x0200, 0x0300))
+
+    case.note("both resets, so that the case can follow another in one run")
+    case.reset_ring(3)
+    case.reset_core(8)
+    case.wait_ready()
+
+    case.note("settings, and geometry for frames 1 and 2")
+    case.configure(settings, NEAR)
+    case.wait_taken()
+    case.commit()
+
+    # The far walks ahead stall the front end, so the words behind them issue back to back
+    case.note("frame 1: ranges 0, 15 and 16, then near and far words back to back")
+    case.burst(far[:8])
+    case.burst(range_edges)
+    case.burst(back_to_back)
+    case.burst(far[:8])
+    case.burst(back_to_back)
+    case.marker()
+
+    case.note("geometry for frame 3")
+    case.wait_taken()
+    case.commit()
+
+    case.note("frame 2: near detections only, so the trailer alone")
+    case.burst(twice(near))
+    case.marker()
+
+    case.note("frame 3: a near word last before the marker")
+    case.burst(twice(far[8:12]) + [beside, 0x0000000C])
+    case.marker()
+    case.drain()
+
+    case.note("frame 4, lost to a core reset in mid-traffic")
+    case.wait_taken()
+    case.commit()
+    case.burst(far[:8])
+    case.reset_core(8)
+
+    case.note("frame 5: a near word first after the core reset")
+    case.det(0x0007F00F)
+    case.burst(twice(far[12:16]) + [beside])
+    case.wait_ready()
+    case.marker()
+
+    case.note("geometry for frame 6")
+    case.wait_taken()
+    case.commit()
+    case.wait_taken()
+
+    # The register read waits for the ring reset to end, so the second near word comes
+    # first after it and the first one during it
+    case.note("frame 6: near words during a ring reset and first after it")
+    case.burst(far[:4])
+    case.reset_ring(4)
+    case.det(0x0000000C)
+    case.read(model.REG_W_HIT)
+    case.det(0x0000000C)
+    case.burst(twice(far[4:8]) + [beside])
+    case.marker()
+
+    case.note("settings and geometry for frames 7 and 8, staged again after the ring reset")
+    case.configure(settings, SURVEY)
+    case.stage(geometry=NEAR)
+    case.wait_taken()
+    case.commit()
+
+    # Every voxel of sweep words 256 to 303 has two hits, and the banks offer its points
+    # faster than the merge takes them. The output buffer fills and stalls the sweep, and
+    # the next frame's words, near ones among them, stall in ingress until it drains.
+    case.note("frame 7: a dense frame whose sweep the output holds up")
+    dense = [model.voxel_at(bank, lane, word) for word in range(256, 304) for lane in range(4) for bank in range(4)]
+    case.burst(twice(aim_all(SURVEY, dense)))
+    case.marker()
+
+    case.note("frame 8: one far detection and three near ones in turn, behind the held sweep")
+    stream = []
+    for index in range(1280):
+        stream += [far[index % len(far)]] + [near[(3 * index + step) % len(near)] for step in range(3)]
+    case.burst(stream)
+    case.marker()
+    case.drain()
+    case.save()
+
+
 def main():
     CASES.mkdir(parents=True, exist_ok=True)
-    for generate in (workload, collide, frame_edge, thresholds, conflicts, backpressure, edges, walks, config, reset_core, reset_ring):
+    for generate in (workload, collide, frame_edge, thresholds, conflicts, backpressure, edges, walks, config, reset_core, reset_ring,
+                     near_range):
         generate()
 
 
