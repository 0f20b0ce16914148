--- a/rtl/mdet.sv
+++ b/rtl/mdet.sv
@@ -66,6 +66,7 @@
   logic [23:0][VAL_W-1:0] record_group_a;
   logic [7:0][VAL_W-1:0]  record_group_b;
   logic [3:0][1:0]        record_order;
+  logic [3:0][NSCALE_W-1:0] record_nscale;
   logic                   record_kept;
   logic                   record_dropped;
   logic                   buffer_full;
@@ -84,6 +85,7 @@
     .record_group_a (record_group_a),
     .record_group_b (record_group_b),
     .record_order   (record_order),
+    .record_nscale  (record_nscale),
     .record_kept    (record_kept),
     .record_dropped (record_dropped),
     .buffer_full    (buffer_full),
@@ -94,6 +96,7 @@
   // Sequencer
   // ==========================================================================
 
+  // CTRL.llr_shift is held and read back, but the noise scales replace it
   logic                   run;
   logic [3:0]             llr_shift;
   logic                   labels;
@@ -104,6 +107,7 @@
   logic [7:0][VAL_W-1:0]  search_b_values;
   logic [15:0][VAL_W-1:0] combiner_values;
   logic [3:0][1:0]        order;
+  logic [3:0][NSCALE_W-1:0] nscale;
   logic                   in_flight;
 
   mdet_sequencer u_sequencer (
@@ -118,11 +122,13 @@
     .record_group_a  (record_group_a),
     .record_group_b  (record_group_b),
     .record_order    (record_order),
+    .record_nscale   (record_nscale),
     .start           (start),
     .search_a_values (search_a_values),
     .search_b_values (search_b_values),
     .combiner_values (combiner_values),
     .order           (order),
+    .nscale          (nscale),
     .in_flight       (in_flight)
   );
 
@@ -239,7 +245,7 @@
     .pair_dist  (pair_dist),
     .pair_bits  (pair_bits),
     .order      (order),
-    .llr_shift  (llr_shift),
+    .nscale     (nscale),
     .labels     (labels),
     .beat_valid (beat_valid),
     .beat_llr   (beat_llr)
--- a/rtl/mdet_input_buffer.sv
+++ b/rtl/mdet_input_buffer.sv
@@ -22,6 +22,7 @@
   output logic [23:0][VAL_W-1:0]      record_group_a,
   output logic [7:0][VAL_W-1:0]       record_group_b,
   output logic [3:0][1:0]             record_order,
+  output logic [3:0][NSCALE_W-1:0]    record_nscale,
 
   // Status and counter events
   output logic                        record_kept,
@@ -45,6 +46,7 @@
   localparam int GROUP_B_W   = 8 * VAL_W;
   localparam int ORDER_LSB   = 448;
   localparam int ORDER_W     = 8;
+  localparam int NSCALE_LSB  = 456;
 
   localparam logic [INDEX_W-1:0] LAST_BEAT = INDEX_W'(BEATS - 1);
   localparam logic [INDEX_W-1:0] OVERRUN   = INDEX_W'(BEATS);
@@ -267,6 +269,7 @@
   logic [GROUP_A_W-1:0]         read_group_a;
   logic [GROUP_B_W-1:0]         read_group_b;
   logic [ORDER_W-1:0]           read_order;
+  logic [4*NSCALE_W-1:0]        read_nscale;
   logic [WORDS*WORD_W-1:0]      read_record_unused;
 
   // Address at the pins in cycle -1, data out of the macros in cycle 0
@@ -301,6 +304,7 @@
     read_group_a <= read_record[GROUP_A_W-1:0];
     read_group_b <= read_record[GROUP_B_LSB +: GROUP_B_W];
     read_order   <= read_record[ORDER_LSB +: ORDER_W];
+    read_nscale  <= read_record[NSCALE_LSB +: 4 * NSCALE_W];
   end
 
   // Record register, loaded at edge 2
@@ -315,6 +319,7 @@
     record_group_a <= read_group_a;
     record_group_b <= read_group_b;
     record_order   <= read_order;
+    record_nscale  <= read_nscale;
   end
 
 endmodule
--- a/rtl/mdet_llr_scale.sv
+++ b/rtl/mdet_llr_scale.sv
@@ -1,64 +1,54 @@
 // ============================================================================
 // mdet_llr_scale.sv
-// LLR of one bit position from its two minima
+// LLR of one bit position from its difference and scale
 // ============================================================================
 
 module mdet_llr_scale
   import mdet_pkg::*;
 (
-  input  logic                     clk,
-
-  input  logic [DIST_W-1:0]        min_zero,
-  input  logic [DIST_W-1:0]        min_one,
-  input  logic [3:0]               shift,
+  input  logic signed [DIST_W:0]   difference,
+  input  logic                     empty_zero,
+  input  logic                     empty_one,
+  input  logic [NSCALE_W-1:0]      scale,
 
   output logic signed [LLR_W-1:0]  llr
 );
 
-  localparam int DIFF_W = DIST_W + 1;
+  localparam int DIFF_W    = DIST_W + 1;
+  localparam int PRODUCT_W = DIFF_W + NSCALE_W;
+  localparam int POINT     = 15;
+  localparam int RESULT_W  = PRODUCT_W - POINT;
 
   localparam logic signed [LLR_W-1:0] LLR_MAX = LLR_W'(15);
   localparam logic signed [LLR_W-1:0] LLR_MIN = -LLR_W'(15);
 
   // ==========================================================================
-  // Difference
+  // Product and rounding
   // ==========================================================================
 
-  logic signed [DIFF_W-1:0] difference;
-  logic                     empty_zero;
-  logic                     empty_one;
-
-  always_ff @(posedge clk) begin
-    difference <= DIFF_W'(min_one) - DIFF_W'(min_zero);
-    empty_zero <= &min_zero;
-    empty_one  <= &min_one;
-  end
+  // The product has 15 bits below the LLR's unit: 6 of the scale and 9 of
+  // the difference. Adding half a unit before the floor rounds a tie up.
+  logic signed [PRODUCT_W-1:0] product;
+  logic signed [RESULT_W-1:0]  quotient;
+
+  assign product  = difference * $signed({1'b0, scale}) + PRODUCT_W'(1 << (POINT - 1));
+  assign quotient = product[PRODUCT_W-1:POINT];
 
   // ==========================================================================
-  // Shift, round and saturate
+  // Saturation
   // ==========================================================================
 
-  // The rounding is done after the shift: with u = 2x >>> S the result is
-  // (u + 1) >>> 1, which equals (x + 2^(S-1)) >>> S for S of 1 to 15 and x
-  // for S = 0, so no wide adder follows the difference. Inside the range
-  // (u + 1) >>> 1 is u[5:1] + u[0].
-  logic signed [DIFF_W:0]  doubled;
-  logic [LLR_W-1:0]        rounded;
-
-  assign doubled = $signed({difference, 1'b0}) >>> shift;
-  assign rounded = doubled[LLR_W:1] + LLR_W'(doubled[0]);
-
   always_comb begin
     if (empty_one) begin
       llr = LLR_MAX;
     end else if (empty_zero) begin
       llr = LLR_MIN;
-    end else if (doubled > (DIFF_W + 1)'(30)) begin
+    end else if (quotient > RESULT_W'(15)) begin
       llr = LLR_MAX;
-    end else if (doubled < -(DIFF_W + 1)'(31)) begin
+    end else if (quotient < -RESULT_W'(15)) begin
       llr = LLR_MIN;
     end else begin
-      llr = rounded;
+      llr = quotient[LLR_W-1:0];
     end
   end
 
--- a/rtl/mdet_llr_unit.sv
+++ b/rtl/mdet_llr_unit.sv
@@ -19,7 +19,7 @@
 
   // Fields and control
   input  logic [3:0][1:0]                order,
-  input  logic [3:0]                     llr_shift,
+  input  logic [3:0][NSCALE_W-1:0]       nscale,
   input  logic                           labels,
 
   // Beat
@@ -28,6 +28,7 @@
 );
 
   localparam int BITS_PER_SYMBOL = NUM_LLR / 4;
+  localparam int DIFF_W          = DIST_W + 1;
 
   // ==========================================================================
   // Lane selection
@@ -100,33 +101,33 @@
   // LLR stage control
   // ==========================================================================
 
+  // The differences are formed at one edge, then the six scale lanes take
+  // one ordered column an edge, column 0 first
   logic       llr_go;
+  logic [3:0] column_go;
   logic       beat_go;
-  logic [3:0] shift;
   logic       labelling;
 
-  // The shift and the labelling are sampled together, as the differences
-  // are formed
   always_ff @(posedge clk) begin
     if (rst) begin
       llr_go     <= 1'b0;
+      column_go  <= '0;
       beat_go    <= 1'b0;
       beat_valid <= 1'b0;
-      shift      <= '0;
       labelling  <= 1'b0;
     end else begin
       llr_go     <= select_last;
-      beat_go    <= llr_go;
+      column_go  <= {column_go[2:0], llr_go};
+      beat_go    <= column_go[3];
       beat_valid <= beat_go;
       if (llr_go) begin
-        shift     <= llr_shift;
         labelling <= labels;
       end
     end
   end
 
   // ==========================================================================
-  // Difference, shift and saturation
+  // Differences
   // ==========================================================================
 
   logic scale_clk;
@@ -138,16 +139,83 @@
     .gated_clk   (scale_clk)
   );
 
-  logic [NUM_LLR-1:0][LLR_W-1:0] llr;
+  logic [NUM_LLR-1:0][DIFF_W-1:0] difference;
+  logic [NUM_LLR-1:0]             empty_zero;
+  logic [NUM_LLR-1:0]             empty_one;
 
-  for (genvar p = 0; p < NUM_LLR; p++) begin : g_scale
+  always_ff @(posedge scale_clk) begin
+    for (int p = 0; p < NUM_LLR; p++) begin
+      difference[p] <= DIFF_W'(minimum[p][1]) - DIFF_W'(minimum[p][0]);
+      empty_zero[p] <= &minimum[p][0];
+      empty_one[p]  <= &minimum[p][1];
+    end
+  end
+
+  // ==========================================================================
+  // Scale lanes
+  // ==========================================================================
+
+  // The delay line holds the order and the noise scales until the next
+  // subcarrier reaches its last stage, six edges after column 3 is taken
+  logic [3:0][NSCALE_W-1:0]               column_scale;
+  logic [BITS_PER_SYMBOL-1:0][DIFF_W-1:0] lane_difference;
+  logic [BITS_PER_SYMBOL-1:0]             lane_empty_zero;
+  logic [BITS_PER_SYMBOL-1:0]             lane_empty_one;
+  logic [NSCALE_W-1:0]                    lane_scale;
+
+  always_comb begin
+    for (int c = 0; c < 4; c++) begin
+      column_scale[c] = nscale[order[c]];
+    end
+  end
+
+  always_comb begin
+    lane_difference = '0;
+    lane_empty_zero = '0;
+    lane_empty_one  = '0;
+    lane_scale      = '0;
+    for (int c = 0; c < 4; c++) begin
+      for (int j = 0; j < BITS_PER_SYMBOL; j++) begin
+        lane_difference[j] = lane_difference[j]
+                           | (difference[BITS_PER_SYMBOL*c+j] & {DIFF_W{column_go[c]}});
+        lane_empty_zero[j] = lane_empty_zero[j] | (empty_zero[BITS_PER_SYMBOL*c+j] & column_go[c]);
+        lane_empty_one[j]  = lane_empty_one[j] | (empty_one[BITS_PER_SYMBOL*c+j] & column_go[c]);
+      end
+      lane_scale = lane_scale | (column_scale[c] & {NSCALE_W{column_go[c]}});
+    end
+  end
+
+  logic [BITS_PER_SYMBOL-1:0][LLR_W-1:0] lane_llr;
+
+  for (genvar j = 0; j < BITS_PER_SYMBOL; j++) begin : g_scale
     mdet_llr_scale u_scale (
-      .clk      (scale_clk),
-      .min_zero (minimum[p][0]),
-      .min_one  (minimum[p][1]),
-      .shift    (shift),
-      .llr      (llr[p])
+      .difference (lane_difference[j]),
+      .empty_zero (lane_empty_zero[j]),
+      .empty_one  (lane_empty_one[j]),
+      .scale      (lane_scale),
+      .llr        (lane_llr[j])
+    );
+  end
+
+  // Column results
+  logic [3:0][BITS_PER_SYMBOL-1:0][LLR_W-1:0] column_llr;
+
+  for (genvar c = 0; c < 4; c++) begin : g_column
+    logic                                  column_clk;
+    logic [BITS_PER_SYMBOL-1:0][LLR_W-1:0] held;
+
+    clock_gate u_column_gate (
+      .clk         (clk),
+      .enable      (column_go[c] | rst),
+      .test_enable (scan_en),
+      .gated_clk   (column_clk)
     );
+
+    always_ff @(posedge column_clk) begin
+      held <= lane_llr;
+    end
+
+    assign column_llr[c] = held;
   end
 
   // ==========================================================================
@@ -175,12 +243,9 @@
     stream_column <= take_column;
   end
 
-  logic [3:0][BITS_PER_SYMBOL-1:0][LLR_W-1:0] column_llr;
   logic [3:0][BITS_PER_SYMBOL-1:0][LLR_W-1:0] stream_llr;
   logic [3:0][BITS_PER_SYMBOL-1:0][LLR_W-1:0] placed_llr;
 
-  assign column_llr = llr;
-
   always_comb begin
     for (int t = 0; t < 4; t++) begin
       stream_llr[t] = '0;
--- a/rtl/mdet_pkg.sv
+++ b/rtl/mdet_pkg.sv
@@ -15,6 +15,7 @@
   localparam int P2_W    = 18;
   localparam int DIST_W  = 19;
   localparam int LLR_W   = 5;
+  localparam int NSCALE_W = 10;
   localparam int NUM_LLR = 24;
   localparam int REC_W   = 576;
   localparam int WORD_W  = 64;
@@ -25,8 +26,8 @@
   localparam int SLOT        = 32;
   localparam int T_START     = 3;
   localparam int T_LIST      = 82;
-  localparam int T_LLR       = 122;
-  localparam int T_OUT       = 125;
+  localparam int T_LLR       = 126;
+  localparam int T_OUT       = 129;
 
   // ==========================================================================
   // Level-2 child order
--- a/rtl/mdet_sequencer.sv
+++ b/rtl/mdet_sequencer.sv
@@ -21,6 +21,7 @@
   input  logic [23:0][VAL_W-1:0]      record_group_a,
   input  logic [7:0][VAL_W-1:0]       record_group_b,
   input  logic [3:0][1:0]             record_order,
+  input  logic [3:0][NSCALE_W-1:0]    record_nscale,
 
   // Search units, valid with start in cycle 3
   output logic                        start,
@@ -30,6 +31,7 @@
   // Later consumers
   output logic [15:0][VAL_W-1:0]      combiner_values,
   output logic [3:0][1:0]             order,
+  output logic [3:0][NSCALE_W-1:0]    nscale,
 
   output logic                        in_flight
 );
@@ -128,6 +130,7 @@
   logic [STAGES-1:0]                  stage_clk;
   logic [STAGES-2:0][15:0][VAL_W-1:0] stage_combiner;
   logic [STAGES-1:0][3:0][1:0]        stage_order;
+  logic [STAGES-1:0][3:0][NSCALE_W-1:0] stage_nscale;
 
   for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage_gate
     clock_gate u_gate (
@@ -172,7 +175,19 @@
     end
   end
 
+  // Noise scales through all four stages, for the LLR unit
+  always_ff @(posedge stage_clk[0]) begin
+    stage_nscale[0] <= record_nscale;
+  end
+
+  for (genvar stage = 1; stage < STAGES; stage++) begin : g_nscale
+    always_ff @(posedge stage_clk[stage]) begin
+      stage_nscale[stage] <= stage_nscale[stage-1];
+    end
+  end
+
   assign combiner_values = stage_combiner[STAGES-2];
   assign order           = stage_order[STAGES-1];
+  assign nscale          = stage_nscale[STAGES-1];
 
 endmodule
