#!/usr/bin/env python3
# ============================================================================
# integration_tables.py
# Abstract, clock and scan tables of a routed block
# ============================================================================
"""Write the integration tables of a routed block as RST.

The outline and pins come from the final DEF, the clock arrival from
scripts/clock_latency.tcl reports (one a corner, functional mode), the port
slack from the table of scripts/compare_port_slack.py, and the chains from
the flow's scan chain list.
"""

import argparse
import re
import statistics
import sys
from collections import defaultdict

BIT = re.compile(r"^(.*)\[(\d+)\]$")


# ============================================================================
# DEF reading
# ============================================================================
def read_def(path):
    design = {"pins": [], "units": None, "die": None}
    section = None
    pin = None
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]

            if keyword == "UNITS":
                design["units"] = float(fields[3])
            elif keyword == "DIEAREA":
                numbers = [int(value) for value in fields if re.fullmatch(r"-?\d+", value)]
                design["die"] = numbers[:4]
            elif keyword == "PINS":
                section = "pins"
            elif keyword == "END" and fields[1:2] == ["PINS"]:
                section = None
                break
            elif section == "pins":
                if keyword == "-":
                    pin = {"name": fields[1], "use": "SIGNAL", "direction": "", "shapes": [],
                           "at": (0, 0)}
                    design["pins"].append(pin)
                for index, field in enumerate(fields):
                    if field == "USE":
                        pin["use"] = fields[index + 1]
                    elif field == "DIRECTION":
                        pin["direction"] = fields[index + 1]
                    elif field == "LAYER":
                        numbers = [int(value) for value in fields[index + 1:] if re.fullmatch(r"-?\d+", value)]
                        pin["shapes"].append((fields[index + 1], numbers[:4]))
                    elif field in ("FIXED", "PLACED"):
                        pin["at"] = (int(fields[index + 2]), int(fields[index + 3]))

    if design["units"] is None or design["die"] is None or not design["pins"]:
        sys.exit(f"integration_tables: {path} has no units, die area or pins")
    return design


def um(value, units):
    return value / units


# ============================================================================
# Signal pins by edge
# ============================================================================
def edge_of(x, y, die):
    x0, y0, x1, y1 = die
    distances = {"west": x - x0, "south": y - y0, "east": x1 - x, "north": y1 - y}
    return min(distances, key=distances.get)


def bus_runs(names):
    runs = []
    for name in names:
        match = BIT.match(name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if runs and index is not None and runs[-1]["base"] == base and runs[-1]["last"] is not None \
                and abs(index - runs[-1]["last"]) == 1 and \
                (runs[-1]["step"] in (None, index - runs[-1]["last"])):
            runs[-1]["step"] = index - runs[-1]["last"]
            runs[-1]["last"] = index
            runs[-1]["count"] += 1
        else:
            runs.append({"base": base, "first": index, "last": index, "step": None, "count": 1})
    return runs


def run_label(run):
    if run["first"] is None:
        return run["base"]
    if run["count"] == 1:
        return f"{run['base']}[{run['first']}]"
    return f"{run['base']}[{run['first']}:{run['last']}]"


def signal_pin_table(design):
    units = design["units"]
    edges = defaultdict(list)
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        layer, box = pin["shapes"][0]
        x = pin["at"][0] + (box[0] + box[2]) / 2
        y = pin["at"][1] + (box[1] + box[3]) / 2
        edge = edge_of(x, y, design["die"])
        along = x if edge in ("south", "north") else y
        edges[edge].append((along, pin["name"], layer))

    summary = []
    rows = []
    for edge in ("south", "west", "north", "east"):
        pins = sorted(edges.get(edge, []))
        if not pins:
            summary.append((edge, "0", "", "", ""))
            continue
        layers = sorted({layer for _, _, layer in pins})
        gaps = [b[0] - a[0] for a, b in zip(pins, pins[1:])]
        summary.append((edge, str(len(pins)), ", ".join(layers),
                        f"{um(pins[0][0], units):.3f} to {um(pins[-1][0], units):.3f}",
                        f"{um(min(gaps), units):.3f} to {um(max(gaps), units):.3f}" if gaps else ""))
        position = 0
        for run in bus_runs([name for _, name, _ in pins]):
            first = pins[position]
            last = pins[position + run["count"] - 1]
            rows.append((edge, run_label(run), str(run["count"]), first[2],
                         f"{um(first[0], units):.3f}", f"{um(last[0], units):.3f}"))
            position += run["count"]
    return summary, rows


# ============================================================================
# Supply pins
# ============================================================================
def supply_pin_table(design):
    units = design["units"]
    rows = []
    for pin in design["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, box in pin["shapes"]:
            x0, y0 = pin["at"][0] + box[0], pin["at"][1] + box[1]
            x1, y1 = pin["at"][0] + box[2], pin["at"][1] + box[3]
            by_layer[layer].append((x0, y0, x1, y1))
        for layer in sorted(by_layer):
            boxes = by_layer[layer]
            upright = all((b[3] - b[1]) > (b[2] - b[0]) for b in boxes)
            centres = sorted(((b[0] + b[2]) / 2 if upright else (b[1] + b[3]) / 2) for b in boxes)
            widths = {(b[2] - b[0]) if upright else (b[3] - b[1]) for b in boxes}
            pitches = {round(b - a) for a, b in zip(centres, centres[1:])}
            span = (min(b[1] for b in boxes), max(b[3] for b in boxes)) if upright else \
                   (min(b[0] for b in boxes), max(b[2] for b in boxes))
            rows.append((pin["name"], layer, "vertical" if upright else "horizontal", str(len(boxes)),
                         "/".join(f"{um(w, units):.3f}" for w in sorted(widths)),
                         "/".join(f"{um(p, units):.3f}" for p in sorted(pitches)) or "",
                         f"{um(centres[0], units):.3f} to {um(centres[-1], units):.3f}",
                         f"{um(span[0], units):.3f} to {um(span[1], units):.3f}"))
    if not rows:
        sys.exit("integration_tables: the DEF has no supply pin")
    return rows


# ============================================================================
# Clock arrival and scan chains
# ============================================================================
def arrival_table(arrivals):
    rows = []
    for corner, path in arrivals:
        found = False
        with open(path) as report:
            for line in report:
                fields = line.split()
                if fields[:1] != ["clock"]:
                    continue
                values = dict(zip(fields[2::2], fields[3::2]))
                if values.get("registers", "0") == "0":
                    sys.exit(f"integration_tables: {path} gives no register of {fields[1]}")
                rows.append((fields[1], corner.upper(), values["registers"], values["min"],
                             values["early"], values["mean"], values["late"], values["max"]))
                found = True
        if not found:
            sys.exit(f"integration_tables: no clock line in {path}")
    return sorted(rows, key=lambda row: (row[0] != "clk", row[0], row[1] != "SS"))


def chain_table(path):
    rows = []
    with open(path) as chains:
        for line in chains:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            chain = fields[0]
            rows.append((chain, fields[1], fields[2], f"scan_in[{chain}]", f"scan_out[{chain}]"))
    if not rows:
        sys.exit(f"integration_tables: no chain in {path}")
    return rows


# Setup at SS and hold at FF, in the functional mode but for the scan ports,
# which only the shift mode times
PORT_NAMES = {
    ("in_*", "input"): "in_data, in_valid, in_last",
    ("in_*", "output"): "in_ready",
    ("out_*", "input"): "out_ready",
    ("out_*", "output"): "out_data, out_valid",
    ("reg_*", "input"): "reg_req, reg_we, reg_addr, reg_wdata",
    ("reg_*", "output"): "reg_rdata, reg_ack",
    ("scan_*", "input"): "scan_in",
    ("scan_*", "output"): "scan_out",
}


def slack_table(path):
    found = {}
    with open(path) as table:
        next(table, None)
        for line in table:
            fields = line.split()
            if len(fields) != 7:
                continue
            case, group, direction, check, project, handoff, _ = fields
            found[(case, group, direction, check)] = (project, handoff)
    rows = []
    for (group, direction), name in PORT_NAMES.items():
        mode = "shift" if group == "scan_*" else "func"
        setup = found.get((f"{mode}_ss", group, direction, "setup"))
        hold = found.get((f"{mode}_ff", group, direction, "hold"))
        if setup is None or hold is None:
            sys.exit(f"integration_tables: {path} lacks {mode} slack of {group} {direction}")
        rows.append((name, *setup, *hold))
    return rows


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
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--arrival", action="append", required=True, help="CORNER=REPORT")
    parser.add_argument("--port-slack", required=True, help="table of compare_port_slack.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = read_def(args.def_file)
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    width, height = um(x1 - x0, units), um(y1 - y0, units)
    summary, pin_rows = signal_pin_table(design)
    arrivals = [item.split("=", 1) for item in args.arrival]

    sections = [
        ".. Generated by scripts/integration_tables.py. Do not edit.",
        "",
        f"Outline: {width:.3f} x {height:.3f} um, aspect ratio {width / height:.3f}.",
        "",
        rst_table(("Edge", "Pins", "Layers", "Centres, um", "Pitch, um"), summary),
        "",
        rst_table(("Edge", "Pins in order", "Count", "Layer", "First, um", "Last, um"), pin_rows),
        "",
        rst_table(("Net", "Layer", "Direction", "Straps", "Width, um", "Pitch, um", "Centres, um",
                   "Extent, um"), supply_pin_table(design)),
        "",
        rst_table(("Clock", "Corner", "Registers", "Earliest, ps", "Early mean, ps", "Mean, ps",
                   "Late mean, ps", "Latest, ps"), arrival_table(arrivals)),
        "",
        rst_table(("Ports", "Setup, project, ps", "Setup, hand-off, ps", "Hold, project, ps",
                   "Hold, hand-off, ps"), slack_table(args.port_slack)),
        "",
        rst_table(("Chain", "Clock", "Length", "Input", "Output"), chain_table(args.chains)),
        "",
    ]
    with open(args.out, "w") as out:
        out.write("\n".join(sections))
    print(f"integration_tables: {len(design['pins'])} pins read, tables in {args.out}")


if __name__ == "__main__":
    main()
