module cms_epoch
  import cms_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      toggle,
  input  logic [EPOCH_LEN_BITS-1:0] epoch_len,
  output logic [TAG_BITS-1:0]       epoch
);

  logic toggle_sync;
  logic toggle_prev_q;
  logic tick;
  logic advance;
  logic count_clk;
  logic [EPOCH_LEN_BITS-1:0] count_q;
  logic [TAG_BITS-1:0] epoch_q;

  cms_sync #(
    .STAGES(3)
  ) u_tick_sync (
    .clk(clk),
    .d(toggle),
    .q(toggle_sync)
  );

  // loaded in reset as well, so that a reset never produces a tick
  always_ff @(posedge clk) begin
    toggle_prev_q <= toggle_sync;
  end

  assign tick = toggle_sync ^ toggle_prev_q;

  // an EPOCH_LEN of zero advances on every tick, like one
  assign advance = {1'b0, count_q} + 1'b1 >= {1'b0, epoch_len};

  cms_clock_gate u_count_gate (
    .clk(clk),
    .enable(tick | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count_q <= '0;
      epoch_q <= '0;
    end else if (advance) begin
      count_q <= '0;
      epoch_q <= epoch_q + 1'b1;
    end else begin
      count_q <= count_q + 1'b1;
    end
  end

  assign epoch = epoch_q;

endmodule
