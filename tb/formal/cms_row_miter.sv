module cms_row_miter
  import cms_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  valid,
  input  logic [1:0]            op,
  input  logic [TAG_BITS-1:0]   epoch,
  input  logic [INDEX_BITS-1:0] index
);

  logic [COUNT_BITS-1:0] reference_sum;
  logic [COUNT_BITS-1:0] mutated_sum;
  logic first_cycle = 1'b1;

  // functional mode, scan_en low
  cms_row u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .valid(valid),
    .op(op),
    .epoch(epoch),
    .index(index),
    .sum(reference_sum)
  );

  cms_row_mutated #(
    .ROW(2)
  ) u_mutated (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .valid(valid),
    .op(op),
    .epoch(epoch),
    .index(index),
    .sum(mutated_sum)
  );

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // common start state
  always_comb begin
    if (first_cycle) begin
      assume (u_reference.s4_valid_q == u_mutated.s4_valid_q);
      assume (u_reference.s4_op_q == u_mutated.s4_op_q);
      assume (u_reference.s4_epoch_q == u_mutated.s4_epoch_q);
      assume (u_reference.s4_index_q == u_mutated.s4_index_q);
      assume (u_reference.s5_valid_q == u_mutated.s5_valid_q);
      assume (u_reference.s5_op_q == u_mutated.s5_op_q);
      assume (u_reference.s5_epoch_q == u_mutated.s5_epoch_q);
      assume (u_reference.s5_index_q == u_mutated.s5_index_q);
      assume (u_reference.read_q == u_mutated.read_q);
      assume (u_reference.match_q == u_mutated.match_q);
      assume (u_reference.s6_valid_q == u_mutated.s6_valid_q);
      assume (u_reference.s6_op_q == u_mutated.s6_op_q);
      assume (u_reference.s6_index_q == u_mutated.s6_index_q);
      assume (u_reference.result_q == u_mutated.result_q);
      assume (u_reference.s7_write_q == u_mutated.s7_write_q);
      assume (u_reference.s7_index_q == u_mutated.s7_index_q);
      assume (u_reference.history1_q == u_mutated.history1_q);
      assume (u_reference.history2_q == u_mutated.history2_q);
      assume (u_reference.sum_q == u_mutated.sum_q);
    end
  end

  always_comb begin
    assert (reference_sum == mutated_sum);
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic same_read;

    assign same_read = u_reference.g_bank[b].u_bank.read_enable & u_mutated.g_bank[b].u_bank.read_enable
      & u_reference.g_bank[b].u_bank.read_address == u_mutated.g_bank[b].u_bank.read_address
      & !(u_reference.g_bank[b].u_bank.write_enable
          & u_reference.g_bank[b].u_bank.write_address == u_reference.g_bank[b].u_bank.read_address)
      & !(u_mutated.g_bank[b].u_bank.write_enable
          & u_mutated.g_bank[b].u_bank.write_address == u_mutated.g_bank[b].u_bank.read_address);

    // Both designs hold the same words as long as their writes agree, which the assertions below check, so a
    // read of one address by both in one cycle returns one word. A read of the word being written is left free.
    always_comb begin
      if (same_read) begin
        assume (u_reference.g_bank[b].u_bank.u_macro.word == u_mutated.g_bank[b].u_bank.u_macro.word);
      end
    end

    always_comb begin
      if (first_cycle) begin
        assume (u_reference.g_bank[b].u_bank.read_data == u_mutated.g_bank[b].u_bank.read_data);
      end
    end

    always_comb begin
      assert (u_reference.g_bank[b].u_bank.write_enable == u_mutated.g_bank[b].u_bank.write_enable);
      if (u_reference.g_bank[b].u_bank.write_enable) begin
        assert (u_reference.g_bank[b].u_bank.write_address == u_mutated.g_bank[b].u_bank.write_address);
        assert (u_reference.g_bank[b].u_bank.write_data == u_mutated.g_bank[b].u_bank.write_data);
      end
    end
  end

endmodule
