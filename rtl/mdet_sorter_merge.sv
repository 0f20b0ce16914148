// ============================================================================
// mdet_sorter_merge.sv
// Merge of pre-sorted candidates into a sorted list
// ============================================================================

module mdet_sorter_merge #(
  parameter int DEPTH      = 8,
  parameter int COUNT      = 4,
  parameter int KEY_WIDTH  = 18,
  parameter int DATA_WIDTH = 12
) (
  input  logic [DEPTH-1:0][KEY_WIDTH-1:0]  list_key,
  input  logic [DEPTH-1:0][DATA_WIDTH-1:0] list_data,
  input  logic [COUNT-1:0][KEY_WIDTH-1:0]  candidate_key,
  input  logic [COUNT-1:0][DATA_WIDTH-1:0] candidate_data,
  input  logic                             restart,
  output logic [DEPTH-1:0][KEY_WIDTH-1:0]  next_key,
  output logic [DEPTH-1:0][DATA_WIDTH-1:0] next_data
);

  // ahead[j][i] is set when candidate j goes ahead of entry i. Candidates
  // are always younger than the entries, so an equal key keeps the entry
  // first. A restart puts every candidate ahead of the old contents.
  logic [COUNT-1:0][DEPTH-1:0] ahead;

  always_comb begin
    for (int j = 0; j < COUNT; j++) begin
      for (int i = 0; i < DEPTH; i++) begin
        ahead[j][i] = (candidate_key[j] < list_key[i]) | restart;
      end
    end
  end

  // Thermometer codes padded at both ends and indexed [j+1][i+1]. Candidate
  // -1 is ahead of everything and candidate COUNT of nothing. Entry -1 is
  // ahead of every candidate and entry DEPTH behind all of them.
  logic [COUNT+1:0][DEPTH+1:0] code;

  always_comb begin
    for (int j = -1; j <= COUNT; j++) begin
      for (int i = -1; i <= DEPTH; i++) begin
        if (j < 0) begin
          code[j+1][i+1] = 1'b1;
        end else if (j >= COUNT) begin
          code[j+1][i+1] = 1'b0;
        end else if (i < 0) begin
          code[j+1][i+1] = 1'b0;
        end else if (i >= DEPTH) begin
          code[j+1][i+1] = 1'b1;
        end else begin
          code[j+1][i+1] = ahead[j][i];
        end
      end
    end
  end

  // Place i takes entry i-t when exactly t candidates go ahead of it, or
  // candidate j when exactly i-j entries go ahead of that candidate
  logic [DEPTH-1:0][COUNT:0]   take_entry;
  logic [DEPTH-1:0][COUNT-1:0] take_candidate;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int t = 0; t <= COUNT; t++) begin
        if (i - t >= 0) begin
          take_entry[i][t] = code[t][i-t+1] & ~code[t+1][i-t+1];
        end else begin
          take_entry[i][t] = 1'b0;
        end
      end
      for (int j = 0; j < COUNT; j++) begin
        if (i - j >= 0) begin
          take_candidate[i][j] = code[j+1][i-j+1] & ~code[j+1][i-j];
        end else begin
          take_candidate[i][j] = 1'b0;
        end
      end
    end
  end

  // One-hot select
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      next_key[i]  = '0;
      next_data[i] = '0;
      for (int t = 0; t <= COUNT; t++) begin
        if (i - t >= 0) begin
          next_key[i]  = next_key[i] | ({KEY_WIDTH{take_entry[i][t]}} & list_key[i-t]);
          next_data[i] = next_data[i] | ({DATA_WIDTH{take_entry[i][t]}} & list_data[i-t]);
        end
      end
      for (int j = 0; j < COUNT; j++) begin
        if (i - j >= 0) begin
          next_key[i]  = next_key[i] | ({KEY_WIDTH{take_candidate[i][j]}} & candidate_key[j]);
          next_data[i] = next_data[i] | ({DATA_WIDTH{take_candidate[i][j]}} & candidate_data[j]);
        end
      end
    end
  end

endmodule
