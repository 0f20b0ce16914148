// ============================================================================
// sync_2ff_late.sv
// Simulation model of the two-stage synchronizer whose first stage may
// resolve late
// ============================================================================
// It stands in for rtl/sync_2ff.sv in the crossing runs only. Where the
// input differs from the first stage at a clock edge, as it does in the
// edge that samples a change from the other clock domain, the first stage
// keeps its old value for that edge with the chance that +late_pct=N sets
// (default 50), as a stage that went metastable and resolved to its old
// value would. The change then reaches the output one edge later than in
// the RTL; the next edge always resolves, so a stage is never late twice
// in a row. A pulse held for one edge only can be missed, as in silicon.
// Each instance draws from a stream of its own, seeded by +late_seed=N.

module sync_2ff (
  input  logic clk,
  input  logic rst,
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;
  int   late_pct;
  int   seed;
  int   late_edges;
  bit   late_last;
  string name;

  initial begin
    if (!$value$plusargs("late_pct=%d", late_pct)) late_pct = 50;
    if (!$value$plusargs("late_seed=%d", seed)) seed = 1;
    // A stream for each instance, from the seed and the instance's name
    name = $sformatf("%m");
    for (int i = 0; i < name.len(); i++) seed = seed * 31 + name[i];
    late_edges = 0;
    late_last  = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      if (data_in !== stage1 && !late_last && $unsigned($random(seed)) % 100 < late_pct) begin
        stage1     <= stage1;
        late_edges <= late_edges + 1;
        late_last  <= 1'b1;
      end else begin
        stage1    <= data_in;
        late_last <= 1'b0;
      end
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

  final begin
    if (late_pct > 0) $display("crossing: %m resolved late at %0d edges", late_edges);
  end

endmodule
