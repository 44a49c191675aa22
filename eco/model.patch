--- a/model/hornsea_model.py
+++ b/model/hornsea_model.py
@@ -255,7 +255,7 @@
 
     def written_back(self, taps_i, taps_q):
         return Profile(np.array(taps_i), np.array(taps_q), self.skip, self.fraction, self.gain,
-                       valid=self.valid, adapted=1, count=(self.count + 1) & 0xFF)
+                       valid=self.valid, adapted=1, count=min(self.count + 1, 0xFF))
 
 
 # DESCRIPTORS
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -185,8 +185,17 @@
     assert again.words()[4] == 201 | (3 << 8) | (4095 << 16)
 
     written = profile.written_back(profile.taps_i, profile.taps_q)
-    assert (written.valid, written.adapted, written.count) == (1, 1, 0)
-    assert written.words()[5] == 0x0003
+    assert (written.valid, written.adapted, written.count) == (1, 1, 255)
+    assert written.words()[5] == 0xFF03
+
+
+def test_write_back_count_stops_at_255():
+    profile = model.Profile(np.zeros(12, dtype=np.int64), np.zeros(12, dtype=np.int64), 0, 0, 4096, count=253)
+    counts = []
+    for _ in range(4):
+        profile = profile.written_back(profile.taps_i, profile.taps_q)
+        counts.append(profile.count)
+    assert counts == [254, 255, 255, 255]
 
 
 def test_descriptor_validity():
