diff -ruN a/model/cms_model.py b/model/cms_model.py
--- a/model/cms_model.py
+++ b/model/cms_model.py
@@ -401,7 +401,7 @@
         if self.sketch is not None:
             self.sketch.reset()
 
-    def packet(self, kind, handle, key):
+    def packet(self, kind, handle, key, mirror=0):
         self.packets += 1
         if not self.previous_ready:
             self.fail("packet accepted while ing_ready was low")
@@ -415,7 +415,9 @@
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
@@ -497,7 +499,8 @@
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
@@ -339,26 +339,34 @@
     assert any("missing result" in e for e in block.errors)
 
 
-def overrun_trace(bits):
+def overrun_trace(bits, mirror=0, held=None):
     # every slot from the ready edge on is a sweep, so a STATUS read on edge e sees index e - 556
+    # less the slots of mirrored updates (four with mirror set, which also marks every register packet)
+    flag = f" {mirror}" if mirror else ""
+    updates = range(600, 604) if mirror else ()
+    held = len(updates) if held is None else held
     lines = startup_trace([1, 2, 21 << 16])
     lines = lines[:lines.index("trace ready 556 1") + 1]
     # the first four ref_clk edges after the release of ref_rst_n give no tick
     lines.extend(f"trace ref {edge_time(100 * k) + 1}" for k in range(1, 5))
     first = 557
-    lines.append(f"trace pkt {first} 3 0001 {0:024x}")
+    lines.append(f"trace pkt {first} 3 0001 {0:024x}{flag}")
     lines.append(f"trace res {first + 9} 0001 0 0 434d5305")
-    lines.append(f"trace pkt 570 2 0002 {(1 << 32) | m.ADDR_EPOCH_LEN:024x}")
+    lines.append(f"trace pkt 570 2 0002 {(1 << 32) | m.ADDR_EPOCH_LEN:024x}{flag}")
     lines.append("trace res 579 0002 0 0 00000001")
+    key = 0x0FED_CBA9_8765_4321_0000_0002
+    for edge in updates:
+        lines.append(f"trace pkt {edge} 0 {edge:04x} {key:024x} 1")
+        lines.append(f"trace res {edge + 9} {edge:04x} 0 0 00000000")
     # ticks reach the counter on edges 584 + 8k, the 13th advance on edge 680
     for k in range(14):
         lines.append(f"trace ref {edge_time(580 + 8 * k) + 1}")
     reads = [(679, bits[0]), (680, bits[1]), (682, bits[2])]
-    lines.append(f"trace pkt 681 2 0003 {(1 << 32) | m.ADDR_STATUS:024x}")
+    lines.append(f"trace pkt 681 2 0003 {(1 << 32) | m.ADDR_STATUS:024x}{flag}")
     lines.append("trace res 690 0003 0 0 00000001")
     for edge, bit in reads:
-        lines.append(f"trace pkt {edge} 3 {edge:04x} {m.ADDR_STATUS:024x}")
-        lines.append(f"trace res {edge + 9} {edge:04x} 0 0 {((edge - 556) << 16) | bit:08x}")
+        lines.append(f"trace pkt {edge} 3 {edge:04x} {m.ADDR_STATUS:024x}{flag}")
+        lines.append(f"trace res {edge + 9} {edge:04x} 0 0 {((edge - 556 - held) << 16) | bit:08x}")
     lines.append("trace end 700")
     return lines
 
@@ -374,6 +382,52 @@
     assert len(block.errors) == 1
 
 
+def test_mirrored_updates_hold_the_sweep_beside_the_overrun_bit():
+    block = m.check_trace(overrun_trace([0, 1, 0], mirror=1))
+    assert block.errors == []
+    assert block.results_checked == 10
+
+
+def test_trace_check_fails_when_mirrored_updates_let_the_sweep_run():
+    block = m.check_trace(overrun_trace([0, 1, 0], mirror=1, held=0))
+    assert len(block.errors) == 3
+
+
+def test_trace_check_fails_on_an_overrun_bit_kept_past_a_mirrored_clear():
+    block = m.check_trace(overrun_trace([0, 1, 1], mirror=1))
+    assert len(block.errors) == 1
+
+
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
