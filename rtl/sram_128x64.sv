// ============================================================================
// sram_128x64.sv
// Single-port 128x64 SRAM wrapper
// ============================================================================

module sram_128x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Word 8 of a record is stored and never read, so its macro has no load
  // on its read port. The attribute keeps the instance in every tool's view.
  (* keep *)
  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
