#!/usr/bin/env python3
"""Measure the layout acceptance items of cqm on the routed DEF."""

import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from lefdef import (LayoutError, SUPPLY_USES, component_box, def_units, distance_to_rect, instance_pin_shapes, io_pin_shapes,
                    is_filler, is_padded, is_scan_flop, matches, overlaps, read_def, read_library, rect_distance,
                    routing_elements, rst_table, rst_title)

EXAMPLES = 8

# the reserved share of each layer's tracks over the die, in percent
RESERVED_SHARE = 25.0

# how a trunk shape off the trunk layers is read as pin access
ACCESS_READINGS = {
    "point-by-point": "every point of them lies within {distance} um of some pin of the same net, which lets "
                      "a short strap between two pins count",
    "single-pin": "they lie wholly within {distance} um of one single pin of the same net, as the vias and "
                  "landing pads over a pin do, and a strap between two pins fails even where every point "
                  "of it is near one of them",
}


def within_pins(rect, pins, reach, step=5):
    """Whether every point of a wire lies within reach of some pin of its net, where no single pin
    is near all of it, as a short strap between two pins of neighbouring cells. Points are taken
    every step along the wire's length, across its width at both edges."""
    horizontal = rect[2] - rect[0] >= rect[3] - rect[1]
    low, high = (rect[0], rect[2]) if horizontal else (rect[1], rect[3])
    edges = (rect[1], rect[3]) if horizontal else (rect[0], rect[2])
    along = list(range(low, high, step)) + [high]
    for position in along:
        for edge in edges:
            x, y = (position, edge) if horizontal else (edge, position)
            if min(distance_to_rect(x, y, pin[1:]) for pin in pins) > reach:
                return False
    return True

def microns(value, scale):
    return f"{value / scale:.3f}"


def where(rect, scale):
    return f"({microns(rect[0], scale)}, {microns(rect[1], scale)}) to ({microns(rect[2], scale)}, {microns(rect[3], scale)})"


class Section:
    def __init__(self, title):
        self.title = title
        self.passed = True
        self.figure = ""
        self.rows = []
        self.header = None
        self.notes = []
        self.problems = []
        self.misses = []

    def fail(self, text):
        self.passed = False
        self.problems.append(text)


# reserved stripes

def stripes_of(design, layer_name, horizontal):
    bands = defaultdict(list)
    for blockage in design.blockages:
        if blockage["layer"] != layer_name:
            continue
        x1, y1, x2, y2 = blockage["rect"]
        band, extent = ((y1, y2), (x1, x2)) if horizontal else ((x1, x2), (y1, y2))
        bands[band].append(extent)
    return bands


def track_lines(design, layer_name, axis):
    lines = []
    for layer, track_axis, start, count, step in design.tracks:
        if layer == layer_name and track_axis == axis:
            lines.extend(start + index * step for index in range(count))
    return sorted(set(lines))


def cross_check(design, library, layer_name, period_tracks, reserved_tracks, known_miss, section):
    layer = library.layers.get(layer_name)
    if layer is None or layer["direction"] not in ("HORIZONTAL", "VERTICAL") or not layer["pitch"]:
        section.fail(f"{layer_name}: layer, direction or pitch missing from the LEF")
        return []
    horizontal = layer["direction"] == "HORIZONTAL"
    scale = design.units
    pitch = layer["pitch"]
    period = period_tracks * pitch
    width = reserved_tracks * pitch
    die = design.die
    across_low, across_high = (die[1], die[3]) if horizontal else (die[0], die[2])
    along_low, along_high = (die[0], die[2]) if horizontal else (die[1], die[3])

    bands = stripes_of(design, layer_name, horizontal)
    if not bands:
        section.fail(f"{layer_name}: no routing blockage, so no reserved stripe")
        return []
    stripes = sorted(bands)
    problems = []
    for band in stripes:
        reach = along_low
        for low, high in sorted(bands[band]):
            if low > reach:
                problems.append(f"stripe at {microns(band[0], scale)} um is open from {microns(reach, scale)} um")
            reach = max(reach, high)
        if reach < along_high:
            problems.append(f"stripe at {microns(band[0], scale)} um stops at {microns(reach, scale)} um")

    # tracks whose wires would touch each stripe
    axis = "Y" if horizontal else "X"
    lines = track_lines(design, layer_name, axis)
    half = (layer["width"] or 0) // 2
    covered = []
    for low, high in stripes:
        covered.append(sum(1 for line in lines if line + half > low and line - half < high))

    widths = {high - low for low, high in stripes}
    spacings = {second[0] - first[0] for first, second in zip(stripes, stripes[1:])}
    if widths != {width}:
        problems.append(f"stripe widths {sorted(microns(value, scale) for value in widths)} um, planned {microns(width, scale)}")
    if len(stripes) > 1 and spacings != {period}:
        problems.append(f"stripe spacings {sorted(microns(value, scale) for value in spacings)} um, planned {microns(period, scale)}")
    if stripes[0][0] - period >= across_low:
        problems.append(f"a whole period below the first stripe at {microns(stripes[0][0], scale)} um has none")
    if stripes[-1][1] + period <= across_high:
        problems.append(f"a whole period above the last stripe at {microns(stripes[-1][0], scale)} um has none")
    if not lines:
        problems.append(f"no {axis} tracks on {layer_name} in the DEF")
    elif set(covered) != {reserved_tracks}:
        problems.append(f"stripes cover {sorted(set(covered))} tracks each, planned {reserved_tracks}")
    for problem in problems:
        section.fail(f"{layer_name}: {problem}")

    # the share counts every track position across the die, whether or not the DEF lists it
    die_tracks = (across_high - across_low) // pitch
    share = 100 * sum(covered) / die_tracks if die_tracks else 0.0
    listed = 100 * sum(covered) / len(lines) if lines else 0.0
    section.rows.append([layer_name, str(len(stripes)), microns(width, scale), microns(period, scale),
                         f"{min(covered) if covered else 0}-{max(covered) if covered else 0}",
                         f"{sum(covered)} of {len(lines)} ({listed:.1f}%)",
                         f"{sum(covered)} of {die_tracks} ({share:.2f}%)"])
    if share < RESERVED_SHARE:
        shortfall = (f"{layer_name}: the stripes reserve {sum(covered)} of the {die_tracks} tracks over the die, "
                     f"{share:.2f}%, below {RESERVED_SHARE:.0f}%")
        if known_miss:
            section.misses.append(f"{shortfall} ({known_miss})")
        else:
            section.fail(shortfall)
    return [blockage["rect"] for blockage in design.blockages if blockage["layer"] == layer_name]


# clock tree

def clock_nets(design, library, clock_ports, gate_cells):
    """Return the kind of every clock net, trunk or leaf, with the kinds of cell its inputs belong to."""
    net_of = {}
    for name, net in design.nets.items():
        for instance, pin in net["connections"]:
            if instance != "PIN":
                net_of[(instance, pin)] = name

    def role(master):
        if master["class"] == "BLOCK":
            return "macro"
        if not any(pin["use"] == "CLOCK" for pin in master["pins"].values()):
            return "logic"
        return "gate" if matches(master["name"], gate_cells) else "register"

    def signal_pin(master, name, directions):
        pin = master["pins"].get(name)
        if pin is None:
            raise LayoutError(f"{master['name']} has no pin {name}")
        return pin["direction"] in directions and pin["use"] not in SUPPLY_USES

    def outputs(instance, master):
        return [net_of[(instance, name)] for name in master["pins"]
                if signal_pin(master, name, ("OUTPUT", "INOUT")) and (instance, name) in net_of]

    def sinks(net):
        for instance, pin_name in net["connections"]:
            if instance == "PIN":
                continue
            master = library.master(design.components[instance]["master"], instance)
            if signal_pin(master, pin_name, ("INPUT", "INOUT")):
                yield instance, pin_name, master

    # clock nets: logic passes the clock from any input, a clock gate from its clock pin only
    queue = []
    for port in clock_ports:
        pin = design.pins.get(port)
        if pin is None or pin["net"] is None:
            raise LayoutError(f"clock port {port} is not in PINS with a net")
        queue.append(pin["net"])
    clocked = set()
    while queue:
        name = queue.pop()
        if name in clocked:
            continue
        net = design.nets.get(name)
        if net is None:
            raise LayoutError(f"clock net {name} is not in NETS")
        clocked.add(name)
        for instance, pin_name, master in sinks(net):
            kind = role(master)
            if kind == "logic" or (kind == "gate" and master["pins"][pin_name]["use"] == "CLOCK"):
                queue.extend(outputs(instance, master))

    def passes_clock(instance, master):
        kind = role(master)
        if kind == "logic":
            return bool(outputs(instance, master))
        if kind == "gate":
            clock_pin = next(name for name, pin in master["pins"].items() if pin["use"] == "CLOCK")
            return net_of.get((instance, clock_pin)) in clocked and bool(outputs(instance, master))
        return False

    # an input whose cell passes no clock on is an endpoint, and a net with none is a trunk
    kinds = {}
    for name in clocked:
        roles = Counter()
        endpoints = 0
        for instance, _, master in sinks(design.nets[name]):
            roles[role(master)] += 1
            if not passes_clock(instance, master):
                endpoints += 1
        kinds[name] = ("leaf" if endpoints else "trunk", roles)
    return kinds


def net_pin_shapes(design, library, net):
    shapes = []
    for instance, pin in net["connections"]:
        if instance == "PIN":
            shapes.extend(io_pin_shapes(design, library, pin))
        else:
            shapes.extend(instance_pin_shapes(design, library, instance, pin))
    return [shape for shape in shapes if not shape[0].startswith("VIA:")]


def check_clock_layers(design, library, args, section):
    scale = design.units
    reach = round(args.access_distance * scale)
    kinds = clock_nets(design, library, args.clock_port, args.clock_gate_cells)
    trunks = sorted(name for name, (kind, _) in kinds.items() if kind == "trunk")
    leaves = len(kinds) - len(trunks)
    gate_trunks = sum(1 for name in trunks if set(kinds[name][1]) == {"gate"})
    length = Counter()
    allowed = Counter()
    bad = Counter()
    straps = 0
    examples = []
    unrouted = []
    for name in trunks:
        net = design.nets[name]
        if not net["routing"]:
            unrouted.append(name)
            continue
        pins = net_pin_shapes(design, library, net)
        shapes = 0
        for kind, layer, rect, via in routing_elements(design, library, net["routing"], False, net["rule"]):
            if library.layers.get(layer, {}).get("type") != "ROUTING":
                continue
            shapes += 1
            if kind == "wire":
                length[layer] += max(rect[2] - rect[0], rect[3] - rect[1])
            if layer in args.trunk_layers:
                continue
            if layer in args.access_layers:
                nearest = min((rect_distance(rect, pin[1:]) for pin in pins), default=None)
                if nearest is not None and nearest <= reach:
                    allowed[layer] += 1
                    continue
                if nearest is None:
                    reason = "no placed pin"
                elif within_pins(rect, pins, reach):
                    straps += 1
                    if args.trunk_access == "point-by-point":
                        allowed[layer] += 1
                        continue
                    reason = f"{nearest / scale:.3f} um from the nearest single pin, a strap between pins"
                else:
                    reason = f"{nearest / scale:.3f} um from the nearest pin"
            else:
                reason = "layer outside the trunk layers"
            bad[layer] += 1
            if len(examples) < EXAMPLES:
                examples.append(f"{name}: {kind} on {layer} at {where(rect, scale)}, {reason}")
        if shapes == 0:
            unrouted.append(name)

    trunk_layers = " and ".join(args.trunk_layers)
    access_layers = ", ".join(args.access_layers)
    gates = ", ".join(args.clock_gate_cells)
    rule = ACCESS_READINGS[args.trunk_access].format(distance=f"{args.access_distance:.3f}")
    section.notes.append(
        "A clock net is a leaf when at least one of its inputs belongs to a flop, latch, macro or other cell "
        "that passes no clock on, and every other clock net is a trunk, including one that feeds only clock gates.")
    section.notes.append(
        f"Clock nets are traced from {', '.join(args.clock_port)} through every cell that passes the clock on: "
        f"buffers, inverters and other logic from any input, and clock gates ({gates}) from their clock pin. "
        f"Any other cell with a clock pin in the LEF is taken for a flop or latch. Trunk shapes must lie on "
        f"{trunk_layers}. The pin access reading is {args.trunk_access}: shapes on {access_layers} count as pin "
        f"access when {rule}.")
    if design.routed_nets == 0:
        section.fail("the DEF holds no routed net, so it is not a routed database")
    if not trunks:
        section.fail("no trunk net: the clock tree is not built")
    if unrouted:
        section.fail(f"{len(unrouted)} trunk nets have no routing: {', '.join(unrouted[:EXAMPLES])}")
    if bad:
        section.fail(f"{sum(bad.values())} trunk shapes off the trunk layers")
        section.problems.extend(examples)
    layers = sorted(set(length) | set(allowed) | set(bad), key=library.layer_order.index)
    section.header = ["layer", "trunk wire um", "pin access shapes", "shapes off the trunk layers"]
    section.rows = [[layer, f"{length[layer] / scale:.1f}", str(allowed[layer]), str(bad[layer])] for layer in layers]
    access = (f"{args.trunk_access} reading, {sum(allowed.values())} pin access shapes "
              f"within {args.access_distance:.3f} um")
    if args.trunk_access == "point-by-point":
        access += f", {straps} of them between pins"
    else:
        access += f" of one pin, {straps} shapes between pins failed"
    section.figure = (f"{len(kinds)} clock nets, {len(trunks)} trunk ({gate_trunks} feeding only clock gates) "
                      f"and {leaves} leaf, "
                      f"{sum(bad.values())} trunk shapes off {trunk_layers} beyond pin access ({access})")


# padding

def check_padding(design, library, args, section):
    scale = design.units
    site = None
    if design.rows:
        site = library.sites.get(design.rows[0]["site"])
    if site is None:
        section.fail("no row or no row site in the LEF, so no site width")
        return
    gap = args.pad_sites * site[0]
    row_height = site[1]

    rows = defaultdict(list)
    row_levels = sorted({row["y"] for row in design.rows})
    padded = []
    unplaced = []
    for name, component in design.components.items():
        master = library.master(component["master"], name)
        if is_filler(master):
            continue
        box = component_box(design, library, name)
        if box is None:
            if is_padded(master, args.pad_pins):
                unplaced.append(name)
            continue
        for level in row_levels:
            if level < box[3] and box[1] < level + row_height:
                rows[level].append((box[0], box[2], name))
        if is_padded(master, args.pad_pins):
            padded.append((name, box))
    if not padded:
        section.fail("no padded instance in the DEF")

    short = []
    for level, cells in rows.items():
        cells.sort()
        reach = []
        highest = None
        for x1, x2, name in cells:
            reach.append(highest)
            highest = x2 if highest is None else max(highest, x2)
        padded_here = {name for name, box in padded if box[1] <= level < box[3]}
        for index, (x1, x2, name) in enumerate(cells):
            if name not in padded_here:
                continue
            left = reach[index]
            if left is not None and x1 - left < gap:
                neighbour = max(cells[:index], key=lambda cell: cell[1])
                short.append((name, "west", x1 - left, neighbour[2]))
            if index + 1 < len(cells) and cells[index + 1][0] - x2 < gap:
                short.append((name, "east", cells[index + 1][0] - x2, cells[index + 1][2]))

    scan = sum(1 for name, box in padded if is_scan_flop(library.master(design.components[name]["master"])))
    section.figure = (f"{len(padded)} padded instances ({scan} scan flops, {len(padded) - scan} others with "
                      f"{args.pad_pins} or more signal pins), {len(short)} sides closer than "
                      f"{microns(gap, scale)} um to another cell")
    section.notes.append(
        f"Every scan flop and every core cell with {args.pad_pins} or more signal pins in its LEF (supply pins not "
        f"counted) must have {args.pad_sites} free site ({microns(gap, scale)} um) on each side in its row. "
        f"Filler and decap cells do not count as neighbours, taps and macros do.")
    section.header = ["check", "count"]
    section.rows = [["padded instances", str(len(padded))], ["scan flops among them", str(scan)],
                    ["sides short of padding", str(len(short))], ["padded instances unplaced", str(len(unplaced))]]
    if unplaced:
        section.fail(f"{len(unplaced)} padded instances unplaced: {', '.join(unplaced[:EXAMPLES])}")
    if short:
        section.fail(f"{len(short)} sides short of padding")
        for name, side, distance, neighbour in short[:EXAMPLES]:
            section.problems.append(f"{name}: {side} gap {distance / scale:.3f} um to {neighbour}")


# report

def verdict_of(section):
    if not section.passed:
        return "FAIL"
    return "PASS, LISTED MISS" if section.misses else "PASS"


def render(design_path, sections, passed):
    lines = []
    for section in sections:
        lines.append(f"{verdict_of(section)} {section.title}: {section.figure}")
        for problem in section.problems:
            lines.append(f"    {problem}")
        for miss in section.misses:
            lines.append(f"    listed miss: {miss}")
    lines.append(f"acceptance: {'PASS' if passed else 'FAIL'} ({design_path})")
    return "\n".join(lines)


def render_rst(design_path, lef_paths, sections, passed):
    lines = rst_title("Acceptance report", "=")
    lines.append(f"Measured on ``{design_path}`` with the LEF files {', '.join(f'``{Path(path).name}``' for path in lef_paths)}.")
    lines.append(f"The result is **{'PASS' if passed else 'FAIL'}**.")
    lines.append("")
    for section in sections:
        lines += rst_title(section.title[0].upper() + section.title[1:], "-")
        lines.append(f"**{verdict_of(section)}**: {section.figure}.")
        lines.append("")
        for note in section.notes:
            lines.append(note)
            lines.append("")
        if section.header and section.rows:
            lines += rst_table(section.header, section.rows)
        if section.problems:
            lines.append("Failures:")
            lines.append("")
            for problem in section.problems:
                lines.append(f"* {problem}")
            lines.append("")
        if section.misses:
            lines.append("Listed misses, not counted as failures:")
            lines.append("")
            for miss in section.misses:
                lines.append(f"* {miss}")
            lines.append("")
    return "\n".join(lines)


def check_reserved(design, library, args, section):
    band_rects = {}
    counts = Counter()
    examples = []
    tested = 0

    def record(kind, owner, layer, rect):
        nonlocal tested
        if layer not in band_rects:
            return
        tested += 1
        if any(overlaps(rect, band) for band in band_rects[layer]):
            counts[kind] += 1
            if len(examples) < EXAMPLES:
                examples.append(f"{owner}: {kind} on {layer} at {where(rect, library.scale)}")

    section.header = ["layer", "stripes", "width um", "period um", "tracks in each", "of the DEF's tracks",
                      "of the tracks over the die"]
    layer_tracks = dict(args.layer_tracks)
    for layer in args.reserved_layers:
        band_rects[layer] = cross_check(design, library, layer, args.period_tracks,
                                        layer_tracks.get(layer, args.reserved_tracks), args.known_share_miss, section)

    # wires and vias
    for name, net in design.nets.items():
        kind = "supply" if net["use"] in SUPPLY_USES else "signal"
        for element, layer, rect, _ in routing_elements(design, library, net["routing"] or [], False, net["rule"]):
            record(f"{kind} {element}", name, layer, rect)
    special_shapes = 0
    for name, net in design.special_nets.items():
        kind = "supply" if net["use"] in SUPPLY_USES else "signal"
        for element, layer, rect, _ in routing_elements(design, library, net["routing"] or [], True):
            special_shapes += 1
            record(f"{kind} {element}", name, layer, rect)

    # block pins and cell pins
    for name, pin in design.pins.items():
        kind = "supply" if pin["use"] in SUPPLY_USES else "signal"
        for layer, *rect in io_pin_shapes(design, library, name):
            record(f"{kind} pin", f"pin {name}", layer, tuple(rect))
    masters = {master["name"] for master in library.macros.values()
               if any(shape[0] in band_rects for pin in master["pins"].values() for shape in pin["shapes"])}
    for name, component in design.components.items():
        if component["master"] not in masters:
            continue
        for pin_name, pin in library.master(component["master"], name)["pins"].items():
            kind = "supply" if pin["use"] in SUPPLY_USES else "signal"
            for layer, *rect in instance_pin_shapes(design, library, name, pin_name):
                record(f"{kind} pin", f"{name}/{pin_name}", layer, tuple(rect))

    layers = " and ".join(args.reserved_layers)
    signal = sum(count for kind, count in counts.items() if kind.startswith("signal"))
    supply = sum(count for kind, count in counts.items() if kind.startswith("supply"))
    section.figure = (f"{signal} signal or clock shapes and {supply} supply shapes in the reserved stripes "
                      f"of {layers}, of {tested} shapes on those layers")
    section.notes.append(
        f"The stripes are the routing blockages of the DEF on {layers}. Each must block "
        f"{', '.join(f'{layer_tracks.get(layer, args.reserved_tracks)} on {layer}' for layer in args.reserved_layers)} "
        f"of every {args.period_tracks} tracks, run the length of the die, and repeat at an even pitch from one die "
        f"edge to the other. Together they must reserve at least {RESERVED_SHARE:.0f}% of each layer's tracks over "
        f"the die, counted as the die's width across the layer's direction over its pitch. Wires, vias and pins of "
        f"every net, and the special wiring of the supplies, are tested against them.")
    if design.routed_nets == 0:
        section.fail("the DEF holds no routed net, so it is not a routed database")
    if special_shapes == 0:
        section.fail("the DEF holds no special wiring, so the supply cannot be checked")
    if signal or supply:
        section.fail(", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
        section.problems.extend(examples)


def layer_count(text):
    layer, _, count = text.partition("=")
    return layer, int(count)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--out", help="reStructuredText report")
    parser.add_argument("--reserved-layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--period-tracks", type=int, default=160)
    parser.add_argument("--reserved-tracks", type=int, default=40)
    parser.add_argument("--layer-tracks", type=layer_count, action="append", default=[], metavar="LAYER=TRACKS",
                        help="reserved tracks of each stripe on one layer, where they differ from --reserved-tracks")
    parser.add_argument("--known-share-miss", metavar="REASON",
                        help="a layout as released whose stripes hold less than the share: the shortfall is listed "
                             "with this reason and does not fail the report")
    parser.add_argument("--clock-port", nargs="+", default=["core_clk"])
    parser.add_argument("--clock-gate-cells", nargs="+", default=["ICG*"])
    parser.add_argument("--trunk-layers", nargs="+", default=["M5", "M6"])
    parser.add_argument("--access-layers", nargs="+", default=["M1", "M2", "M3", "M4"])
    parser.add_argument("--access-distance", type=float, default=0.5, help="um from a pin of the net")
    parser.add_argument("--trunk-access", choices=sorted(ACCESS_READINGS), default="point-by-point",
                        help="whether a trunk shape may be near several pins point by point or must be near one")
    parser.add_argument("--pad-pins", type=int, default=5)
    parser.add_argument("--pad-sites", type=int, default=1)
    args = parser.parse_args()

    checks = [(Section("reserved tracks"), check_reserved), (Section("clock trunk layers"), check_clock_layers),
              (Section("padding"), check_padding)]
    sections = [section for section, _ in checks]
    try:
        library = read_library(args.lef, def_units(args.def_file))
        design = read_def(args.def_file, keep_routing=lambda net: True)
        for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
            if name not in design.sections:
                raise LayoutError(f"{args.def_file}: no {name} section")
    except (LayoutError, ValueError, IndexError, KeyError) as error:
        for section in sections:
            section.figure = "not measured"
            section.fail(f"the layout cannot be read: {type(error).__name__}: {error}")
    else:
        for section, check in checks:
            try:
                check(design, library, args, section)
            except (LayoutError, ValueError, IndexError, KeyError) as error:
                section.figure = section.figure or "not measured"
                section.fail(f"not measured: {type(error).__name__}: {error}")

    passed = all(section.passed for section in sections)
    print(render(args.def_file, sections, passed))
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(render_rst(args.def_file, args.lef, sections, passed))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
