#!/usr/bin/env python3
# ============================================================================
# drc_windows.py
# Which windows of the die the sampled DRC runs of one layout covered
# ============================================================================
"""Count the distinct DRC windows over several sign-off runs of one layout.

The sign-off command's DRC group checks a sample of the die's windows, each
streamed as a clip drc/windowN.gds in the run's report folder, and another
--seed draws another sample, which may repeat windows of an earlier one.
The die is taken as a grid of windows (25 columns by 16 rows for 400
windows on this block's 1.6:1 die). A clip holds every shape that touches
its window, so long straps and macro shapes reach beyond it, but nearly
every layer's bounding box covers the window itself: each clip is placed in
the grid cell whose centre lies inside the most bounding boxes of its
layers (the boundary layer, which spans the die, gives the die and no
vote). A clip whose best cell is not unique, or that has no shape, fails
the count (exit 1), as does a folder without clips: the count would
otherwise overstate coverage.

It prints, per folder, the clips, the distinct windows, the windows not seen
in an earlier folder and the running total, then a map of the grid (north
up; a digit gives how many folders covered the window, '.' none). With --csv
it writes every covered window's column, row, bounds and folders. With
--changes, the summary that scripts/eco_compare.py writes of an ECO, it
lists the windows that the ECO's changed shapes touch and which of them the
folders checked.

Run with the klayout Python module, for example $PYTHON_EXE.
"""

import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db

BOUNDARY_LAYER = 235


def clip_window(path, columns, rows):
    """Grid cell (column, row) of a clip, the die box and the vote margin.

    Returns None for a clip without a shape or with a tie for the best cell.
    """
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    boxes = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            die = box
        else:
            boxes.append(box)
    if die is None or not boxes:
        return None
    width = die.width() / columns
    height = die.height() / rows
    votes = {}
    for column in range(columns):
        for row in range(rows):
            centre = db.DPoint(die.left + (column + 0.5) * width,
                               die.bottom + (row + 0.5) * height)
            votes[(column, row)] = sum(1 for box in boxes if box.contains(centre))
    ranked = sorted(votes.values(), reverse=True)
    if ranked[0] == ranked[1]:
        return None
    best = max(votes, key=votes.get)
    return best, die, ranked[0] - ranked[1]


def clip_number(path):
    match = re.search(r"window(\d+)\.gds$", path)
    return int(match.group(1)) if match else -1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+", help="report folders of sign-off runs, in order")
    parser.add_argument("--columns", type=int, default=25, help="columns of the window grid")
    parser.add_argument("--rows", type=int, default=16, help="rows of the window grid")
    parser.add_argument("--csv", help="write every covered window and its folders here")
    parser.add_argument("--changes", help="an ECO's summary from scripts/eco_compare.py --json")
    args = parser.parse_args()

    windows = args.columns * args.rows
    covered = {}
    die = None
    margin = None
    failed = False
    print(f"{'Folder':40s} {'Clips':>5s} {'Windows':>7s} {'New':>4s} {'Total':>5s}")
    for folder in args.folders:
        name = os.path.basename(os.path.normpath(folder))
        clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")), key=clip_number)
        if not clips:
            print(f"drc_windows: no window clips under {folder}/drc", file=sys.stderr)
            failed = True
            continue
        cells = set()
        for clip in clips:
            placed = clip_window(clip, args.columns, args.rows)
            if placed is None:
                print(f"drc_windows: cannot place {clip}: no shape, or a tie for its window",
                      file=sys.stderr)
                failed = True
                continue
            cell, die, vote_margin = placed
            margin = vote_margin if margin is None else min(margin, vote_margin)
            cells.add(cell)
        new = [cell for cell in cells if cell not in covered]
        for cell in cells:
            covered.setdefault(cell, []).append(name)
        print(f"{name:40s} {len(clips):5d} {len(cells):7d} {len(new):4d} {len(covered):5d}")
    print(f"distinct windows: {len(covered)} of {windows}")
    if margin is not None:
        print(f"smallest vote margin of a clip: {margin} layers")
    for row in reversed(range(args.rows)):
        line = "".join(str(min(len(covered[(column, row)]), 9)) if (column, row) in covered
                       else "." for column in range(args.columns))
        print(f"  {row:2d} {line}")
    if args.changes:
        if die is None:
            print("drc_windows: no clip gives the die, so the changed shapes cannot be placed",
                  file=sys.stderr)
            return 1
        shapes = json.load(open(args.changes)).get("changed_shapes_um")
        if not shapes:
            print(f"drc_windows: {args.changes} lists no changed shapes", file=sys.stderr)
            return 1
        width = die.width() / args.columns
        height = die.height() / args.rows
        touched = {}
        for layer, left, bottom, right, top in shapes:
            first_column = max(0, int((left - die.left) // width))
            last_column = min(args.columns - 1, int((right - die.left) // width))
            first_row = max(0, int((bottom - die.bottom) // height))
            last_row = min(args.rows - 1, int((top - die.bottom) // height))
            for column in range(first_column, last_column + 1):
                for row in range(first_row, last_row + 1):
                    touched[(column, row)] = touched.get((column, row), 0) + 1
        checked = [cell for cell in touched if cell in covered]
        print(f"changed shapes: {len(shapes)}, in {len(touched)} windows, "
              f"{len(checked)} of them checked")
        for column, row in sorted(touched, key=lambda cell: (cell[1], cell[0])):
            print(f"  window column {column} row {row}: {touched[(column, row)]} changed shapes, "
                  + ("checked by " + " ".join(covered[(column, row)]) if (column, row) in covered
                     else "not checked"))
    if args.csv and die is not None:
        width = die.width() / args.columns
        height = die.height() / args.rows
        with open(args.csv, "w") as out:
            out.write("# Generated by scripts/drc_windows.py from the DRC window clips of: "
                      + " ".join(os.path.basename(os.path.normpath(f)) for f in args.folders)
                      + ". Do not edit.\n")
            out.write("column,row,left_um,bottom_um,right_um,top_um,folders\n")
            for column, row in sorted(covered, key=lambda cell: (cell[1], cell[0])):
                left = die.left + column * width
                bottom = die.bottom + row * height
                out.write(f"{column},{row},{left:.2f},{bottom:.2f},{left + width:.2f},"
                          f"{bottom + height:.2f}," + " ".join(covered[(column, row)]) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
