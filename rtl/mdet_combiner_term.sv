// ============================================================================
// mdet_combiner_term.sv
// Signed product of a value and a PAM-8 level
// ============================================================================

module mdet_combiner_term
  import mdet_pkg::*;
#(
  parameter int MUL_W  = VAL_W + 3,
  parameter int TERM_W = VAL_W + 6
) (
  input  logic [3:0][MUL_W-1:0] multiple,
  input  logic [2:0]            level,
  input  logic                  subtract,
  output logic [TERM_W-1:0]     term,
  output logic                  inverted
);

  // Level index i stands for 2i - 7, so i[2] clear marks a negative level,
  // and |2i - 7| is found at i[1:0], folded for the negative half
  logic [1:0]       magnitude;
  logic [MUL_W-1:0] chosen;

  assign magnitude = level[1:0] ^ {2{~level[2]}};
  assign chosen    = multiple[magnitude];
  assign inverted  = subtract ^ ~level[2];

  // One's complement only, which the caller completes
  assign term = {{(TERM_W-MUL_W){chosen[MUL_W-1]}}, chosen} ^ {TERM_W{inverted}};

endmodule
