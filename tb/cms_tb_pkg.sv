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
    state = 32'h9E3779B9 * 32'(27 * row + word + 1);
    state = state ^ (state >> 16);
    state = state * 32'h85EBCA6B;
    state = state ^ (state >> 13);
    state = state * 32'hC2B2AE35;
    state = state ^ (state >> 16);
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

  // ticks on their way from ref_clk edges to the core's tick counter
  class cms_ticks;
    // the counter changes on core edge 4 after a ref_clk edge, the tick register is forced
    // to 0 on the third ref_clk edge after the assertion of ref_rst_n, and it toggles again
    // on the fifth after the release
    localparam int TRANSFER_EDGES = 4;
    localparam int REF_ASSERT_EDGES = 3;
    localparam int REF_RELEASE_EDGES = 5;
    localparam int RUN = 0;
    localparam int ASSERTING = 1;
    localparam int HELD = 2;
    localparam int RELEASING = 3;

    bit toggle;
    int ref_state;
    int ref_edges;
    int due[$];
    bit core_held;
    int resume_edge;
    int count;
    int epoch;
    longint absolute;
    int given_at_assertion;
    int lost_at_assertion;

    function new();
      toggle = 1'b0;
      ref_state = RUN;
      ref_edges = 0;
      core_held = 1'b0;
      resume_edge = 0;
      count = 0;
      epoch = 0;
      absolute = 0;
      given_at_assertion = 0;
      lost_at_assertion = 0;
    endfunction

    function void ref_edge(int base);
      case (ref_state)
        RUN: begin
          toggle = !toggle;
          due.push_back(base + TRANSFER_EDGES);
        end
        ASSERTING: begin
          ref_edges++;
          if (ref_edges < REF_ASSERT_EDGES) begin
            toggle = !toggle;
            due.push_back(base + TRANSFER_EDGES);
          end else begin
            if (toggle) begin
              due.push_back(base + TRANSFER_EDGES);
              given_at_assertion++;
            end else
              lost_at_assertion++;
            toggle = 1'b0;
            ref_state = HELD;
          end
        end
        RELEASING: begin
          ref_edges++;
          if (ref_edges >= REF_RELEASE_EDGES) begin
            toggle = !toggle;
            due.push_back(base + TRANSFER_EDGES);
            ref_state = RUN;
          end
        end
        default: ;
      endcase
    endfunction

    function void ref_reset(bit level);
      ref_edges = 0;
      ref_state = level ? RELEASING : ASSERTING;
    endfunction

    function void core_reset_effect();
      core_held = 1'b1;
      resume_edge = -1;
      count = 0;
      epoch = 0;
    endfunction

    // first core edge on which the released logic counts a tick
    function void core_release_at(int edge_index);
      resume_edge = edge_index;
    endfunction

    function void core_running();
      core_held = 1'b0;
    endfunction

    function bit counts_on(int edge_index);
      return !(core_held && (resume_edge < 0 || edge_index < resume_edge));
    endfunction

    function void apply(int edge_index, int epoch_len);
      while (due.size() > 0 && due[0] <= edge_index) begin
        int edge_due;
        edge_due = due.pop_front();
        if (edge_due == edge_index && counts_on(edge_index)) begin
          count++;
          if (count >= ((epoch_len < 1) ? 1 : epoch_len)) begin
            count = 0;
            epoch = (epoch + 1) & 15;
            absolute++;
          end
        end
      end
    endfunction

    function bit tick_due(int edge_index);
      foreach (due[i])
        if (due[i] == edge_index)
          return 1;
      return 0;
    endfunction
  endclass

endpackage
