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
  localparam int T_LIST      = 82;
  localparam int T_LLR       = 122;
  localparam int T_OUT       = 125;

  // ==========================================================================
  // Level-2 child order
  // ==========================================================================

  // Children are ordered by F = h(x, i) + h(y, q), 20 bits signed, and
  // each term takes 19
  localparam int CHILD_VALUE_W = 20;
  localparam int LEVEL_TERM_W  = 19;

  // Quadrature level at place `index` of the order of (h(y, q), q), from
  // the count of m in -6..6 with g y > |a33| m. Level q goes ahead of a
  // lower level p exactly when m = p + q - 7 lies below the count.
  function automatic logic [2:0] quadrature_level(input logic [3:0] count,
                                                  input logic [2:0] index);
    int rank;
    quadrature_level = '0;
    for (int q = 0; q < 8; q++) begin
      rank = 0;
      for (int p = 0; p < 8; p++) begin
        if (p < q && !(p + q - 1 < int'(count))) begin
          rank++;
        end else if (p > q && (p + q - 1 < int'(count))) begin
          rank++;
        end
      end
      if (rank == int'(index)) begin
        quadrature_level = 3'(q);
      end
    end
  endfunction

endpackage
