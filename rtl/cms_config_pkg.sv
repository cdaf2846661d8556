package cms_config_pkg;

  // sketch rows of this configuration, read by the top's NUM_ROWS default
  localparam int NUM_ROWS = 6;

  // matrix write data held at zero between matrix writes, set only in the low-power configuration
  localparam bit GATE_MATRIX_DATA = 1'b0;

endpackage
