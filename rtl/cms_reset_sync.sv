module cms_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic scan_mode,
  output logic reset_n
);

  logic [1:0] sync_q;
  logic [1:0] delay_q;

  always_ff @(posedge clk or negedge reset_n_pin) begin
    if (!reset_n_pin) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // two plain stages so that every register in the domain is reset by one timed edge
  always_ff @(posedge clk) begin
    delay_q <= {delay_q[0], sync_q[1]};
  end

  assign reset_n = scan_mode ? reset_n_pin : delay_q[1];

endmodule
