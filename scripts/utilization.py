#!/usr/bin/env python3
"""Utilization of a cqm DEF with the padding counted."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from lefdef import (LayoutError, core_box, def_units, is_filler, is_padded, read_def, read_library, rst_table,
                    rst_title)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, default=52.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="percentage points either side")
    parser.add_argument("--pad-pins", type=int, default=5)
    parser.add_argument("--pad-sites", type=int, default=1)
    parser.add_argument("--out", help="reStructuredText report")
    parser.add_argument("--inform", action="store_true",
                        help="report a later stage against the band without judging it")
    parser.add_argument("--known-miss", metavar="REASON",
                        help="a layout outside the band: the miss is listed with this reason and does not fail")
    args = parser.parse_args()

    try:
        library = read_library(args.lef, def_units(args.def_file))
        design = read_def(args.def_file)
        if "COMPONENTS" not in design.sections or not design.components:
            raise LayoutError(f"{args.def_file}: no COMPONENTS")
        core = core_box(design, library)
        site = library.sites[design.rows[0]["site"]]
        areas = {"cells": 0, "padding": 0, "taps": 0, "macros": 0}
        counts = {"cells": 0, "padding": 0, "taps": 0, "macros": 0}
        for name, component in design.components.items():
            master = library.master(component["master"], name)
            width, height = master["size"]
            if is_filler(master):
                continue
            if master["class"] == "BLOCK":
                group = "macros"
            elif master["class"] == "ENDCAP" or master["subclass"] == "WELLTAP":
                group = "taps"
            else:
                group = "cells"
            areas[group] += width * height
            counts[group] += 1
            if is_padded(master, args.pad_pins):
                areas["padding"] += 2 * args.pad_sites * site[0] * height
                counts["padding"] += 1
    except (LayoutError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL utilization: not measured ({type(error).__name__}: {error})")
        return 1

    scale = library.scale ** 2
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(areas.values())
    utilization = 100 * used / core_area
    passed = abs(utilization - args.target) <= args.tolerance + 1e-9
    listed = not passed and not args.inform and bool(args.known_miss)
    verdict = "INFO" if args.inform else ("PASS" if passed else ("LISTED MISS" if listed else "FAIL"))
    figure = (f"{utilization:.2f}% of a {core_area / scale:.1f} um2 core, target {args.target:g}% "
              f"+/- {args.tolerance:g} points")
    rows = [["standard cells", counts["cells"], f"{areas['cells'] / scale:.1f}"],
            ["padding, one site each side", counts["padding"], f"{areas['padding'] / scale:.1f}"],
            ["taps and end caps", counts["taps"], f"{areas['taps'] / scale:.1f}"],
            ["macros", counts["macros"], f"{areas['macros'] / scale:.1f}"],
            ["total", "", f"{used / scale:.1f}"],
            ["core", "", f"{core_area / scale:.1f}"]]
    print(f"{verdict} utilization: {figure}" + (f" ({args.known_miss})" if listed else ""))
    for row in rows:
        print(f"    {row[0]}: {row[1]} {row[2]} um2".replace(":  ", ": "))

    if args.out:
        lines = rst_title("Utilization", "=")
        if args.inform:
            lines.append(f"Measured on ``{args.def_file}`` for information, not judged: {figure}.")
        else:
            lines.append(f"Measured on ``{args.def_file}``. The result is **{verdict}**: {figure}.")
            if listed:
                lines.append("")
                lines.append(f"The miss is listed and does not fail the check: {args.known_miss}.")
        lines.append("")
        lines.append("The core is the box of the placement rows. Fillers and decaps are not counted, and padding "
                     "is counted on every scan flop and every core cell with "
                     f"{args.pad_pins} or more signal pins.")
        lines.append("")
        lines += rst_table(["part", "instances", "area um2"], [[str(cell) for cell in row] for row in rows])
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(lines) + "\n")
    return 0 if passed or args.inform or listed else 1


if __name__ == "__main__":
    sys.exit(main())
