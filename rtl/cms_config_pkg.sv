package cms_config_pkg;

  // sketch rows of this configuration, read by the top's NUM_ROWS default
  localparam int NUM_ROWS = 6;

endpackage
