// ============================================================================
// mdet_pkg.sv
// Fermoy-MDET sizes, widths and schedule
// ============================================================================

package mdet_pkg;

  // Survivor count
  localparam int M = 8;

  // Widths
  localparam int VAL_W   = 11;
  localparam int SYM_W   = 6;
  localparam int P1_W    = 17;
  localparam int P2_W    = 18;
  localparam int DIST_W  = 19;
  localparam int LLR_W   = 5;
  localparam int NUM_LLR = 24;
  localparam int REC_W   = 576;
  localparam int WORD_W  = 64;
  localparam int WORDS   = 9;
  localparam int ADDR_W  = 7;

  // Schedule, in cycles after cycle 0 (read address captured at the macros)
  localparam int SLOT        = 32;
  localparam int T_START     = 3;
  localparam int T_LIST      = 78;
  localparam int T_LLR       = 118;
  localparam int T_OUT       = 121;

endpackage
