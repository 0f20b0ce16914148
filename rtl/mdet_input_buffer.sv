// ============================================================================
// mdet_input_buffer.sv
// Record port, ping-pong SRAM buffer and record read
// ============================================================================

module mdet_input_buffer
  import mdet_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // Record port
  input  logic [127:0]                in_data,
  input  logic                        in_valid,
  input  logic                        in_last,
  output logic                        in_ready,

  // Reader
  input  logic                        read_request,
  output logic                        record_waiting,
  output logic [23:0][VAL_W-1:0]      record_group_a,
  output logic [7:0][VAL_W-1:0]       record_group_b,
  output logic [3:0][1:0]             record_order,

  // Status and counter events
  output logic                        record_kept,
  output logic                        record_dropped,
  output logic                        buffer_full,
  output logic                        buffer_holding
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int PLACES      = 2 ** ADDR_W;
  localparam int COUNT_W     = ADDR_W + 1;
  localparam int BEATS       = 5;
  localparam int BEAT_W      = 2 * WORD_W;
  localparam int INDEX_W     = 3;

  localparam int GROUP_A_W   = 24 * VAL_W;
  localparam int GROUP_B_LSB = 320;
  localparam int GROUP_B_W   = 8 * VAL_W;
  localparam int ORDER_LSB   = 448;
  localparam int ORDER_W     = 8;

  localparam logic [INDEX_W-1:0] LAST_BEAT = INDEX_W'(BEATS - 1);
  localparam logic [INDEX_W-1:0] OVERRUN   = INDEX_W'(BEATS);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic               writer_full;
  logic               transfer;
  logic               port_clk;
  logic               port_valid;
  logic               port_last;
  logic [BEAT_W-1:0]  port_data;
  logic               consume;

  assign in_ready = ~writer_full & ~rst;
  assign transfer = in_valid & in_ready;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (transfer | rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= in_data;
    port_last <= in_last;
  end

  // A beat waits here while the writer has no free place, and in_ready is
  // low for exactly that time, so the register never holds two beats
  assign consume = port_valid & ~writer_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= transfer | (port_valid & ~consume);
    end
  end

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic [INDEX_W-1:0] beat_index;
  logic [INDEX_W-1:0] beat_index_next;
  logic               beat_stored;
  logic               record_end;
  logic               keep;
  logic               drop;
  logic [WORDS-1:0]   word_select;

  assign beat_stored = consume & (beat_index != OVERRUN);
  assign record_end  = consume & port_last;
  assign keep        = record_end & (beat_index == LAST_BEAT);
  assign drop        = record_end & (beat_index != LAST_BEAT);

  always_comb begin
    if (record_end) begin
      beat_index_next = '0;
    end else if (beat_stored) begin
      beat_index_next = beat_index + 1'b1;
    end else begin
      beat_index_next = beat_index;
    end
  end

  // Beat k fills words 2k and 2k+1, the fifth beat word 8
  always_comb begin
    word_select = '0;
    if (beat_index == LAST_BEAT) begin
      word_select[WORDS-1] = 1'b1;
    end else begin
      for (int word = 0; word < WORDS - 1; word++) begin
        word_select[word] = (INDEX_W'(word / 2) == beat_index);
      end
    end
  end

  // ==========================================================================
  // Half ownership
  // ==========================================================================

  logic               writer_half;
  logic [COUNT_W-1:0] writer_count;
  logic [COUNT_W-1:0] writer_count_next;
  logic [COUNT_W-1:0] reader_total;
  logic [COUNT_W-1:0] reader_next;
  logic               reader_done;
  logic               swap;

  assign writer_count_next = writer_count + COUNT_W'(keep);
  assign reader_done       = (reader_next == reader_total) & ~read_request;

  // The half passes at a record boundary, so the next beat opens the other half
  assign swap = reader_done & (writer_count_next != '0) & (beat_index_next == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      writer_half  <= 1'b0;
      writer_count <= '0;
      writer_full  <= 1'b0;
      beat_index   <= '0;
      reader_total <= '0;
      reader_next  <= '0;
    end else begin
      beat_index  <= beat_index_next;
      writer_full <= ~swap & (writer_count_next == COUNT_W'(PLACES));
      if (swap) begin
        writer_half  <= ~writer_half;
        writer_count <= '0;
        reader_total <= writer_count_next;
        reader_next  <= '0;
      end else begin
        writer_count <= writer_count_next;
        if (read_request) begin
          reader_next <= reader_next + 1'b1;
        end
      end
    end
  end

  // The flag trails a read request by a cycle, which the slot spacing covers
  always_ff @(posedge clk) begin
    if (rst) begin
      record_waiting <= 1'b0;
      record_kept    <= 1'b0;
      record_dropped <= 1'b0;
    end else begin
      record_waiting <= (reader_next != reader_total);
      record_kept    <= keep;
      record_dropped <= drop;
    end
  end

  assign buffer_full    = writer_full;
  assign buffer_holding = (writer_count != '0) | (reader_next != reader_total);

  // ==========================================================================
  // Macro input registers
  // ==========================================================================

  logic [1:0][ADDR_W-1:0] pin_addr;
  logic [1:0][WORDS-1:0]  pin_enable;
  logic [1:0][WORDS-1:0]  pin_write;
  logic                   write_clk;
  logic [BEAT_W-1:0]      write_data;

  for (genvar half = 0; half < 2; half++) begin : g_pins
    logic write_here;
    logic read_here;

    assign write_here = beat_stored & (writer_half == 1'(half));
    assign read_here  = read_request & (writer_half != 1'(half));

    always_ff @(posedge clk) begin
      if (rst) begin
        pin_enable[half] <= '0;
        pin_write[half]  <= '0;
      end else begin
        pin_enable[half] <= write_here ? word_select : {WORDS{read_here}};
        pin_write[half]  <= write_here ? word_select : '0;
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        pin_addr[half] <= writer_count[ADDR_W-1:0];
      end else if (read_here) begin
        pin_addr[half] <= reader_next[ADDR_W-1:0];
      end
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat_stored | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= port_data;
  end

  // ==========================================================================
  // Buffer macros
  // ==========================================================================

  logic [1:0][WORDS-1:0][WORD_W-1:0] read_word;

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar word = 0; word < WORDS; word++) begin : g_word
      sram_128x64 u_sram (
        .clk        (clk),
        .enable     (pin_enable[half][word]),
        .write      (pin_write[half][word]),
        .addr       (pin_addr[half]),
        .write_data (write_data[(word % 2) * WORD_W +: WORD_W]),
        .read_data  (read_word[half][word])
      );
    end
  end

  // ==========================================================================
  // Record read
  // ==========================================================================

  logic                         read_issued;
  logic                         read_arrived;
  logic                         record_load;
  logic                         issued_half;
  logic                         arrived_half;
  logic [WORDS*WORD_W-1:0]      read_record;
  logic                         read_clk;
  logic                         record_clk;
  logic [GROUP_A_W-1:0]         read_group_a;
  logic [GROUP_B_W-1:0]         read_group_b;
  logic [ORDER_W-1:0]           read_order;
  logic [WORDS*WORD_W-1:0]      read_record_unused;

  // Address at the pins in cycle -1, data out of the macros in cycle 0
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued  <= 1'b0;
      read_arrived <= 1'b0;
      record_load  <= 1'b0;
      issued_half  <= 1'b0;
      arrived_half <= 1'b0;
    end else begin
      read_issued  <= read_request;
      read_arrived <= read_issued;
      record_load  <= read_arrived;
      issued_half  <= ~writer_half;
      arrived_half <= issued_half;
    end
  end

  assign read_record        = read_word[arrived_half];
  assign read_record_unused = read_record;

  // Read register, loaded at edge 1
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_arrived | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_group_a <= read_record[GROUP_A_W-1:0];
    read_group_b <= read_record[GROUP_B_LSB +: GROUP_B_W];
    read_order   <= read_record[ORDER_LSB +: ORDER_W];
  end

  // Record register, loaded at edge 2
  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load | rst),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_group_a <= read_group_a;
    record_group_b <= read_group_b;
    record_order   <= read_order;
  end

endmodule
