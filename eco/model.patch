# ------------------------------------------------------------------------------
# model.patch   ECO 2: edge flag in the reference model
# ------------------------------------------------------------------------------

diff -ruN a/model/rpd_model.py b/model/rpd_model.py
--- a/model/rpd_model.py
+++ b/model/rpd_model.py
@@ -293,6 +293,22 @@
     return magnitude if total >= 0 else -magnitude
 
 
+def in_neighborhood_range(g, r, h, pitch_bins):
+    return g in pitch_bins and 0 <= r < ROLL_BINS and 0 <= h < HEIGHT_BINS
+
+
+def neighborhood_edge(peak_index, pitch_bins):
+    """True when the fit gave a neighbor of the peak weight 0 for its range,
+    outside the accumulator or the voted pitch window, whatever its count."""
+    peak_pitch, peak_roll, peak_height = bin_coordinates(peak_index)
+    for a in (-1, 0, 1):
+        for b in (-1, 0, 1):
+            for c in (-1, 0, 1):
+                if not in_neighborhood_range(peak_pitch + a, peak_roll + b, peak_height + c, pitch_bins):
+                    return True
+    return False
+
+
 def fit(accumulator, peak_index, pitch_bins):
     peak_pitch, peak_roll, peak_height = bin_coordinates(peak_index)
     weight = sum_pitch = sum_roll = sum_height = 0
@@ -302,7 +318,7 @@
                 g = peak_pitch + a
                 r = peak_roll + b
                 h = peak_height + c
-                if g not in pitch_bins or not 0 <= r < ROLL_BINS or not 0 <= h < HEIGHT_BINS:
+                if not in_neighborhood_range(g, r, h, pitch_bins):
                     continue
                 count = accumulator.count(g, r, h)
                 weight += count
@@ -367,6 +383,7 @@
     height: int = 0
     pitch: int = 0
     roll: int = 0
+    edge: int = 0
     count: int = 0
 
     def word(self):
@@ -377,6 +394,7 @@
                 | insert(self.height, 55, 42)
                 | insert(self.pitch, 41, 29)
                 | insert(self.roll, 28, 18)
+                | insert(self.edge, 16, 16)
                 | insert(self.count, 15, 0))
 
     @classmethod
@@ -388,6 +406,7 @@
                    height=extract(word, 55, 42),
                    pitch=extract(word, 41, 29),
                    roll=extract(word, 28, 18),
+                   edge=extract(word, 16, 16),
                    count=extract(word, 15, 0))
 
 
@@ -443,6 +462,7 @@
         peak_index, peak_count = best_peak(reports)
         valid = peak_count >= max(self.config.min_count, 1)
         measurement = fit(self.accumulator, peak_index, pitch_bins) if valid else None
+        edge = valid and neighborhood_edge(peak_index, pitch_bins)
         self.tracker.update(self.config, measurement)
 
         result = Result(plane=int(valid),
@@ -450,6 +470,7 @@
                         height=self.tracker.height,
                         pitch=self.tracker.pitch,
                         roll=self.tracker.roll,
+                        edge=int(edge),
                         count=peak_count)
         self.vote_count = list(self.accumulator.vote_count)
         self.range_count = list(self.accumulator.range_count)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -167,6 +167,72 @@
         self.assertEqual(model.fit(accumulator, peak, range(6, 14)), (1595, 768, 2560))
 
 
+class EdgeTest(unittest.TestCase):
+    def test_accumulator_faces(self):
+        acquisition = model.window_pitch_bins(None)
+        faces = [(0, 3, 20), (31, 3, 20), (12, 0, 20), (12, 7, 20), (12, 3, 0), (12, 3, 63)]
+        for peak in faces:
+            self.assertTrue(model.neighborhood_edge(model.bin_index(*peak), acquisition), peak)
+        inside = [(1, 1, 1), (30, 6, 62), (12, 3, 20)]
+        for peak in inside:
+            self.assertFalse(model.neighborhood_edge(model.bin_index(*peak), acquisition), peak)
+
+    def test_window_edges(self):
+        # Window 10 to 17: pitch bins 9 and 18 lie in the accumulator but were not voted
+        window = model.window_pitch_bins(10)
+        self.assertTrue(model.neighborhood_edge(model.bin_index(10, 3, 20), window))
+        self.assertTrue(model.neighborhood_edge(model.bin_index(17, 3, 20), window))
+        self.assertFalse(model.neighborhood_edge(model.bin_index(11, 3, 20), window))
+        self.assertFalse(model.neighborhood_edge(model.bin_index(16, 3, 20), window))
+        self.assertTrue(model.neighborhood_edge(model.bin_index(13, 7, 20), window))
+
+    def test_clamped_window(self):
+        self.assertTrue(model.neighborhood_edge(model.bin_index(24, 3, 20), model.window_pitch_bins(24)))
+        self.assertTrue(model.neighborhood_edge(model.bin_index(31, 3, 20), model.window_pitch_bins(24)))
+        self.assertTrue(model.neighborhood_edge(model.bin_index(7, 3, 20), model.window_pitch_bins(0)))
+
+    def test_edge_bits(self):
+        # Bit 16 alone; bit 17 stays 0
+        self.assertEqual(model.Result(edge=1).word(), 0x0000000000010000)
+        self.assertEqual(model.Result.decode(0xC3AA01880C011234).edge, 1)
+
+    def test_zero_neighbors_inside(self):
+        # A lone peak inside both ranges: its 26 neighbors count 0 and take
+        # part in the fit, so the flag stays 0
+        accumulator = accumulator_with({(12, 3, 20): 5})
+        self.assertEqual(model.fit(accumulator, model.bin_index(12, 3, 20), range(32)), (3072, 768, 5120))
+        self.assertFalse(model.neighborhood_edge(model.bin_index(12, 3, 20), range(32)))
+
+    def test_frames(self):
+        # Heights equal the disparity with zero slopes, so every (g, r) of the
+        # window votes one height and the lowest index wins: bin (0, 0, 20).
+        # Frames: resync with that peak in its discarded beats, the face peak,
+        # a lost frame (one vote against min_count 2) and an empty frame.
+        config = model.Config(min_count=2, lost_limit=1, pitch_base=0, pitch_step=0, roll_base=0, roll_step=0)
+        detector = model.Detector(config)
+        sample = model.encode_sample(1024, 512, 20)
+        detector.beat(sample, 0)
+        detector.beat(sample, 1)
+        detector.beat(sample, 0)
+        detector.beat(sample, 1)
+        detector.beat(sample, 1)
+        detector.beat(0, 1)
+        results = [record.result for record in detector.frames]
+        self.assertEqual([(result.resync, result.plane, result.tracked, result.edge) for result in results],
+                         [(1, 0, 0, 0), (0, 1, 0, 1), (0, 0, 1, 0), (0, 0, 0, 0)])
+        self.assertEqual(detector.frames[2].peak, (0, 0, 20))
+
+    def test_result_low(self):
+        # Neighbors (0..1, 0..1, 20) count 2 each: S = 8, Sb = 4, roll 128
+        detector = model.Detector(model.Config(min_count=2, pitch_base=0, pitch_step=0, roll_base=0, roll_step=0))
+        sample = model.encode_sample(1024, 512, 20)
+        detector.beat(0, 1)
+        detector.beat(sample, 0)
+        detector.beat(sample, 1)
+        self.assertEqual(detector.frames[-1].result.roll, 128)
+        self.assertEqual(detector.status()[3], (0, model.REGISTER_RESULT_LOW, (128 << 18) | 0x00010002))
+
+
 class TrackerTest(unittest.TestCase):
     def test_filter_step(self):
         # 1000 + (500 >>> 3) = 1062, 500 + (-100 >>> 3) = 500 - 13 = 487
