#!/usr/bin/env python3
"""Size the die of cqm from the synthesized netlist and the LEF views."""

import argparse
import math
import re
import sys
from pathlib import Path

SUPPLY_USES = {"POWER", "GROUND"}
PADDED_PIN_COUNT = 5


def read_lef(path, masters, sites):
    macro = None
    site = None
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SITE" and macro is None:
            site = words[1]
        elif keyword == "MACRO":
            macro = {"name": words[1], "size": None, "class": "CORE", "pins": {}}
            masters[words[1]] = macro
        elif keyword == "CLASS" and macro is not None and pin is None:
            macro["class"] = words[1]
        elif keyword == "SIZE" and macro is not None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "SIZE" and site is not None:
            sites[site] = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and macro is not None:
            pin = words[1]
            macro["pins"][pin] = "SIGNAL"
        elif keyword == "USE" and pin is not None:
            macro["pins"][pin] = words[1]
        elif keyword == "END" and len(words) > 1:
            if pin is not None and words[1] == pin:
                pin = None
            elif macro is not None and words[1] == macro["name"]:
                macro = None
            elif site is not None and words[1] == site:
                site = None


def read_instances(netlist, masters):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) in masters:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def signal_pins(master):
    return sum(1 for use in master["pins"].values() if use not in SUPPLY_USES)


def is_scan_flop(master):
    return {"SE", "SI"} <= set(master["pins"])


def is_flop(master):
    return is_scan_flop(master) or (master["name"].startswith("DFF") and "CLK" in master["pins"])


def scan_twin(name, masters):
    # a plain flop is swapped for its scan flop after the floorplan, so it is sized as that one
    match = re.match(r"DFF([HL])QN?(x\d+)(_.*)$", name)
    if match:
        twin = f"SDF{match.group(1)}{match.group(2)}{match.group(3)}"
        if twin in masters:
            return masters[twin]
    return masters[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=1.6, help="die width over die height")
    parser.add_argument("--margin", type=float, default=2.16, help="die to core, um")
    parser.add_argument("--command", default="make outline")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    masters = {}
    sites = {}
    for lef in args.lef:
        read_lef(lef, masters, sites)
    if args.site not in sites:
        sys.exit(f"outline: site {args.site} is in no LEF given")
    site_width, row_height = sites[args.site]

    counts = read_instances(args.netlist, masters)
    if not counts:
        sys.exit(f"outline: no instance of a LEF master in {args.netlist}")

    cell_area = 0.0
    padding_area = 0.0
    macro_area = 0.0
    cells = flops = padded = macros = 0
    for name, count in sorted(counts.items()):
        master = masters[name]
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macros += count
            macro_area += count * width * height
            continue
        cells += count
        if is_flop(master):
            flops += count
            width, height = scan_twin(name, masters)["size"]
        cell_area += count * width * height
        if is_flop(master) or signal_pins(master) >= PADDED_PIN_COUNT:
            padded += count
            padding_area += count * 2 * site_width * height

    # The die is held at the aspect and the core keeps the margin inside it. The die height
    # steps by rows until the width that the aspect gives falls on a site and the core
    # reaches the utilization.
    needed = cell_area + padding_area + macro_area
    margin = args.margin
    rows = math.ceil(round((2 * margin) / row_height, 6)) + 1
    while True:
        die_height = rows * row_height
        die_width = die_height * args.aspect
        sites = die_width / site_width
        core_width = die_width - 2 * margin
        core_height = die_height - 2 * margin
        if abs(sites - round(sites)) < 1e-6 and needed / (core_width * core_height) <= args.utilization:
            break
        rows += 1
    utilization = needed / (core_width * core_height)

    lines = [
        f"# generated by '{args.command}' from {args.netlist}; do not edit",
        f"# {cells} cells ({flops} flops at scan size, {padded} padded), "
        f"{macros} macros",
        f"# cells {cell_area:.1f} um2, padding {padding_area:.1f} um2, macros {macro_area:.1f} um2, "
        f"utilization {utilization:.3f}",
        f"# die {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.4f}",
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}",
        f"export CORE_AREA = {margin:.3f} {margin:.3f} {margin + core_width:.3f} {margin + core_height:.3f}",
        "",
    ]
    Path(args.output).write_text("\n".join(lines))
    print("\n".join(lines[1:6]))


if __name__ == "__main__":
    main()
