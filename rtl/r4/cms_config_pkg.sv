package cms_config_pkg;

  // sketch rows of the four-row derivative, read by the top's NUM_ROWS default
  localparam int NUM_ROWS = 4;

endpackage
