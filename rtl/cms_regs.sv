module cms_regs
  import cms_pkg::*;
#(
  parameter int NUM_ROWS = 5,
  parameter bit GATE_MATRIX_DATA = cms_config_pkg::GATE_MATRIX_DATA
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                valid,
  input  logic [1:0]                          packet_type,
  input  logic [7:0]                          address,
  input  logic [DATA_BITS-1:0]                write_data,
  input  logic [TAG_BITS-1:0]                 epoch,
  input  logic [INDEX_BITS-1:0]               sweep_index,
  output logic [EPOCH_LEN_BITS-1:0]           epoch_len,
  output logic                                load_threshold,
  output logic                                hash_write,
  output logic [2:0]                          hash_row,
  output logic [4:0]                          hash_word,
  output logic [DATA_BITS-1:0]                hash_data,
  output logic [4:0]                          hash_read_word,
  input  logic [NUM_ROWS-1:0][DATA_BITS-1:0]  hash_read_data,
  output logic [DATA_BITS-1:0]                read_data
);

  logic register_packet;
  logic write_packet;
  logic hash_hit;
  logic [DATA_BITS-1:0] local_data;
  logic epoch_len_clk;
  logic threshold_clk;
  logic snapshot_clk;
  logic [EPOCH_LEN_BITS-1:0] epoch_len_q;
  logic [COUNT_BITS-1:0] threshold_q;
  logic [DATA_BITS-1:0] snapshot_q;
  logic hash_read_q;
  logic [2:0] hash_row_q;
  logic [4:0] hash_word_q;

  // decode
  assign register_packet = valid & packet_type[1];
  assign write_packet = register_packet & (packet_type == TYPE_WRITE);
  assign hash_hit = address[7:5] != 3'd0 && address[7:5] <= 3'(NUM_ROWS) && address[4:0] < 5'(HASH_WORDS);

  // hash broadcast write port
  assign hash_write = write_packet & hash_hit;
  assign hash_row = address[7:5] - 3'd1;
  assign hash_word = address[4:0];

  // The matrix words' D pins follow the write data, which is also the key of every packet, so the low-power
  // configuration holds their branch at zero except on a matrix write. The hash keys and the other registers
  // keep the ungated data.
  if (GATE_MATRIX_DATA) begin : g_matrix_data_gated
    assign hash_data = write_data & {DATA_BITS{hash_write}};
  end else begin : g_matrix_data
    assign hash_data = write_data;
  end

  // configuration words
  cms_clock_gate u_epoch_len_gate (
    .clk(clk),
    .enable(~rst_n | (write_packet & address == ADDRESS_EPOCH_LEN)),
    .scan_en(scan_en),
    .gated_clk(epoch_len_clk)
  );

  always_ff @(posedge epoch_len_clk) begin
    if (!rst_n) begin
      epoch_len_q <= EPOCH_LEN_RESET;
    end else begin
      epoch_len_q <= write_data[EPOCH_LEN_BITS-1:0];
    end
  end

  assign load_threshold = write_packet & address == ADDRESS_THRESHOLD;

  cms_clock_gate u_threshold_gate (
    .clk(clk),
    .enable(~rst_n | load_threshold),
    .scan_en(scan_en),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!rst_n) begin
      threshold_q <= THRESHOLD_RESET;
    end else begin
      threshold_q <= write_data[COUNT_BITS-1:0];
    end
  end

  assign epoch_len = epoch_len_q;

  // local read
  always_comb begin
    case (address)
      ADDRESS_ID: local_data = {ID_CODE, 8'(NUM_ROWS)};
      ADDRESS_STATUS: local_data = {7'd0, sweep_index, 16'd0};
      ADDRESS_EPOCH: local_data = {28'd0, epoch};
      ADDRESS_EPOCH_LEN: local_data = {16'd0, epoch_len_q};
      ADDRESS_THRESHOLD: local_data = {15'd0, threshold_q};
      default: local_data = '0;
    endcase
  end

  // snapshot of the read value, or the write data of a write
  cms_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(register_packet),
    .scan_en(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= write_packet ? write_data : local_data;
    hash_read_q <= ~write_packet & hash_hit;
    hash_row_q <= hash_row;
    hash_word_q <= hash_word;
  end

  assign hash_read_word = hash_word_q;

  // the hash words are read one cycle late, which is safe because only a write packet can change them
  always_comb begin
    read_data = snapshot_q;
    for (int r = 0; r < NUM_ROWS; r++) begin
      if (hash_read_q && hash_row_q == 3'(r)) begin
        read_data = hash_read_data[r];
      end
    end
  end

endmodule
