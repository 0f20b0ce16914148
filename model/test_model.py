# ============================================================================
# test_model.py
# Hand-worked checks of the reference model
# ============================================================================

import argparse
import random
import sys
import traceback
from pathlib import Path

import gen_cases
import mdet_model as model

PENDING = gen_cases.ROOT / "signoff" / "pending"

# ----------------------------------------------------------------------------
# Constellation and distance term
# ----------------------------------------------------------------------------


def test_gray_bits():
    assert [model.gray(i) for i in range(8)] == [0, 1, 3, 2, 6, 7, 5, 4]
    assert model.symbol(0) == (-7, -7)
    assert model.symbol(63) == (7, 7)
    assert model.symbol(42) == (3, -3)
    assert model.symbol_bits(0) == 0b000000
    assert model.symbol_bits(63) == 0b100100
    assert model.symbol_bits(42) == 0b111011
    for i in range(7):
        assert bin(model.gray(i) ^ model.gray(i + 1)).count("1") == 1


def test_quantize_and_distance():
    assert model.quantize(7) == 0
    assert model.quantize(-1) == -1
    assert model.quantize(-8) == -1
    assert model.quantize(-9) == -2
    assert model.quantize(2047) == 255
    assert model.quantize(2048) == 255
    assert model.quantize(-2040) == -255
    assert model.quantize(-2041) == -255
    assert model.distance((512, -512)) == 8192
    assert model.distance((100000, -100000)) == 130050

# ----------------------------------------------------------------------------
# Window rule
# ----------------------------------------------------------------------------


def test_window_thresholds():
    a33 = 256
    expected = {
        -100000: 0, -769: 0, -768: 1, -257: 1, -256: 2, 0: 2, 255: 2,
        256: 3, 767: 3, 768: 4, 100000: 4,
    }
    for x, start in expected.items():
        assert model.window_start(x, a33) == start, x


def old_window_start(x, a33):
    # The rule before the sign factor, kept to show what it got wrong
    return sum(1 for t in (-3, -1, 1, 3) if x >= a33 * t)


def test_window_negative_example():
    # a33 = -100 and c.re = -300 give the estimate +3 (level index 5)
    a33, x = -100, -300
    assert model.window_start(x, a33) == 4
    assert 5 in range(model.window_start(x, a33), model.window_start(x, a33) + 4)
    assert {k >> 3 for k in model.window_children((x, 0), a33)} == {4, 5, 6, 7}

    # The old rule takes the estimate for -3 and leaves +3 out
    assert old_window_start(x, a33) == 1
    assert 5 not in range(old_window_start(x, a33), old_window_start(x, a33) + 4)


def test_window_zero_diagonal():
    for x, start in {-100000: 0, -2048: 0, -1: 0, 0: 4, 1: 4, 2047: 4, 100000: 4}.items():
        assert model.window_start(x, 0) == start, x


def test_window_most_negative_diagonal():
    a33 = -1024
    expected = {
        100000: 0, 3073: 0, 3072: 1, 1025: 1, 1024: 2, 0: 2, -1023: 2,
        -1024: 3, -3071: 3, -3072: 4, -100000: 4,
    }
    for x, start in expected.items():
        assert model.window_start(x, a33) == start, x


def test_window_negative_thresholds():
    # Ties fall toward the higher level, as for a positive a33
    a33 = -256
    expected = {
        100000: 0, 769: 0, 768: 1, 257: 1, 256: 2, 0: 2, -255: 2,
        -256: 3, -767: 3, -768: 4, -100000: 4,
    }
    for x, start in expected.items():
        assert model.window_start(x, a33) == start, x
    for a33 in (1, 3, 100, 256, 1023):
        for x in range(-4 * a33 - 2, 4 * a33 + 3):
            assert model.window_start(x, -a33) == model.window_start(-x, a33), (x, a33)
            assert (model.window_children((x, -x), -a33)
                    == model.window_children((-x, x), a33)), (x, a33)


def test_window_far_beyond_edge():
    # Estimate (20, 0) in level units on a small a33: the design's children
    # must hold the eight nearest. Distances are in units of a33 squared.
    a33 = 64
    estimate = (20 * a33, 0)

    def exact(k):
        level_i, level_q = model.symbol(k)
        return (20 - level_i) ** 2 + level_q ** 2

    nearest = sorted(range(64), key=lambda k: (exact(k), k))[:8]
    children = model.search.__defaults__[0](estimate, a33)
    missed = [k for k in nearest if k not in children]
    largest_q = max(abs(model.symbol(k)[1]) for k in children)
    inner = min(exact(k) for k in range(64) if (model.symbol_bits(k) >> 1) & 1)
    outer = min(exact(k) for k in range(64) if not (model.symbol_bits(k) >> 1) & 1)
    listed = " ".join(f"({model.symbol(k)[0]},{model.symbol(k)[1]}) at {exact(k)}" for k in missed)
    assert not missed, (
        f"children miss {len(missed)} of the 8 nearest at estimate (20, 0): "
        f"{listed} r^2; largest |Q| is {largest_q}, so the inner/outer Q bit "
        f"saturates on a gap of {outer - inner} r^2")


def test_window_children():
    children = model.window_children((0, -256), 256)
    assert children[0] == (2 << 3) | 2
    assert children[5] == (3 << 3) | 3
    assert children[15] == (5 << 3) | 5
    assert model.window_children((-100000, 100000), 256) == [
        i << 3 | q for i in range(4) for q in range(4, 8)]

# ----------------------------------------------------------------------------
# Nearest children
# ----------------------------------------------------------------------------


def exact_order(estimate, a33):
    return sorted(range(64), key=lambda k: (model.exact_distance(estimate, a33, k), k))


def test_nearest_children_order():
    # Estimate (0.3, -2.6) in level units: the 16 nearest, nearest first
    a33 = 100
    estimate = (30, -260)
    children = model.euclidean_children(estimate, a33)
    assert children == exact_order(estimate, a33)[:16]
    assert children[0] == 4 << 3 | 2
    distances = [model.exact_distance(estimate, a33, k) for k in children]
    assert distances == sorted(distances)
    assert model.search.__defaults__[0] is model.euclidean_children


def test_nearest_children_ties():
    # Estimate (0, 0): the four inner symbols tie, then eight at 10 a33^2,
    # and the lower k goes first in each group
    a33 = 64
    children = model.euclidean_children((0, 0), a33)
    assert children[:4] == [3 << 3 | 3, 3 << 3 | 4, 4 << 3 | 3, 4 << 3 | 4]
    assert children[4:12] == [2 << 3 | 3, 2 << 3 | 4, 3 << 3 | 2, 3 << 3 | 5,
                              4 << 3 | 2, 4 << 3 | 5, 5 << 3 | 3, 5 << 3 | 4]
    assert children[12:] == [2 << 3 | 2, 2 << 3 | 5, 5 << 3 | 2, 5 << 3 | 5]

    # Estimate (2, 0) lies halfway between levels 1 and 3 in I
    children = model.euclidean_children((2 * a33, 0), a33)
    assert children[:4] == [4 << 3 | 3, 4 << 3 | 4, 5 << 3 | 3, 5 << 3 | 4]


def test_nearest_children_on_lattice_point():
    # Estimate on the symbol (3, -5): that symbol first, then its four
    # neighbours at 4 a33^2 in the order of k
    a33 = 37
    estimate = (3 * a33, -5 * a33)
    children = model.euclidean_children(estimate, a33)
    assert children[0] == 5 << 3 | 1
    assert children[1:5] == [4 << 3 | 1, 5 << 3 | 0, 5 << 3 | 2, 6 << 3 | 1]
    assert children == exact_order(estimate, a33)[:16]


def test_nearest_children_beyond_edges():
    # Far beyond each edge and each corner, in level units
    a33 = 64
    cases = {
        (20, 0.25): [7 << 3 | q for q in (4, 3, 5, 2, 6, 1, 7, 0)],
        (-20, 0.25): [0 << 3 | q for q in (4, 3, 5, 2, 6, 1, 7, 0)],
        (0.25, 20): [i << 3 | 7 for i in (4, 3, 5, 2, 6, 1, 7, 0)],
        (0.25, -20): [i << 3 | 0 for i in (4, 3, 5, 2, 6, 1, 7, 0)],
    }
    for (x, y), first in cases.items():
        estimate = (round(x * a33), round(y * a33))
        children = model.euclidean_children(estimate, a33)
        assert children[:8] == first, (x, y)
        assert children == exact_order(estimate, a33)[:16], (x, y)
    for sign_i in (-1, 1):
        for sign_q in (-1, 1):
            estimate = (sign_i * 30 * a33, sign_q * 30 * a33)
            children = model.euclidean_children(estimate, a33)
            corner = (7 if sign_i > 0 else 0) << 3 | (7 if sign_q > 0 else 0)
            assert children[0] == corner
            assert children == exact_order(estimate, a33)[:16]
            levels_i = {abs(model.symbol(k)[0]) for k in children}
            levels_q = {abs(model.symbol(k)[1]) for k in children}
            assert levels_i == levels_q == {1, 3, 5, 7}


def test_nearest_children_zero_diagonal():
    for estimate in ((0, 0), (5000, -5000), (-20000, 20000)):
        assert model.euclidean_children(estimate, 0) == list(range(16))
        assert model.enumerated_children(estimate, 0) == list(range(16))


def test_nearest_children_negative_diagonal():
    # A negative a33 mirrors the estimate: c = (-300, 500) on a33 = -100 is
    # the estimate (3, -5)
    children = model.euclidean_children((-300, 500), -100)
    assert children[0] == 5 << 3 | 1
    assert children == model.euclidean_children((300, -500), 100)
    for a33 in (1, 7, 100, 1023):
        for x in (-9 * a33, -2 * a33, 0, a33 + 1, 6 * a33):
            assert (model.euclidean_children((x, -x), -a33)
                    == model.euclidean_children((-x, x), a33)), (x, a33)
    assert model.euclidean_children((0, 0), -1024) == model.euclidean_children((0, 0), 1024)


def test_enumerated_children():
    # Column heads with one quadrature order, as the search unit builds them
    rng = random.Random(0x4D20)
    points = [((0, 0), 0), ((0, 0), 64), ((22528, -22528), -1), ((-22528, 22528), 1024)]
    for _ in range(20000):
        a33 = rng.choice((rng.randint(-1024, 1023), rng.randint(-4, 4)))
        limit = rng.choice((22528, 2048, 64))
        points.append(((rng.randint(-limit, limit), rng.randint(-limit, limit)), a33))
        if a33:
            points.append(((a33 * rng.randint(-16, 16) // 2, a33 * rng.randint(-16, 16) // 2), a33))
    for estimate, a33 in points:
        assert model.enumerated_children(estimate, a33) == model.euclidean_children(estimate, a33), (
            estimate, a33)


def test_quadrature_order():
    assert model.quadrature_order(0) == list(range(8))
    assert model.quadrature_order(13) == list(range(7, -1, -1))
    assert model.quadrature_order(6) == [3, 4, 2, 5, 1, 6, 0, 7]
    assert model.quadrature_order(7) == [4, 3, 5, 2, 6, 1, 7, 0]
    for count in range(14):
        assert sorted(model.quadrature_order(count)) == list(range(8))

# ----------------------------------------------------------------------------
# Record and beat packing
# ----------------------------------------------------------------------------


def blank_record():
    return model.Record({name: 0 for name in model.FIELD_NAMES}, (0, 0, 0, 0), (0, 0, 0, 0))


def test_pack_field_positions():
    record = blank_record()
    record.values["R44"] = -1
    assert model.pack_record(record) == 0x7FF

    record = blank_record()
    record.values["z1.im"] = -1024
    assert model.pack_record(record) == 1 << 263

    record = blank_record()
    record.values["Rr44"] = 1
    assert model.pack_record(record) == 1 << 320

    # Rr14.re straddles rec[319] and rec[417:408]
    record = blank_record()
    record.values["Rr14.re"] = -1
    assert model.pack_record(record) == (1 << 319) | (0x3FF << 408)

    record = blank_record()
    record.values["zr2.im"] = -1
    assert model.pack_record(record) == 0x7FF << 565

    record = model.Record(blank_record().values, (3, 2, 1, 0), (0, 0, 0, 0x3FF))
    assert model.pack_record(record) == (0x1B << 448) | (0x3FF << 486)


def test_pack_round_trip():
    rng = random.Random(1)
    for _ in range(200):
        values = {name: rng.randrange(model.VALUE_MIN, model.VALUE_MAX + 1)
                  for name in model.FIELD_NAMES}
        order = tuple(rng.randrange(4) for _ in range(4))
        nscale = tuple(rng.randrange(1024) for _ in range(4))
        record = model.Record(values, order, nscale)
        word = model.pack_record(record)
        assert word < 1 << model.RECORD_WIDTH
        assert model.unpack_record(word) == record
        assert model.parse_record_hex(model.record_hex(word)) == word
    for word in (0, (1 << model.RECORD_WIDTH) - 1, rng.getrandbits(model.RECORD_WIDTH)):
        assert model.pack_record(model.unpack_record(word)) == word


def test_pack_rejects_out_of_range():
    record = blank_record()
    record.values["R33"] = 1024
    try:
        model.pack_record(record)
    except ValueError:
        return
    raise AssertionError("a value of 1024 was packed")


def test_beat_packing():
    llrs = [0] * 24
    llrs[0] = -1
    llrs[1] = 15
    llrs[23] = -15
    word = model.pack_llrs(llrs)
    assert word == 0x1F | (0xF << 5) | (0x11 << 115)
    assert model.llr_hex(word) == "88" + "0" * 25 + "1ff"
    assert model.unpack_llrs(word) == llrs
    assert model.pack_beat(llrs, 0x1A5) >> 120 == 0xA5

# ----------------------------------------------------------------------------
# LLR rule and stream order
# ----------------------------------------------------------------------------


def test_llr_rounding():
    assert model.llr_value(0, 4352, 9) == 9
    assert model.llr_value(4352, 0, 9) == -8
    assert model.llr_value(0, 256, 9) == 1
    assert model.llr_value(0, 255, 9) == 0
    assert model.llr_value(256, 0, 9) == 0
    assert model.llr_value(257, 0, 9) == -1
    assert model.llr_value(0, 7, 0) == 7
    assert model.llr_value(0, 16, 0) == 15
    assert model.llr_value(16, 0, 0) == -15
    assert model.llr_value(0, 3, 1) == 2
    assert model.llr_value(3, 0, 1) == -1
    assert model.llr_value(0, 520200, 15) == 15
    assert model.llr_value(0, 16383, 15) == 0
    assert model.llr_value(0, 16384, 15) == 1
    assert model.llr_value(None, 5, 9) == -15
    assert model.llr_value(5, None, 9) == 15


def test_stream_order():
    columns = [[10 * c + j for j in range(6)] for c in range(4)]
    placed = [column[::-1] for column in columns]
    assert model.stream_order(columns, (2, 0, 3, 1)) == (
        placed[1] + placed[3] + placed[0] + placed[2])
    assert model.stream_order(columns, (0, 0, 2, 2)) == (
        placed[0] + [0] * 6 + placed[2] + [0] * 6)
    assert model.stream_order(columns, (3, 3, 3, 3)) == [0] * 18 + placed[0]

# ----------------------------------------------------------------------------
# Bit labelling
# ----------------------------------------------------------------------------

# Codes of the interface's labelling table, first bit on the left
IEEE_CODES = {-7: "000", -5: "001", -3: "011", -1: "010", 1: "110", 3: "111", 5: "101", 7: "100"}
TS36_CODES = {-7: "111", -5: "110", -3: "100", -1: "101", 1: "001", 3: "000", 5: "010", 7: "011"}


def hard_llrs(k):
    # LLR of symbol bit j is j + 1, negative where the bit is 1
    return [-(j + 1) if (model.symbol_bits(k) >> j) & 1 else j + 1 for j in range(6)]


def beat_code(llrs):
    return "".join("0" if value > 0 else "1" for value in llrs)


def test_labelling_table():
    for k in range(64):
        level_i, level_q = model.symbol(k)
        llrs = hard_llrs(k)

        ieee = model.place_bits(llrs, 0)
        code = beat_code(ieee)
        assert (code[0:3], code[3:6]) == (IEEE_CODES[level_i], IEEE_CODES[level_q]), k
        assert ieee == [llrs[j] for j in (5, 4, 3, 2, 1, 0)], k

        ts36 = model.place_bits(llrs, 1)
        code = beat_code(ts36)
        assert (code[0::2], code[1::2]) == (TS36_CODES[level_i], TS36_CODES[level_q]), k
        assert ts36 == [-llrs[j] for j in (5, 2, 4, 1, 3, 0)], k


def test_whole_beat_labels():
    # Order (2, 0, 3, 1): streams 0 to 3 take columns 1, 3, 0 and 2
    columns = [[1, 2, 3, 4, 5, 6], [7, 8, 9, 10, 11, 12],
               [13, 14, 15, -1, -2, -3], [-4, -5, -6, -7, -8, -9]]
    ieee = [12, 11, 10, 9, 8, 7, -9, -8, -7, -6, -5, -4,
            6, 5, 4, 3, 2, 1, -3, -2, -1, 15, 14, 13]
    ts36 = [-12, -9, -11, -8, -10, -7, 9, 6, 8, 5, 7, 4,
            -6, -3, -5, -2, -4, -1, 3, -15, 2, -14, 1, -13]
    assert model.stream_order(columns, (2, 0, 3, 1)) == ieee
    assert model.stream_order(columns, (2, 0, 3, 1), 0) == ieee
    assert model.stream_order(columns, (2, 0, 3, 1), 1) == ts36
    assert model.llr_hex(model.pack_llrs(ieee)) == "6b9fff7422190a6e6f59c5ce84a96c"
    assert model.llr_hex(model.pack_llrs(ts36)) == "9864288ffcf6fba21ca832736c56f4"

    # Noiseless record: the signs of each stream spell its sent symbol
    order = (2, 0, 3, 1)
    for labels, codes in ((0, IEEE_CODES), (1, TS36_CODES)):
        beat = model.beat_llrs(noiseless_record(order), 8, labels=labels)
        llrs = model.unpack_llrs(beat)
        for stream in range(4):
            level_i, level_q = model.symbol(SENT[order.index(stream)])
            code = beat_code(llrs[6 * stream:6 * stream + 6])
            halves = (code[0:3], code[3:6]) if labels == 0 else (code[0::2], code[1::2])
            assert halves == (codes[level_i], codes[level_q]), (labels, stream)


def test_labels_rejected():
    for call in (lambda: model.place_bits([0] * 6, 2),
                 lambda: model.detect(noiseless_record(), 8, labels=-1)):
        try:
            call()
        except ValueError:
            continue
        raise AssertionError("a labels value outside 0 and 1 was taken")

# ----------------------------------------------------------------------------
# Noiseless record
# ----------------------------------------------------------------------------

# Every factor entry is a multiple of 8, so Z = R s holds exactly. The symbols
# by ordered column are s1 = s(45) = 3+3j, s2 = s(9) = -5-5j, s3 = s(50) = 5-3j
# and s4 = s(28) = -1+1j. With a44 = a33 = 256 one level step is 512, or 64 after
# the shift, so a neighbour of s4 costs 4096 and a diagonal one 8192.

SENT = (45, 9, 50, 28)


def noiseless_record(order=(2, 0, 3, 1)):
    entries = {
        "R11": (256, 0), "R12": (-40, 32), "R13": (8, 24), "R14": (16, -8),
        "R22": (256, 0), "R23": (-48, 8), "R24": (32, 16),
        "R33": (256, 0), "R34": (64, -32), "R44": (256, 0),
        "Rr11": (304, 0), "Rr12": (8, -8), "Rr13": (16, 0), "Rr14": (0, 24),
        "Rr22": (272, 0), "Rr23": (-16, 8), "Rr24": (24, 32),
        "Rr33": (200, 0), "Rr34": (-24, 40), "Rr44": (240, 0),
    }
    s1, s2, s3, s4 = (model.symbol(k) for k in SENT)
    product = lambda name, s: model.multiply(entries[name], s)

    def receive(*terms):
        total = (0, 0)
        for name, s in terms:
            total = model.add(total, product(name, s))
        assert total[0] % 8 == 0 and total[1] % 8 == 0
        return (total[0] // 8, total[1] // 8)

    z = {
        "z4": receive(("R44", s4)),
        "z3": receive(("R33", s3), ("R34", s4)),
        "z2": receive(("R22", s2), ("R23", s3), ("R24", s4)),
        "z1": receive(("R11", s1), ("R12", s2), ("R13", s3), ("R14", s4)),
        "zr4": receive(("Rr44", s1)),
        "zr3": receive(("Rr33", s2), ("Rr34", s1)),
        "zr2": receive(("Rr22", s3), ("Rr23", s2), ("Rr24", s1)),
        "zr1": receive(("Rr11", s4), ("Rr12", s3), ("Rr13", s2), ("Rr14", s1)),
    }
    values = {}
    for name, value in list(entries.items()) + list(z.items()):
        if name + ".re" in model.FIELD_NAMES:
            values[name + ".re"], values[name + ".im"] = value
        else:
            values[name] = value[0]
    return model.Record(values, order, (100, 200, 300, 400))


def test_noiseless_receive_values():
    record = noiseless_record()
    assert record.entry("z4") == (-32, 32)
    assert record.entry("z3") == (156, -84)


def test_noiseless_unit_a():
    detection = model.detect(noiseless_record(), 8)
    unit = detection.unit_a
    assert unit.level1 == [(0, 28), (4096, 20), (4096, 27), (4096, 29), (4096, 36),
                           (8192, 19), (8192, 21), (8192, 35)]
    assert unit.estimates[0] == (1280, -768)
    first = unit.survivors[:6]
    assert [p.distance for p in first] == [0, 4096, 4096, 4096, 4096, 4416]
    # Estimate (5, -3) lies on child 50, its four neighbours follow in the
    # order of k, and survivor 1 at (5.5, -3.25) also has child 50 nearest
    assert [p.number for p in first] == [0, 1, 2, 3, 4, 16]
    assert [p.first for p in first] == [28, 28, 28, 28, 28, 20]
    assert [p.second for p in first] == [50, 42, 49, 51, 58, 50]


def test_noiseless_unit_b():
    detection = model.detect(noiseless_record(), 8)
    unit = detection.unit_b
    assert unit.level1[0] == (0, SENT[0])
    assert unit.level1[1][0] > 0
    best = unit.survivors[0]
    assert (best.distance, best.first, best.second) == (0, SENT[0], SENT[1])
    assert unit.survivors[1].distance > 0


def test_noiseless_llrs():
    order = (2, 0, 3, 1)
    detection = model.detect(noiseless_record(order), 8)
    assert detection.candidates[0] == (SENT, 0)
    assert min(total for _, total in detection.candidates[1:]) > 0
    for column, k in enumerate(SENT):
        for j in range(6):
            value = detection.column_llrs[column][j]
            assert value != 0
            assert (value < 0) == bool((model.symbol_bits(k) >> j) & 1)
    for stream in range(4):
        column = order.index(stream)
        assert detection.stream_llrs[6 * stream:6 * stream + 6] == (
            detection.column_llrs[column][::-1])

# ----------------------------------------------------------------------------
# Distances from the full rows
# ----------------------------------------------------------------------------

# Recompute every distance from whole rows of R and Rr and the symbols by
# ordered column, without the split into partial sums that the model uses


def row_residual(record, receive, columns):
    residual = record.receive(receive)
    for name, s in columns:
        residual = model.subtract(residual, model.multiply(record.entry(name), s))
    return residual


def test_distances_from_rows():
    m = 8
    for channel in gen_cases.workload_channels()[:20]:
        record = channel.record
        detection = model.detect(record, m)
        for a in detection.unit_a.survivors:
            s4, s3 = model.symbol(a.first), model.symbol(a.second)
            p2 = (model.distance(row_residual(record, "z4", [("R44", s4)]))
                  + model.distance(row_residual(record, "z3", [("R33", s3), ("R34", s4)])))
            assert p2 == a.distance
        for b in detection.unit_b.survivors:
            s1, s2 = model.symbol(b.first), model.symbol(b.second)
            p2 = (model.distance(row_residual(record, "zr4", [("Rr44", s1)]))
                  + model.distance(row_residual(record, "zr3", [("Rr33", s2), ("Rr34", s1)])))
            assert p2 == b.distance
        assert len(detection.candidates) == m * m
        partial = {(a.first, a.second): a.distance for a in detection.unit_a.survivors}
        for symbols, total in detection.candidates:
            s1, s2, s3, s4 = (model.symbol(k) for k in symbols)
            e2 = row_residual(record, "z2", [("R22", s2), ("R23", s3), ("R24", s4)])
            e1 = row_residual(record, "z1",
                              [("R11", s1), ("R12", s2), ("R13", s3), ("R14", s4)])
            expected = partial[(symbols[3], symbols[2])] + model.distance(e2) + model.distance(e1)
            assert total == expected


def committed_records(name):
    path = gen_cases.CASES / f"{name}.rec.hex"
    return [model.unpack_record(model.parse_record_hex(line))
            for line in path.read_text().split()]


def test_lists_against_full_sort():
    # The workload has a positive a33 throughout, and the negative case both
    # signs and zero
    m = 8
    records = [c.record for c in gen_cases.workload_channels()[:20]]
    records += committed_records("negative")
    assert any(r.values["R33"] < 0 for r in records)
    for record in records:
        unit = model.detect(record, m).unit_a
        y4, y3 = record.receive("z4"), record.receive("z3")
        a44, a34, a33 = record.entry("R44")[0], record.entry("R34"), record.entry("R33")[0]

        # Level 1
        costs = [model.distance(model.subtract(y4, model.scale(a44, model.symbol(k))))
                 for k in range(64)]
        assert [k for _, k in unit.level1] == sorted(range(64), key=lambda k: (costs[k], k))[:m]

        # Level 2 over all 64 symbols, each survivor's 16 nearest by (E, k)
        children = []
        for rank, (p1, k1) in enumerate(unit.level1):
            estimate = model.subtract(y3, model.multiply(a34, model.symbol(k1)))
            exact = []
            for k2 in range(64):
                residual = model.subtract(estimate, model.scale(a33, model.symbol(k2)))
                exact.append((residual[0] ** 2 + residual[1] ** 2, k2))
            for j, (_, k2) in enumerate(sorted(exact)[:16]):
                residual = model.subtract(estimate, model.scale(a33, model.symbol(k2)))
                children.append((p1 + model.distance(residual), 16 * rank + j, k1, k2))
        assert len(children) == 16 * m
        assert [(p.distance, p.number, p.first, p.second)
                for p in unit.survivors] == sorted(children)[:m]


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------


def test_committed_cases():
    m = gen_cases.read_survivor_count()
    names = sorted(p.name[:-len(".rec.hex")] for p in gen_cases.CASES.glob("*.rec.hex"))
    assert names == sorted(gen_cases.CASE_SETTINGS), names
    for name in names:
        shift, labels = gen_cases.CASE_SETTINGS[name]
        lines = {suffix: (gen_cases.CASES / f"{name}.{suffix}.hex").read_text().split()
                 for suffix in ("rec", "llr", "len")}
        assert lines["len"] == [f"{len(lines['rec']):08x}"], name
        assert len(lines["llr"]) == len(lines["rec"]), name
        for index, (rec, llr) in enumerate(zip(lines["rec"], lines["llr"])):
            record = model.unpack_record(model.parse_record_hex(rec))
            beat = model.beat_llrs(record, m, shift, labels)
            assert model.llr_hex(beat) == llr, f"{name} record {index}"


def test_negative_directed_record():
    # Record 0 of the negative case: unit A's estimate of the sent level-1
    # symbol is +3 in I on R33 = -100, and the old rule changes the LLRs
    m = gen_cases.read_survivor_count()
    record = committed_records("negative")[0]
    assert record.values["R33"] == -100
    unit = model.detect(record, m).unit_a
    assert any(c[0] == -300 for c in unit.estimates)
    for estimate in unit.estimates:
        if estimate[0] == -300:
            assert model.window_start(estimate[0], -100) == 4
            assert old_window_start(estimate[0], -100) == 1
    old = model.detect(record, m, children=gen_cases.old_window_children)
    assert old.stream_llrs != model.detect(record, m).stream_llrs

# ----------------------------------------------------------------------------
# Plain runner
# ----------------------------------------------------------------------------


def read_pending(path):
    # Key and reason of every row, failing on a row without a reason
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 1)
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: row without a reason")
        rows[fields[0]] = fields[1]
    return rows


def run_all(pending_path=PENDING):
    try:
        pending = read_pending(pending_path)
    except (OSError, ValueError) as error:
        print(f"FAIL pending list: {error}")
        return False

    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    passed = failed = misses = 0

    # A test row with no test behind it is stale
    for key in sorted(set(pending) - {name for name, _ in tests}):
        if key.startswith("test_"):
            failed += 1
            print(f"FAIL {key}: listed in {pending_path} but no such test")

    # A listed test must fail on an assertion, and only then is it a miss
    for name, test in tests:
        try:
            test()
        except AssertionError as error:
            if name in pending:
                misses += 1
                print(f"MISS {name}: {str(error).splitlines()[0] if str(error) else 'no figure'}")
                continue
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
            continue
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
            continue
        if name in pending:
            failed += 1
            print(f"FAIL {name}: passes but is listed in {pending_path}, so its row must go")
        else:
            passed += 1
            print(f"PASS {name}")

    print(f"{passed} passed, {misses} listed misses, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Run the checks of the reference model.")
    parser.add_argument("--pending", type=Path, default=PENDING,
                        help="list of open items whose failing tests are listed misses")
    arguments = parser.parse_args()
    sys.exit(0 if run_all(arguments.pending) else 1)


if __name__ == "__main__":
    main()
