package cms_pkg;

  localparam int KEY_BITS = 96;
  localparam int HANDLE_BITS = 16;
  localparam int DATA_BITS = 32;
  localparam int INDEX_BITS = 9;
  localparam int WORD_ADDRESS_BITS = 7;
  localparam int CELL_BITS = 64;
  localparam int TAG_BITS = 4;
  localparam int SEGMENT_BITS = 15;
  localparam int SEGMENTS = 4;
  localparam int COUNT_BITS = 17;
  localparam int EPOCH_LEN_BITS = 16;
  localparam int HASH_WORDS = 27;
  localparam int BANKS = 4;

  // packet type of a register write, the other register type being a read
  localparam logic [1:0] TYPE_WRITE = 2'd2;

  // sketch operations, the same codes as the update and query packet types
  localparam logic [1:0] OP_UPDATE = 2'd0;
  localparam logic [1:0] OP_QUERY = 2'd1;
  localparam logic [1:0] OP_SWEEP = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  // register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_EPOCH = 8'h02;
  localparam logic [7:0] ADDRESS_EPOCH_LEN = 8'h03;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h04;

  localparam logic [23:0] ID_CODE = 24'h434D53;
  localparam logic [EPOCH_LEN_BITS-1:0] EPOCH_LEN_RESET = 16'h0200;
  localparam logic [COUNT_BITS-1:0] THRESHOLD_RESET = 17'h1FFFF;

  // reset value of hash word w of a row
  // The multiplies make the words nonlinear in the word number, so that no
  // linear relation ties the rows' matrices together.
  function automatic logic [31:0] hash_reset(input int row, input int word);
    logic [31:0] state;
    state = 32'h9E3779B9 * 32'(row * HASH_WORDS + word + 1);
    state = state ^ (state >> 16);
    state = state * 32'h85EBCA6B;
    state = state ^ (state >> 13);
    state = state * 32'hC2B2AE35;
    state = state ^ (state >> 16);
    return state;
  endfunction

endpackage
