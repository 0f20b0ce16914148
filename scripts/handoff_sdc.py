#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py
# Stand-alone SDC of one mode and corner
# ============================================================================
"""Write a mode's constraints with plain port delays for one corner.

The project's SDC gives each port budget against the clock arrival at a
reference register near the mean, which it picks in the timing session.
The hand-off copy gives the same budget as a plain delay against the
clock, shifted by the registers' mean early or late arrival at the corner,
as scripts/clock_latency.tcl reports it for the routed layout.
"""

import argparse
import re
import sys

CLOCK_VARIABLE = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
PORT_DELAY = re.compile(r"^(set_(input|output)_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[\d.]+)\s+(.*)$")
TREE_SWITCH = re.compile(r"^if\s+\{\[info exists ::clock_tree_built\]")


def read_arrivals(path):
    arrivals = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if fields[:1] == ["clock"] and "early" in fields and "late" in fields:
                arrivals[fields[1]] = {
                    "early": float(fields[fields.index("early") + 1]),
                    "late": float(fields[fields.index("late") + 1]),
                }
    if not arrivals:
        sys.exit(f"handoff_sdc: no clock arrival in {path}")
    return arrivals


# The latest input and the earliest output count from the late arrival,
# the other two from the early one, as a reference pin's arrival does.
def offset(arrival, direction, bound):
    if direction == "input":
        return arrival["late"] if bound == "-max" else arrival["early"]
    return -arrival["early"] if bound == "-max" else -arrival["late"]


def banner(name, description):
    rule = "# " + "=" * 76
    return [rule, f"# {name}", f"# {description}", rule]


def rewrite(lines, arrivals):
    clock_of = {}
    body = []
    skip_depth = 0
    note_written = False

    for number, line in enumerate(lines, 1):
        text = line.rstrip("\n")
        stripped = text.strip()

        # Propagated clocks, unconditionally
        if skip_depth:
            skip_depth += stripped.count("{") - stripped.count("}")
            continue
        if TREE_SWITCH.match(stripped):
            skip_depth = stripped.count("{") - stripped.count("}")
            body.append("set_propagated_clock [all_clocks]")
            continue

        if stripped.startswith("source "):
            continue

        match = CLOCK_VARIABLE.match(stripped)
        if match:
            variable, clock = match.groups()
            if clock not in arrivals:
                sys.exit(f"handoff_sdc: line {number}: no arrival for clock {clock}")
            clock_of[variable] = clock
            if not note_written:
                listed = ", ".join(
                    f"{name} {arrivals[name]['early']:.1f} and {arrivals[name]['late']:.1f} ps"
                    for name in sorted(arrivals, reverse=True))
                body.append("# Each outside delay is the budget plus the mean clock arrival at the")
                body.append("# registers for an input, or less it for an output, early or late as")
                body.append(f"# the check needs, at this corner ({listed}).")
                note_written = True
            continue

        match = PORT_DELAY.match(stripped)
        if match:
            command, direction, variable, bound, value, rest = match.groups()
            if variable not in clock_of:
                sys.exit(f"handoff_sdc: line {number}: ${variable} names no clock")
            clock = clock_of[variable]
            delay = float(value) + offset(arrivals[clock], direction, bound)
            body.append(f"{command:<16} -clock {clock:<7} {bound} {delay:7.1f} {rest}")
            continue

        for variable in clock_of:
            if re.search(r"\$" + variable + r"\b", stripped):
                sys.exit(f"handoff_sdc: line {number}: ${variable} is used outside a port delay")
        body.append(text)

    if skip_depth:
        sys.exit("handoff_sdc: the clock tree switch is not closed")
    return body


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True, help="the mode's constraints")
    parser.add_argument("--arrival", required=True, help="clock_latency.tcl report of the corner")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.sdc) as source:
        lines = source.readlines()

    # The source's own banner gives way to the hand-off one.
    start = 0
    while start < len(lines) and lines[start].startswith("#"):
        start += 1

    name = args.out.rsplit("/", 1)[-1]
    head = banner(name, f"Hand-off constraints of mdet, {args.mode} mode at {args.corner.upper()}")
    head.append("# Generated by make handoff from the routed layout. Do not edit.")
    body = rewrite(lines[start:], read_arrivals(args.arrival))

    with open(args.out, "w") as out:
        out.write("\n".join(head + body) + "\n")


if __name__ == "__main__":
    main()
