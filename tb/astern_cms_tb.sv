`timescale 1ps/1ps

module astern_cms_tb;
  import cms_tb_pkg::*;

  // core edges fall on multiples of 4 ps and ref_clk edges 1 ps after one, so the two
  // never coincide, and reset pins change 2 or 3 ps after such a multiple, away from both
  localparam int REF_PERIOD_PS = 6400;
  localparam int REF_FIRST_EDGE_PS = 3237;
  localparam int RESET_SKEW_PS = 202;

  localparam int STARTUP = 0;
  localparam int RESET = 1;
  localparam int CLEARING = 2;
  localparam int RUNNING = 3;

  localparam int EXACT = 0;
  localparam int ID_READ = 1;
  localparam int EPOCH_READ = 2;
  localparam int STATUS_READ = 3;

  // edge after the release of core_rst_n, counted from 1, that carries the clear of cell 0;
  // with scan_mode high the pin reaches the registers without the four reset stages
  localparam int FIRST_CLEAR_EDGE = 5;
  localparam int FIRST_CLEAR_EDGE_SCAN = 1;
  localparam int HOLD_EPOCH_LEN = 'hFFFF;

  typedef struct {
    bit valid;
    logic [1:0] kind;
    logic [95:0] key;
    bit mirror;
    bit drop_ok;
    bit measured;
    int aim;
    int aim_offset;
  } packet_t;

  // aim: 0 as given, 1 at the cell the next sweep takes, 2 at the cell the last sweep took
  localparam int AIM_NONE = 0;
  localparam int AIM_NEXT_SWEEP = 1;
  localparam int AIM_LAST_SWEEP = 2;

  class expectation;
    int accepted;
    int launch;
    logic [15:0] handle;
    int estimate;
    bit heavy;
    logic [31:0] rdata;
    int kind;
  endclass

  // ports

  logic core_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ref_rst_n = 1'b1;
  logic ing_valid = 1'b0;
  logic [95:0] ing_key = '0;
  logic [15:0] ing_handle = '0;
  logic [1:0] ing_type = '0;
  logic ing_mirror = 1'b0;
  logic scan_mode = 1'b0;
  logic ing_ready;
  logic egr_valid;
  logic [15:0] egr_handle;
  logic [16:0] egr_estimate;
  logic egr_heavy;
  logic [31:0] egr_rdata;
  logic [7:0] scan_out;

  astern_cms dut (
    .ing_valid(ing_valid),
    .ing_key(ing_key),
    .ing_handle(ing_handle),
    .ing_type(ing_type),
    .ing_mirror(ing_mirror),
    .ing_ready(ing_ready),
    .egr_valid(egr_valid),
    .egr_handle(egr_handle),
    .egr_estimate(egr_estimate),
    .egr_heavy(egr_heavy),
    .egr_rdata(egr_rdata),
    .core_clk(core_clk),
    .ref_clk(ref_clk),
    .core_rst_n(core_rst_n),
    .ref_rst_n(ref_rst_n),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // run options

  string test_name;
  int seed = 1;
  bit trace = 1'b0;
  int core_period_ps = 888;
  int core_first_edge_ps = 444;

  initial begin
    real period_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period_ps = int'(period_ns * 1000.0);
    core_first_edge_ps = core_period_ps - core_period_ps / 2;
    if (trace)
      $display("trace clock core_period_ps %0d core_first_edge_ps %0d ref_period_ps %0d ref_first_edge_ps %0d",
               core_period_ps, core_first_edge_ps, REF_PERIOD_PS, REF_FIRST_EDGE_PS);
    forever begin
      #(core_period_ps - core_period_ps / 2) core_clk = 1'b1;
      #(core_period_ps / 2) core_clk = 1'b0;
    end
  end

  initial begin
    #(REF_FIRST_EDGE_PS);
    forever begin
      ref_clk = 1'b1;
      #(REF_PERIOD_PS / 2) ref_clk = 1'b0;
      #(REF_PERIOD_PS / 2);
    end
  end

  // random numbers of the bench's own, so that every simulator draws the same sequence

  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic [95:0] random_key();
    return {random32(), random32(), random32()};
  endfunction

  // clock edges and reset pins as seen by the scoreboard

  cms_ticks ticks = new();
  int core_edges = 0;
  longint core_edge_time = -1;
  longint ref_edge_time = -1;
  longint pin_time = -1;
  int ref_phase_seen[8];
  int ref_edges_seen = 0;

  // errors and end of run

  int errors = 0;
  int watchdog_cycles = 20000;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR edge %0d: %s", core_edges, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %s", message);
  endfunction

  always @(posedge core_clk) begin
    core_edges++;
    core_edge_time = $time;
    if ($time == ref_edge_time || $time == pin_time)
      fail("a core_clk edge coincides with a ref_clk edge or a reset pin change");
    if (core_edges > watchdog_cycles) begin
      $display("ERROR watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles);
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(posedge ref_clk) begin
    ref_edge_time = $time;
    if ($time == core_edge_time || $time == pin_time)
      fail("a ref_clk edge coincides with a core_clk edge or a reset pin change");
    ticks.ref_edge(core_edges);
    ref_edges_seen++;
    if (core_edges > 0)
      ref_phase_seen[int'(($time - core_edge_time) * 8 / core_period_ps)]++;
    if (trace)
      $display("trace ref %0d", $time);
  end

  task automatic set_core_reset(bit level);
    core_rst_n = level;
    pin_time = $time;
    if ($time == core_edge_time || $time == ref_edge_time)
      fail("core_rst_n changes on a clock edge");
    core_reset_pin(level);
    if (trace)
      $display("trace reset core %0d %0d", level, $time);
  endtask

  task automatic set_ref_reset(bit level);
    ref_rst_n = level;
    pin_time = $time;
    if ($time == core_edge_time || $time == ref_edge_time)
      fail("ref_rst_n changes on a clock edge");
    ticks.ref_reset(level);
    if (trace)
      $display("trace reset ref %0d %0d", level, $time);
  endtask

  task automatic set_scan_mode(bit level);
    scan_mode = level;
    if (trace)
      $display("trace scan %0d %0d", level, $time);
  endtask

  // scoreboard

  cms_sketch sketch;
  int state = STARTUP;
  bit assert_pending = 1'b0;
  int assert_base = 0;
  bit release_seen = 1'b0;
  int release_base = 0;
  int first_clear_edge = FIRST_CLEAR_EDGE;
  bit ready_previous = 1'b0;
  int len_for_ticks = EPOCH_LEN_RESET;
  int sweep_index = 0;
  int last_sweep_cell = 0;
  int sweeps = 0;
  int sweeps_from = 0;
  expectation expected[$];
  int core_resets_seen = 0;
  int marked_before_reset = 0;

  // figures and coverage
  int results_checked = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  bit latency_known = 1'b1;
  int window_first = -1;
  int window_last = -1;
  int window_results = 0;
  int status_reads = 0;
  int status_last = -1;
  int sweep_progress = 0;
  int epoch_values_read[16];
  int heavy_results = 0;
  bit last_heavy = 1'b0;
  int threshold_moved = 0;
  int epoch_len_beside_tick = 0;
  int flag_flips[2];
  int last_access_edge[MAX_ROWS][CELLS];
  int last_access_kind[MAX_ROWS][CELLS];
  int collision_seen[6][6][5];

  task automatic core_reset_pin(bit level);
    if (!level) begin
      assert_pending = 1'b1;
      assert_base = core_edges;
    end else begin
      release_seen = 1'b1;
      release_base = core_edges;
      first_clear_edge = scan_mode ? FIRST_CLEAR_EDGE_SCAN : FIRST_CLEAR_EDGE;
      ticks.core_release_at(core_edges + first_clear_edge);
    end
  endtask

  function automatic void apply_core_reset(int edge_index);
    longint absolute;
    assert_pending = 1'b0;
    release_seen = 1'b0;
    state = RESET;
    core_resets_seen++;
    len_for_ticks = EPOCH_LEN_RESET;
    absolute = ticks.absolute;
    ticks.core_reset_effect();
    expected.delete();
    marked_before_reset = 0;
    if (sketch != null) begin
      for (int c = CELLS - 8; c < CELLS; c++) begin
        int lowest;
        lowest = 1 << 30;
        for (int r = 0; r < sketch.num_rows; r++)
          if (sketch.peek(r, c, 0) < lowest)
            lowest = sketch.peek(r, c, 0);
        if (lowest > 0)
          marked_before_reset++;
      end
      sketch.reset();
      for (int r = 0; r < MAX_ROWS; r++)
        for (int c = 0; c < CELLS; c++)
          sketch.written_at[r][c] = absolute;
    end
  endfunction

  function automatic void cover_access(int edge_index, int kind, int row, int target_cell);
    int distance;
    distance = edge_index - last_access_edge[row][target_cell];
    if ((row == 0 || last_access_kind[row][target_cell] == CLEAR) && distance >= 1 && distance <= 4)
      collision_seen[last_access_kind[row][target_cell]][kind][distance]++;
    last_access_edge[row][target_cell] = edge_index;
    last_access_kind[row][target_cell] = kind;
  endfunction

  function automatic void process_packet(int edge_index, packet_t packet, logic [15:0] handle);
    expectation item;
    logic [7:0] address;
    item = new();
    item.accepted = edge_index;
    item.launch = edge_index + LATENCY;
    item.handle = handle;
    item.kind = EXACT;
    item.estimate = 0;
    item.heavy = 1'b0;
    item.rdata = '0;
    address = packet.key[7:0];
    if (sketch == null) begin
      if (packet.kind != READ || address != ADDR_ID)
        fail("bench: a packet other than an ID read before the row count is known");
      item.kind = ID_READ;
      expected.push_back(item);
      return;
    end
    case (packet.kind)
      UPDATE, QUERY: begin
        for (int r = 0; r < sketch.num_rows; r++)
          cover_access(edge_index, int'(packet.kind), r, sketch.index(r, packet.key));
        item.estimate = sketch.operate(int'(packet.kind), packet.key, ticks.epoch, ticks.absolute);
        item.heavy = item.estimate >= sketch.threshold;
        if (threshold_moved != 0 && item.heavy != last_heavy)
          flag_flips[(threshold_moved > 0) ? 1 : 0]++;
        threshold_moved = 0;
        last_heavy = item.heavy;
      end
      WRITE: begin
        item.rdata = packet.key[63:32];
        if (address == ADDR_EPOCH_LEN && ticks.tick_due(edge_index + 1))
          epoch_len_beside_tick++;
        if (address == ADDR_THRESHOLD && int'(packet.key[48:32]) != sketch.threshold)
          threshold_moved = (int'(packet.key[48:32]) > sketch.threshold) ? 1 : -1;
        sketch.write(address, packet.key[63:32]);
      end
      default: begin
        if (address == ADDR_EPOCH)
          item.kind = EPOCH_READ;
        else if (address == ADDR_STATUS)
          item.kind = STATUS_READ;
        item.rdata = sketch.read(address, ticks.epoch, sweep_index);
      end
    endcase
    expected.push_back(item);
  endfunction

  function automatic void sweep_slot(int edge_index);
    if (sketch != null) begin
      for (int r = 0; r < sketch.num_rows; r++)
        cover_access(edge_index, SWEEP, r, sweep_index);
      sketch.sweep(sweep_index, ticks.epoch, ticks.absolute);
    end
    last_sweep_cell = sweep_index;
    sweep_index = (sweep_index + 1) % CELLS;
    sweeps++;
  endfunction

  function automatic void check_result(int edge_index);
    expectation item;
    logic [31:0] want_rdata;
    bit fields_zero;
    if (state == STARTUP)
      return;
    if ($isunknown({ing_ready, egr_valid, egr_heavy})) begin
      fail("unknown value on a control output (ing_ready, egr_valid or egr_heavy)");
      return;
    end
    if ($isunknown({egr_handle, egr_estimate, egr_rdata})) begin
      fail("unknown value on an egress data port");
      return;
    end
    fields_zero = (egr_handle == '0) && (egr_estimate == '0) && !egr_heavy && (egr_rdata == '0);
    if (egr_valid && window_first >= 0 && edge_index >= window_first + LATENCY
        && (window_last < 0 || edge_index <= window_last + LATENCY))
      window_results++;
    if (expected.size() == 0 || expected[0].launch != edge_index) begin
      if (egr_valid) begin
        latency_known = 1'b0;
        fail($sformatf("unexpected result handle=%04h estimate=%0d heavy=%0d rdata=%08h",
                       egr_handle, egr_estimate, egr_heavy, egr_rdata));
      end else if (!fields_zero)
        fail("egress fields not zero while egr_valid is low");
      return;
    end
    item = expected.pop_front();
    if (!egr_valid) begin
      latency_known = 1'b0;
      fail($sformatf("missing result of handle %04h accepted on edge %0d", item.handle, item.accepted));
      if (!fields_zero)
        fail("egress fields not zero while egr_valid is low");
      return;
    end
    results_checked++;
    if (egr_handle == item.handle) begin
      int latency;
      latency = edge_index - item.accepted;
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
    end else
      latency_known = 1'b0;
    if (egr_heavy)
      heavy_results++;
    want_rdata = item.rdata;
    case (item.kind)
      ID_READ: begin
        if (egr_rdata[31:8] != ID_PREFIX || egr_rdata[7:0] < 4 || egr_rdata[7:0] > 6) begin
          fail($sformatf("ID read %08h", egr_rdata));
          return;
        end
        sketch = new(int'(egr_rdata[7:0]));
        len_for_ticks = sketch.epoch_len;
        want_rdata = egr_rdata;
      end
      EPOCH_READ: begin
        if (egr_rdata == want_rdata)
          epoch_values_read[want_rdata[3:0]]++;
      end
      STATUS_READ: begin
        if (egr_rdata == want_rdata) begin
          if (status_last >= 0)
            sweep_progress += (int'(egr_rdata[24:16]) - status_last + CELLS) % CELLS;
          status_last = int'(egr_rdata[24:16]);
          status_reads++;
        end
      end
      default: ;
    endcase
    if (egr_handle != item.handle || int'(egr_estimate) != item.estimate || egr_heavy != item.heavy
        || egr_rdata != want_rdata)
      fail($sformatf("result handle=%04h estimate=%0d heavy=%0d rdata=%08h, expected handle=%04h estimate=%0d heavy=%0d rdata=%08h (accepted on edge %0d)",
                     egr_handle, egr_estimate, egr_heavy, egr_rdata,
                     item.handle, item.estimate, item.heavy, want_rdata, item.accepted));
  endfunction

  // one core cycle, judged half a period after its rising edge

  packet_t stimulus[$];
  bit accept_next = 1'b0;
  packet_t accept_packet;
  logic [15:0] accept_handle;
  int run_length = 0;
  int inserted_reads = 0;
  int ready_low_offers = 0;

  function automatic void sample_edge(int edge_index, bit ready_now);
    bit sketch_slot;
    if (trace && (edge_index == 1 || ready_now != ready_previous))
      $display("trace ready %0d %0d", edge_index, ready_now);
    if (assert_pending) begin
      // at startup nothing is judged before the latest edge the reset may act on
      if ((ready_previous && !ready_now && state != STARTUP) || edge_index >= assert_base + 3)
        apply_core_reset(edge_index);
    end
    if (state == RESET && release_seen && core_rst_n)
      state = CLEARING;
    if (state == CLEARING && ready_now) begin
      if (edge_index - release_base != first_clear_edge + CELLS - 1)
        fail($sformatf("ing_ready rose on edge %0d after the core reset release", edge_index - release_base));
      state = RUNNING;
      sweeps_from = edge_index;
      sweep_index = 0;
      ticks.core_running();
      for (int c = 0; c < CELLS; c++)
        for (int r = 0; r < MAX_ROWS; r++) begin
          last_access_edge[r][c] = release_base + first_clear_edge + c;
          last_access_kind[r][c] = CLEAR;
        end
    end else if ((state == RESET || state == CLEARING) && ready_now)
      fail("ing_ready high during a core reset");
    else if (state == CLEARING && edge_index - release_base == first_clear_edge + CELLS - 1)
      fail($sformatf("ing_ready still low on edge %0d after the core reset release", first_clear_edge + CELLS - 1));
    else if (state == RUNNING && !ready_now && !assert_pending)
      fail("ing_ready fell without a core reset");
    ticks.apply(edge_index, len_for_ticks);
    if (sketch != null)
      len_for_ticks = sketch.epoch_len;
    sketch_slot = 1'b0;
    if (accept_next) begin
      if (trace)
        $display("trace pkt %0d %0d %04h %024h", edge_index, accept_packet.kind, accept_handle, accept_packet.key);
      if (state == RUNNING) begin
        process_packet(edge_index, accept_packet, accept_handle);
        sketch_slot = accept_packet.kind == UPDATE || accept_packet.kind == QUERY;
      end
      if (accept_packet.measured) begin
        if (window_first < 0)
          window_first = edge_index;
        window_last = edge_index;
      end
    end
    if (state == RUNNING && edge_index >= sweeps_from && !sketch_slot)
      sweep_slot(edge_index);
    check_result(edge_index);
    if (trace && egr_valid === 1'b1 && state != STARTUP)
      $display("trace res %0d %04h %0d %0d %08h", edge_index, egr_handle, egr_estimate, egr_heavy, egr_rdata);
    ready_previous = ready_now;
  endfunction

  function automatic logic [95:0] aimed_key(logic [95:0] key, int target_cell);
    int target[MAX_ROWS];
    logic [95:0] solved;
    for (int r = 0; r < MAX_ROWS; r++)
      target[r] = target_cell;
    if (!sketch.solve_key(target, 9'h1FF, key, solved))
      fail($sformatf("bench: no key reaches cell %0d in every row", target_cell));
    return solved;
  endfunction

  function automatic packet_t idle_packet();
    packet_t packet;
    packet.valid = 1'b0;
    packet.kind = 2'(random32());
    packet.key = random_key();
    packet.mirror = random32() % 2 == 0;
    packet.drop_ok = 1'b1;
    packet.measured = 1'b0;
    packet.aim = AIM_NONE;
    packet.aim_offset = 0;
    return packet;
  endfunction

  function automatic packet_t read_packet(logic [7:0] address);
    packet_t packet;
    packet = idle_packet();
    packet.valid = 1'b1;
    packet.kind = READ;
    packet.key = register_key(address, random32(), random_key());
    return packet;
  endfunction

  bit plant_unknown = 1'b0;

  // an empty queue gives idle slots, or updates of the filler cells when a test sets them
  int filler_base = 0;
  int filler_span = 0;

  function automatic void drive_next(int edge_index, bit ready_now);
    packet_t packet;
    bit from_queue;
    from_queue = 1'b0;
    if (stimulus.size() > 0) begin
      packet = stimulus[0];
      from_queue = 1'b1;
    end else if (filler_span > 0 && sketch != null) begin
      packet = idle_packet();
      packet.valid = 1'b1;
      packet.kind = UPDATE;
      packet.key = random32() << 9 | 96'((filler_base + random_below(filler_span)) % CELLS);
      packet.drop_ok = 1'b1;
    end else
      packet = idle_packet();
    if (packet.valid && ready_now && state == RUNNING && sketch != null) begin
      if (packet.aim == AIM_NEXT_SWEEP)
        packet.key = aimed_key(packet.key, (sweep_index + packet.aim_offset + CELLS) % CELLS);
      else if (packet.aim == AIM_LAST_SWEEP)
        packet.key = aimed_key(packet.key, (last_sweep_cell + packet.aim_offset + CELLS) % CELLS);
      if ((packet.kind == UPDATE || packet.kind == QUERY) && run_length >= 63) begin
        packet = read_packet(ADDR_STATUS);
        from_queue = 1'b0;
        inserted_reads++;
      end
    end
    ing_valid = packet.valid;
    ing_type = packet.kind;
    ing_key = packet.key;
    ing_handle = 16'(random32());
    ing_mirror = packet.mirror;
    if (plant_unknown && !packet.valid) begin
      ing_valid = 1'bx;
      plant_unknown = 1'b0;
    end
    accept_next = packet.valid && ready_now;
    accept_packet = packet;
    accept_handle = ing_handle;
    if (packet.valid && !ready_now)
      ready_low_offers++;
    if (from_queue && (accept_next || packet.drop_ok))
      void'(stimulus.pop_front());
    if (accept_next && (packet.kind == UPDATE || packet.kind == QUERY))
      run_length++;
    else
      run_length = 0;
  endfunction

  always @(negedge core_clk) begin
    bit ready_now;
    ready_now = ing_ready === 1'b1;
    sample_edge(core_edges, ready_now);
    drive_next(core_edges, ready_now);
  end

  // stimulus tasks

  function automatic packet_t make_packet(logic [1:0] kind, logic [95:0] key);
    packet_t packet;
    packet = idle_packet();
    packet.valid = 1'b1;
    packet.kind = kind;
    packet.key = key;
    packet.mirror = 1'b0;
    packet.drop_ok = 1'b0;
    return packet;
  endfunction

  task automatic push(packet_t packet);
    stimulus.push_back(packet);
    while (stimulus.size() > 16)
      @(negedge core_clk);
  endtask

  task automatic update(logic [95:0] key);
    push(make_packet(UPDATE, key));
  endtask

  task automatic query(logic [95:0] key);
    push(make_packet(QUERY, key));
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    push(make_packet(WRITE, register_key(address, data, random_key())));
  endtask

  task automatic read_register(logic [7:0] address);
    push(make_packet(READ, register_key(address, random32(), random_key())));
  endtask

  task automatic aimed(logic [1:0] kind, int aim, int offset);
    packet_t packet;
    packet = make_packet(kind, random_key());
    packet.aim = aim;
    packet.aim_offset = offset;
    push(packet);
  endtask

  task automatic idle(int cycles);
    packet_t packet;
    packet = idle_packet();
    repeat (cycles) push(packet);
  endtask

  task automatic drain();
    while (stimulus.size() > 0)
      @(negedge core_clk);
  endtask

  // the last packet taken from the queue is judged one cycle later
  task automatic settle();
    drain();
    repeat (2) @(negedge core_clk);
    while (expected.size() > 0)
      @(negedge core_clk);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_running();
    while (state != RUNNING)
      @(negedge core_clk);
  endtask

  function automatic longint current_absolute();
    return ticks.absolute;
  endfunction

  task automatic wait_epochs(int epochs);
    longint target;
    target = current_absolute() + epochs;
    while (current_absolute() < target)
      @(negedge core_clk);
  endtask

  // keeps every row on the same cell, the key's bits 8:0
  task automatic program_identity(int rows);
    for (int r = 0; r < rows; r++)
      for (int w = 0; w < HASH_WORDS; w++)
        write_register(hash_address(r, w), (w % 3 == 0) ? 32'(1 << (w / 3)) : 32'h0);
  endtask

  task automatic program_words(int row, logic [31:0] words[HASH_WORDS]);
    for (int w = 0; w < HASH_WORDS; w++)
      write_register(hash_address(row, w), words[w]);
  endtask

  // the next tick advances the epoch, and then the epoch is held again
  task automatic step_epoch(int steps);
    repeat (steps) begin
      longint previous;
      settle();
      previous = current_absolute();
      write_register(ADDR_EPOCH_LEN, 1);
      drain();
      while (current_absolute() == previous)
        @(negedge core_clk);
      write_register(ADDR_EPOCH_LEN, HOLD_EPOCH_LEN);
      settle();
    end
  endtask

  // ref_clk edge, then a number of core edges, then RESET_SKEW_PS
  task automatic align_to_tick(int core_cycles);
    @(posedge ref_clk);
    repeat (core_cycles) @(posedge core_clk);
    #(RESET_SKEW_PS);
  endtask

  task automatic core_reset_pulse(int cycles);
    set_core_reset(1'b0);
    #(cycles * core_period_ps);
    set_core_reset(1'b1);
  endtask

  task automatic startup();
    #(RESET_SKEW_PS / 2);
    set_core_reset(1'b0);
    set_ref_reset(1'b0);
    repeat (5) @(posedge ref_clk);
    #(RESET_SKEW_PS - 1);
    set_ref_reset(1'b1);
    repeat (8) @(posedge ref_clk);
    // no tick reaches the counter within six edges of this release
    repeat (4) @(posedge core_clk);
    #(RESET_SKEW_PS);
    set_core_reset(1'b1);
    wait_running();
    read_register(ADDR_ID);
    settle();
    if (sketch == null)
      fail("no ID read answered after startup");
  endtask

  // tests

  task automatic test_workload();
    logic [95:0] flows[4096];
    logic [95:0] heavy[8];
    int frames;
    watchdog_cycles = 40000;
    startup();
    foreach (flows[i])
      flows[i] = random_key();
    foreach (heavy[i])
      heavy[i] = random_key();
    write_register(ADDR_THRESHOLD, 256);
    settle();
    status_last = -1;
    sweep_progress = 0;
    frames = 520;
    for (int frame = 0; frame < frames; frame++) begin
      packet_t packet;
      for (int slot = 0; slot < 63; slot++) begin
        int pick;
        pick = random_below(100);
        if (pick < 30)
          packet = make_packet(UPDATE, heavy[random_below(8)]);
        else if (pick < 36)
          packet = make_packet(QUERY, flows[random_below(4096)]);
        else if (pick < 40)
          packet = make_packet(QUERY, heavy[random_below(8)]);
        else
          packet = make_packet(UPDATE, flows[random_below(256) * 16 + random_below(16)]);
        packet.mirror = random_below(50) == 0;
        packet.measured = 1'b1;
        push(packet);
      end
      case (frame % 8)
        1: packet = read_packet(ADDR_EPOCH);
        3: packet = read_packet(ADDR_THRESHOLD);
        5: packet = read_packet(hash_address(random_below(sketch.num_rows), random_below(HASH_WORDS)));
        default: packet = read_packet(ADDR_STATUS);
      endcase
      packet.drop_ok = 1'b0;
      packet.measured = 1'b1;
      push(packet);
    end
    settle();
    if (window_first < 0 || window_results == 0)
      fail("no result in the measuring window");
    else begin
      int cycles;
      cycles = window_last - window_first + 1;
      $display("FIGURE pkts_per_kcycle %0d", window_results * 1000 / cycles);
      note($sformatf("workload: %0d results in %0d cycles, %0d heavy flags, %0d STATUS reads",
                     window_results, cycles, heavy_results, status_reads));
    end
    if (sweep_progress < CELLS)
      fail($sformatf("no full sweep pass seen in STATUS (%0d cells)", sweep_progress));
    else
      note($sformatf("workload: STATUS showed the sweep index advance by %0d cells", sweep_progress));
    if (inserted_reads != 0)
      fail("the workload needed inserted packets, so it did not hold 63 in 64");
  endtask

  task automatic collision_pair(int first, int second, int distance, int offset);
    int target_cell;
    bit aimed_pair;
    target_cell = 16 + random_below(400);
    aimed_pair = first == SWEEP || second == SWEEP;
    if (first == SWEEP)
      read_register(ADDR_STATUS);
    else if (second == SWEEP)
      aimed(2'(first), AIM_NEXT_SWEEP, offset);
    else
      push(make_packet(2'(first), random32() << 9 | 96'(target_cell)));
    for (int i = 1; i < distance; i++)
      update(random32() << 9 | 96'((target_cell + 32 + i) % CELLS));
    if (second == SWEEP)
      read_register(ADDR_STATUS);
    else if (first == SWEEP)
      aimed(2'(second), AIM_LAST_SWEEP, offset);
    else
      push(make_packet(2'(second), random32() << 9 | 96'(target_cell)));
    for (int i = 0; i < 4; i++)
      update(random32() << 9 | 96'((target_cell + 64 + i) % CELLS));
    // a write lost in the collision shows in a later query
    if (aimed_pair)
      aimed(QUERY, AIM_LAST_SWEEP, offset);
    else
      query(random32() << 9 | 96'(target_cell));
  endtask

  task automatic test_collisions();
    int kinds[3];
    int missing;
    watchdog_cycles = 20000;
    startup();
    program_identity(sketch.num_rows);
    settle();
    kinds = '{int'(UPDATE), int'(QUERY), SWEEP};
    for (int offset = 0; offset >= -1; offset--)
      foreach (kinds[a])
        foreach (kinds[b])
          for (int distance = 1; distance <= 4; distance++)
            if (!(kinds[a] == SWEEP && kinds[b] == SWEEP)) begin
              collision_pair(kinds[a], kinds[b], distance, offset);
              settle();
            end
    for (int burst = 0; burst < 6; burst++) begin
      int base;
      base = random_below(CELLS);
      for (int i = 0; i < 400; i++) begin
        int pick;
        pick = random_below(20);
        if (pick < 12)
          push(make_packet((pick < 9) ? UPDATE : QUERY, random32() << 9 | 96'((base + random_below(3)) % CELLS)));
        else if (pick < 14)
          aimed((pick == 12) ? UPDATE : QUERY, AIM_NEXT_SWEEP, -random_below(2));
        else if (pick < 17)
          aimed((pick == 14) ? UPDATE : QUERY, AIM_LAST_SWEEP, -random_below(2));
        else
          read_register(ADDR_STATUS);
      end
      for (int c = 0; c < 3; c++)
        query(96'((base + c) % CELLS));
    end
    settle();
    missing = 0;
    for (int a = 0; a < 3; a++)
      for (int b = 0; b < 3; b++)
        for (int distance = 1; distance <= 4; distance++)
          if (!(kinds[a] == SWEEP && kinds[b] == SWEEP) && collision_seen[kinds[a]][kinds[b]][distance] == 0) begin
            missing++;
            fail($sformatf("bench: no collision of kind %0d then %0d at distance %0d", kinds[a], kinds[b], distance));
          end
    note($sformatf("collisions: %0d update-update, %0d update-sweep, %0d sweep-update at distance 3",
                   collision_seen[UPDATE][UPDATE][3], collision_seen[UPDATE][SWEEP][3], collision_seen[SWEEP][UPDATE][3]));
  endtask

  task automatic test_epochs();
    logic [95:0] keys[24];
    int start_cell;
    watchdog_cycles = 12000;
    startup();
    program_identity(sketch.num_rows);
    write_register(ADDR_EPOCH_LEN, 1);
    settle();
    start_cell = (sweep_index + 200) % CELLS;
    foreach (keys[i])
      keys[i] = random32() << 9 | 96'((start_cell + i) % CELLS);
    filler_base = start_cell + 100;
    filler_span = 50;

    // every key counted in several epochs
    for (int round = 0; round < 6; round++)
      foreach (keys[i])
        update(keys[i]);

    // then each key is left to age, while fillers keep the sweeper away
    for (int age = 0; age <= 22; age++) begin
      longint target;
      update(keys[age]);
      drain();
      target = current_absolute() + age;
      while (current_absolute() < target)
        @(negedge core_clk);
      query(keys[age]);
      update(keys[age]);
      drain();
    end

    // bursts on one cell across epoch changes
    for (int burst = 0; burst < 8; burst++) begin
      int target_cell;
      target_cell = (start_cell + 60 + burst) % CELLS;
      for (int i = 0; i < 40; i++) begin
        if (i % 5 == 4)
          query(96'(target_cell));
        else
          update(96'(target_cell));
      end
    end

    // EPOCH_LEN of 0 acts as 1
    write_register(ADDR_EPOCH_LEN, 0);
    for (int i = 0; i < 60; i++)
      read_register(ADDR_EPOCH);

    // a count already past a new EPOCH_LEN advances on the next tick
    write_register(ADDR_EPOCH_LEN, 40);
    for (int i = 0; i < 150; i++)
      if (i % 2 == 0)
        read_register(ADDR_EPOCH);
      else
        update(96'((start_cell + 100 + random_below(50)) % CELLS));
    write_register(ADDR_EPOCH_LEN, 5);
    for (int i = 0; i < 80; i++)
      read_register(ADDR_EPOCH);
    write_register(ADDR_EPOCH_LEN, 3);
    for (int i = 0; i < 400; i++) begin
      int pick;
      pick = random_below(4);
      if (pick == 0)
        read_register(ADDR_EPOCH);
      else
        push(make_packet((pick == 1) ? QUERY : UPDATE, 96'((start_cell + random_below(4)) % CELLS)));
    end
    filler_span = 0;
    settle();

    for (int age = 0; age <= 20; age++)
      if (sketch.age_seen[age] == 0)
        fail($sformatf("bench: no access to a cell of age %0d", age));
    for (int e = 0; e < 16; e++)
      if (epoch_values_read[e] == 0)
        fail($sformatf("bench: EPOCH never read as %0d", e));
    for (int p = 0; p < 8; p++)
      if (ref_phase_seen[p] == 0)
        fail($sformatf("bench: no ref_clk edge in eighth %0d of the core cycle", p));
    note($sformatf("epochs: %0d accesses to rows at an age of 16 or more, %0d ref_clk edges",
                   sketch.age_seen[16] + sketch.age_seen[17] + sketch.age_seen[18] + sketch.age_seen[19]
                   + sketch.age_seen[20], ref_edges_seen));
  endtask

  task automatic test_saturation();
    logic [95:0] key;
    logic [31:0] zero_words[HASH_WORDS];
    watchdog_cycles = 140000;
    startup();
    foreach (zero_words[w])
      zero_words[w] = '0;
    for (int r = 0; r < sketch.num_rows; r++)
      program_words(r, zero_words);
    write_register(ADDR_EPOCH_LEN, HOLD_EPOCH_LEN);
    write_register(ADDR_THRESHOLD, 131068);
    settle();
    for (int segment = 0; segment < 4; segment++) begin
      for (int i = 0; i < SEGMENT_MAX + 3; i++) begin
        key = random_key();
        if (i % 4096 == 0 || i > SEGMENT_MAX - 4)
          query(key);
        update(key);
      end
      query(random_key());
      step_epoch(1);
    end
    for (int i = 0; i < 8; i++)
      update(random_key());
    read_register(ADDR_EPOCH);
    step_epoch(1);
    query(random_key());
    update(random_key());
    settle();
    note($sformatf("saturation: %0d heavy flags at threshold 131068", heavy_results));
    if (heavy_results == 0)
      fail("bench: the window never reached 131068");
  endtask

  // row r is probed alone, because the other rows take the probe key to a cell that
  // updates keep above the probed one
  task automatic probe_every_cell(string what);
    int missed;
    program_fields();
    sketch.clear_unique_minimum();
    repeat (4)
      update(field_key(-1, 0, 0));
    for (int row = 0; row < sketch.num_rows; row++)
      for (int c = 1; c < CELLS; c++)
        query(field_key(row, c, 0));
    repeat (8)
      update(field_key(-1, 1, 0));
    for (int row = 0; row < sketch.num_rows; row++)
      query(field_key(row, 0, 1));
    settle();
    missed = 0;
    for (int r = 0; r < sketch.num_rows; r++)
      for (int c = 0; c < CELLS; c++)
        if (!sketch.unique_minimum[r][c])
          missed++;
    if (missed > 0)
      fail($sformatf("bench: %s probe left %0d cells that no estimate shows alone", what, missed));
    else
      note($sformatf("%s: every one of %0d cells seen alone in an estimate", what, sketch.num_rows * CELLS));
  endtask

  // row r takes key bits 9r+8 to 9r as its index, so a key picks a cell in each row alone
  task automatic program_fields();
    for (int r = 0; r < sketch.num_rows; r++)
      for (int w = 0; w < HASH_WORDS; w++) begin
        int position;
        position = 9 * r + w / 3 - 32 * (w % 3);
        write_register(hash_address(r, w), (position >= 0 && position < 32) ? 32'(1) << position : 32'h0);
      end
  endtask

  // cell in row chosen, other_cell in the others, or cell in every row for row -1
  function automatic logic [95:0] field_key(int row, int cell_index, int other_cell);
    logic [95:0] key;
    key = random_key();
    for (int r = 0; r < sketch.num_rows; r++)
      key[9 * r +: 9] = 9'((row < 0 || r == row) ? cell_index : other_cell);
    return key;
  endfunction

  task automatic fill_every_cell();
    program_fields();
    for (int c = 0; c < CELLS; c++)
      update(field_key(-1, c, 0));
    settle();
  endtask

  task automatic test_sweep();
    int sweeps_before;
    watchdog_cycles = 18000;
    startup();
    write_register(ADDR_EPOCH_LEN, HOLD_EPOCH_LEN);
    fill_every_cell();
    align_to_tick(2);
    core_reset_pulse(4);
    wait_running();
    write_register(ADDR_EPOCH_LEN, HOLD_EPOCH_LEN);
    settle();
    probe_every_cell("clear pass");

    fill_every_cell();
    step_epoch(4);
    read_register(ADDR_STATUS);
    settle();
    sweeps_before = sweeps;
    wait_cycles(CELLS + 8);
    read_register(ADDR_STATUS);
    settle();
    if (sweeps - sweeps_before < CELLS)
      fail("bench: fewer than 512 sweeps in the idle pass");
    step_epoch(12);
    probe_every_cell("sweep pass");
  endtask

  task automatic test_registers();
    logic [95:0] flow;
    int estimate;
    watchdog_cycles = 16000;
    startup();

    // reset values, reserved bits and unmapped addresses
    for (int a = 0; a < 256; a++)
      read_register(8'(a));
    write_register(ADDR_ID, 32'hFFFFFFFF);
    write_register(ADDR_STATUS, 32'hFFFFFFFF);
    write_register(ADDR_EPOCH, 32'hFFFFFFFF);
    read_register(ADDR_ID);
    read_register(ADDR_STATUS);
    read_register(ADDR_EPOCH);
    write_register(ADDR_EPOCH_LEN, 32'hFFFFFFFF);
    read_register(ADDR_EPOCH_LEN);
    write_register(ADDR_THRESHOLD, 32'hFFFFFFFF);
    read_register(ADDR_THRESHOLD);
    for (int a = 0; a < 256; a++)
      if (a != ADDR_EPOCH_LEN)
        write_register(8'(a), random32());
    for (int a = 0; a < 256; a++)
      read_register(8'(a));
    for (int a = 0; a < 256; a++)
      if (a != ADDR_EPOCH_LEN)
        write_register(8'(a), 32'hFFFFFFFF);
    for (int a = 0; a < 256; a++)
      read_register(8'(a));
    for (int a = 0; a < 256; a++)
      if (a != ADDR_EPOCH_LEN)
        write_register(8'(a), 32'h0);
    for (int a = 0; a < 256; a++)
      read_register(8'(a));
    settle();

    // matrix writes between packets of the same flows
    for (int r = 0; r < sketch.num_rows; r++)
      for (int w = 0; w < HASH_WORDS; w++)
        write_register(hash_address(r, w), random32());
    for (int i = 0; i < 600; i++) begin
      int pick;
      logic [95:0] key;
      key = {random32() & 32'h3, random32() & 32'h3, random32() & 32'h7};
      pick = random_below(10);
      if (pick < 5)
        update(key);
      else if (pick < 7)
        query(key);
      else if (pick < 9)
        write_register(hash_address(random_below(sketch.num_rows), random_below(HASH_WORDS)), random32());
      else
        read_register(hash_address(random_below(sketch.num_rows), random_below(HASH_WORDS)));
    end
    settle();

    // a threshold write between back-to-back updates of a flow near the threshold
    flow = random_key();
    for (int i = 0; i < 20; i++)
      update(flow);
    settle();
    estimate = 20;
    for (int round = 0; round < 6; round++) begin
      int raise;
      raise = round % 2 == 0;
      write_register(ADDR_THRESHOLD, estimate + 1);
      update(flow);
      update(flow);
      write_register(ADDR_THRESHOLD, raise ? estimate + 4 : estimate + 2);
      read_register(ADDR_THRESHOLD);
      update(flow);
      update(flow);
      query(flow);
      write_register(ADDR_THRESHOLD, raise ? estimate + 2 : estimate + 6);
      update(flow);
      write_register(ADDR_THRESHOLD, estimate + 5);
      query(flow);
      estimate += 5;
      settle();
    end
    for (int i = 0; i < 300; i++) begin
      int pick;
      pick = random_below(6);
      if (pick < 3)
        update(flow);
      else if (pick == 3)
        query(flow);
      else if (pick == 4)
        write_register(ADDR_THRESHOLD, estimate - 3 + random_below(8));
      else
        read_register(ADDR_THRESHOLD);
      if (pick < 3)
        estimate++;
    end
    write_register(ADDR_EPOCH_LEN, 600);
    read_register(ADDR_EPOCH_LEN);
    settle();
    if (flag_flips[0] == 0 || flag_flips[1] == 0)
      fail($sformatf("bench: the heavy flag changed across %0d lowered and %0d raised thresholds",
                     flag_flips[0], flag_flips[1]));
    else
      note($sformatf("registers: the heavy flag changed across %0d lowered and %0d raised thresholds",
                     flag_flips[0], flag_flips[1]));
  endtask

  task automatic traffic(int packets, int cells);
    for (int i = 0; i < packets; i++) begin
      int pick;
      pick = random_below(10);
      if (pick < 6)
        update(96'(random_below(cells)) << 40 | 96'(random_below(4)));
      else if (pick < 8)
        query(96'(random_below(cells)) << 40 | 96'(random_below(4)));
      else if (pick == 8)
        read_register(ADDR_EPOCH);
      else
        read_register(ADDR_STATUS);
    end
  endtask

  // cells 504 to 511 hold counts before a reset, so a clear that is not forwarded shows
  task automatic mark_last_cells();
    program_fields();
    for (int c = CELLS - 8; c < CELLS; c++)
      repeat (3) update(field_key(-1, c, 0));
  endtask

  // update number order after the clear pass takes cell 511 - (r + order) mod 4 in row r,
  // so the first one meets the clears of cells 508 to 511 at distances 1 to 4
  task automatic late_cell_update(int order, output int cells[MAX_ROWS]);
    int target[MAX_ROWS];
    logic [95:0] key;
    for (int r = 0; r < MAX_ROWS; r++)
      target[r] = CELLS - 1 - (r + order) % 4;
    if (!sketch.solve_key(target, 9'h1FF, random_key(), key))
      fail("bench: no key reaches the last cells of the clear pass in every row");
    for (int r = 0; r < sketch.num_rows; r++)
      cells[r] = sketch.index(r, key);
    push(make_packet(UPDATE, key));
  endtask

  // presented from the reset on, so the first one is accepted in the first cycle with
  // ing_ready high
  task automatic after_reset_traffic();
    stimulus.delete();
    traffic(12, 16);
  endtask

  // a short EPOCH_LEN shows how many ticks were counted since the release
  task automatic observe_tick_count(int extra);
    wait_running();
    drain();
    write_register(ADDR_EPOCH_LEN, ticks.count + extra);
    traffic(70, 8);
    write_register(ADDR_EPOCH_LEN, EPOCH_LEN_RESET);
    settle();
  endtask

  task automatic test_core_reset();
    int first_cells[3][MAX_ROWS];
    int missed;
    watchdog_cycles = 14000;
    startup();

    // the first updates after the clear pass meet the last clears, and are read back alone
    for (int round = 0; round < 2; round++) begin
      mark_last_cells();
      traffic(40, 16);
      drain();
      align_to_tick(round);
      core_reset_pulse(4);
      if (marked_before_reset != 8)
        fail("bench: cells 504 to 511 were not all counted before the reset");
      stimulus.delete();
      for (int i = 0; i < 3; i++)
        late_cell_update(i, first_cells[i]);
      wait_running();
      settle();
      program_fields();
      sketch.clear_unique_minimum();
      repeat (8)
        update(field_key(-1, 100, 0));
      for (int i = 0; i < 3; i++)
        for (int r = 0; r < sketch.num_rows; r++)
          query(field_key(r, first_cells[i][r], 100));
      settle();
      missed = 0;
      for (int i = 0; i < 3; i++)
        for (int r = 0; r < sketch.num_rows; r++)
          if (!sketch.unique_minimum[r][first_cells[i][r]])
            missed++;
      if (missed > 0)
        fail($sformatf("bench: %0d cells updated after the clear pass not seen alone", missed));
    end

    // the reset in each cycle of a tick's way into the core clock domain
    for (int phase = 0; phase <= 5; phase++) begin
      traffic(40, 16);
      drain();
      traffic(30, 16);
      align_to_tick(phase % 5);
      core_reset_pulse(4);
      after_reset_traffic();
      if (phase == 5) begin
        // a second reset in the middle of the clear pass
        wait_cycles(200);
        #(RESET_SKEW_PS);
        core_reset_pulse(4);
      end
      observe_tick_count(2 + phase);
    end

    // a long reset loses the ticks that arrive during it
    traffic(30, 16);
    drain();
    align_to_tick(3);
    core_reset_pulse(60);
    after_reset_traffic();
    observe_tick_count(3);

    // in test mode the reset pin acts without its synchronizer
    traffic(30, 16);
    drain();
    set_scan_mode(1'b1);
    align_to_tick(2);
    core_reset_pulse(4);
    after_reset_traffic();
    observe_tick_count(2);
    set_scan_mode(1'b0);
    for (int d = 1; d <= 4; d++)
      if (collision_seen[CLEAR][UPDATE][d] == 0)
        fail($sformatf("bench: no update %0d cycles after the clear of its cell", d));
      else
        note($sformatf("core reset: %0d row updates %0d cycles after the clear of their cell",
                       collision_seen[CLEAR][UPDATE][d], d));
    note($sformatf("core reset: %0d resets", core_resets_seen));
  endtask

  task automatic test_ref_reset();
    watchdog_cycles = 9000;
    startup();
    for (int round = 0; round < 12; round++) begin
      write_register(ADDR_EPOCH_LEN, (round % 3 == 2) ? 3 : 1);
      traffic(30, 16);
      drain();
      traffic(80, 16);
      // rounds alternate the parity of the tick register at the assertion
      repeat (round % 2) @(posedge ref_clk);
      case (round % 6)
        0: align_to_tick(0);
        1: align_to_tick(1);
        2: align_to_tick(2);
        3: align_to_tick(3);
        4: align_to_tick(4);
        default: begin
          align_to_tick(6);
          #(core_period_ps);
        end
      endcase
      set_ref_reset(1'b0);
      #(4 * REF_PERIOD_PS);
      set_ref_reset(1'b1);
      traffic(60, 16);
      settle();
    end
    if (ticks.given_at_assertion == 0 || ticks.lost_at_assertion == 0)
      fail($sformatf("bench: %0d ref resets gave the tick of the third edge and %0d lost it",
                     ticks.given_at_assertion, ticks.lost_at_assertion));
    else
      note($sformatf("ref reset: %0d resets gave the tick of the third edge and %0d lost it",
                     ticks.given_at_assertion, ticks.lost_at_assertion));
  endtask

  task automatic test_both_resets();
    watchdog_cycles = 12000;
    startup();
    for (int round = 0; round < 5; round++) begin
      traffic(40, 16);
      drain();
      traffic(30, 16);
      align_to_tick(round);
      set_core_reset(1'b0);
      set_ref_reset(1'b0);
      fork
        begin
          #(((round % 2 == 0) ? 4 : 40) * core_period_ps);
          set_core_reset(1'b1);
        end
        begin
          #(4 * REF_PERIOD_PS + 1000 * round);
          set_ref_reset(1'b1);
        end
      join
      after_reset_traffic();
      observe_tick_count(3);
    end
  endtask

  // +plant_x drives ing_valid unknown in one idle cycle, which the outputs must show
  task automatic test_first_packets();
    logic [95:0] flow;
    watchdog_cycles = 1200;
    startup();
    flow = random_key();
    update(flow);
    update(flow);
    query(flow);
    write_register(ADDR_THRESHOLD, 2);
    update(flow);
    query(random_key());
    read_register(ADDR_ID);
    read_register(ADDR_EPOCH);
    read_register(ADDR_THRESHOLD);
    idle(2);
    update(flow);
    if ($test$plusargs("plant_x")) begin
      drain();
      plant_unknown = 1'b1;
    end
    settle();
  endtask

  task automatic test_random();
    logic [95:0] pool[64];
    int resets;
    watchdog_cycles = 14000;
    random_state = random_state ^ (64'(seed) * 64'h2545F4914F6CDD1D);
    void'(random32());
    startup();
    foreach (pool[i])
      pool[i] = random_key();
    resets = 0;
    for (int i = 0; i < 9000; i++) begin
      int pick;
      pick = random_below(1000);
      if (pick < 420)
        update(pool[random_below(64)]);
      else if (pick < 500)
        update(random_key());
      else if (pick < 620)
        query(pool[random_below(64)]);
      else if (pick < 660) begin
        int value;
        value = random_below(2) ? 1 + random_below(6) : 380 + random_below(300);
        write_register(ADDR_EPOCH_LEN, 32'(value) | random32() << 16);
      end else if (pick < 700)
        write_register(ADDR_THRESHOLD, 32'(random_below(40)) | random32() << 17);
      else if (pick < 740)
        write_register(hash_address(random_below(7), random_below(32)), random32());
      else if (pick < 760)
        write_register(8'(random32()), random32());
      else if (pick < 860)
        read_register((random_below(2) == 0) ? 8'(random_below(5)) : 8'(random32()));
      else
        idle(1 + random_below(3));
      if (i % 3000 == 1500) begin
        int which;
        resets++;
        drain();
        which = random_below(3);
        #(RESET_SKEW_PS + 4 * random_below(200));
        fork
          if (which != 1) begin
            set_core_reset(1'b0);
            #((4 + random_below(20)) * core_period_ps);
            set_core_reset(1'b1);
          end
          if (which != 0) begin
            #(4 * random_below(100));
            set_ref_reset(1'b0);
            #(4 * REF_PERIOD_PS + 4 * random_below(3000));
            set_ref_reset(1'b1);
          end
        join
        wait_running();
        if (which == 0)
          note($sformatf("random: core reset before packet %0d", i));
        else if (which == 1)
          note($sformatf("random: ref reset before packet %0d", i));
        else
          note($sformatf("random: both resets before packet %0d", i));
      end
    end
    settle();
    if (epoch_len_beside_tick == 0)
      fail("bench: no EPOCH_LEN write executed on an edge that counts a tick");
    else
      note($sformatf("random: %0d EPOCH_LEN writes executed on an edge that counts a tick", epoch_len_beside_tick));
  endtask

  // run

  initial begin
    for (int r = 0; r < MAX_ROWS; r++)
      for (int c = 0; c < CELLS; c++) begin
        last_access_edge[r][c] = -100;
        last_access_kind[r][c] = 0;
      end
    case (test_name)
      "workload": test_workload();
      "collisions": test_collisions();
      "epochs": test_epochs();
      "saturation": test_saturation();
      "sweep": test_sweep();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "ref_reset": test_ref_reset();
      "both_resets": test_both_resets();
      "random": test_random();
      "first_packets": test_first_packets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    settle();
    wait_cycles(12);
    if (trace)
      $display("trace end %0d", core_edges);
    if (results_checked == 0)
      fail("no result checked");
    if (latency_known && results_checked > 0 && latency_min == latency_max)
      $display("FIGURE latency_cycles %0d", latency_min);
    note($sformatf("%s: %0d cycles, %0d results checked, %0d sweeps, %0d packets offered while ing_ready was low, %0d reads inserted",
                   test_name, core_edges, results_checked, sweeps, ready_low_offers, inserted_reads));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
