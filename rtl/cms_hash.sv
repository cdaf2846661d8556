module cms_hash
  import cms_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  write_enable,
  input  logic [2:0]            write_row,
  input  logic [4:0]            write_word,
  input  logic [DATA_BITS-1:0]  write_data,
  input  logic [4:0]            read_word,
  output logic [DATA_BITS-1:0]  read_data,
  input  logic                  load_key,
  input  logic [KEY_BITS-1:0]   key,
  input  logic [1:0]            op,
  input  logic [TAG_BITS-1:0]   epoch,
  input  logic [INDEX_BITS-1:0] sweep_index,
  output logic                  valid,
  output logic [1:0]            row_op,
  output logic [TAG_BITS-1:0]   row_epoch,
  output logic [INDEX_BITS-1:0] index
);

  localparam int GROUP_BITS = 16;
  localparam int GROUPS = KEY_BITS / GROUP_BITS;

  logic [DATA_BITS-1:0] words [HASH_WORDS];
  logic [KEY_BITS-1:0] matrix [INDEX_BITS];
  logic key_clk;
  logic partial_clk;

  logic s1_valid_q;
  logic [1:0] s1_op_q;
  logic [TAG_BITS-1:0] s1_epoch_q;
  logic [INDEX_BITS-1:0] s1_sweep_index_q;
  logic [KEY_BITS-1:0] s1_key_q;

  logic s2_valid_q;
  logic [1:0] s2_op_q;
  logic [TAG_BITS-1:0] s2_epoch_q;
  logic [INDEX_BITS-1:0] s2_sweep_index_q;
  logic [GROUPS-1:0] s2_partial_q [INDEX_BITS];

  logic s3_valid_q;
  logic [1:0] s3_op_q;
  logic [TAG_BITS-1:0] s3_epoch_q;
  logic [INDEX_BITS-1:0] s3_index_q;

  // matrix words
  for (genvar w = 0; w < HASH_WORDS; w++) begin : g_word
    localparam logic [DATA_BITS-1:0] RESET_VALUE = hash_reset(ROW, w);
    logic word_clk;
    logic [DATA_BITS-1:0] word_q;

    cms_clock_gate u_gate (
      .clk(clk),
      .enable(~rst_n | (write_enable & write_row == 3'(ROW) & write_word == 5'(w))),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word_q <= RESET_VALUE;
      end else begin
        word_q <= write_data;
      end
    end

    assign words[w] = word_q;
  end

  for (genvar j = 0; j < INDEX_BITS; j++) begin : g_matrix
    assign matrix[j] = {words[3 * j + 2], words[3 * j + 1], words[3 * j]};
  end

  always_comb begin
    read_data = '0;
    for (int w = 0; w < HASH_WORDS; w++) begin
      if (read_word == 5'(w)) begin
        read_data = words[w];
      end
    end
  end

  // S1 copy of the operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    s1_op_q <= op;
    s1_epoch_q <= epoch;
    s1_sweep_index_q <= sweep_index;
  end

  cms_clock_gate u_key_gate (
    .clk(clk),
    .enable(load_key),
    .scan_en(scan_en),
    .gated_clk(key_clk)
  );

  always_ff @(posedge key_clk) begin
    s1_key_q <= key;
  end

  // S2 AND terms and first XOR levels
  cms_clock_gate u_partial_gate (
    .clk(clk),
    .enable(s1_valid_q & ~s1_op_q[1]),
    .scan_en(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int j = 0; j < INDEX_BITS; j++) begin
      for (int g = 0; g < GROUPS; g++) begin
        s2_partial_q[j][g] <= ^(s1_key_q[g * GROUP_BITS +: GROUP_BITS] & matrix[j][g * GROUP_BITS +: GROUP_BITS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s2_op_q <= s1_op_q;
    s2_epoch_q <= s1_epoch_q;
    s2_sweep_index_q <= s1_sweep_index_q;
  end

  // S3 last XOR levels, sweeps and clears take the sweep index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s3_op_q <= s2_op_q;
    s3_epoch_q <= s2_epoch_q;
    for (int j = 0; j < INDEX_BITS; j++) begin
      s3_index_q[j] <= s2_op_q[1] ? s2_sweep_index_q[j] : ^s2_partial_q[j];
    end
  end

  assign valid = s3_valid_q;
  assign row_op = s3_op_q;
  assign row_epoch = s3_epoch_q;
  assign index = s3_index_q;

endmodule
