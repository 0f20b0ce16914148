// ============================================================================
// reset_tb.sv
// Control outputs after reset, from an unknown start
// ============================================================================

`timescale 1ns / 1ps

module reset_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  CLK_HIGH_PS  = 471;
  localparam int  CLK_LOW_PS   = 472;
  localparam real CFG_PERIOD   = 5.0;
  localparam int  START_CYCLES = 2;
  localparam int  RESET_CYCLES = 4;
  localparam int  IDLE_CYCLES  = 600;
  localparam int  READY_EDGE   = 2;
  localparam int  PRINT_LIMIT  = 5;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  // The resets are left unknown until the bench asserts them
  logic         clk       = 1'b0;
  logic         cfg_clk   = 1'b0;
  logic         rst_n;
  logic         cfg_rst_n;
  logic [127:0] in_data   = '0;
  logic         in_valid  = 1'b0;
  logic         in_last   = 1'b0;
  logic         out_ready = 1'b1;
  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'b0;
  logic [5:0]   reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en   = 1'b0;
  logic [7:0]   scan_in   = '0;
  wire          in_ready;
  wire  [127:0] out_data;
  wire          out_valid;
  wire  [31:0]  reg_rdata;
  wire          reg_ack;
  wire  [7:0]   scan_out;

  mdet dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_last   (in_last),
    .in_ready  (in_ready),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .scan_en   (scan_en),
    .scan_in   (scan_in)
  );

  // The placed netlist has scan_out off its port list, so the bench reads
  // the net inside the block, which the RTL and every netlist have.
  assign scan_out = dut.scan_out;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial forever begin
    #(CLK_LOW_PS / 1000.0)  clk = 1'b1;
    #(CLK_HIGH_PS / 1000.0) clk = 1'b0;
  end

  initial forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;

  // ==========================================================================
  // Checks
  // ==========================================================================

  typedef enum int {IN_READY, OUT_VALID, REG_ACK, SCAN_OUT, OUTPUTS} output_e;

  string names    [OUTPUTS] = '{"in_ready", "out_valid", "reg_ack", "scan_out"};
  int    widths   [OUTPUTS] = '{1, 1, 1, 8};
  int    samples  [OUTPUTS];
  int    unknown  [OUTPUTS];
  int    wrong    [OUTPUTS];
  int    printed  = 0;
  bit    checking_core = 1'b0;
  bit    checking_cfg  = 1'b0;
  int    core_edges_after_release = -1;

  function automatic string bits(input output_e which, input logic [7:0] value);
    string text = "";
    for (int index = widths[which] - 1; index >= 0; index--)
      text = {text, $sformatf("%b", value[index])};
    return text;
  endfunction

  function automatic void judge(input output_e which, input logic [7:0] value,
                                input logic [7:0] expected, input string when);
    samples[which]++;
    if ($isunknown(value)) begin
      unknown[which]++;
      if (printed++ < PRINT_LIMIT)
        $error("%s is %s at %0.3f ns, %s", names[which], bits(which, value), $realtime, when);
    end else if (value !== expected) begin
      wrong[which]++;
      if (printed++ < PRINT_LIMIT)
        $error("%s is %s at %0.3f ns, %s, expected %s", names[which], bits(which, value),
               $realtime, when, bits(which, expected));
    end
  endfunction

  // in_ready rises in the cycle after the second clk edge of the release
  function automatic logic ready_expected();
    return core_edges_after_release >= READY_EDGE;
  endfunction

  function automatic void check_core(input string when);
    judge(IN_READY, 8'(in_ready), 8'(ready_expected()), when);
    judge(OUT_VALID, 8'(out_valid), 8'h00, when);
    judge(SCAN_OUT, scan_out, 8'h00, when);
    if (out_valid === 1'b1 && $isunknown(out_data))
      $error("out_data unknown while out_valid is high at %0.3f ns", $realtime);
  endfunction

  function automatic void check_cfg(input string when);
    judge(REG_ACK, 8'(reg_ack), 8'h00, when);
    judge(SCAN_OUT, scan_out, 8'h00, when);
    if (reg_ack === 1'b1 && $isunknown(reg_rdata))
      $error("reg_rdata unknown while reg_ack is high at %0.3f ns", $realtime);
  endfunction

  always @(posedge clk)
    if (core_edges_after_release >= 0) core_edges_after_release++;

  always @(negedge clk)
    if (checking_core) check_core(rst_n ? "after the core reset" : "in the core reset");

  always @(negedge cfg_clk)
    if (checking_cfg) check_cfg(cfg_rst_n ? "after the register-port reset" : "in the register-port reset");

  // ==========================================================================
  // Run
  // ==========================================================================

  logic never_set;

  initial begin : watchdog
    #((START_CYCLES + RESET_CYCLES + 8) * CFG_PERIOD
      + (IDLE_CYCLES + 4) * (CLK_HIGH_PS + CLK_LOW_PS) / 1000.0);
    $fatal(1, "time-out before the end of the idle run");
  end

  initial begin : run
    int passed;
    bit ok;

    // A bench variable that was never set shows whether the run has four states
    #0;
    if (never_set !== 1'bx)
      $fatal(1, "the simulation does not start from X, so unknown outputs cannot be seen");

    repeat (START_CYCLES) @(posedge clk);
    $display("before reset: in_ready %b, out_valid %b, reg_ack %b, scan_out %b",
             in_ready, out_valid, reg_ack, scan_out);

    // Both resets at once, away from either clock's edge. Each synchronized
    // reset asserts after the second edge of its own clock, and sampling of
    // that domain's outputs starts at the falling edge that follows.
    @(negedge clk);
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (2) @(posedge clk);
        checking_core = 1'b1;
      end
      begin
        repeat (2) @(posedge cfg_clk);
        checking_cfg = 1'b1;
      end
    join_none

    repeat (RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    core_edges_after_release = 0;

    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    #0.001;

    passed = 0;
    $display("   Output  Samples  Unknown  Wrong  Result");
    for (int which = 0; which < OUTPUTS; which++) begin
      ok = unknown[which] == 0 && wrong[which] == 0 && samples[which] > 0;
      $display("%9s  %7d  %7d  %5d  %s", names[which], samples[which], unknown[which],
               wrong[which], ok ? "pass" : "FAIL");
      passed += ok;
    end
    $display("reset: %0d passed, %0d failed", passed, OUTPUTS - passed);
    if (passed != OUTPUTS) $fatal(1, "%0d control outputs failed after reset", OUTPUTS - passed);
    $finish;
  end

endmodule
