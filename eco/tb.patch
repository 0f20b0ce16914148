--- a/tb/mdet_tb.sv
+++ b/tb/mdet_tb.sv
@@ -15,7 +15,7 @@
   localparam int          RECORD_BEATS   = 5;
   localparam int          SLOT           = 32;
   localparam int          START_DELAY    = 5;
-  localparam int          LATENCY_IDLE   = 126;
+  localparam int          LATENCY_IDLE   = 130;
   localparam int          LATENCY_LIMIT  = 130;
   localparam int          FIFO_BEATS     = 128;
   localparam real         CFG_PERIOD     = 5.0;
@@ -272,7 +272,7 @@
     logic [31:0] length [1];
     int          records;
     if (case_base.exists(name)) return;
-    path = {"tests/cases/", name};
+    path = {"build/mdet/drop/src/tests/cases/", name};
     if (!case_file_ok({path, ".len.hex"}, 8, 1)) return;
     length[0] = '0;
     $readmemh({path, ".len.hex"}, length);
@@ -924,13 +924,15 @@
   endtask
 
   // ==========================================================================
-  // Run: saturation, empty sets and the LLR shift
+  // Run: saturation, empty sets, the LLR shift and the noise scales
   // ==========================================================================
 
+  // The shift cases hold the same LLRs whatever CTRL.llr_shift, which the
+  // noise scales replace
   task automatic run_saturate_shift();
-    string names  [5] = '{"saturate", "shift0", "shift1", "shift15", "labels"};
-    int    shifts [5] = '{9, 0, 1, 15, 9};
-    bit    labels [5] = '{0, 0, 0, 0, 1};
+    string names  [7] = '{"saturate", "shift0", "shift1", "shift15", "labels", "scale", "scale_labels"};
+    int    shifts [7] = '{9, 0, 1, 15, 9, 9, 0};
+    bit    labels [7] = '{0, 0, 0, 0, 1, 0, 1};
     foreach (names[i]) load_case(names[i]);
     src_mode  = SRC_FULL;
     sink_mode = SINK_READY;
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -24,47 +24,51 @@
                                            if a file differs, is missing or is not generated
 =========================================  ================================================
 
-Each case is computed with one LLR shift S (CTRL.llr_shift) and one bit
-labelling (CTRL.labels). A case named ``shiftN`` uses S = N, and every other
-case uses the reset value, S = 9. The ``labels`` case is computed for
-CTRL.labels = 1 (3GPP TS 36.211), and every other case for the reset value,
-CTRL.labels = 0 (IEEE 802.11). The cases are listed in the table below, 594
-records in all.
-
-==============  =======  =====  ======  ====================================================
-Case            Records  Shift  Labels  Purpose
-==============  =======  =====  ======  ====================================================
-``workload``    400      9      0       A new random channel and layer order for every
-                                        record, SNR spread over 10 to 30 dB
-``order_pair``  4        9      0       Records 0 and 1, and records 2 and 3, differ only in
-                                        the layer order field, so each pair carries the same
-                                        LLRs in other stream places
-``edge``        18       9      0       A level-2 estimate beyond the outer level, on unit A
-                                        in the even records and on unit B in the odd ones
-                                        (section 1.1)
-``saturate``    16       9      0       SNR 35 to 40 dB. Every record has an LLR clamped at
-                                        +-15 with both sets present and a bit position with
-                                        an empty set
-``shift0``      16       0      0       Random channels, SNR 10 to 30 dB, LLR shift 0
-``shift1``      16       1      0       As ``shift0`` with LLR shift 1
-``shift15``     16       15     0       As ``shift0`` with LLR shift 15
-``badorder``    8        9      0       Order fields that are not permutations, so a stream
-                                        named by no column gets LLRs of 0 and a repeated one
-                                        takes the lowest column (section 1.2)
-``negative``    16       9      0       Diagonal entries of R and Rr of both signs and zero,
-                                        from factors that are not sign-normalized
-                                        (section 1.3)
-``labels``      16       9      1       Random channels, SNR 10 to 30 dB, beats in the
-                                        36.211 labelling
-``children``    68       9      0       Directed level-2 children: a tie at the M-th
-                                        place, a33 = 0, estimates far beyond the edges,
-                                        ties among children and the subcarrier boundary
-                                        (section 1.4)
-==============  =======  =====  ======  ====================================================
+In the final drop every LLR is scaled by the noise scale of its stream,
+which the record carries, and CTRL.llr_shift has no effect. The bench still
+writes the shift S given for each case, so a case named ``shiftN`` shows that
+S = N changes nothing. The ``labels`` and ``scale_labels`` cases are computed
+for CTRL.labels = 1 (3GPP TS 36.211), and every other case for the reset
+value, CTRL.labels = 0 (IEEE 802.11). The cases are listed in the table
+below, 626 records in all.
+
+================  =======  =====  ======  ====================================================
+Case              Records  Shift  Labels  Purpose
+================  =======  =====  ======  ====================================================
+``workload``      400      9      0       A new random channel and layer order for every
+                                          record, SNR spread over 10 to 30 dB
+``order_pair``    4        9      0       Records 0 and 1, and records 2 and 3, differ only in
+                                          the layer order field, so each pair carries the same
+                                          LLRs in other stream places
+``edge``          18       9      0       A level-2 estimate beyond the outer level, on unit A
+                                          in the even records and on unit B in the odd ones
+                                          (section 1.1)
+``saturate``      16       9      0       SNR 35 to 40 dB. Every record has an LLR clamped at
+                                          +-15 with both sets present and a bit position with
+                                          an empty set
+``shift0``        16       0      0       Random channels, SNR 10 to 30 dB, LLR shift 0
+``shift1``        16       1      0       As ``shift0`` with LLR shift 1
+``shift15``       16       15     0       As ``shift0`` with LLR shift 15
+``badorder``      8        9      0       Order fields that are not permutations, so a stream
+                                          named by no column gets LLRs of 0 and a repeated one
+                                          takes the lowest column (section 1.2)
+``negative``      16       9      0       Diagonal entries of R and Rr of both signs and zero,
+                                          from factors that are not sign-normalized
+                                          (section 1.3)
+``labels``        16       9      1       Random channels, SNR 10 to 30 dB, beats in the
+                                          36.211 labelling
+``children``      68       9      0       Directed level-2 children: a tie at the M-th
+                                          place, a33 = 0, estimates far beyond the edges,
+                                          ties among children and the subcarrier boundary
+                                          (section 1.4)
+``scale``         16       9      0       Noise scales of 0, 1, 64 and 1023, rounding ties
+                                          of both signs, equal minima and clamps at both
+                                          limits (section 1.5)
+``scale_labels``  16       0      1       The records of ``scale`` in the 36.211 labelling
+================  =======  =====  ======  ====================================================
 
 In the shift cases and the ``labels`` case a record is kept only if at
-least one of its LLRs lies strictly inside +-15, because at shifts 0 and 1
-most records saturate every LLR and would leave the rounding unexercised.
+least one of its LLRs lies strictly inside +-15.
 
 1.1 Edge case
 -------------
@@ -192,11 +196,38 @@
 is kept only where the clamp of d ties it with earlier ones (records 44 to
 47) or in records 0 and 1.
 
+1.5 Noise scales
+----------------
+
+The ``scale`` records come from random channels at SNR 10 to 30 dB, with
+noise scales set as the table below gives. A tie is a product of the LLR
+difference and the scale that lies exactly half way between two LLR values
+inside the limits, so the rounding rule decides it. The generator finds it
+by trying every scale from 1 up on each difference of a record, and sets the
+least scale that gives a tie on the stream of that difference. The other
+streams of those records take random scales from 0 to 1023.
+
+=======  ===========================================================
+Records  Noise scales
+=======  ===========================================================
+0 to 3   0, 1, 64 and 1023 on every stream, one value a record
+4 to 7   The four values on the four streams, rotated by one stream
+         from record to record
+8, 9     A tie of a positive difference on one stream
+10, 11   A tie of a negative difference on one stream
+12, 13   A zero difference, with both sets present, on a stream of
+         scale 1023 (SNR 10 to 20 dB)
+14, 15   1023 on every stream, with LLRs clamped at +15 and at -15
+         from both sets present
+=======  ===========================================================
+
 2 Formats
 =========
 
 The files are plain hexadecimal with no comment, read with ``$readmemh``
-from the repository root. Their formats are given in the table below.
+from the repository root, where the drop's bench finds them under
+``build/mdet/drop/src/tests/cases``. Their formats are given in the table
+below.
 
 ====================  ==========  ===============================================================
 File                  Lines       Content
@@ -229,9 +260,9 @@
 and z and zr by the same gain over 8, so that ``Z = 8z`` matches ``R s``.
 Every value is rounded to the nearest integer and saturated to 11 bits. The
 rows that the block does not read hold their real values. The noise scale
-of stream t is 64 over the standard deviation of the stream's zero-forcing
-estimate error in level units, limited to 1 to 1023. The block does not use
-it.
+of stream t is 64 over the variance of the stream's zero-forcing estimate
+error in level units, limited to 1 to 1023, so a variance of one level
+squared gives the unit scale.
 
 Gaussian samples are sums of twelve uniform samples, and complex products
 are written out as separate floating-point operations. The files therefore
