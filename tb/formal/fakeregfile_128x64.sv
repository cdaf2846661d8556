module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  // the word that a read returns is left free, and the miter ties the two designs' words together
  logic [63:0] word;

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= word;
    end
  end

endmodule
