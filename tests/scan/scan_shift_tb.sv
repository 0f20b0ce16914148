// ============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  CHAINS       = 8;
  localparam real PERIOD       = 10.0;
  localparam real CFG_OFFSET   = 3.0;
  localparam int  PATTERN_BITS = 512;
  localparam int  MATCH_MIN    = 64;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         cfg_clk   = 1'b0;
  logic         rst_n     = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic [127:0] in_data   = '0;
  logic         in_valid  = 1'b0;
  logic         in_last   = 1'b0;
  logic         out_ready = 1'b0;
  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'b0;
  logic [5:0]   reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en   = 1'b1;
  logic [7:0]   scan_in;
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
  // the net inside the block, which every view of it has.
  assign scan_out = dut.scan_out;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks run at the shift period. cfg_clk is offset so that no edge
  // of the two coincides, as the clocks are asynchronous.
  initial forever #(PERIOD / 2.0) clk = ~clk;

  initial begin
    #(CFG_OFFSET);
    forever #(PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Chain settings
  // ==========================================================================

  int    chain_length   [CHAINS];
  bit    chain_inverted [CHAINS];
  bit    chain_on_cfg   [CHAINS];
  string chain_clock    [CHAINS];
  bit    chain_passed   [CHAINS];
  bit    settings_read  = 1'b0;
  int    chains_done    = 0;
  int    longest        = 0;

  function automatic int setting(input int chain, input string key);
    int value;
    if (!$value$plusargs($sformatf("chain%0d_%s=%%d", chain, key), value))
      $fatal(1, "no %s given for chain %0d", key, chain);
    return value;
  endfunction

  initial begin : read_settings
    int    chains;
    string clock;

    if (!$value$plusargs("chains=%d", chains))
      $fatal(1, "no chain count given");
    if (chains != CHAINS)
      $fatal(1, "%0d chains traced, the block has %0d scan inputs", chains, CHAINS);

    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain]   = setting(chain, "length");
      chain_inverted[chain] = setting(chain, "inverted") != 0;
      if (!$value$plusargs($sformatf("chain%0d_clock=%%s", chain), clock))
        $fatal(1, "no clock given for chain %0d", chain);
      if (clock != "clk" && clock != "cfg_clk")
        $fatal(1, "chain %0d is clocked by %s", chain, clock);
      if (chain_length[chain] < 1)
        $fatal(1, "chain %0d has length %0d", chain, chain_length[chain]);
      chain_clock[chain]  = clock;
      chain_on_cfg[chain] = clock == "cfg_clk";
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end
    settings_read = 1'b1;
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Bit k driven at scan_in before edge k must be at scan_out before edge
  // k + length, inverted if the chain inverts.
  function automatic bit pattern_at(input bit sent[$], input logic seen[$], input bit inverted,
                                    input int delay, input int bits);
    for (int k = 0; k < bits; k++)
      if (seen[k + delay] !== (sent[k] ^ inverted)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void judge(input int chain, input bit sent[$], input logic seen[$]);
    int    length  = chain_length[chain];
    int    wrong   = 0;
    int    unknown = 0;
    string found   = "the pattern never came out";

    for (int k = 0; k < PATTERN_BITS; k++) begin
      if ($isunknown(seen[k + length])) unknown++;
      else if (seen[k + length] !== (sent[k] ^ chain_inverted[chain])) wrong++;
    end
    chain_passed[chain] = wrong == 0 && unknown == 0;
    if (chain_passed[chain]) return;

    // Where the pattern did come out, for the report
    for (int delay = 1; delay + MATCH_MIN <= seen.size(); delay++) begin
      int bits = seen.size() - delay < PATTERN_BITS ? seen.size() - delay : PATTERN_BITS;
      if (pattern_at(sent, seen, 1'b0, delay, bits)) begin
        found = $sformatf("the pattern came out true after %0d cycles", delay);
        break;
      end
      if (pattern_at(sent, seen, 1'b1, delay, bits)) begin
        found = $sformatf("the pattern came out inverted after %0d cycles", delay);
        break;
      end
    end
    $error("chain %0d: %0d of %0d bits wrong and %0d unknown at %0d cycles, %s; %s",
           chain, wrong, PATTERN_BITS, unknown, length,
           chain_inverted[chain] ? "inverted" : "true", found);
  endfunction

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clock = chain_on_cfg[chain] ? cfg_clk : clk;

    initial begin
      bit   sent [$];
      logic seen [$];

      wait (settings_read);
      for (int cycle = 0; cycle < chain_length[chain] + PATTERN_BITS; cycle++) begin
        @(negedge shift_clock);
        seen.push_back(scan_out[chain]);
        sent.push_back(1'($urandom_range(1)));
        scan_in[chain] = sent[cycle];
      end
      judge(chain, sent, seen);
      chains_done++;
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  initial begin : watchdog
    wait (settings_read);
    #((longest + PATTERN_BITS + 4) * PERIOD + CFG_OFFSET);
    $fatal(1, "time-out: %0d of %0d chains done", chains_done, CHAINS);
  end

  initial begin : report
    int passed;

    passed = 0;
    wait (settings_read);
    wait (chains_done == CHAINS);
    $display("Chain    Clock  Length    Output  Result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %7s  %6d  %8s  %s", chain, chain_clock[chain], chain_length[chain],
               chain_inverted[chain] ? "inverted" : "true", chain_passed[chain] ? "pass" : "FAIL");
      passed += chain_passed[chain];
    end
    $display("scan_shift: %0d passed, %0d failed", passed, CHAINS - passed);
    if (passed != CHAINS) $fatal(1, "%0d scan chains failed the shift test", CHAINS - passed);
    $finish;
  end

endmodule
