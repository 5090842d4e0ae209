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
    parser.add_argument("--changes", help="cells and wire shapes of an ECO, as the revision 2 stage lists them")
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
        if args.changes:
            status = changed_windows(args.changes, reached, columns, rows, width, height, report)
    print(open(args.out).read(), end="")
    return status if args.changes else 0


def changed_windows(path, reached, columns, rows, width, height, report):
    """Each window that holds an added cell or a shape of a rerouted wire, with the draws that
    reached it. Returns 1 if one of them was never reached."""
    step_x, step_y = width / columns, height / rows
    holds = {}
    with open(path) as changes:
        header = changes.readline().split()
        if header[:2] != ["kind", "name"]:
            raise SystemExit(f"drc windows: {path} is not a list of changes")
        for line in changes:
            kind, name, x1, y1, x2, y2 = line.split()
            if kind == "net":
                continue
            if kind not in ("cell", "shape"):
                raise SystemExit(f"drc windows: unparsed line in {path}: {line.strip()}")
            x1, y1, x2, y2 = map(float, (x1, y1, x2, y2))
            for column in range(max(0, int(x1 // step_x)), min(columns - 1, int(x2 // step_x)) + 1):
                for row in range(max(0, int(y1 // step_y)), min(rows - 1, int(y2 // step_y)) + 1):
                    holds.setdefault((column, row), set()).add(("cell " if kind == "cell" else "net ") + name)
    unreached = [cell for cell in holds if cell not in reached]
    report.write(f"windows that hold an added cell or a rerouted wire: {len(holds)}, "
                 f"reached: {len(holds) - len(unreached)}, not reached: {len(unreached)}\n")
    for column, row in sorted(holds, key=lambda cell: (cell[1], cell[0])):
        items = holds[(column, row)]
        cells = sum(1 for item in items if item.startswith("cell "))
        draws = ", ".join(folder.rstrip("/").split("/")[-2] for folder in reached.get((column, row), [])) or "none"
        report.write(f"  column {column} row {row}: {cells} cells, {len(items) - cells} nets; draws: {draws}\n")
    return 1 if unreached else 0


if __name__ == "__main__":
    sys.exit(main())
