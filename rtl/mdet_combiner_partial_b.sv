// ============================================================================
// mdet_combiner_partial_b.sv
// Negated partial sums of a search unit B entry
// ============================================================================

module mdet_combiner_partial_b
  import mdet_pkg::*;
#(
  parameter int MUL_W = VAL_W + 3,
  parameter int NB2_W = VAL_W + 3,
  parameter int NB1_W = VAL_W + 5
) (
  input  logic [SYM_W-1:0]      k1,
  input  logic [SYM_W-1:0]      k2,

  // Multiples 1, 3, 5 and 7 of each matrix entry
  input  logic [3:0][MUL_W-1:0] r11,
  input  logic [3:0][MUL_W-1:0] r12_re,
  input  logic [3:0][MUL_W-1:0] r12_im,
  input  logic [3:0][MUL_W-1:0] r22,

  output logic [NB2_W-1:0]      nb2_re,
  output logic [NB2_W-1:0]      nb2_im,
  output logic [NB1_W-1:0]      nb1_re,
  output logic [NB1_W-1:0]      nb1_im
);

  logic [2:0] a1;
  logic [2:0] b1;
  logic [2:0] a2;
  logic [2:0] b2;

  assign a1 = k1[5:3];
  assign b1 = k1[2:0];
  assign a2 = k2[5:3];
  assign b2 = k2[2:0];

  // ==========================================================================
  // Row 2: -R22 s2
  // ==========================================================================

  logic [1:0][NB2_W-1:0] term2;
  logic [1:0]            inverted2;
  logic [2:0]            level2 [2];

  assign level2 = '{a2, b2};

  for (genvar s = 0; s < 2; s++) begin : g_row2
    mdet_combiner_term #(
      .MUL_W  (MUL_W),
      .TERM_W (NB2_W)
    ) u_term (
      .multiple (r22),
      .level    (level2[s]),
      .subtract (1'b1),
      .term     (term2[s]),
      .inverted (inverted2[s])
    );
  end

  // An inverted term is completed by adding one
  assign nb2_re = term2[0] + NB2_W'(inverted2[0]);
  assign nb2_im = term2[1] + NB2_W'(inverted2[1]);

  // ==========================================================================
  // Row 1: -R11 s1 - R12 s2
  // ==========================================================================

  // Real part, then imaginary part
  logic [3:0][MUL_W-1:0] multiple [2][3];
  logic [2:0]            level    [2][3];
  logic                  subtract [2][3];

  assign multiple = '{'{r11,  r12_re, r12_im},
                      '{r11,  r12_re, r12_im}};

  assign level    = '{'{a1,   a2,     b2    },
                      '{b1,   b2,     a2    }};

  assign subtract = '{'{1'b1, 1'b1,   1'b0  },
                      '{1'b1, 1'b1,   1'b1  }};

  logic [NB1_W-1:0] sum [2];

  for (genvar s = 0; s < 2; s++) begin : g_row1
    logic [2:0][NB1_W-1:0] term;
    logic [2:0]            inverted;
    logic [1:0]            count;

    for (genvar t = 0; t < 3; t++) begin : g_term
      mdet_combiner_term #(
        .MUL_W  (MUL_W),
        .TERM_W (NB1_W)
      ) u_term (
        .multiple (multiple[s][t]),
        .level    (level[s][t]),
        .subtract (subtract[s][t]),
        .term     (term[t]),
        .inverted (inverted[t])
      );
    end

    // Inverted terms are completed by adding their count
    assign count  = 2'(inverted[0]) + 2'(inverted[1]) + 2'(inverted[2]);
    assign sum[s] = term[0] + term[1] + term[2] + NB1_W'(count);
  end

  assign nb1_re = sum[0];
  assign nb1_im = sum[1];

endmodule
