#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Test case generator for the testbench
# ============================================================================

import argparse
import math
import random
import re
import sys
import tempfile
from dataclasses import dataclass, field
from decimal import Decimal, localcontext
from pathlib import Path

import mdet_model as model

ROOT    = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "mdet_pkg.sv"
CASES   = ROOT / "tests" / "cases"

SYMBOL_ENERGY = 42
DIAGONAL_MEAN = 256
NSCALE_UNIT   = 64

# ----------------------------------------------------------------------------
# Survivor count
# ----------------------------------------------------------------------------


def read_survivor_count(path=PACKAGE):
    matches = re.findall(r"^\s*localparam\s+int\s+M\s*=\s*(\d+)\s*;", path.read_text(),
                         re.MULTILINE)
    if len(matches) != 1:
        raise SystemExit(f"error: expected one 'localparam int M' in {path}, "
                         f"found {len(matches)}")
    return int(matches[0])

# ----------------------------------------------------------------------------
# Floating-point arithmetic
# ----------------------------------------------------------------------------

# Complex products and sums are spelled out in separate float operations, and
# Gaussian samples are sums of uniforms. This keeps the cases free of libm and
# of fused multiply-add, so they come out the same on every machine.


def cmul(a, b):
    return complex(a.real * b.real - a.imag * b.imag, a.real * b.imag + a.imag * b.real)


def conj_dot(u, v):
    total = 0j
    for a, b in zip(u, v):
        total = total + cmul(a.conjugate(), b)
    return total


def squared_norm(vector):
    total = 0.0
    for x in vector:
        total = total + x.real * x.real + x.imag * x.imag
    return total


def norm(vector):
    return math.sqrt(squared_norm(vector))


def cscale(x, real):
    return complex(x.real * real, x.imag * real)


def gaussian(rng):
    total = 0.0
    for _ in range(12):
        total = total + rng.random()
    return total - 6.0


def complex_gaussian(rng):
    half = math.sqrt(0.5)
    return complex(gaussian(rng) * half, gaussian(rng) * half)


def noise_sigma(snr_quarter_db, streams=4):
    # Noise standard deviation per real dimension for an SNR given in 0.25 dB
    # steps, as the mean receive power per antenna over the noise variance
    with localcontext() as context:
        context.prec = 30
        attenuation = Decimal(10) ** (Decimal(-snr_quarter_db) / Decimal(40))
        return float((Decimal(streams * SYMBOL_ENERGY) * attenuation / Decimal(2)).sqrt())


def qr(columns):
    size = len(columns)
    work = [list(c) for c in columns]
    basis = []
    factor = [[0j] * size for _ in range(size)]
    for i in range(size):
        length = norm(work[i])
        factor[i][i] = complex(length, 0.0)
        unit = [complex(x.real / length, x.imag / length) for x in work[i]]
        basis.append(unit)
        for j in range(i + 1, size):
            projection = conj_dot(unit, work[j])
            factor[i][j] = projection
            work[j] = [x - cmul(projection, u) for x, u in zip(work[j], unit)]
    return basis, factor

# ----------------------------------------------------------------------------
# Channel and record
# ----------------------------------------------------------------------------


@dataclass
class Channel:
    record: model.Record
    symbols: tuple
    snr_quarter_db: int


def to_value(x):
    return model.saturate(round(x))


def complex_fields(values, name, x):
    values[name + ".re"] = to_value(x.real)
    values[name + ".im"] = to_value(x.imag)


def random_matrix(rng):
    size = model.NUM_COLUMNS
    return [[complex_gaussian(rng) for _ in range(size)] for _ in range(size)]


def column_order(matrix):
    # Increasing column norm, so ordered column 4 is the strongest
    size = len(matrix)
    columns = [[matrix[row][t] for row in range(size)] for t in range(size)]
    return tuple(sorted(range(size), key=lambda t: (norm(columns[t]), t)))


def make_channel(rng, snr_quarter_db, symbols=None, matrix=None, order=None, signs=None):
    streams = model.NUM_COLUMNS
    if matrix is None:
        matrix = random_matrix(rng)
    columns = [[matrix[row][t] for row in range(streams)] for t in range(streams)]
    if symbols is None:
        symbols = tuple(rng.randrange(64) for _ in range(streams))

    # Receive vector
    sigma = noise_sigma(snr_quarter_db)
    received = []
    for row in range(streams):
        total = 0j
        for t in range(streams):
            level_i, level_q = model.symbol(symbols[t])
            total = total + cmul(matrix[row][t], complex(level_i, level_q))
        noise = complex(gaussian(rng) * sigma, gaussian(rng) * sigma)
        received.append(total + noise)

    # Triangular factors
    if order is None:
        order = column_order(matrix)
    ordered = [columns[t] for t in order]
    basis, factor = qr(ordered)
    basis_rev, factor_rev = qr(ordered[::-1])
    rotated = [conj_dot(q, received) for q in basis]
    rotated_rev = [conj_dot(q, received) for q in basis_rev]

    # Integer scale so that the diagonal of R averages DIAGONAL_MEAN
    diagonal = 0.0
    for i in range(streams):
        diagonal = diagonal + factor[i][i].real
    gain = DIAGONAL_MEAN * streams / diagonal

    # Row i of R and of Q^H negated by signs[0][i], of Rr and Qr^H by
    # signs[1][i], as a QR unit that does not normalize the diagonal gives
    if signs is None:
        signs = ((1,) * streams, (1,) * streams)
    values = {}
    for prefix, upper, vector, row_signs in (("R", factor, rotated, signs[0]),
                                             ("Rr", factor_rev, rotated_rev, signs[1])):
        zname = "z" if prefix == "R" else "zr"
        for i in range(streams):
            row_gain = gain * row_signs[i]
            values[f"{prefix}{i + 1}{i + 1}"] = to_value(upper[i][i].real * row_gain)
            for j in range(i + 1, streams):
                complex_fields(values, f"{prefix}{i + 1}{j + 1}", cscale(upper[i][j], row_gain))
            complex_fields(values, f"{zname}{i + 1}", cscale(vector[i], row_gain / 8))

    # Inverse zero-forcing noise deviation per stream
    nscale = []
    for t in range(streams):
        column = order.index(t)
        enhancement = zf_enhancement(factor, column)
        deviation = sigma * math.sqrt(enhancement)
        nscale.append(max(1, min((1 << model.NSCALE_WIDTH) - 1,
                                 round(NSCALE_UNIT / deviation))))

    record = model.Record(values, order, tuple(nscale))
    return Channel(record, symbols, snr_quarter_db)


def zf_enhancement(factor, column):
    # Squared norm of row `column` of R^-1, by back substitution
    size = len(factor)
    inverse_row = [0j] * size
    for j in range(size):
        total = complex(1.0, 0.0) if j == column else 0j
        for k in range(j):
            total = total - cmul(inverse_row[k], factor[k][j])
        inverse_row[j] = complex(total.real / factor[j][j].real, total.imag / factor[j][j].real)
    return squared_norm(inverse_row)

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# LLR shift and CTRL.labels of each case
CASE_SETTINGS = {
    "workload":   (model.DEFAULT_SHIFT, 0),
    "order_pair": (model.DEFAULT_SHIFT, 0),
    "edge":       (model.DEFAULT_SHIFT, 0),
    "saturate":   (model.DEFAULT_SHIFT, 0),
    "shift0":     (0, 0),
    "shift1":     (1, 0),
    "shift15":    (15, 0),
    "badorder":   (model.DEFAULT_SHIFT, 0),
    "negative":   (model.DEFAULT_SHIFT, 0),
    "labels":     (model.DEFAULT_SHIFT, 1),
    "children":   (model.DEFAULT_SHIFT, 0),
}


@dataclass
class Case:
    name: str
    records: list
    notes: list = field(default_factory=list)

    @property
    def shift(self):
        return CASE_SETTINGS[self.name][0]

    @property
    def labels(self):
        return CASE_SETTINGS[self.name][1]


def random_snr(rng, low_db=10, high_db=30):
    return rng.randrange(4 * low_db, 4 * high_db + 1)


def workload_draw(rng, count=400):
    return [make_channel(rng, random_snr(rng)) for _ in range(count)]


def workload_case(rng, m):
    return Case("workload", [c.record for c in workload_draw(rng)])


def order_pair_case(rng, m):
    records = []
    for _ in range(2):
        record = make_channel(rng, random_snr(rng, 20, 30)).record
        other = list(record.order)
        while tuple(other) == record.order:
            rng.shuffle(other)
        records.append(record)
        records.append(model.Record(dict(record.values), tuple(other), record.nscale))
    return Case("order_pair", records)


# Estimates beyond the outer level, in quarter levels (I, Q), each on unit A
# and on unit B. A part of +-4 or +-12 lies exactly on a window threshold.
EDGE_TARGETS = (
    (-34, 3), (34, -4), (4, -34), (-12, 34),
    (-36, -36), (36, 12), (-33, 26), (29, -31),
)
THRESHOLDS = (-12, -4, 4, 12)
EDGE_BOOST = 4.0

# Estimate far beyond the edge, on a weak level-2 column
FAR_TARGET = (80, 0)
FAR_WEAK   = 0.25


def beyond_edge(result, a33):
    limit = 7 * abs(a33)
    return any(abs(c[0]) > limit or abs(c[1]) > limit for c in result.estimates)


def on_threshold(result, a33, target):
    for part, value in enumerate(target):
        if value in THRESHOLDS and not any(4 * c[part] == a33 * value for c in result.estimates):
            return False
    return True


def strict_window_children(estimate, a33):
    # The window with > in place of >=, to select threshold records
    sign = -1 if a33 < 0 else 1
    starts = [sum(1 for t in (-3, -1, 1, 3) if sign * x > abs(a33) * t) for x in estimate]
    return [(starts[0] + (j >> 2)) << 3 | (starts[1] + (j & 3)) for j in range(model.CHILDREN)]


def unit_parts(detection, record, unit):
    if unit == "A":
        return detection.unit_a, record.values["R33"], 2
    return detection.unit_b, record.values["Rr33"], 1


def far_from_edge(record, detection, unit, level1_symbol):
    # On a detection with the window: every kept child comes from the leading
    # survivor, which is the sent level-1 symbol, no distance term of its
    # window is clamped, and the Q bit between inner and outer levels of the
    # level-2 column has no 0 candidate
    result, a33, column = unit_parts(detection, record, unit)
    if result.level1[0][1] != level1_symbol:
        return False
    if any(p.number >= model.CHILDREN for p in result.survivors):
        return False
    estimate = result.estimates[0]
    for k in model.window_children(estimate, a33):
        residual = model.subtract(estimate, model.scale(a33, model.symbol(k)))
        if max(abs(x >> 3) for x in residual) >= model.QUANT_LIMIT:
            return False
    return detection.minima[column][1][0] is None


def edge_case(rng, m):
    records = []
    for index in range(2 * len(EDGE_TARGETS)):
        target = EDGE_TARGETS[index // 2]
        unit = "A" if index % 2 == 0 else "B"
        threshold = any(value in THRESHOLDS for value in target)
        while True:
            record, _ = edge_record(rng, target, unit, EDGE_BOOST if threshold else 1.0)
            detection = model.detect(record, m, children=model.window_children)
            result, a33, _ = unit_parts(detection, record, unit)
            if not beyond_edge(result, a33):
                continue
            if not threshold:
                break
            if on_threshold(result, a33, target):
                strict = model.detect(record, m, children=strict_window_children)
                if strict.stream_llrs != detection.stream_llrs:
                    break
        records.append(record)

    # Records 16 and 17
    for unit in ("A", "B"):
        while True:
            record, level1_symbol = edge_record(rng, FAR_TARGET, unit, 1.0, FAR_WEAK)
            window = model.detect(record, m, children=model.window_children)
            if far_from_edge(record, window, unit, level1_symbol):
                break
        records.append(record)
    return Case("edge", records)


def nearest_index(quarter_levels):
    # Level index nearest an estimate, clipped to the constellation
    return max(0, min(7, (quarter_levels + 28 + 4) // 8))


def edge_record(rng, target, unit, boost, weak=1.0):
    # Send the edge symbol nearest the target, then move z3 (or zr3) alone so
    # that the estimate of the true level-1 symbol lands on the target. The
    # level-1 stream is received `boost` times stronger and keeps its place,
    # and the level-2 stream `weak` times as strong.
    level2_column, level1_column = (2, 3) if unit == "A" else (1, 0)
    matrix = random_matrix(rng)
    order = column_order(matrix)
    strong = order[level1_column]
    gains = [1.0] * model.NUM_COLUMNS
    gains[strong] = boost
    gains[order[level2_column]] = weak
    matrix = [[x * gains[t] for t, x in enumerate(row)] for row in matrix]
    symbols = [rng.randrange(64) for _ in range(4)]
    symbols[order[level2_column]] = nearest_index(target[0]) << 3 | nearest_index(target[1])
    channel = make_channel(rng, 120, tuple(symbols), matrix, order)

    values = dict(channel.record.values)
    prefix, zname = ("R", "z3") if unit == "A" else ("Rr", "zr3")
    a33 = values[prefix + "33"]
    a34 = (values[prefix + "34.re"], values[prefix + "34.im"])
    cancelled = model.multiply(a34, model.symbol(symbols[strong]))
    for part, name in ((0, ".re"), (1, ".im")):
        wanted = 4 * cancelled[part] + a33 * target[part]
        values[zname + name] = model.saturate((wanted + 16) // 32)
    return model.Record(values, order, channel.record.nscale), symbols[strong]


def saturation_flags(detection, shift):
    # Empty set seen, and a clamp with both sets present seen
    empty = clamped = False
    for row in detection.minima:
        for low, high in row:
            if low is None or high is None:
                empty = True
            elif abs(model.llr_value(low, high, shift)) == model.LLR_LIMIT:
                clamped = True
    return empty, clamped


def saturate_case(rng, m):
    shift = CASE_SETTINGS["saturate"][0]
    records = []
    while len(records) < 16:
        record = make_channel(rng, random_snr(rng, 35, 40)).record
        if all(saturation_flags(model.detect(record, m, shift), shift)):
            records.append(record)
    return Case("saturate", records)


def inside_limits(detection):
    return any(abs(v) < model.LLR_LIMIT for row in detection.column_llrs for v in row)


def shift_case(shift):
    # Keep a record only if one of its LLRs is inside the limits. At shifts 0
    # and 1 most records saturate every LLR and would leave the rounding idle.
    def build(rng, m):
        records = []
        while len(records) < 16:
            record = make_channel(rng, random_snr(rng)).record
            if inside_limits(model.detect(record, m, shift)):
                records.append(record)
        return Case(f"shift{shift}", records)
    return build


BAD_ORDERS = (
    (0, 0, 2, 2), (3, 3, 3, 3), (1, 0, 1, 0), (2, 3, 3, 2),
    (0, 0, 0, 1), (3, 2, 1, 1), (1, 1, 1, 1), (2, 0, 2, 0),
)


def badorder_case(rng, m):
    records = []
    for order in BAD_ORDERS:
        record = make_channel(rng, random_snr(rng, 20, 30)).record
        records.append(model.Record(record.values, order, record.nscale))
    return Case("badorder", records)

# ----------------------------------------------------------------------------
# Negative and zero diagonal entries
# ----------------------------------------------------------------------------

# Ordered column made nearly dependent on the two before it, by record. Its
# diagonal entry in R rounds to 0, and so does one of Rr33 and Rr44.
DEPENDENT_COLUMNS = {5: 3, 10: 2, 15: 1}
DEPENDENT_RESIDUE = 1e-4
DIRECTED_A33      = -100
DIRECTED_LEVEL    = 3
DIAGONALS         = ("R11", "R22", "R33", "R44", "Rr11", "Rr22", "Rr33", "Rr44")


def old_window_children(estimate, a33):
    # The window before the sign rule, x >= a33 t whatever the sign of a33
    starts = [sum(1 for t in (-3, -1, 1, 3) if x >= a33 * t) for x in estimate]
    return [(starts[0] + (j >> 2)) << 3 | (starts[1] + (j & 3)) for j in range(model.CHILDREN)]


def random_signs(rng):
    return tuple(tuple(rng.choice((-1, 1)) for _ in range(model.NUM_COLUMNS)) for _ in range(2))


def dependent_matrix(rng, column):
    # Replace the transmit stream of ordered column `column` by a mix of the
    # two ordered columns before it (one for column 1) and a small residue
    matrix = random_matrix(rng)
    order = column_order(matrix)
    sources = [order[c] for c in range(max(0, column - 2), column)]
    weights = [complex_gaussian(rng) for _ in sources]
    for row in matrix:
        total = complex_gaussian(rng) * DEPENDENT_RESIDUE
        for source, weight in zip(sources, weights):
            total = total + cmul(weight, row[source])
        row[order[column]] = total
    return matrix, order


def directed_record(rng, m, shift):
    # Unit A's estimate of the sent level-1 symbol lies on +3 in I, with
    # R33 = -100, so its cancelled value has c.re = -300 exactly. The old rule
    # puts that estimate at -3 and leaves +3 out of the window.
    while True:
        matrix = random_matrix(rng)
        order = column_order(matrix)
        symbols = [rng.randrange(64) for _ in range(model.NUM_COLUMNS)]
        level2_q = rng.randrange(8)
        symbols[order[2]] = (DIRECTED_LEVEL + 7) // 2 << 3 | level2_q
        signs = random_signs(rng)
        signs = ((signs[0][0], signs[0][1], -1, signs[0][3]), signs[1])
        channel = make_channel(rng, 120, tuple(symbols), matrix, order, signs)

        values = dict(channel.record.values)
        values["R33"] = DIRECTED_A33
        a34 = (values["R34.re"], values["R34.im"])
        cancelled = model.multiply(a34, model.symbol(symbols[order[3]]))
        wanted = (DIRECTED_A33 * DIRECTED_LEVEL, DIRECTED_A33 * model.level(level2_q))
        if (cancelled[0] + wanted[0]) % 8:
            continue
        values["z3.re"] = (cancelled[0] + wanted[0]) // 8
        values["z3.im"] = (cancelled[1] + wanted[1] + 4) // 8
        if any(not model.VALUE_MIN <= values[name] <= model.VALUE_MAX
               for name in ("z3.re", "z3.im")):
            continue
        record = model.Record(values, order, channel.record.nscale)

        detection = model.detect(record, m, shift, model.window_children)
        level1 = [k for _, k in detection.unit_a.level1]
        if symbols[order[3]] not in level1:
            continue
        estimate = detection.unit_a.estimates[level1.index(symbols[order[3]])]
        assert estimate[0] == DIRECTED_A33 * DIRECTED_LEVEL
        old = model.detect(record, m, shift, old_window_children)
        if old.stream_llrs != detection.stream_llrs:
            return record


def negative_case(rng, m):
    shift = CASE_SETTINGS["negative"][0]
    records = [directed_record(rng, m, shift)]
    for index in range(1, 16):
        matrix = order = None
        if index in DEPENDENT_COLUMNS:
            matrix, order = dependent_matrix(rng, DEPENDENT_COLUMNS[index])
        channel = make_channel(rng, random_snr(rng), matrix=matrix, order=order,
                               signs=random_signs(rng))
        records.append(channel.record)

    # Both signs on every diagonal entry, and a zero a33 and a44 in both units
    for name in DIAGONALS:
        seen = {(r.values[name] > 0) - (r.values[name] < 0) for r in records}
        if not {-1, 1} <= seen:
            raise SystemExit(f"error: negative case lacks a sign of {name}")
    for name in ("R33", "R44", "Rr33", "Rr44"):
        if not any(r.values[name] == 0 for r in records):
            raise SystemExit(f"error: negative case has no zero {name}")
    return Case("negative", records)


def labels_case(rng, m):
    shift = CASE_SETTINGS["labels"][0]
    records = []
    while len(records) < 16:
        record = make_channel(rng, random_snr(rng)).record
        if inside_limits(model.detect(record, m, shift)):
            records.append(record)
    return Case("labels", records)


# ----------------------------------------------------------------------------
# Directed level-2 children
# ----------------------------------------------------------------------------

# Record fields of a search unit's a44, a34, a33, z4 and z3
UNIT_FIELDS = {
    "A": ("R44", "R34", "R33", "z4", "z3"),
    "B": ("Rr44", "Rr34", "Rr33", "zr4", "zr3"),
}


@dataclass(frozen=True)
class UnitSetting:
    a44: int
    a34: tuple
    a33: int
    z4: tuple
    z3: tuple

    def search(self, m, children=model.euclidean_children):
        return model.search(self.a44, self.a34, self.a33, (8 * self.z4[0], 8 * self.z4[1]),
                            (8 * self.z3[0], 8 * self.z3[1]), m, children)


def set_unit(record, unit, setting):
    values = dict(record.values)
    names = UNIT_FIELDS[unit]
    values[names[0]] = setting.a44
    values[names[2]] = setting.a33
    for name, pair in ((names[1], setting.a34), (names[3], setting.z4), (names[4], setting.z3)):
        values[name + ".re"], values[name + ".im"] = pair
    for name in values:
        if not model.VALUE_MIN <= values[name] <= model.VALUE_MAX:
            raise SystemExit(f"error: {name} = {values[name]} does not fit a record")
    return model.Record(values, record.order, record.nscale)


def unit_result(detection, unit):
    return detection.unit_a if unit == "A" else detection.unit_b


def arrival(number):
    # Cycle and lane in which level 2 produces candidate n = 16r + j
    rank, child = divmod(number, model.CHILDREN)
    return (model.CHILDREN * (rank // 4) + child) * 4 + rank % 4


def arrival_search(a44, a34, a33, y4, y3, m, children=model.euclidean_children):
    # The search with P2 ties broken by arrival in place of n
    level1 = sorted((model.distance(model.subtract(y4, model.scale(a44, model.symbol(k)))), k)
                    for k in range(64))[:m]
    partials = []
    estimates = []
    for rank, (p1, k1) in enumerate(level1):
        estimate = model.subtract(y3, model.multiply(a34, model.symbol(k1)))
        estimates.append(estimate)
        for j, k2 in enumerate(children(estimate, a33)):
            p2 = p1 + model.distance(model.subtract(estimate, model.scale(a33, model.symbol(k2))))
            partials.append(model.Partial(p2, model.CHILDREN * rank + j, k1, k2))
    partials.sort(key=lambda p: (p.distance, arrival(p.number)))
    return model.SearchResult(level1, estimates, partials[:m])


def arrival_detect(record, m, shift):
    # detect() looks up search() in the model at each call, so it is swapped
    # for the length of one detection
    saved = model.search
    model.search = arrival_search
    try:
        return model.detect(record, m, shift)
    finally:
        model.search = saved


def faulty_children(estimate, a33, zero_terms=True, zero_count=True, wrap=False,
                    high_ties=False):
    # Column-head enumeration with one rule of the engines broken: terms or
    # order count not forced to 0 for a33 = 0, an emptied column starting
    # again from its first place, or ties to the higher column and level
    sign = -1 if a33 < 0 else 1
    magnitude = abs(a33)

    def term(value, index):
        if zero_terms and a33 == 0:
            return 0
        return magnitude * model.level(index) ** 2 - 2 * sign * value * model.level(index)

    count = sum(1 for t in range(-6, 7) if sign * estimate[1] > magnitude * t)
    if zero_count and a33 == 0:
        count = 0
    terms_i = [term(estimate[0], i) for i in range(8)]
    terms_q = [term(estimate[1], q) for q in range(8)]
    order = model.quadrature_order(count)
    if high_ties:
        order = sorted(range(8), key=lambda q: (terms_q[q], -q))
    pointers = [0] * 8
    children = []
    for _ in range(model.CHILDREN):
        heads = []
        for i in range(8):
            if wrap or pointers[i] < 8:
                place = order[pointers[i] % 8]
                heads.append((terms_i[i] + terms_q[place], -i if high_ties else i))
        _, column = min(heads)
        column = abs(column)
        children.append(column << 3 | order[pointers[column] % 8])
        pointers[column] += 1
    return children


def column_emptied(estimate, a33):
    # Child number at which a column gives its eighth level, or None
    taken = [0] * 8
    for j, k in enumerate(model.euclidean_children(estimate, a33)):
        taken[k >> 3] += 1
        if taken[k >> 3] == 8:
            return j
    return None


# Tie at the M-th place: with M = 8 the eighth place is P2 = 658 for n = 19,
# 23 and 51. The rule keeps n = 23 (k1 = 45, k2 = 50); a list in arrival
# order would keep n = 51, which level 2 produces in an earlier cycle.
TIE_SETTING = UnitSetting(12, (-16, 10), 3, (7, 4), (15, -16))

# Estimates with a33 = 0, in which every child ties. Signs of c (re, im).
ZERO_SIGNS     = ((1, 1), (-1, -1), (1, -1), (-1, 1))
LEAD_GAIN      = 1000
LEAD_SYMBOL    = 27
LEAD_CORNERS   = (0, 7, 56, 63)

# Estimates far beyond each edge and corner, in level units, by a33
FAR_EDGES   = ((20, 0), (-20, 0), (0, 20), (0, -20))
FAR_CORNERS = ((20, 20), (-20, -20), (20, -20), (-20, 20))
FAR_DIAGONALS = (8, 64, 1000)

# The last survivor's estimate far beyond the in-phase edge, on a33 = 1000,
# so that its 16th child, after an emptied column, leads the list
BOUNDARY_SETTING = UnitSetting(0, (992, 0), 1000, (0, 0), (1007, 993))

# Ties among the children: on a lattice point, midway between levels, at the
# grid centre, and on a negative a33, as (a33, c)
TIE_ESTIMATES = ((200, (600, -1000)), (200, (800, -400)), (200, (0, 0)),
                 (-100, (-300, 200)))


def lead_setting(a33, cancelled, exact=True):
    # Level-1 symbol LEAD_SYMBOL far ahead of the others, and c exactly
    # `cancelled` for it, with the first small a34 that makes z3 whole. A far
    # estimate may take a corner symbol and a rounded a34 instead.
    for lead_symbol in (LEAD_SYMBOL,) + (() if exact else LEAD_CORNERS):
        lead = model.symbol(lead_symbol)
        z4 = (LEAD_GAIN * lead[0] // 8, LEAD_GAIN * lead[1] // 8)
        candidates = [(ar, ai) for ar in range(-8, 9) for ai in range(-8, 9)]
        if not exact:
            reach = tuple(8 * max(-1023, min(1023, x // 8)) for x in cancelled)
            gap = model.subtract(reach, cancelled)
            energy = lead[0] ** 2 + lead[1] ** 2
            candidates.append((round((gap[0] * lead[0] + gap[1] * lead[1]) / energy),
                               round((gap[1] * lead[0] - gap[0] * lead[1]) / energy)))
        for a34 in candidates:
            if not all(model.VALUE_MIN <= v <= model.VALUE_MAX for v in a34):
                continue
            wanted = model.add(cancelled, model.multiply(a34, lead))
            z3 = (-(-wanted[0] // 8), -(-wanted[1] // 8)) if not exact else (
                wanted[0] // 8, wanted[1] // 8)
            if exact and (wanted[0] % 8 or wanted[1] % 8):
                continue
            if all(model.VALUE_MIN <= v <= model.VALUE_MAX for v in z3):
                return UnitSetting(LEAD_GAIN, a34, a33, z4, z3)
    return None


def far_setting(target, a33):
    # The target in level units, or the largest multiple of it within the
    # record's reach
    for scale in range(20, 0, -1):
        part = [t * scale // 20 for t in target]
        setting = lead_setting(a33, (part[0] * a33, part[1] * a33), exact=a33 < 100)
        if setting is not None:
            return setting
    raise SystemExit(f"error: no record field reaches {target} on a33 = {a33}")


def channel_for(rng, unit, setting, m, accept):
    # Other entries from random channels, until `accept` holds
    for _ in range(2000):
        record = set_unit(make_channel(rng, random_snr(rng, 20, 30)).record, unit, setting)
        if accept(record):
            return record
    raise SystemExit(f"error: no channel gives a directed record for {setting}")


def kept(result):
    return sorted((p.distance, p.first, p.second) for p in result.survivors)


def visible(unit, m, shift, fault):
    # A record is kept if the broken rule leaves the symbols of the unit's
    # list as they are, or changes the LLRs of the beat
    def accept(record):
        broken = lambda estimate, a33: faulty_children(estimate, a33, **fault)
        right = model.detect(record, m, shift)
        wrong = model.detect(record, m, shift, children=broken)
        if kept(unit_result(right, unit)) == kept(unit_result(wrong, unit)):
            return True
        return right.stream_llrs != wrong.stream_llrs
    return accept


def children_case(rng, m):
    shift = CASE_SETTINGS["children"][0]
    records = []
    notes = []

    def add(unit, setting, accept, what, fault=None):
        records.append(channel_for(rng, unit, setting, m, accept))
        notes.append((unit, what, fault))

    # Last survivor's children at the boundary with the next subcarrier
    result = BOUNDARY_SETTING.search(m)
    if max(p.number for p in result.survivors) != m * model.CHILDREN - 1:
        raise SystemExit("error: the boundary record keeps no last child")
    for unit in ("A", "B"):
        add(unit, BOUNDARY_SETTING, visible(unit, m, shift, {"wrap": True}),
            "last child of the last survivor kept", "wrap")

    # Tie at the M-th place
    result = TIE_SETTING.search(m)
    if result.survivors[-1].number != 23 or result.survivors[-1].distance != 658:
        raise SystemExit("error: the tie record does not keep n = 23 at P2 = 658")
    for unit in ("A", "B"):
        add(unit, TIE_SETTING,
            lambda r: model.detect(r, m, shift).stream_llrs != arrival_detect(r, m, shift).stream_llrs,
            "tie at the M-th place", "arrival")

    # a33 = 0
    for unit in ("A", "B"):
        for signs in ZERO_SIGNS:
            setting = lead_setting(0, (signs[0] * 3000, signs[1] * 2000))
            if setting is None:
                raise SystemExit(f"error: no record field reaches a33 = 0 with signs {signs}")
            for estimate in setting.search(m).estimates:
                if any(x * sign <= 0 for x, sign in zip(estimate, signs)):
                    raise SystemExit(f"error: a33 = 0 estimate {estimate} lacks signs {signs}")
            fault = {"zero_terms": False, "zero_count": False}
            add(unit, setting, visible(unit, m, shift, fault), f"a33 = 0, signs of c {signs}",
                "unzeroed")

    # Far beyond the edges and corners
    for a33 in FAR_DIAGONALS:
        for target in FAR_EDGES + FAR_CORNERS:
            setting = far_setting(target, a33)
            for unit in ("A", "B"):
                add(unit, setting, visible(unit, m, shift, {"wrap": True}),
                    f"far estimate {target}, a33 = {a33}", "wrap")

    # Ties among children
    for a33, cancelled in TIE_ESTIMATES:
        setting = lead_setting(a33, cancelled)
        if setting is None:
            raise SystemExit(f"error: no record field reaches c = {cancelled} on a33 = {a33}")
        for unit in ("A", "B"):
            add(unit, setting, visible(unit, m, shift, {"high_ties": True}),
                f"child ties, c = {cancelled}, a33 = {a33}", "high_ties")
    return Case("children", records, notes)


# Broken rules that --show applies, by name
FAULTS = {
    "wrap":      lambda e, a: faulty_children(e, a, wrap=True),
    "unzeroed":  lambda e, a: faulty_children(e, a, zero_terms=False, zero_count=False),
    "high_ties": lambda e, a: faulty_children(e, a, high_ties=True),
}


def show_children(m):
    # Directed unit of each record: the estimate of the rank that leads its
    # list, the child at which a column of that rank is emptied, its level-2 list with n, and whether a broken rule or a list
    # in arrival order changes the LLRs
    case = children_case(random.Random(dict(CASE_BUILDERS)[children_case]), m)
    for index, (record, (unit, what, fault)) in enumerate(zip(case.records, case.notes)):
        detection = model.detect(record, m, case.shift)
        result = unit_result(detection, unit)
        a33 = record.values[UNIT_FIELDS[unit][2]]
        rank = result.survivors[0].number // model.CHILDREN
        emptied = column_emptied(result.estimates[rank], a33)
        print(f"record {index}, unit {unit}: {what}")
        print(f"  rank {rank} leads, c = {result.estimates[rank]}, a33 = {a33}, column emptied at "
              f"child {emptied if emptied is not None else '-'}")
        print("  level 2 (P2, n, k1, k2): " + ", ".join(
            f"({p.distance}, {p.number}, {p.first}, {p.second})" for p in result.survivors))
        if fault == "arrival":
            other = arrival_detect(record, m, case.shift)
            wrong = unit_result(other, unit)
        else:
            other = model.detect(record, m, case.shift, children=FAULTS[fault])
            wrong = unit_result(other, unit)
        changed = "changes" if kept(wrong) != kept(result) else "keeps"
        seen = "differ" if other.stream_llrs != detection.stream_llrs else "are the same"
        print(f"  with {fault}: list {changed} its symbols, LLRs {seen}")


# Builder and seed of each case
CASE_BUILDERS = (
    (workload_case, 0x4D01),
    (order_pair_case, 0x4D02),
    (edge_case, 0x4D03),
    (saturate_case, 0x4D04),
    (shift_case(0), 0x4D05),
    (shift_case(1), 0x4D06),
    (shift_case(15), 0x4D07),
    (badorder_case, 0x4D08),
    (negative_case, 0x4D09),
    (labels_case, 0x4D0A),
    (children_case, 0x4D0B),
)


def workload_channels():
    return workload_draw(random.Random(dict(CASE_BUILDERS)[workload_case]))


def build_cases(m):
    return [builder(random.Random(seed), m) for builder, seed in CASE_BUILDERS]

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------


def write_case(case, m, folder):
    words = [model.pack_record(r) for r in case.records]
    beats = []
    for word in words:
        beats.append(model.beat_llrs(model.unpack_record(word), m, case.shift, case.labels))

    names = []
    for suffix, lines in ((".rec.hex", [model.record_hex(w) for w in words]),
                          (".llr.hex", [model.llr_hex(b) for b in beats]),
                          (".len.hex", [f"{len(words):08x}"])):
        path = folder / (case.name + suffix)
        path.write_text("".join(line + "\n" for line in lines))
        names.append(path.name)
    return names


def generate(folder, m):
    import window_study

    folder.mkdir(parents=True, exist_ok=True)
    names = []
    for case in build_cases(m):
        names += write_case(case, m, folder)
    (folder / "window_study.txt").write_text(window_study.report(m))
    names.append("window_study.txt")
    return names


def check(m):
    with tempfile.TemporaryDirectory() as temporary:
        fresh = Path(temporary)
        names = generate(fresh, m)
        problems = []
        for name in names:
            committed = CASES / name
            if not committed.is_file():
                problems.append(f"missing: {name}")
            elif committed.read_bytes() != (fresh / name).read_bytes():
                problems.append(f"differs: {name}")
        known = set(names) | {"README.rst"}
        existing = sorted(CASES.iterdir()) if CASES.is_dir() else []
        for path in existing:
            if path.name not in known:
                problems.append(f"not generated: {path.name}")
    for line in problems:
        print(line)
    print(f"{len(names)} files compared, {len(problems)} problems")
    return not problems


def main():
    parser = argparse.ArgumentParser(description="Write the test cases in tests/cases.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    parser.add_argument("--show-children", action="store_true",
                        help="print the level-2 list of every children record")
    arguments = parser.parse_args()

    m = read_survivor_count()
    if arguments.show_children:
        show_children(m)
        return
    if arguments.check:
        sys.exit(0 if check(m) else 1)
    names = generate(CASES, m)
    print(f"M = {m}: wrote {len(names)} files to {CASES.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
