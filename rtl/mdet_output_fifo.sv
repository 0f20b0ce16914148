// ============================================================================
// mdet_output_fifo.sv
// LLR beat FIFO in two register files, output register
// ============================================================================

module mdet_output_fifo
  import mdet_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // LLR unit
  input  logic                        beat_valid,
  input  logic [NUM_LLR*LLR_W-1:0]    beat_llr,

  // Output port
  output logic [127:0]                out_data,
  output logic                        out_valid,
  input  logic                        out_ready,

  // Status and counter events
  output logic [7:0]                  fifo_level,
  output logic                        beat_sent
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int DEPTH   = 128;
  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = PTR_W + 1;
  localparam int SEQ_W   = 8;
  localparam int BEAT_W  = 128;
  localparam int BANKS   = 2;
  localparam int BANK_W  = BEAT_W / BANKS;
  localparam int SLOTS   = 3;
  localparam int SLOT_W  = 2;

  // ==========================================================================
  // Pointers and levels
  // ==========================================================================

  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] stored;
  logic [SEQ_W-1:0]   sequence_count;
  logic [SLOT_W-1:0]  held;
  logic [SLOT_W-1:0]  held_next;
  logic [SLOT_W:0]    claimed;
  logic               held_any;
  logic               read_now;
  logic               read_pending;
  logic               pop;
  logic [7:0]         level_kept;
  logic [7:0]         level_after_pop;

  // Slot 0 of the output queue is the output register. A read is issued
  // only when a slot is sure to be free for its data. This keeps out_ready
  // away from the macro pins, and three slots still pass a beat every
  // cycle while out_ready is high.
  assign claimed   = {1'b0, held} + (SLOT_W + 1)'(read_pending);
  assign read_now  = (stored != '0) & (claimed < (SLOT_W + 1)'(SLOTS));
  assign out_valid = held_any & ~rst;
  assign pop       = out_valid & out_ready;
  assign beat_sent = pop;
  assign held_next = held + SLOT_W'(read_pending) - SLOT_W'(pop);

  // out_ready only selects between two levels formed from registers
  assign level_kept      = fifo_level + 8'(beat_valid);
  assign level_after_pop = level_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr      <= '0;
      read_ptr       <= '0;
      stored         <= '0;
      fifo_level     <= '0;
      sequence_count <= '0;
      read_pending   <= 1'b0;
      held           <= '0;
      held_any       <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_ptr      <= write_ptr + 1'b1;
        sequence_count <= sequence_count + 1'b1;
      end
      if (read_now) begin
        read_ptr <= read_ptr + 1'b1;
      end
      stored       <= stored + COUNT_W'(beat_valid) - COUNT_W'(read_now);
      fifo_level   <= pop ? level_after_pop : level_kept;
      read_pending <= read_now;
      held         <= held_next;
      held_any     <= (held_next != '0);
    end
  end

  // ==========================================================================
  // Register file macros
  // ==========================================================================

  logic [BEAT_W-1:0]            write_beat;
  logic [BANKS-1:0][BANK_W-1:0] read_beat;

  assign write_beat = {sequence_count, beat_llr};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    regfile_128x64 u_regfile (
      .clk          (clk),
      .write_enable (beat_valid),
      .write_addr   (write_ptr),
      .write_data   (write_beat[bank * BANK_W +: BANK_W]),
      .read_enable  (read_now),
      .read_addr    (read_ptr),
      .read_data    (read_beat[bank])
    );
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  // out_ready arrives late, so both next values of each slot are formed
  // from registers and out_ready only selects between them
  logic [SLOTS-1:0][BEAT_W-1:0] slot_data;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic              slot_clk;
    logic              arrive_hold;
    logic [BEAT_W-1:0] shifted;

    assign arrive_hold = read_pending & (held == SLOT_W'(slot));

    if (slot == SLOTS - 1) begin : g_tail
      assign shifted = read_beat;
    end else begin : g_body
      logic arrive_pop;

      assign arrive_pop = read_pending & (held == SLOT_W'(slot + 1));
      assign shifted    = arrive_pop ? read_beat : slot_data[slot+1];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pop | arrive_hold | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (rst) begin
        slot_data[slot] <= '0;
      end else if (pop) begin
        slot_data[slot] <= shifted;
      end else begin
        slot_data[slot] <= read_beat;
      end
    end
  end

  assign out_data = slot_data[0];

endmodule
