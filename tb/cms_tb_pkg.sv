package cms_tb_pkg;

  localparam int CELLS = 512;
  localparam int MAX_ROWS = 6;
  localparam int INDEX_BITS = 9;
  localparam int HASH_WORDS = 27;
  localparam int SEGMENT_MAX = 32767;
  localparam int LATENCY = 9;
  localparam int EPOCH_LEN_RESET = 'h200;
  localparam int THRESHOLD_RESET = 'h1FFFF;
  localparam logic [23:0] ID_PREFIX = 24'h434D53;

  localparam logic [1:0] UPDATE = 2'd0;
  localparam logic [1:0] QUERY = 2'd1;
  localparam logic [1:0] WRITE = 2'd2;
  localparam logic [1:0] READ = 2'd3;
  localparam int SWEEP = 4;
  localparam int CLEAR = 5;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_EPOCH = 8'h02;
  localparam logic [7:0] ADDR_EPOCH_LEN = 8'h03;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h04;

  function automatic logic [7:0] hash_address(int row, int word);
    return 8'(32'h20 + 32'h20 * row + word);
  endfunction

  function automatic logic [31:0] hash_reset_word(int row, int word);
    logic [31:0] state;
    state = 32'h9E3779B9 * (row + 1);
    for (int w = 0; w <= word; w++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
    end
    return state;
  endfunction

  function automatic logic [95:0] register_key(logic [7:0] address, logic [31:0] data, logic [95:0] junk);
    logic [95:0] key;
    key = junk;
    key[7:0] = address;
    key[63:32] = data;
    return key;
  endfunction

  // rows, cells and registers in the order of accepted operations
  class cms_sketch;
    int num_rows;
    logic [63:0] cells[MAX_ROWS][CELLS];
    logic [31:0] words[MAX_ROWS][HASH_WORDS];
    logic [95:0] matrix[MAX_ROWS][INDEX_BITS];
    longint written_at[MAX_ROWS][CELLS];
    int epoch_len;
    int threshold;
    int age_seen[0:20];
    bit unique_minimum[MAX_ROWS][CELLS];

    function new(int rows);
      num_rows = rows;
      reset();
    endfunction

    function void reset();
      for (int r = 0; r < MAX_ROWS; r++) begin
        for (int c = 0; c < CELLS; c++) begin
          cells[r][c] = '0;
          written_at[r][c] = 0;
        end
        for (int w = 0; w < HASH_WORDS; w++)
          words[r][w] = (r < num_rows) ? hash_reset_word(r, w) : '0;
        rebuild(r);
      end
      epoch_len = EPOCH_LEN_RESET;
      threshold = THRESHOLD_RESET;
    endfunction

    function void rebuild(int row);
      for (int j = 0; j < INDEX_BITS; j++)
        matrix[row][j] = {words[row][3 * j + 2], words[row][3 * j + 1], words[row][3 * j]};
    endfunction

    function int index(int row, logic [95:0] key);
      logic [8:0] value;
      for (int j = 0; j < INDEX_BITS; j++)
        value[j] = ^(key & matrix[row][j]);
      return int'(value);
    endfunction

    // absolute_epoch only feeds the age coverage
    function int access(int row, int cell_index, int epoch, int op, longint absolute_epoch);
      logic [63:0] content;
      int tag;
      int age;
      int segment[4];
      int window;
      content = cells[row][cell_index];
      tag = int'(content[63:60]);
      for (int s = 0; s < 4; s++)
        segment[s] = int'(content[15 * s +: 15]);
      age = (epoch - tag) & 15;
      for (int k = 1; k <= ((age < 4) ? age : 4); k++)
        segment[(tag + k) & 3] = 0;
      if (op == UPDATE && segment[epoch & 3] < SEGMENT_MAX)
        segment[epoch & 3] = segment[epoch & 3] + 1;
      if (op == CLEAR)
        for (int s = 0; s < 4; s++)
          segment[s] = 0;
      if (op == UPDATE || op == QUERY) begin
        longint true_age;
        true_age = absolute_epoch - written_at[row][cell_index];
        age_seen[(true_age > 20) ? 20 : int'(true_age)]++;
      end
      window = segment[0] + segment[1] + segment[2] + segment[3];
      if (op != QUERY) begin
        cells[row][cell_index] = {4'(epoch), 15'(segment[3]), 15'(segment[2]), 15'(segment[1]), 15'(segment[0])};
        written_at[row][cell_index] = absolute_epoch;
      end
      return window;
    endfunction

    function int operate(int op, logic [95:0] key, int epoch, longint absolute_epoch);
      int window[MAX_ROWS];
      int row_cell[MAX_ROWS];
      int estimate;
      int lowest;
      int ties;
      estimate = 1 << 30;
      lowest = 0;
      for (int r = 0; r < num_rows; r++) begin
        row_cell[r] = index(r, key);
        window[r] = access(r, row_cell[r], epoch, op, absolute_epoch);
        if (window[r] < estimate) begin
          estimate = window[r];
          lowest = r;
        end
      end
      ties = 0;
      for (int r = 0; r < num_rows; r++)
        if (window[r] == estimate)
          ties++;
      if (op == QUERY && ties == 1)
        unique_minimum[lowest][row_cell[lowest]] = 1'b1;
      return estimate;
    endfunction

    // window of a cell as a query in this epoch would see it
    function int peek(int row, int cell_index, int epoch);
      logic [63:0] saved;
      int window;
      int seen[0:20];
      saved = cells[row][cell_index];
      seen = age_seen;
      window = access(row, cell_index, epoch, QUERY, written_at[row][cell_index]);
      age_seen = seen;
      cells[row][cell_index] = saved;
      return window;
    endfunction

    function void clear_unique_minimum();
      for (int r = 0; r < MAX_ROWS; r++)
        for (int c = 0; c < CELLS; c++)
          unique_minimum[r][c] = 1'b0;
    endfunction

    function void sweep(int cell_index, int epoch, longint absolute_epoch);
      for (int r = 0; r < num_rows; r++)
        void'(access(r, cell_index, epoch, SWEEP, absolute_epoch));
    endfunction

    function logic [31:0] read(logic [7:0] address, int epoch, int sweep_index);
      int row;
      int word;
      case (address)
        ADDR_ID: return {ID_PREFIX, 8'(num_rows)};
        ADDR_STATUS: return {7'd0, 9'(sweep_index), 16'd0};
        ADDR_EPOCH: return 32'(epoch & 15);
        ADDR_EPOCH_LEN: return 32'(epoch_len);
        ADDR_THRESHOLD: return 32'(threshold);
        default: ;
      endcase
      if (address < 8'h20)
        return '0;
      row = (int'(address) - 32) / 32;
      word = (int'(address) - 32) % 32;
      if (row < num_rows && word < HASH_WORDS)
        return words[row][word];
      return '0;
    endfunction

    function void write(logic [7:0] address, logic [31:0] data);
      int row;
      int word;
      case (address)
        ADDR_EPOCH_LEN: epoch_len = int'(data[15:0]);
        ADDR_THRESHOLD: threshold = int'(data[16:0]);
        default: begin
          if (address >= 8'h20) begin
            row = (int'(address) - 32) / 32;
            word = (int'(address) - 32) % 32;
            if (row < num_rows && word < HASH_WORDS) begin
              words[row][word] = data;
              rebuild(row);
            end
          end
        end
      endcase
    endfunction

    // key whose index bits under care are those of target[r] in every row, with the free
    // key bits taken from seed
    function bit solve_key(int target[MAX_ROWS], logic [8:0] care, logic [95:0] seed, output logic [95:0] key);
      logic [96:0] equation[$];
      int pivot_column[$];
      int rank;
      logic [95:0] pivots;
      for (int r = 0; r < num_rows; r++)
        for (int j = 0; j < INDEX_BITS; j++)
          if (care[j])
            equation.push_back({1'(target[r] >> j), matrix[r][j]});
      rank = 0;
      for (int column = 0; column < 96 && rank < equation.size(); column++) begin
        int found;
        found = -1;
        for (int i = rank; i < equation.size(); i++)
          if (equation[i][column] && found < 0)
            found = i;
        if (found >= 0) begin
          logic [96:0] swap;
          swap = equation[rank];
          equation[rank] = equation[found];
          equation[found] = swap;
          for (int i = 0; i < equation.size(); i++)
            if (i != rank && equation[i][column])
              equation[i] = equation[i] ^ equation[rank];
          pivot_column.push_back(column);
          rank++;
        end
      end
      for (int i = rank; i < equation.size(); i++)
        if (equation[i][96])
          return 0;
      pivots = '0;
      foreach (pivot_column[i])
        pivots[pivot_column[i]] = 1'b1;
      key = seed & ~pivots;
      for (int i = 0; i < rank; i++)
        key[pivot_column[i]] = equation[i][96] ^ (^(equation[i][95:0] & key & ~pivots));
      return 1;
    endfunction
  endclass

  // tick timing under each choice of the reset latencies that the specification leaves
  // open, where a choice is dropped when an EPOCH read disagrees with it
  class cms_timelines;
    localparam int ASSERT_CHOICES = 2;
    localparam int RELEASE_CHOICES = 6;
    localparam int COUNT = ASSERT_CHOICES * RELEASE_CHOICES * RELEASE_CHOICES;
    localparam int RUN = 0;
    localparam int ASSERTING = 1;
    localparam int HELD = 2;
    localparam int RELEASING = 3;

    int ref_assert[COUNT];
    int ref_release[COUNT];
    int core_release[COUNT];
    bit alive[COUNT];
    bit toggle[COUNT];
    int ref_state[COUNT];
    int ref_edges[COUNT];
    int resume_edge[COUNT];
    int count[COUNT];
    int epoch[COUNT];
    longint absolute[COUNT];
    // an array of queues mixed up its entries in Verilator 5.046, so each choice keeps
    // its ticks on the way to the counter in a small ring
    localparam int RING = 8;
    int pending[COUNT][RING];
    int pending_head[COUNT];
    int pending_size[COUNT];
    bit core_held;

    function new();
      int h;
      h = 0;
      for (int a = 0; a < ASSERT_CHOICES; a++)
        for (int r = 1; r <= RELEASE_CHOICES; r++)
          for (int c = 1; c <= RELEASE_CHOICES; c++) begin
            ref_assert[h] = a;
            ref_release[h] = r;
            core_release[h] = c;
            alive[h] = 1'b1;
            toggle[h] = 1'b0;
            ref_state[h] = RUN;
            resume_edge[h] = 0;
            count[h] = 0;
            epoch[h] = 0;
            absolute[h] = 0;
            pending_head[h] = 0;
            pending_size[h] = 0;
            h++;
          end
      core_held = 1'b0;
    endfunction

    function void push_tick(int h, int edge_index);
      pending[h][(pending_head[h] + pending_size[h]) % RING] = edge_index;
      pending_size[h]++;
    endfunction

    function int pending_at(int h, int i);
      return pending[h][(pending_head[h] + i) % RING];
    endfunction

    function void ref_edge(int base);
      for (int h = 0; h < COUNT; h++) begin
        case (ref_state[h])
          RUN: begin
            toggle[h] = !toggle[h];
            push_tick(h, base + 4);
          end
          ASSERTING: begin
            ref_edges[h]++;
            if (ref_edges[h] >= ref_assert[h]) begin
              if (toggle[h])
                push_tick(h, base + 4);
              toggle[h] = 1'b0;
              ref_state[h] = HELD;
            end else begin
              toggle[h] = !toggle[h];
              push_tick(h, base + 4);
            end
          end
          RELEASING: begin
            ref_edges[h]++;
            if (ref_edges[h] >= ref_release[h]) begin
              ref_state[h] = RUN;
              toggle[h] = !toggle[h];
              push_tick(h, base + 4);
            end
          end
          default: ;
        endcase
      end
    endfunction

    function void ref_reset(bit level, int base);
      for (int h = 0; h < COUNT; h++) begin
        ref_edges[h] = 0;
        if (level)
          ref_state[h] = RELEASING;
        else if (ref_assert[h] == 0) begin
          if (toggle[h])
            push_tick(h, base + 4);
          toggle[h] = 1'b0;
          ref_state[h] = HELD;
        end else
          ref_state[h] = ASSERTING;
      end
    endfunction

    function void core_reset_effect();
      core_held = 1'b1;
      for (int h = 0; h < COUNT; h++) begin
        count[h] = 0;
        epoch[h] = 0;
        resume_edge[h] = -1;
      end
    endfunction

    function void core_release_at(int base);
      for (int h = 0; h < COUNT; h++)
        resume_edge[h] = base + core_release[h];
    endfunction

    function void core_running();
      core_held = 1'b0;
    endfunction

    function void apply(int edge_index, int epoch_len);
      for (int h = 0; h < COUNT; h++) begin
        while (pending_size[h] > 0 && pending_at(h, 0) <= edge_index) begin
          int due;
          due = pending_at(h, 0);
          pending_head[h] = (pending_head[h] + 1) % RING;
          pending_size[h]--;
          if (due == edge_index && alive[h]
              && !(core_held && (resume_edge[h] < 0 || edge_index < resume_edge[h]))) begin
            count[h]++;
            if (count[h] >= ((epoch_len < 1) ? 1 : epoch_len)) begin
              count[h] = 0;
              epoch[h] = (epoch[h] + 1) & 15;
              absolute[h]++;
            end
          end
        end
      end
    endfunction

    // epoch that a packet accepted on the next edge would use, if every live choice agrees
    function bit epoch_next(int edge_index, int epoch_len, output int value);
      bit first;
      first = 1'b1;
      value = 0;
      for (int h = 0; h < COUNT; h++) begin
        if (alive[h]) begin
          int e;
          int c;
          e = epoch[h];
          c = count[h];
          for (int i = 0; i < pending_size[h]; i++)
            if (pending_at(h, i) == edge_index
                && !(core_held && (resume_edge[h] < 0 || edge_index < resume_edge[h]))) begin
              c++;
              if (c >= ((epoch_len < 1) ? 1 : epoch_len)) begin
                c = 0;
                e = (e + 1) & 15;
              end
            end
          if (first)
            value = e;
          else if (e != value)
            return 0;
          first = 1'b0;
        end
      end
      return 1;
    endfunction

    function bit agreed(output int value, output longint absolute_value);
      bit first;
      first = 1'b1;
      value = 0;
      absolute_value = 0;
      for (int h = 0; h < COUNT; h++) begin
        if (alive[h]) begin
          if (first) begin
            value = epoch[h];
            absolute_value = absolute[h];
          end else if (epoch[h] != value)
            return 0;
          first = 1'b0;
        end
      end
      return 1;
    endfunction

    function bit tick_due(int edge_index);
      for (int h = 0; h < COUNT; h++)
        if (alive[h])
          for (int i = 0; i < pending_size[h]; i++)
            if (pending_at(h, i) == edge_index)
              return 1;
      return 0;
    endfunction

    function int max_count();
      int value;
      value = 0;
      for (int h = 0; h < COUNT; h++)
        if (alive[h] && count[h] > value)
          value = count[h];
      return value;
    endfunction

    function int live();
      int value;
      value = 0;
      for (int h = 0; h < COUNT; h++)
        value += alive[h];
      return value;
    endfunction

    // keep the choices whose epoch matches an EPOCH read, returns 0 when none is left
    function bit keep(int predicted[COUNT], int observed);
      int left;
      left = 0;
      for (int h = 0; h < COUNT; h++)
        if (alive[h] && predicted[h] == observed)
          left++;
      if (left == 0)
        return 0;
      for (int h = 0; h < COUNT; h++)
        if (predicted[h] != observed)
          alive[h] = 1'b0;
      return 1;
    endfunction

    function string describe();
      string text;
      if (live() == COUNT)
        return " any";
      text = "";
      for (int h = 0; h < COUNT; h++)
        if (alive[h])
          text = {text, $sformatf(" %0d/%0d/%0d", ref_assert[h], ref_release[h], core_release[h])};
      return text;
    endfunction
  endclass

endpackage
