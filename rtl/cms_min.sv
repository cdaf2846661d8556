module cms_min
  import cms_pkg::*;
#(
  parameter int NUM_ROWS = 5
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 load,
  input  logic [NUM_ROWS-1:0][COUNT_BITS-1:0]  sums,
  input  logic                                 load_threshold,
  input  logic [COUNT_BITS-1:0]                threshold,
  output logic [COUNT_BITS-1:0]                estimate,
  output logic                                 heavy
);

  localparam int PAIRS = (NUM_ROWS + 1) / 2;

  logic level_clk;
  logic threshold_clk;
  logic [COUNT_BITS-1:0] level_q [PAIRS];
  logic [COUNT_BITS-1:0] threshold_q;
  logic [PAIRS-1:0] smallest;

  // S8 first level, an odd last row passes alone
  cms_clock_gate u_level_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(level_clk)
  );

  always_ff @(posedge level_clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (2 * p + 1 < NUM_ROWS && sums[2 * p + 1] < sums[2 * p]) begin
        level_q[p] <= sums[2 * p + 1];
      end else begin
        level_q[p] <= sums[2 * p];
      end
    end
  end

  // S9 last levels, every pair of candidates compared side by side
  // A candidate is the minimum when it is below each earlier one and not above
  // each later one, so exactly one is selected.
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      smallest[p] = 1'b1;
      for (int q = 0; q < PAIRS; q++) begin
        if (q < p && level_q[p] >= level_q[q]) begin
          smallest[p] = 1'b0;
        end
        if (q > p && level_q[p] > level_q[q]) begin
          smallest[p] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    estimate = '0;
    for (int p = 0; p < PAIRS; p++) begin
      estimate = estimate | (level_q[p] & {COUNT_BITS{smallest[p]}});
    end
  end

  // own copy of THRESHOLD, loaded as the write leaves the pipeline so that earlier packets keep the old value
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
      threshold_q <= threshold;
    end
  end

  // the minimum is at or above the threshold exactly when every candidate is
  always_comb begin
    heavy = 1'b1;
    for (int p = 0; p < PAIRS; p++) begin
      if (level_q[p] < threshold_q) begin
        heavy = 1'b0;
      end
    end
  end

endmodule
