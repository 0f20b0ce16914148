// ============================================================================
// mdet_reg_port.sv
// Four-phase register port and its clock crossing
// ============================================================================

module mdet_reg_port (
  // Register-port clock domain
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // Core clock domain
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic        core_write,
  output logic [5:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic [31:0] core_rdata
);

  // ==========================================================================
  // Port registers (cfg_clk)
  // ==========================================================================

  logic        req_q;
  logic        we_q;
  logic [5:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    we_q    <= reg_we;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // ==========================================================================
  // Handshake (cfg_clk)
  // ==========================================================================

  // reg_ack falls only once the core has dropped its acknowledge, so a
  // request raised right after it finds the port idle and meets the
  // specification's round trip

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    REQ  = 2'd1,
    ACK  = 2'd2,
    DONE = 2'd3
  } port_state_t;

  port_state_t state;
  logic        core_ack;
  logic        ack_seen;
  logic        cross_req;
  logic        ack_q;
  logic        capture;
  logic        rdata_capture;

  sync_2ff u_ack_sync (
    .clk      (cfg_clk),
    .rst      (cfg_rst),
    .data_in  (core_ack),
    .data_out (ack_seen)
  );

  assign capture       = (state == IDLE) & req_q & ~ack_seen;
  assign rdata_capture = (state == REQ) & ack_seen;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state     <= IDLE;
      cross_req <= 1'b0;
      ack_q     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            cross_req <= 1'b1;
            state     <= REQ;
          end
        end
        REQ: begin
          if (ack_seen) begin
            ack_q <= 1'b1;
            state <= ACK;
          end
        end
        ACK: begin
          if (!req_q) begin
            cross_req <= 1'b0;
            state     <= DONE;
          end
        end
        default: begin
          if (!ack_seen) begin
            ack_q <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign reg_ack = ack_q & ~cfg_rst;

  // ==========================================================================
  // Crossing data (cfg_clk)
  // ==========================================================================

  // The held request fields never change during a reset, because the core
  // can still act on the request for two clk cycles after cross_req falls
  logic        cross_clk;
  logic        cross_we;
  logic [5:0]  cross_addr;
  logic [31:0] cross_wdata;
  logic        rdata_clk;
  logic [31:0] rdata_held;

  clock_gate u_cross_gate (
    .clk         (cfg_clk),
    .enable      (capture | cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    if (capture) begin
      cross_we    <= we_q;
      cross_addr  <= addr_q;
      cross_wdata <= wdata_q;
    end
  end

  clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (rdata_capture | cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (cfg_rst) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= rdata_held;
    end
  end

  // ==========================================================================
  // Access (clk)
  // ==========================================================================

  logic request_seen;
  logic access;
  logic read_capture;
  logic held_clk;

  // The request synchronizer, the acknowledge and the held read data stay
  // out of the core reset. A reset that cleared the acknowledge would let a
  // request still held high be performed a second time. They settle from
  // the register-port reset instead, which clears cross_req.
  sync_2ff u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  (cross_req),
    .data_out (request_seen)
  );

  // No access starts during a core reset, so one that is pending is made
  // in the first cycle after it, against the reset values
  assign access       = request_seen & ~core_ack & ~rst;
  assign read_capture = access & ~cross_we;

  always_ff @(posedge clk) begin
    if (access) begin
      core_ack <= 1'b1;
    end else if (!request_seen) begin
      core_ack <= 1'b0;
    end
  end

  assign core_write = access & cross_we;
  assign core_addr  = cross_addr;
  assign core_wdata = cross_wdata;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (read_capture | rst),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (read_capture) begin
      rdata_held <= core_rdata;
    end
  end

endmodule
