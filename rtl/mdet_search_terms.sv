// ============================================================================
// mdet_search_terms.sv
// Level terms and quadrature order of one survivor a cycle
// ============================================================================

module mdet_search_terms
  import mdet_pkg::*;
#(
  parameter int RESIDUAL_W = 16
) (
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                set_load,
  input  logic [VAL_W-1:0]                    a33,
  input  logic                                survivor_valid,
  input  logic [1:0]                          survivor_engine,
  input  logic [RESIDUAL_W-1:0]               cancelled_re,
  input  logic [RESIDUAL_W-1:0]               cancelled_im,
  output logic                                term_valid,
  output logic [1:0]                          term_engine,
  output logic [3:0]                          term_count,
  output logic [7:0][CHILD_VALUE_W-1:0]       load_head,
  output logic [7:0][CHILD_VALUE_W-1:0]       load_next,
  output logic [6:0][LEVEL_TERM_W-1:0]        load_gap
);

  localparam int MAGNITUDE_W = VAL_W + 1;
  localparam int STEP_W      = MAGNITUDE_W + 3;

  // ==========================================================================
  // Subcarrier set
  // ==========================================================================

  // |a33| m for m = 1..6, loaded once a subcarrier before its first survivor
  logic                     negative;
  logic                     zero;
  logic [6:1][STEP_W-1:0]   step_multiple;

  logic [MAGNITUDE_W-1:0]   magnitude;

  assign magnitude = a33[VAL_W-1] ? MAGNITUDE_W'(-$signed(a33)) : MAGNITUDE_W'(a33);

  logic set_clk;

  clock_gate u_set_gate (
    .clk         (clk),
    .enable      (set_load),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    negative <= a33[VAL_W-1];
    zero     <= a33 == '0;
    for (int m = 1; m <= 6; m++) begin
      step_multiple[m] <= STEP_W'(magnitude) * STEP_W'(m);
    end
  end

  // ==========================================================================
  // Level terms
  // ==========================================================================

  // E = |c|^2 + |a33| (2 |a33| + 2 F) with F = h(x, i) + h(y, q) and
  // h(x, i) = |a33| (L^2 - 1) / 2 - g x L, so F orders the children as E
  // does and is always a whole number. (L^2 - 1) / 2 is 0, 4, 12 and 24.
  function automatic logic [7:0][LEVEL_TERM_W-1:0] level_terms(input logic [RESIDUAL_W-1:0] value);
    logic signed [LEVEL_TERM_W-1:0] x;
    logic signed [LEVEL_TERM_W-1:0] product [4];
    logic signed [LEVEL_TERM_W-1:0] offset  [4];
    int                             index;
    x          = LEVEL_TERM_W'($signed(value));
    product[0] = x;
    product[1] = (x <<< 1) + x;
    product[2] = (x <<< 2) + x;
    product[3] = (x <<< 3) - x;
    offset[0]  = '0;
    offset[1]  = LEVEL_TERM_W'(step_multiple[1]) <<< 2;
    offset[2]  = LEVEL_TERM_W'(step_multiple[3]) <<< 2;
    offset[3]  = LEVEL_TERM_W'(step_multiple[6]) <<< 2;
    for (int level = 0; level < 8; level++) begin
      index = level >= 4 ? level - 4 : 3 - level;
      if (zero) begin
        level_terms[level] = '0;
      end else if ((level >= 4) ^ negative) begin
        level_terms[level] = offset[index] - product[index];
      end else begin
        level_terms[level] = offset[index] + product[index];
      end
    end
  endfunction

  // Count of m in -6..6 with g y > |a33| m
  logic signed [RESIDUAL_W:0] mirrored;
  logic [12:0]                above;
  logic [3:0]                 count;

  assign mirrored = negative ? -(RESIDUAL_W+1)'($signed(cancelled_im))
                             : (RESIDUAL_W+1)'($signed(cancelled_im));

  always_comb begin
    above[6] = mirrored > 0;
    for (int m = 1; m <= 6; m++) begin
      above[6 + m] = mirrored > (RESIDUAL_W+1)'($signed({1'b0, step_multiple[m]}));
      above[6 - m] = mirrored > -(RESIDUAL_W+1)'($signed({1'b0, step_multiple[m]}));
    end
    count = '0;
    for (int m = 0; m < 13; m++) begin
      count = count + 4'(above[m]);
    end
    if (zero) begin
      count = '0;
    end
  end

  logic [7:0][LEVEL_TERM_W-1:0] term_i;
  logic [7:0][LEVEL_TERM_W-1:0] term_q;

  always_ff @(posedge clk) begin
    term_valid  <= survivor_valid;
    term_engine <= survivor_engine;
    term_i      <= level_terms(cancelled_re);
    term_q      <= level_terms(cancelled_im);
    term_count  <= count;
  end

  // ==========================================================================
  // Engine load
  // ==========================================================================

  // Quadrature terms in their order, the first two for every column's head
  // and next value, and the steps between neighbours for the refills
  logic [7:0][CHILD_VALUE_W-1:0]        sorted_q;
  logic signed [CHILD_VALUE_W-1:0]      column_i;

  always_comb begin
    for (int place = 0; place < 8; place++) begin
      sorted_q[place] = CHILD_VALUE_W'($signed(term_q[quadrature_level(term_count, 3'(place))]));
    end
    for (int i = 0; i < 8; i++) begin
      column_i     = CHILD_VALUE_W'($signed(term_i[i]));
      load_head[i] = column_i + sorted_q[0];
      load_next[i] = column_i + sorted_q[1];
    end
    for (int place = 0; place < 7; place++) begin
      load_gap[place] = LEVEL_TERM_W'(sorted_q[place+1] - sorted_q[place]);
    end
  end

endmodule
