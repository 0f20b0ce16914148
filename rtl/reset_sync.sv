// ============================================================================
// reset_sync.sv
// Reset synchronizer, assert and release at a clock edge
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  // No asynchronous clear: the output feeds port gating and clock-gate
  // enables, which must change only just after a rising edge of clk.
  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  assign rst_out_n = stage2_n;

endmodule
