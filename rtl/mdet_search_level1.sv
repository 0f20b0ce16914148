// ============================================================================
// mdet_search_level1.sv
// Level-1 distance pipeline, two candidates a cycle
// ============================================================================

module mdet_search_level1
  import mdet_pkg::*;
#(
  parameter int MULTIPLE_W = 14
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           issue_valid,
  input  logic                           issue_first,
  input  logic                           issue_last,
  input  logic                           issue_bank,
  input  logic [4:0]                     pair_index,
  input  logic [3:0][MULTIPLE_W-1:0]     multiples,
  input  logic [VAL_W-1:0]               y_re,
  input  logic [VAL_W-1:0]               y_im,
  output logic                           candidate_valid,
  output logic                           candidate_first,
  output logic                           candidate_last,
  output logic                           candidate_bank,
  output logic [1:0][P1_W-1:0]           candidate_distance,
  output logic [1:0][SYM_W-1:0]          candidate_symbol
);

  localparam int RESIDUAL_W = 16;
  localparam int SQUARE_W   = 16;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic bank;
  } tag_t;

  // ==========================================================================
  // Stage A: residuals and clamped magnitudes
  // ==========================================================================

  // Symbols 2t and 2t+1 share the in-phase level
  logic [RESIDUAL_W-1:0]      residual_re;
  logic [1:0][RESIDUAL_W-1:0] residual_im;
  logic [7:0]                 magnitude_re;
  logic [1:0][7:0]            magnitude_im;

  mdet_search_residual #(
    .MULTIPLE_WIDTH (MULTIPLE_W),
    .WIDTH          (RESIDUAL_W)
  ) u_residual_re (
    .base      (RESIDUAL_W'($signed({y_re, 3'b000}))),
    .multiples (multiples),
    .level     (pair_index[4:2]),
    .residual  (residual_re)
  );

  // q(x) uses x >>> 3
  mdet_search_magnitude #(
    .WIDTH (RESIDUAL_W - 3)
  ) u_magnitude_re (
    .scaled    (residual_re[RESIDUAL_W-1:3]),
    .magnitude (magnitude_re)
  );

  for (genvar s = 0; s < 2; s++) begin : g_quadrature
    mdet_search_residual #(
      .MULTIPLE_WIDTH (MULTIPLE_W),
      .WIDTH          (RESIDUAL_W)
    ) u_residual_im (
      .base      (RESIDUAL_W'($signed({y_im, 3'b000}))),
      .multiples (multiples),
      .level     ({pair_index[1:0], 1'(s)}),
      .residual  (residual_im[s])
    );

    mdet_search_magnitude #(
      .WIDTH (RESIDUAL_W - 3)
    ) u_magnitude_im (
      .scaled    (residual_im[s][RESIDUAL_W-1:3]),
      .magnitude (magnitude_im[s])
    );
  end

  tag_t            tag_a;
  logic [4:0]      pair_a;
  logic [7:0]      magnitude_re_a;
  logic [1:0][7:0] magnitude_im_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_a <= '0;
    end else begin
      tag_a <= '{valid: issue_valid, first: issue_first, last: issue_last, bank: issue_bank};
    end
  end

  always_ff @(posedge clk) begin
    pair_a         <= pair_index;
    magnitude_re_a <= magnitude_re;
    magnitude_im_a <= magnitude_im;
  end

  // ==========================================================================
  // Stage B: squares and the order of the pair
  // ==========================================================================

  // The pair shares the in-phase term, so the quadrature magnitudes alone
  // decide its order
  logic [1:0][1:0] order;

  mdet_sorter_rank #(
    .COUNT (2),
    .WIDTH (8)
  ) u_rank (
    .key    (magnitude_im_a),
    .select (order)
  );

  tag_t                     tag_b;
  logic [4:0]               pair_b;
  logic [1:0][1:0]          order_b;
  logic [SQUARE_W-1:0]      square_re_b;
  logic [1:0][SQUARE_W-1:0] square_im_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_b <= '0;
    end else begin
      tag_b <= tag_a;
    end
  end

  always_ff @(posedge clk) begin
    pair_b      <= pair_a;
    order_b     <= order;
    square_re_b <= magnitude_re_a * magnitude_re_a;
    for (int s = 0; s < 2; s++) begin
      square_im_b[s] <= magnitude_im_a[s] * magnitude_im_a[s];
    end
  end

  // ==========================================================================
  // Stage C: distances in order
  // ==========================================================================

  logic [1:0][P1_W-1:0]  distance;
  logic [1:0][P1_W-1:0]  sorted_distance;
  logic [1:0][SYM_W-1:0] sorted_symbol;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      distance[s] = P1_W'(square_re_b) + P1_W'(square_im_b[s]);
    end
    for (int r = 0; r < 2; r++) begin
      sorted_distance[r] = '0;
      sorted_symbol[r]   = '0;
      for (int s = 0; s < 2; s++) begin
        sorted_distance[r] = sorted_distance[r] | ({P1_W{order_b[r][s]}} & distance[s]);
        sorted_symbol[r]   = sorted_symbol[r] | ({SYM_W{order_b[r][s]}} & {pair_b, 1'(s)});
      end
    end
  end

  tag_t tag_c;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_c <= '0;
    end else begin
      tag_c <= tag_b;
    end
  end

  always_ff @(posedge clk) begin
    candidate_distance <= sorted_distance;
    candidate_symbol   <= sorted_symbol;
  end

  assign candidate_valid = tag_c.valid;
  assign candidate_first = tag_c.first;
  assign candidate_last  = tag_c.last;
  assign candidate_bank  = tag_c.bank;

endmodule
