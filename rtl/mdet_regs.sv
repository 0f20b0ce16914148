// ============================================================================
// mdet_regs.sv
// Control and status registers
// ============================================================================

module mdet_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Access from the register port
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Counter events
  input  logic        record_kept,
  input  logic        record_dropped,
  input  logic        beat_sent,

  // Status
  input  logic        busy,
  input  logic        buffer_full,
  input  logic [7:0]  fifo_level,

  // Control
  output logic        run,
  output logic [3:0]  llr_shift,
  output logic        labels
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [5:0]  ADDR_ID              = 6'h00;
  localparam logic [5:0]  ADDR_CTRL            = 6'h01;
  localparam logic [5:0]  ADDR_STATUS          = 6'h02;
  localparam logic [5:0]  ADDR_RECORDS_IN      = 6'h03;
  localparam logic [5:0]  ADDR_RECORDS_DROPPED = 6'h04;
  localparam logic [5:0]  ADDR_SUBCARRIERS_OUT = 6'h05;

  localparam logic [31:0] ID_VALUE             = 32'h4D44_4554;
  localparam logic        RUN_RESET            = 1'b1;
  localparam logic [3:0]  SHIFT_RESET          = 4'd9;
  localparam logic        LABELS_RESET         = 1'b0;
  localparam logic [15:0] DROPPED_MAX          = 16'hFFFF;

  // ==========================================================================
  // CTRL
  // ==========================================================================

  logic        ctrl_write;
  logic        ctrl_clk;
  logic [31:0] wdata_unused;

  assign ctrl_write   = reg_write & (reg_addr == ADDR_CTRL);
  assign wdata_unused = reg_wdata;

  clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (ctrl_write | rst),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      run       <= RUN_RESET;
      labels    <= LABELS_RESET;
      llr_shift <= SHIFT_RESET;
    end else begin
      run       <= reg_wdata[0];
      labels    <= reg_wdata[4];
      llr_shift <= reg_wdata[11:8];
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic        in_clear;
  logic        dropped_clear;
  logic        out_clear;
  logic        dropped_clk;
  logic [31:0] records_in;
  logic [15:0] records_dropped;
  logic [31:0] subcarriers_out;

  assign in_clear      = reg_write & (reg_addr == ADDR_RECORDS_IN);
  assign dropped_clear = reg_write & (reg_addr == ADDR_RECORDS_DROPPED);
  assign out_clear     = reg_write & (reg_addr == ADDR_SUBCARRIERS_OUT);

  mdet_event_counter #(
    .WIDTH (32)
  ) u_records_in (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (in_clear),
    .increment (record_kept),
    .count     (records_in)
  );

  mdet_event_counter #(
    .WIDTH (32)
  ) u_subcarriers_out (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (out_clear),
    .increment (beat_sent),
    .count     (subcarriers_out)
  );

  // Dropped records saturate; a clear in the cycle of a drop leaves 1
  clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (dropped_clear | record_dropped | rst),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (rst) begin
      records_dropped <= '0;
    end else if (dropped_clear) begin
      records_dropped <= 16'(record_dropped);
    end else if (records_dropped != DROPPED_MAX) begin
      records_dropped <= records_dropped + 1'b1;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (reg_addr)
      ADDR_ID:              reg_rdata = ID_VALUE;
      ADDR_CTRL:            reg_rdata = {20'd0, llr_shift, 3'd0, labels, 3'd0, run};
      ADDR_STATUS:          reg_rdata = {16'd0, fifo_level, 6'd0, buffer_full, busy};
      ADDR_RECORDS_IN:      reg_rdata = records_in;
      ADDR_RECORDS_DROPPED: reg_rdata = {16'd0, records_dropped};
      ADDR_SUBCARRIERS_OUT: reg_rdata = subcarriers_out;
      default:              reg_rdata = '0;
    endcase
  end

endmodule
