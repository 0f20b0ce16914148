// ============================================================================
// mdet_llr_scale.sv
// LLR of one bit position from its two minima
// ============================================================================

module mdet_llr_scale
  import mdet_pkg::*;
(
  input  logic                     clk,

  input  logic [DIST_W-1:0]        min_zero,
  input  logic [DIST_W-1:0]        min_one,
  input  logic [3:0]               shift,

  output logic signed [LLR_W-1:0]  llr
);

  localparam int DIFF_W = DIST_W + 1;

  localparam logic signed [LLR_W-1:0] LLR_MAX = LLR_W'(15);
  localparam logic signed [LLR_W-1:0] LLR_MIN = -LLR_W'(15);

  // ==========================================================================
  // Difference
  // ==========================================================================

  logic signed [DIFF_W-1:0] difference;
  logic                     empty_zero;
  logic                     empty_one;

  always_ff @(posedge clk) begin
    difference <= DIFF_W'(min_one) - DIFF_W'(min_zero);
    empty_zero <= &min_zero;
    empty_one  <= &min_one;
  end

  // ==========================================================================
  // Shift, round and saturate
  // ==========================================================================

  // The rounding is done after the shift: with u = 2x >>> S the result is
  // (u + 1) >>> 1, which equals (x + 2^(S-1)) >>> S for S of 1 to 15 and x
  // for S = 0, so no wide adder follows the difference. Inside the range
  // (u + 1) >>> 1 is u[5:1] + u[0].
  logic signed [DIFF_W:0]  doubled;
  logic [LLR_W-1:0]        rounded;

  assign doubled = $signed({difference, 1'b0}) >>> shift;
  assign rounded = doubled[LLR_W:1] + LLR_W'(doubled[0]);

  always_comb begin
    if (empty_one) begin
      llr = LLR_MAX;
    end else if (empty_zero) begin
      llr = LLR_MIN;
    end else if (doubled > (DIFF_W + 1)'(30)) begin
      llr = LLR_MAX;
    end else if (doubled < -(DIFF_W + 1)'(31)) begin
      llr = LLR_MIN;
    end else begin
      llr = rounded;
    end
  end

endmodule
