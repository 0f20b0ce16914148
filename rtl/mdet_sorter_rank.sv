// ============================================================================
// mdet_sorter_rank.sv
// Rank of a few keys, ties in input order
// ============================================================================

module mdet_sorter_rank #(
  parameter int COUNT = 4,
  parameter int WIDTH = 8
) (
  input  logic [COUNT-1:0][WIDTH-1:0] key,
  output logic [COUNT-1:0][COUNT-1:0] select
);

  localparam int RANK_W = $clog2(COUNT + 1);

  logic [COUNT-1:0][COUNT-1:0] ahead;
  logic [COUNT-1:0][RANK_W-1:0] rank;

  // ahead[i][j] is set when input j goes ahead of input i
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      for (int j = 0; j < COUNT; j++) begin
        if (j < i) begin
          ahead[i][j] = key[j] <= key[i];
        end else if (j > i) begin
          ahead[i][j] = key[j] < key[i];
        end else begin
          ahead[i][j] = 1'b0;
        end
      end
    end
  end

  // Rank of each input
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      rank[i] = '0;
      for (int j = 0; j < COUNT; j++) begin
        rank[i] = rank[i] + RANK_W'(ahead[i][j]);
      end
    end
  end

  // Input i takes place r
  always_comb begin
    for (int r = 0; r < COUNT; r++) begin
      for (int i = 0; i < COUNT; i++) begin
        select[r][i] = rank[i] == RANK_W'(r);
      end
    end
  end

endmodule
