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
from dataclasses import dataclass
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
}


@dataclass
class Case:
    name: str
    records: list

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
    arguments = parser.parse_args()

    m = read_survivor_count()
    if arguments.check:
        sys.exit(0 if check(m) else 1)
    names = generate(CASES, m)
    print(f"M = {m}: wrote {len(names)} files to {CASES.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
