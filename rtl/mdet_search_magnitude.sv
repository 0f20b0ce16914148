// ============================================================================
// mdet_search_magnitude.sv
// Magnitude of a scaled residual, clamped to 255
// ============================================================================

module mdet_search_magnitude #(
  parameter int WIDTH = 13
) (
  input  logic [WIDTH-1:0] scaled,
  output logic [7:0]       magnitude
);

  logic [WIDTH-1:0] absolute;

  assign absolute  = scaled[WIDTH-1] ? -scaled : scaled;
  assign magnitude = (|absolute[WIDTH-1:8]) ? 8'd255 : absolute[7:0];

endmodule
