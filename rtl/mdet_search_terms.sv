// ============================================================================
// mdet_search_terms.sv
// Level terms and quadrature order of one survivor a cycle
// ============================================================================

module mdet_search_terms
  import mdet_pkg::*;
#(
  parameter int RESIDUAL_W = 16
) (
  input  logic                              clk,
  input  logic                              set_load,
  input  logic [VAL_W-1:0]                  a33,
  input  logic                              survivor_valid,
  input  logic [1:0]                        survivor_engine,
  input  logic [RESIDUAL_W-1:0]             cancelled_re,
  input  logic [RESIDUAL_W-1:0]             cancelled_im,
  output logic                              term_valid,
  output logic [1:0]                        term_engine,
  output logic [7:0][LEVEL_TERM_W-1:0]            term_i,
  output logic [7:0][LEVEL_TERM_W-1:0]            term_q,
  output logic [3:0]                        term_count,
  output logic [7:0][LEVEL_TERM_W-1:0]            load_head,
  output logic [7:0][LEVEL_TERM_W-1:0]            load_next
);

  localparam int MAGNITUDE_W = VAL_W + 1;
  localparam int SQUARE_W    = MAGNITUDE_W + 6;
  localparam int STEP_W      = MAGNITUDE_W + 3;
  localparam int PRODUCT_W   = RESIDUAL_W + 4;

  // ==========================================================================
  // Subcarrier set
  // ==========================================================================

  // |a33| l^2 for l = 1, 3, 5, 7 and |a33| m for m = 1..6, loaded once a
  // subcarrier before its first survivor
  logic                         negative;
  logic                         zero;
  logic [3:0][SQUARE_W-1:0]     square_multiple;
  logic [6:1][STEP_W-1:0]       step_multiple;

  logic [MAGNITUDE_W-1:0]       magnitude;

  assign magnitude = a33[VAL_W-1] ? MAGNITUDE_W'(-$signed(a33)) : MAGNITUDE_W'(a33);

  always_ff @(posedge clk) begin
    if (set_load) begin
      negative           <= a33[VAL_W-1];
      zero               <= a33 == '0;
      square_multiple[0] <= SQUARE_W'(magnitude);
      square_multiple[1] <= SQUARE_W'(magnitude) * 9;
      square_multiple[2] <= SQUARE_W'(magnitude) * 25;
      square_multiple[3] <= SQUARE_W'(magnitude) * 49;
      for (int m = 1; m <= 6; m++) begin
        step_multiple[m] <= STEP_W'(magnitude) * STEP_W'(m);
      end
    end
  end

  // ==========================================================================
  // Level terms
  // ==========================================================================

  // f(x, i) = |a33| L^2 - 2 g x L. Level i of magnitude l = |L| adds 2 l x
  // below the middle and subtracts it above, mirrored for a negative a33.
  function automatic logic [7:0][LEVEL_TERM_W-1:0] level_terms(input logic [RESIDUAL_W-1:0] value);
    logic signed [PRODUCT_W-1:0]      x;
    logic signed [PRODUCT_W-1:0]      product [4];
    logic signed [LEVEL_TERM_W-1:0]         square;
    logic signed [LEVEL_TERM_W-1:0]         term;
    int                               index;
    x          = PRODUCT_W'($signed(value));
    product[0] = x <<< 1;
    product[1] = (x <<< 2) + (x <<< 1);
    product[2] = (x <<< 3) + (x <<< 1);
    product[3] = (x <<< 4) - (x <<< 1);
    for (int level = 0; level < 8; level++) begin
      index  = level >= 4 ? level - 4 : 3 - level;
      square = LEVEL_TERM_W'($signed({1'b0, square_multiple[index]}));
      term   = LEVEL_TERM_W'(product[index]);
      if (zero) begin
        level_terms[level] = '0;
      end else if ((level >= 4) ^ negative) begin
        level_terms[level] = square - term;
      end else begin
        level_terms[level] = square + term;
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

  // Every column starts at the first two places of the quadrature order
  logic [LEVEL_TERM_W-1:0] first_q;
  logic [LEVEL_TERM_W-1:0] second_q;

  assign first_q  = term_q[quadrature_level(term_count, 3'd0)];
  assign second_q = term_q[quadrature_level(term_count, 3'd1)];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      load_head[i] = term_i[i] + first_q;
      load_next[i] = term_i[i] + second_q;
    end
  end

endmodule
