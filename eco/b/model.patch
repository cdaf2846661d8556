diff -ruN a/model/cms_model.py b/model/cms_model.py
--- a/model/cms_model.py
+++ b/model/cms_model.py
@@ -33,6 +33,9 @@
 ADDR_EPOCH_LEN = 0x03
 ADDR_THRESHOLD = 0x04
 
+# STATUS bit 0 is set on the 13th epoch advance of a sweep pass
+PASS_EPOCHS = 12
+
 # edge after the release of core_rst_n, counted from 1, that carries the clear of cell 0;
 # with scan_mode high the pin reaches the registers without the four reset stages
 FIRST_CLEAR_EDGE = 5
@@ -180,12 +183,40 @@
     def __init__(self):
         self.count = 0
         self.epoch = 0
+        self.advances = 0
 
     def tick(self, epoch_len):
         self.count += 1
         if self.count >= max(epoch_len, 1):
             self.count = 0
             self.epoch = (self.epoch + 1) % 16
+            self.advances += 1
+
+
+class Overrun:
+    # sweep passes and SWEEP_OVERRUN, in the order of edges
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.flag = 0
+        self.in_pass = False
+        self.advances = 0
+
+    def advance(self):
+        # an advance on the edge of a pass's first sweep still belongs to the pass before it
+        if self.in_pass:
+            self.advances += 1
+            if self.advances == PASS_EPOCHS + 1:
+                self.flag = 1
+
+    def start_pass(self):
+        self.in_pass = True
+        self.advances = 0
+
+    def clear(self):
+        self.flag = 0
 
 
 def epochs_from_ticks(tick_times_ps, first_edge_ps, period_ps, epoch_len, edges):
@@ -283,6 +314,7 @@
         self.sweeps_from = None
         self.sweep_index = 0
         self.len_for_ticks = EPOCH_LEN_RESET
+        self.overrun = Overrun()
         self.expected = {}
         self.errors = []
         self.results_checked = 0
@@ -345,7 +377,10 @@
         elif self.state == "run" and not ready and self.assert_base is None:
             self.fail("ing_ready fell without a core reset")
         held = self.state in ("reset", "clear")
+        advances = self.ticks.counter.advances
         self.ticks.apply(edge, held, self.len_for_ticks)
+        for _ in range(self.ticks.counter.advances - advances):
+            self.overrun.advance()
         if self.sketch is not None:
             self.len_for_ticks = self.sketch.epoch_len
             if since is not None and self.first_clear_edge <= since <= ready_edge:
@@ -360,6 +395,7 @@
         self.len_for_ticks = EPOCH_LEN_RESET
         self.ticks.counter = EpochCounter()
         self.ticks.resume_edge = None
+        self.overrun.reset()
         for launch in [e for e in self.expected if e >= edge]:
             del self.expected[launch]
         if self.sketch is not None:
@@ -383,17 +419,24 @@
             expect.heavy = int(expect.estimate >= self.sketch.threshold)
         elif kind == WRITE:
             expect.rdata = (key >> 32) & MASK32
+            # the clear executes on the next edge, after any set on that edge, so the set wins
+            if address == ADDR_STATUS and expect.rdata & 1:
+                self.overrun.clear()
             self.sketch.write(address, expect.rdata)
         elif self.sketch is None:
             expect.kind = "id"
         else:
             self.sketch.sweep_index = self.sweep_index
             expect.rdata = self.sketch.read(address, epoch)
+            if address == ADDR_STATUS:
+                expect.rdata |= self.overrun.flag
         self.expected[self.edge + LATENCY] = expect
 
     def sweep_slot(self, had_update_or_query):
         if self.state != "run" or self.edge < self.sweeps_from or had_update_or_query:
             return
+        if self.sweep_index == 0:
+            self.overrun.start_pass()
         if self.sketch is not None:
             self.sketch.sweep_index = self.sweep_index
             self.sketch.sweep(self.ticks.counter.epoch)
diff -ruN a/tests/test_cms_model.py b/tests/test_cms_model.py
--- a/tests/test_cms_model.py
+++ b/tests/test_cms_model.py
@@ -209,6 +209,48 @@
     assert counter.epoch == 1
 
 
+# sweep overrun
+
+def overrun_after(events):
+    overrun = m.Overrun()
+    for event in events:
+        getattr(overrun, event)()
+    return overrun
+
+
+def test_overrun_sets_on_the_thirteenth_advance_of_a_pass():
+    assert overrun_after(["start_pass"] + ["advance"] * 12).flag == 0
+    assert overrun_after(["start_pass"] + ["advance"] * 13).flag == 1
+
+
+def test_overrun_counts_only_inside_a_pass():
+    assert overrun_after(["advance"] * 20 + ["start_pass"] + ["advance"] * 12).flag == 0
+
+
+def test_overrun_restarts_the_count_with_each_pass():
+    events = ["start_pass"] + ["advance"] * 12 + ["start_pass"] + ["advance"] * 12
+    assert overrun_after(events).flag == 0
+
+
+def test_overrun_is_sticky_until_cleared():
+    events = ["start_pass"] + ["advance"] * 13 + ["start_pass"] + ["advance"] * 3
+    assert overrun_after(events).flag == 1
+    assert overrun_after(events + ["clear"]).flag == 0
+    assert overrun_after(events + ["clear"] + ["advance"] * 9).flag == 0
+    assert overrun_after(events + ["clear"] + ["advance"] * 10).flag == 1
+
+
+def test_overrun_clear_holds_for_the_rest_of_a_pass_past_thirteen():
+    events = ["start_pass"] + ["advance"] * 14 + ["clear"] + ["advance"] * 20
+    assert overrun_after(events).flag == 0
+
+
+def test_overrun_reset_clears_the_bit_and_the_count():
+    events = ["start_pass"] + ["advance"] * 13 + ["reset"]
+    assert overrun_after(events).flag == 0
+    assert overrun_after(["start_pass"] + ["advance"] * 12 + ["reset", "start_pass", "advance"]).flag == 0
+
+
 # ticks around a ref reset
 
 def ticks_through_a_ref_reset(toggle, ref_edges_before_release):
@@ -297,6 +339,41 @@
     assert any("missing result" in e for e in block.errors)
 
 
+def overrun_trace(bits):
+    # every slot from the ready edge on is a sweep, so a STATUS read on edge e sees index e - 556
+    lines = startup_trace([1, 2, 21 << 16])
+    lines = lines[:lines.index("trace ready 556 1") + 1]
+    # the first four ref_clk edges after the release of ref_rst_n give no tick
+    lines.extend(f"trace ref {edge_time(100 * k) + 1}" for k in range(1, 5))
+    first = 557
+    lines.append(f"trace pkt {first} 3 0001 {0:024x}")
+    lines.append(f"trace res {first + 9} 0001 0 0 434d5305")
+    lines.append(f"trace pkt 570 2 0002 {(1 << 32) | m.ADDR_EPOCH_LEN:024x}")
+    lines.append("trace res 579 0002 0 0 00000001")
+    # ticks reach the counter on edges 584 + 8k, the 13th advance on edge 680
+    for k in range(14):
+        lines.append(f"trace ref {edge_time(580 + 8 * k) + 1}")
+    reads = [(679, bits[0]), (680, bits[1]), (682, bits[2])]
+    lines.append(f"trace pkt 681 2 0003 {(1 << 32) | m.ADDR_STATUS:024x}")
+    lines.append("trace res 690 0003 0 0 00000001")
+    for edge, bit in reads:
+        lines.append(f"trace pkt {edge} 3 {edge:04x} {m.ADDR_STATUS:024x}")
+        lines.append(f"trace res {edge + 9} {edge:04x} 0 0 {((edge - 556) << 16) | bit:08x}")
+    lines.append("trace end 700")
+    return lines
+
+
+def test_trace_check_follows_the_overrun_bit():
+    block = m.check_trace(overrun_trace([0, 1, 0]))
+    assert block.errors == []
+    assert block.results_checked == 6
+
+
+def test_trace_check_fails_on_an_early_overrun_bit():
+    block = m.check_trace(overrun_trace([1, 1, 0]))
+    assert len(block.errors) == 1
+
+
 def test_trace_check_rejects_an_unfinished_trace():
     lines = [line for line in startup_trace([1, 2, 21 << 16]) if "trace end" not in line]
     try:
