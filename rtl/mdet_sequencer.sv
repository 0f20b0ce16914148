// ============================================================================
// mdet_sequencer.sv
// Subcarrier start, FIFO credits and record field delay line
// ============================================================================

module mdet_sequencer
  import mdet_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // Start conditions
  input  logic                        run,
  input  logic                        record_waiting,
  input  logic [7:0]                  fifo_level,
  input  logic                        fifo_write,
  output logic                        read_request,

  // Record register, valid in cycle 2
  input  logic [23:0][VAL_W-1:0]      record_group_a,
  input  logic [7:0][VAL_W-1:0]       record_group_b,
  input  logic [3:0][1:0]             record_order,

  // Search units, valid with start in cycle 3
  output logic                        start,
  output logic [7:0][VAL_W-1:0]       search_a_values,
  output logic [7:0][VAL_W-1:0]       search_b_values,

  // Later consumers
  output logic [15:0][VAL_W-1:0]      combiner_values,
  output logic [3:0][1:0]             order,

  output logic                        in_flight
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int FIFO_DEPTH   = 128;
  localparam int LEVEL_W      = 8;
  localparam int FLIGHT_W     = 3;
  localparam int SLOT_W       = $clog2(SLOT);
  localparam int STAGES       = 4;

  // read_request is seen in cycle -2, stage 0 loads at edge T_START
  localparam int REQUEST_LEAD = 2;
  localparam int LOAD_DELAY   = REQUEST_LEAD + T_START - 1;

  // ==========================================================================
  // Start decision
  // ==========================================================================

  logic [SLOT_W-1:0]   slot_wait;
  logic [FLIGHT_W-1:0] flight_count;
  logic [LEVEL_W:0]    reserved;
  logic                credit;
  logic                start_now;

  assign reserved  = {1'b0, fifo_level} + (LEVEL_W + 1)'(flight_count);
  assign credit    = reserved < (LEVEL_W + 1)'(FIFO_DEPTH);
  assign start_now = record_waiting & run & credit & (slot_wait == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_request <= 1'b0;
      slot_wait    <= '0;
      flight_count <= '0;
    end else begin
      read_request <= start_now;
      if (start_now) begin
        slot_wait <= SLOT_W'(SLOT - 1);
      end else if (slot_wait != '0) begin
        slot_wait <= slot_wait - 1'b1;
      end
      flight_count <= flight_count + FLIGHT_W'(start_now) - FLIGHT_W'(fifo_write);
    end
  end

  assign in_flight = (flight_count != '0);

  // ==========================================================================
  // Stage load strobes
  // ==========================================================================

  logic [LOAD_DELAY-1:0] request_delay;
  logic [STAGES-1:0]     stage_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_delay <= '0;
      start         <= 1'b0;
    end else begin
      request_delay <= {request_delay[LOAD_DELAY-2:0], read_request};
      start         <= stage_load[0];
    end
  end

  assign stage_load[0] = request_delay[LOAD_DELAY-1];

  // Starts are a slot apart, so one timer per stage is enough
  for (genvar stage = 1; stage < STAGES; stage++) begin : g_timer
    logic              timer_valid;
    logic [SLOT_W-1:0] timer_count;

    assign stage_load[stage] = timer_valid & (timer_count == SLOT_W'(SLOT - 1));

    always_ff @(posedge clk) begin
      if (rst) begin
        timer_valid <= 1'b0;
        timer_count <= '0;
      end else if (stage_load[stage-1]) begin
        timer_valid <= 1'b1;
        timer_count <= '0;
      end else if (stage_load[stage]) begin
        timer_valid <= 1'b0;
      end else if (timer_valid) begin
        timer_count <= timer_count + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Distribution registers and delay line
  // ==========================================================================

  logic [STAGES-1:0]                  stage_clk;
  logic [STAGES-2:0][15:0][VAL_W-1:0] stage_combiner;
  logic [STAGES-1:0][3:0][1:0]        stage_order;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage] | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Stage 0, loaded at edge 3 with the search unit operands
  always_ff @(posedge stage_clk[0]) begin
    search_a_values   <= record_group_a[7:0];
    search_b_values   <= record_group_b;
    stage_combiner[0] <= record_group_a[23:8];
  end

  // Stages 1 and 2
  for (genvar stage = 1; stage < STAGES - 1; stage++) begin : g_stage
    always_ff @(posedge stage_clk[stage]) begin
      stage_combiner[stage] <= stage_combiner[stage-1];
    end
  end

  // Stream order through all four stages. Unlike the operands it is reset,
  // because it steers the LLR unit's outputs from power-up.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_order
    logic [3:0][1:0] order_in;

    if (stage == 0) begin : g_first
      assign order_in = record_order;
    end else begin : g_next
      assign order_in = stage_order[stage-1];
    end

    always_ff @(posedge stage_clk[stage]) begin
      if (rst) begin
        stage_order[stage] <= '0;
      end else begin
        stage_order[stage] <= order_in;
      end
    end
  end

  assign combiner_values = stage_combiner[STAGES-2];
  assign order           = stage_order[STAGES-1];

endmodule
