// ============================================================================
// mdet_llr_minimum.sv
// Running minimum of one bit position and value
// ============================================================================

module mdet_llr_minimum
  import mdet_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Select stage
  input  logic              first,
  input  logic              any,
  input  logic              take_lane1,
  input  logic [DIST_W-1:0] distance_lane0,
  input  logic [DIST_W-1:0] distance_lane1,

  output logic [DIST_W-1:0] minimum
);

  // All ones lies above every complete distance and marks an empty set
  localparam logic [DIST_W-1:0] EMPTY = '1;

  logic [DIST_W-1:0] candidate;
  logic              update;
  logic              minimum_clk;

  assign candidate = take_lane1 ? distance_lane1 : distance_lane0;
  assign update    = first | (any & (candidate < minimum));

  clock_gate u_gate (
    .clk         (clk),
    .enable      (update | rst),
    .test_enable (scan_en),
    .gated_clk   (minimum_clk)
  );

  // A value with no candidate in the first pair restarts empty
  always_ff @(posedge minimum_clk) begin
    if (rst | ~any) begin
      minimum <= EMPTY;
    end else begin
      minimum <= candidate;
    end
  end

endmodule
