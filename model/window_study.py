#!/usr/bin/env python3
# ============================================================================
# window_study.py
# Window children against Euclidean nearest children
# ============================================================================

import argparse
import random

import gen_cases
import mdet_model as model

GRID          = 16
INNER_LIMIT   = 7 * GRID
BAND_LIMIT    = 9 * GRID
EXAMPLE       = (-136, 12)
FAR_EXAMPLE   = (320, 0)
FAR_RECORDS   = (16, 17)
STUDY_SEED    = 0x4D10
STUDY_RECORDS = 2000
SANITY_SNRS   = (30, 40)
SANITY_COUNT  = 500
COUNTS        = (6, 7, 8)

# ----------------------------------------------------------------------------
# (a) Estimate grid
# ----------------------------------------------------------------------------

# The grid is in 1/16 level. Passing a33 = 16 makes the model's window rule
# work on it directly, because the estimate c then equals 16 times c / a33.


def grid_distances(point):
    squares_i = [(point[0] - GRID * model.level(i)) ** 2 for i in range(8)]
    squares_q = [(point[1] - GRID * model.level(i)) ** 2 for i in range(8)]
    return [squares_i[k >> 3] + squares_q[k & 7] for k in range(64)]


def window_margin(point):
    # Sorted distances inside the window and the nearest one outside it
    distances = grid_distances(point)
    window = set(model.window_children(point, GRID))
    inside = sorted(distances[k] for k in window)
    outside = min(distances[k] for k in range(64) if k not in window)
    return inside, outside


def window_misses(point, count):
    # A child outside the window strictly nearer than the count-th nearest
    # inside it is a miss, so ties count as held
    inside, outside = window_margin(point)
    return outside < inside[count - 1]


def grid_points(limit):
    return [(x, y) for x in range(-limit, limit + 1) for y in range(-limit, limit + 1)]


def level_text(value):
    return f"{value / GRID:g}"


def part_a(m):
    lines = ["(a) Window against the nearest children over an estimate grid",
             "    command: python3 model/window_study.py --part a", ""]
    lines.append(f"Grid step 1/{GRID} level. Inner region |x|, |y| <= 7, band 7 < max(|x|, |y|) <= 9,")
    lines.append("in level units. A miss is a child outside the window that is strictly nearer")
    lines.append("than the M-th nearest child inside it. A tie is one exactly as near.")
    lines.append("")

    inner = grid_points(INNER_LIMIT)
    band = [p for p in grid_points(BAND_LIMIT) if max(abs(p[0]), abs(p[1])) > INNER_LIMIT]
    lines.append(f"{'M':>3}  {'inner points':>12}  {'inner misses':>12}  {'inner ties':>10}  "
                 f"{'band points':>11}  {'band misses':>11}  {'band fraction':>13}")
    inner_margins = [window_margin(p) for p in inner]
    band_margins = [window_margin(p) for p in band]
    for count in COUNTS:
        inner_misses = sum(outside < inside[count - 1] for inside, outside in inner_margins)
        inner_ties = sum(outside == inside[count - 1] for inside, outside in inner_margins)
        band_misses = sum(outside < inside[count - 1] for inside, outside in band_margins)
        marker = "  (package)" if count == m else ""
        lines.append(f"{count:>3}  {len(inner):>12}  {inner_misses:>12}  {inner_ties:>10}  {len(band):>11}  "
                     f"{band_misses:>11}  {band_misses / len(band):>13.4f}{marker}")
    lines.append("")

    # Failing example
    distances = grid_distances(EXAMPLE)
    window = model.window_children(EXAMPLE, GRID)
    nearest = sorted(range(64), key=lambda k: (distances[k], k))[:m]
    levels_i = sorted({model.symbol(k)[0] for k in window})
    levels_q = sorted({model.symbol(k)[1] for k in window})
    lines.append(f"Example estimate ({level_text(EXAMPLE[0])}, {level_text(EXAMPLE[1])}), "
                 f"M = {m}: window I levels {levels_i}, Q levels {levels_q}")
    lines.append(f"{'rank':>4}  {'symbol':>10}  {'distance':>8}  {'in window':>9}")
    for rank, k in enumerate(nearest):
        level_i, level_q = model.symbol(k)
        held = "yes" if k in window else "no"
        lines.append(f"{rank:>4}  {f'({level_i}, {level_q})':>10}  "
                     f"{distances[k] / GRID ** 2:>8.4f}  {held:>9}")
    inside = sorted(distances[k] for k in window)
    lines.append(f"Window distance at rank {m - 1}: {inside[m - 1] / GRID ** 2:.4f} level^2, "
                 f"miss = {window_misses(EXAMPLE, m)}")
    return lines

# ----------------------------------------------------------------------------
# (b) LLRs with Euclidean children
# ----------------------------------------------------------------------------


def compare_llrs(records, m, shift):
    differing_records = differing_values = largest = 0
    for record in records:
        window = model.detect(record, m, shift, model.window_children).stream_llrs
        nearest = model.detect(record, m, shift, model.euclidean_children).stream_llrs
        differences = [abs(a - b) for a, b in zip(window, nearest)]
        changed = sum(1 for d in differences if d)
        differing_records += changed > 0
        differing_values += changed
        largest = max(largest, max(differences))
    return differing_records, differing_values, largest


def part_b(m):
    shift = model.DEFAULT_SHIFT
    lines = ["(b) LLRs with the 16 Euclidean nearest children in place of the window",
             "    command: python3 model/window_study.py --part b", ""]
    lines.append(f"M = {m}, shift {shift}, SNR 10 to 30 dB. Values are the 24 LLRs of each record.")
    lines.append("")

    study = random.Random(STUDY_SEED)
    sets = (
        ("workload", [c.record for c in gen_cases.workload_channels()]),
        ("larger set",
         [gen_cases.make_channel(study, gen_cases.random_snr(study)).record
          for _ in range(STUDY_RECORDS)]),
    )
    lines.append(f"{'set':<14}  {'records':>7}  {'differing':>9}  {'fraction':>8}  "
                 f"{'LLR values':>10}  {'differing':>9}  {'fraction':>8}  {'largest':>7}")
    for name, records in sets:
        records_changed, values_changed, largest = compare_llrs(records, m, shift)
        values = model.NUM_LLR * len(records)
        lines.append(f"{name:<14}  {len(records):>7}  {records_changed:>9}  "
                     f"{records_changed / len(records):>8.4f}  {values:>10}  "
                     f"{values_changed:>9}  {values_changed / values:>8.5f}  {largest:>7}")
    return lines

# ----------------------------------------------------------------------------
# (c) Hard decisions at high SNR
# ----------------------------------------------------------------------------


def part_c(m):
    shift = model.DEFAULT_SHIFT
    lines = ["(c) Hard decisions against the transmitted bits at high SNR",
             "    command: python3 model/window_study.py --part c", ""]
    lines.append(f"M = {m}, shift {shift}, {SANITY_COUNT} records at each SNR. A positive LLR "
                 "decides 0, a negative 1,")
    lines.append("and an LLR of 0 counts as an error.")
    lines.append("")
    lines.append(f"{'SNR dB':>6}  {'bits':>6}  {'errors':>6}  {'zero LLRs':>9}  {'agreement':>9}")
    placed, _ = model.LABELLINGS[0]
    for snr in SANITY_SNRS:
        rng = random.Random(STUDY_SEED + snr)
        bits = errors = zeros = 0
        for _ in range(SANITY_COUNT):
            channel = gen_cases.make_channel(rng, 4 * snr)
            llrs = model.detect(channel.record, m, shift).stream_llrs
            for stream, k in enumerate(channel.symbols):
                sent = model.symbol_bits(k)
                for position, j in enumerate(placed):
                    value = llrs[model.SYMBOL_BITS * stream + position]
                    decided = 0 if value > 0 else 1
                    bits += 1
                    zeros += value == 0
                    errors += value == 0 or decided != (sent >> j) & 1
        lines.append(f"{snr:>6}  {bits:>6}  {errors:>6}  {zeros:>9}  {1 - errors / bits:>9.5f}")
    return lines

# ----------------------------------------------------------------------------
# (d) Estimate far beyond the edge
# ----------------------------------------------------------------------------


def far_example(m):
    # Window, nearest children and the inner/outer Q bit (symbol bit 1) at
    # FAR_EXAMPLE, with distances in units of a33 squared
    distances = [d / GRID ** 2 for d in grid_distances(FAR_EXAMPLE)]
    window = model.window_children(FAR_EXAMPLE, GRID)
    nearest = sorted(range(64), key=lambda k: (distances[k], k))[:m]
    kept = sorted(window, key=lambda k: (distances[k], k))[:m]
    outer = min(distances[k] for k in range(64) if not (model.symbol_bits(k) >> 1) & 1)
    inner = min(distances[k] for k in range(64) if (model.symbol_bits(k) >> 1) & 1)
    return distances, window, nearest, kept, outer - inner


def part_d(m):
    lines = ["(d) Estimate far beyond the edge",
             "    command: python3 model/window_study.py --part d", ""]
    distances, window, nearest, kept, gap = far_example(m)
    levels_i = sorted({model.symbol(k)[0] for k in window})
    levels_q = sorted({model.symbol(k)[1] for k in window})
    lines.append(f"Estimate ({level_text(FAR_EXAMPLE[0])}, {level_text(FAR_EXAMPLE[1])}), "
                 f"M = {m}: window I levels {levels_i}, Q levels {levels_q}")
    lines.append("Distances in units of a33 squared.")
    lines.append("")
    lines.append(f"{'rank':>4}  {'symbol':>10}  {'distance':>8}  {'in window':>9}")
    for rank, k in enumerate(sorted(range(64), key=lambda k: (distances[k], k))[:m + 2]):
        level_i, level_q = model.symbol(k)
        held = "yes" if k in window else "no"
        lines.append(f"{rank:>4}  {f'({level_i}, {level_q})':>10}  {distances[k]:>8g}  {held:>9}")
    missed = [k for k in nearest if k not in window]
    lines.append(f"The window holds {m - len(missed)} of the {m} nearest children.")
    largest_q = max(abs(model.symbol(k)[1]) for k in kept)
    lines.append(f"Children kept from one survivor: largest |Q| = {largest_q}, so symbol bit 1 "
                 "(inner 1, outer 0) has no")
    lines.append(f"candidate for 0 and its LLR saturates, although the nearest outer child lies "
                 f"only {gap:g} beyond")
    lines.append("the nearest inner one.")
    lines.append("")

    # Edge records that place this estimate on each unit
    rng = random.Random(dict(gen_cases.CASE_BUILDERS)[gen_cases.edge_case])
    records = gen_cases.edge_case(rng, m).records
    shift = model.DEFAULT_SHIFT
    lines.append(f"Edge case records at this estimate, shift {shift}: LLR of symbol bit 1 of the "
                 "level-2 column")
    lines.append("")
    lines.append(f"{'record':>6}  {'unit':>4}  {'a33':>4}  {'estimate':>16}  {'window':>6}  "
                 f"{'nearest 16':>10}")
    for index in FAR_RECORDS:
        record = records[index]
        unit = "A" if index % 2 == 0 else "B"
        results = []
        for children in (model.window_children, model.euclidean_children):
            detection = model.detect(record, m, shift, children)
            result, a33, column = gen_cases.unit_parts(detection, record, unit)
            results.append(detection.column_llrs[column][1])
        estimate = result.estimates[0]
        text = f"({estimate[0] / a33:.2f}, {estimate[1] / a33:.2f})"
        lines.append(f"{index:>6}  {unit:>4}  {a33:>4}  {text:>16}  {results[0]:>6}  "
                     f"{results[1]:>10}")
    return lines

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

PARTS = {"a": part_a, "b": part_b, "c": part_c, "d": part_d}


def report(m, parts="abcd"):
    lines = [f"Fermoy-MDET window study, M = {m} from the package", ""]
    for part in parts:
        lines += PARTS[part](m) + [""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Compare the window with Euclidean children.")
    parser.add_argument("--part", choices=sorted(PARTS), action="append",
                        help="print one figure (repeatable); all by default")
    arguments = parser.parse_args()
    parts = "".join(arguments.part) if arguments.part else "abcd"
    print(report(gen_cases.read_survivor_count(), parts), end="")


if __name__ == "__main__":
    main()
