// ============================================================================
// mdet_combiner_partial_a.sv
// Partial sums of a search unit A entry
// ============================================================================

module mdet_combiner_partial_a
  import mdet_pkg::*;
#(
  parameter int MUL_W = VAL_W + 3,
  parameter int PA_W  = VAL_W + 6
) (
  input  logic [SYM_W-1:0]      k4,
  input  logic [SYM_W-1:0]      k3,

  // Multiples 1, 3, 5 and 7 of each matrix entry
  input  logic [3:0][MUL_W-1:0] r13_re,
  input  logic [3:0][MUL_W-1:0] r13_im,
  input  logic [3:0][MUL_W-1:0] r14_re,
  input  logic [3:0][MUL_W-1:0] r14_im,
  input  logic [3:0][MUL_W-1:0] r23_re,
  input  logic [3:0][MUL_W-1:0] r23_im,
  input  logic [3:0][MUL_W-1:0] r24_re,
  input  logic [3:0][MUL_W-1:0] r24_im,

  input  logic [VAL_W-1:0]      z1_re,
  input  logic [VAL_W-1:0]      z1_im,
  input  logic [VAL_W-1:0]      z2_re,
  input  logic [VAL_W-1:0]      z2_im,

  output logic [PA_W-1:0]       pa2_re,
  output logic [PA_W-1:0]       pa2_im,
  output logic [PA_W-1:0]       pa1_re,
  output logic [PA_W-1:0]       pa1_im
);

  // ==========================================================================
  // Operands
  // ==========================================================================

  logic [2:0] a3;
  logic [2:0] b3;
  logic [2:0] a4;
  logic [2:0] b4;

  assign a3 = k3[5:3];
  assign b3 = k3[2:0];
  assign a4 = k4[5:3];
  assign b4 = k4[2:0];

  // Sums 0 and 1 are the real and imaginary parts of Z2 - R23 s3 - R24 s4,
  // sums 2 and 3 those of Z1 - R13 s3 - R14 s4
  logic [3:0][MUL_W-1:0] multiple [4][4];
  logic [2:0]            level    [4][4];
  logic                  subtract [4][4];
  logic [VAL_W-1:0]      receive  [4];

  assign multiple = '{'{r23_re, r23_im, r24_re, r24_im},
                      '{r23_re, r23_im, r24_re, r24_im},
                      '{r13_re, r13_im, r14_re, r14_im},
                      '{r13_re, r13_im, r14_re, r14_im}};

  assign level    = '{'{a3,     b3,     a4,     b4    },
                      '{b3,     a3,     b4,     a4    },
                      '{a3,     b3,     a4,     b4    },
                      '{b3,     a3,     b4,     a4    }};

  assign subtract = '{'{1'b1,   1'b0,   1'b1,   1'b0  },
                      '{1'b1,   1'b1,   1'b1,   1'b1  },
                      '{1'b1,   1'b0,   1'b1,   1'b0  },
                      '{1'b1,   1'b1,   1'b1,   1'b1  }};

  assign receive  = '{z2_re, z2_im, z1_re, z1_im};

  // ==========================================================================
  // Sums
  // ==========================================================================

  logic [PA_W-1:0] sum [4];

  for (genvar s = 0; s < 4; s++) begin : g_sum
    logic [3:0][PA_W-1:0] term;
    logic [3:0]           inverted;
    logic [2:0]           count;

    for (genvar t = 0; t < 4; t++) begin : g_term
      mdet_combiner_term #(
        .MUL_W  (MUL_W),
        .TERM_W (PA_W)
      ) u_term (
        .multiple (multiple[s][t]),
        .level    (level[s][t]),
        .subtract (subtract[s][t]),
        .term     (term[t]),
        .inverted (inverted[t])
      );
    end

    // Z = 8z leaves three low bits free, which take the count of inverted
    // terms and so complete their negation
    assign count = 3'(inverted[0]) + 3'(inverted[1]) + 3'(inverted[2]) + 3'(inverted[3]);

    assign sum[s] = {{(PA_W-VAL_W-3){receive[s][VAL_W-1]}}, receive[s], count}
                  + term[0] + term[1] + term[2] + term[3];
  end

  assign pa2_re = sum[0];
  assign pa2_im = sum[1];
  assign pa1_re = sum[2];
  assign pa1_im = sum[3];

endmodule
