// ============================================================================
// mdet_search_product.sv
// Product of a value with a PAM-8 level
// ============================================================================

module mdet_search_product #(
  parameter int WIDTH = 14
) (
  input  logic [3:0][WIDTH-1:0] multiples,
  input  logic [2:0]            level,
  output logic [WIDTH-1:0]      product
);

  logic [1:0]       index;
  logic [WIDTH-1:0] magnitude;

  // Level 2i-7 takes multiple i-4 above the middle and 3-i below it
  assign index     = level[2] ? level[1:0] : ~level[1:0];
  assign magnitude = multiples[index];
  assign product   = level[2] ? magnitude : -magnitude;

endmodule
