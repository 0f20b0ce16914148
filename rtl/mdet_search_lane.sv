// ============================================================================
// mdet_search_lane.sv
// Level-2 distance of one child a cycle
// ============================================================================

module mdet_search_lane
  import mdet_pkg::*;
#(
  parameter int MULTIPLE_W = 14,
  parameter int RESIDUAL_W = 16
) (
  input  logic                          clk,
  input  logic                          context_load,
  input  logic [RESIDUAL_W-1:0]         load_re,
  input  logic [RESIDUAL_W-1:0]         load_im,
  input  logic [P1_W-1:0]               load_distance,
  input  logic [SYM_W-1:0]              load_symbol,
  input  logic [3:0][MULTIPLE_W-1:0]    a33_multiples,
  input  logic [2:0]                    child_column,
  input  logic [2:0]                    child_pointer,
  input  logic [3:0]                    child_count,
  output logic [P2_W-1:0]               distance,
  output logic [2*SYM_W-1:0]            symbols
);

  // ==========================================================================
  // Survivor context
  // ==========================================================================

  logic [RESIDUAL_W-1:0] cancelled_re;
  logic [RESIDUAL_W-1:0] cancelled_im;
  logic [P1_W-1:0]       survivor_distance;
  logic [SYM_W-1:0]      survivor_symbol;

  always_ff @(posedge clk) begin
    if (context_load) begin
      cancelled_re      <= load_re;
      cancelled_im      <= load_im;
      survivor_distance <= load_distance;
      survivor_symbol   <= load_symbol;
    end
  end

  // ==========================================================================
  // Stage 1: residuals and clamped magnitudes
  // ==========================================================================

  logic [2:0]            level_q;
  logic [RESIDUAL_W-1:0] residual_re;
  logic [RESIDUAL_W-1:0] residual_im;
  logic [7:0]            magnitude_re;
  logic [7:0]            magnitude_im;

  assign level_q = quadrature_level(child_count, child_pointer);

  mdet_search_residual #(
    .MULTIPLE_WIDTH (MULTIPLE_W),
    .WIDTH          (RESIDUAL_W)
  ) u_residual_re (
    .base      (cancelled_re),
    .multiples (a33_multiples),
    .level     (child_column),
    .residual  (residual_re)
  );

  mdet_search_residual #(
    .MULTIPLE_WIDTH (MULTIPLE_W),
    .WIDTH          (RESIDUAL_W)
  ) u_residual_im (
    .base      (cancelled_im),
    .multiples (a33_multiples),
    .level     (level_q),
    .residual  (residual_im)
  );

  mdet_search_magnitude #(
    .WIDTH (RESIDUAL_W - 3)
  ) u_magnitude_re (
    .scaled    (residual_re[RESIDUAL_W-1:3]),
    .magnitude (magnitude_re)
  );

  mdet_search_magnitude #(
    .WIDTH (RESIDUAL_W - 3)
  ) u_magnitude_im (
    .scaled    (residual_im[RESIDUAL_W-1:3]),
    .magnitude (magnitude_im)
  );

  logic [7:0]         magnitude_re_s1;
  logic [7:0]         magnitude_im_s1;
  logic [P1_W-1:0]    distance_s1;
  logic [2*SYM_W-1:0] symbols_s1;

  always_ff @(posedge clk) begin
    magnitude_re_s1 <= magnitude_re;
    magnitude_im_s1 <= magnitude_im;
    distance_s1     <= survivor_distance;
    symbols_s1      <= {survivor_symbol, child_column, level_q};
  end

  // ==========================================================================
  // Stage 2: P2 = P1 + d(c - a33 s(k2))
  // ==========================================================================

  logic [15:0] square_re;
  logic [15:0] square_im;

  assign square_re = magnitude_re_s1 * magnitude_re_s1;
  assign square_im = magnitude_im_s1 * magnitude_im_s1;

  always_ff @(posedge clk) begin
    distance <= P2_W'(distance_s1) + P2_W'(square_re) + P2_W'(square_im);
    symbols  <= symbols_s1;
  end

endmodule
