#!/usr/bin/env python3
"""Hold every port of a placed or routed DEF to one cell beside its pin."""

import argparse
import fnmatch
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from lefdef import (SUPPLY_USES, LayoutError, component_box, pin_location, read_def, read_library, rst_table,
                    rst_title)

DRIVERS = ("BUF*", "DFF*", "SDF*")


def port_rows(design, library, limit, unread, untreed):
    units = design.units
    rows = []
    failures = 0
    for name in sorted(design.pins):
        pin = design.pins[name]
        if pin["use"] in SUPPLY_USES:
            continue
        location = pin_location(pin)
        if location is None:
            raise LayoutError(f"pin {name} is not placed")
        net = design.nets.get(pin["net"])
        if net is None:
            raise LayoutError(f"pin {name} has no net {pin['net']}")
        cells = sorted({instance for instance, _ in net["connections"] if instance != "PIN"})
        if not cells:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in unread):
                continue
            rows.append((name, pin["direction"], "none", "", "FAIL no cell"))
            failures += 1
            continue
        if name in untreed:
            rows.append((name, pin["direction"], f"{len(cells)} cells", "", "clock, no tree yet"))
            continue
        masters = [design.components[cell]["master"] for cell in cells]
        distances = []
        for cell in cells:
            box = component_box(design, library, cell)
            if box is None:
                raise LayoutError(f"cell {cell} on pin {name} is not placed")
            dx = max(box[0] - location[0], 0, location[0] - box[2])
            dy = max(box[1] - location[1], 0, location[1] - box[3])
            distances.append((dx + dy) / units)
        verdict = "PASS"
        if len(cells) != 1:
            verdict = f"FAIL {len(cells)} cells"
        elif distances[0] > limit:
            verdict = "FAIL far"
        elif pin["direction"] == "OUTPUT" and not any(fnmatch.fnmatchcase(masters[0], pattern) for pattern in DRIVERS):
            verdict = "FAIL driver"
        failures += verdict != "PASS"
        rows.append((name, pin["direction"], masters[0] if len(cells) == 1 else f"{len(cells)} cells",
                     f"{max(distances):.2f}", verdict))
    return rows, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest distance in um from a pin to its cell")
    parser.add_argument("--unread", nargs="*", default=[], help="inputs that no cell reads")
    parser.add_argument("--untreed", nargs="*", default=[], help="clock ports of a layout before its clock tree")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        library = read_library(args.lef)
        design = read_def(args.def_file)
        rows, failures = port_rows(design, library, args.limit, args.unread, args.untreed)
    except LayoutError as error:
        print(f"FAIL port cells: not measured ({error})")
        return 1
    farthest = max(rows, key=lambda row: float(row[3] or 0))
    verdict = "PASS" if failures == 0 else "FAIL"
    lines = rst_title("Port cells", "=")
    lines.append(f"Measured on ``{args.def_file}``. The result is **{verdict}**: {len(rows)} ports, {failures} "
                 f"failing. Each port must connect to one cell within {args.limit:g} um of its pin, and an output "
                 f"must be driven by a buffer or a register. The farthest is {farthest[0]} at {farthest[3]} um.")
    lines.append("")
    shown = [row for row in rows if row[4].startswith("FAIL")] or sorted(rows, key=lambda row: -float(row[3] or 0))[:10]
    shown += [row for row in rows if row[4] == "clock, no tree yet"]
    lines.append("Failing ports:" if failures else "The ten farthest ports, and clock ports without a tree:")
    lines.append("")
    lines += rst_table(("port", "direction", "cell", "distance um", "result"), shown)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{verdict} port cells: {len(rows)} ports, {failures} failing, farthest {farthest[3]} um ({args.out})")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
