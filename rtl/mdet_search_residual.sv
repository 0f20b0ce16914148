// ============================================================================
// mdet_search_residual.sv
// Residual after subtracting a value times a PAM-8 level
// ============================================================================

module mdet_search_residual #(
  parameter int MULTIPLE_WIDTH = 14,
  parameter int WIDTH          = 16
) (
  input  logic [WIDTH-1:0]               base,
  input  logic [3:0][MULTIPLE_WIDTH-1:0] multiples,
  input  logic [2:0]                     level,
  output logic [WIDTH-1:0]               residual
);

  logic [1:0]       index;
  logic [WIDTH-1:0] term;

  assign index = level[2] ? level[1:0] : ~level[1:0];
  assign term  = WIDTH'($signed(multiples[index]));

  // The product is negative below the middle level, so the level picks add
  // or subtract
  assign residual = level[2] ? base - term : base + term;

endmodule
