package mds_pkg;

  localparam int TAPS = 6;

  // cycles from the input register to the registered detector results
  localparam int DETECT_LATENCY = 9;

endpackage
