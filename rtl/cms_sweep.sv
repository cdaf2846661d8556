module cms_sweep
  import cms_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  packet_sketch,
  input  logic [1:0]            packet_type,
  output logic [1:0]            op,
  output logic [INDEX_BITS-1:0] index,
  output logic                  clear_done
);

  logic sweep_clk;
  logic [INDEX_BITS-1:0] index_q;
  logic clearing_q;

  // the slot goes to the sweeper unless it holds an update or query
  assign op = packet_sketch ? packet_type : (clearing_q ? OP_CLEAR : OP_SWEEP);

  cms_clock_gate u_sweep_gate (
    .clk(clk),
    .enable(~packet_sketch | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (!rst_n) begin
      index_q <= '0;
      clearing_q <= 1'b1;
    end else begin
      index_q <= index_q + 1'b1;
      if (&index_q) begin
        clearing_q <= 1'b0;
      end
    end
  end

  assign index = index_q;

  // ingress opens on the edge that issues the last clear
  assign clear_done = ~clearing_q | &index_q;

endmodule
