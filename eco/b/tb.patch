diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -6,7 +6,9 @@
 `ing_ready`, the egress valid, handle, estimate, heavy flag and read data, and that the
 egress fields are zero while `egr_valid` is low. A result is expected exactly 9 cycles
 after its sampling edge. The bench learns the row count from the ID register and reads
-no other configuration but through register packets.
+no other configuration but through register packets. STATUS bit 0 (SWEEP_OVERRUN) is
+predicted from the bench's own count of epoch advances in each sweep pass (Astern-CMS
+interface, Revisions), so every run compares it exactly.
 
 `core_clk` runs at the period of the `+period_ns` argument (0.888 ns) and `ref_clk` at
 6.4 ns. Core edges fall on multiples of 4 ps and ref_clk edges 1 ps after one, so the
@@ -19,7 +21,22 @@
 
 Each run is selected with `+test=NAME` and ends with `BENCH PASS` or `BENCH FAIL`.
 The times are those of the RTL in Verilator 5.046, about 2.9 s for the eleven runs
-that `design.json` lists (random runs with seeds 1 and 2).
+that `design.json` lists (random runs with seeds 1 and 2). The revision's bench
+(`eco/b/bench_runs.txt`, and the plusargs of its design file) holds those eleven and
+the combined run `overrun`, twelve runs in about 6.7 s in the bench check of sign-off.
+A packet can be held at the head of the queue for an edge counted from an epoch
+advance of the current sweep pass, which the bench finds from the ticks on their way
+and the ref_clk edges still to come.
+
+A combined run holds several runs as its parts, one after the other, and each part
+drives and checks every cycle as the run of that name does alone. Before a later part
+the bench waits for a time at which both clocks stand as at time 0 and the tick
+register is low, takes the random numbers from their first value and applies both
+resets as at startup. The part's counters start again on the edge on which that core
+reset acts. Every part must check at least one result, and it ends with 12 cycles in
+which no stray result may appear, as a run does. A `NOTE part` line gives each part's
+cycles, results and errors, and the run ends with one `BENCH PASS` or `BENCH FAIL`
+line.
 
 .. list-table::
    :header-rows: 1
@@ -91,6 +108,57 @@
        `+seed=N` picks the sequence.
      - 12,000
      - 0.19 s
+   * - overrun
+     - Combined run of overrun_traffic, overrun_edges, overrun_clear, overrun_resets,
+       overrun_alias, and overrun_margin at EPOCH_LEN 380 and at 512.
+     - 223,400
+     - 3.7 s
+   * - overrun_traffic
+     - EPOCH_LEN 32 under 63 updates and a STATUS read in every 64 cycles. The bit is
+       set on the 13th advance of the pass, with reads on the three edges before it, on
+       it and on the edge after it. Then EPOCH_LEN 512 for two passes with STATUS
+       reads, over which the bit holds.
+     - 4,600
+     - 0.08 s
+   * - overrun_edges
+     - EPOCH_LEN 8. The sweeper is held back with updates so that passes end exactly on
+       the edge of their 12th advance, one edge before their 13th, and on the edge of
+       their 13th. The bit stays 0, stays 0 with the advance counted in the next pass,
+       and is set.
+     - 3,300
+     - 0.05 s
+   * - overrun_clear
+     - EPOCH_LEN 1, at which each idle pass sets the bit. STATUS writes of 0x00000001
+       and 0xFFFFFFFF read at distance 1, writes with bit 0 low and writes of every
+       other address, clearing writes executed on the set edge and on the edge after
+       it, and a clear after the 13th advance that holds until the next pass's 13th. At
+       EPOCH_LEN 4, a write of EPOCH_LEN 1 at a tick count of 2 after the 12th advance,
+       which brings the 13th forward by a tick.
+     - 5,100
+     - 0.07 s
+   * - overrun_resets
+     - Core resets with the bit set and in a pass with 12 advances, each followed by a
+       STATUS read as the first packet after the clear pass and by a first pass counted
+       from the slot in which `ing_ready` rises. A ref reset after 7 advances of a pass,
+       with the bit set on the 13th after the release, and one with the bit set. Both
+       resets together with the bit set.
+     - 3,900
+     - 0.06 s
+   * - overrun_alias
+     - EPOCH_LEN 16 and the identity matrices. One pass sweeps cells 0 to 255 in
+       consecutive slots and cells 256 to 511 in every fourth slot, and the next pass
+       the reverse, so the passes span 11 and 12 advances while cell 256 goes 17 epochs
+       between its sweeps. Three updates of cell 256 follow its first sweep, and a
+       query of it 18 epochs later must return the aliased count of 3. STATUS reads at
+       the pass boundaries and in every 32nd free slot must return bit 0 as 0.
+     - 3,700
+     - 0.08 s
+   * - overrun_margin
+     - Three passes under the traffic of overrun_traffic at the EPOCH_LEN that
+       `+epoch_len=N` gives (380 if it is not given). A pass then takes
+       32,768 cycles and spans at most 12 or 9 advances, and the bit must stay 0.
+     - 99,400
+     - 1.6 s
    * - first_packets
      - Both resets and eleven packets of every kind. It is the four-state run of the
        simulator's make targets and is not listed in `design.json`. `+plant_x` drives
@@ -131,6 +199,10 @@
      - the cell swept in the read's own slot
    * - EPOCH_LEN write
      - used from the tick counted on the edge after the one that executes it
+   * - epoch advance on the edge of a sweep of cell 0
+     - counted in the pass that the sweep ends
+   * - SWEEP_OVERRUN set
+     - edge of the 13th advance of a pass, also when a clearing write executes on it
 
 The core reset acts on the edge where `ing_ready` falls, which must come within
 three edges of the assertion. Results launched before that edge must be whole, and
diff -ruN a/tb/astern_cms_tb.sv b/tb/astern_cms_tb.sv
--- a/tb/astern_cms_tb.sv
+++ b/tb/astern_cms_tb.sv
@@ -34,6 +34,9 @@
     bit measured;
     int aim;
     int aim_offset;
+    int at_mode;
+    int at_count;
+    int at_offset;
   } packet_t;
 
   // aim: 0 as given, 1 at the cell the next sweep takes, 2 at the cell the last sweep took
@@ -41,6 +44,13 @@
   localparam int AIM_NEXT_SWEEP = 1;
   localparam int AIM_LAST_SWEEP = 2;
 
+  // at_mode: a packet at the head of the queue waits for the edge at_offset edges from the
+  // at_count-th epoch advance of the current sweep pass, or for the pass's at_count-th advance
+  // to be followed by a tick count of at_offset with no tick on the packet's edge or the next
+  localparam int AT_NONE = 0;
+  localparam int AT_PASS_ADVANCE = 1;
+  localparam int AT_PASS_TICKS = 2;
+
   class expectation;
     int accepted;
     int launch;
@@ -130,7 +140,8 @@
 
   // random numbers of the bench's own, so that every simulator draws the same sequence
 
-  logic [63:0] random_state = 64'h9E3779B97F4A7C15;
+  localparam logic [63:0] RANDOM_START = 64'h9E3779B97F4A7C15;
+  logic [63:0] random_state = RANDOM_START;
 
   function automatic logic [31:0] random32();
     random_state = random_state ^ (random_state << 13);
@@ -150,6 +161,7 @@
   // clock edges and reset pins as seen by the scoreboard
 
   cms_ticks ticks = new();
+  cms_overrun overrun = new();
   int core_edges = 0;
   longint core_edge_time = -1;
   longint ref_edge_time = -1;
@@ -161,6 +173,8 @@
 
   int errors = 0;
   int watchdog_cycles = 20000;
+  int watchdog_from = 0;
+  string part_name;
 
   function automatic void fail(string message);
     errors++;
@@ -177,8 +191,8 @@
     core_edge_time = $time;
     if ($time == ref_edge_time || $time == pin_time)
       fail("a core_clk edge coincides with a ref_clk edge or a reset pin change");
-    if (core_edges > watchdog_cycles) begin
-      $display("ERROR watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles);
+    if (core_edges - watchdog_from > watchdog_cycles) begin
+      $display("ERROR watchdog: test %s still running after %0d cycles", part_name, watchdog_cycles);
       $display("BENCH FAIL");
       $finish;
     end
@@ -240,6 +254,7 @@
   expectation expected[$];
   int core_resets_seen = 0;
   int marked_before_reset = 0;
+  bit part_starting = 1'b0;
 
   // figures and coverage
   int results_checked = 0;
@@ -261,6 +276,37 @@
   int last_access_edge[MAX_ROWS][CELLS];
   int last_access_kind[MAX_ROWS][CELLS];
   int collision_seen[6][6][5];
+  int status_before_set = 0;
+  int status_on_set = 0;
+  int last_status_edge = -10;
+  bit last_status_flag = 1'b0;
+  int last_clear_edge = -10;
+  int clear_on_set = 0;
+  int clear_after_set = 0;
+  int clear_late_in_pass = 0;
+  int epoch_len_cut = 0;
+
+  // slot pattern of the aliasing case: pattern pass 1 sweeps the cells from CELLS / 2 up, and pass 2
+  // the cells below, in every fourth slot only, and -1 waits for the next sweep of cell 0
+  localparam int ALIAS_CELL = 256;
+  localparam int ALIAS_GAP = 3;
+  localparam int ALIAS_EPOCH_LEN = 16;
+  localparam int ALIAS_AGE = 18;
+  int pattern_pass = 0;
+  int pattern_gap = 0;
+  int pattern_free = 0;
+  int pattern_advances[2];
+  int pattern_status_reads = 0;
+  logic [95:0] alias_key = '0;
+  int alias_updates_left = 0;
+  int alias_updates = 0;
+  longint alias_update_epoch = -1;
+  int alias_sweep_edge[$];
+  longint alias_sweep_epoch[$];
+  bit alias_query_sent = 1'b0;
+  int alias_query_edge = -1;
+  int alias_query_estimate = -1;
+  longint alias_query_epoch = -1;
 
   task automatic core_reset_pin(bit level);
     if (!level) begin
@@ -276,6 +322,11 @@
 
   function automatic void apply_core_reset(int edge_index);
     longint absolute;
+    // a later part of a combined run counts from its first reset, as a run of its own does
+    if (part_starting) begin
+      part_starting = 1'b0;
+      clear_counters();
+    end
     assert_pending = 1'b0;
     release_seen = 1'b0;
     state = RESET;
@@ -283,6 +334,7 @@
     len_for_ticks = EPOCH_LEN_RESET;
     absolute = ticks.absolute;
     ticks.core_reset_effect();
+    overrun.reset();
     expected.delete();
     marked_before_reset = 0;
     if (sketch != null) begin
@@ -335,6 +387,16 @@
         for (int r = 0; r < sketch.num_rows; r++)
           cover_access(edge_index, int'(packet.kind), r, sketch.index(r, packet.key));
         item.estimate = sketch.operate(int'(packet.kind), packet.key, ticks.epoch, ticks.absolute);
+        if (pattern_pass != 0 && packet.key == alias_key) begin
+          if (packet.kind == UPDATE) begin
+            alias_updates++;
+            alias_update_epoch = ticks.absolute;
+          end else begin
+            alias_query_edge = edge_index;
+            alias_query_estimate = item.estimate;
+            alias_query_epoch = ticks.absolute;
+          end
+        end
         item.heavy = item.estimate >= sketch.threshold;
         if (threshold_moved != 0 && item.heavy != last_heavy)
           flag_flips[(threshold_moved > 0) ? 1 : 0]++;
@@ -347,6 +409,17 @@
           epoch_len_beside_tick++;
         if (address == ADDR_THRESHOLD && int'(packet.key[48:32]) != sketch.threshold)
           threshold_moved = (int'(packet.key[48:32]) > sketch.threshold) ? 1 : -1;
+        if (address == ADDR_EPOCH_LEN && overrun.in_pass && int'(packet.key[47:32]) < ticks.count)
+          epoch_len_cut++;
+        // the clear executes on the next edge, after any set on that edge, so the set wins
+        if (address == ADDR_STATUS && packet.key[32]) begin
+          if (overrun.flag && edge_index == overrun.set_edge)
+            clear_after_set++;
+          if (overrun.in_pass && overrun.advances > cms_overrun::LIMIT + 1)
+            clear_late_in_pass++;
+          last_clear_edge = edge_index;
+          overrun.clear();
+        end
         sketch.write(address, packet.key[63:32]);
       end
       default: begin
@@ -355,17 +428,46 @@
         else if (address == ADDR_STATUS)
           item.kind = STATUS_READ;
         item.rdata = sketch.read(address, ticks.epoch, sweep_index);
+        if (address == ADDR_STATUS) begin
+          item.rdata[0] = overrun.flag;
+          if (overrun.flag && edge_index == overrun.set_edge)
+            status_on_set++;
+          last_status_edge = edge_index;
+          last_status_flag = overrun.flag;
+          if (pattern_pass != 0)
+            pattern_status_reads++;
+        end
       end
     endcase
     expected.push_back(item);
   endfunction
 
+  function automatic void pattern_sweep(int edge_index);
+    if (sweep_index == 0) begin
+      if (pattern_pass > 0)
+        pattern_advances[pattern_pass - 1] = overrun.last_pass_advances;
+      pattern_pass = (pattern_pass == 2) ? 0 : (pattern_pass < 0) ? 1 : 2;
+    end
+    if (pattern_pass > 0 && (sweep_index >= CELLS / 2) == (pattern_pass == 1))
+      pattern_gap = ALIAS_GAP;
+    if (pattern_pass > 0 && sweep_index == ALIAS_CELL) begin
+      alias_sweep_edge.push_back(edge_index);
+      alias_sweep_epoch.push_back(ticks.absolute);
+      if (pattern_pass == 1)
+        alias_updates_left = ALIAS_GAP;
+    end
+  endfunction
+
   function automatic void sweep_slot(int edge_index);
+    if (sweep_index == 0)
+      overrun.start_pass(edge_index);
     if (sketch != null) begin
       for (int r = 0; r < sketch.num_rows; r++)
         cover_access(edge_index, SWEEP, r, sweep_index);
       sketch.sweep(sweep_index, ticks.epoch, ticks.absolute);
     end
+    if (pattern_pass != 0)
+      pattern_sweep(edge_index);
     last_sweep_cell = sweep_index;
     sweep_index = (sweep_index + 1) % CELLS;
     sweeps++;
@@ -462,6 +564,7 @@
 
   function automatic void sample_edge(int edge_index, bit ready_now);
     bit sketch_slot;
+    longint absolute_before;
     if (trace && (edge_index == 1 || ready_now != ready_previous))
       $display("trace ready %0d %0d", edge_index, ready_now);
     if (assert_pending) begin
@@ -489,7 +592,19 @@
       fail($sformatf("ing_ready still low on edge %0d after the core reset release", first_clear_edge + CELLS - 1));
     else if (state == RUNNING && !ready_now && !assert_pending)
       fail("ing_ready fell without a core reset");
+    absolute_before = ticks.absolute;
     ticks.apply(edge_index, len_for_ticks);
+    if (ticks.absolute != absolute_before) begin
+      int sets_before;
+      sets_before = overrun.sets;
+      overrun.advance(edge_index);
+      if (overrun.sets != sets_before) begin
+        if (last_status_edge == edge_index - 1 && !last_status_flag)
+          status_before_set++;
+        if (last_clear_edge == edge_index - 1)
+          clear_on_set++;
+      end
+    end
     if (sketch != null)
       len_for_ticks = sketch.epoch_len;
     sketch_slot = 1'b0;
@@ -534,6 +649,9 @@
     packet.measured = 1'b0;
     packet.aim = AIM_NONE;
     packet.aim_offset = 0;
+    packet.at_mode = AT_NONE;
+    packet.at_count = 0;
+    packet.at_offset = 0;
     return packet;
   endfunction
 
@@ -546,6 +664,150 @@
     return packet;
   endfunction
 
+  // core edge on which the n-th tick after the judged edge changes the tick counter, from the
+  // ticks on their way and the ref_clk edges still to come, or -1 while a ref reset holds them
+  function automatic int tick_edge(int n);
+    longint ref_time;
+    if (n <= ticks.due.size())
+      return ticks.due[n - 1];
+    if (ticks.ref_state != cms_ticks::RUN)
+      return -1;
+    ref_time = REF_FIRST_EDGE_PS;
+    if ($time > REF_FIRST_EDGE_PS)
+      ref_time += (($time - REF_FIRST_EDGE_PS) / REF_PERIOD_PS + 1) * REF_PERIOD_PS;
+    ref_time += longint'(n - 1 - ticks.due.size()) * REF_PERIOD_PS;
+    return int'((ref_time - core_first_edge_ps) / core_period_ps) + 1 + cms_ticks::TRANSFER_EDGES;
+  endfunction
+
+  // core edge of the n-th epoch advance after the judged edge, or -1 while an EPOCH_LEN write
+  // is on its way
+  function automatic int advance_edge(int n);
+    int length;
+    int needed;
+    if (sketch == null || len_for_ticks != sketch.epoch_len)
+      return -1;
+    length = (sketch.epoch_len < 1) ? 1 : sketch.epoch_len;
+    needed = (ticks.count + 1 >= length) ? 1 : length - ticks.count;
+    return tick_edge(needed + (n - 1) * length);
+  endfunction
+
+  // core edge of the count-th advance of the current sweep pass, past or to come
+  function automatic int pass_advance_edge(int count);
+    int edge_index;
+    if (!overrun.in_pass)
+      return -1;
+    if (overrun.advances >= count)
+      return overrun.advance_edges[count - 1];
+    edge_index = advance_edge(count - overrun.advances);
+    return edge_index;
+  endfunction
+
+  function automatic bit held_for_pass(int next_edge, packet_t packet);
+    int target;
+    case (packet.at_mode)
+      AT_PASS_ADVANCE: begin
+        target = pass_advance_edge(packet.at_count);
+        if (target < 0)
+          return 1'b1;
+        target += packet.at_offset;
+        if (next_edge > target) begin
+          fail($sformatf("bench: a packet aimed at edge %0d came too late", target));
+          return 1'b0;
+        end
+        return next_edge < target;
+      end
+      AT_PASS_TICKS: begin
+        if (overrun.in_pass && overrun.advances > packet.at_count) begin
+          fail($sformatf("bench: a packet aimed after advance %0d of a pass came too late", packet.at_count));
+          return 1'b0;
+        end
+        return !(overrun.in_pass && overrun.advances == packet.at_count && ticks.count == packet.at_offset
+                 && !ticks.tick_due(next_edge) && !ticks.tick_due(next_edge + 1));
+      end
+      default:
+        return 1'b0;
+    endcase
+  endfunction
+
+  // ends the current sweep pass in the slot of the pace_advances-th epoch advance of the pass,
+  // moved by pace_offset, by holding the sweeper with updates and queries, at most 63 in a row
+  int pace_advances = 0;
+  int pace_offset = 0;
+  int pace_target = -1;
+  int pace_ended = -1;
+
+  function automatic packet_t paced_packet(int next_edge);
+    packet_t packet;
+    int remaining;
+    int slots;
+    if (pace_target < 0) begin
+      int advance;
+      advance = pass_advance_edge(pace_advances);
+      if (advance >= 0)
+        pace_target = advance + pace_offset;
+    end
+    remaining = (CELLS - sweep_index) % CELLS + 1;
+    slots = (pace_target < 0) ? CELLS * 64 : pace_target - next_edge + 1;
+    if (slots < remaining) begin
+      fail($sformatf("bench: %0d slots are too few for the %0d sweeps to the end of the pass", slots, remaining));
+      pace_advances = 0;
+      pace_target = -1;
+    end
+    if (slots > remaining && run_length < 63) begin
+      packet = idle_packet();
+      packet.valid = 1'b1;
+      packet.kind = random_below(4) == 0 ? QUERY : UPDATE;
+      packet.key = random32() << 9 | 96'(random_below(64));
+    end else if (slots <= 16)
+      packet = read_packet(ADDR_STATUS);
+    else
+      packet = idle_packet();
+    if (next_edge == pace_target) begin
+      pace_ended = pace_target;
+      pace_advances = 0;
+      pace_target = -1;
+    end
+    return packet;
+  endfunction
+
+  // the three slots after a sweep of a sparse cell hold updates and queries, and a free slot
+  // carries a STATUS read at each pass boundary and in every 32nd one
+  function automatic packet_t pattern_packet();
+    packet_t packet;
+    int target_cell;
+    if (!alias_query_sent && alias_sweep_edge.size() == 2 && ticks.absolute >= alias_update_epoch + ALIAS_AGE) begin
+      alias_query_sent = 1'b1;
+      if (pattern_gap > 0)
+        pattern_gap--;
+      packet = idle_packet();
+      packet.valid = 1'b1;
+      packet.kind = QUERY;
+      packet.key = alias_key;
+      return packet;
+    end
+    if (pattern_gap > 0) begin
+      pattern_gap--;
+      packet = idle_packet();
+      packet.valid = 1'b1;
+      if (alias_updates_left > 0) begin
+        alias_updates_left--;
+        packet.kind = UPDATE;
+        packet.key = alias_key;
+      end else begin
+        target_cell = random_below(CELLS - 1);
+        if (target_cell >= ALIAS_CELL)
+          target_cell++;
+        packet.kind = random_below(4) == 0 ? QUERY : UPDATE;
+        packet.key = random32() << 9 | 96'(target_cell);
+      end
+      return packet;
+    end
+    pattern_free++;
+    if (sweep_index == 0 || pattern_free % 32 == 0)
+      return read_packet(ADDR_STATUS);
+    return idle_packet();
+  endfunction
+
   bit plant_unknown = 1'b0;
 
   // an empty queue gives idle slots, or updates of the filler cells when a test sets them
@@ -556,7 +818,11 @@
     packet_t packet;
     bit from_queue;
     from_queue = 1'b0;
-    if (stimulus.size() > 0) begin
+    if (pace_advances > 0 && ready_now && state == RUNNING && sketch != null)
+      packet = paced_packet(edge_index + 1);
+    else if (pattern_pass > 0 && ready_now && state == RUNNING && sketch != null)
+      packet = pattern_packet();
+    else if (stimulus.size() > 0 && !(ready_now && state == RUNNING && held_for_pass(edge_index + 1, stimulus[0]))) begin
       packet = stimulus[0];
       from_queue = 1'b1;
     end else if (filler_span > 0 && sketch != null) begin
@@ -729,8 +995,38 @@
     set_core_reset(1'b1);
   endtask
 
+  bit started = 1'b0;
+
+  function automatic longint common_divisor(longint first, longint second);
+    while (second != 0) begin
+      longint rest;
+      rest = first % second;
+      first = second;
+      second = rest;
+    end
+    return first;
+  endfunction
+
   task automatic startup();
-    #(RESET_SKEW_PS / 2);
+    // A later part of a combined run starts where both clocks and the tick register stand as at
+    // time 0, with the random numbers that it had on entry, so that it repeats its own run edge for
+    // edge. The clocks meet every 111 ref_clk cycles at 0.888 ns, and the tick register is low at
+    // every other meeting.
+    if (started) begin
+      logic [63:0] saved;
+      longint common;
+      saved = random_state;
+      common = longint'(core_period_ps) * REF_PERIOD_PS / common_divisor(core_period_ps, REF_PERIOD_PS);
+      #(common - $time % common + 1);
+      if (ticks.toggle)
+        #(common);
+      random_state = saved;
+      part_starting = 1'b1;
+      watchdog_from = core_edges;
+      #(RESET_SKEW_PS / 2 - 1);
+    end else
+      #(RESET_SKEW_PS / 2);
+    started = 1'b1;
     set_core_reset(1'b0);
     set_ref_reset(1'b0);
     repeat (5) @(posedge ref_clk);
@@ -1474,15 +1770,482 @@
       note($sformatf("random: %0d EPOCH_LEN writes executed on an edge that counts a tick", epoch_len_beside_tick));
   endtask
 
-  // run
+  // sweep overrun
 
-  initial begin
-    for (int r = 0; r < MAX_ROWS; r++)
-      for (int c = 0; c < CELLS; c++) begin
-        last_access_edge[r][c] = -100;
-        last_access_kind[r][c] = 0;
+  function automatic packet_t status_read();
+    return make_packet(READ, register_key(ADDR_STATUS, random32(), random_key()));
+  endfunction
+
+  function automatic packet_t status_write(logic [31:0] data);
+    return make_packet(WRITE, register_key(ADDR_STATUS, data, random_key()));
+  endfunction
+
+  task automatic aimed_at_pass(packet_t packet, int mode, int count, int offset);
+    packet.at_mode = mode;
+    packet.at_count = count;
+    packet.at_offset = offset;
+    push(packet);
+  endtask
+
+  task automatic next_pass();
+    int start;
+    start = overrun.pass_start;
+    while (overrun.pass_start == start)
+      @(negedge core_clk);
+  endtask
+
+  task automatic end_pass_at(int advances, int offset);
+    drain();
+    pace_offset = offset;
+    pace_target = -1;
+    pace_ended = -1;
+    pace_advances = advances;
+    while (pace_advances > 0)
+      @(negedge core_clk);
+    wait_cycles(2);
+  endtask
+
+  task automatic check_pass(string what, int advances, bit flag);
+    if (overrun.last_pass_advances != advances || overrun.pass_start != pace_ended || overrun.flag != flag)
+      fail($sformatf("bench: %s: a pass of %0d advances ended on edge %0d with the bit at %0d, planned %0d advances to edge %0d",
+                     what, overrun.last_pass_advances, overrun.pass_start, overrun.flag, advances, pace_ended));
+    else
+      note($sformatf("overrun edges: %s: %0d advances, the pass ended on edge %0d, bit %0d", what, advances,
+                     pace_ended, flag));
+  endtask
+
+  task automatic test_overrun_traffic();
+    int passes_before;
+    watchdog_cycles = 9000;
+    startup();
+    write_register(ADDR_EPOCH_LEN, 32);
+    settle();
+
+    // 63 updates and a STATUS read in every 64 cycles, with reads around the 13th advance
+    filler_base = 0;
+    filler_span = CELLS;
+    for (int offset = -3; offset <= 1; offset++)
+      aimed_at_pass(status_read(), AT_PASS_ADVANCE, cms_overrun::LIMIT + 1, offset);
+    drain();
+    wait_cycles(200);
+    filler_span = 0;
+    settle();
+    if (overrun.sets != 1 || status_before_set == 0 || status_on_set == 0)
+      fail($sformatf("bench: %0d sets, %0d reads on the edge before the set and %0d on it", overrun.sets,
+                     status_before_set, status_on_set));
+    else
+      note($sformatf("overrun traffic: set on edge %0d, %0d cycles after the pass began on edge %0d",
+                     overrun.set_edge, overrun.set_edge - overrun.pass_start, overrun.pass_start));
+
+    // the bit holds through two more passes at EPOCH_LEN 512
+    write_register(ADDR_EPOCH_LEN, EPOCH_LEN_RESET);
+    passes_before = overrun.passes;
+    while (overrun.passes < passes_before + 2) begin
+      read_register(ADDR_STATUS);
+      idle(40);
+    end
+    settle();
+    if (!overrun.flag)
+      fail("bench: the bit was not held over two passes");
+  endtask
+
+  task automatic test_overrun_edges();
+    int ended;
+    watchdog_cycles = 6000;
+    startup();
+    write_register(ADDR_EPOCH_LEN, 8);
+    settle();
+    next_pass();
+    end_pass_at(cms_overrun::LIMIT, 0);
+    check_pass("12th advance on the edge of the sweep of cell 0", cms_overrun::LIMIT, 1'b0);
+    end_pass_at(cms_overrun::LIMIT + 1, -1);
+    check_pass("13th advance on the edge after the sweep of cell 0", cms_overrun::LIMIT, 1'b0);
+    ended = pace_ended;
+    while (overrun.advances == 0)
+      @(negedge core_clk);
+    if (overrun.advance_edges[0] != ended + 1)
+      fail($sformatf("bench: the first advance of the pass came on edge %0d, planned %0d", overrun.advance_edges[0],
+                     ended + 1));
+    end_pass_at(cms_overrun::LIMIT + 1, 0);
+    check_pass("13th advance on the edge of the sweep of cell 0", cms_overrun::LIMIT + 1, 1'b1);
+    if (overrun.set_edge != pace_ended || status_before_set == 0 || status_on_set == 0)
+      fail($sformatf("bench: set on edge %0d, %0d reads on the edge before it and %0d on it", overrun.set_edge,
+                     status_before_set, status_on_set));
+    repeat (8)
+      read_register(ADDR_STATUS);
+    settle();
+  endtask
+
+  task automatic test_overrun_clear();
+    logic [31:0] clear_data[2];
+    logic [31:0] kept_data[3];
+    int start;
+    watchdog_cycles = 12000;
+    startup();
+
+    // at EPOCH_LEN 1 an idle pass spans about 70 advances, so each pass sets the bit
+    write_register(ADDR_EPOCH_LEN, 1);
+    settle();
+
+    // writes of 0x00000001 and 0xFFFFFFFF, each read at distance 1
+    clear_data = '{32'h00000001, 32'hFFFFFFFF};
+    foreach (clear_data[i]) begin
+      next_pass();
+      aimed_at_pass(status_read(), AT_PASS_ADVANCE, cms_overrun::LIMIT + 1, 0);
+      push(status_write(clear_data[i]));
+      push(status_read());
+      settle();
+    end
+
+    // writes with bit 0 low, writes of every other address, and reads
+    next_pass();
+    aimed_at_pass(status_read(), AT_PASS_ADVANCE, cms_overrun::LIMIT + 1, 1);
+    kept_data = '{32'hFFFFFFFE, 32'h00000000, 32'h01FF0000};
+    foreach (kept_data[i]) begin
+      push(status_write(kept_data[i]));
+      push(status_read());
+    end
+    for (int a = 0; a < 256; a++)
+      if (a != ADDR_STATUS) begin
+        write_register(8'(a), (a == ADDR_EPOCH_LEN) ? 32'hFFFF0001 : random32() | 32'h1);
+        if (a % 4 == 0)
+          read_register(ADDR_STATUS);
       end
-    case (test_name)
+    settle();
+
+    // a clearing write executed on the set edge, and one executed on the edge after it
+    next_pass();
+    aimed_at_pass(status_write(1), AT_PASS_ADVANCE, cms_overrun::LIMIT + 1, -1);
+    push(status_read());
+    push(status_read());
+    settle();
+    next_pass();
+    aimed_at_pass(status_write(1), AT_PASS_ADVANCE, 4, 0);
+    aimed_at_pass(status_read(), AT_PASS_ADVANCE, cms_overrun::LIMIT + 1, -1);
+    push(status_write(1));
+    push(status_read());
+    push(status_read());
+    settle();
+
+    // a clearing write in a pass past its 13th advance holds until a later pass reaches its own
+    next_pass();
+    aimed_at_pass(status_write(1), AT_PASS_ADVANCE, 20, 0);
+    drain();
+    start = overrun.pass_start;
+    while (overrun.pass_start == start) begin
+      read_register(ADDR_STATUS);
+      idle(12);
+    end
+    aimed_at_pass(status_read(), AT_PASS_ADVANCE, cms_overrun::LIMIT + 1, -1);
+    aimed_at_pass(status_read(), AT_PASS_ADVANCE, cms_overrun::LIMIT + 1, 0);
+    settle();
+
+    // an EPOCH_LEN write below the tick count brings the 13th advance one tick forward
+    write_register(ADDR_EPOCH_LEN, 4);
+    settle();
+    next_pass();
+    aimed_at_pass(status_write(1), AT_PASS_ADVANCE, 2, 0);
+    aimed_at_pass(make_packet(WRITE, register_key(ADDR_EPOCH_LEN, 1, random_key())), AT_PASS_TICKS,
+                  cms_overrun::LIMIT, 2);
+    repeat (16)
+      push(status_read());
+    settle();
+
+    if (clear_on_set == 0 || clear_after_set == 0 || clear_late_in_pass == 0 || epoch_len_cut == 0)
+      fail($sformatf("bench: %0d clears on a set edge, %0d on the edge after, %0d late in a pass, %0d EPOCH_LEN cuts",
+                     clear_on_set, clear_after_set, clear_late_in_pass, epoch_len_cut));
+    else
+      note($sformatf("overrun clear: %0d sets, %0d clears on a set edge, %0d on the edge after, %0d late in a pass",
+                     overrun.sets, clear_on_set, clear_after_set, clear_late_in_pass));
+  endtask
+
+  task automatic test_overrun_resets();
+    int sets_before;
+    int advances_at_assertion;
+    int advances_at_release;
+    watchdog_cycles = 12000;
+    startup();
+    write_register(ADDR_EPOCH_LEN, 1);
+    settle();
+
+    // core reset with the bit set, in mid-traffic, and a STATUS read as the first packet after it
+    while (!overrun.flag)
+      @(negedge core_clk);
+    traffic(40, 16);
+    @(posedge core_clk);
+    #(RESET_SKEW_PS);
+    core_reset_pulse(4);
+    stimulus.delete();
+    read_register(ADDR_STATUS);
+    traffic(10, 16);
+    wait_running();
+    settle();
+
+    // the first pass counts from the sweep of cell 0 in the slot where ing_ready rises
+    write_register(ADDR_EPOCH_LEN, 1);
+    aimed_at_pass(status_read(), AT_PASS_ADVANCE, cms_overrun::LIMIT + 1, -1);
+    aimed_at_pass(status_read(), AT_PASS_ADVANCE, cms_overrun::LIMIT + 1, 0);
+    settle();
+
+    // core reset in a pass with 12 advances
+    next_pass();
+    aimed_at_pass(status_write(1), AT_PASS_ADVANCE, 2, 0);
+    drain();
+    while (!(overrun.in_pass && overrun.advances == cms_overrun::LIMIT))
+      @(negedge core_clk);
+    sets_before = overrun.sets;
+    @(posedge core_clk);
+    #(RESET_SKEW_PS);
+    core_reset_pulse(4);
+    if (overrun.sets != sets_before)
+      fail("bench: the pass reached its 13th advance before the core reset");
+    stimulus.delete();
+    read_register(ADDR_STATUS);
+    write_register(ADDR_EPOCH_LEN, 1);
+    wait_running();
+    aimed_at_pass(status_read(), AT_PASS_ADVANCE, 1, 1);
+    aimed_at_pass(status_read(), AT_PASS_ADVANCE, cms_overrun::LIMIT + 1, -1);
+    aimed_at_pass(status_read(), AT_PASS_ADVANCE, cms_overrun::LIMIT + 1, 0);
+    settle();
+
+    // ref reset alone after 7 advances of a pass, the bit set on the 13th after the release
+    write_register(ADDR_EPOCH_LEN, 3);
+    settle();
+    next_pass();
+    aimed_at_pass(status_write(1), AT_PASS_ADVANCE, 2, 0);
+    drain();
+    while (!(overrun.in_pass && overrun.advances == 7))
+      @(negedge core_clk);
+    sets_before = overrun.sets;
+    advances_at_assertion = overrun.advances;
+    @(posedge core_clk);
+    #(RESET_SKEW_PS);
+    set_ref_reset(1'b0);
+    #(4 * REF_PERIOD_PS);
+    set_ref_reset(1'b1);
+    advances_at_release = overrun.advances;
+    aimed_at_pass(status_read(), AT_PASS_ADVANCE, cms_overrun::LIMIT, 0);
+    aimed_at_pass(status_read(), AT_PASS_ADVANCE, cms_overrun::LIMIT + 1, -1);
+    aimed_at_pass(status_read(), AT_PASS_ADVANCE, cms_overrun::LIMIT + 1, 0);
+    settle();
+    if (overrun.sets != sets_before + 1 || advances_at_release >= cms_overrun::LIMIT + 1)
+      fail($sformatf("bench: %0d sets in the pass of the ref reset, %0d advances at the release",
+                     overrun.sets - sets_before, advances_at_release));
+    else
+      note($sformatf("overrun resets: ref reset after %0d advances, %0d at the release, set on edge %0d",
+                     advances_at_assertion, advances_at_release, overrun.set_edge));
+
+    // a ref reset with the bit set
+    @(posedge core_clk);
+    #(RESET_SKEW_PS);
+    set_ref_reset(1'b0);
+    repeat (3) begin
+      read_register(ADDR_STATUS);
+      idle(6);
+    end
+    #(4 * REF_PERIOD_PS);
+    set_ref_reset(1'b1);
+    repeat (6) begin
+      read_register(ADDR_STATUS);
+      idle(6);
+    end
+    settle();
+
+    // both resets together with the bit set
+    while (!overrun.flag)
+      @(negedge core_clk);
+    @(posedge core_clk);
+    #(RESET_SKEW_PS);
+    set_core_reset(1'b0);
+    set_ref_reset(1'b0);
+    fork
+      begin
+        #(4 * core_period_ps);
+        set_core_reset(1'b1);
+      end
+      begin
+        #(4 * REF_PERIOD_PS);
+        set_ref_reset(1'b1);
+      end
+    join
+    stimulus.delete();
+    read_register(ADDR_STATUS);
+    traffic(10, 16);
+    wait_running();
+    settle();
+    note($sformatf("overrun resets: %0d core resets, %0d sets", core_resets_seen, overrun.sets));
+  endtask
+
+  // three passes of full traffic, none of which may reach 13 advances
+  task automatic test_overrun_margin(int length);
+    int passes_from;
+    watchdog_cycles = 110000;
+    startup();
+    write_register(ADDR_EPOCH_LEN, length);
+    settle();
+    next_pass();
+    passes_from = overrun.passes;
+    overrun.most_advances = 0;
+    filler_base = 0;
+    filler_span = CELLS;
+    while (overrun.passes < passes_from + 3)
+      @(negedge core_clk);
+    filler_span = 0;
+    settle();
+    if (overrun.sets != 0)
+      fail($sformatf("bench: the model set the bit at EPOCH_LEN %0d", length));
+    note($sformatf("overrun margin: %0d passes of %0d cycles at EPOCH_LEN %0d, at most %0d advances in a pass",
+                   overrun.passes - passes_from, CELLS * 64, length, overrun.most_advances));
+  endtask
+
+  // Cell 256 goes more than 15 epochs between two sweeps while neither pass reaches 13 advances, so the
+  // bit stays 0 and the tag age of the cell wraps. The query expects the aliased count, as the interface does.
+  task automatic test_overrun_alias();
+    watchdog_cycles = 8000;
+    startup();
+    program_identity(sketch.num_rows);
+    write_register(ADDR_EPOCH_LEN, ALIAS_EPOCH_LEN);
+    settle();
+    clear_pattern();
+    alias_key = random_key();
+    alias_key[INDEX_BITS - 1:0] = INDEX_BITS'(ALIAS_CELL);
+    for (int r = 0; r < sketch.num_rows; r++)
+      if (sketch.index(r, alias_key) != ALIAS_CELL)
+        fail($sformatf("bench: the key takes cell %0d in row %0d", sketch.index(r, alias_key), r));
+
+    pattern_pass = -1;
+    while (pattern_pass != 0)
+      @(negedge core_clk);
+    read_register(ADDR_STATUS);
+    settle();
+
+    if (alias_updates != ALIAS_GAP || alias_sweep_edge.size() != 2 || alias_query_edge < 0)
+      fail($sformatf("bench: %0d updates, %0d sweeps and %0d queries of cell %0d", alias_updates,
+                     alias_sweep_edge.size(), alias_query_edge >= 0, ALIAS_CELL));
+    else if (pattern_advances[0] > cms_overrun::LIMIT || pattern_advances[1] > cms_overrun::LIMIT || overrun.sets != 0
+             || alias_sweep_epoch[1] - alias_sweep_epoch[0] <= 15 || alias_query_epoch - alias_update_epoch != ALIAS_AGE)
+      fail($sformatf("bench: passes of %0d and %0d advances, %0d sets, cell %0d swept %0d epochs apart, queried %0d after its updates",
+                     pattern_advances[0], pattern_advances[1], overrun.sets, ALIAS_CELL,
+                     alias_sweep_epoch[1] - alias_sweep_epoch[0], alias_query_epoch - alias_update_epoch));
+    else if (alias_query_estimate != ALIAS_GAP || pattern_status_reads == 0)
+      fail($sformatf("bench: the query expects %0d where the aliased count is %0d, %0d STATUS reads", alias_query_estimate,
+                     ALIAS_GAP, pattern_status_reads));
+    else
+      note($sformatf("overrun alias: passes of %0d and %0d advances, cell %0d swept on edges %0d and %0d, %0d epochs apart, query on edge %0d, %0d epochs after the updates, estimate %0d, %0d STATUS reads at 0",
+                     pattern_advances[0], pattern_advances[1], ALIAS_CELL, alias_sweep_edge[0], alias_sweep_edge[1],
+                     alias_sweep_epoch[1] - alias_sweep_epoch[0], alias_query_edge, alias_query_epoch - alias_update_epoch,
+                     alias_query_estimate, pattern_status_reads));
+  endtask
+
+  // combined run
+
+  typedef struct {
+    string name;
+    int epoch_len;
+  } part_t;
+
+  part_t parts[$];
+  int part_from_edge = 0;
+  int part_from_results = 0;
+  int part_from_errors = 0;
+
+  function automatic void clear_pattern();
+    pattern_pass = 0;
+    pattern_gap = 0;
+    pattern_free = 0;
+    pattern_advances = '{-1, -1};
+    pattern_status_reads = 0;
+    alias_updates_left = 0;
+    alias_updates = 0;
+    alias_update_epoch = -1;
+    alias_sweep_edge.delete();
+    alias_sweep_epoch.delete();
+    alias_query_sent = 1'b0;
+    alias_query_edge = -1;
+    alias_query_estimate = -1;
+    alias_query_epoch = -1;
+  endfunction
+
+  // each part sees the counters that it would see as a run of its own
+  function automatic void clear_counters();
+    ticks.absolute = 0;
+    ticks.given_at_assertion = 0;
+    ticks.lost_at_assertion = 0;
+    foreach (ref_phase_seen[i])
+      ref_phase_seen[i] = 0;
+    ref_edges_seen = 0;
+    core_resets_seen = 0;
+    window_first = -1;
+    window_last = -1;
+    window_results = 0;
+    status_reads = 0;
+    status_last = -1;
+    sweep_progress = 0;
+    foreach (epoch_values_read[i])
+      epoch_values_read[i] = 0;
+    heavy_results = 0;
+    last_heavy = 1'b0;
+    threshold_moved = 0;
+    epoch_len_beside_tick = 0;
+    foreach (flag_flips[i])
+      flag_flips[i] = 0;
+    foreach (collision_seen[i, j, k])
+      collision_seen[i][j][k] = 0;
+    inserted_reads = 0;
+    ready_low_offers = 0;
+    filler_base = 0;
+    filler_span = 0;
+    if (sketch != null) begin
+      foreach (sketch.age_seen[i])
+        sketch.age_seen[i] = 0;
+      sketch.clear_unique_minimum();
+    end
+    overrun.sets = 0;
+    overrun.passes = 0;
+    overrun.most_advances = 0;
+    status_before_set = 0;
+    status_on_set = 0;
+    last_status_edge = -10;
+    last_status_flag = 1'b0;
+    last_clear_edge = -10;
+    clear_on_set = 0;
+    clear_after_set = 0;
+    clear_late_in_pass = 0;
+    epoch_len_cut = 0;
+    pace_advances = 0;
+    pace_offset = 0;
+    pace_target = -1;
+    pace_ended = -1;
+    clear_pattern();
+  endfunction
+
+  // the overrun runs, with both margins
+  function automatic void plan_overrun();
+    parts.push_back('{"overrun_traffic", 0});
+    parts.push_back('{"overrun_edges", 0});
+    parts.push_back('{"overrun_clear", 0});
+    parts.push_back('{"overrun_resets", 0});
+    parts.push_back('{"overrun_alias", 0});
+    parts.push_back('{"overrun_margin", 380});
+    parts.push_back('{"overrun_margin", EPOCH_LEN_RESET});
+  endfunction
+
+  // a later part starts from both resets, in the startup of its test
+  task automatic run_part(part_t part, bit combined);
+    if (combined) begin
+      if (started)
+        settle();
+      part_name = part.name;
+      if (part.name == "overrun_margin")
+        part_name = $sformatf("%s +epoch_len=%0d", part_name, part.epoch_len);
+      note($sformatf("part %s from edge %0d", part_name, core_edges));
+      random_state = RANDOM_START;
+      watchdog_from = core_edges;
+      part_from_edge = core_edges;
+      part_from_results = results_checked;
+      part_from_errors = errors;
+    end
+    case (part.name)
       "workload": test_workload();
       "collisions": test_collisions();
       "epochs": test_epochs();
@@ -1494,8 +2257,42 @@
       "both_resets": test_both_resets();
       "random": test_random();
       "first_packets": test_first_packets();
-      default: fail($sformatf("unknown test %s", test_name));
+      "overrun_traffic": test_overrun_traffic();
+      "overrun_edges": test_overrun_edges();
+      "overrun_clear": test_overrun_clear();
+      "overrun_resets": test_overrun_resets();
+      "overrun_margin": test_overrun_margin(part.epoch_len);
+      "overrun_alias": test_overrun_alias();
+      default: fail($sformatf("unknown test %s", part.name));
     endcase
+    if (combined) begin
+      settle();
+      wait_cycles(12);
+      if (results_checked == part_from_results)
+        fail($sformatf("no result checked in part %s", part_name));
+      note($sformatf("part %s: %0d cycles, %0d results checked, %0d errors", part_name, core_edges - part_from_edge,
+                     results_checked - part_from_results, errors - part_from_errors));
+    end
+  endtask
+
+  // run
+
+  initial begin
+    int length;
+    for (int r = 0; r < MAX_ROWS; r++)
+      for (int c = 0; c < CELLS; c++) begin
+        last_access_edge[r][c] = -100;
+        last_access_kind[r][c] = 0;
+      end
+    part_name = test_name;
+    if (!$value$plusargs("epoch_len=%d", length))
+      length = 380;
+    if (test_name == "overrun")
+      plan_overrun();
+    else
+      parts.push_back('{test_name, length});
+    foreach (parts[i])
+      run_part(parts[i], parts.size() > 1);
     settle();
     wait_cycles(12);
     if (trace)
diff -ruN a/tb/cms_tb_pkg.sv b/tb/cms_tb_pkg.sv
--- a/tb/cms_tb_pkg.sv
+++ b/tb/cms_tb_pkg.sv
@@ -252,6 +252,71 @@
     endfunction
   endclass
 
+  // sweep passes and SWEEP_OVERRUN, in the order of edges
+  class cms_overrun;
+    localparam int LIMIT = 12;
+
+    bit flag;
+    bit in_pass;
+    int advances;
+    int advance_edges[$];
+    int pass_start;
+    int set_edge;
+    int last_pass_advances;
+    int passes;
+    int most_advances;
+    int sets;
+
+    function new();
+      reset();
+      passes = 0;
+      most_advances = 0;
+      sets = 0;
+    endfunction
+
+    // a core reset, on the edge on which it empties the pipeline
+    function void reset();
+      flag = 1'b0;
+      in_pass = 1'b0;
+      advances = 0;
+      advance_edges.delete();
+      pass_start = -1;
+      set_edge = -1;
+      last_pass_advances = -1;
+    endfunction
+
+    // an advance on the edge of a pass's first sweep still belongs to the pass before it
+    function void advance(int edge_index);
+      if (!in_pass)
+        return;
+      advances++;
+      advance_edges.push_back(edge_index);
+      if (advances == LIMIT + 1) begin
+        flag = 1'b1;
+        set_edge = edge_index;
+        sets++;
+      end
+    endfunction
+
+    // the sweep of cell 0 ends one pass and starts the next
+    function void start_pass(int edge_index);
+      if (in_pass) begin
+        last_pass_advances = advances;
+        if (advances > most_advances)
+          most_advances = advances;
+        passes++;
+      end
+      in_pass = 1'b1;
+      advances = 0;
+      advance_edges.delete();
+      pass_start = edge_index;
+    endfunction
+
+    function void clear();
+      flag = 1'b0;
+    endfunction
+  endclass
+
   // ticks on their way from ref_clk edges to the core's tick counter
   class cms_ticks;
     // the counter changes on core edge 4 after a ref_clk edge, the tick register is forced
