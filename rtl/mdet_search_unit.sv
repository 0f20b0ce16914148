// ============================================================================
// mdet_search_unit.sv
// Two-level QRD-QLD candidate search
// ============================================================================

module mdet_search_unit
  import mdet_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic signed [VAL_W-1:0] a44,
  input  logic signed [VAL_W-1:0] a34_re,
  input  logic signed [VAL_W-1:0] a34_im,
  input  logic signed [VAL_W-1:0] a33,
  input  logic signed [VAL_W-1:0] y4_re,
  input  logic signed [VAL_W-1:0] y4_im,
  input  logic signed [VAL_W-1:0] y3_re,
  input  logic signed [VAL_W-1:0] y3_im,
  output logic                    list_valid,
  output logic [M-1:0][SYM_W-1:0] list_k1,
  output logic [M-1:0][SYM_W-1:0] list_k2,
  output logic [M-1:0][P2_W-1:0]  list_p2
);

  // Multiples of an 11-bit value by 1, 3, 5 and 7
  localparam int MULTIPLE_W = 14;

  // Schedule
  localparam int PAIRS  = 32;
  localparam int RANK_W = $clog2(M);

  // The last list update is loaded at edge T_START + 79 for every M, since
  // level 2 runs two rounds of engines whatever M is
  localparam int LAST_UPDATE = T_START + 79;
  localparam int LIST_DELAY  = T_LIST - LAST_UPDATE;
  localparam int NUMBER_W    = RANK_W + 4;

  function automatic logic [3:0][MULTIPLE_W-1:0] multiples_of(input logic [VAL_W-1:0] value);
    logic signed [MULTIPLE_W-1:0] single;
    single          = MULTIPLE_W'($signed(value));
    multiples_of[0] = single;
    multiples_of[1] = single + (single <<< 1);
    multiples_of[2] = single + (single <<< 2);
    multiples_of[3] = (single <<< 3) - single;
  endfunction

  // ==========================================================================
  // Operand capture
  // ==========================================================================

  // Level 1 takes a44 x {1,3,5,7} at the capture edge so that the first
  // pair can issue in the next cycle
  logic [3:0][MULTIPLE_W-1:0] a44_multiples;
  logic [VAL_W-1:0]           y4_re_q;
  logic [VAL_W-1:0]           y4_im_q;
  logic [VAL_W-1:0]           a34_re_q;
  logic [VAL_W-1:0]           a34_im_q;
  logic [VAL_W-1:0]           a33_q;
  logic [VAL_W-1:0]           y3_re_q;
  logic [VAL_W-1:0]           y3_im_q;

  always_ff @(posedge clk) begin
    if (start) begin
      a44_multiples <= multiples_of(a44);
      y4_re_q       <= y4_re;
      y4_im_q       <= y4_im;
      a34_re_q      <= a34_re;
      a34_im_q      <= a34_im;
      a33_q         <= a33;
      y3_re_q       <= y3_re;
      y3_im_q       <= y3_im;
    end
  end

  // ==========================================================================
  // Level-1 issue
  // ==========================================================================

  logic       issue_active;
  logic [4:0] pair_index;
  logic       bank;
  logic       transfer;

  // Pair counter, and a survivor bank that toggles with every start
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active <= 1'b0;
      pair_index   <= '0;
      bank         <= 1'b0;
    end else if (start) begin
      issue_active <= 1'b1;
      pair_index   <= '0;
      bank         <= ~bank;
    end else if (issue_active) begin
      pair_index <= pair_index + 5'd1;
      if (pair_index == 5'(PAIRS - 1)) begin
        issue_active <= 1'b0;
      end
    end
  end

  // The level-2 operands move to their own set in the last pair's cycle,
  // because a start 32 cycles after this one reloads the capture registers
  // at that edge. The set then holds until the next transfer, which comes
  // after level 2 has fetched its last survivor (55 cycles after start).
  assign transfer = issue_active && pair_index == 5'(PAIRS - 1);

  // ==========================================================================
  // Level-2 operand set
  // ==========================================================================

  logic [3:0][MULTIPLE_W-1:0] a34_re_multiples;
  logic [3:0][MULTIPLE_W-1:0] a34_im_multiples;
  logic [VAL_W-1:0]           a33_l2;
  logic [VAL_W-1:0]           y3_re_l2;
  logic [VAL_W-1:0]           y3_im_l2;

  always_ff @(posedge clk) begin
    if (transfer) begin
      a34_re_multiples <= multiples_of(a34_re_q);
      a34_im_multiples <= multiples_of(a34_im_q);
      a33_l2           <= a33_q;
      y3_re_l2         <= y3_re_q;
      y3_im_l2         <= y3_im_q;
    end
  end

  // ==========================================================================
  // Level 1
  // ==========================================================================

  logic                  level1_valid;
  logic                  level1_first;
  logic                  level1_last;
  logic                  level1_bank;
  logic [1:0][P1_W-1:0]  level1_distance;
  logic [1:0][SYM_W-1:0] level1_symbol;

  mdet_search_level1 #(
    .MULTIPLE_W (MULTIPLE_W)
  ) u_level1 (
    .clk                (clk),
    .rst                (rst),
    .issue_valid        (issue_active),
    .issue_first        (pair_index == 5'd0),
    .issue_last         (pair_index == 5'(PAIRS - 1)),
    .issue_bank         (bank),
    .pair_index         (pair_index),
    .multiples          (a44_multiples),
    .y_re               (y4_re_q),
    .y_im               (y4_im_q),
    .candidate_valid    (level1_valid),
    .candidate_first    (level1_first),
    .candidate_last     (level1_last),
    .candidate_bank     (level1_bank),
    .candidate_distance (level1_distance),
    .candidate_symbol   (level1_symbol)
  );

  // Level 2 reads one subcarrier's survivors from one bank while level 1
  // fills the other for the next subcarrier. A bank is written again no
  // sooner than 69 cycles after its subcarrier's start, which is after the
  // last survivor fetch at 55.
  logic [1:0][M-1:0][P1_W-1:0]  survivor_distance;
  logic [1:0][M-1:0][SYM_W-1:0] survivor_symbol;

  mdet_sorter #(
    .DEPTH      (M),
    .COUNT      (2),
    .KEY_WIDTH  (P1_W),
    .DATA_WIDTH (SYM_W),
    .BANKS      (2)
  ) u_sorter1 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .candidate_valid (level1_valid),
    .candidate_first (level1_first),
    .candidate_bank  (level1_bank),
    .candidate_key   (level1_distance),
    .candidate_data  (level1_symbol),
    .list_key        (survivor_distance),
    .list_data       (survivor_symbol)
  );

  // ==========================================================================
  // Level 2
  // ==========================================================================

  logic              survivor_bank;
  logic [RANK_W-1:0] survivor_rank;

  always_ff @(posedge clk) begin
    if (rst) begin
      survivor_bank <= 1'b0;
    end else if (level1_valid && level1_last) begin
      survivor_bank <= level1_bank;
    end
  end

  logic                                level2_valid;
  logic                                level2_first;
  logic                                level2_last;
  logic [3:0][P2_W+NUMBER_W-1:0]       level2_key;
  logic [3:0][2*SYM_W-1:0]             level2_symbols;

  mdet_search_level2 #(
    .MULTIPLE_W (MULTIPLE_W),
    .NUMBER_W   (NUMBER_W)
  ) u_level2 (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .level2_begin       (level1_valid && level1_last),
    .survivor_rank      (survivor_rank),
    .survivor_symbol    (survivor_symbol[survivor_bank][survivor_rank]),
    .survivor_distance  (survivor_distance[survivor_bank][survivor_rank]),
    .a34_re_multiples   (a34_re_multiples),
    .a34_im_multiples   (a34_im_multiples),
    .a33                (a33_l2),
    .y_re               (y3_re_l2),
    .y_im               (y3_im_l2),
    .candidate_valid    (level2_valid),
    .candidate_first    (level2_first),
    .candidate_last     (level2_last),
    .candidate_key      (level2_key),
    .candidate_symbols  (level2_symbols)
  );

  // Keyed by (P2, n), because one cycle's children come from four survivors
  logic [0:0][M-1:0][P2_W+NUMBER_W-1:0] list_key;
  logic [0:0][M-1:0][2*SYM_W-1:0] list_symbols;

  mdet_sorter #(
    .DEPTH      (M),
    .COUNT      (4),
    .KEY_WIDTH  (P2_W + NUMBER_W),
    .DATA_WIDTH (2 * SYM_W),
    .BANKS      (1)
  ) u_sorter2 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .candidate_valid (level2_valid),
    .candidate_first (level2_first),
    .candidate_bank  (1'b0),
    .candidate_key   (level2_key),
    .candidate_data  (level2_symbols),
    .list_key        (list_key),
    .list_data       (list_symbols)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================

  logic [LIST_DELAY:0] done_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_delay <= '0;
    end else begin
      done_delay[0] <= level2_valid & level2_last;
      for (int i = 1; i <= LIST_DELAY; i++) begin
        done_delay[i] <= done_delay[i-1];
      end
    end
  end

  assign list_valid = done_delay[LIST_DELAY];

  always_comb begin
    for (int i = 0; i < M; i++) begin
      list_p2[i] = list_key[0][i][P2_W+NUMBER_W-1:NUMBER_W];
      list_k1[i] = list_symbols[0][i][2*SYM_W-1:SYM_W];
      list_k2[i] = list_symbols[0][i][SYM_W-1:0];
    end
  end

endmodule
