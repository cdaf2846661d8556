module cms_tick (
  input  logic ref_clk,
  input  logic ref_rst_n,
  output logic toggle_q
);

  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      toggle_q <= 1'b0;
    end else begin
      toggle_q <= ~toggle_q;
    end
  end

endmodule
