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
  input  logic                          context_clk,
  input  logic [RESIDUAL_W-1:0]         load_re,
  input  logic [RESIDUAL_W-1:0]         load_im,
  input  logic [P1_W-1:0]               load_distance,
  input  logic [SYM_W-1:0]              load_symbol,
  input  logic [3:0][MULTIPLE_W-1:0]    a33_multiples,
  input  logic [2:0]                    child_column,
  input  logic [2:0]                    child_level,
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

  // Clocked only when a survivor's first child arrives
  always_ff @(posedge context_clk) begin
    cancelled_re      <= load_re;
    cancelled_im      <= load_im;
    survivor_distance <= load_distance;
    survivor_symbol   <= load_symbol;
  end

  // ==========================================================================
  // Stage 1: residuals and clamped magnitudes
  // ==========================================================================

  // |q(c - a33 L)| with r = c - a33 L and 7 - r formed side by side, so
  // that no negation follows the sum. For r < 0 the magnitude of r >>> 3 is
  // (7 - r) >>> 3. Both sums take the product's sign as a complement and a
  // carry in.
  function automatic logic [7:0] magnitude(input logic [RESIDUAL_W-1:0]      base,
                                           input logic [3:0][MULTIPLE_W-1:0] multiples,
                                           input logic [2:0]                 level);
    logic [RESIDUAL_W-1:0] multiple;
    logic [RESIDUAL_W-1:0] residual;
    logic [RESIDUAL_W-1:0] negated;
    logic [RESIDUAL_W-4:0] scaled;
    multiple = RESIDUAL_W'($signed(multiples[level[2] ? level[1:0] : ~level[1:0]]));
    residual = base + (level[2] ? ~multiple : multiple) + RESIDUAL_W'(level[2]);
    negated  = ~base + (level[2] ? multiple : ~multiple) + RESIDUAL_W'(level[2] ? 8 : 9);
    scaled   = residual[RESIDUAL_W-1] ? negated[RESIDUAL_W-1:3] : residual[RESIDUAL_W-1:3];
    return (|scaled[RESIDUAL_W-4:8]) ? 8'd255 : scaled[7:0];
  endfunction

  logic [7:0] magnitude_re;
  logic [7:0] magnitude_im;

  assign magnitude_re = magnitude(cancelled_re, a33_multiples, child_column);
  assign magnitude_im = magnitude(cancelled_im, a33_multiples, child_level);

  logic [7:0]         magnitude_re_s1;
  logic [7:0]         magnitude_im_s1;
  logic [P1_W-1:0]    distance_s1;
  logic [2*SYM_W-1:0] symbols_s1;

  always_ff @(posedge clk) begin
    magnitude_re_s1 <= magnitude_re;
    magnitude_im_s1 <= magnitude_im;
    distance_s1     <= survivor_distance;
    symbols_s1      <= {survivor_symbol, child_column, child_level};
  end

  // ==========================================================================
  // Stage 2: squares
  // ==========================================================================

  logic [15:0]        square_re_s2;
  logic [15:0]        square_im_s2;
  logic [P1_W-1:0]    distance_s2;
  logic [2*SYM_W-1:0] symbols_s2;

  always_ff @(posedge clk) begin
    square_re_s2 <= 16'(magnitude_re_s1 * magnitude_re_s1);
    square_im_s2 <= 16'(magnitude_im_s1 * magnitude_im_s1);
    distance_s2  <= distance_s1;
    symbols_s2   <= symbols_s1;
  end

  // ==========================================================================
  // Stage 3: P2 = P1 + d(c - a33 s(k2))
  // ==========================================================================

  always_ff @(posedge clk) begin
    distance <= P2_W'(distance_s2) + P2_W'(square_re_s2) + P2_W'(square_im_s2);
    symbols  <= symbols_s2;
  end

endmodule
