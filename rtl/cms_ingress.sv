module cms_ingress
  import cms_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ing_valid,
  input  logic [KEY_BITS-1:0]    ing_key,
  input  logic [HANDLE_BITS-1:0] ing_handle,
  input  logic [1:0]             ing_type,
  output logic                   ing_ready,
  input  logic                   clear_done,
  output logic                   valid,
  output logic [KEY_BITS-1:0]    key,
  output logic [HANDLE_BITS-1:0] handle,
  output logic [1:0]             packet_type
);

  logic ready_q;
  logic valid_q;
  logic [KEY_BITS-1:0] key_q;
  logic [HANDLE_BITS-1:0] handle_q;
  logic [1:0] type_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      ready_q <= clear_done;
      valid_q <= ing_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    key_q <= ing_key;
    handle_q <= ing_handle;
    type_q <= ing_type;
  end

  assign ing_ready = ready_q;
  assign valid = valid_q;
  assign key = key_q;
  assign handle = handle_q;
  assign packet_type = type_q;

endmodule
