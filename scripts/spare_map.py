#!/usr/bin/env python3
# ============================================================================
# spare_map.py
# Text map of the spare clusters in a DEF
# ============================================================================
# Usage: spare_map.py DEF LEF...

import math
import re
import sys
from collections import defaultdict

# Lattice of the fabric (design specification, section 8.5), and the
# south strip under the west columns where every point is taken
core_x, core_y, step = 2.16, 2.16, 8.1
strip_east, strip_top = 42.08, 33.36

deff = sys.argv[1]
lef_widths = {}
for lef in sys.argv[2:]:
    name = None
    for line in open(lef):
        m = re.match(r'\s*MACRO\s+(\S+)', line)
        if m: name = m.group(1)
        m = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
        if m and name: lef_widths[name] = (float(m.group(1)), float(m.group(2)))
text = open(deff).read()
units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
comps = re.search(r'COMPONENTS \d+ ;(.*?)END COMPONENTS', text, re.S).group(1)
clusters = defaultdict(dict)
for m in re.finditer(r'-\s+(spare_(\d+)_(\d+)_(\w+))\s+(\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', comps):
    name, k, j, t, master, x, y = m.groups()
    w, h = lef_widths[master]
    clusters[(int(k), int(j))][t] = (float(x)/units, float(y)/units, w, h, master)
cols, rows = int(238.032 // step), int(147.15 // step)
lines = []
lines.append(f"Spare clusters of {deff}, one character per point of the 8.1 um lattice")
lines.append("(column k at x = 2.16 + (k + 0.5) * 8.1 um, row j likewise; north at the top).")
lines.append("  C  cluster with a clk and a cfg_clk flop (register-port corner)")
lines.append("  o  cluster")
lines.append("  -  grid point with no cluster: over a macro, its keep-out or a channel, or\n     moved to within half a pitch of another cluster")
lines.append("     blank: no grid point (the grid takes even k and j outside the dense strip)")
lines.append("")
header = "      " + "".join(str(k // 10) for k in range(cols))
lines.append(header)
lines.append("      " + "".join(str(k % 10) for k in range(cols)))
for j in reversed(range(rows)):
    row = []
    for k in range(cols):
        x = core_x + (k + 0.5) * step
        y = core_y + (j + 0.5) * step
        dense = x < strip_east and y < strip_top
        grid = dense or (k % 2 == 0 and j % 2 == 0)
        if (k, j) in clusters:
            row.append("C" if "dff_cfg" in clusters[(k, j)] else "o")
        elif grid:
            row.append("-")
        else:
            row.append(" ")
    lines.append(f"j={j:02d}  " + "".join(row) + f"   y {y:6.2f}")
spans, offsets = [], []
for (k, j), cells in clusters.items():
    x0 = min(c[0] for c in cells.values()); x1 = max(c[0] + c[2] for c in cells.values())
    y0 = min(c[1] for c in cells.values()); y1 = max(c[1] + c[3] for c in cells.values())
    spans.append((x1 - x0, y1 - y0, k, j))
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    offsets.append((math.hypot(cx - (core_x + (k + 0.5) * step), cy - (core_y + (j + 0.5) * step)), k, j))
spans.sort(reverse=True)
offsets.sort(reverse=True)
area = sum(c[2] * c[3] for cells in clusters.values() for c in cells.values())
lines.append("")
lines.append(f"{len(clusters)} clusters, {sum(len(c) for c in clusters.values())} cells, {area:.1f} um2")
wide = sorted(s[0] for s in spans); tall = sorted(s[1] for s in spans)
lines.append(f"cluster extent after routing: width median {wide[len(wide)//2]:.2f} um, largest {wide[-1]:.2f} um; "
             f"height median {tall[len(tall)//2]:.2f} um, largest {tall[-1]:.2f} um")
lines.append("largest clusters: " + ", ".join(f"spare_{k:02d}_{j:02d} {w:.2f} x {h:.2f} um" for w, h, k, j in sorted(spans, key=lambda s: -s[0]*s[1])[:3]))
lines.append(f"cluster centre from its lattice point: median {offsets[len(offsets)//2][0]:.2f} um, largest {offsets[0][0]:.2f} um "
             f"(spare_{offsets[0][1]:02d}_{offsets[0][2]:02d}, a point moved off a keep-out)")
print("\n".join(lines))
