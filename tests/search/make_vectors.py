#!/usr/bin/env python3
# ============================================================================
# make_vectors.py
# Random search-unit operands and the model's lists
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import gen_cases
import mdet_model as model

VALUE_MASK = (1 << model.VALUE_WIDTH) - 1

# Draws of a33 by vector number: any value, small, zero, the extremes and
# values next to 0, and moderate values with a small a34
A33_DRAWS = ("any", "small", "zero", "extreme", "moderate")


def draw(rng, number):
    def value(low=model.VALUE_MIN, high=model.VALUE_MAX):
        return rng.randint(low, high)

    kind = A33_DRAWS[number % len(A33_DRAWS)]
    a44, a34 = value(), (value(), value())
    if kind == "any":
        a33 = value()
    elif kind == "small":
        a33 = value(-40, 40)
    elif kind == "zero":
        a33 = 0
    elif kind == "extreme":
        a33 = rng.choice((model.VALUE_MIN, model.VALUE_MAX, -2, -1, 1, 2))
    else:
        a33 = value(-300, 300)
        a34 = (value(-20, 20), value(-20, 20))
    y4, y3 = (value(), value()), (value(), value())
    return a44, a34, a33, y4, y3


def main():
    parser = argparse.ArgumentParser(description="Write search-unit vectors and expected lists.")
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=0x4D30)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    m = gen_cases.read_survivor_count()
    rng = random.Random(arguments.seed)
    operands, lists = [], []
    for number in range(arguments.count):
        a44, a34, a33, y4, y3 = draw(rng, number)
        values = (a44, a34[0], a34[1], a33, y4[0], y4[1], y3[0], y3[1])
        result = model.search(a44, a34, a33, (8 * y4[0], 8 * y4[1]), (8 * y3[0], 8 * y3[1]), m)
        operands.append("".join(f"{v & VALUE_MASK:03x}" for v in values))
        lists.append("".join(f"{p.first:02x}{p.second:02x}{p.distance:05x}" for p in result.survivors))

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "operands.hex").write_text("\n".join(operands) + "\n")
    (arguments.out / "lists.hex").write_text("\n".join(lists) + "\n")
    (arguments.out / "count.hex").write_text(f"{arguments.count:08x}\n")
    print(f"M = {m}: wrote {arguments.count} vectors to {arguments.out}")


if __name__ == "__main__":
    main()
