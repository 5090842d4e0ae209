#!/usr/bin/env python3
"""Count the threshold-voltage flavours of the standard cells in a DEF."""

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from lefdef import LayoutError, def_units, is_physical, read_def, read_library, rst_table, rst_title

FLAVOURS = (("SLVT", "_SL"), ("LVT", "_L"), ("RVT", "_R"))


def flavour(master):
    for name, suffix in FLAVOURS:
        if master.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share, percent of instances")
    parser.add_argument("--out", help="reStructuredText report")
    args = parser.parse_args()

    counts = Counter()
    unknown = Counter()
    physical = macros = 0
    try:
        library = read_library(args.lef, def_units(args.def_file))
        design = read_def(args.def_file)
        if "COMPONENTS" not in design.sections:
            raise LayoutError(f"{args.def_file}: no COMPONENTS section")
        for name, component in design.components.items():
            master = library.master(component["master"], name)
            if master["class"] in ("BLOCK", "PAD", "COVER", "RING"):
                macros += 1
            elif is_physical(master):
                physical += 1
            elif flavour(master["name"]) is None:
                unknown[master["name"]] += 1
            else:
                counts[flavour(master["name"])] += 1
    except (LayoutError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL vt share: not measured ({type(error).__name__}: {error})")
        return 1

    total = sum(counts.values()) + sum(unknown.values())
    share = 100 * counts["SLVT"] / total if total else 0.0
    problems = []
    if total == 0:
        problems.append("no standard-cell instance in the DEF")
    if unknown:
        problems.append(f"{sum(unknown.values())} instances of masters without a VT suffix: "
                        + ", ".join(sorted(unknown)[:6]))
    if share > args.limit:
        problems.append(f"SLVT share {share:.2f}% is over {args.limit:g}%")
    passed = not problems

    rows = [[name, str(counts[name]), f"{100 * counts[name] / total:.2f}" if total else "-"] for name, _ in FLAVOURS]
    figure = (f"{counts['SLVT']} SLVT of {total} standard-cell instances, {share:.2f}% (at most {args.limit:g}%), "
              f"LVT {counts['LVT']}, RVT {counts['RVT']}")
    print(f"{'PASS' if passed else 'FAIL'} vt share: {figure}")
    for problem in problems:
        print(f"    {problem}")
    print(f"    not counted: {physical} taps, fillers and decaps, {macros} macros")

    if args.out:
        lines = rst_title("Threshold-voltage share", "=")
        lines.append(f"Measured on ``{args.def_file}``. The result is **{'PASS' if passed else 'FAIL'}**: {figure}.")
        lines.append("")
        lines.append(f"Taps, fillers and decaps ({physical}) and macros ({macros}) are not counted. The flavour is "
                     f"read from the suffix of the master name (_SL, _L, _R).")
        lines.append("")
        lines += rst_table(["flavour", "instances", "percent"], rows)
        for problem in problems:
            lines.append(f"* {problem}")
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(lines) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
