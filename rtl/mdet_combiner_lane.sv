// ============================================================================
// mdet_combiner_lane.sv
// Complete distance of one pair, three stages
// ============================================================================

module mdet_combiner_lane
  import mdet_pkg::*;
#(
  parameter int PA_W  = VAL_W + 6,
  parameter int NB2_W = VAL_W + 3,
  parameter int NB1_W = VAL_W + 5
) (
  input  logic                 clk,

  // Partial sums, in the read cycle
  input  logic [PA_W-1:0]      pa2_re,
  input  logic [PA_W-1:0]      pa2_im,
  input  logic [PA_W-1:0]      pa1_re,
  input  logic [PA_W-1:0]      pa1_im,
  input  logic [NB2_W-1:0]     nb2_re,
  input  logic [NB2_W-1:0]     nb2_im,
  input  logic [NB1_W-1:0]     nb1_re,
  input  logic [NB1_W-1:0]     nb1_im,

  // Level-2 distance, two cycles after the read
  input  logic [P2_W-1:0]      p2,

  output logic [DIST_W-1:0]    distance
);

  localparam int SCALED_W = PA_W - 3;
  localparam int Q_W      = 8;
  localparam int SQ_W     = 2 * Q_W;

  // ==========================================================================
  // Residual codes
  // ==========================================================================

  // q = clamp(e >>> 3, -255, 255) is kept as {negative, w} with
  // w = |q| - negative, so that no increment comes ahead of the square.
  function automatic logic [Q_W:0] residual_code(input logic [SCALED_W-1:0] scaled);
    logic                  negative;
    logic [SCALED_W-2:0]   folded;
    logic                  saturated;
    logic [Q_W-1:0]        magnitude;
    negative  = scaled[SCALED_W-1];
    folded    = scaled[SCALED_W-2:0] ^ {(SCALED_W-1){negative}};
    saturated = (|folded[SCALED_W-2:Q_W]) | (negative & (&folded[Q_W-1:0]));
    magnitude = saturated ? {{(Q_W-1){1'b1}}, ~negative} : folded[Q_W-1:0];
    return {negative, magnitude};
  endfunction

  logic [PA_W-1:0] e2_re;
  logic [PA_W-1:0] e2_im;
  logic [PA_W-1:0] e1_re;
  logic [PA_W-1:0] e1_im;

  assign e2_re = pa2_re + {{(PA_W-NB2_W){nb2_re[NB2_W-1]}}, nb2_re};
  assign e2_im = pa2_im + {{(PA_W-NB2_W){nb2_im[NB2_W-1]}}, nb2_im};
  assign e1_re = pa1_re + {{(PA_W-NB1_W){nb1_re[NB1_W-1]}}, nb1_re};
  assign e1_im = pa1_im + {{(PA_W-NB1_W){nb1_im[NB1_W-1]}}, nb1_im};

  logic [3:0][Q_W:0] code;

  always_ff @(posedge clk) begin
    code[0] <= residual_code(e2_re[PA_W-1:3]);
    code[1] <= residual_code(e2_im[PA_W-1:3]);
    code[2] <= residual_code(e1_re[PA_W-1:3]);
    code[3] <= residual_code(e1_im[PA_W-1:3]);
  end

  // ==========================================================================
  // Squares
  // ==========================================================================

  // q^2 = w^2 + negative * (2w + 1). Bit 1 of a square is always 0 and is
  // not stored.
  function automatic logic [SQ_W-2:0] square(input logic [Q_W:0] code_in);
    logic [Q_W-1:0]  magnitude;
    logic [SQ_W-1:0] odd_term;
    logic [SQ_W-1:0] full;
    magnitude = code_in[Q_W-1:0];
    odd_term  = code_in[Q_W] ? SQ_W'({magnitude, 1'b1}) : '0;
    full      = magnitude * magnitude + odd_term;
    return {full[SQ_W-1:2], full[0]};
  endfunction

  logic [3:0][SQ_W-2:0] squared;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      squared[i] <= square(code[i]);
    end
  end

  // ==========================================================================
  // Complete distance
  // ==========================================================================

  logic [3:0][DIST_W-1:0] term;

  for (genvar i = 0; i < 4; i++) begin : g_term
    assign term[i] = DIST_W'({squared[i][SQ_W-2:1], 1'b0, squared[i][0]});
  end

  always_ff @(posedge clk) begin
    distance <= DIST_W'(p2) + term[0] + term[1] + term[2] + term[3];
  end

endmodule
