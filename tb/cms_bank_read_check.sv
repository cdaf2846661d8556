module cms_bank_read_check
  import cms_pkg::*;
(
  input  logic                  clk,
  input  logic                  valid,
  input  logic [1:0]            op,
  input  logic [INDEX_BITS-1:0] index,
  input  logic [BANKS-1:0]      read_enable
);

  localparam int BANK_BITS = INDEX_BITS - WORD_ADDRESS_BITS;

  logic [BANKS-1:0] expected;
  int unsigned cycles = 0;
  int unsigned wrong = 0;

  // a bank reads only for an operation that reads the sketch, and only the bank that its index selects
  always_comb begin
    expected = '0;
    if (valid && op != OP_CLEAR) begin
      expected[index[INDEX_BITS-1 -: BANK_BITS]] = 1'b1;
    end
  end

  // Only the first mismatch of a row is reported, because a wrong enable tends to repeat in every cycle. Cycles
  // before the row's valid is known are not counted.
  always_ff @(posedge clk) begin
    if (!$isunknown(valid)) begin
      cycles <= cycles + 1;
      if (read_enable !== expected) begin
        wrong <= wrong + 1;
        if (wrong == 0) begin
          $error("bank reads: %m enables banks %b for valid %b, op %0d, index %h, where %b read", read_enable, valid,
            op, index, expected);
        end
      end
    end
  end

  final begin
    $display("bank reads: %m checked %0d cycles, %0d wrong", cycles, wrong);
  end

endmodule

bind cms_row cms_bank_read_check u_bank_read_check (
  .clk(clk),
  .valid(valid),
  .op(op),
  .index(index),
  .read_enable(read_enable)
);
