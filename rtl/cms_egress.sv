module cms_egress
  import cms_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   valid,
  input  logic                   sketch,
  input  logic                   load_threshold,
  input  logic [HANDLE_BITS-1:0] handle,
  input  logic [DATA_BITS-1:0]   read_data,
  output logic                   min_load,
  output logic                   min_load_threshold,
  output logic [COUNT_BITS-1:0]  min_threshold,
  input  logic [COUNT_BITS-1:0]  estimate,
  input  logic                   heavy,
  output logic                   egr_valid,
  output logic [HANDLE_BITS-1:0] egr_handle,
  output logic [COUNT_BITS-1:0]  egr_estimate,
  output logic                   egr_heavy,
  output logic [DATA_BITS-1:0]   egr_rdata
);

  localparam int LAST = 8;

  logic [LAST:1] valid_q;
  logic [LAST:1] sketch_q;
  logic [LAST:1] threshold_write_q;
  logic [HANDLE_BITS-1:0] handle_stage [0:LAST];
  logic [DATA_BITS-1:0] data_stage [1:LAST];
  logic [LAST-1:0] handle_enable;
  logic [LAST-1:1] data_enable;

  logic egr_valid_q;
  logic [HANDLE_BITS-1:0] egr_handle_q;
  logic [COUNT_BITS-1:0] egr_estimate_q;
  logic egr_heavy_q;
  logic [DATA_BITS-1:0] egr_rdata_q;

  // S1 to S8 result side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LAST-1:1], valid};
    end
  end

  always_ff @(posedge clk) begin
    sketch_q <= {sketch_q[LAST-1:1], sketch};
    threshold_write_q <= {threshold_write_q[LAST-1:1], load_threshold};
  end

  assign handle_stage[0] = handle;
  assign data_stage[1] = read_data;
  assign handle_enable = {valid_q[LAST-1:1], valid};
  assign data_enable = valid_q[LAST-1:1] & ~sketch_q[LAST-1:1];

  for (genvar k = 1; k <= LAST; k++) begin : g_stage
    logic handle_clk;
    logic [HANDLE_BITS-1:0] handle_q;

    cms_clock_gate u_handle_gate (
      .clk(clk),
      .enable(handle_enable[k - 1]),
      .scan_en(scan_en),
      .gated_clk(handle_clk)
    );

    always_ff @(posedge handle_clk) begin
      handle_q <= handle_stage[k - 1];
    end

    assign handle_stage[k] = handle_q;

    if (k >= 2) begin : g_data
      logic data_clk;
      logic [DATA_BITS-1:0] data_q;

      cms_clock_gate u_data_gate (
        .clk(clk),
        .enable(data_enable[k - 1]),
        .scan_en(scan_en),
        .gated_clk(data_clk)
      );

      always_ff @(posedge data_clk) begin
        data_q <= data_stage[k - 1];
      end

      assign data_stage[k] = data_q;
    end
  end

  assign min_load = valid_q[LAST-1] & sketch_q[LAST-1];
  assign min_load_threshold = valid_q[LAST] & threshold_write_q[LAST];
  assign min_threshold = data_stage[LAST][COUNT_BITS-1:0];

  // S9 egress register, fields are zero without a result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid_q <= 1'b0;
      egr_handle_q <= '0;
      egr_estimate_q <= '0;
      egr_heavy_q <= 1'b0;
      egr_rdata_q <= '0;
    end else begin
      egr_valid_q <= valid_q[LAST];
      egr_handle_q <= valid_q[LAST] ? handle_stage[LAST] : '0;
      egr_estimate_q <= valid_q[LAST] & sketch_q[LAST] ? estimate : '0;
      egr_heavy_q <= valid_q[LAST] & sketch_q[LAST] & heavy;
      egr_rdata_q <= valid_q[LAST] & ~sketch_q[LAST] ? data_stage[LAST] : '0;
    end
  end

  assign egr_valid = egr_valid_q;
  assign egr_handle = egr_handle_q;
  assign egr_estimate = egr_estimate_q;
  assign egr_heavy = egr_heavy_q;
  assign egr_rdata = egr_rdata_q;

endmodule
