#!/usr/bin/env python3
# ============================================================================
# check_handoff_sdc.py
# Hand-off SDC stands alone
# ============================================================================
"""Fail on a hand-off SDC that leans on the build machine.

Each file must name no absolute or home path, read no other file, take
nothing from the environment, and give every port delay as a plain value
against a clock, with no helper of the sign-off command.
"""

import re
import sys

RULES = [
    ("absolute path", re.compile(r"(^|[\s\"'{\[=])(/|~/)[\w.]")),
    ("file read", re.compile(r"^\s*(source|read_\w+|open|exec|glob|file)\b")),
    ("environment", re.compile(r"::env|\$env\b|\benv\(")),
    ("sign-off helper", re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival|signoff|sign-off")),
    ("reference pin", re.compile(r"-reference_pin")),
    ("expanded argument", re.compile(r"\{\*\}")),
    ("tree switch", re.compile(r"clock_tree_built")),
]

PORT_DELAY = re.compile(r"^\s*set_(input|output)_delay\b")
PLAIN_DELAY = re.compile(r"^\s*set_(input|output)_delay\s+-clock\s+\w+\s+-(max|min)\s+-?[\d.]+\s+\S")


def check(path):
    faults = []
    delays = 0
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            for rule, pattern in RULES:
                if pattern.search(line):
                    faults.append(f"{path}:{number}: {rule}: {line.strip()}")
            if PORT_DELAY.match(line):
                delays += 1
                if not PLAIN_DELAY.match(line):
                    faults.append(f"{path}:{number}: port delay not plain: {line.strip()}")
    if delays == 0:
        faults.append(f"{path}: no port delay")
    return faults, delays


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_handoff_sdc.py SDC...")
    status = 0
    for path in sys.argv[1:]:
        faults, delays = check(path)
        for fault in faults:
            print(f"FAULT {fault}")
        if faults:
            status = 1
        else:
            print(f"check_handoff_sdc: {path} stands alone, {delays} port delays")
    sys.exit(status)


if __name__ == "__main__":
    main()
