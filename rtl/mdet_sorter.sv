// ============================================================================
// mdet_sorter.sv
// Running best-M list with one-cycle merge
// ============================================================================

module mdet_sorter #(
  parameter int DEPTH      = 8,
  parameter int COUNT      = 4,
  parameter int KEY_WIDTH  = 18,
  parameter int DATA_WIDTH = 12,
  parameter int BANKS      = 1
) (
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_en,
  input  logic                                        candidate_valid,
  input  logic                                        candidate_first,
  input  logic                                        candidate_bank,
  input  logic [COUNT-1:0][KEY_WIDTH-1:0]             candidate_key,
  input  logic [COUNT-1:0][DATA_WIDTH-1:0]            candidate_data,
  output logic [BANKS-1:0][DEPTH-1:0][KEY_WIDTH-1:0]  list_key,
  output logic [BANKS-1:0][DEPTH-1:0][DATA_WIDTH-1:0] list_data
);

  logic [DEPTH-1:0][KEY_WIDTH-1:0]  current_key;
  logic [DEPTH-1:0][DATA_WIDTH-1:0] current_data;
  logic [DEPTH-1:0][KEY_WIDTH-1:0]  next_key;
  logic [DEPTH-1:0][DATA_WIDTH-1:0] next_data;

  // Bank being merged
  if (BANKS > 1) begin : g_bank_select
    assign current_key  = list_key[candidate_bank];
    assign current_data = list_data[candidate_bank];
  end else begin : g_single_bank
    assign current_key  = list_key[0];
    assign current_data = list_data[0];
  end

  mdet_sorter_merge #(
    .DEPTH      (DEPTH),
    .COUNT      (COUNT),
    .KEY_WIDTH  (KEY_WIDTH),
    .DATA_WIDTH (DATA_WIDTH)
  ) u_merge (
    .list_key       (current_key),
    .list_data      (current_data),
    .candidate_key  (candidate_key),
    .candidate_data (candidate_data),
    .restart        (candidate_first),
    .next_key       (next_key),
    .next_data      (next_data)
  );

  // List registers, one clock gate per bank. An empty entry has the largest
  // key, above any distance, so it never goes ahead of a candidate.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic enable;
    logic gated_clk;

    assign enable = (candidate_valid & (BANKS == 1 || candidate_bank == 1'(b))) | rst;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [DEPTH-1:0][KEY_WIDTH-1:0]  bank_key;
    logic [DEPTH-1:0][DATA_WIDTH-1:0] bank_data;

    // A restart empties the places behind the candidates
    always_ff @(posedge gated_clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (rst || (candidate_first && i >= COUNT)) begin
          bank_key[i]  <= '1;
          bank_data[i] <= '0;
        end else begin
          bank_key[i]  <= next_key[i];
          bank_data[i] <= next_data[i];
        end
      end
    end

    assign list_key[b]  = bank_key;
    assign list_data[b] = bank_data;
  end

endmodule
