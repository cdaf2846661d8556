package cms_config_pkg;

  // sketch rows of the low-power implementation, read by the top's NUM_ROWS default
  localparam int NUM_ROWS = 6;

  // matrix write data held at zero between matrix writes
  localparam bit GATE_MATRIX_DATA = 1'b1;

endpackage
