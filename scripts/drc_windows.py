#!/usr/bin/env python3
"""Tally which DRC windows the sign-off runs' draws reached, from the window GDS files they keep."""
import argparse
import glob
import re
import sys

import klayout.db as db


# M2 to M7 and their vias, as the kit's layer map numbers them
WIRE_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70}


class PlaceError(Exception):
    pass


def window_place(path, columns, rows, width, height, slack=1.0):
    """The grid cell of a window, from its wires (M2 to M7 and their vias). The deck keeps every
    wire that meets the window whole, so the window spans at least from the wires' leftmost right
    end to their rightmost left end, and likewise in y. The middle of layer 1 (layer_one_cell)
    puts a window that a macro mostly covers in the next cell, because layer 1 is then drawn on
    one side of it only."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    left = bottom = float("inf")
    right = upper = float("-inf")
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in WIRE_LAYERS:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            shapes.next()
            left, right = min(left, box.right), max(right, box.left)
            bottom, upper = min(bottom, box.top), max(upper, box.bottom)
    if left == float("inf"):
        raise PlaceError(f"{path} has no wire, so its place is unknown")
    step_x, step_y = width / columns, height / rows
    left, right, bottom, upper = (value * layout.dbu for value in (left, right, bottom, upper))
    found_columns = [column for column in range(columns)
                     if column * step_x - slack <= left and right <= (column + 1) * step_x + slack]
    found_rows = [row for row in range(rows) if row * step_y - slack <= bottom and upper <= (row + 1) * step_y + slack]
    if len(found_columns) != 1 or len(found_rows) != 1:
        raise PlaceError(f"{path}: wires from x {left:.3f} to {right:.3f} and y {bottom:.3f} to {upper:.3f} um "
                         f"fit no single window of the grid")
    return found_columns[0], found_rows[0]


def layer_one_cell(path, columns, rows, width, height):
    """The grid cell under the middle of the window's layer 1 shapes, or None if it has none.
    Kept only to name the windows that this older placement put elsewhere."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    region = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == 1:
            region += db.Region(top.begin_shapes_rec(index))
    if region.is_empty():
        return None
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
    moved = []
    for folder in args.runs:
        paths = glob.glob(f"{folder}/window*.gds")
        if not paths:
            raise SystemExit(f"drc windows: no window GDS in {folder}")
        try:
            cells = [window_place(path, columns, rows, width, height) for path in sorted(paths)]
        except PlaceError as error:
            raise SystemExit(f"drc windows: {error}")
        for path, cell in zip(sorted(paths), cells):
            other = layer_one_cell(path, columns, rows, width, height)
            if other != cell:
                moved.append(f"{path}: at {cell[0]},{cell[1]} by its wires, "
                             f"{'no layer 1' if other is None else f'{other[0]},{other[1]} by layer 1'}")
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
        report.write("windows placed by their wires (M2 to M7); "
                     f"{len(moved)} would be elsewhere by the middle of layer 1\n")
        for line in moved:
            report.write(f"  {line}\n")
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
