--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -112,7 +112,7 @@
 
 def frame_scores(geometry, words, settings):
     counts = frame_counts(geometry, words)
-    return [model.score(settings, hits, exposures) for hits, exposures in counts.values() if hits]
+    return [model.score(settings, hits, exposures) for hits, exposures in counts.values() if hits >= model.MIN_HITS]
 
 
 def edge_threshold(scores, w_exposure):
@@ -137,6 +137,35 @@
     return aim_all(geometry, [deep] + [path[step] for step in picks])
 
 
+def twice(words):
+    # hit every voxel of the list a second time, after all the first hits
+    return words + words
+
+
+def swept_beside(voxel):
+    # the voxels that the same bank sweeps just before and just after this one
+    bank, lane, word = model.voxel_address(voxel)
+    step = 4 * word + lane
+    return [model.voxel_at(bank, other % 4, other // 4) for other in (step + 1, step - 1) if 0 <= other < 4 * model.WORDS]
+
+
+def lone_hits(geometry, words, count):
+    # One hit on a voxel that its bank sweeps right beside one of two hits or more.
+    # The sweep drops it and frees its output credit while the neighbour still holds one.
+    counts = frame_counts(geometry, words)
+    points = sorted(voxel for voxel, (hits, _) in counts.items() if hits >= model.MIN_HITS)
+    chosen = {}
+    for voxel in spread(points, len(points)):
+        for neighbour in swept_beside(voxel):
+            word = None if neighbour in counts or neighbour in chosen else aim(geometry, neighbour)
+            if word is not None:
+                chosen[neighbour] = word
+                break
+        if len(chosen) == count:
+            break
+    return list(chosen.values())
+
+
 # Geometries
 
 # sensor high above the grid centre, looking down, range mostly along -z
@@ -379,9 +408,14 @@
     last_swept = [model.voxel_at(bank, lane, 511) for bank in range(4) for lane in range(4)]
     edge = aim_all(SURVEY, first_swept[::3] + last_swept[::3])
     body = aim_all(SURVEY, spread(all_voxels(), 60))
+    lone = lone_hits(SURVEY, edge + twice(body) + edge, 12)
+    first = edge + body + lone + body + edge
+    second_head = edge + twice(body[:30])
+    second_tail = twice(body[30:]) + edge
+    third = edge + twice(body[:20])
 
     base = model.Settings(w_hit=4, w_exposure=1, pitch=2, base=(0x4000, 0x5000, 0x6000))
-    settings = tuned(base, [(SURVEY, edge + body + edge)] * 2 + [(SURVEY, edge + body[:20])])
+    settings = tuned(base, [(SURVEY, first), (SURVEY, second_head + second_tail), (SURVEY, third)])
 
     case.note("settings and geometry for frames 1 and 2")
     case.wait_ready()
@@ -389,19 +423,20 @@
     case.wait_taken()
     case.commit()
 
-    case.note("frame 1")
-    case.burst(edge + body + edge)
+    case.note("frame 1, with single hits swept beside voxels of two")
+    case.burst(first)
     case.marker()
 
     case.note("frame 2, geometry for frame 3 committed after it starts")
-    case.burst(edge + body[:30])
+    case.burst(second_head)
     case.wait_taken()
     case.commit()
-    case.burst(body[30:] + edge)
+    case.burst(second_tail)
     case.marker()
 
-    case.note("frame 3")
-    case.burst(edge + body[:20])
+    # The edge voxels come once, right after frame 2 left them with two hits
+    case.note("frame 3, edge voxels dropped with one hit")
+    case.burst(third)
     case.marker()
     case.drain()
     case.save()
@@ -410,11 +445,15 @@
 def thresholds():
     case = Case("thresholds", "empty frames, threshold 0, negative thresholds and a large exposure weight")
 
-    # voxels with a given number of hits below a deep voxel hit a given number of times
-    words = aim_all(SURVEY, spread(all_voxels(), 40))
-    for deep, deep_hits, upper_hits in (((8, 4, 2), 2, 1), ((24, 10, 4), 3, 1), ((4, 12, 3), 1, 2), ((14, 3, 1), 5, 2), ((28, 2, 5), 1, 1)):
+    # voxels with a given number of hits below a deep voxel hit a given number of times.
+    # The last two stacks give banks 1 and 3 a voxel with two hits whose pass at the large
+    # exposure weight depends on that weight's top bit, as banks 0 and 2 have.
+    words = twice(aim_all(SURVEY, spread(all_voxels(), 40)))
+    for deep, deep_hits, upper_hits in (((8, 4, 2), 3, 3), ((24, 10, 4), 3, 2), ((4, 12, 3), 2, 3), ((14, 3, 1), 5, 2), ((28, 2, 5), 2, 1),
+                                        ((16, 12, 3), 3, 2), ((10, 6, 1), 4, 2)):
         deep_word, upper_word = stack(SURVEY, deep, (3,))
         words += [deep_word] * deep_hits + [upper_word] * upper_hits
+    words += lone_hits(SURVEY, words, 8)
     frames = [
         ("empty frame", model.Settings(w_hit=1, w_exposure=1, threshold=0x7FFFFF, pitch=1), []),
         ("no voxel reaches the threshold", None, words),
@@ -464,8 +503,9 @@
 def backpressure():
     case = Case("backpressure", "over 600 points in one frame and a burst that fills the ingress buffer")
 
-    # 700 distinct hit voxels, each emitted
-    first = aim_all(SURVEY, spread(all_voxels(), 700))
+    # 700 distinct voxels of two hits, each emitted, and single hits swept beside some of them
+    points = aim_all(SURVEY, spread(all_voxels(), 700))
+    first = points + lone_hits(SURVEY, twice(points), 60) + points
     second = aim_all(SURVEY, spread([(ix, iy, 7) for ix in range(8, 24) for iy in range(4, 12)], 40)) * 15
     settings = model.Settings(w_hit=1, w_exposure=0, threshold=1, pitch=5, base=(0x0010, 0x0020, 0x0030))
 
@@ -496,11 +536,11 @@
     sides = [detection_word(32, 0, 3800), detection_word(32, 63, 3800), detection_word(0, 32, 3800), detection_word(63, 32, 3800)]
     near_top = aim_all(SURVEY, [(ix, iy, iz) for ix, iy in ((1, 1), (30, 14), (16, 8), (5, 12)) for iz in (15, 14, 12)])
     ignored_bits = [word | 0x7F << 12 for word in near_top[:4]]
-    survey_words = near_top + above + below + floor_edge + sides + ignored_bits + near_top[::2]
+    survey_words = near_top + above + below + floor_edge + sides + ignored_bits + near_top
 
-    # single hits on the bottom layer where a walk leaving through the top would wrap to
+    # two hits on each bottom-layer voxel that a walk leaving through the top would wrap to
     wrapped = [(2, 2, 0), (29, 14, 0), (6, 12, 0), (1, 1, 0), (30, 14, 0), (5, 12, 0), (16, 8, 1)]
-    survey_words += aim_all(SURVEY, wrapped)
+    survey_words += twice(aim_all(SURVEY, wrapped))
 
     # sensor inside the grid: range 0 hits the sensor voxel, walks end on reaching it
     inside_targets = [(18, 9, 10), (16, 8, 9), (12, 4, 12), (20, 12, 15), (10, 2, 15), (23, 15, 14)]
@@ -515,9 +555,9 @@
     corner_targets = [(0, 0, 0), (1, 0, 0), (1, 1, 1), (5, 5, 5), (6, 3, 4), (12, 7, 8), (20, 13, 13), (31, 15, 15)]
     corner_words = aim_all(CORNER, corner_targets) * 2 + [detection_word(0, 0, 24), detection_word(0, 0, 20)]
 
-    # Emit voxels with more hits than exposures. A voxel with one hit and no exposure then
-    # drops out on a single stray update, and a wrapped hit shows in the record.
-    settings = model.Settings(w_hit=1, w_exposure=1, threshold=1, pitch=8)
+    # Emit voxels with at least two more hits than exposures. A voxel with two hits and no
+    # exposure then drops out on a single stray update, and a wrapped hit shows in the record.
+    settings = model.Settings(w_hit=1, w_exposure=1, threshold=2, pitch=8)
 
     case.note("settings, and geometry for frames 1 and 2")
     case.wait_ready()
@@ -550,7 +590,8 @@
     case = Case("walks", "walks with large walk products, and walks whose z steps run out first")
 
     # every walk of the far sensor has its y steps placed by the high bits of the products
-    far_words = aim_all(FAR, spread(all_voxels(), 160))
+    far_words = twice(aim_all(FAR, spread(all_voxels(), 120)))
+    far_words += lone_hits(FAR, far_words, 16)
     far_settings = tuned(model.Settings(w_hit=4, w_exposure=1, pitch=1), [(FAR, far_words)])
 
     # Walks from the sensor's own plane and the two above it end beside the sensor, most
@@ -590,7 +631,8 @@
     case = Case("config", "register reads, staging without commit, geometry commit in mid-frame")
 
     moved = shifted(SURVEY, (3.0, -2.0, 0.0))
-    words = aim_all(SURVEY, spread(all_voxels(), 24)) + stack(SURVEY, (4, 4, 3), (1, 4, 7))
+    words = twice(aim_all(SURVEY, spread(all_voxels(), 24)) + stack(SURVEY, (4, 4, 3), (1, 4, 7)))
+    words += lone_hits(SURVEY, words, 6)
     first = tuned(
         model.Settings(w_hit=5, w_exposure=1, pitch=37, base=(0x1000, 0xFFF0, 0x8000)),
         [(SURVEY, words), (moved, words)],
@@ -629,17 +671,17 @@
     case.read(0x02)
 
     case.note("frame 1, geometry for frame 2 committed in mid-frame")
-    case.burst(words[:12])
+    case.burst(words[:24])
     case.stage(geometry=moved)
     case.wait_taken()
     case.commit()
-    case.burst(words[12:20])
+    case.burst(words[24:40])
 
     case.note("settings staged in mid-frame without a commit")
     case.stage(second)
     for address in range(model.REG_W_HIT, model.REG_ORIGIN[0]):
         case.read(address)
-    case.burst(words[20:])
+    case.burst(words[40:])
     case.marker()
 
     case.note("frame 2 on the committed geometry and the old settings")
@@ -665,7 +707,8 @@
 
     second_geometry = shifted(SURVEY, (-4.0, 0.0, 0.0))
     third_geometry = shifted(SURVEY, (2.0, 3.0, 0.0))
-    words = aim_all(SURVEY, spread(all_voxels(), 30)) + stack(SURVEY, (20, 10, 1), (2, 6, 9)) * 2
+    words = twice(aim_all(SURVEY, spread(all_voxels(), 30))) + stack(SURVEY, (20, 10, 1), (2, 6, 9)) * 2
+    words += lone_hits(SURVEY, words, 6)
     settings = tuned(
         model.Settings(w_hit=4, w_exposure=1, pitch=3, base=(0x0100, 0x0100, 0x0100)),
         [(SURVEY, words), (third_geometry, words)],
@@ -711,14 +754,14 @@
     case.marker()
     case.drain()
 
-    # Every voxel of sweep words 256 to 271 is emitted, so the four banks offer a point
-    # in every cycle from about 1,024 cycles into the sweep, and the merge picks one in
-    # every cycle for at least 256 cycles. The reset lands in the middle of that run. It
+    # Every voxel of sweep words 256 to 271 has two hits and is emitted, so the four banks
+    # offer a point in every cycle from about 1,024 cycles into the sweep, and the merge
+    # picks one in every cycle for at least 256 cycles. The reset lands in the middle of that run. It
     # is a pulse between two clock edges, which in capture mode no register sees as an edge.
     case.note("frame 5, its point output cut by a core reset")
     dense = [model.voxel_at(bank, lane, word) for word in range(256, 272) for lane in range(4) for bank in range(4)]
     case.configure(every_hit, SURVEY)
-    case.burst(aim_all(SURVEY, dense))
+    case.burst(twice(aim_all(SURVEY, dense)))
     case.idle(3000)
     case.marker()
     case.idle(1150)
@@ -736,7 +779,7 @@
     # A change of latency moves the window off the pick, which loses the check but
     # fails nothing.
     case.note("frames cut by resets in every cycle around their end")
-    single = aim_all(SURVEY, [(16, 8, 12)])
+    single = aim_all(SURVEY, [(16, 8, 12)]) * 2
     case.reset_core(0)
     for offset in range(4110, 4130):
         case.burst(single)
@@ -757,7 +800,8 @@
 
     second_geometry = shifted(SURVEY, (0.0, -3.0, 2.0))
     third_geometry = shifted(SURVEY, (5.0, 0.0, -1.0))
-    words = aim_all(SURVEY, spread(all_voxels(), 30)) + stack(SURVEY, (3, 12, 2), (1, 3, 6)) * 2
+    words = twice(aim_all(SURVEY, spread(all_voxels(), 30))) + stack(SURVEY, (3, 12, 2), (1, 3, 6)) * 2
+    words += lone_hits(SURVEY, words, 6)
     settings = tuned(
         model.Settings(w_hit=3, w_exposure=1, pitch=16, base=(0xF000, 0x0F00, 0x00F0)),
         [(SURVEY, words), (second_geometry, words)],
