#!/usr/bin/env python3
"""Write the pin placement of cqm from its pin plan."""

import argparse
import re
import sys
from pathlib import Path

# edge, layer, span and ports in order (west to east, or north to south on the west edge)
PLAN = [
    ("north", "M5", "full", [
        "elig_queue",
        "grant_valid", "grant_ready", "grant_data",
        "release_valid", "release_ready", "release_data",
        "elig_port",
    ]),
    ("south", "M5", "middle", [
        "cpl_valid", "cpl_ready", "cpl_port",
        "credit_valid", "credit_ready", "credit_pool", "credit_count",
    ]),
    ("west", "M4", "above_macros", [
        "s_axi_awvalid", "s_axi_awready", "s_axi_awaddr", "s_axi_awprot",
        "s_axi_wvalid", "s_axi_wready", "s_axi_wdata", "s_axi_wstrb",
        "s_axi_bvalid", "s_axi_bready", "s_axi_bresp",
        "s_axi_arvalid", "s_axi_arready", "s_axi_araddr", "s_axi_arprot",
        "s_axi_rvalid", "s_axi_rready", "s_axi_rdata", "s_axi_rresp",
        "", "core_clk", "",
        "core_rst_n", "cfg_rst_n", "cfg_phase",
        "scan_en", "scan_in", "scan_out",
    ]),
]

# the south pins face the completion logic between the two macro groups
MIDDLE_SPAN = 24.0
CORNER_KEEPOUT = 2.0
MACRO_CLEARANCE = 2.0


def read_ports(netlist, top):
    text = Path(netlist).read_text()
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"pins: module {top} is not in {netlist}")
    ports = {}
    declaration = re.compile(
        r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([\\\w\s,]+?)\s*[;)]")
    for direction, msb, lsb, names in declaration.findall(match.group(1)):
        for name in names.replace(",", " ").split():
            if name in ("input", "output", "inout"):
                continue
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports[name] = [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports[name] = [name]
    return ports


def read_tech(path):
    layers = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) > 1:
            layer = words[1]
        elif words[0] == "PITCH" and layer:
            layers[layer] = float(words[1])
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
    return layers


def read_outline(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(DIE_AREA|CORE_AREA)\s*=\s*(.+)", line)
        if match:
            values[match.group(1)] = [float(word) for word in match.group(2).split()]
    return values["DIE_AREA"], values["CORE_AREA"]


def macro_height(path):
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["SIZE"]:
            return float(words[3])
    sys.exit(f"pins: no SIZE in {path}")


def reserved_bands(pitch, period_tracks, band_tracks, extent):
    period = pitch * period_tracks
    width = pitch * band_tracks
    bands = []
    low = (period - width) / 2
    while low + width <= extent + 1e-9:
        bands.append((low, low + width))
        low += period
    return bands


def spread(count, low, high, blocked):
    # equal shares of the usable length, so the order holds across every band
    pieces = []
    start = low
    for band_low, band_high in sorted(blocked):
        if band_high <= start or band_low >= high:
            continue
        if band_low > start:
            pieces.append((start, band_low))
        start = max(start, band_high)
    if start < high:
        pieces.append((start, high))
    usable = sum(end - begin for begin, end in pieces)
    positions = []
    for index in range(count):
        target = (index + 0.5) * usable / count
        for begin, end in pieces:
            if target <= end - begin:
                positions.append(begin + target)
                break
            target -= end - begin
    return positions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="cqm")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--period-tracks", type=int, required=True)
    parser.add_argument("--reserved-tracks", type=int, required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    pitches = read_tech(args.tech_lef)
    die, core = read_outline(args.outline)
    die_width, die_height = die[2], die[3]

    planned = {name for _, _, _, names in PLAN for name in names if name}
    missing = sorted(set(ports) - planned)
    unknown = sorted(planned - set(ports))
    if missing or unknown:
        sys.exit(f"pins: ports outside the plan {missing}, planned ports not in the netlist {unknown}")

    # M7 bands close stretches of the north and south edges, M6 bands of the west edge
    vertical_bands = reserved_bands(pitches["M7"], args.period_tracks, args.reserved_tracks, die_width)
    horizontal_bands = reserved_bands(pitches["M6"], args.period_tracks, args.reserved_tracks, die_height)

    lines = []
    for edge, layer, span, names in PLAN:
        bits = []
        for name in names:
            bits.extend(ports[name] if name else [None])
        keepout = pitches[layer]
        if edge == "west":
            low = core[1] + macro_height(args.macro_lef) + MACRO_CLEARANCE
            high = die_height - CORNER_KEEPOUT
            blocked = [(band_low - keepout, band_high + keepout) for band_low, band_high in horizontal_bands]
            # listed north to south
            positions = list(reversed(spread(len(bits), low, high, blocked)))
        else:
            if span == "middle":
                low = die_width / 2 - MIDDLE_SPAN / 2
                high = die_width / 2 + MIDDLE_SPAN / 2
            else:
                low = CORNER_KEEPOUT
                high = die_width - CORNER_KEEPOUT
            blocked = [(band_low - keepout, band_high + keepout) for band_low, band_high in vertical_bands]
            positions = spread(len(bits), low, high, blocked)
        if len(positions) != len(bits):
            sys.exit(f"pins: no room for {len(bits)} pins on the {edge} edge")
        lines.append(f"# {edge} edge, {len([bit for bit in bits if bit])} pins on {layer}")
        for bit, position in zip(bits, positions):
            if bit is None:
                continue
            if edge == "west":
                location = f"0 {position:.3f}"
            elif edge == "north":
                location = f"{position:.3f} {die_height:.3f}"
            else:
                location = f"{position:.3f} 0"
            lines.append(f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{location}}} -force_to_die_boundary")
        lines.append("")

    Path(args.output).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
