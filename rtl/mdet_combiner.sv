// ============================================================================
// mdet_combiner.sv
// Full candidates and their complete distances
// ============================================================================

module mdet_combiner
  import mdet_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // Survivor lists
  input  logic                           list_valid,
  input  logic [M-1:0][SYM_W-1:0]        a_k1,
  input  logic [M-1:0][SYM_W-1:0]        a_k2,
  input  logic [M-1:0][P2_W-1:0]         a_p2,
  input  logic [M-1:0][SYM_W-1:0]        b_k1,
  input  logic [M-1:0][SYM_W-1:0]        b_k2,

  // Record fields
  input  logic signed [VAL_W-1:0]        r11,
  input  logic signed [VAL_W-1:0]        r12_re,
  input  logic signed [VAL_W-1:0]        r12_im,
  input  logic signed [VAL_W-1:0]        r13_re,
  input  logic signed [VAL_W-1:0]        r13_im,
  input  logic signed [VAL_W-1:0]        r14_re,
  input  logic signed [VAL_W-1:0]        r14_im,
  input  logic signed [VAL_W-1:0]        r22,
  input  logic signed [VAL_W-1:0]        r23_re,
  input  logic signed [VAL_W-1:0]        r23_im,
  input  logic signed [VAL_W-1:0]        r24_re,
  input  logic signed [VAL_W-1:0]        r24_im,
  input  logic signed [VAL_W-1:0]        z1_re,
  input  logic signed [VAL_W-1:0]        z1_im,
  input  logic signed [VAL_W-1:0]        z2_re,
  input  logic signed [VAL_W-1:0]        z2_im,

  // Pairs
  output logic [1:0]                     pair_valid,
  output logic                           pair_first,
  output logic                           pair_last,
  output logic [1:0][DIST_W-1:0]         pair_dist,
  output logic [1:0][NUM_LLR-1:0]        pair_bits
);

  // ==========================================================================
  // Sizes and types
  // ==========================================================================

  localparam int HALF        = (M + 1) / 2;
  localparam int ISSUE       = M * HALF;
  localparam int ISSUE_DELAY = SLOT - ISSUE;
  localparam int ROW_W       = $clog2(M);
  localparam int COLUMN_W    = $clog2(HALF);
  localparam int WAIT_W      = $clog2(SLOT);

  localparam int MUL_W       = VAL_W + 3;
  localparam int PA_W        = VAL_W + 6;
  localparam int NB2_W       = VAL_W + 3;
  localparam int NB1_W       = VAL_W + 5;
  localparam int BITS_W      = 2 * SYM_W;
  localparam int NUM_VAL     = 12;

  // Places of the matrix entries among the multiples
  localparam int VALUE_R11    = 0;
  localparam int VALUE_R12_RE = 1;
  localparam int VALUE_R12_IM = 2;
  localparam int VALUE_R13_RE = 3;
  localparam int VALUE_R13_IM = 4;
  localparam int VALUE_R14_RE = 5;
  localparam int VALUE_R14_IM = 6;
  localparam int VALUE_R22    = 7;
  localparam int VALUE_R23_RE = 8;
  localparam int VALUE_R23_IM = 9;
  localparam int VALUE_R24_RE = 10;
  localparam int VALUE_R24_IM = 11;

  typedef struct packed {
    logic [SYM_W-1:0]  k4;
    logic [SYM_W-1:0]  k3;
    logic [P2_W-1:0]   p2;
  } list_a_t;

  typedef struct packed {
    logic [SYM_W-1:0]  k2;
    logic [SYM_W-1:0]  k1;
  } list_b_t;

  typedef struct packed {
    logic [PA_W-1:0]   pa2_re;
    logic [PA_W-1:0]   pa2_im;
    logic [PA_W-1:0]   pa1_re;
    logic [PA_W-1:0]   pa1_im;
    logic [P2_W-1:0]   p2;
    logic [BITS_W-1:0] bits;
  } entry_a_t;

  typedef struct packed {
    logic [NB2_W-1:0]  nb2_re;
    logic [NB2_W-1:0]  nb2_im;
    logic [NB1_W-1:0]  nb1_re;
    logic [NB1_W-1:0]  nb1_im;
    logic [BITS_W-1:0] bits;
  } entry_b_t;

  // Gray-coded in-phase and quadrature bits of a symbol
  function automatic logic [SYM_W-1:0] symbol_bits(input logic [SYM_W-1:0] k);
    logic [2:0] level_i;
    logic [2:0] level_q;
    level_i = k[5:3];
    level_q = k[2:0];
    return {level_i ^ (level_i >> 1), level_q ^ (level_q >> 1)};
  endfunction

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Row i of the issue pairs A entry i with every B entry, two a cycle, lane
  // l taking B entry 2 * column + l. The lists are captured in cycle 83, the
  // A partial sums of a row are formed in the cycle before the row and the B
  // partial sums in the cycle before their first use in row 0. The last pair
  // is read in cycle 115. With starts 32 cycles apart the next capture lands
  // after the last row is formed, and the next row 0 after the last pair, so
  // one set of each store suffices. At M below 8 the first row waits
  // ISSUE_DELAY cycles, which keeps the last pair and the LLR beat in the
  // cycles of M = 8.
  logic                capture_valid;
  logic                start;
  logic                issue_active;
  logic [ROW_W-1:0]    row;
  logic [COLUMN_W-1:0] column;
  logic                row_end;
  logic                read_first;
  logic                read_last;
  logic                row_load;
  logic                ring_turn;
  logic                ring_fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= list_valid;
    end
  end

  if (ISSUE_DELAY > 0) begin : g_delay
    logic [WAIT_W-1:0] wait_count;

    always_ff @(posedge clk) begin
      if (rst) begin
        wait_count <= '0;
      end else if (capture_valid) begin
        wait_count <= WAIT_W'(ISSUE_DELAY);
      end else if (wait_count != '0) begin
        wait_count <= wait_count - 1'b1;
      end
    end

    assign start = (wait_count == WAIT_W'(1));
  end else begin : g_no_delay
    assign start = capture_valid;
  end

  assign row_end    = (column == COLUMN_W'(HALF - 1));
  assign read_first = issue_active & (row == '0) & (column == '0);
  assign read_last  = issue_active & (row == ROW_W'(M - 1)) & row_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active <= 1'b0;
      row          <= '0;
      column       <= '0;
    end else if (start) begin
      issue_active <= 1'b1;
      row          <= '0;
      column       <= '0;
    end else if (issue_active) begin
      if (read_last) begin
        issue_active <= 1'b0;
        row          <= '0;
        column       <= '0;
      end else if (row_end) begin
        row    <= row + 1'b1;
        column <= '0;
      end else begin
        column <= column + 1'b1;
      end
    end
  end

  assign row_load  = start | (issue_active & row_end & ~read_last);
  assign ring_turn = start | (issue_active & ~read_last);
  assign ring_fill = start | (issue_active & (row == '0) & ~row_end);

  // ==========================================================================
  // Field capture
  // ==========================================================================

  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (list_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  logic [NUM_VAL-1:0][VAL_W-1:0]      field;
  logic [NUM_VAL-1:0][3:0][MUL_W-1:0] multiple;
  logic [VAL_W-1:0]                   held_z1_re;
  logic [VAL_W-1:0]                   held_z1_im;
  logic [VAL_W-1:0]                   held_z2_re;
  logic [VAL_W-1:0]                   held_z2_im;

  assign field[VALUE_R11]    = r11;
  assign field[VALUE_R12_RE] = r12_re;
  assign field[VALUE_R12_IM] = r12_im;
  assign field[VALUE_R13_RE] = r13_re;
  assign field[VALUE_R13_IM] = r13_im;
  assign field[VALUE_R14_RE] = r14_re;
  assign field[VALUE_R14_IM] = r14_im;
  assign field[VALUE_R22]    = r22;
  assign field[VALUE_R23_RE] = r23_re;
  assign field[VALUE_R23_IM] = r23_im;
  assign field[VALUE_R24_RE] = r24_re;
  assign field[VALUE_R24_IM] = r24_im;

  always_ff @(posedge capture_clk) begin
    held_z1_re <= z1_re;
    held_z1_im <= z1_im;
    held_z2_re <= z2_re;
    held_z2_im <= z2_im;
  end

  // Multiples 1, 3, 5 and 7 of each matrix entry. The low bits of 3v, 5v
  // and 7v repeat bits of v or 3v, and their top bits the sign of v, so only
  // the other bits are stored and synthesis finds no equal registers.
  for (genvar v = 0; v < NUM_VAL; v++) begin : g_value
    logic [MUL_W-1:0] single;
    logic [MUL_W-1:0] times3;
    logic [MUL_W-1:0] times5;
    logic [MUL_W-1:0] times7;
    logic [VAL_W-1:0] held;
    logic [VAL_W-1:0] held3;
    logic [VAL_W-1:0] held5;
    logic [VAL_W-1:0] held7;
    logic             sign;

    assign single = {{(MUL_W-VAL_W){field[v][VAL_W-1]}}, field[v]};
    assign times3 = single + (single << 1);
    assign times5 = single + (single << 2);
    assign times7 = (single << 3) - single;

    always_ff @(posedge capture_clk) begin
      held  <= field[v];
      held3 <= times3[VAL_W:1];
      held5 <= times5[VAL_W+1:2];
      held7 <= times7[VAL_W+1:2];
    end

    assign sign        = held[VAL_W-1];
    assign multiple[v] = {{sign, held7, held3[0], held[0]},
                          {sign, held5, held[1:0]},
                          {sign, sign, held3, held[0]},
                          {sign, sign, sign, held}};
  end

  // ==========================================================================
  // A partial sums
  // ==========================================================================

  logic            queue_a_clk;
  list_a_t [M-1:0] list_a;
  list_a_t [M-1:0] queue_a;

  for (genvar e = 0; e < M; e++) begin : g_list_a
    assign list_a[e] = '{k4: a_k1[e], k3: a_k2[e], p2: a_p2[e]};
  end

  clock_gate u_queue_a_gate (
    .clk         (clk),
    .enable      (list_valid | row_load | rst),
    .test_enable (scan_en),
    .gated_clk   (queue_a_clk)
  );

  // Head holds the entry of the next row
  always_ff @(posedge queue_a_clk) begin
    if (list_valid) begin
      queue_a <= list_a;
    end else begin
      queue_a <= {list_a_t'('0), queue_a[M-1:1]};
    end
  end

  entry_a_t next_a;

  mdet_combiner_partial_a #(
    .MUL_W (MUL_W),
    .PA_W  (PA_W)
  ) u_partial_a (
    .k4     (queue_a[0].k4),
    .k3     (queue_a[0].k3),
    .r13_re (multiple[VALUE_R13_RE]),
    .r13_im (multiple[VALUE_R13_IM]),
    .r14_re (multiple[VALUE_R14_RE]),
    .r14_im (multiple[VALUE_R14_IM]),
    .r23_re (multiple[VALUE_R23_RE]),
    .r23_im (multiple[VALUE_R23_IM]),
    .r24_re (multiple[VALUE_R24_RE]),
    .r24_im (multiple[VALUE_R24_IM]),
    .z1_re  (held_z1_re),
    .z1_im  (held_z1_im),
    .z2_re  (held_z2_re),
    .z2_im  (held_z2_im),
    .pa2_re (next_a.pa2_re),
    .pa2_im (next_a.pa2_im),
    .pa1_re (next_a.pa1_re),
    .pa1_im (next_a.pa1_im)
  );

  assign next_a.p2   = queue_a[0].p2;
  assign next_a.bits = {symbol_bits(queue_a[0].k4), symbol_bits(queue_a[0].k3)};

  logic     row_a_clk;
  entry_a_t row_a;

  clock_gate u_row_a_gate (
    .clk         (clk),
    .enable      (row_load | rst),
    .test_enable (scan_en),
    .gated_clk   (row_a_clk)
  );

  always_ff @(posedge row_a_clk) begin
    row_a <= next_a;
  end

  // ==========================================================================
  // B partial sums, one queue and one ring a lane
  // ==========================================================================

  logic queue_b_clk;
  logic ring_clk;

  clock_gate u_queue_b_gate (
    .clk         (clk),
    .enable      (list_valid | ring_fill | rst),
    .test_enable (scan_en),
    .gated_clk   (queue_b_clk)
  );

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_turn | rst),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  entry_b_t [1:0] ring_head;

  for (genvar l = 0; l < 2; l++) begin : g_lane_b
    // At odd M lane 1 has one entry less, and its last ring place is idle
    localparam int COUNT = (M + 1 - l) / 2;

    list_b_t  [COUNT-1:0] list_b;
    list_b_t  [COUNT-1:0] queue_b;
    entry_b_t             next_b;
    entry_b_t [HALF-1:0]  ring_b;

    for (genvar c = 0; c < COUNT; c++) begin : g_column
      assign list_b[c] = '{k2: b_k2[2 * c + l], k1: b_k1[2 * c + l]};
    end

    always_ff @(posedge queue_b_clk) begin
      if (list_valid) begin
        queue_b <= list_b;
      end else begin
        queue_b <= {list_b_t'('0), queue_b[COUNT-1:1]};
      end
    end

    mdet_combiner_partial_b #(
      .MUL_W (MUL_W),
      .NB2_W (NB2_W),
      .NB1_W (NB1_W)
    ) u_partial_b (
      .k1     (queue_b[0].k1),
      .k2     (queue_b[0].k2),
      .r11    (multiple[VALUE_R11]),
      .r12_re (multiple[VALUE_R12_RE]),
      .r12_im (multiple[VALUE_R12_IM]),
      .r22    (multiple[VALUE_R22]),
      .nb2_re (next_b.nb2_re),
      .nb2_im (next_b.nb2_im),
      .nb1_re (next_b.nb1_re),
      .nb1_im (next_b.nb1_im)
    );

    assign next_b.bits = {symbol_bits(queue_b[0].k2), symbol_bits(queue_b[0].k1)};

    // Row 0 fills the ring at its head, later rows turn it
    always_ff @(posedge ring_clk) begin
      if (ring_fill) begin
        ring_b <= {ring_b[HALF-2:0], next_b};
      end else begin
        ring_b <= {ring_b[HALF-2:0], ring_b[HALF-1]};
      end
    end

    assign ring_head[l] = ring_b[0];
  end

  // ==========================================================================
  // Pair pipeline
  // ==========================================================================

  logic                   stage1_valid;
  logic                   stage1_first;
  logic                   stage1_last;
  logic [P2_W-1:0]        stage1_p2;
  logic [BITS_W-1:0]      stage1_bits_a;
  logic [1:0][BITS_W-1:0] stage1_bits_b;

  logic                   stage2_valid;
  logic                   stage2_first;
  logic                   stage2_last;
  logic [P2_W-1:0]        stage2_p2;
  logic [BITS_W-1:0]      stage2_bits_a;
  logic [1:0][BITS_W-1:0] stage2_bits_b;

  logic                   out_valid;
  logic [BITS_W-1:0]      out_bits_a;
  logic [1:0][BITS_W-1:0] out_bits_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last  <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last  <= 1'b0;
      out_valid    <= 1'b0;
      pair_first   <= 1'b0;
      pair_last    <= 1'b0;
    end else begin
      stage1_valid <= issue_active;
      stage1_first <= read_first;
      stage1_last  <= read_last;
      stage2_valid <= stage1_valid;
      stage2_first <= stage1_first;
      stage2_last  <= stage1_last;
      out_valid    <= stage2_valid;
      pair_first   <= stage2_first;
      pair_last    <= stage2_last;
    end
  end

  // Lane 1 is idle in the last column only at odd M
  if (M % 2 == 1) begin : g_odd
    logic stage1_idle;
    logic stage2_idle;
    logic out_idle;

    always_ff @(posedge clk) begin
      if (rst) begin
        stage1_idle <= 1'b0;
        stage2_idle <= 1'b0;
        out_idle    <= 1'b0;
      end else begin
        stage1_idle <= row_end;
        stage2_idle <= stage1_idle;
        out_idle    <= stage2_idle;
      end
    end

    assign pair_valid = {out_valid & ~out_idle, out_valid};
  end else begin : g_even
    assign pair_valid = {out_valid, out_valid};
  end

  always_ff @(posedge clk) begin
    stage1_p2     <= row_a.p2;
    stage1_bits_a <= row_a.bits;
    stage1_bits_b <= {ring_head[1].bits, ring_head[0].bits};
    stage2_p2     <= stage1_p2;
    stage2_bits_a <= stage1_bits_a;
    stage2_bits_b <= stage1_bits_b;
    out_bits_a    <= stage2_bits_a;
    out_bits_b    <= stage2_bits_b;
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    mdet_combiner_lane #(
      .PA_W  (PA_W),
      .NB2_W (NB2_W),
      .NB1_W (NB1_W)
    ) u_lane (
      .clk      (clk),
      .pa2_re   (row_a.pa2_re),
      .pa2_im   (row_a.pa2_im),
      .pa1_re   (row_a.pa1_re),
      .pa1_im   (row_a.pa1_im),
      .nb2_re   (ring_head[l].nb2_re),
      .nb2_im   (ring_head[l].nb2_im),
      .nb1_re   (ring_head[l].nb1_re),
      .nb1_im   (ring_head[l].nb1_im),
      .p2       (stage2_p2),
      .distance (pair_dist[l])
    );

    // Both lanes share the A symbols of the row
    assign pair_bits[l] = {out_bits_a, out_bits_b[l]};
  end

endmodule
