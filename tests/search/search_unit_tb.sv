// ============================================================================
// search_unit_tb.sv
// Search-unit lists against the reference model
// ============================================================================

`timescale 1ns / 1ps

module search_unit_tb;
  import mdet_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  CAPACITY    = 16384;
  localparam int  ENTRY_W     = 36;
  localparam int  PRINT_LIMIT = 10;
  localparam real CLK_PERIOD  = 0.943;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                    clk   = 1'b0;
  logic                    rst   = 1'b1;
  logic                    start = 1'b0;
  logic [7:0][VAL_W-1:0]   operand;
  logic                    list_valid;
  logic [M-1:0][SYM_W-1:0] list_k1;
  logic [M-1:0][SYM_W-1:0] list_k2;
  logic [M-1:0][P2_W-1:0]  list_p2;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // a44, a34, a33, Y4 and Y3 as in a record, in the order of the file
  mdet_search_unit u_unit (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .start      (start),
    .a44        (operand[7]),
    .a34_re     (operand[6]),
    .a34_im     (operand[5]),
    .a33        (operand[4]),
    .y4_re      (operand[3]),
    .y4_im      (operand[2]),
    .y3_re      (operand[1]),
    .y3_im      (operand[0]),
    .list_valid (list_valid),
    .list_k1    (list_k1),
    .list_k2    (list_k2),
    .list_p2    (list_p2)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [8*12-1:0]      operands [CAPACITY];
  logic [M*ENTRY_W-1:0] lists    [CAPACITY];
  logic [31:0]          count_word [1];
  int                   count;
  string                folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "no +vectors=FOLDER");
    $readmemh({folder, "/count.hex"}, count_word);
    count = int'(count_word[0]);
    if (count < 1 || count > CAPACITY) $fatal(1, "vector count %0d out of range", count);
    $readmemh({folder, "/operands.hex"}, operands, 0, count - 1);
    $readmemh({folder, "/lists.hex"}, lists, 0, count - 1);
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Operands between starts
  task automatic scramble_operands();
    for (int i = 0; i < 8; i++) begin
      operand[i] <= VAL_W'($urandom);
    end
  endtask

  // Starts 32 cycles apart, and one in four up to 8 cycles later. The
  // operands are random in every cycle but the start cycle, so a unit that
  // reads them at any other edge gives a wrong list, which the block's
  // distribution register would hide.
  initial begin
    operand = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    #0;
    for (int n = 0; n < count; n++) begin
      int gap;
      for (int i = 0; i < 8; i++) begin
        operand[7-i] <= operands[n][8*12-2-12*i -: VAL_W];
      end
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      gap = SLOT - 1 + (($urandom % 4 == 0) ? $urandom % 9 : 0);
      repeat (gap) begin
        scramble_operands();
        @(posedge clk);
      end
    end
    repeat (4 * SLOT) @(posedge clk);
    finish();
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int checked = 0;
  int passed  = 0;
  int printed = 0;

  always @(posedge clk) begin
    if (!rst && list_valid) begin
      bit ok;
      ok = 1'b1;
      if (checked >= count) begin
        ok = 1'b0;
        if (printed++ < PRINT_LIMIT) $display("list %0d: no vector left", checked);
      end else begin
        for (int i = 0; i < M; i++) begin
          logic [ENTRY_W-1:0] entry;
          entry = lists[checked][M*ENTRY_W-1-ENTRY_W*i -: ENTRY_W];
          if (list_k1[i] != entry[33:28] || list_k2[i] != entry[25:20] || list_p2[i] != entry[P2_W-1:0]) begin
            ok = 1'b0;
            if (printed++ < PRINT_LIMIT)
              $display("vector %0d entry %0d: k1 %0d k2 %0d P2 %0d, model k1 %0d k2 %0d P2 %0d",
                       checked, i, list_k1[i], list_k2[i], list_p2[i],
                       entry[33:28], entry[25:20], entry[P2_W-1:0]);
          end
        end
      end
      passed  += ok;
      checked += 1;
    end
  end

  // A list that never came counts as failed
  task automatic finish();
    int failed;
    failed = (checked - passed) + (count > checked ? count - checked : 0);
    $display("search_unit: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "%0d of %0d lists differ from the model", failed, count);
    $finish;
  endtask

endmodule
