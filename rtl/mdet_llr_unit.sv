// ============================================================================
// mdet_llr_unit.sv
// Max-log LLRs from the complete distances
// ============================================================================

module mdet_llr_unit
  import mdet_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // Pairs
  input  logic [1:0]                     pair_valid,
  input  logic                           pair_first,
  input  logic                           pair_last,
  input  logic [1:0][DIST_W-1:0]         pair_dist,
  input  logic [1:0][NUM_LLR-1:0]        pair_bits,

  // Fields and control
  input  logic [3:0][1:0]                order,
  input  logic [3:0]                     llr_shift,
  input  logic                           labels,

  // Beat
  output logic                           beat_valid,
  output logic [NUM_LLR*LLR_W-1:0]       beat_llr
);

  localparam int BITS_PER_SYMBOL = NUM_LLR / 4;

  // ==========================================================================
  // Lane selection
  // ==========================================================================

  // For each position and bit value the smaller distance of the two lanes is
  // chosen a cycle ahead, so that the minimum loop holds one compare only.
  // Lane 0 wins a tie.
  logic                    lane0_wins;
  logic [NUM_LLR-1:0][1:0] in_lane0;
  logic [NUM_LLR-1:0][1:0] in_lane1;

  assign lane0_wins = pair_dist[0] <= pair_dist[1];

  always_comb begin
    for (int p = 0; p < NUM_LLR; p++) begin
      in_lane0[p][0] = pair_valid[0] & ~pair_bits[0][p];
      in_lane0[p][1] = pair_valid[0] & pair_bits[0][p];
      in_lane1[p][0] = pair_valid[1] & ~pair_bits[1][p];
      in_lane1[p][1] = pair_valid[1] & pair_bits[1][p];
    end
  end

  logic [1:0][DIST_W-1:0]  select_distance;
  logic [NUM_LLR-1:0][1:0] select_lane1;
  logic [NUM_LLR-1:0][1:0] select_any;
  logic                    select_first;
  logic                    select_last;

  always_ff @(posedge clk) begin
    select_distance <= pair_dist;
    select_lane1    <= in_lane1 & ~(in_lane0 & {(2 * NUM_LLR){lane0_wins}});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_any   <= '0;
      select_first <= 1'b0;
      select_last  <= 1'b0;
    end else begin
      select_any   <= in_lane0 | in_lane1;
      select_first <= pair_first;
      select_last  <= pair_last;
    end
  end

  // ==========================================================================
  // Minima
  // ==========================================================================

  logic [NUM_LLR-1:0][1:0][DIST_W-1:0] minimum;

  for (genvar p = 0; p < NUM_LLR; p++) begin : g_position
    for (genvar v = 0; v < 2; v++) begin : g_value
      mdet_llr_minimum u_minimum (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .first          (select_first),
        .any            (select_any[p][v]),
        .take_lane1     (select_lane1[p][v]),
        .distance_lane0 (select_distance[0]),
        .distance_lane1 (select_distance[1]),
        .minimum        (minimum[p][v])
      );
    end
  end

  // ==========================================================================
  // LLR stage control
  // ==========================================================================

  logic       llr_go;
  logic       beat_go;
  logic [3:0] shift;
  logic       labelling;

  // The shift and the labelling are sampled together, as the differences
  // are formed
  always_ff @(posedge clk) begin
    if (rst) begin
      llr_go     <= 1'b0;
      beat_go    <= 1'b0;
      beat_valid <= 1'b0;
      shift      <= '0;
      labelling  <= 1'b0;
    end else begin
      llr_go     <= select_last;
      beat_go    <= llr_go;
      beat_valid <= beat_go;
      if (llr_go) begin
        shift     <= llr_shift;
        labelling <= labels;
      end
    end
  end

  // ==========================================================================
  // Difference, shift and saturation
  // ==========================================================================

  logic scale_clk;

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (llr_go | rst),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  logic [NUM_LLR-1:0][LLR_W-1:0] llr;

  for (genvar p = 0; p < NUM_LLR; p++) begin : g_scale
    mdet_llr_scale u_scale (
      .clk      (scale_clk),
      .min_zero (minimum[p][0]),
      .min_one  (minimum[p][1]),
      .shift    (shift),
      .llr      (llr[p])
    );
  end

  // ==========================================================================
  // Stream order and bit labelling
  // ==========================================================================

  // Each stream takes the lowest ordered column that names it, else zeros.
  // The choice is decoded and registered with the differences, which keeps
  // the order fields off the saturation path.
  logic [3:0][3:0] take_column;
  logic [3:0][3:0] stream_column;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int c = 0; c < 4; c++) begin
        take_column[t][c] = (order[c] == 2'(t));
        for (int lower = 0; lower < c; lower++) begin
          take_column[t][c] = take_column[t][c] & (order[lower] != 2'(t));
        end
      end
    end
  end

  always_ff @(posedge scale_clk) begin
    stream_column <= take_column;
  end

  logic [3:0][BITS_PER_SYMBOL-1:0][LLR_W-1:0] column_llr;
  logic [3:0][BITS_PER_SYMBOL-1:0][LLR_W-1:0] stream_llr;
  logic [3:0][BITS_PER_SYMBOL-1:0][LLR_W-1:0] placed_llr;

  assign column_llr = llr;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      stream_llr[t] = '0;
      for (int c = 0; c < 4; c++) begin
        stream_llr[t] = stream_llr[t] | (column_llr[c] & {(BITS_PER_SYMBOL*LLR_W){stream_column[t][c]}});
      end
    end
  end

  // Beat place 6t + i holds b(i) of stream t. The 802.11 bits b(0) to b(5)
  // are symbol bits 5 down to 0. The 36.211 bits are the complements of
  // symbol bits 5, 2, 4, 1, 3 and 0, so their LLRs are negated.
  localparam int BIT_80211 [BITS_PER_SYMBOL] = '{5, 4, 3, 2, 1, 0};
  localparam int BIT_36211 [BITS_PER_SYMBOL] = '{5, 2, 4, 1, 3, 0};

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < BITS_PER_SYMBOL; i++) begin
        if (labelling) begin
          placed_llr[t][i] = -stream_llr[t][BIT_36211[i]];
        end else begin
          placed_llr[t][i] = stream_llr[t][BIT_80211[i]];
        end
      end
    end
  end

  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_go | rst),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (rst) begin
      beat_llr <= '0;
    end else begin
      beat_llr <= placed_llr;
    end
  end

endmodule
