// ============================================================================
// mdet.sv
// Fermoy-MDET top level
// ============================================================================

module mdet
  import mdet_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] in_data,
  input  logic         in_valid,
  input  logic         in_last,
  output logic         in_ready,
  output logic [127:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Resets and scan
  // ==========================================================================

  logic       core_rst_n;
  logic       cfg_rst_sync_n;
  logic       rst;
  logic       cfg_rst;
  logic [7:0] scan_in_unused;

  reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (cfg_rst_sync_n)
  );

  assign rst     = ~core_rst_n;
  assign cfg_rst = ~cfg_rst_sync_n;

  // Chains are stitched after placement
  assign scan_out       = '0;
  assign scan_in_unused = scan_in;

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  logic                   read_request;
  logic                   record_waiting;
  logic [23:0][VAL_W-1:0] record_group_a;
  logic [7:0][VAL_W-1:0]  record_group_b;
  logic [3:0][1:0]        record_order;
  logic                   record_kept;
  logic                   record_dropped;
  logic                   buffer_full;
  logic                   buffer_holding;

  mdet_input_buffer u_input_buffer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_last        (in_last),
    .in_ready       (in_ready),
    .read_request   (read_request),
    .record_waiting (record_waiting),
    .record_group_a (record_group_a),
    .record_group_b (record_group_b),
    .record_order   (record_order),
    .record_kept    (record_kept),
    .record_dropped (record_dropped),
    .buffer_full    (buffer_full),
    .buffer_holding (buffer_holding)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                   run;
  logic [3:0]             llr_shift;
  logic                   labels;
  logic [7:0]             fifo_level;
  logic                   beat_valid;
  logic                   start;
  logic [7:0][VAL_W-1:0]  search_a_values;
  logic [7:0][VAL_W-1:0]  search_b_values;
  logic [15:0][VAL_W-1:0] combiner_values;
  logic [3:0][1:0]        order;
  logic                   in_flight;

  mdet_sequencer u_sequencer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .run             (run),
    .record_waiting  (record_waiting),
    .fifo_level      (fifo_level),
    .fifo_write      (beat_valid),
    .read_request    (read_request),
    .record_group_a  (record_group_a),
    .record_group_b  (record_group_b),
    .record_order    (record_order),
    .start           (start),
    .search_a_values (search_a_values),
    .search_b_values (search_b_values),
    .combiner_values (combiner_values),
    .order           (order),
    .in_flight       (in_flight)
  );

  // ==========================================================================
  // Search units
  // ==========================================================================

  logic                    list_valid_a;
  logic                    list_valid_b;
  logic [M-1:0][SYM_W-1:0] a_k1;
  logic [M-1:0][SYM_W-1:0] a_k2;
  logic [M-1:0][P2_W-1:0]  a_p2;
  logic [M-1:0][SYM_W-1:0] b_k1;
  logic [M-1:0][SYM_W-1:0] b_k2;
  logic [M-1:0][P2_W-1:0]  b_p2_unused;

  // R44, R34, R33, z4, z3
  mdet_search_unit u_search_a (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (start),
    .a44        (search_a_values[0]),
    .a34_re     (search_a_values[1]),
    .a34_im     (search_a_values[2]),
    .a33        (search_a_values[3]),
    .y4_re      (search_a_values[4]),
    .y4_im      (search_a_values[5]),
    .y3_re      (search_a_values[6]),
    .y3_im      (search_a_values[7]),
    .list_valid (list_valid_a),
    .list_k1    (a_k1),
    .list_k2    (a_k2),
    .list_p2    (a_p2)
  );

  // Rr44, Rr34, Rr33, zr4, zr3
  mdet_search_unit u_search_b (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (start),
    .a44        (search_b_values[0]),
    .a34_re     (search_b_values[1]),
    .a34_im     (search_b_values[2]),
    .a33        (search_b_values[3]),
    .y4_re      (search_b_values[4]),
    .y4_im      (search_b_values[5]),
    .y3_re      (search_b_values[6]),
    .y3_im      (search_b_values[7]),
    .list_valid (list_valid_b),
    .list_k1    (b_k1),
    .list_k2    (b_k2),
    .list_p2    (b_p2_unused)
  );

  // ==========================================================================
  // Combiner
  // ==========================================================================

  logic [1:0]                  pair_valid;
  logic                        pair_first;
  logic                        pair_last;
  logic [1:0][DIST_W-1:0]      pair_dist;
  logic [1:0][4*SYM_W-1:0]     pair_bits;

  // Group A values 8 to 23 from delay line stage 2
  mdet_combiner u_combiner (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .list_valid (list_valid_a & list_valid_b),
    .a_k1       (a_k1),
    .a_k2       (a_k2),
    .a_p2       (a_p2),
    .b_k1       (b_k1),
    .b_k2       (b_k2),
    .r24_re     (combiner_values[0]),
    .r24_im     (combiner_values[1]),
    .r23_re     (combiner_values[2]),
    .r23_im     (combiner_values[3]),
    .r22        (combiner_values[4]),
    .z2_re      (combiner_values[5]),
    .z2_im      (combiner_values[6]),
    .r14_re     (combiner_values[7]),
    .r14_im     (combiner_values[8]),
    .r13_re     (combiner_values[9]),
    .r13_im     (combiner_values[10]),
    .r12_re     (combiner_values[11]),
    .r12_im     (combiner_values[12]),
    .r11        (combiner_values[13]),
    .z1_re      (combiner_values[14]),
    .z1_im      (combiner_values[15]),
    .pair_valid (pair_valid),
    .pair_first (pair_first),
    .pair_last  (pair_last),
    .pair_dist  (pair_dist),
    .pair_bits  (pair_bits)
  );

  // ==========================================================================
  // LLR unit
  // ==========================================================================

  logic [NUM_LLR*LLR_W-1:0] beat_llr;

  mdet_llr_unit u_llr (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .pair_valid (pair_valid),
    .pair_first (pair_first),
    .pair_last  (pair_last),
    .pair_dist  (pair_dist),
    .pair_bits  (pair_bits),
    .order      (order),
    .llr_shift  (llr_shift),
    .labels     (labels),
    .beat_valid (beat_valid),
    .beat_llr   (beat_llr)
  );

  // ==========================================================================
  // Output FIFO
  // ==========================================================================

  logic beat_sent;

  mdet_output_fifo u_output_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_llr   (beat_llr),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .fifo_level (fifo_level),
    .beat_sent  (beat_sent)
  );

  // ==========================================================================
  // Register port and registers
  // ==========================================================================

  logic        core_write;
  logic [5:0]  core_addr;
  logic [31:0] core_wdata;
  logic [31:0] core_rdata;
  logic        busy;

  mdet_reg_port u_reg_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst    (cfg_rst),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .core_write (core_write),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_rdata (core_rdata)
  );

  assign busy = buffer_holding | in_flight | (fifo_level != '0);

  mdet_regs u_regs (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .reg_write      (core_write),
    .reg_addr       (core_addr),
    .reg_wdata      (core_wdata),
    .reg_rdata      (core_rdata),
    .record_kept    (record_kept),
    .record_dropped (record_dropped),
    .beat_sent      (beat_sent),
    .busy           (busy),
    .buffer_full    (buffer_full),
    .fifo_level     (fifo_level),
    .run            (run),
    .llr_shift      (llr_shift),
    .labels         (labels)
  );

endmodule
