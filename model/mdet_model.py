# ============================================================================
# mdet_model.py
# Fermoy-MDET bit-exact reference model
# ============================================================================

from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

VALUE_WIDTH    = 11
VALUE_MIN      = -(1 << (VALUE_WIDTH - 1))
VALUE_MAX      = (1 << (VALUE_WIDTH - 1)) - 1
NSCALE_WIDTH   = 10
RECORD_WIDTH   = 576
RECORD_DIGITS  = RECORD_WIDTH // 4
LLR_WIDTH      = 5
LLR_LIMIT      = 15
NUM_COLUMNS    = 4
SYMBOL_BITS    = 6
NUM_LLR        = NUM_COLUMNS * SYMBOL_BITS
LLR_DIGITS     = NUM_LLR * LLR_WIDTH // 4
SEQUENCE_BASE  = 120
QUANT_LIMIT    = 255
CHILDREN       = 16
DEFAULT_SHIFT  = 9
DEFAULT_LABELS = 0

# ----------------------------------------------------------------------------
# Record fields
# ----------------------------------------------------------------------------

GROUP_A = (
    "R44", "R34.re", "R34.im", "R33", "z4.re", "z4.im", "z3.re", "z3.im",
    "R24.re", "R24.im", "R23.re", "R23.im", "R22", "z2.re", "z2.im",
    "R14.re", "R14.im", "R13.re", "R13.im", "R12.re", "R12.im", "R11",
    "z1.re", "z1.im",
)
GROUP_A_BASE = 0

GROUP_B = (
    "Rr44", "Rr34.re", "Rr34.im", "Rr33", "zr4.re", "zr4.im", "zr3.re",
    "zr3.im",
)
GROUP_B_BASE = 320

UNREAD = (
    "Rr11", "Rr12.re", "Rr12.im", "Rr13.re", "Rr13.im", "Rr14.re", "Rr14.im",
    "Rr22", "Rr23.re", "Rr23.im", "Rr24.re", "Rr24.im", "zr1.re", "zr1.im",
    "zr2.re", "zr2.im",
)

# Unread vector slices as (u bit, width, record bit)
UNREAD_SLICES = ((0, 56, 264), (56, 40, 408), (96, 80, 496))

FIELD_NAMES = GROUP_A + GROUP_B + UNREAD
ORDER_BASE  = 448
NSCALE_BASE = 456


@dataclass
class Record:
    values: dict
    order: tuple
    nscale: tuple

    def entry(self, name):
        if name + ".re" in self.values:
            return (self.values[name + ".re"], self.values[name + ".im"])
        return (self.values[name], 0)

    def receive(self, name):
        value = self.entry(name)
        return (8 * value[0], 8 * value[1])


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, low=VALUE_MIN, high=VALUE_MAX):
    return max(low, min(high, value))


def _field(word, base, width):
    return (word >> base) & ((1 << width) - 1)


def _check_record(record):
    missing = set(FIELD_NAMES) - set(record.values)
    if missing:
        raise ValueError(f"record lacks {sorted(missing)}")
    for name in FIELD_NAMES:
        if not VALUE_MIN <= record.values[name] <= VALUE_MAX:
            raise ValueError(f"{name} = {record.values[name]} is out of range")
    if len(record.order) != NUM_COLUMNS or any(not 0 <= t <= 3 for t in record.order):
        raise ValueError(f"bad order {record.order}")
    if len(record.nscale) != NUM_COLUMNS or any(
            not 0 <= v < (1 << NSCALE_WIDTH) for v in record.nscale):
        raise ValueError(f"bad nscale {record.nscale}")


def pack_record(record):
    _check_record(record)
    mask = (1 << VALUE_WIDTH) - 1
    word = 0

    # Groups A and B
    for base, names in ((GROUP_A_BASE, GROUP_A), (GROUP_B_BASE, GROUP_B)):
        for index, name in enumerate(names):
            word |= (record.values[name] & mask) << (base + VALUE_WIDTH * index)

    # Layer order and noise scales
    for column, stream in enumerate(record.order):
        word |= stream << (ORDER_BASE + 2 * column)
    for stream, value in enumerate(record.nscale):
        word |= value << (NSCALE_BASE + NSCALE_WIDTH * stream)

    # Unread rows
    unread = 0
    for index, name in enumerate(UNREAD):
        unread |= (record.values[name] & mask) << (VALUE_WIDTH * index)
    for start, width, base in UNREAD_SLICES:
        word |= _field(unread, start, width) << base

    return word


def unpack_record(word):
    if not 0 <= word < (1 << RECORD_WIDTH):
        raise ValueError("record word out of range")
    values = {}

    # Groups A and B
    for base, names in ((GROUP_A_BASE, GROUP_A), (GROUP_B_BASE, GROUP_B)):
        for index, name in enumerate(names):
            values[name] = to_signed(_field(word, base + VALUE_WIDTH * index, VALUE_WIDTH),
                                     VALUE_WIDTH)

    # Unread rows
    unread = 0
    for start, width, base in UNREAD_SLICES:
        unread |= _field(word, base, width) << start
    for index, name in enumerate(UNREAD):
        values[name] = to_signed(_field(unread, VALUE_WIDTH * index, VALUE_WIDTH), VALUE_WIDTH)

    # Layer order and noise scales
    order = tuple(_field(word, ORDER_BASE + 2 * column, 2) for column in range(NUM_COLUMNS))
    nscale = tuple(_field(word, NSCALE_BASE + NSCALE_WIDTH * stream, NSCALE_WIDTH)
                   for stream in range(NUM_COLUMNS))
    return Record(values, order, nscale)


def record_hex(word):
    return f"{word:0{RECORD_DIGITS}x}"


def parse_record_hex(line):
    text = line.strip()
    if len(text) != RECORD_DIGITS:
        raise ValueError(f"record line has {len(text)} digits")
    return int(text, 16)

# ----------------------------------------------------------------------------
# Constellation and distance term
# ----------------------------------------------------------------------------


def level(index):
    return 2 * index - 7


def symbol(k):
    return (level(k >> 3), level(k & 7))


def gray(index):
    return index ^ (index >> 1)


def symbol_bits(k):
    return gray(k >> 3) << 3 | gray(k & 7)


def quantize(x):
    return max(-QUANT_LIMIT, min(QUANT_LIMIT, x >> 3))


def distance(residual):
    return quantize(residual[0]) ** 2 + quantize(residual[1]) ** 2


def scale(real, value):
    return (real * value[0], real * value[1])


def multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def subtract(a, b):
    return (a[0] - b[0], a[1] - b[1])

# ----------------------------------------------------------------------------
# Search unit
# ----------------------------------------------------------------------------


@dataclass(frozen=True)
class Partial:
    distance: int
    number: int
    first: int
    second: int


@dataclass
class SearchResult:
    level1: list
    estimates: list
    survivors: list


def window_start(x, a33):
    # Mirror x for a negative a33, so the window follows the estimate x / a33
    sign = -1 if a33 < 0 else 1
    return sum(1 for t in (-3, -1, 1, 3) if sign * x >= abs(a33) * t)


def window_children(estimate, a33):
    start_i = window_start(estimate[0], a33)
    start_q = window_start(estimate[1], a33)
    return [(start_i + (j >> 2)) << 3 | (start_q + (j & 3)) for j in range(CHILDREN)]


def exact_distance(estimate, a33, k):
    residual = subtract(estimate, scale(a33, symbol(k)))
    return residual[0] ** 2 + residual[1] ** 2


def euclidean_children(estimate, a33):
    # The 16 symbols nearest c / a33 in the order of (E, k), E exact
    return sorted(range(64), key=lambda k: (exact_distance(estimate, a33, k), k))[:CHILDREN]

# ----------------------------------------------------------------------------
# Child enumeration by column heads
# ----------------------------------------------------------------------------

# E = |c|^2 + |a33| F for F(i, q) = f(x, i) + f(y, q), so F orders the children
# as E does. F is forced to 0 for a33 = 0, where every E is equal.


def level_term(value, a33, index):
    if a33 == 0:
        return 0
    sign = -1 if a33 < 0 else 1
    return abs(a33) * level(index) ** 2 - 2 * sign * value * level(index)


def order_count(value, a33):
    # Number of m in -6..6 with g y > |a33| m, zero for a33 = 0
    if a33 == 0:
        return 0
    sign = -1 if a33 < 0 else 1
    return sum(1 for m in range(-6, 7) if sign * value > abs(a33) * m)


def quadrature_order(count):
    # Levels q in the order of (f(y, q), q). Level q goes ahead of a lower
    # level p exactly when 2 g y > |a33| (L(q) + L(p)), that is for
    # m = p + q - 7 below the count.
    def ahead(m):
        return m + 6 < count

    rank = []
    for q in range(8):
        lower = sum(1 for p in range(q) if not ahead(p + q - 7))
        higher = sum(1 for p in range(q + 1, 8) if ahead(p + q - 7))
        rank.append(lower + higher)
    return sorted(range(8), key=lambda q: rank[q])


def enumerated_children(estimate, a33):
    # Best-first over eight columns, one per in-phase level, each taking its
    # quadrature levels in one common order; ties go to the lower column
    terms_i = [level_term(estimate[0], a33, i) for i in range(8)]
    terms_q = [level_term(estimate[1], a33, q) for q in range(8)]
    order = quadrature_order(order_count(estimate[1], a33))
    pointers = [0] * 8
    children = []
    for _ in range(CHILDREN):
        heads = [(terms_i[i] + terms_q[order[pointers[i]]], i) for i in range(8) if pointers[i] < 8]
        _, column = min(heads)
        children.append(column << 3 | order[pointers[column]])
        pointers[column] += 1
    return children


def search(a44, a34, a33, y4, y3, m, children=euclidean_children):
    if not 1 <= m <= 64:
        raise ValueError(f"survivor count {m} out of range")

    # Level 1
    level1 = sorted((distance(subtract(y4, scale(a44, symbol(k)))), k) for k in range(64))[:m]

    # Level 2
    estimates = []
    partials = []
    for rank, (p1, k1) in enumerate(level1):
        estimate = subtract(y3, multiply(a34, symbol(k1)))
        estimates.append(estimate)
        for j, k2 in enumerate(children(estimate, a33)):
            p2 = p1 + distance(subtract(estimate, scale(a33, symbol(k2))))
            partials.append(Partial(p2, CHILDREN * rank + j, k1, k2))
    partials.sort(key=lambda p: (p.distance, p.number))

    return SearchResult(level1, estimates, partials[:m])

# ----------------------------------------------------------------------------
# Combiner and LLRs
# ----------------------------------------------------------------------------


@dataclass
class Detection:
    unit_a: SearchResult
    unit_b: SearchResult
    candidates: list
    minima: list
    column_llrs: list
    stream_llrs: list


def llr_value(minimum0, minimum1, shift):
    if minimum1 is None:
        return LLR_LIMIT
    if minimum0 is None:
        return -LLR_LIMIT
    x = minimum1 - minimum0
    if shift > 0:
        x = (x + (1 << (shift - 1))) >> shift
    return max(-LLR_LIMIT, min(LLR_LIMIT, x))


# Symbol bit and sign of beat bit b(i), by CTRL.labels
LABELLINGS = {
    0: ((5, 4, 3, 2, 1, 0), 1),     # IEEE 802.11
    1: ((5, 2, 4, 1, 3, 0), -1),    # 3GPP TS 36.211
}


def place_bits(bit_llrs, labels=DEFAULT_LABELS):
    # Six LLRs indexed by symbol bit to the beat order b(0) to b(5)
    if labels not in LABELLINGS:
        raise ValueError(f"labels {labels} out of range")
    bits, sign = LABELLINGS[labels]
    return [sign * bit_llrs[j] for j in bits]


def stream_order(column_llrs, order, labels=DEFAULT_LABELS):
    llrs = [0] * NUM_LLR
    for stream in range(NUM_COLUMNS):
        if stream in order:
            column = list(order).index(stream)
            llrs[SYMBOL_BITS * stream:SYMBOL_BITS * (stream + 1)] = place_bits(
                column_llrs[column], labels)
    return llrs


def detect(record, m, shift=DEFAULT_SHIFT, children=euclidean_children, labels=DEFAULT_LABELS):
    if not 0 <= shift <= 15:
        raise ValueError(f"shift {shift} out of range")
    if labels not in LABELLINGS:
        raise ValueError(f"labels {labels} out of range")
    entry = record.entry
    receive = record.receive

    # Search units
    unit_a = search(entry("R44")[0], entry("R34"), entry("R33")[0],
                    receive("z4"), receive("z3"), m, children)
    unit_b = search(entry("Rr44")[0], entry("Rr34"), entry("Rr33")[0],
                    receive("zr4"), receive("zr3"), m, children)

    # Complete distances, symbols indexed by ordered column
    z1, z2 = receive("z1"), receive("z2")
    r11, r12, r13, r14 = entry("R11")[0], entry("R12"), entry("R13"), entry("R14")
    r22, r23, r24 = entry("R22")[0], entry("R23"), entry("R24")
    candidates = []
    for a in unit_a.survivors:
        s4, s3 = symbol(a.first), symbol(a.second)
        part2 = subtract(subtract(z2, multiply(r23, s3)), multiply(r24, s4))
        part1 = subtract(subtract(z1, multiply(r13, s3)), multiply(r14, s4))
        for b in unit_b.survivors:
            s1, s2 = symbol(b.first), symbol(b.second)
            e2 = subtract(part2, scale(r22, s2))
            e1 = subtract(part1, add(scale(r11, s1), multiply(r12, s2)))
            total = a.distance + distance(e2) + distance(e1)
            candidates.append(((b.first, b.second, a.second, a.first), total))

    # Per-bit minima, None for an empty set
    minima = []
    for column in range(NUM_COLUMNS):
        row = []
        for j in range(SYMBOL_BITS):
            best = [None, None]
            for symbols, total in candidates:
                bit = (symbol_bits(symbols[column]) >> j) & 1
                if best[bit] is None or total < best[bit]:
                    best[bit] = total
            row.append(tuple(best))
        minima.append(row)

    column_llrs = [[llr_value(low, high, shift) for low, high in row] for row in minima]
    stream_llrs = stream_order(column_llrs, record.order, labels)
    return Detection(unit_a, unit_b, candidates, minima, column_llrs, stream_llrs)

# ----------------------------------------------------------------------------
# LLR beat
# ----------------------------------------------------------------------------


def pack_llrs(llrs):
    if len(llrs) != NUM_LLR or any(abs(v) > LLR_LIMIT for v in llrs):
        raise ValueError(f"bad LLR list {llrs}")
    word = 0
    for position, value in enumerate(llrs):
        word |= (value & ((1 << LLR_WIDTH) - 1)) << (LLR_WIDTH * position)
    return word


def unpack_llrs(word):
    return [to_signed(_field(word, LLR_WIDTH * p, LLR_WIDTH), LLR_WIDTH) for p in range(NUM_LLR)]


def pack_beat(llrs, sequence):
    return pack_llrs(llrs) | (sequence & 0xFF) << SEQUENCE_BASE


def beat_llrs(record, m, shift=DEFAULT_SHIFT, labels=DEFAULT_LABELS):
    # out_data[119:0] of a record's beat
    return pack_llrs(detect(record, m, shift, labels=labels).stream_llrs)


def llr_hex(word):
    return f"{word:0{LLR_DIGITS}x}"
