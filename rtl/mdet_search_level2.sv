// ============================================================================
// mdet_search_level2.sv
// Level-2 cancellation, child enumeration and distance lanes
// ============================================================================

module mdet_search_level2
  import mdet_pkg::*;
#(
  parameter int MULTIPLE_W = 14,
  parameter int NUMBER_W   = $clog2(M) + 4
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                level2_begin,
  output logic [$clog2(M)-1:0]                survivor_rank,
  input  logic [SYM_W-1:0]                    survivor_symbol,
  input  logic [P1_W-1:0]                     survivor_distance,
  input  logic [3:0][MULTIPLE_W-1:0]          a34_re_multiples,
  input  logic [3:0][MULTIPLE_W-1:0]          a34_im_multiples,
  input  logic [VAL_W-1:0]                    a33,
  input  logic [VAL_W-1:0]                    y_re,
  input  logic [VAL_W-1:0]                    y_im,
  output logic                                candidate_valid,
  output logic                                candidate_first,
  output logic                                candidate_last,
  output logic [3:0][P2_W+NUMBER_W-1:0]       candidate_key,
  output logic [3:0][2*SYM_W-1:0]             candidate_symbols
);

  localparam int RANK_W     = $clog2(M);
  localparam int RESIDUAL_W = 16;
  localparam int KEY_W      = P2_W + NUMBER_W;
  localparam int ENGINES    = 4;
  localparam int CONTEXT_W  = 2 * RESIDUAL_W + P1_W + SYM_W;

  // Engine e takes survivors e and e + 4 and starts one cycle after engine
  // e - 1. Its children are delayed by 3 - e cycles, so the four lanes carry
  // children of one subcarrier, the same child number j and one round in
  // every cycle, and the lane data start 7 cycles after the first fetch.
  localparam int LANE_START = 7;

  // ==========================================================================
  // Fetch
  // ==========================================================================

  // Survivors 4t + e are fetched in cycles 16t + e
  logic       fetch_active;
  logic [4:0] fetch_count;
  logic       fetch_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
      fetch_count  <= '0;
    end else if (level2_begin) begin
      fetch_active <= 1'b1;
      fetch_count  <= '0;
    end else if (fetch_active) begin
      fetch_count <= fetch_count + 5'd1;
      if (fetch_count == 5'd31) begin
        fetch_active <= 1'b0;
      end
    end
  end

  assign survivor_rank = RANK_W'({fetch_count[4], fetch_count[1:0]});
  assign fetch_valid   = fetch_active && fetch_count[3:2] == 2'd0
                         && 32'({fetch_count[4], fetch_count[1:0]}) < M;

  // ==========================================================================
  // Cancellation
  // ==========================================================================

  // c = Y3 - a34 s(k1) as one sum. A product with a level below the middle
  // is the negative multiple, taken as its complement plus one.
  function automatic logic [RESIDUAL_W-1:0] part(input logic [3:0][MULTIPLE_W-1:0] multiples,
                                                 input logic [2:0]                 level,
                                                 input logic                       negate);
    logic [MULTIPLE_W-1:0] multiple;
    multiple = multiples[level[2] ? level[1:0] : ~level[1:0]];
    return negate ? ~RESIDUAL_W'($signed(multiple)) : RESIDUAL_W'($signed(multiple));
  endfunction

  logic [2:0]            level_i;
  logic [2:0]            level_q;
  logic [RESIDUAL_W-1:0] cancelled_re;
  logic [RESIDUAL_W-1:0] cancelled_im;

  assign level_i = survivor_symbol[5:3];
  assign level_q = survivor_symbol[2:0];

  assign cancelled_re = RESIDUAL_W'($signed({y_re, 3'b000}))
                      + part(a34_re_multiples, level_i, level_i[2])
                      + part(a34_im_multiples, level_q, !level_q[2])
                      + RESIDUAL_W'(level_i[2]) + RESIDUAL_W'(!level_q[2]);
  assign cancelled_im = RESIDUAL_W'($signed({y_im, 3'b000}))
                      + part(a34_re_multiples, level_q, level_q[2])
                      + part(a34_im_multiples, level_i, level_i[2])
                      + RESIDUAL_W'(level_q[2]) + RESIDUAL_W'(level_i[2]);

  logic                  cancel_valid;
  logic [1:0]            cancel_engine;
  logic [RESIDUAL_W-1:0] cancel_re;
  logic [RESIDUAL_W-1:0] cancel_im;
  logic [P1_W-1:0]       cancel_distance;
  logic [SYM_W-1:0]      cancel_symbol;

  always_ff @(posedge clk) begin
    if (rst) begin
      cancel_valid <= 1'b0;
    end else begin
      cancel_valid <= fetch_valid;
    end
    cancel_engine   <= fetch_count[1:0];
    cancel_re       <= cancelled_re;
    cancel_im       <= cancelled_im;
    cancel_distance <= survivor_distance;
    cancel_symbol   <= survivor_symbol;
  end

  // ==========================================================================
  // Terms
  // ==========================================================================

  logic                                term_valid;
  logic [1:0]                          term_engine;
  logic [3:0]                          term_count;
  logic [7:0][CHILD_VALUE_W-1:0]       load_head;
  logic [7:0][CHILD_VALUE_W-1:0]       load_next;
  logic [6:0][LEVEL_TERM_W-1:0]        load_gap;

  mdet_search_terms #(
    .RESIDUAL_W (RESIDUAL_W)
  ) u_terms (
    .clk             (clk),
    .scan_en         (scan_en),
    .set_load        (level2_begin),
    .a33             (a33),
    .survivor_valid  (cancel_valid),
    .survivor_engine (cancel_engine),
    .cancelled_re    (cancel_re),
    .cancelled_im    (cancel_im),
    .term_valid      (term_valid),
    .term_engine     (term_engine),
    .term_count      (term_count),
    .load_head       (load_head),
    .load_next       (load_next),
    .load_gap        (load_gap)
  );

  logic [RESIDUAL_W-1:0] term_re;
  logic [RESIDUAL_W-1:0] term_im;
  logic [P1_W-1:0]       term_distance;
  logic [SYM_W-1:0]      term_symbol;

  always_ff @(posedge clk) begin
    term_re       <= cancel_re;
    term_im       <= cancel_im;
    term_distance <= cancel_distance;
    term_symbol   <= cancel_symbol;
  end

  // ==========================================================================
  // Lane schedule
  // ==========================================================================

  // lane_count is the child slot 16t + j in the lanes' first stage
  logic [LANE_START-1:0] begin_delay;
  logic                  lane_active;
  logic [4:0]            lane_count;
  logic                  context_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      begin_delay <= '0;
      lane_active <= 1'b0;
      lane_count  <= '0;
    end else begin
      begin_delay <= {begin_delay[LANE_START-2:0], level2_begin};
      if (begin_delay[LANE_START-1]) begin
        lane_active <= 1'b1;
        lane_count  <= '0;
      end else if (lane_active) begin
        lane_count <= lane_count + 5'd1;
        if (lane_count == 5'd31) begin
          lane_active <= 1'b0;
        end
      end
    end
  end

  assign context_load = begin_delay[LANE_START-1] || (lane_active && lane_count == 5'd15);

  // The lanes' contexts and a33 x {1,3,5,7} are clocked only at the first
  // child of each round. a33 still holds this subcarrier's value at round 1.
  logic context_clk;

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_load),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  logic [MULTIPLE_W-1:0]      a33_wide;
  logic [3:0][MULTIPLE_W-1:0] a33_multiples;

  assign a33_wide = MULTIPLE_W'($signed(a33));

  always_ff @(posedge context_clk) begin
    a33_multiples[0] <= a33_wide;
    a33_multiples[1] <= a33_wide + (a33_wide << 1);
    a33_multiples[2] <= a33_wide + (a33_wide << 2);
    a33_multiples[3] <= (a33_wide << 3) - a33_wide;
  end

  // ==========================================================================
  // Engines and lanes
  // ==========================================================================

  logic [ENGINES-1:0][P2_W-1:0]     lane_distance;
  logic [ENGINES-1:0][2*SYM_W-1:0]  lane_symbols;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    localparam int DELAY = ENGINES - 1 - e;

    logic       load;
    logic [2:0] child_column;
    logic [2:0] child_level;

    assign load = term_valid && term_engine == 2'(e);

    logic [CONTEXT_W-1:0] survivor_context;

    mdet_search_engine #(
      .CONTEXT_W (CONTEXT_W)
    ) u_engine (
      .clk              (clk),
      .scan_en          (scan_en),
      .load             (load),
      .load_context     ({term_re, term_im, term_distance, term_symbol}),
      .load_head        (load_head),
      .load_next        (load_next),
      .load_gap         (load_gap),
      .load_count       (term_count),
      .child_column     (child_column),
      .child_level      (child_level),
      .survivor_context (survivor_context)
    );

    // Survivor context, held in the engine until its lane's first child
    logic [RESIDUAL_W-1:0] engine_re;
    logic [RESIDUAL_W-1:0] engine_im;
    logic [P1_W-1:0]       engine_distance;
    logic [SYM_W-1:0]      engine_symbol;

    assign {engine_re, engine_im, engine_distance, engine_symbol} = survivor_context;

    // Children delayed into line with engine 3
    logic [2:0] lane_column;
    logic [2:0] lane_level;

    if (DELAY == 0) begin : g_direct
      assign lane_column = child_column;
      assign lane_level  = child_level;
    end else begin : g_delay
      logic [DELAY-1:0][5:0] child_delay;

      always_ff @(posedge clk) begin
        child_delay[0] <= {child_column, child_level};
        for (int d = 1; d < DELAY; d++) begin
          child_delay[d] <= child_delay[d-1];
        end
      end

      assign {lane_column, lane_level} = child_delay[DELAY-1];
    end

    mdet_search_lane #(
      .MULTIPLE_W (MULTIPLE_W),
      .RESIDUAL_W (RESIDUAL_W)
    ) u_lane (
      .clk           (clk),
      .context_clk   (context_clk),
      .load_re       (engine_re),
      .load_im       (engine_im),
      .load_distance (engine_distance),
      .load_symbol   (engine_symbol),
      .a33_multiples (a33_multiples),
      .child_column  (lane_column),
      .child_level   (lane_level),
      .distance      (lane_distance[e]),
      .symbols       (lane_symbols[e])
    );
  end

  // ==========================================================================
  // Lane tags
  // ==========================================================================

  typedef struct packed {
    logic       valid;
    logic [4:0] slot;
  } tag_t;

  tag_t tag_s1;
  tag_t tag_s2;
  tag_t tag_s3;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_s1 <= '0;
      tag_s2 <= '0;
      tag_s3 <= '0;
    end else begin
      tag_s1 <= '{valid: lane_active, slot: lane_count};
      tag_s2 <= tag_s1;
      tag_s3 <= tag_s2;
    end
  end

  // ==========================================================================
  // Pre-sort
  // ==========================================================================

  // The four lanes share the round and j, so n = 16r + j rises with the
  // lane and a tie on P2 goes to the lower lane. A lane without a survivor
  // (round 1 of lane e with e + 4 >= M) carries the empty key.
  logic [ENGINES-1:0][P2_W-1:0]  sort_distance;
  logic [ENGINES-1:0][KEY_W-1:0] key;
  logic [ENGINES-1:0][ENGINES-1:0] order;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      if (tag_s3.slot[4] && e + 4 >= M) begin
        sort_distance[e] = '1;
        key[e]           = '1;
      end else begin
        sort_distance[e] = lane_distance[e];
        key[e]           = {lane_distance[e], NUMBER_W'({tag_s3.slot[4], 2'(e), tag_s3.slot[3:0]})};
      end
    end
  end

  mdet_sorter_rank #(
    .COUNT (ENGINES),
    .WIDTH (P2_W)
  ) u_rank (
    .key    (sort_distance),
    .select (order)
  );

  logic [ENGINES-1:0][KEY_W-1:0]    sorted_key;
  logic [ENGINES-1:0][2*SYM_W-1:0]  sorted_symbols;

  always_comb begin
    for (int r = 0; r < ENGINES; r++) begin
      sorted_key[r]     = '0;
      sorted_symbols[r] = '0;
      for (int e = 0; e < ENGINES; e++) begin
        sorted_key[r]     = sorted_key[r] | ({KEY_W{order[r][e]}} & key[e]);
        sorted_symbols[r] = sorted_symbols[r] | ({(2*SYM_W){order[r][e]}} & lane_symbols[e]);
      end
    end
  end

  tag_t tag_sorted;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_sorted <= '0;
    end else begin
      tag_sorted <= tag_s3;
    end
    candidate_key     <= sorted_key;
    candidate_symbols <= sorted_symbols;
  end

  assign candidate_valid = tag_sorted.valid;
  assign candidate_first = tag_sorted.valid && tag_sorted.slot == 5'd0;
  assign candidate_last  = tag_sorted.valid && tag_sorted.slot == 5'd31;

endmodule
