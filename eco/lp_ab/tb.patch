diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -7,8 +7,14 @@
 egress fields are zero while `egr_valid` is low. A result is expected exactly 9 cycles
 after its sampling edge. The bench learns the row count from the ID register and reads
 no other configuration but through register packets. STATUS bit 0 (SWEEP_OVERRUN) is
-predicted from the bench's own count of epoch advances in each sweep pass (Astern-CMS
-interface, Revisions), so every run compares it exactly.
+predicted from the bench's own count of epoch advances in each sweep pass, and an
+update accepted with `ing_mirror` high is predicted as a query of its key (Astern-CMS
+interface, Revisions and Low-power stepping). A mirrored update takes the sweeper's
+slot as an update does, so the sweep passes, and with them the bit, are those of the
+same traffic without the flag. Every run compares the bit exactly, the mirror runs
+included. Filler updates and the updates that hold the sweeper back take the random
+flag of an idle cycle, so about half of them are mirrored updates in the overrun
+tests, where the passes must end on the same edges as with updates.
 
 `core_clk` runs at the period of the `+period_ns` argument (0.888 ns) and `ref_clk` at
 6.4 ns. Core edges fall on multiples of 4 ps and ref_clk edges 1 ps after one, so the
@@ -22,9 +28,13 @@
 Each run is selected with `+test=NAME` and ends with `BENCH PASS` or `BENCH FAIL`.
 The times are those of the RTL in Verilator 5.046, about 2.9 s for the eleven runs
 that `design.json` lists (random runs with seeds 1 and 2). The revision's bench
-(`eco/b/bench_runs.txt`, and the plusargs of its design file) holds those eleven and
-the combined run `overrun`, twelve runs in about 6.7 s in the bench check of sign-off.
-A packet can be held at the head of the queue for an edge counted from an epoch
+(`eco/lp_ab/bench_runs.txt`, and the plusargs of its design file) holds ten of them and
+the combined runs `overrun` and `mirror`, twelve runs in about 7.4 s in the bench
+check of sign-off. Sign-off takes at most twelve runs, so `random` with seed 2 runs as
+the first part of `mirror`. `mirror` then runs the six mirror tests, and the eleven base
+runs and the five short overrun tests again with `+mirror_high`, which sets `ing_mirror`
+on every query and register packet. A packet can be held at the head of the queue for the
+edge of an epoch advance or the edge before it, or for an edge counted from an epoch
 advance of the current sweep pass, which the bench finds from the ticks on their way
 and the ref_clk edges still to come.
 
@@ -35,8 +45,8 @@
 resets as at startup. The part's counters start again on the edge on which that core
 reset acts. Every part must check at least one result, and it ends with 12 cycles in
 which no stray result may appear, as a run does. A `NOTE part` line gives each part's
-cycles, results and errors, and the run ends with one `BENCH PASS` or `BENCH FAIL`
-line.
+cycles, results, mirrored updates, STATUS reads with SWEEP_OVERRUN set and errors, and
+the run ends with one `BENCH PASS` or `BENCH FAIL` line.
 
 .. list-table::
    :header-rows: 1
@@ -159,6 +169,59 @@
        32,768 cycles and spans at most 12 or 9 advances, and the bit must stay 0.
      - 99,400
      - 1.6 s
+   * - mirror
+     - Combined run of random with seed 2, of mirror_collisions, mirror_aging,
+       mirror_saturation, mirror_registers, mirror_overrun and mirror_workload, then of
+       workload, collisions, epochs, saturation, sweep, registers, core_reset,
+       ref_reset, both_resets, random with seeds 1 and 2, overrun_traffic,
+       overrun_edges, overrun_clear, overrun_resets and overrun_alias, each with
+       `+mirror_high`. Both workload parts print `FIGURE pkts_per_kcycle`.
+     - 356,500
+     - 3.2 s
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
+   * - mirror_overrun
+     - EPOCH_LEN 8. Sixteen mirrored updates hold the sweep of cell 0 back at the end of
+       three passes, whose 13th advance falls 8 edges before that sweep, on the edge of
+       the last mirrored update and 8 edges after the sweep. The bit is set in the first
+       two passes and stays 0 in the third, and STATUS writes with `ing_mirror` high
+       clear it.
+     - 3,400
+     - 0.04 s
+   * - mirror_workload
+     - The workload with a quarter of its updates mirrored. It prints the same figures,
+       and its STATUS reads show that no sweep takes the slot of a mirrored update.
+     - 33,900
+     - 0.50 s
    * - first_packets
      - Both resets and eleven packets of every kind. It is the four-state run of the
        simulator's make targets and is not listed in `design.json`. `+plant_x` drives
@@ -233,8 +296,8 @@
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
@@ -34,22 +34,30 @@
     bit measured;
     int aim;
     int aim_offset;
+    int aim_row;
+    int aim_other;
     int at_mode;
     int at_count;
+    longint at_epoch;
     int at_offset;
+    bit logged;
   } packet_t;
 
-  // aim: 0 as given, 1 at the cell the next sweep takes, 2 at the cell the last sweep took
+  // aim: 0 as given, 1 at the cell the next sweep takes, 2 at the cell the last sweep took;
+  // aim_row: the one row that takes the aimed cell, the others taking aim_other, or -1 for
+  // every row
   localparam int AIM_NONE = 0;
   localparam int AIM_NEXT_SWEEP = 1;
   localparam int AIM_LAST_SWEEP = 2;
 
   // at_mode: a packet at the head of the queue waits for the edge at_offset edges from the
-  // at_count-th epoch advance of the current sweep pass, or for the pass's at_count-th advance
-  // to be followed by a tick count of at_offset with no tick on the packet's edge or the next
+  // at_count-th epoch advance of the current sweep pass, for the pass's at_count-th advance
+  // to be followed by a tick count of at_offset with no tick on the packet's edge or the next,
+  // or for the first edge of the absolute epoch at_epoch moved by at_offset (0 or -1)
   localparam int AT_NONE = 0;
   localparam int AT_PASS_ADVANCE = 1;
   localparam int AT_PASS_TICKS = 2;
+  localparam int AT_EPOCH = 3;
 
   class expectation;
     int accepted;
@@ -108,6 +116,7 @@
   string test_name;
   int seed = 1;
   bit trace = 1'b0;
+  bit mirror_high = 1'b0;
   int core_period_ps = 888;
   int core_first_edge_ps = 444;
 
@@ -117,6 +126,7 @@
       test_name = "workload";
     void'($value$plusargs("seed=%d", seed));
     trace = $test$plusargs("trace");
+    mirror_high = $test$plusargs("mirror_high");
     if ($value$plusargs("period_ns=%f", period_ns))
       core_period_ps = int'(period_ns * 1000.0);
     core_first_edge_ps = core_period_ps - core_period_ps / 2;
@@ -275,7 +285,12 @@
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
   int status_before_set = 0;
   int status_on_set = 0;
   int last_status_edge = -10;
@@ -285,6 +300,8 @@
   int clear_after_set = 0;
   int clear_late_in_pass = 0;
   int epoch_len_cut = 0;
+  int status_flag_reads = 0;
+  int mirrored_at_cell_zero = 0;
 
   // slot pattern of the aliasing case: pattern pass 1 sweeps the cells from CELLS / 2 up, and pass 2
   // the cells below, in every fourth slot only, and -1 waits for the next sweep of cell 0
@@ -363,6 +380,33 @@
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
@@ -384,11 +428,25 @@
     end
     case (packet.kind)
       UPDATE, QUERY: begin
+        int operation;
+        int kind;
+        int cells[MAX_ROWS];
+        // a mirrored update is carried out as a query of its key
+        operation = (packet.kind == UPDATE && packet.mirror) ? int'(QUERY) : int'(packet.kind);
+        kind = (packet.kind == UPDATE && packet.mirror) ? MIRROR : int'(packet.kind);
+        if (kind == MIRROR) begin
+          mirrored_accepted++;
+          if (sweep_index == 0 && overrun.in_pass)
+            mirrored_at_cell_zero++;
+        end
+        for (int r = 0; r < MAX_ROWS; r++)
+          cells[r] = (r < sketch.num_rows) ? sketch.index(r, packet.key) : 0;
+        cover_mirror(edge_index, kind, cells);
         for (int r = 0; r < sketch.num_rows; r++)
-          cover_access(edge_index, int'(packet.kind), r, sketch.index(r, packet.key));
-        item.estimate = sketch.operate(int'(packet.kind), packet.key, ticks.epoch, ticks.absolute);
+          cover_access(edge_index, kind, r, cells[r]);
+        item.estimate = sketch.operate(operation, packet.key, ticks.epoch, ticks.absolute);
         if (pattern_pass != 0 && packet.key == alias_key) begin
-          if (packet.kind == UPDATE) begin
+          if (operation == UPDATE) begin
             alias_updates++;
             alias_update_epoch = ticks.absolute;
           end else begin
@@ -398,6 +456,10 @@
           end
         end
         item.heavy = item.estimate >= sketch.threshold;
+        if (packet.logged) begin
+          logged_estimate.push_back(item.estimate);
+          logged_heavy.push_back(item.heavy);
+        end
         if (threshold_moved != 0 && item.heavy != last_heavy)
           flag_flips[(threshold_moved > 0) ? 1 : 0]++;
         threshold_moved = 0;
@@ -430,6 +492,8 @@
         item.rdata = sketch.read(address, ticks.epoch, sweep_index);
         if (address == ADDR_STATUS) begin
           item.rdata[0] = overrun.flag;
+          if (overrun.flag)
+            status_flag_reads++;
           if (overrun.flag && edge_index == overrun.set_edge)
             status_on_set++;
           last_status_edge = edge_index;
@@ -462,6 +526,10 @@
     if (sweep_index == 0)
       overrun.start_pass(edge_index);
     if (sketch != null) begin
+      int cells[MAX_ROWS];
+      for (int r = 0; r < MAX_ROWS; r++)
+        cells[r] = sweep_index;
+      cover_mirror(edge_index, SWEEP, cells);
       for (int r = 0; r < sketch.num_rows; r++)
         cover_access(edge_index, SWEEP, r, sweep_index);
       sketch.sweep(sweep_index, ticks.epoch, ticks.absolute);
@@ -610,7 +678,8 @@
     sketch_slot = 1'b0;
     if (accept_next) begin
       if (trace)
-        $display("trace pkt %0d %0d %04h %024h", edge_index, accept_packet.kind, accept_handle, accept_packet.key);
+        $display("trace pkt %0d %0d %04h %024h %0d", edge_index, accept_packet.kind, accept_handle, accept_packet.key,
+                 accept_packet.mirror);
       if (state == RUNNING) begin
         process_packet(edge_index, accept_packet, accept_handle);
         sketch_slot = accept_packet.kind == UPDATE || accept_packet.kind == QUERY;
@@ -629,13 +698,13 @@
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
 
@@ -649,9 +718,13 @@
     packet.measured = 1'b0;
     packet.aim = AIM_NONE;
     packet.aim_offset = 0;
+    packet.aim_row = -1;
+    packet.aim_other = 0;
     packet.at_mode = AT_NONE;
     packet.at_count = 0;
+    packet.at_epoch = -1;
     packet.at_offset = 0;
+    packet.logged = 1'b0;
     return packet;
   endfunction
 
@@ -661,6 +734,8 @@
     packet.valid = 1'b1;
     packet.kind = READ;
     packet.key = register_key(address, random32(), random_key());
+    if (mirror_high)
+      packet.mirror = 1'b1;
     return packet;
   endfunction
 
@@ -702,7 +777,7 @@
     return edge_index;
   endfunction
 
-  function automatic bit held_for_pass(int next_edge, packet_t packet);
+  function automatic bit held_at_head(int next_edge, packet_t packet);
     int target;
     case (packet.at_mode)
       AT_PASS_ADVANCE: begin
@@ -724,17 +799,33 @@
         return !(overrun.in_pass && overrun.advances == packet.at_count && ticks.count == packet.at_offset
                  && !ticks.tick_due(next_edge) && !ticks.tick_due(next_edge + 1));
       end
+      AT_EPOCH: begin
+        if (packet.at_epoch <= ticks.absolute) begin
+          fail($sformatf("bench: a packet aimed at epoch %0d came too late", packet.at_epoch));
+          return 1'b0;
+        end
+        target = advance_edge(int'(packet.at_epoch - ticks.absolute));
+        if (target < 0)
+          return 1'b1;
+        target += packet.at_offset;
+        if (next_edge > target)
+          fail($sformatf("bench: a packet aimed at edge %0d came too late", target));
+        return next_edge < target;
+      end
       default:
         return 1'b0;
     endcase
   endfunction
 
   // ends the current sweep pass in the slot of the pace_advances-th epoch advance of the pass,
-  // moved by pace_offset, by holding the sweeper with updates and queries, at most 63 in a row
+  // moved by pace_offset, by holding the sweeper with updates and queries, at most 63 in a row;
+  // with pace_zero_hold set, the last slots before the target hold the sweep of cell 0 back
+  // with that many mirrored updates
   int pace_advances = 0;
   int pace_offset = 0;
   int pace_target = -1;
   int pace_ended = -1;
+  int pace_zero_hold = 0;
 
   function automatic packet_t paced_packet(int next_edge);
     packet_t packet;
@@ -753,11 +844,17 @@
       pace_advances = 0;
       pace_target = -1;
     end
-    if (slots > remaining && run_length < 63) begin
+    if (slots > remaining + pace_zero_hold && run_length < 63) begin
       packet = idle_packet();
       packet.valid = 1'b1;
       packet.kind = random_below(4) == 0 ? QUERY : UPDATE;
       packet.key = random32() << 9 | 96'(random_below(64));
+    end else if (remaining == 1 && slots > 1 && pace_zero_hold > 0) begin
+      packet = idle_packet();
+      packet.valid = 1'b1;
+      packet.kind = UPDATE;
+      packet.key = random32() << 9 | 96'(random_below(64));
+      packet.mirror = 1'b1;
     end else if (slots <= 16)
       packet = read_packet(ADDR_STATUS);
     else
@@ -793,6 +890,7 @@
         alias_updates_left--;
         packet.kind = UPDATE;
         packet.key = alias_key;
+        packet.mirror = 1'b0;
       end else begin
         target_cell = random_below(CELLS - 1);
         if (target_cell >= ALIAS_CELL)
@@ -822,7 +920,7 @@
       packet = paced_packet(edge_index + 1);
     else if (pattern_pass > 0 && ready_now && state == RUNNING && sketch != null)
       packet = pattern_packet();
-    else if (stimulus.size() > 0 && !(ready_now && state == RUNNING && held_for_pass(edge_index + 1, stimulus[0]))) begin
+    else if (stimulus.size() > 0 && !(ready_now && state == RUNNING && held_at_head(edge_index + 1, stimulus[0]))) begin
       packet = stimulus[0];
       from_queue = 1'b1;
     end else if (filler_span > 0 && sketch != null) begin
@@ -835,9 +933,11 @@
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
@@ -856,8 +956,11 @@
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
@@ -887,6 +990,8 @@
   endfunction
 
   task automatic push(packet_t packet);
+    if (mirror_high && packet.valid && packet.kind != UPDATE)
+      packet.mirror = 1'b1;
     stimulus.push_back(packet);
     while (stimulus.size() > 16)
       @(negedge core_clk);
@@ -1046,7 +1151,7 @@
 
   // tests
 
-  task automatic test_workload();
+  task automatic test_workload(bit quarter_mirrored);
     logic [95:0] flows[4096];
     logic [95:0] heavy[8];
     int frames;
@@ -1074,7 +1179,10 @@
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
@@ -1095,8 +1203,8 @@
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
@@ -2137,10 +2245,440 @@
                      alias_query_estimate, pattern_status_reads));
   endtask
 
+  // mirrored updates
+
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
+    packet.at_mode = AT_EPOCH;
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
+      end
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
+  // Mirrored updates hold the sweep of cell 0 back across the 13th advance of a pass and across the
+  // edge before the sweep, where they must count as updates do and start no pass.
+  task automatic test_mirror_overrun();
+    int held;
+    watchdog_cycles = 8000;
+    startup();
+    write_register(ADDR_EPOCH_LEN, 8);
+    settle();
+    next_pass();
+    pace_zero_hold = 16;
+
+    // the 13th advance 8 edges before the sweep of cell 0, in the held slots
+    end_pass_at(cms_overrun::LIMIT + 1, 8);
+    check_pass("13th advance 8 edges before the sweep of cell 0, held by mirrored updates", cms_overrun::LIMIT + 1,
+               1'b1);
+    if (overrun.set_edge < pace_ended - pace_zero_hold)
+      fail($sformatf("bench: the bit was set on edge %0d, before the held slots from edge %0d", overrun.set_edge,
+                     pace_ended - pace_zero_hold));
+    repeat (4)
+      read_register(ADDR_STATUS);
+    mirrored_register(WRITE, ADDR_STATUS, 32'h1);
+    mirrored_register(READ, ADDR_STATUS, random32());
+
+    // the 13th advance on the edge of the last held slot
+    end_pass_at(cms_overrun::LIMIT + 1, 1);
+    check_pass("13th advance on the edge of the last mirrored update before the sweep of cell 0",
+               cms_overrun::LIMIT + 1, 1'b1);
+    repeat (4)
+      read_register(ADDR_STATUS);
+    mirrored_register(WRITE, ADDR_STATUS, 32'h1);
+    mirrored_register(READ, ADDR_STATUS, random32());
+
+    // a pass of 12 advances, held by mirrored updates before its sweep of cell 0
+    end_pass_at(cms_overrun::LIMIT + 1, -8);
+    check_pass("13th advance 8 edges after the sweep of cell 0, held by mirrored updates", cms_overrun::LIMIT, 1'b0);
+    repeat (8)
+      read_register(ADDR_STATUS);
+    settle();
+    held = mirrored_at_cell_zero;
+    if (held < 3 * (pace_zero_hold - 1))
+      fail($sformatf("bench: only %0d mirrored updates held the sweep of cell 0", held));
+    else
+      note($sformatf("mirror overrun: %0d mirrored updates held the sweep of cell 0, %0d sets", held, overrun.sets));
+  endtask
+
   // combined run
 
   typedef struct {
     string name;
+    bit mirror_high;
+    int seed;
     int epoch_len;
   } part_t;
 
@@ -2191,6 +2729,12 @@
       flag_flips[i] = 0;
     foreach (collision_seen[i, j, k])
       collision_seen[i][j][k] = 0;
+    foreach (mirror_seen[i, j, k, l])
+      mirror_seen[i][j][k][l] = 0;
+    mirrored_accepted = 0;
+    mirrored_low_offers = 0;
+    logged_estimate.delete();
+    logged_heavy.delete();
     inserted_reads = 0;
     ready_low_offers = 0;
     filler_base = 0;
@@ -2212,22 +2756,44 @@
     clear_after_set = 0;
     clear_late_in_pass = 0;
     epoch_len_cut = 0;
+    status_flag_reads = 0;
     pace_advances = 0;
     pace_offset = 0;
     pace_target = -1;
     pace_ended = -1;
+    pace_zero_hold = 0;
+    mirrored_at_cell_zero = 0;
     clear_pattern();
   endfunction
 
   // the overrun runs, with both margins
   function automatic void plan_overrun();
-    parts.push_back('{"overrun_traffic", 0});
-    parts.push_back('{"overrun_edges", 0});
-    parts.push_back('{"overrun_clear", 0});
-    parts.push_back('{"overrun_resets", 0});
-    parts.push_back('{"overrun_alias", 0});
-    parts.push_back('{"overrun_margin", 380});
-    parts.push_back('{"overrun_margin", EPOCH_LEN_RESET});
+    string overrun_tests[5];
+    overrun_tests = '{"overrun_traffic", "overrun_edges", "overrun_clear", "overrun_resets", "overrun_alias"};
+    foreach (overrun_tests[i])
+      parts.push_back('{overrun_tests[i], 1'b0, 1, 0});
+    parts.push_back('{"overrun_margin", 1'b0, 1, 380});
+    parts.push_back('{"overrun_margin", 1'b0, 1, EPOCH_LEN_RESET});
+  endfunction
+
+  // random with seed 2 as drawn, which has no run of its own here, the mirror runs, then the base
+  // runs and the short overrun runs with ing_mirror high on every query and register packet
+  function automatic void plan_mirror();
+    string mirror_tests[6];
+    string base_tests[11];
+    string overrun_tests[5];
+    mirror_tests = '{"mirror_collisions", "mirror_aging", "mirror_saturation", "mirror_registers", "mirror_overrun",
+                     "mirror_workload"};
+    base_tests = '{"workload", "collisions", "epochs", "saturation", "sweep", "registers", "core_reset", "ref_reset",
+                   "both_resets", "random", "random"};
+    overrun_tests = '{"overrun_traffic", "overrun_edges", "overrun_clear", "overrun_resets", "overrun_alias"};
+    parts.push_back('{"random", 1'b0, 2, 0});
+    foreach (mirror_tests[i])
+      parts.push_back('{mirror_tests[i], 1'b0, 1, 0});
+    foreach (base_tests[i])
+      parts.push_back('{base_tests[i], 1'b1, (i == 10) ? 2 : 1, 0});
+    foreach (overrun_tests[i])
+      parts.push_back('{overrun_tests[i], 1'b1, 1, 0});
   endfunction
 
   // a later part starts from both resets, in the startup of its test
@@ -2236,17 +2802,29 @@
       if (started)
         settle();
       part_name = part.name;
+      if (part.name == "random")
+        part_name = $sformatf("%s +seed=%0d", part_name, part.seed);
       if (part.name == "overrun_margin")
         part_name = $sformatf("%s +epoch_len=%0d", part_name, part.epoch_len);
+      if (part.mirror_high)
+        part_name = {part_name, " +mirror_high"};
       note($sformatf("part %s from edge %0d", part_name, core_edges));
       random_state = RANDOM_START;
+      mirror_high = part.mirror_high;
+      seed = part.seed;
       watchdog_from = core_edges;
       part_from_edge = core_edges;
       part_from_results = results_checked;
       part_from_errors = errors;
     end
     case (part.name)
-      "workload": test_workload();
+      "workload": test_workload(1'b0);
+      "mirror_workload": test_workload(1'b1);
+      "mirror_collisions": test_mirror_collisions();
+      "mirror_aging": test_mirror_aging();
+      "mirror_saturation": test_mirror_saturation();
+      "mirror_registers": test_mirror_registers();
+      "mirror_overrun": test_mirror_overrun();
       "collisions": test_collisions();
       "epochs": test_epochs();
       "saturation": test_saturation();
@@ -2270,8 +2848,9 @@
       wait_cycles(12);
       if (results_checked == part_from_results)
         fail($sformatf("no result checked in part %s", part_name));
-      note($sformatf("part %s: %0d cycles, %0d results checked, %0d errors", part_name, core_edges - part_from_edge,
-                     results_checked - part_from_results, errors - part_from_errors));
+      note($sformatf("part %s: %0d cycles, %0d results checked, %0d mirrored updates, %0d STATUS reads with SWEEP_OVERRUN set, %0d errors",
+                     part_name, core_edges - part_from_edge, results_checked - part_from_results, mirrored_accepted,
+                     status_flag_reads, errors - part_from_errors));
     end
   endtask
 
@@ -2289,8 +2868,10 @@
       length = 380;
     if (test_name == "overrun")
       plan_overrun();
+    else if (test_name == "mirror")
+      plan_mirror();
     else
-      parts.push_back('{test_name, length});
+      parts.push_back('{test_name, mirror_high, seed, length});
     foreach (parts[i])
       run_part(parts[i], parts.size() > 1);
     settle();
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
