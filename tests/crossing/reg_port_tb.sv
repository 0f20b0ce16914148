// ============================================================================
// reg_port_tb.sv
// Random stress bench of the register port's clock crossing
// ============================================================================
// The bench drives mdet_reg_port alone, with both reset synchronizers in
// front of it, through random traffic: requests by the four-phase handshake,
// register-port resets anywhere in a handshake and in quick succession,
// core resets, and clk at its stated period, slower than cfg_clk, or
// stopped. It stands in for the core with a scoreboard:
//   - a write is performed at most once, and a write that is acknowledged
//     exactly once, before its acknowledge;
//   - no write is performed that no request asked for;
//   - a read is acknowledged with the data of a read access that the core
//     made for that request after the request rose, and is performed once;
//   - reg_ack rises only for the request in progress, or at E1 or E2 of a
//     register-port reset for the access that the reset cut;
//   - each request is acknowledged while clk runs, and, with clk at its
//     stated period from the request on, within the interface
//     specification's bounds (sections 7.1 and 8.3) plus one edge of each
//     synchronizer on the way, the most that a stage that resolves late
//     adds.
// Read data from the core is a token of the read's address and a count of
// the core's reads, so that each read access is told apart. Successive
// requests use different addresses, so that an access is told apart from
// its neighbours'.
//
// Plusargs: +requests=N (default 3000), +seed=N for the bench's draws, and
// +power_up=early, a bad input that breaks the specification's order of
// the resets after power-up (section 8.1). The bounds always allow one late
// edge a synchronizer, so the same checks hold with the late-resolving
// model of the synchronizer. The run ends with CROSSING PASS or CROSSING
// FAIL and its count of errors.

`timescale 1ns/1ps

module reg_port_tb;

  localparam real CFG_PERIOD   = 5.0;
  localparam real CLK_STATED   = 0.943;
  // Bounds of the interface specification, in cycles of each clock
  localparam int  BUDGET_CFG   = 4;
  localparam int  BUDGET_CLK   = 4;
  localparam int  FIRST_CFG    = 14;
  localparam int  FIRST_CLK    = 12;
  // Synchronizers on the way: the request and its acknowledge; after a
  // register-port reset also the flush, its return, and the return's fall
  localparam int  LATE_ACCESS  = 1;
  localparam int  LATE_FIRST   = 3;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic cfg_clk = 1'b0;
  logic clk     = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic rst_n     = 1'b0;
  logic cfg_rst_sync_n;
  logic rst_sync_n;

  real clk_half    = CLK_STATED / 2.0;
  bit  clk_stopped = 1'b0;
  // clk has run at its stated period without a stop since this time
  realtime stated_since = 0.0;

  always #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;

  initial begin
    forever begin
      if (clk_stopped) begin
        @(clk_stopped or clk_half);
      end else begin
        #(clk_half) clk = 1'b1;
        #(clk_half) clk = 1'b0;
      end
    end
  end

  reset_sync u_cfg_reset (.clk(cfg_clk), .rst_in_n(cfg_rst_n), .rst_out_n(cfg_rst_sync_n));
  reset_sync u_core_reset (.clk(clk), .rst_in_n(rst_n), .rst_out_n(rst_sync_n));

  // ==========================================================================
  // Port under test
  // ==========================================================================

  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [5:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        core_write;
  logic [5:0]  core_addr;
  logic [31:0] core_wdata;
  logic [31:0] core_rdata;
  logic [25:0] read_count = '0;

  assign core_rdata = {read_count, core_addr};

  mdet_reg_port dut (
    .cfg_clk    (cfg_clk),
    .cfg_rst    (~cfg_rst_sync_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .clk        (clk),
    .rst        (~rst_sync_n),
    .scan_en    (1'b0),
    .core_write (core_write),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_rdata (core_rdata)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef struct {
    bit          we;
    logic [5:0]  addr;
    realtime     raised;
    logic [25:0] reads_at_raise;
    int          performed;
    bit          acked;
    bit          first;
  } request_t;

  request_t requests[$];
  int       current  = -1;
  int       errors   = 0;
  int       seed     = 1;
  // Figures
  int       acked_count     = 0;
  int       cut_count       = 0;
  int       cut_performed   = 0;
  int       reset_ack_count = 0;
  int       port_resets     = 0;
  int       quick_resets    = 0;
  int       core_resets     = 0;
  int       clk_stops       = 0;
  int       slow_requests   = 0;
  int       bounded_count   = 0;
  realtime  worst_access    = 0.0;
  realtime  worst_first     = 0.0;
  bit       in_port_reset   = 1'b0;
  bit       next_first      = 1'b1;
  // Last fall of rst_n, and last release of the synchronized core reset
  realtime  core_reset_fell = -1.0;
  realtime  core_reset_rose = -1.0;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 20) $display("CROSSING FAIL at %0.3f ns: %s", $realtime, what);
  endfunction

  // The request that an access with this address belongs to: the latest
  // raised one with the address
  function automatic int owner(input logic [5:0] addr);
    for (int i = requests.size() - 1; i >= 0; i--)
      if (requests[i].addr == addr) return i;
    return -1;
  endfunction

  // Until each domain's synchronized reset has asserted once after
  // power-up, its flops hold whatever they powered up with: an access made
  // then is undone by the core reset, and reg_ack is not yet defined.
  bit core_reset_taken = 1'b0;
  bit port_reset_taken = 1'b0;
  always @(posedge clk) if (rst_sync_n === 1'b0) core_reset_taken <= 1'b1;
  always @(posedge cfg_clk) if (cfg_rst_sync_n === 1'b0) port_reset_taken <= 1'b1;

  // Accesses as the core makes them, at rising edges of clk
  always @(posedge clk) begin
    int index;
    if (core_reset_taken && dut.access === 1'b1) begin
      if (core_write === 1'b1) begin
        index = core_wdata[31:6];
        if (core_wdata[5:0] !== core_addr || index < 0 || index >= requests.size() || !requests[index].we)
          fail($sformatf("write of 0x%08h to address %0d that no request asked for", core_wdata, core_addr));
        else begin
          requests[index].performed++;
          if (requests[index].performed > 1)
            fail($sformatf("write of request %0d performed %0d times", index, requests[index].performed));
          if (requests[index].acked)
            fail($sformatf("write of request %0d performed after its acknowledge", index));
          if (index != current) cut_performed++;
        end
      end else if (core_write === 1'b0) begin
        index = owner(core_addr);
        if (index < 0 || requests[index].we)
          fail($sformatf("read of address %0d that no request asked for", core_addr));
        else begin
          requests[index].performed++;
          if (requests[index].performed > 1)
            fail($sformatf("read of request %0d performed %0d times", index, requests[index].performed));
          if (index != current) cut_performed++;
        end
        read_count <= read_count + 1'b1;
      end else begin
        fail("core_write unknown during an access");
      end
    end
  end

  // An acknowledge: the access was performed for this request, with its
  // own read data
  function automatic void check_ack(input int index, input string what);
    if (requests[index].performed != 1)
      fail($sformatf("%s: request %0d acknowledged after %0d accesses", what, index, requests[index].performed));
    if (!requests[index].we) begin
      if (reg_rdata[5:0] !== requests[index].addr || reg_rdata[31:6] < requests[index].reads_at_raise)
        fail($sformatf("%s: read of address %0d acknowledged with 0x%08h, not the data of its own access (reads before it rose: %0d)",
                       what, requests[index].addr, reg_rdata, requests[index].reads_at_raise));
    end
  endfunction

  always @(posedge reg_ack) begin
    if (!port_reset_taken) begin
      // Power-up state, before the port's reset takes effect
    end else if (reg_req && current >= 0 && !requests[current].acked) begin
      requests[current].acked = 1'b1;
      check_ack(current, "acknowledge");
    end else if (in_port_reset && current >= 0 && !requests[current].acked) begin
      // A rise at E1 or E2 acknowledges the access that the reset cut
      requests[current].acked = 1'b1;
      reset_ack_count++;
      check_ack(current, "acknowledge at E1 or E2 of a register-port reset");
    end else begin
      fail("reg_ack rose with no request in progress");
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic int draw(input int range);
    return $unsigned($random(seed)) % range;
  endfunction

  // clk's next form: stated period, slower than cfg_clk, or stopped
  task automatic clk_change();
    int kind = draw(10);
    if (kind < 5) begin
      if (clk_stopped || clk_half != CLK_STATED / 2.0) stated_since = $realtime;
      clk_half    = CLK_STATED / 2.0;
      clk_stopped = 1'b0;
    end else if (kind < 8) begin
      clk_half    = (2.0 + draw(100) / 10.0) / 2.0;
      clk_stopped = 1'b0;
      stated_since = 1.0e9;
    end else begin
      clk_stopped  = 1'b1;
      clk_stops++;
      stated_since = 1.0e9;
    end
  endtask

  initial begin
    forever begin
      #(20.0 + draw(400));
      clk_change();
    end
  end

  // A register-port reset from a falling edge of cfg_clk: the requester is
  // reset with the port, so reg_req falls with cfg_rst_n. The access in
  // progress is cut.
  task automatic port_reset(input int edges);
    port_resets++;
    in_port_reset = 1'b1;
    if (current >= 0 && !requests[current].acked) cut_count++;
    reg_req   = 1'b0;
    cfg_rst_n = 1'b0;
    // clk often changes its form with the reset: stopped, slow or stated
    if (draw(2) == 0) clk_change();
    repeat (edges) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    // Through R2
    repeat (2) @(negedge cfg_clk);
    in_port_reset = 1'b0;
    next_first    = 1'b1;
  endtask

  // Core resets at random, each held for three to eight clk edges; clk may
  // stop in one, which then lasts until it runs again
  always @(negedge rst_n) core_reset_fell = $realtime;
  always @(posedge rst_sync_n) core_reset_rose = $realtime;

  initial begin
    @(posedge rst_n);
    forever begin
      #(200.0 + draw(3000));
      core_resets++;
      rst_n = 1'b0;
      repeat (3 + draw(6)) @(posedge clk);
      #0.1 rst_n = 1'b1;
    end
  end

  task automatic run_request(input int index);
    realtime bound;
    int      waited = 0;
    bit      stated;
    realtime took;
    request_t r = requests[index];

    current   = index;
    reg_we    = r.we;
    reg_addr  = r.addr;
    reg_wdata = {index[25:0], r.addr};
    #0.01;
    reg_req   = 1'b1;
    requests[index].raised = $realtime;
    stated = clk_stopped == 1'b0 && stated_since <= $realtime;
    if (!stated) slow_requests++;

    // Wait for the acknowledge; a register-port reset now and then
    while (!reg_ack) begin
      @(negedge cfg_clk);
      waited++;
      if (draw(100) == 0) begin
        port_reset(3 + draw(6));
        // Another soon after, across the flush
        while (draw(3) == 0) begin
          quick_resets++;
          repeat (draw(24)) @(negedge cfg_clk);
          port_reset(3 + draw(4));
        end
        return;
      end
      if (waited > 20000) begin
        fail($sformatf("request %0d not acknowledged in %0d cfg_clk cycles", index, waited));
        return;
      end
    end

    // Bound, where clk ran at its stated period throughout and no core
    // reset came between
    took  = $realtime - requests[index].raised;
    if (stated && stated_since <= requests[index].raised && !clk_stopped && clk_half == CLK_STATED / 2.0 &&
        core_reset_fell < requests[index].raised && core_reset_rose < requests[index].raised &&
        rst_n && rst_sync_n) begin
      bounded_count++;
      if (r.first) begin
        bound = (FIRST_CFG + LATE_FIRST) * CFG_PERIOD + (FIRST_CLK + LATE_FIRST) * CLK_STATED + CFG_PERIOD / 2.0;
        if (took > worst_first) worst_first = took;
      end else begin
        bound = CFG_PERIOD / 2.0 + (BUDGET_CFG + LATE_ACCESS) * CFG_PERIOD + (BUDGET_CLK + LATE_ACCESS) * CLK_STATED;
        if (took > worst_access) worst_access = took;
      end
      if (took > bound + 0.001)
        fail($sformatf("request %0d acknowledged %0.3f ns after it rose, over the %0.3f ns bound", index, took, bound));
    end
    acked_count++;
    // Now and then a register-port reset with reg_ack high, while the core
    // still holds its acknowledge
    if (draw(20) == 0) begin
      repeat (draw(3)) @(negedge cfg_clk);
      port_reset(3 + draw(6));
      return;
    end
    #(draw(3) * CFG_PERIOD);
    reg_req = 1'b0;
    // reg_ack falls
    waited = 0;
    while (reg_ack) begin
      @(negedge cfg_clk);
      waited++;
      if (draw(400) == 0) begin
        port_reset(3 + draw(6));
        return;
      end
      if (waited > 20000) begin
        fail($sformatf("reg_ack of request %0d stayed high %0d cfg_clk cycles after reg_req fell", index, waited));
        return;
      end
    end
  endtask

  initial begin
    int        count;
    request_t  r;
    logic [5:0] recent[3];

    if (!$value$plusargs("requests=%d", count)) count = 3000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    recent = '{6'd0, 6'd0, 6'd0};
    #0.001;
    $display("crossing: power-up state: request synchronizer %b%b, core acknowledge %b, port state %b, reset synchronizers %b%b %b%b",
             dut.u_request_sync.stage1, dut.u_request_sync.stage2, dut.core_ack, dut.state,
             u_cfg_reset.stage1_n, u_cfg_reset.stage2_n, u_core_reset.stage1_n, u_core_reset.stage2_n);

    // Power-up: both resets low with both clocks running; rst_n is released
    // only after cfg_rst_n has been low for four cfg_clk edges. With
    // +power_up=early, a bad input, rst_n is released after four clk edges,
    // before the port's reset can have cleared the crossing.
    if ($test$plusargs("power_up=early")) begin
      repeat (4) @(posedge clk);
      #0.1 rst_n = 1'b1;
    end
    repeat (4 + draw(4)) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (draw(3)) @(negedge cfg_clk);
    rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);

    for (int i = 0; i < count; i++) begin
      r.we   = draw(2);
      do r.addr = draw(64); while (r.addr == recent[0] || r.addr == recent[1] || r.addr == recent[2]);
      recent = '{r.addr, recent[0], recent[1]};
      r.raised         = 0.0;
      r.reads_at_raise = read_count;
      r.performed      = 0;
      r.acked          = 1'b0;
      r.first          = next_first;
      next_first       = 1'b0;
      requests.push_back(r);
      // Often none, so that a request can rise in the first cfg_clk cycle
      // after a reset's R2
      if (draw(2) == 0) repeat (1 + draw(4)) @(negedge cfg_clk);
      requests[i].reads_at_raise = read_count;
      run_request(i);
    end

    // Let cut accesses land, then check that none was performed twice
    clk_stopped = 1'b0;
    clk_half    = CLK_STATED / 2.0;
    repeat (50) @(negedge cfg_clk);
    for (int i = 0; i < requests.size(); i++)
      if (requests[i].acked && requests[i].performed != 1)
        fail($sformatf("request %0d acknowledged and performed %0d times", i, requests[i].performed));

    $display("crossing: %0d requests, %0d acknowledged, %0d at E1 or E2 of a reset, %0d cut (%0d accesses of cut requests performed)",
             requests.size(), acked_count, reset_ack_count, cut_count, cut_performed);
    $display("crossing: %0d register-port resets (%0d in quick succession), %0d core resets, %0d clk stops, %0d requests with clk slow or stopped",
             port_resets, quick_resets, core_resets, clk_stops, slow_requests);
    $display("crossing: %0d requests held to their bound; longest %0.3f ns for an access, %0.3f ns for a first request after a reset",
             bounded_count, worst_access, worst_first);
    if (errors == 0) $display("CROSSING PASS");
    else $display("CROSSING FAIL %0d errors", errors);
    $finish;
  end

endmodule
