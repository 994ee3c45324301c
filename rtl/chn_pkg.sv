package chn_pkg;

  // filter shape
  localparam int TAPS = 8;
  localparam int BRANCHES = 32;
  localparam int HISTORY_MACROS = (24 * TAPS + 63) / 64;

  // word widths
  localparam int SAMPLE_WIDTH = 12;
  localparam int COEF_WIDTH = 12;
  localparam int FILTER_WIDTH = 16;
  localparam int BIN_WIDTH = 16;
  localparam int COEF_HALF_WIDTH = 48;
  localparam int CODEWORD_WIDTH = 55;

  // cycles from in_strobe with in_frame to out_valid of bin 0 of the same frame
  localparam int LANE_LATENCY = 154;

endpackage
