diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -6,7 +6,9 @@
 `ing_ready`, the egress valid, handle, estimate, heavy flag and read data, and that the
 egress fields are zero while `egr_valid` is low. A result is expected exactly 9 cycles
 after its sampling edge. The bench learns the row count from the ID register and reads
-no other configuration but through register packets.
+no other configuration but through register packets. An update accepted with
+`ing_mirror` high is predicted as a query of its key (Astern-CMS interface, Revisions),
+and it still takes the sweeper's slot.
 
 `core_clk` runs at the period of the `+period_ns` argument (0.888 ns) and `ref_clk` at
 6.4 ns. Core edges fall on multiples of 4 ps and ref_clk edges 1 ps after one, so the
@@ -19,7 +21,23 @@
 
 Each run is selected with `+test=NAME` and ends with `BENCH PASS` or `BENCH FAIL`.
 The times are those of the RTL in Verilator 5.046, about 2.9 s for the eleven runs
-that `design.json` lists (random runs with seeds 1 and 2).
+that `design.json` lists (random runs with seeds 1 and 2). The revision's bench
+(`eco/a/bench_runs.txt`, and the plusargs of its design file) holds those eleven and
+the combined run `mirror`, twelve runs in about 6.1 s in the bench check of sign-off.
+`mirror` runs the five mirror tests, then the eleven again with `+mirror_high`, which
+sets `ing_mirror` on every query and register packet. A packet can be held at the head
+of the queue for the edge of an epoch advance or the edge before it, which the bench
+finds from the ticks on their way and the ref_clk edges still to come.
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
@@ -91,6 +109,50 @@
        `+seed=N` picks the sequence.
      - 12,000
      - 0.19 s
+   * - mirror
+     - Combined run of mirror_collisions, mirror_aging, mirror_saturation,
+       mirror_registers and mirror_workload, then of workload, collisions, epochs,
+       saturation, sweep, registers, core_reset, ref_reset, both_resets and random
+       with seeds 1 and 2, each with `+mirror_high`. Both workload parts print
+       `FIGURE pkts_per_kcycle`.
+     - 316,800
+     - 3.4 s
+   * - mirror_collisions
+     - A mirrored update 1 to 4 cycles ahead of and behind an update, a query and a sweep
+       of one cell, in every row and in each row alone, with a later query of the cell.
+       In a row alone the key's other cells are ones counted to 20, so the row under
+       test gives the estimate. A mirrored update between two updates at distances 1
+       and 1, 1 and 2, 2 and 1, 1 and 3, 3 and 1, and the example of the interface,
+       whose estimates and flags the model must reproduce.
+     - 4,200
+     - 0.08 s
+   * - mirror_aging
+     - EPOCH_LEN 1. A mirrored update of a cell last written 14 epochs earlier, and a
+       query 3 epochs later that ages the cell from its old tag. A mirrored update in the
+       last cycle of a cell's 15th epoch with an update or query 1 to 4 cycles behind it,
+       in the 16th, where the tag aliases. A forward of the mirrored update's result shows
+       only there, because clearing stale segments twice gives what clearing them once
+       does while the age stays below 16. A flow at the threshold with THRESHOLD writes
+       one cycle ahead of and behind its mirrored updates.
+     - 2,100
+     - 0.04 s
+   * - mirror_saturation
+     - 32,769 updates of one cell, then mirrored updates of the saturated segment and, an
+       epoch later, beside the empty one, between THRESHOLD writes of 32,767 and 32,768.
+     - 34,200
+     - 0.40 s
+   * - mirror_registers
+     - Every address read and written with `ing_mirror` high, matrix and threshold
+       writes between mirrored queries, `ing_mirror` high in idle cycles with an update
+       on the bus, and on 480 packets offered while `ing_ready` is low after a core
+       reset.
+     - 3,100
+     - 0.05 s
+   * - mirror_workload
+     - The workload with a quarter of its updates mirrored. It prints the same figures,
+       and its STATUS reads show that no sweep takes the slot of a mirrored update.
+     - 33,900
+     - 0.50 s
    * - first_packets
      - Both resets and eleven packets of every kind. It is the four-state run of the
        simulator's make targets and is not listed in `design.json`. `+plant_x` drives
@@ -161,8 +223,8 @@
      - `scan_mode` set to level L at T ps
    * - `trace ready K L`
      - `ing_ready` is L after core edge K, printed when it changes
-   * - `trace pkt K TYPE HANDLE KEY`
-     - packet accepted on edge K, handle and key in hexadecimal
+   * - `trace pkt K TYPE HANDLE KEY MIRROR`
+     - packet accepted on edge K, handle and key in hexadecimal, `ing_mirror` last
    * - `trace res K HANDLE ESTIMATE HEAVY RDATA`
      - result launched on edge K, estimate in decimal
    * - `trace end K`
diff -ruN a/tb/astern_cms_tb.sv b/tb/astern_cms_tb.sv
--- a/tb/astern_cms_tb.sv
+++ b/tb/astern_cms_tb.sv
@@ -34,9 +34,17 @@
     bit measured;
     int aim;
     int aim_offset;
+    int aim_row;
+    int aim_other;
+    longint at_epoch;
+    int at_offset;
+    bit logged;
   } packet_t;
 
-  // aim: 0 as given, 1 at the cell the next sweep takes, 2 at the cell the last sweep took
+  // aim: 0 as given, 1 at the cell the next sweep takes, 2 at the cell the last sweep took;
+  // aim_row: the one row that takes the aimed cell, the others taking aim_other, or -1 for
+  // every row; at_epoch: the absolute epoch whose first edge, moved by at_offset (0 or -1),
+  // the packet waits for at the head of the queue, or -1 to go at once
   localparam int AIM_NONE = 0;
   localparam int AIM_NEXT_SWEEP = 1;
   localparam int AIM_LAST_SWEEP = 2;
@@ -98,6 +106,7 @@
   string test_name;
   int seed = 1;
   bit trace = 1'b0;
+  bit mirror_high = 1'b0;
   int core_period_ps = 888;
   int core_first_edge_ps = 444;
 
@@ -107,6 +116,7 @@
       test_name = "workload";
     void'($value$plusargs("seed=%d", seed));
     trace = $test$plusargs("trace");
+    mirror_high = $test$plusargs("mirror_high");
     if ($value$plusargs("period_ns=%f", period_ns))
       core_period_ps = int'(period_ns * 1000.0);
     core_first_edge_ps = core_period_ps - core_period_ps / 2;
@@ -130,7 +140,8 @@
 
   // random numbers of the bench's own, so that every simulator draws the same sequence
 
-  logic [63:0] random_state = 64'h9E3779B97F4A7C15;
+  localparam logic [63:0] RANDOM_START = 64'h9E3779B97F4A7C15;
+  logic [63:0] random_state = RANDOM_START;
 
   function automatic logic [31:0] random32();
     random_state = random_state ^ (random_state << 13);
@@ -161,6 +172,8 @@
 
   int errors = 0;
   int watchdog_cycles = 20000;
+  int watchdog_from = 0;
+  string part_name;
 
   function automatic void fail(string message);
     errors++;
@@ -177,8 +190,8 @@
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
@@ -240,6 +253,7 @@
   expectation expected[$];
   int core_resets_seen = 0;
   int marked_before_reset = 0;
+  bit part_starting = 1'b0;
 
   // figures and coverage
   int results_checked = 0;
@@ -260,7 +274,12 @@
   int flag_flips[2];
   int last_access_edge[MAX_ROWS][CELLS];
   int last_access_kind[MAX_ROWS][CELLS];
-  int collision_seen[6][6][5];
+  int collision_seen[7][7][5];
+  int mirror_seen[3][2][5][MAX_ROWS + 1];
+  int mirrored_accepted = 0;
+  int mirrored_low_offers = 0;
+  int logged_estimate[$];
+  bit logged_heavy[$];
 
   task automatic core_reset_pin(bit level);
     if (!level) begin
@@ -276,6 +295,11 @@
 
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
@@ -311,6 +335,33 @@
     last_access_kind[row][target_cell] = kind;
   endfunction
 
+  // a mirrored update (kind MIRROR) meeting an update, query or sweep of one cell at distance 1
+  // to 4, in every row or in one row alone (scope 0, or 1 + row)
+  function automatic void cover_mirror(int edge_index, int kind, int cells[MAX_ROWS]);
+    for (int distance = 1; distance <= 4; distance++) begin
+      int rows_met;
+      int row_met;
+      int earlier;
+      rows_met = 0;
+      row_met = 0;
+      earlier = -1;
+      for (int r = 0; r < sketch.num_rows; r++)
+        if (last_access_edge[r][cells[r]] == edge_index - distance) begin
+          rows_met++;
+          row_met = r;
+          earlier = last_access_kind[r][cells[r]];
+        end
+      if (rows_met > 0 && (earlier == MIRROR) != (kind == MIRROR)) begin
+        int other;
+        int scope;
+        other = (kind == MIRROR) ? earlier : kind;
+        scope = (rows_met == sketch.num_rows) ? 0 : ((rows_met == 1) ? 1 + row_met : -1);
+        if (scope >= 0 && (other == UPDATE || other == QUERY || other == SWEEP))
+          mirror_seen[(other == SWEEP) ? 2 : other][(kind == MIRROR) ? 1 : 0][distance][scope]++;
+      end
+    end
+  endfunction
+
   function automatic void process_packet(int edge_index, packet_t packet, logic [15:0] handle);
     expectation item;
     logic [7:0] address;
@@ -332,10 +383,25 @@
     end
     case (packet.kind)
       UPDATE, QUERY: begin
+        int operation;
+        int kind;
+        int cells[MAX_ROWS];
+        // a mirrored update is carried out as a query of its key
+        operation = (packet.kind == UPDATE && packet.mirror) ? int'(QUERY) : int'(packet.kind);
+        kind = (packet.kind == UPDATE && packet.mirror) ? MIRROR : int'(packet.kind);
+        if (kind == MIRROR)
+          mirrored_accepted++;
+        for (int r = 0; r < MAX_ROWS; r++)
+          cells[r] = (r < sketch.num_rows) ? sketch.index(r, packet.key) : 0;
+        cover_mirror(edge_index, kind, cells);
         for (int r = 0; r < sketch.num_rows; r++)
-          cover_access(edge_index, int'(packet.kind), r, sketch.index(r, packet.key));
-        item.estimate = sketch.operate(int'(packet.kind), packet.key, ticks.epoch, ticks.absolute);
+          cover_access(edge_index, kind, r, cells[r]);
+        item.estimate = sketch.operate(operation, packet.key, ticks.epoch, ticks.absolute);
         item.heavy = item.estimate >= sketch.threshold;
+        if (packet.logged) begin
+          logged_estimate.push_back(item.estimate);
+          logged_heavy.push_back(item.heavy);
+        end
         if (threshold_moved != 0 && item.heavy != last_heavy)
           flag_flips[(threshold_moved > 0) ? 1 : 0]++;
         threshold_moved = 0;
@@ -362,6 +428,10 @@
 
   function automatic void sweep_slot(int edge_index);
     if (sketch != null) begin
+      int cells[MAX_ROWS];
+      for (int r = 0; r < MAX_ROWS; r++)
+        cells[r] = sweep_index;
+      cover_mirror(edge_index, SWEEP, cells);
       for (int r = 0; r < sketch.num_rows; r++)
         cover_access(edge_index, SWEEP, r, sweep_index);
       sketch.sweep(sweep_index, ticks.epoch, ticks.absolute);
@@ -495,7 +565,8 @@
     sketch_slot = 1'b0;
     if (accept_next) begin
       if (trace)
-        $display("trace pkt %0d %0d %04h %024h", edge_index, accept_packet.kind, accept_handle, accept_packet.key);
+        $display("trace pkt %0d %0d %04h %024h %0d", edge_index, accept_packet.kind, accept_handle, accept_packet.key,
+                 accept_packet.mirror);
       if (state == RUNNING) begin
         process_packet(edge_index, accept_packet, accept_handle);
         sketch_slot = accept_packet.kind == UPDATE || accept_packet.kind == QUERY;
@@ -514,13 +585,13 @@
     ready_previous = ready_now;
   endfunction
 
-  function automatic logic [95:0] aimed_key(logic [95:0] key, int target_cell);
+  function automatic logic [95:0] aimed_key(logic [95:0] key, int target_cell, int row, int other_cell);
     int target[MAX_ROWS];
     logic [95:0] solved;
     for (int r = 0; r < MAX_ROWS; r++)
-      target[r] = target_cell;
+      target[r] = (row < 0 || r == row) ? target_cell : other_cell;
     if (!sketch.solve_key(target, 9'h1FF, key, solved))
-      fail($sformatf("bench: no key reaches cell %0d in every row", target_cell));
+      fail($sformatf("bench: no key reaches cell %0d in row %0d (-1 for every row)", target_cell, row));
     return solved;
   endfunction
 
@@ -534,6 +605,11 @@
     packet.measured = 1'b0;
     packet.aim = AIM_NONE;
     packet.aim_offset = 0;
+    packet.aim_row = -1;
+    packet.aim_other = 0;
+    packet.at_epoch = -1;
+    packet.at_offset = 0;
+    packet.logged = 1'b0;
     return packet;
   endfunction
 
@@ -543,9 +619,55 @@
     packet.valid = 1'b1;
     packet.kind = READ;
     packet.key = register_key(address, random32(), random_key());
+    if (mirror_high)
+      packet.mirror = 1'b1;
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
+  function automatic bit held_for_epoch(int next_edge, packet_t packet);
+    int target;
+    if (packet.at_epoch < 0)
+      return 1'b0;
+    if (packet.at_epoch <= ticks.absolute) begin
+      fail($sformatf("bench: a packet aimed at epoch %0d came too late", packet.at_epoch));
+      return 1'b0;
+    end
+    target = advance_edge(int'(packet.at_epoch - ticks.absolute));
+    if (target < 0)
+      return 1'b1;
+    target += packet.at_offset;
+    if (next_edge > target)
+      fail($sformatf("bench: a packet aimed at edge %0d came too late", target));
+    return next_edge < target;
+  endfunction
+
   bit plant_unknown = 1'b0;
 
   // an empty queue gives idle slots, or updates of the filler cells when a test sets them
@@ -556,7 +678,7 @@
     packet_t packet;
     bit from_queue;
     from_queue = 1'b0;
-    if (stimulus.size() > 0) begin
+    if (stimulus.size() > 0 && !(ready_now && state == RUNNING && held_for_epoch(edge_index + 1, stimulus[0]))) begin
       packet = stimulus[0];
       from_queue = 1'b1;
     end else if (filler_span > 0 && sketch != null) begin
@@ -569,9 +691,11 @@
       packet = idle_packet();
     if (packet.valid && ready_now && state == RUNNING && sketch != null) begin
       if (packet.aim == AIM_NEXT_SWEEP)
-        packet.key = aimed_key(packet.key, (sweep_index + packet.aim_offset + CELLS) % CELLS);
+        packet.key = aimed_key(packet.key, (sweep_index + packet.aim_offset + CELLS) % CELLS, packet.aim_row,
+                               packet.aim_other);
       else if (packet.aim == AIM_LAST_SWEEP)
-        packet.key = aimed_key(packet.key, (last_sweep_cell + packet.aim_offset + CELLS) % CELLS);
+        packet.key = aimed_key(packet.key, (last_sweep_cell + packet.aim_offset + CELLS) % CELLS, packet.aim_row,
+                               packet.aim_other);
       if ((packet.kind == UPDATE || packet.kind == QUERY) && run_length >= 63) begin
         packet = read_packet(ADDR_STATUS);
         from_queue = 1'b0;
@@ -590,8 +714,11 @@
     accept_next = packet.valid && ready_now;
     accept_packet = packet;
     accept_handle = ing_handle;
-    if (packet.valid && !ready_now)
+    if (packet.valid && !ready_now) begin
       ready_low_offers++;
+      if (packet.mirror)
+        mirrored_low_offers++;
+    end
     if (from_queue && (accept_next || packet.drop_ok))
       void'(stimulus.pop_front());
     if (accept_next && (packet.kind == UPDATE || packet.kind == QUERY))
@@ -621,6 +748,8 @@
   endfunction
 
   task automatic push(packet_t packet);
+    if (mirror_high && packet.valid && packet.kind != UPDATE)
+      packet.mirror = 1'b1;
     stimulus.push_back(packet);
     while (stimulus.size() > 16)
       @(negedge core_clk);
@@ -729,8 +858,38 @@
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
@@ -750,7 +909,7 @@
 
   // tests
 
-  task automatic test_workload();
+  task automatic test_workload(bit quarter_mirrored);
     logic [95:0] flows[4096];
     logic [95:0] heavy[8];
     int frames;
@@ -778,7 +937,10 @@
           packet = make_packet(QUERY, heavy[random_below(8)]);
         else
           packet = make_packet(UPDATE, flows[random_below(256) * 16 + random_below(16)]);
-        packet.mirror = random_below(50) == 0;
+        if (quarter_mirrored)
+          packet.mirror = (packet.kind == UPDATE) ? random_below(4) == 0 : random_below(2) == 0;
+        else
+          packet.mirror = random_below(50) == 0;
         packet.measured = 1'b1;
         push(packet);
       end
@@ -799,8 +961,8 @@
       int cycles;
       cycles = window_last - window_first + 1;
       $display("FIGURE pkts_per_kcycle %0d", window_results * 1000 / cycles);
-      note($sformatf("workload: %0d results in %0d cycles, %0d heavy flags, %0d STATUS reads",
-                     window_results, cycles, heavy_results, status_reads));
+      note($sformatf("workload: %0d results in %0d cycles, %0d heavy flags, %0d STATUS reads, %0d mirrored updates",
+                     window_results, cycles, heavy_results, status_reads, mirrored_accepted));
     end
     if (sweep_progress < CELLS)
       fail($sformatf("no full sweep pass seen in STATUS (%0d cells)", sweep_progress));
@@ -1474,16 +1636,482 @@
       note($sformatf("random: %0d EPOCH_LEN writes executed on an edge that counts a tick", epoch_len_beside_tick));
   endtask
 
-  // run
+  // mirrored updates
 
-  initial begin
-    for (int r = 0; r < MAX_ROWS; r++)
-      for (int c = 0; c < CELLS; c++) begin
-        last_access_edge[r][c] = -100;
-        last_access_kind[r][c] = 0;
+  // cells that every row but the one under test takes in the mirror collisions, counted high so
+  // that the row under test gives the estimate
+  localparam int HIGH_CELL = 480;
+
+  function automatic packet_t mirrored_packet(logic [95:0] key);
+    packet_t packet;
+    packet = make_packet(UPDATE, key);
+    packet.mirror = 1'b1;
+    return packet;
+  endfunction
+
+  task automatic mirrored(logic [95:0] key);
+    push(mirrored_packet(key));
+  endtask
+
+  task automatic push_logged(packet_t packet);
+    packet.logged = 1'b1;
+    push(packet);
+  endtask
+
+  task automatic push_at_epoch(packet_t packet, longint epoch, int offset);
+    packet.at_epoch = epoch;
+    packet.at_offset = offset;
+    packet.logged = 1'b1;
+    push(packet);
+  endtask
+
+  task automatic aimed_in_row(packet_t packet, int aim, int row, int other_cell);
+    packet.aim = aim;
+    packet.aim_offset = 0;
+    packet.aim_row = row;
+    packet.aim_other = other_cell;
+    push(packet);
+  endtask
+
+  task automatic fillers(int count, int first_cell);
+    for (int i = 0; i < count; i++)
+      update(field_key(-1, (first_cell + i) % CELLS, 0));
+  endtask
+
+  task automatic check_logged(string what, int estimates[$], bit heavy[$]);
+    if (logged_estimate.size() != estimates.size())
+      fail($sformatf("bench: %s logged %0d results, expected %0d", what, logged_estimate.size(), estimates.size()));
+    else
+      foreach (estimates[i])
+        if (logged_estimate[i] != estimates[i] || logged_heavy[i] != heavy[i])
+          fail($sformatf("bench: %s result %0d is estimate %0d heavy %0d in the model, expected %0d heavy %0d",
+                         what, i, logged_estimate[i], logged_heavy[i], estimates[i], heavy[i]));
+    logged_estimate.delete();
+    logged_heavy.delete();
+  endtask
+
+  // an update, query or sweep of one cell met by a mirrored update ahead of it or behind it, in
+  // one row alone or in every row (row -1), and a later query of the cell
+  task automatic mirror_pair(int row, int kind, bit mirror_first, int distance);
+    int target_cell;
+    int filler_cell;
+    packet_t partner;
+    target_cell = 16 + random_below(384);
+    filler_cell = (kind == SWEEP) ? (sweep_index + 96) % CELLS : target_cell + 32;
+    partner = make_packet(2'(kind), field_key(row, target_cell, HIGH_CELL + (mirror_first ? 1 : 0)));
+    if (mirror_first) begin
+      if (kind == SWEEP)
+        aimed_in_row(mirrored_packet(random_key()), AIM_NEXT_SWEEP, row, HIGH_CELL);
+      else
+        mirrored(field_key(row, target_cell, HIGH_CELL));
+    end else if (kind == SWEEP)
+      read_register(ADDR_STATUS);
+    else
+      push(partner);
+    fillers(distance - 1, filler_cell);
+    if (!mirror_first) begin
+      if (kind == SWEEP)
+        aimed_in_row(mirrored_packet(random_key()), AIM_LAST_SWEEP, row, HIGH_CELL + 1);
+      else
+        mirrored(field_key(row, target_cell, HIGH_CELL + 1));
+    end else if (kind == SWEEP)
+      read_register(ADDR_STATUS);
+    else
+      push(partner);
+    fillers(4, filler_cell + 8);
+    if (kind == SWEEP)
+      aimed_in_row(make_packet(QUERY, random_key()), AIM_LAST_SWEEP, row, HIGH_CELL + 2);
+    else
+      query(field_key(row, target_cell, HIGH_CELL + 2));
+  endtask
+
+  // update, mirrored update first_gap later, update second_gap after that, all on one cell
+  task automatic mirror_between(int first_gap, int second_gap);
+    int target_cell;
+    logic [95:0] key;
+    int first;
+    target_cell = 16 + random_below(384);
+    key = field_key(-1, target_cell, 0);
+    first = 1 << 30;
+    for (int r = 0; r < sketch.num_rows; r++)
+      if (sketch.peek(r, target_cell, ticks.epoch) + 1 < first)
+        first = sketch.peek(r, target_cell, ticks.epoch) + 1;
+    push_logged(make_packet(UPDATE, key));
+    fillers(first_gap - 1, target_cell + 32);
+    push_logged(mirrored_packet(key));
+    fillers(second_gap - 1, target_cell + 40);
+    push_logged(make_packet(UPDATE, key));
+    fillers(4, target_cell + 48);
+    push_logged(make_packet(QUERY, key));
+    settle();
+    check_logged($sformatf("mirrored update between updates at %0d and %0d", first_gap, second_gap),
+                 '{first, first, first + 1, first + 1}, '{0, 0, 0, 0});
+  endtask
+
+  // the example of the interface's Revisions section: cells at a window of 5, THRESHOLD 7
+  task automatic mirror_example();
+    int target_cell;
+    logic [95:0] key;
+    bit fresh;
+    fresh = 1'b0;
+    while (!fresh) begin
+      target_cell = 16 + random_below(384);
+      fresh = 1'b1;
+      for (int r = 0; r < sketch.num_rows; r++)
+        if (sketch.peek(r, target_cell, ticks.epoch) != 0)
+          fresh = 1'b0;
+    end
+    key = field_key(-1, target_cell, 0);
+    repeat (5) update(key);
+    write_register(ADDR_THRESHOLD, 7);
+    settle();
+    push_logged(make_packet(UPDATE, key));
+    push_logged(mirrored_packet(key));
+    push_logged(make_packet(UPDATE, key));
+    push_logged(mirrored_packet(key));
+    fillers(2, target_cell + 32);
+    push_logged(make_packet(QUERY, key));
+    settle();
+    check_logged("example", '{6, 6, 7, 7, 7}, '{0, 0, 1, 1, 1});
+    write_register(ADDR_THRESHOLD, THRESHOLD_RESET);
+  endtask
+
+  task automatic test_mirror_collisions();
+    int kinds[3];
+    int missing;
+    watchdog_cycles = 12000;
+    startup();
+    program_fields();
+    write_register(ADDR_EPOCH_LEN, HOLD_EPOCH_LEN);
+    for (int slot = 0; slot < 8; slot++)
+      repeat (20) update(field_key(-1, HIGH_CELL + slot, 0));
+    settle();
+    kinds = '{int'(UPDATE), int'(QUERY), SWEEP};
+    for (int row = -1; row < sketch.num_rows; row++)
+      foreach (kinds[k])
+        for (int order = 0; order < 2; order++)
+          for (int distance = 1; distance <= 4; distance++) begin
+            mirror_pair(row, kinds[k], order == 0, distance);
+            settle();
+          end
+    mirror_between(1, 1);
+    mirror_between(1, 2);
+    mirror_between(2, 1);
+    mirror_between(1, 3);
+    mirror_between(3, 1);
+    mirror_example();
+    settle();
+    missing = 0;
+    for (int k = 0; k < 3; k++)
+      for (int order = 0; order < 2; order++)
+        for (int distance = 1; distance <= 4; distance++)
+          for (int scope = 0; scope <= sketch.num_rows; scope++)
+            if (mirror_seen[k][order][distance][scope] == 0) begin
+              missing++;
+              if (missing <= 8)
+                fail($sformatf("bench: no mirrored update %s a %s at distance %0d in %s",
+                               (order == 0) ? "ahead of" : "behind", (k == 0) ? "update" : ((k == 1) ? "query" : "sweep"),
+                               distance, (scope == 0) ? "every row" : $sformatf("row %0d alone", scope - 1)));
+            end
+    note($sformatf("mirror collisions: %0d mirrored updates, %0d of %0d meetings missing", mirrored_accepted, missing,
+                   3 * 2 * 4 * (sketch.num_rows + 1)));
+  endtask
+
+  task automatic test_mirror_aging();
+    logic [95:0] key;
+    longint start;
+    int cell_index;
+    watchdog_cycles = 9000;
+    startup();
+    program_identity(sketch.num_rows);
+    write_register(ADDR_EPOCH_LEN, 1);
+    settle();
+    filler_base = (sweep_index + 300) % CELLS;
+    filler_span = 40;
+    cell_index = (sweep_index + 100) % CELLS;
+
+    // a mirrored update 14 epochs after the cell's last write, and a query three epochs later
+    key = random32() << 9 | 96'(cell_index);
+    start = current_absolute() + 2;
+    push_at_epoch(make_packet(UPDATE, key), start, 0);
+    repeat (4) push_logged(make_packet(UPDATE, key));
+    push_at_epoch(mirrored_packet(key), start + 14, 0);
+    push_at_epoch(make_packet(QUERY, key), start + 17, 0);
+    drain();
+    wait_cycles(2);
+    check_logged("aged cell", '{1, 2, 3, 4, 5, 0, 5}, '{0, 0, 0, 0, 0, 0, 0});
+
+    // the mirrored update in the last cycle of the cell's 15th epoch, and a packet behind it in
+    // the 16th, where the tag aliases and only the bank's copy still holds the counts
+    for (int distance = 1; distance <= 4; distance++)
+      for (int k = 0; k < 2; k++) begin
+        cell_index = (cell_index + 3) % CELLS;
+        key = random32() << 9 | 96'(cell_index);
+        start = current_absolute() + 2;
+        push_at_epoch(make_packet(UPDATE, key), start, 0);
+        repeat (4) update(key);
+        push_at_epoch(mirrored_packet(key), start + 16, -1);
+        for (int i = 1; i < distance; i++)
+          update(random32() << 9 | 96'((cell_index + 200 + i) % CELLS));
+        push_logged(make_packet((k == 0) ? UPDATE : QUERY, key));
+        drain();
+        wait_cycles(2);
+        check_logged($sformatf("aliased cell at distance %0d", distance), '{1, 0, (k == 0) ? 6 : 5}, '{0, 0, 0});
       end
-    case (test_name)
-      "workload": test_workload();
+
+    // a flow at the threshold, with THRESHOLD writes ahead of and behind its mirrored updates
+    filler_span = 0;
+    write_register(ADDR_EPOCH_LEN, HOLD_EPOCH_LEN);
+    settle();
+    cell_index = (cell_index + 50) % CELLS;
+    key = random32() << 9 | 96'(cell_index);
+    repeat (20) update(key);
+    settle();
+    for (int round = 0; round < 5; round++) begin
+      int ahead;
+      int behind;
+      ahead = (round % 2 == 0) ? 20 - round / 2 : 21 + round / 2;
+      behind = (round % 2 == 0) ? 21 + round / 2 : 20 - round / 2;
+      write_register(ADDR_THRESHOLD, ahead);
+      push_logged(mirrored_packet(key));
+      write_register(ADDR_THRESHOLD, behind);
+      push_logged(mirrored_packet(key));
+      push_logged(make_packet(QUERY, key));
+      settle();
+      check_logged($sformatf("flow at threshold %0d then %0d", ahead, behind), '{20, 20, 20},
+                   '{20 >= ahead, 20 >= behind, 20 >= behind});
+    end
+  endtask
+
+  task automatic test_mirror_saturation();
+    logic [31:0] zero_words[HASH_WORDS];
+    watchdog_cycles = 40000;
+    startup();
+    foreach (zero_words[w])
+      zero_words[w] = '0;
+    for (int r = 0; r < sketch.num_rows; r++)
+      program_words(r, zero_words);
+    write_register(ADDR_EPOCH_LEN, HOLD_EPOCH_LEN);
+    write_register(ADDR_THRESHOLD, SEGMENT_MAX);
+    settle();
+    for (int i = 0; i < SEGMENT_MAX + 2; i++)
+      update(random_key());
+    settle();
+
+    // one segment saturated
+    push_logged(mirrored_packet(random_key()));
+    write_register(ADDR_THRESHOLD, SEGMENT_MAX + 1);
+    push_logged(mirrored_packet(random_key()));
+    write_register(ADDR_THRESHOLD, SEGMENT_MAX);
+    push_logged(mirrored_packet(random_key()));
+    push_logged(make_packet(QUERY, random_key()));
+    settle();
+    check_logged("saturated segment", '{SEGMENT_MAX, SEGMENT_MAX, SEGMENT_MAX, SEGMENT_MAX}, '{1, 0, 1, 1});
+
+    // the next epoch's segment free, where an increment would show
+    step_epoch(1);
+    write_register(ADDR_THRESHOLD, SEGMENT_MAX + 1);
+    push_logged(mirrored_packet(random_key()));
+    write_register(ADDR_THRESHOLD, SEGMENT_MAX);
+    push_logged(mirrored_packet(random_key()));
+    write_register(ADDR_THRESHOLD, SEGMENT_MAX + 1);
+    push_logged(make_packet(QUERY, random_key()));
+    push_logged(make_packet(UPDATE, random_key()));
+    push_logged(mirrored_packet(random_key()));
+    settle();
+    check_logged("next segment", '{SEGMENT_MAX, SEGMENT_MAX, SEGMENT_MAX, SEGMENT_MAX + 1, SEGMENT_MAX + 1},
+                 '{0, 1, 0, 1, 1});
+  endtask
+
+  task automatic mirrored_register(logic [1:0] kind, logic [7:0] address, logic [31:0] data);
+    packet_t packet;
+    packet = make_packet(kind, register_key(address, data, random_key()));
+    packet.mirror = 1'b1;
+    push(packet);
+  endtask
+
+  task automatic test_mirror_registers();
+    logic [95:0] flows[8];
+    logic [95:0] key;
+    packet_t packet;
+    watchdog_cycles = 8000;
+    startup();
+
+    // every address read and written with the flag high
+    for (int a = 0; a < 256; a++)
+      mirrored_register(READ, 8'(a), random32());
+    for (int a = 0; a < 256; a++)
+      mirrored_register(WRITE, 8'(a), (a == ADDR_EPOCH_LEN) ? 32'h300 : random32());
+    for (int a = 0; a < 256; a++)
+      mirrored_register(READ, 8'(a), random32());
+    for (int a = 0; a < 256; a++)
+      mirrored_register(WRITE, 8'(a), (a == ADDR_EPOCH_LEN) ? 32'hFFFF : 32'hFFFFFFFF);
+    for (int a = 0; a < 256; a++)
+      mirrored_register(READ, 8'(a), random32());
+    settle();
+
+    // matrix and threshold writes with the flag high between mirrored queries of the same flows
+    foreach (flows[i])
+      flows[i] = {random32() & 32'h3, random32() & 32'h3, random32() & 32'h7};
+    for (int i = 0; i < 600; i++) begin
+      int pick;
+      pick = random_below(10);
+      if (pick < 4)
+        update(flows[random_below(8)]);
+      else if (pick < 6) begin
+        packet = make_packet(QUERY, flows[random_below(8)]);
+        packet.mirror = 1'b1;
+        push(packet);
+      end else if (pick < 8)
+        mirrored_register(WRITE, hash_address(random_below(sketch.num_rows), random_below(HASH_WORDS)), random32());
+      else if (pick == 8)
+        mirrored_register(WRITE, ADDR_THRESHOLD, random_below(40));
+      else
+        mirrored_register(READ, hash_address(random_below(sketch.num_rows), random_below(HASH_WORDS)), random32());
+    end
+    settle();
+
+    // the flag high in idle cycles, with an update of a counted key on the bus
+    key = random_key();
+    repeat (3) update(key);
+    settle();
+    packet = idle_packet();
+    packet.kind = UPDATE;
+    packet.key = key;
+    packet.mirror = 1'b1;
+    repeat (40) push(packet);
+    read_register(ADDR_STATUS);
+    query(key);
+    read_register(ADDR_STATUS);
+    settle();
+
+    // the flag high on packets offered while ing_ready is low
+    @(posedge core_clk);
+    #(RESET_SKEW_PS);
+    core_reset_pulse(4);
+    stimulus.delete();
+    for (int i = 0; i < 480; i++) begin
+      int pick;
+      pick = random_below(4);
+      if (pick == 0)
+        packet = mirrored_packet(key);
+      else if (pick == 1)
+        packet = make_packet(WRITE, register_key(ADDR_THRESHOLD, 1, random_key()));
+      else if (pick == 2)
+        packet = make_packet(WRITE, register_key(ADDR_EPOCH_LEN, 1, random_key()));
+      else
+        packet = make_packet(QUERY, key);
+      packet.mirror = 1'b1;
+      packet.drop_ok = 1'b1;
+      push(packet);
+    end
+    mirrored(key);
+    query(key);
+    read_register(ADDR_THRESHOLD);
+    read_register(ADDR_EPOCH_LEN);
+    read_register(ADDR_STATUS);
+    settle();
+    if (mirrored_low_offers < 400)
+      fail($sformatf("bench: only %0d packets with the flag high offered while ing_ready was low", mirrored_low_offers));
+    else
+      note($sformatf("mirror registers: %0d packets with the flag high offered while ing_ready was low",
+                     mirrored_low_offers));
+  endtask
+
+  // combined run
+
+  typedef struct {
+    string name;
+    bit mirror_high;
+    int seed;
+  } part_t;
+
+  part_t parts[$];
+  int part_from_edge = 0;
+  int part_from_results = 0;
+  int part_from_errors = 0;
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
+    foreach (mirror_seen[i, j, k, l])
+      mirror_seen[i][j][k][l] = 0;
+    mirrored_accepted = 0;
+    mirrored_low_offers = 0;
+    logged_estimate.delete();
+    logged_heavy.delete();
+    inserted_reads = 0;
+    ready_low_offers = 0;
+    filler_base = 0;
+    filler_span = 0;
+    if (sketch != null) begin
+      foreach (sketch.age_seen[i])
+        sketch.age_seen[i] = 0;
+      sketch.clear_unique_minimum();
+    end
+  endfunction
+
+  // the mirror runs, then the base runs with ing_mirror high on every query and register packet
+  function automatic void plan_mirror();
+    string mirror_tests[5];
+    string base_tests[11];
+    mirror_tests = '{"mirror_collisions", "mirror_aging", "mirror_saturation", "mirror_registers", "mirror_workload"};
+    base_tests = '{"workload", "collisions", "epochs", "saturation", "sweep", "registers", "core_reset", "ref_reset",
+                   "both_resets", "random", "random"};
+    foreach (mirror_tests[i])
+      parts.push_back('{mirror_tests[i], 1'b0, 1});
+    foreach (base_tests[i])
+      parts.push_back('{base_tests[i], 1'b1, (i == 10) ? 2 : 1});
+  endfunction
+
+  // a later part starts from both resets, in the startup of its test
+  task automatic run_part(part_t part, bit combined);
+    if (combined) begin
+      if (started)
+        settle();
+      part_name = part.name;
+      if (part.name == "random")
+        part_name = $sformatf("%s +seed=%0d", part_name, part.seed);
+      if (part.mirror_high)
+        part_name = {part_name, " +mirror_high"};
+      note($sformatf("part %s from edge %0d", part_name, core_edges));
+      random_state = RANDOM_START;
+      mirror_high = part.mirror_high;
+      seed = part.seed;
+      watchdog_from = core_edges;
+      part_from_edge = core_edges;
+      part_from_results = results_checked;
+      part_from_errors = errors;
+    end
+    case (part.name)
+      "workload": test_workload(1'b0);
+      "mirror_workload": test_workload(1'b1);
+      "mirror_collisions": test_mirror_collisions();
+      "mirror_aging": test_mirror_aging();
+      "mirror_saturation": test_mirror_saturation();
+      "mirror_registers": test_mirror_registers();
       "collisions": test_collisions();
       "epochs": test_epochs();
       "saturation": test_saturation();
@@ -1494,8 +2122,33 @@
       "both_resets": test_both_resets();
       "random": test_random();
       "first_packets": test_first_packets();
-      default: fail($sformatf("unknown test %s", test_name));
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
+    for (int r = 0; r < MAX_ROWS; r++)
+      for (int c = 0; c < CELLS; c++) begin
+        last_access_edge[r][c] = -100;
+        last_access_kind[r][c] = 0;
+      end
+    part_name = test_name;
+    if (test_name == "mirror")
+      plan_mirror();
+    else
+      parts.push_back('{test_name, mirror_high, seed});
+    foreach (parts[i])
+      run_part(parts[i], parts.size() > 1);
     settle();
     wait_cycles(12);
     if (trace)
diff -ruN a/tb/cms_tb_pkg.sv b/tb/cms_tb_pkg.sv
--- a/tb/cms_tb_pkg.sv
+++ b/tb/cms_tb_pkg.sv
@@ -16,6 +16,7 @@
   localparam logic [1:0] READ = 2'd3;
   localparam int SWEEP = 4;
   localparam int CLEAR = 5;
+  localparam int MIRROR = 6;
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_STATUS = 8'h01;
