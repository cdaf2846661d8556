module astern_cms
  import cms_pkg::*;
#(
  parameter int NUM_ROWS = cms_config_pkg::NUM_ROWS
) (
  input  logic                   ing_valid,
  input  logic [KEY_BITS-1:0]    ing_key,
  input  logic [HANDLE_BITS-1:0] ing_handle,
  input  logic [1:0]             ing_type,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   ing_mirror,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   ing_ready,
  output logic                   egr_valid,
  output logic [HANDLE_BITS-1:0] egr_handle,
  output logic [COUNT_BITS-1:0]  egr_estimate,
  output logic                   egr_heavy,
  output logic [DATA_BITS-1:0]   egr_rdata,
  input  logic                   core_clk,
  input  logic                   ref_clk,
  input  logic                   core_rst_n,
  input  logic                   ref_rst_n,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]             scan_out
);

  logic core_reset_n;
  logic ref_reset_n;

  logic clear_done;
  logic s0_valid;
  logic [KEY_BITS-1:0] s0_key;
  logic [HANDLE_BITS-1:0] s0_handle;
  logic [1:0] s0_type;
  logic s0_sketch;

  logic toggle;
  logic [TAG_BITS-1:0] epoch;
  logic [EPOCH_LEN_BITS-1:0] epoch_len;
  logic [1:0] s1_op;
  logic [INDEX_BITS-1:0] sweep_index;

  logic load_threshold;
  logic hash_write;
  logic [2:0] hash_row;
  logic [4:0] hash_word;
  logic [DATA_BITS-1:0] hash_data;
  logic [4:0] hash_read_word;
  logic [NUM_ROWS-1:0][DATA_BITS-1:0] hash_read_data;
  logic [DATA_BITS-1:0] read_data;

  logic [NUM_ROWS-1:0][COUNT_BITS-1:0] sums;
  logic min_load;
  logic min_load_threshold;
  logic [COUNT_BITS-1:0] min_threshold;
  logic [COUNT_BITS-1:0] estimate;
  logic heavy;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  cms_reset_sync u_core_reset (
    .clk(core_clk),
    .reset_n_pin(core_rst_n),
    .scan_mode(scan_mode),
    .reset_n(core_reset_n)
  );

  cms_reset_sync u_ref_reset (
    .clk(ref_clk),
    .reset_n_pin(ref_rst_n),
    .scan_mode(scan_mode),
    .reset_n(ref_reset_n)
  );

  // S0 ingress
  cms_ingress u_ingress (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .ing_valid(ing_valid),
    .ing_key(ing_key),
    .ing_handle(ing_handle),
    .ing_type(ing_type),
    .ing_ready(ing_ready),
    .clear_done(clear_done),
    .valid(s0_valid),
    .key(s0_key),
    .handle(s0_handle),
    .packet_type(s0_type)
  );

  assign s0_sketch = s0_valid & ~s0_type[1];

  // epoch
  cms_tick u_tick (
    .ref_clk(ref_clk),
    .ref_rst_n(ref_reset_n),
    .toggle_q(toggle)
  );

  cms_epoch u_epoch (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .toggle(toggle),
    .epoch_len(epoch_len),
    .epoch(epoch)
  );

  // S1 operation and sweep insertion
  cms_sweep u_sweep (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .packet_sketch(s0_sketch),
    .packet_type(s0_type),
    .op(s1_op),
    .index(sweep_index),
    .clear_done(clear_done)
  );

  // S1 register access
  cms_regs #(
    .NUM_ROWS(NUM_ROWS)
  ) u_regs (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .valid(s0_valid),
    .packet_type(s0_type),
    .address(s0_key[7:0]),
    .write_data(s0_key[63:32]),
    .epoch(epoch),
    .sweep_index(sweep_index),
    .epoch_len(epoch_len),
    .load_threshold(load_threshold),
    .hash_write(hash_write),
    .hash_row(hash_row),
    .hash_word(hash_word),
    .hash_data(hash_data),
    .hash_read_word(hash_read_word),
    .hash_read_data(hash_read_data),
    .read_data(read_data)
  );

  // S1 to S7 rows
  for (genvar r = 0; r < NUM_ROWS; r++) begin : g_row
    logic valid;
    logic [1:0] op;
    logic [TAG_BITS-1:0] row_epoch;
    logic [INDEX_BITS-1:0] index;

    cms_hash #(
      .ROW(r)
    ) u_hash (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .write_enable(hash_write),
      .write_row(hash_row),
      .write_word(hash_word),
      .write_data(hash_data),
      .read_word(hash_read_word),
      .read_data(hash_read_data[r]),
      .load_key(s0_sketch),
      .key(s0_key),
      .op(s1_op),
      .epoch(epoch),
      .sweep_index(sweep_index),
      .valid(valid),
      .row_op(op),
      .row_epoch(row_epoch),
      .index(index)
    );

    cms_row u_row (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .valid(valid),
      .op(op),
      .epoch(row_epoch),
      .index(index),
      .sum(sums[r])
    );
  end

  // S8 and S9 minimum
  cms_min #(
    .NUM_ROWS(NUM_ROWS)
  ) u_min (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .load(min_load),
    .sums(sums),
    .load_threshold(min_load_threshold),
    .threshold(min_threshold),
    .estimate(estimate),
    .heavy(heavy)
  );

  // S1 to S9 result side and egress
  cms_egress u_egress (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .valid(s0_valid),
    .sketch(~s0_type[1]),
    .load_threshold(load_threshold),
    .handle(s0_handle),
    .read_data(read_data),
    .min_load(min_load),
    .min_load_threshold(min_load_threshold),
    .min_threshold(min_threshold),
    .estimate(estimate),
    .heavy(heavy),
    .egr_valid(egr_valid),
    .egr_handle(egr_handle),
    .egr_estimate(egr_estimate),
    .egr_heavy(egr_heavy),
    .egr_rdata(egr_rdata)
  );

endmodule
