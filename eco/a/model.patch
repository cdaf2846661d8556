diff -ruN a/model/cms_model.py b/model/cms_model.py
--- a/model/cms_model.py
+++ b/model/cms_model.py
@@ -365,7 +365,7 @@
         if self.sketch is not None:
             self.sketch.reset()
 
-    def packet(self, kind, handle, key):
+    def packet(self, kind, handle, key, mirror=0):
         self.packets += 1
         if not self.previous_ready:
             self.fail("packet accepted while ing_ready was low")
@@ -379,7 +379,9 @@
             return
         epoch = self.ticks.counter.epoch
         if kind in (UPDATE, QUERY):
-            expect.estimate = self.sketch.operate(kind, key, epoch)
+            # a mirrored update is carried out as a query of its key
+            operation = QUERY if mirror else kind
+            expect.estimate = self.sketch.operate(operation, key, epoch)
             expect.heavy = int(expect.estimate >= self.sketch.threshold)
         elif kind == WRITE:
             expect.rdata = (key >> 32) & MASK32
@@ -454,7 +456,8 @@
             elif what == "ready":
                 edges[int(words[2])]["ready"] = int(words[3])
             elif what == "pkt":
-                edges[int(words[2])]["pkt"] = (int(words[3]), int(words[4], 16), int(words[5], 16))
+                mirror = int(words[6]) if len(words) > 6 else 0
+                edges[int(words[2])]["pkt"] = (int(words[3]), int(words[4], 16), int(words[5], 16), mirror)
             elif what == "res":
                 edges[int(words[2])]["res"] = (int(words[3], 16), int(words[4]), int(words[5]),
                                                int(words[6], 16))
diff -ruN a/tests/test_cms_model.py b/tests/test_cms_model.py
--- a/tests/test_cms_model.py
+++ b/tests/test_cms_model.py
@@ -297,6 +297,36 @@
     assert any("missing result" in e for e in block.errors)
 
 
+def mirror_trace(results):
+    lines = startup_trace([1, 2, 21 << 16])
+    end = lines.pop()
+    first = 40 + 517 + 50
+    key = 0x0FED_CBA9_8765_4321_0000_0002
+    for offset, mirror in enumerate((0, 1, 0, 1)):
+        lines.append(f"trace pkt {first + offset} 0 {0x10 + offset:04x} {key:024x} {mirror}")
+        lines.append(f"trace res {first + offset + 9} {0x10 + offset:04x} {results[offset]} 0 00000000")
+    lines.append(f"trace pkt {first + 4} 1 0014 {key:024x} 1")
+    lines.append(f"trace res {first + 13} 0014 {results[4]} 0 00000000")
+    lines.append(f"trace end {first + 20}")
+    return lines
+
+
+def test_mirrored_update_is_a_query():
+    block = m.check_trace(mirror_trace([1, 1, 2, 2, 2]))
+    assert block.errors == []
+    assert block.results_checked == 9
+
+
+def test_mirrored_update_with_an_increment_fails():
+    block = m.check_trace(mirror_trace([1, 2, 3, 4, 4]))
+    assert len(block.errors) == 4
+
+
+def test_mirror_field_defaults_to_low():
+    _, _, edges, _ = m.parse_trace(startup_trace([1, 2, 21 << 16]))
+    assert all(event["pkt"][3] == 0 for event in edges.values() if "pkt" in event)
+
+
 def test_trace_check_rejects_an_unfinished_trace():
     lines = [line for line in startup_trace([1, 2, 21 << 16]) if "trace end" not in line]
     try:
