#!/usr/bin/env python3
"""Tally which DRC windows the sign-off runs' draws reached, from the window GDS files they keep."""
import argparse
import glob
import re
import sys

import klayout.db as db


def window_cell(path, columns, rows, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    region = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == 1:
            region += db.Region(top.begin_shapes_rec(index))
    if region.is_empty():
        raise SystemExit(f"drc windows: {path} has no shape on layer 1, so its place is unknown")
    box = region.bbox()
    x = (box.left + box.right) / 2 * layout.dbu
    y = (box.bottom + box.top) / 2 * layout.dbu
    return min(int(x // (width / columns)), columns - 1), min(int(y // (height / rows)), rows - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    columns, rows = args.grid
    width, height = args.die

    reached = {}
    lines = []
    for folder in args.runs:
        paths = glob.glob(f"{folder}/window*.gds")
        if not paths:
            raise SystemExit(f"drc windows: no window GDS in {folder}")
        cells = [window_cell(path, columns, rows, width, height) for path in paths]
        # two windows of one draw in one cell means the grid is not the deck's
        if len(set(cells)) != len(cells):
            raise SystemExit(f"drc windows: {folder} puts two windows in one cell of a {columns} x {rows} grid")
        for cell in cells:
            reached.setdefault(cell, []).append(folder)
        lines.append(f"{folder}: {len(cells)} windows")

    total = columns * rows
    missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in reached]
    with open(args.out, "w") as report:
        report.write(f"grid {columns} x {rows} over {width} x {height} um, {total} windows\n")
        report.write("\n".join(lines) + "\n")
        report.write(f"reached by at least one draw: {len(reached)} of {total}\n")
        report.write(f"not checked: {len(missing)}\n")
        for column, row in missing:
            x0, y0 = column * width / columns, row * height / rows
            report.write(f"  column {column} row {row}: x {x0:.2f} to {x0 + width / columns:.2f} um, "
                         f"y {y0:.2f} to {y0 + height / rows:.2f} um\n")
    print(open(args.out).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
