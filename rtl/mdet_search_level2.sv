// ============================================================================
// mdet_search_level2.sv
// Level-2 cancellation, window and distance pipeline
// ============================================================================

module mdet_search_level2
  import mdet_pkg::*;
#(
  parameter int MULTIPLE_W = 14
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           child_valid,
  input  logic                           child_first,
  input  logic                           child_last,
  input  logic [1:0]                     child_phase,
  input  logic [SYM_W-1:0]               survivor_symbol,
  input  logic [P1_W-1:0]                survivor_distance,
  input  logic [3:0][MULTIPLE_W-1:0]     a34_re_multiples,
  input  logic [3:0][MULTIPLE_W-1:0]     a34_im_multiples,
  input  logic [VAL_W-1:0]               a33,
  input  logic [VAL_W-1:0]               y_re,
  input  logic [VAL_W-1:0]               y_im,
  output logic                           candidate_valid,
  output logic                           candidate_first,
  output logic                           candidate_last,
  output logic [3:0][P2_W-1:0]           candidate_distance,
  output logic [3:0][2*SYM_W-1:0]        candidate_symbols
);

  localparam int RESIDUAL_W = 16;
  localparam int SQUARE_W   = 16;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [1:0] phase;
  } tag_t;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
  } child_tag_t;

  tag_t       tag_s1;
  tag_t       tag_s2;
  tag_t       tag_s3;
  child_tag_t tag_a1;
  child_tag_t tag_a2;
  child_tag_t tag_b;
  child_tag_t tag_c;

  // Child tags follow the survivor stages by one cycle each
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_s1 <= '0;
      tag_s2 <= '0;
      tag_s3 <= '0;
      tag_a1 <= '0;
      tag_a2 <= '0;
      tag_b  <= '0;
      tag_c  <= '0;
    end else begin
      tag_s1 <= '{valid: child_valid, first: child_first, last: child_last, phase: child_phase};
      tag_s2 <= tag_s1;
      tag_s3 <= tag_s2;
      tag_a1 <= '{valid: tag_s3.valid, first: tag_s3.first, last: tag_s3.last};
      tag_a2 <= tag_a1;
      tag_b  <= tag_a2;
      tag_c  <= tag_b;
    end
  end

  // ==========================================================================
  // Survivor stage 1: products with the survivor's levels
  // ==========================================================================

  logic [MULTIPLE_W-1:0] product_re_i;
  logic [MULTIPLE_W-1:0] product_re_q;
  logic [MULTIPLE_W-1:0] product_im_i;
  logic [MULTIPLE_W-1:0] product_im_q;

  mdet_search_product #(.WIDTH (MULTIPLE_W)) u_product_re_i (
    .multiples (a34_re_multiples),
    .level     (survivor_symbol[5:3]),
    .product   (product_re_i)
  );

  mdet_search_product #(.WIDTH (MULTIPLE_W)) u_product_re_q (
    .multiples (a34_re_multiples),
    .level     (survivor_symbol[2:0]),
    .product   (product_re_q)
  );

  mdet_search_product #(.WIDTH (MULTIPLE_W)) u_product_im_i (
    .multiples (a34_im_multiples),
    .level     (survivor_symbol[5:3]),
    .product   (product_im_i)
  );

  mdet_search_product #(.WIDTH (MULTIPLE_W)) u_product_im_q (
    .multiples (a34_im_multiples),
    .level     (survivor_symbol[2:0]),
    .product   (product_im_q)
  );

  logic [MULTIPLE_W-1:0]         product_re_i_s1;
  logic [MULTIPLE_W-1:0]         product_re_q_s1;
  logic [MULTIPLE_W-1:0]         product_im_i_s1;
  logic [MULTIPLE_W-1:0]         product_im_q_s1;
  logic [VAL_W-1:0]              y_re_s1;
  logic [VAL_W-1:0]              y_im_s1;
  logic [VAL_W-1:0]              a33_s1;
  logic [P1_W-1:0]               distance_s1;
  logic [SYM_W-1:0]              symbol_s1;

  // The operand set is reloaded for the next subcarrier while this one's
  // last survivor is still in flight, so stage 1 takes its own copy of the
  // operands that later stages read. a33 travels as one value and is
  // expanded where it is used.
  always_ff @(posedge clk) begin
    product_re_i_s1  <= product_re_i;
    product_re_q_s1  <= product_re_q;
    product_im_i_s1  <= product_im_i;
    product_im_q_s1  <= product_im_q;
    y_re_s1          <= y_re;
    y_im_s1          <= y_im;
    a33_s1           <= a33;
    distance_s1      <= survivor_distance;
    symbol_s1        <= survivor_symbol;
  end

  // ==========================================================================
  // Survivor stage 2: interference-cancelled value
  // ==========================================================================

  logic [RESIDUAL_W-1:0] cancelled_re;
  logic [RESIDUAL_W-1:0] cancelled_im;

  // c = Y3 - a34 s(k1)
  assign cancelled_re = RESIDUAL_W'($signed({y_re_s1, 3'b000}))
                      - RESIDUAL_W'($signed(product_re_i_s1))
                      + RESIDUAL_W'($signed(product_im_q_s1));
  assign cancelled_im = RESIDUAL_W'($signed({y_im_s1, 3'b000}))
                      - RESIDUAL_W'($signed(product_re_q_s1))
                      - RESIDUAL_W'($signed(product_im_i_s1));

  logic [MULTIPLE_W-1:0] a33_wide;
  logic [MULTIPLE_W-1:0] a33_triple;

  assign a33_wide   = MULTIPLE_W'($signed(a33_s1));
  assign a33_triple = a33_wide + (a33_wide << 1);

  logic [RESIDUAL_W-1:0]      cancelled_re_s2;
  logic [RESIDUAL_W-1:0]      cancelled_im_s2;
  logic [VAL_W-1:0]           a33_s2;
  logic [MULTIPLE_W-1:0]      a33_triple_s2;
  logic [P1_W-1:0]            distance_s2;
  logic [SYM_W-1:0]           symbol_s2;

  always_ff @(posedge clk) begin
    cancelled_re_s2  <= cancelled_re;
    cancelled_im_s2  <= cancelled_im;
    a33_s2           <= a33_s1;
    a33_triple_s2    <= a33_triple;
    distance_s2      <= distance_s1;
    symbol_s2        <= symbol_s1;
  end

  // ==========================================================================
  // Survivor stage 3: window start, held for the survivor's four cycles
  // ==========================================================================

  logic [2:0] window_re;
  logic [2:0] window_im;

  // A negative a33 reverses the order of its products with the levels, so
  // the thresholds are then counted from above. The test -x >= |a33| t is
  // written as x <= a33 t, which needs no negation of x.
  function automatic logic [2:0] window_start(
    input logic [RESIDUAL_W-1:0] value,
    input logic [MULTIPLE_W-1:0] single,
    input logic [MULTIPLE_W-1:0] triple,
    input logic                  negative
  );
    logic signed [RESIDUAL_W:0] x;
    logic signed [RESIDUAL_W:0] a1;
    logic signed [RESIDUAL_W:0] a3;
    x  = (RESIDUAL_W+1)'($signed(value));
    a1 = (RESIDUAL_W+1)'($signed(single));
    a3 = (RESIDUAL_W+1)'($signed(triple));
    if (negative) begin
      window_start = 3'(x <= -a3) + 3'(x <= -a1) + 3'(x <= a1) + 3'(x <= a3);
    end else begin
      window_start = 3'(x >= -a3) + 3'(x >= -a1) + 3'(x >= a1) + 3'(x >= a3);
    end
  endfunction

  logic [MULTIPLE_W-1:0] a33_single;
  logic                  a33_negative;

  assign a33_single   = MULTIPLE_W'($signed(a33_s2));
  assign a33_negative = a33_s2[VAL_W-1];
  assign window_re    = window_start(cancelled_re_s2, a33_single, a33_triple_s2, a33_negative);
  assign window_im    = window_start(cancelled_im_s2, a33_single, a33_triple_s2, a33_negative);

  // a33 x {1,3,5,7} for the children
  logic [3:0][MULTIPLE_W-1:0] a33_multiples;

  assign a33_multiples[0] = a33_single;
  assign a33_multiples[1] = a33_triple_s2;
  assign a33_multiples[2] = a33_single + (a33_single << 2);
  assign a33_multiples[3] = (a33_single << 3) - a33_single;

  logic [RESIDUAL_W-1:0]      cancelled_re_s3;
  logic [RESIDUAL_W-1:0]      cancelled_im_s3;
  logic [2:0]                 window_re_s3;
  logic [2:0]                 window_im_s3;
  logic [3:0][MULTIPLE_W-1:0] a33_multiples_s3;
  logic [P1_W-1:0]            distance_s3;
  logic [SYM_W-1:0]           symbol_s3;

  always_ff @(posedge clk) begin
    if (tag_s2.valid && tag_s2.phase == 2'd0) begin
      cancelled_re_s3  <= cancelled_re_s2;
      cancelled_im_s3  <= cancelled_im_s2;
      window_re_s3     <= window_re;
      window_im_s3     <= window_im;
      a33_multiples_s3 <= a33_multiples;
      distance_s3      <= distance_s2;
      symbol_s3        <= symbol_s2;
    end
  end

  // ==========================================================================
  // Child stage A1: residuals of four children, scaled by 1/8
  // ==========================================================================

  // Children 4m..4m+3 share in-phase level wI+m and take quadrature levels
  // wQ..wQ+3
  logic [2:0]                 level_re;
  logic [RESIDUAL_W-1:0]      residual_re;
  logic [3:0][RESIDUAL_W-1:0] residual_im;

  assign level_re = window_re_s3 + 3'(tag_s3.phase);

  mdet_search_residual #(
    .MULTIPLE_WIDTH (MULTIPLE_W),
    .WIDTH          (RESIDUAL_W)
  ) u_residual_re (
    .base      (cancelled_re_s3),
    .multiples (a33_multiples_s3),
    .level     (level_re),
    .residual  (residual_re)
  );

  for (genvar j = 0; j < 4; j++) begin : g_quadrature
    mdet_search_residual #(
      .MULTIPLE_WIDTH (MULTIPLE_W),
      .WIDTH          (RESIDUAL_W)
    ) u_residual_im (
      .base      (cancelled_im_s3),
      .multiples (a33_multiples_s3),
      .level     (window_im_s3 + 3'(j)),
      .residual  (residual_im[j])
    );
  end

  logic [RESIDUAL_W-4:0]      scaled_re_a1;
  logic [3:0][RESIDUAL_W-4:0] scaled_im_a1;
  logic [2:0]                 level_re_a1;
  logic [2:0]                 window_im_a1;
  logic [P1_W-1:0]            distance_a1;
  logic [SYM_W-1:0]           symbol_a1;

  always_ff @(posedge clk) begin
    scaled_re_a1   <= residual_re[RESIDUAL_W-1:3];
    for (int j = 0; j < 4; j++) begin
      scaled_im_a1[j] <= residual_im[j][RESIDUAL_W-1:3];
    end
    level_re_a1    <= level_re;
    window_im_a1   <= window_im_s3;
    distance_a1    <= distance_s3;
    symbol_a1      <= symbol_s3;
  end

  // ==========================================================================
  // Child stage A2: clamped magnitudes
  // ==========================================================================

  logic [7:0]      magnitude_re;
  logic [3:0][7:0] magnitude_im;

  mdet_search_magnitude #(
    .WIDTH (RESIDUAL_W - 3)
  ) u_magnitude_re (
    .scaled    (scaled_re_a1),
    .magnitude (magnitude_re)
  );

  for (genvar j = 0; j < 4; j++) begin : g_magnitude
    mdet_search_magnitude #(
      .WIDTH (RESIDUAL_W - 3)
    ) u_magnitude_im (
      .scaled    (scaled_im_a1[j]),
      .magnitude (magnitude_im[j])
    );
  end

  logic [7:0]      magnitude_re_a2;
  logic [3:0][7:0] magnitude_im_a2;
  logic [2:0]      level_re_a2;
  logic [2:0]      window_im_a2;
  logic [P1_W-1:0] distance_a2;
  logic [SYM_W-1:0] symbol_a2;

  always_ff @(posedge clk) begin
    magnitude_re_a2 <= magnitude_re;
    magnitude_im_a2 <= magnitude_im;
    level_re_a2     <= level_re_a1;
    window_im_a2    <= window_im_a1;
    distance_a2     <= distance_a1;
    symbol_a2       <= symbol_a1;
  end

  // ==========================================================================
  // Child stage B: squares and the order of the four children
  // ==========================================================================

  // The four share P1 and the in-phase term, so the quadrature magnitudes
  // alone decide their order
  logic [3:0][3:0] order;

  mdet_sorter_rank #(
    .COUNT (4),
    .WIDTH (8)
  ) u_rank (
    .key    (magnitude_im_a2),
    .select (order)
  );

  logic [SQUARE_W-1:0]      square_re_b;
  logic [3:0][SQUARE_W-1:0] square_im_b;
  logic [3:0][3:0]          order_b;
  logic [2:0]               level_re_b;
  logic [2:0]               window_im_b;
  logic [P1_W-1:0]          distance_b;
  logic [SYM_W-1:0]         symbol_b;

  always_ff @(posedge clk) begin
    square_re_b <= magnitude_re_a2 * magnitude_re_a2;
    for (int j = 0; j < 4; j++) begin
      square_im_b[j] <= magnitude_im_a2[j] * magnitude_im_a2[j];
    end
    order_b     <= order;
    level_re_b  <= level_re_a2;
    window_im_b <= window_im_a2;
    distance_b  <= distance_a2;
    symbol_b    <= symbol_a2;
  end

  // ==========================================================================
  // Child stage C: distances in order
  // ==========================================================================

  logic [P2_W-1:0]            base_distance;
  logic [3:0][P2_W-1:0]       distance;
  logic [3:0][2*SYM_W-1:0]    symbols;
  logic [3:0][P2_W-1:0]       sorted_distance;
  logic [3:0][2*SYM_W-1:0]    sorted_symbols;

  always_comb begin
    base_distance = P2_W'(distance_b) + P2_W'(square_re_b);
    for (int j = 0; j < 4; j++) begin
      distance[j] = base_distance + P2_W'(square_im_b[j]);
      symbols[j]  = {symbol_b, level_re_b, window_im_b + 3'(j)};
    end
    for (int r = 0; r < 4; r++) begin
      sorted_distance[r] = '0;
      sorted_symbols[r]  = '0;
      for (int j = 0; j < 4; j++) begin
        sorted_distance[r] = sorted_distance[r] | ({P2_W{order_b[r][j]}} & distance[j]);
        sorted_symbols[r]  = sorted_symbols[r] | ({(2*SYM_W){order_b[r][j]}} & symbols[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_distance <= sorted_distance;
    candidate_symbols  <= sorted_symbols;
  end

  assign candidate_valid = tag_c.valid;
  assign candidate_first = tag_c.first;
  assign candidate_last  = tag_c.last;

endmodule
