#!/usr/bin/env python3
# ============================================================================
# revision_table.py
# Threshold mix and IR drop of each revision
# ============================================================================
"""Tabulate each revision's threshold mix and static IR drop as RST.

A revision is NAME=DEF,REPORT: the final DEF of its layout and the
report.json of its sign-off run. Cells and area are counted by threshold
flavour from the DEF's components, with the sizes from the LEF files. Taps
count with the LVT cells, as in the floorplan check; fill and decap cells
and the macros have rows of their own. The drop of each supply net is read
from the ir check of the report.
"""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

FLAVOURS = (("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"),
            ("SRAM", "_ASAP7_75t_SRAM"))
PHYSICAL = re.compile(r"^(FILLER|DECAP)")
PERCENT = re.compile(r"(-?\d+(?:\.\d+)?)\s*%")
MILLIVOLT = re.compile(r"(-?\d+(?:\.\d+)?)\s*mV")
PLACE = re.compile(r"\bat\s+(\S+\s+\([^)]*\))")


# ============================================================================
# Cells
# ============================================================================
def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["SIZE"] and macro:
                    sizes[macro] = float(fields[1]) * float(fields[3])
                elif fields[:1] == ["END"] and fields[1:2] == [macro]:
                    macro = None
    return sizes


def group_of(master):
    if PHYSICAL.match(master):
        return "Fill and decap"
    for flavour, suffix in FLAVOURS:
        if master.endswith(suffix):
            return flavour
    return "Macros"


def count_cells(def_path, sizes):
    counts = defaultdict(int)
    areas = defaultdict(float)
    missing = set()
    in_components = False
    with open(def_path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            fields = line.split()
            if fields[:1] != ["-"]:
                continue
            master = fields[2]
            if master not in sizes:
                missing.add(master)
                continue
            group = group_of(master)
            counts[group] += 1
            areas[group] += sizes[master]
    if missing:
        sys.exit(f"revision_table: no LEF size for {', '.join(sorted(missing)[:5])}")
    if not counts:
        sys.exit(f"revision_table: no component in {def_path}")
    return counts, areas


# ============================================================================
# IR drop
# ============================================================================
# The ir check's items are taken as drop/NET. Their figure is read from a
# numeric field where there is one, else from the item's text.
def walk_items(node):
    if isinstance(node, dict):
        if "items" in node:
            items = node["items"]
            if isinstance(items, dict):
                for name, item in items.items():
                    yield name, item
            else:
                for item in items:
                    yield (item.get("name") or item.get("item") or "") if isinstance(item, dict) else "", item


def find_check(report, name):
    checks = report.get("checks")
    if isinstance(checks, dict):
        return checks.get(name)
    if isinstance(checks, list):
        for check in checks:
            if isinstance(check, dict) and (check.get("name") or check.get("check")) == name:
                return check
    return None


def item_figure(item, pattern, keys):
    if isinstance(item, dict):
        for key in keys:
            if isinstance(item.get(key), (int, float)):
                return float(item[key])
        text = " ".join(str(value) for value in item.values() if isinstance(value, (str, int, float)))
    else:
        text = str(item)
    match = pattern.search(text)
    return float(match.group(1)) if match else None


def read_drops(report_path):
    with open(report_path) as source:
        report = json.load(source)
    check = find_check(report, "ir")
    if check is None:
        sys.exit(f"revision_table: {report_path} has no ir check")
    drops = {}
    for name, item in walk_items(check):
        match = re.search(r"drop/(\w+)", name)
        if not match:
            continue
        percent = item_figure(item, PERCENT, ("value", "figure", "measured", "pct", "ir_drop_pct"))
        millivolt = item_figure(item, MILLIVOLT, ("mv", "ir_drop_mv"))
        if percent is None:
            sys.exit(f"revision_table: no drop in percent for {name} in {report_path}")
        status = item.get("status", item.get("result", "")) if isinstance(item, dict) else ""
        place = PLACE.search(item.get("text", "") if isinstance(item, dict) else str(item))
        drops[match.group(1)] = (percent, millivolt, str(status), place.group(1) if place else "")
    if not drops:
        sys.exit(f"revision_table: the ir check of {report_path} has no drop/NET item")
    return drops, report.get("verdict", "")


# ============================================================================
# RST output
# ============================================================================
def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--revision", action="append", required=True, help="NAME=DEF,REPORT")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    mix_rows = []
    drop_rows = []
    for revision in args.revision:
        name, _, paths = revision.partition("=")
        def_path, _, report_path = paths.partition(",")
        if not (name and def_path and report_path):
            sys.exit(f"revision_table: give a revision as NAME=DEF,REPORT, not {revision}")
        for path in (def_path, report_path):
            if not os.path.isfile(path):
                sys.exit(f"revision_table: {name}: {path} is missing")

        counts, areas = count_cells(def_path, sizes)
        counted = [group for group in ("LVT", "SLVT", "RVT", "SRAM") if counts.get(group)]
        total_cells = sum(counts[group] for group in counted)
        total_area = sum(areas[group] for group in counted)
        for group in counted:
            mix_rows.append((name, group, f"{counts[group]:,}", f"{100 * counts[group] / total_cells:.1f}",
                             f"{areas[group]:,.1f}", f"{100 * areas[group] / total_area:.1f}"))
        mix_rows.append((name, "Cells", f"{total_cells:,}", "100.0", f"{total_area:,.1f}", "100.0"))
        for group in ("Fill and decap", "Macros"):
            if counts.get(group):
                mix_rows.append((name, group, f"{counts[group]:,}", "", f"{areas[group]:,.1f}", ""))

        drops, verdict = read_drops(report_path)
        for net in sorted(drops):
            percent, millivolt, status, place = drops[net]
            drop_rows.append((name, net, f"{percent:.2f}",
                              f"{millivolt:.1f}" if millivolt is not None else "not given",
                              status or "not given", place or "not given", verdict or "not given"))

    with open(args.out, "w") as out:
        out.write(".. Generated by scripts/revision_table.py. Do not edit.\n\n")
        out.write(rst_table(("Revision", "Flavour", "Cells", "Cells, %", "Area, um2", "Area, %"), mix_rows))
        out.write("\n\n")
        out.write(rst_table(("Revision", "Net", "Drop, %", "Drop, mV", "Item", "Worst place, um", "Verdict"),
                            drop_rows))
        out.write("\n")
    print(f"revision_table: {len(args.revision)} revisions, table in {args.out}")


if __name__ == "__main__":
    main()
