module cms_row
  import cms_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  valid,
  input  logic [1:0]            op,
  input  logic [TAG_BITS-1:0]   epoch,
  input  logic [INDEX_BITS-1:0] index,
  output logic [COUNT_BITS-1:0] sum
);

  localparam int BANK_BITS = INDEX_BITS - WORD_ADDRESS_BITS;

  logic [BANKS-1:0] read_enable;
  logic [BANKS-1:0] write_enable;
  logic [CELL_BITS-1:0] read_data [BANKS];
  logic [CELL_BITS-1:0] latest;
  logic [CELL_BITS-1:0] result;
  logic [TAG_BITS-1:0] tag;
  logic [TAG_BITS-1:0] age;
  logic [SEGMENTS-1:0] stale;
  logic [SEGMENT_BITS-1:0] segment;
  logic s5_write;
  logic s6_write;
  logic sum_clk;

  logic s4_valid_q;
  logic [1:0] s4_op_q;
  logic [TAG_BITS-1:0] s4_epoch_q;
  logic [INDEX_BITS-1:0] s4_index_q;

  logic s5_valid_q;
  logic [1:0] s5_op_q;
  logic [TAG_BITS-1:0] s5_epoch_q;
  logic [INDEX_BITS-1:0] s5_index_q;
  logic [CELL_BITS-1:0] read_q;
  logic [3:1] match_q;

  logic s6_valid_q;
  logic [1:0] s6_op_q;
  logic [INDEX_BITS-1:0] s6_index_q;
  logic [CELL_BITS-1:0] result_q;

  logic s7_write_q;
  logic [INDEX_BITS-1:0] s7_index_q;
  logic [CELL_BITS-1:0] history1_q;
  logic [COUNT_BITS-1:0] sum_q;

  logic [CELL_BITS-1:0] history2_q;

  // S4 read address at the bank pins, clears do not read
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign read_enable[b] = valid & op != OP_CLEAR & index[INDEX_BITS-1 -: BANK_BITS] == BANK_BITS'(b);
    assign write_enable[b] = s6_write & s6_index_q[INDEX_BITS-1 -: BANK_BITS] == BANK_BITS'(b);

    cms_bank u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(read_enable[b]),
      .read_address(index[WORD_ADDRESS_BITS-1:0]),
      .read_data(read_data[b]),
      .write_enable(write_enable[b]),
      .write_address(s6_index_q[WORD_ADDRESS_BITS-1:0]),
      .write_data(result_q)
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid_q <= 1'b0;
    end else begin
      s4_valid_q <= valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_op_q <= op;
    s4_epoch_q <= epoch;
    s4_index_q <= index;
  end

  // S5 bank select and match against the three operations ahead
  assign s5_write = s5_valid_q & s5_op_q != OP_QUERY;
  assign s6_write = s6_valid_q & s6_op_q != OP_QUERY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid_q <= 1'b0;
    end else begin
      s5_valid_q <= s4_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s5_op_q <= s4_op_q;
    s5_epoch_q <= s4_epoch_q;
    s5_index_q <= s4_index_q;
    read_q <= read_data[s4_index_q[INDEX_BITS-1 -: BANK_BITS]];
    match_q[1] <= s5_write & s4_index_q == s5_index_q;
    match_q[2] <= s6_write & s4_index_q == s6_index_q;
    match_q[3] <= s7_write_q & s4_index_q == s7_index_q;
  end

  // S6 loop, newest forwarded value first
  always_comb begin
    if (match_q[1]) begin
      latest = result_q;
    end else if (match_q[2]) begin
      latest = history1_q;
    end else if (match_q[3]) begin
      latest = history2_q;
    end else begin
      latest = read_q;
    end
  end

  assign tag = latest[CELL_BITS-1 -: TAG_BITS];
  assign age = s5_epoch_q - tag;

  // segment tag + k is stale for k = 1 to min(age, 4)
  for (genvar s = 0; s < SEGMENTS; s++) begin : g_stale
    localparam logic [1:0] SEGMENT = 2'(s);
    logic [1:0] distance;

    assign distance = SEGMENT - tag[1:0];
    assign stale[s] = age > 4'd3 || (distance != 2'd0 && age >= {2'd0, distance});
  end

  // the increment starts from the forwarded segment, in parallel with the stale decision
  always_comb begin
    result[CELL_BITS-1 -: TAG_BITS] = s5_epoch_q;
    for (int s = 0; s < SEGMENTS; s++) begin
      segment = latest[s * SEGMENT_BITS +: SEGMENT_BITS];
      if (s5_op_q == OP_UPDATE && s5_epoch_q[1:0] == 2'(s)) begin
        if (stale[s]) begin
          result[s * SEGMENT_BITS +: SEGMENT_BITS] = SEGMENT_BITS'(1);
        end else if (&segment) begin
          result[s * SEGMENT_BITS +: SEGMENT_BITS] = segment;
        end else begin
          result[s * SEGMENT_BITS +: SEGMENT_BITS] = segment + 1'b1;
        end
      end else if (s5_op_q == OP_CLEAR || stale[s]) begin
        result[s * SEGMENT_BITS +: SEGMENT_BITS] = '0;
      end else begin
        result[s * SEGMENT_BITS +: SEGMENT_BITS] = segment;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid_q <= 1'b0;
    end else begin
      s6_valid_q <= s5_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s6_op_q <= s5_op_q;
    s6_index_q <= s5_index_q;
    result_q <= result;
  end

  // S7 write from the result register, window sum of updates and queries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_write_q <= 1'b0;
    end else begin
      s7_write_q <= s6_write;
    end
  end

  always_ff @(posedge clk) begin
    s7_index_q <= s6_index_q;
    history1_q <= result_q;
    history2_q <= history1_q;
  end

  cms_clock_gate u_sum_gate (
    .clk(clk),
    .enable(s6_valid_q & ~s6_op_q[1]),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= COUNT_BITS'(result_q[0 +: SEGMENT_BITS])
           + COUNT_BITS'(result_q[SEGMENT_BITS +: SEGMENT_BITS])
           + COUNT_BITS'(result_q[2 * SEGMENT_BITS +: SEGMENT_BITS])
           + COUNT_BITS'(result_q[3 * SEGMENT_BITS +: SEGMENT_BITS]);
  end

  assign sum = sum_q;

endmodule
