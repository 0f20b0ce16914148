--- a/model/README.rst
+++ b/model/README.rst
@@ -30,7 +30,8 @@
 Design 3.3, search unit and children   ``search``, ``euclidean_children``,
                                        ``enumerated_children``
 Design 3.4, combiner                   ``detect``
-Design 3.5, LLRs and stream order      ``llr_value``, ``stream_order``
+Design 3.5, LLRs and stream order      ``stream_order``
+Interface 10, LLR scaling of the drop  ``llr_value``, ``column_scales``
 Interface 3, record                    ``pack_record``, ``unpack_record``
 Interface 4, bit labelling             ``LABELLINGS``, ``place_bits``
 Interface 4, LLR beat                  ``pack_llrs``, ``pack_beat``, ``beat_llrs``
@@ -51,6 +52,10 @@
 window of earlier revisions, which the window study and the selection of the
 edge and negative records still use.
 
+In the final drop ``llr_value`` scales each difference by the noise scale of
+the column's stream, which ``column_scales`` looks up. The shift argument of
+``detect`` and ``beat_llrs`` is checked but has no effect there.
+
 2 Files
 =======
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -23,6 +23,7 @@
 SYMBOL_ENERGY = 42
 DIAGONAL_MEAN = 256
 NSCALE_UNIT   = 64
+NSCALE_LARGEST = (1 << model.NSCALE_WIDTH) - 1
 
 # ----------------------------------------------------------------------------
 # Survivor count
@@ -191,14 +192,14 @@
                 complex_fields(values, f"{prefix}{i + 1}{j + 1}", cscale(upper[i][j], row_gain))
             complex_fields(values, f"{zname}{i + 1}", cscale(vector[i], row_gain / 8))
 
-    # Inverse zero-forcing noise deviation per stream
+    # Inverse zero-forcing noise variance per stream, in level units, so that
+    # a variance of one level squared gives the unit scale
     nscale = []
     for t in range(streams):
         column = order.index(t)
         enhancement = zf_enhancement(factor, column)
-        deviation = sigma * math.sqrt(enhancement)
-        nscale.append(max(1, min((1 << model.NSCALE_WIDTH) - 1,
-                                 round(NSCALE_UNIT / deviation))))
+        variance = sigma * sigma * enhancement
+        nscale.append(max(1, min(NSCALE_LARGEST, round(NSCALE_UNIT / variance))))
 
     record = model.Record(values, order, tuple(nscale))
     return Channel(record, symbols, snr_quarter_db)
@@ -232,6 +233,8 @@
     "negative":   (model.DEFAULT_SHIFT, 0),
     "labels":     (model.DEFAULT_SHIFT, 1),
     "children":   (model.DEFAULT_SHIFT, 0),
+    "scale":      (model.DEFAULT_SHIFT, 0),
+    "scale_labels": (0, 1),
 }
 
 
@@ -395,14 +398,15 @@
     return model.Record(values, order, channel.record.nscale), symbols[strong]
 
 
-def saturation_flags(detection, shift):
+def saturation_flags(detection, record):
     # Empty set seen, and a clamp with both sets present seen
     empty = clamped = False
-    for row in detection.minima:
+    scales = model.column_scales(record)
+    for column, row in enumerate(detection.minima):
         for low, high in row:
             if low is None or high is None:
                 empty = True
-            elif abs(model.llr_value(low, high, shift)) == model.LLR_LIMIT:
+            elif abs(model.llr_value(low, high, scales[column])) == model.LLR_LIMIT:
                 clamped = True
     return empty, clamped
 
@@ -412,7 +416,7 @@
     records = []
     while len(records) < 16:
         record = make_channel(rng, random_snr(rng, 35, 40)).record
-        if all(saturation_flags(model.detect(record, m, shift), shift)):
+        if all(saturation_flags(model.detect(record, m, shift), record)):
             records.append(record)
     return Case("saturate", records)
 
@@ -859,6 +863,94 @@
         print(f"  with {fault}: list {changed} its symbols, LLRs {seen}")
 
 
+# ----------------------------------------------------------------------------
+# Noise scales
+# ----------------------------------------------------------------------------
+
+# No scale, the least step, the unit and the largest scale
+SCALE_POINTS = (0, 1, NSCALE_UNIT, NSCALE_LARGEST)
+TIE_REMAINDER = 1 << (model.PRODUCT_POINT - 1)
+TIE_LIMIT     = model.LLR_LIMIT << model.PRODUCT_POINT
+
+
+def with_scales(record, scales):
+    return model.Record(dict(record.values), record.order, tuple(scales))
+
+
+def tie_scale(low, high, sign):
+    # Least scale that puts the product of a difference of this sign exactly
+    # half way between two LLR values inside the limits, or None
+    if low is None or high is None or (high - low) * sign <= 0:
+        return None
+    x = high - low
+    for scale in range(1, NSCALE_LARGEST + 1):
+        product = x * scale
+        if product % (2 * TIE_REMAINDER) == TIE_REMAINDER and abs(product) < TIE_LIMIT:
+            return scale
+    return None
+
+
+def tie_record(rng, m, sign):
+    # A random record with one stream's scale set to make a tie, the other
+    # streams at random scales
+    while True:
+        record = make_channel(rng, random_snr(rng)).record
+        detection = model.detect(record, m)
+        for column, row in enumerate(detection.minima):
+            for low, high in row:
+                scale = tie_scale(low, high, sign)
+                if scale is not None:
+                    scales = [rng.randrange(NSCALE_LARGEST + 1) for _ in range(4)]
+                    scales[record.order[column]] = scale
+                    return with_scales(record, scales)
+
+
+def zero_record(rng, m):
+    # A record with equal minima for both values of a bit, on the largest scale
+    while True:
+        record = make_channel(rng, random_snr(rng, 10, 20)).record
+        detection = model.detect(record, m)
+        for column, row in enumerate(detection.minima):
+            if any(low is not None and low == high for low, high in row):
+                scales = [rng.randrange(NSCALE_LARGEST + 1) for _ in range(4)]
+                scales[record.order[column]] = NSCALE_LARGEST
+                return with_scales(record, scales)
+
+
+def clamp_record(rng, m):
+    # The largest scale clamps LLRs at both limits with both sets present
+    while True:
+        record = with_scales(make_channel(rng, random_snr(rng)).record, (NSCALE_LARGEST,) * 4)
+        detection = model.detect(record, m)
+        clamped = {high - low > 0 for row in detection.minima for low, high in row
+                   if low is not None and high is not None and
+                   abs(model.llr_value(low, high, NSCALE_LARGEST)) == model.LLR_LIMIT}
+        if clamped == {False, True}:
+            return record
+
+
+def scale_case(rng, m):
+    records = []
+
+    # Each scale point on every stream, then on one stream each
+    for point in SCALE_POINTS:
+        records.append(with_scales(make_channel(rng, random_snr(rng)).record, (point,) * 4))
+    for turn in range(4):
+        points = SCALE_POINTS[turn:] + SCALE_POINTS[:turn]
+        records.append(with_scales(make_channel(rng, random_snr(rng)).record, points))
+
+    # Ties of both signs, equal minima, and clamps at both limits
+    for sign in (1, 1, -1, -1):
+        records.append(tie_record(rng, m, sign))
+    records += [zero_record(rng, m), zero_record(rng, m)]
+    records += [clamp_record(rng, m), clamp_record(rng, m)]
+    return Case("scale", records)
+
+
+def scale_labels_case(rng, m):
+    return Case("scale_labels", scale_case(rng, m).records)
+
+
 # Builder and seed of each case
 CASE_BUILDERS = (
     (workload_case, 0x4D01),
@@ -872,6 +964,8 @@
     (negative_case, 0x4D09),
     (labels_case, 0x4D0A),
     (children_case, 0x4D0B),
+    (scale_case, 0x4D0C),
+    (scale_labels_case, 0x4D0C),
 )
 
 
--- a/model/mdet_model.py
+++ b/model/mdet_model.py
@@ -26,6 +26,7 @@
 CHILDREN       = 16
 DEFAULT_SHIFT  = 9
 DEFAULT_LABELS = 0
+PRODUCT_POINT  = 15
 
 # ----------------------------------------------------------------------------
 # Record fields
@@ -339,17 +340,24 @@
     stream_llrs: list
 
 
-def llr_value(minimum0, minimum1, shift):
+def llr_value(minimum0, minimum1, scale):
+    # Difference times the noise scale, half a unit added before the floor
+    if not 0 <= scale < (1 << NSCALE_WIDTH):
+        raise ValueError(f"scale {scale} out of range")
     if minimum1 is None:
         return LLR_LIMIT
     if minimum0 is None:
         return -LLR_LIMIT
-    x = minimum1 - minimum0
-    if shift > 0:
-        x = (x + (1 << (shift - 1))) >> shift
+    x = (minimum1 - minimum0) * scale
+    x = (x + (1 << (PRODUCT_POINT - 1))) >> PRODUCT_POINT
     return max(-LLR_LIMIT, min(LLR_LIMIT, x))
 
 
+def column_scales(record):
+    # Each ordered column takes the noise scale of the stream that it names
+    return [record.nscale[stream] for stream in record.order]
+
+
 # Symbol bit and sign of beat bit b(i), by CTRL.labels
 LABELLINGS = {
     0: ((5, 4, 3, 2, 1, 0), 1),     # IEEE 802.11
@@ -418,7 +426,10 @@
             row.append(tuple(best))
         minima.append(row)
 
-    column_llrs = [[llr_value(low, high, shift) for low, high in row] for row in minima]
+    # CTRL.llr_shift is checked but does not act on the drop's LLRs
+    scales = column_scales(record)
+    column_llrs = [[llr_value(low, high, scales[column]) for low, high in row]
+                   for column, row in enumerate(minima)]
     stream_llrs = stream_order(column_llrs, record.order, labels)
     return Detection(unit_a, unit_b, candidates, minima, column_llrs, stream_llrs)
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -330,22 +330,50 @@
 
 
 def test_llr_rounding():
-    assert model.llr_value(0, 4352, 9) == 9
-    assert model.llr_value(4352, 0, 9) == -8
-    assert model.llr_value(0, 256, 9) == 1
-    assert model.llr_value(0, 255, 9) == 0
-    assert model.llr_value(256, 0, 9) == 0
-    assert model.llr_value(257, 0, 9) == -1
-    assert model.llr_value(0, 7, 0) == 7
-    assert model.llr_value(0, 16, 0) == 15
-    assert model.llr_value(16, 0, 0) == -15
-    assert model.llr_value(0, 3, 1) == 2
-    assert model.llr_value(3, 0, 1) == -1
-    assert model.llr_value(0, 520200, 15) == 15
-    assert model.llr_value(0, 16383, 15) == 0
-    assert model.llr_value(0, 16384, 15) == 1
-    assert model.llr_value(None, 5, 9) == -15
-    assert model.llr_value(5, None, 9) == 15
+    assert model.llr_value(0, 512, 64) == 1
+    assert model.llr_value(0, 4352, 64) == 9
+    assert model.llr_value(4352, 0, 64) == -8
+    assert model.llr_value(0, 256, 64) == 1
+    assert model.llr_value(0, 255, 64) == 0
+    assert model.llr_value(256, 0, 64) == 0
+    assert model.llr_value(257, 0, 64) == -1
+    assert model.llr_value(7, 7, 1023) == 0
+    assert model.llr_value(0, 16384, 1) == 1
+    assert model.llr_value(0, 16383, 1) == 0
+    assert model.llr_value(0, 480, 1023) == 15
+    assert model.llr_value(0, 496, 1023) == 15
+    assert model.llr_value(496, 0, 1023) == -15
+    assert model.llr_value(0, 520200, 1) == 15
+    assert model.llr_value(520200, 0, 1) == -15
+    assert model.llr_value(0, 520200, 0) == 0
+    assert model.llr_value(None, 5, 0) == -15
+    assert model.llr_value(5, None, 1023) == 15
+
+
+def test_llr_unit_scale_is_base_shift():
+    # At the unit scale the drop's LLR is the base's at its reset shift of 9
+    rng = random.Random(17)
+    for _ in range(20000):
+        low, high = rng.randrange(520201), rng.randrange(520201)
+        if rng.random() < 0.5:
+            high = low + rng.randrange(-9000, 9000)
+        x = high - low
+        base = max(-15, min(15, (x + 256) >> 9))
+        assert model.llr_value(low, high, 64) == base, (low, high)
+
+
+def test_llr_scale_range():
+    for scale in (-1, 1024):
+        try:
+            model.llr_value(0, 1, scale)
+        except ValueError:
+            continue
+        raise AssertionError(f"scale {scale} accepted")
+
+
+def test_column_scales():
+    record = model.Record(blank_record().values, (2, 0, 3, 0), (11, 22, 33, 44))
+    assert model.column_scales(record) == [33, 11, 44, 11]
 
 
 def test_stream_order():
