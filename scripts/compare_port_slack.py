#!/usr/bin/env python3
# ============================================================================
# compare_port_slack.py
# Port slack under the project and hand-off SDC
# ============================================================================
"""Compare the port slack of the hand-off SDC with the project's.

Each case is a label and two reports of scripts/clock_latency.tcl on the
same layout and corner, the first read with the project's SDC and the
second with the hand-off SDC. A plain delay has no clock reconvergence
credit, so the hand-off slack may be lower. It fails where the hand-off
slack is higher by more than the tolerance, or where one report times a
port group that the other leaves out.
"""

import argparse
import sys


def read_ports(path):
    ports = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if fields[:1] != ["port"]:
                continue
            values = dict(zip(fields[3::2], fields[4::2]))
            ports[(fields[1], fields[2])] = (values.get("setup"), values.get("hold"))
    if not ports:
        sys.exit(f"compare_port_slack: no port line in {path}")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--out", required=True)
    parser.add_argument("cases", nargs="+", help="LABEL PROJECT_REPORT HANDOFF_REPORT, repeated")
    args = parser.parse_args()
    if len(args.cases) % 3:
        sys.exit("compare_port_slack: give each case as LABEL PROJECT HANDOFF")

    faults = []
    rows = []
    for start in range(0, len(args.cases), 3):
        label, project_path, handoff_path = args.cases[start:start + 3]
        project = read_ports(project_path)
        handoff = read_ports(handoff_path)
        if set(project) != set(handoff):
            faults.append(f"{label}: port groups differ")
        for key in sorted(project):
            if key not in handoff:
                continue
            for check, before, after in zip(("setup", "hold"), project[key], handoff[key]):
                if before == "none" and after == "none":
                    continue
                if "none" in (before, after) or None in (before, after):
                    faults.append(f"{label} {key[0]} {key[1]} {check}: timed in one SDC only")
                    continue
                change = float(after) - float(before)
                rows.append((label, key[0], key[1], check, float(before), float(after), change))
                if change > args.tolerance:
                    faults.append(f"{label} {key[0]} {key[1]} {check}: {change:+.1f} ps above the project SDC")

    with open(args.out, "w") as out:
        out.write(f"{'case':<10} {'ports':<8} {'dir':<7} {'check':<6} {'project':>9} {'hand-off':>9} {'change':>8}\n")
        for label, group, direction, check, before, after, change in rows:
            out.write(f"{label:<10} {group:<8} {direction:<7} {check:<6} {before:9.1f} {after:9.1f} {change:+8.1f}\n")

    worst = max((row[6] for row in rows), default=0.0)
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"compare_port_slack: {len(rows)} slacks, largest rise {worst:+.1f} ps "
          f"(at most {args.tolerance:+.1f}), table in {args.out}")
    sys.exit(1 if faults or not rows else 0)


if __name__ == "__main__":
    main()
