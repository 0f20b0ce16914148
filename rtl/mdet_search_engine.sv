// ============================================================================
// mdet_search_engine.sv
// Best-first child enumeration, one child a cycle
// ============================================================================

module mdet_search_engine
  import mdet_pkg::*;
#(
  parameter int CONTEXT_W = 55
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          load,
  input  logic [CONTEXT_W-1:0]          load_context,
  input  logic [7:0][CHILD_VALUE_W-1:0] load_head,
  input  logic [7:0][CHILD_VALUE_W-1:0] load_next,
  input  logic [6:0][LEVEL_TERM_W-1:0]  load_gap,
  input  logic [3:0]                    load_count,
  output logic [2:0]                    child_column,
  output logic [2:0]                    child_level,
  output logic [CONTEXT_W-1:0]          survivor_context
);

  // Head of an emptied column, above every F
  localparam logic [CHILD_VALUE_W-1:0] EMPTY = {1'b0, {(CHILD_VALUE_W-1){1'b1}}};

  // Column i holds in-phase level i. Its head is F at place pointer[i] of
  // the quadrature order and its next value F at the place after, except
  // for the column taken in the previous cycle, whose next value is
  // refilled from its new head and the step to the following place.
  logic [7:0][CHILD_VALUE_W-1:0] head;
  logic [7:0][CHILD_VALUE_W-1:0] next;
  logic [7:0][3:0]               pointer;
  logic [6:0][LEVEL_TERM_W-1:0]  gap;
  logic [3:0]                    count;
  logic                          pending;
  logic [2:0]                    pending_column;
  logic [3:0]                    pending_pointer;

  // ==========================================================================
  // Smallest head
  // ==========================================================================

  // Pairwise tree with the lower column on the left, which wins a tie
  logic [3:0][CHILD_VALUE_W-1:0] pair_value;
  logic [3:0][2:0]               pair_column;
  logic [1:0][CHILD_VALUE_W-1:0] quad_value;
  logic [1:0][2:0]               quad_column;
  logic [2:0]                    chosen;
  logic [3:0]                    chosen_pointer;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if ($signed(head[2*p+1]) < $signed(head[2*p])) begin
        pair_value[p]  = head[2*p+1];
        pair_column[p] = 3'(2 * p + 1);
      end else begin
        pair_value[p]  = head[2*p];
        pair_column[p] = 3'(2 * p);
      end
    end
    for (int p = 0; p < 2; p++) begin
      if ($signed(pair_value[2*p+1]) < $signed(pair_value[2*p])) begin
        quad_value[p]  = pair_value[2*p+1];
        quad_column[p] = pair_column[2*p+1];
      end else begin
        quad_value[p]  = pair_value[2*p];
        quad_column[p] = pair_column[2*p];
      end
    end
    chosen         = $signed(quad_value[1]) < $signed(quad_value[0]) ? quad_column[1] : quad_column[0];
    chosen_pointer = pointer[chosen];
  end

  // ==========================================================================
  // Refill of the previous cycle's column
  // ==========================================================================

  logic [CHILD_VALUE_W-1:0] refill;

  assign refill = pending_pointer >= 4'd7 ? EMPTY
                : head[pending_column] + CHILD_VALUE_W'(gap[pending_pointer[2:0]]);

  // ==========================================================================
  // Survivor
  // ==========================================================================

  // The steps, the order count and the lane's context change only at a load
  logic load_clk;

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    gap              <= load_gap;
    count            <= load_count;
    survivor_context <= load_context;
  end

  // ==========================================================================
  // Columns
  // ==========================================================================

  always_ff @(posedge clk) begin
    child_column <= chosen;
    child_level  <= quadrature_level(count, chosen_pointer[2:0]);

    if (load) begin
      head    <= load_head;
      next    <= load_next;
      pointer <= '0;
      pending <= 1'b0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (3'(i) == chosen) begin
          head[i]    <= pending && pending_column == 3'(i) ? refill : next[i];
          pointer[i] <= pointer[i] + 4'd1;
        end else if (pending && pending_column == 3'(i)) begin
          next[i] <= refill;
        end
      end
      pending         <= 1'b1;
      pending_column  <= chosen;
      pending_pointer <= chosen_pointer + 4'd1;
    end
  end

endmodule
