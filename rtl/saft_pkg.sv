// Crimson-SAFT shared sizes

package saft_pkg;

  localparam int BINS = 160;
  localparam int SAMPLES = 512;
  localparam int COLUMNS = 32;
  localparam int GROUPS = 32;

  // Cycles from warp start (table address of bin 0 on the macro pins) to the store write of bin 0
  localparam int WARP_LATENCY = 10;

endpackage
