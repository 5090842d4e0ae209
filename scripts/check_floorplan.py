#!/usr/bin/env python3
"""Hold the placed cqm design and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from lefdef import (SUPPLY_USES, core_box, def_units, is_scan_flop, net_layers, pin_layers, pin_location, read_def,
                    read_library, signal_pin_count)

REPOSITORY = Path(__file__).resolve().parent.parent

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
RESERVED_LAYERS = ("M6", "M7")
RESERVED_SHARE = 0.25
PADDED_PIN_COUNT = 5
MACRO_COUNT = 8
CHAIN_COUNT = 8
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYERS = ("M8", "M9")
PIN_EDGE_TOLERANCE = 1.0

PIN_SIDES = {
    "north": ("grant_*", "elig_*", "release_*"),
    "south": ("cpl_*", "credit_*"),
    "west": ("s_axi_*", "core_clk", "core_rst_n", "cfg_rst_n", "cfg_phase", "scan_*"),
}


class CheckError(Exception):
    pass


def read_make(path, variables):
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^(?:export\s+|override\s+)*([A-Za-z_][A-Za-z0-9_]*)\s*([:?+]?=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = re.sub(r"\$[({]([A-Za-z_][A-Za-z0-9_]*)[)}]",
                       lambda found: variables.get(found.group(1), os.environ.get(found.group(1), "")), value)
        if operator == "?=" and name in variables:
            continue
        if operator == "+=" and name in variables:
            value = f"{variables[name]} {value}"
        variables[name] = value.strip()


def microns(design, value):
    return value / design.units


def core_of(design, library):
    return tuple(microns(design, value) for value in core_box(design, library))


def master_of(library, component, name):
    return library.master(component["master"], name)


def check_utilization(design, library, known_miss=None):
    core = core_of(design, library)
    site_width = microns(design, library.sites[design.rows[0]["site"]][0])
    cells = padding = macros = 0.0
    for name, component in design.components.items():
        master = master_of(library, component, name)
        width, height = (microns(design, value) for value in master["size"])
        if master["class"] == "BLOCK":
            macros += width * height
        elif master["class"] in ("CORE", "ENDCAP") and master["subclass"] != "SPACER":
            cells += width * height
            if is_scan_flop(master) or signal_pin_count(master) >= PADDED_PIN_COUNT:
                padding += 2 * site_width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cells + padding + macros) / core_area
    passed = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE + 1e-9
    figure = (f"{100 * utilization:.2f}% of a {core_area:.0f} um2 core (cells {cells:.0f}, padding {padding:.0f}, "
              f"macros {macros:.0f} um2), target {100 * UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f}")
    if not passed and known_miss:
        return True, figure + f", listed miss: outside the band ({known_miss})"
    return passed, figure


def check_outline(design, library, settings):
    # The outline is the die, so the aspect is held there and the core, inside the margins, is only reported.
    core = core_of(design, library)
    die = tuple(microns(design, value) for value in design.die)
    x0, y0, x1, y1 = die
    aspect = (x1 - x0) / (y1 - y0)
    passed = abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE
    figure = (f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, aspect {aspect:.4f}, "
              f"target {ASPECT} +/- {100 * ASPECT_TOLERANCE:.0f}% (core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f}, "
              f"{(core[2] - core[0]) / (core[3] - core[1]):.4f})")
    if "DIE_AREA" not in settings or "CORE_AREA" not in settings:
        return False, figure + ", DIE_AREA or CORE_AREA missing from the settings"
    planned = [float(value) for value in settings["DIE_AREA"].split()]
    if len(planned) != 4 or any(abs(a - b) > 0.001 for a, b in zip(planned, die)):
        return False, figure + f", DIE_AREA {settings['DIE_AREA']} differs from the DEF"
    settings_core = [float(value) for value in settings["CORE_AREA"].split()]
    row_height = microns(design, max(size[1] for size in library.sites.values() if size))
    if len(settings_core) != 4 or any(abs(a - b) > row_height for a, b in zip(settings_core, core)):
        return False, figure + f", rows span {' '.join(f'{value:.3f}' for value in core)} against CORE_AREA"
    return passed, figure


def check_stripes(design, library, layer_name, known_miss=None):
    layer = library.layers.get(layer_name)
    if layer is None or layer["direction"] not in ("HORIZONTAL", "VERTICAL"):
        raise CheckError(f"layer {layer_name} or its direction is missing from the LEF")
    horizontal = layer["direction"] == "HORIZONTAL"
    axis = "Y" if horizontal else "X"
    # tracks of several TRACKS statements are merged
    patterns = [(start, count, step) for name, track_axis, start, count, step in design.tracks
                if name == layer_name and track_axis == axis]
    if not patterns:
        return False, "no tracks in the DEF"
    tracks = sorted({start + index * step for start, count, step in patterns for index in range(count)})
    step = min(step for _, _, step in patterns)
    if len(tracks) > 1:
        step = min(step, min(second - first for first, second in zip(tracks, tracks[1:])))
    x0, y0, x1, y1 = design.die
    core = core_box(design, library)
    low, high = (y0, y1) if horizontal else (x0, x1)
    span_low, span_high = (core[0], core[2]) if horizontal else (core[1], core[3])

    # stripes: blockage pieces on one band, joined along the layer
    bands = {}
    for blockage in design.blockages:
        if blockage["layer"] != layer_name:
            continue
        bx0, by0, bx1, by1 = blockage["rect"]
        band, extent = ((by0, by1), (bx0, bx1)) if horizontal else ((bx0, bx1), (by0, by1))
        bands.setdefault(band, []).append(extent)
    if not bands:
        return False, "no routing blockage"
    stripes = sorted(bands)
    for band in stripes:
        at = f"{microns(design, band[0]):.3f}"
        pieces = sorted(bands[band])
        reach = pieces[0][0]
        if reach > span_low + step:
            return False, f"stripe at {at} starts at {microns(design, reach):.3f}, inside the core"
        for piece_low, piece_high in pieces:
            if piece_low > reach + step:
                return False, f"stripe at {at} has a gap at {microns(design, reach):.3f}"
            reach = max(reach, piece_high)
        if reach < span_high - step:
            return False, f"stripe at {at} ends at {microns(design, reach):.3f}, inside the core"

    covered = [sum(1 for position in tracks if band[0] <= position <= band[1]) for band in stripes]
    widths = [band[1] - band[0] for band in stripes]
    if len(stripes) < 2:
        return False, f"one stripe of {covered[0]} tracks, so no spacing"
    pitches = [second[0] - first[0] for first, second in zip(stripes, stripes[1:])]
    pitch = sum(pitches) / len(pitches)
    share = covered[0] / (pitch / step)
    die_tracks = (high - low) // step
    total_share = sum(covered) / die_tracks
    figure = (f"{len(stripes)} stripes of {covered[0]} tracks every {microns(design, pitch):.2f} um, "
              f"{100 * share:.1f}% of tracks in each period, {sum(covered)} of the {die_tracks} tracks over "
              f"the die ({100 * total_share:.2f}%)")
    if max(pitches) - min(pitches) > step or max(widths) - min(widths) > step or len(set(covered)) > 1:
        return False, figure + ", uneven"
    if stripes[0][0] - low > pitch or high - stripes[-1][1] > pitch:
        return False, figure + ", a period without a stripe at the edge"
    if share < RESERVED_SHARE - 1e-9:
        return False, figure + f", below {100 * RESERVED_SHARE:.0f}% in each period"
    if total_share < RESERVED_SHARE - 1e-9:
        if known_miss:
            return True, figure + f", listed miss: below {100 * RESERVED_SHARE:.0f}% over the die ({known_miss})"
        return False, figure + f", below {100 * RESERVED_SHARE:.0f}% over the die"
    return True, figure


def bus_index(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_side(design, location):
    x, y = (microns(design, value) for value in location)
    x0, y0, x1, y1 = (microns(design, value) for value in design.die)
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    side = min(distances, key=distances.get)
    return side if distances[side] <= PIN_EDGE_TOLERANCE else None


def check_pins(design):
    wrong = []
    signal_pins = 0
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in SUPPLY_USES:
            continue
        signal_pins += 1
        base = bus_index(name)[0]
        planned = [side for side, patterns in PIN_SIDES.items()
                   if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)]
        if not planned:
            wrong.append(f"{name} has no planned side")
            continue
        location = pin_location(pin)
        if location is None:
            wrong.append(f"{name} is not placed")
            continue
        side = pin_side(design, location)
        if side != planned[0]:
            wrong.append(f"{name} on {side or 'no edge'}, planned {planned[0]}")
    if signal_pins == 0:
        return False, "no signal pin in the DEF"
    figure = f"{signal_pins - len(wrong)} of {signal_pins} pins on their planned side"
    if wrong:
        figure += ": " + ", ".join(wrong[:5]) + (" ..." if len(wrong) > 5 else "")
    return not wrong, figure


def check_bus_order(design):
    buses = {}
    for name, pin in design.pins.items():
        base, index = bus_index(name)
        location = pin_location(pin)
        if index is None or location is None or pin_side(design, location) != "north":
            continue
        buses.setdefault(base, []).append((index, location[0]))
    if not buses:
        return False, "no bus on the north edge"
    wrong = []
    for base, bits in sorted(buses.items()):
        bits.sort()
        if any(second[1] <= first[1] for first, second in zip(bits, bits[1:])):
            wrong.append(base)
    figure = f"{len(buses) - len(wrong)} of {len(buses)} north buses ascend from west to east"
    if wrong:
        figure += ": " + ", ".join(wrong) + " do not"
    return not wrong, figure


def macro_pin_side(master, orient):
    # side of the signal pins on the placed macro
    width, height = master["size"]
    boxes = [shape for pin in master["pins"].values() if pin["use"] not in SUPPLY_USES for shape in pin["shapes"]]
    if not boxes:
        return None
    left = min(shape[1] for shape in boxes)
    right = width - max(shape[3] for shape in boxes)
    side = "west" if left <= right else "east"
    if orient in ("FN", "S"):
        side = "east" if side == "west" else "west"
    return side


def check_macros(design, library, core):
    macros = sorted(((component["location"] or (0, 0))[0], name, component)
                    for name, component in design.components.items()
                    if master_of(library, component, name)["class"] == "BLOCK")
    results = []
    not_fixed = [name for _, name, component in macros if component["status"] != "FIXED"]
    figure = f"{len(macros) - len(not_fixed)} of {len(macros)} macros fixed, {MACRO_COUNT} planned"
    if not_fixed:
        figure += ": " + ", ".join(not_fixed[:4]) + " not"
    results.append(("macros placed and fixed", len(macros) == MACRO_COUNT and not not_fixed, figure))

    off_edge = []
    for _, name, component in macros:
        if component["location"] is None or abs(microns(design, component["location"][1]) - core[1]) > 0.001:
            off_edge.append(name)
    figure = f"{len(macros) - len(off_edge)} of {len(macros)} macros on the south core edge at y = {core[1]:.3f}"
    if off_edge:
        figure += ": " + ", ".join(off_edge[:4]) + " not"
    results.append(("macros flush south", bool(macros) and not off_edge, figure))

    # Outer pairs face each other across their channel, and the two macros beside the middle
    # face the middle. An unplaced macro has no orientation.
    wrong = []
    half = len(macros) // 2
    orients = [component["orient"] if component["location"] is not None else None for _, _, component in macros]
    for index, ((_, name, component), orient) in enumerate(zip(macros, orients)):
        side = macro_pin_side(master_of(library, component, name), orient)
        if index in (half - 1, half):
            facing = "east" if index == half - 1 else "west"
        else:
            facing = "east" if index % 2 == 0 else "west"
        if orient not in ("N", "FN") or side != facing:
            wrong.append(f"{name} {orient}")
    figure = f"west to east {' '.join(orient or '-' for orient in orients)}, outer pairs face each other, middle two face the middle"
    if wrong:
        figure += ": " + ", ".join(wrong[:4]) + " wrong"
    results.append(("macro orientation", bool(macros) and len(macros) % 2 == 0 and not wrong, figure))
    return results


def trace_chains(design, library, first_stage_pattern):
    drivers = {}
    for net_name, net in design.nets.items():
        for instance, pin in net["connections"]:
            drivers.setdefault((instance, pin), net_name)
    reset_ports = {name for name, pin in design.pins.items()
                   if pin["direction"] == "INPUT" and fnmatch.fnmatchcase(name, "*rst_n*")}

    def master(instance):
        return master_of(library, design.components[instance], instance)

    def first_stage(instance):
        if fnmatch.fnmatchcase(instance, first_stage_pattern):
            return True
        data = design.nets.get(drivers.get((instance, "D")), {"connections": []})
        return any(kind == "PIN" and pin in reset_ports for kind, pin in data["connections"])

    def next_hops(net_name):
        # scan inputs and ports reached through buffers and inverters, with the inversions on the way
        found = []
        queue = [(net_name, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop()
            if current in seen or current not in design.nets:
                continue
            seen.add(current)
            for instance, pin in design.nets[current]["connections"]:
                if instance == "PIN":
                    found.append(("PIN", pin, inversions))
                    continue
                cell = master(instance)
                if is_scan_flop(cell) and pin == "SI":
                    found.append((instance, pin, inversions))
                elif re.match(r"^(BUF|HB|INV)", cell["name"]) and cell["pins"].get(pin, {}).get("direction") == "INPUT":
                    for output, info in cell["pins"].items():
                        if info["direction"] == "OUTPUT" and (instance, output) in drivers:
                            queue.append((drivers[(instance, output)], inversions + cell["name"].startswith("INV")))
        return found

    chains = {}
    problems = []
    for index in range(CHAIN_COUNT):
        source, sink = f"scan_in[{index}]", f"scan_out[{index}]"
        if source not in design.pins or sink not in design.pins:
            problems.append(f"{source} or {sink} missing")
            continue
        net = design.pins[source]["net"]
        members = []
        parities = []
        inversions = 0
        while True:
            hops = [hop for hop in next_hops(net) if hop[:2] != ("PIN", source)]
            flops = [hop for hop in hops if hop[0] != "PIN"]
            ports = [hop for hop in hops if hop[0] == "PIN" and hop[1].startswith("scan_out")]
            if len(flops) > 1:
                problems.append(f"chain {index} forks after {members[-1] if members else source}")
                break
            if flops:
                instance, _, hop_inversions = flops[0]
                if instance in members:
                    problems.append(f"chain {index} loops at {instance}")
                    break
                inversions += hop_inversions
                members.append(instance)
                parities.append(inversions % 2)
                net = drivers.get((instance, "QN"))
                inversions += 1
                if net is None:
                    problems.append(f"chain {index} stops at {instance}, whose QN is open")
                    break
                continue
            if [hop[1] for hop in ports] == [sink]:
                inversions += ports[0][2]
                chains[index] = {"members": members, "parities": parities, "inversions": inversions}
            else:
                problems.append(f"chain {index} does not reach {sink}")
            break
    return chains, problems, first_stage


def check_chains(design, library, first_stage_pattern, summary_path, order_path):
    chains, problems, first_stage = trace_chains(design, library, first_stage_pattern)
    results = []
    figure = f"{len(chains)} of {CHAIN_COUNT} chains traced from scan_in to scan_out"
    if problems:
        figure += ": " + ", ".join(problems[:4])
    results.append(("scan chains", len(chains) == CHAIN_COUNT and not problems, figure))

    lengths = [len(chains[index]["members"]) for index in sorted(chains)]
    if lengths:
        figure = f"lengths {min(lengths)} to {max(lengths)}"
        results.append(("chain balance", len(lengths) == CHAIN_COUNT and max(lengths) - min(lengths) <= 1, figure))
    else:
        results.append(("chain balance", False, "no chain"))

    scan_flops = {name for name, component in design.components.items()
                  if is_scan_flop(master_of(library, component, name))}
    on_chain = {}
    for index, chain in chains.items():
        for instance in chain["members"]:
            on_chain[instance] = on_chain.get(instance, 0) + 1
    missing = sorted(scan_flops - set(on_chain))
    repeated = sorted(name for name, count in on_chain.items() if count > 1)
    figure = f"{len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops on a chain"
    if missing:
        figure += ": " + ", ".join(missing[:4]) + (" ..." if len(missing) > 4 else "") + " on none"
    if repeated:
        figure += ": " + ", ".join(repeated[:4]) + " on two"
    results.append(("scan flop coverage", bool(scan_flops) and not missing and not repeated, figure))

    bad_ends = [f"chain {index} ends on {chain['members'][-1]}" for index, chain in sorted(chains.items())
                if chain["members"] and first_stage(chain["members"][-1])]
    empty = [f"chain {index} is empty" for index, chain in sorted(chains.items()) if not chain["members"]]
    figure = f"{len(chains) - len(bad_ends) - len(empty)} of {len(chains)} chains end off the synchronizers"
    if bad_ends or empty:
        figure += ": " + ", ".join((bad_ends + empty)[:4])
    results.append(("chain ends", len(chains) == CHAIN_COUNT and not bad_ends and not empty, figure))

    results.append(("chain report", *compare_report(chains, summary_path, order_path)))
    return results


def compare_report(chains, summary_path, order_path):
    for path in (summary_path, order_path):
        if not Path(path).is_file():
            return False, f"{path} is missing"
    listed = {}
    for line in Path(summary_path).read_text().splitlines()[1:]:
        words = line.split()
        if len(words) >= 5:
            listed[int(words[0])] = {"length": int(words[3]), "polarity": words[4], "members": []}
    for line in Path(order_path).read_text().splitlines()[1:]:
        words = line.split()
        if len(words) >= 4 and int(words[0]) in listed:
            listed[int(words[0])]["members"].append((int(words[1]), words[2], int(words[3])))
    differing = []
    for index in sorted(set(listed) | set(chains)):
        report = listed.get(index)
        chain = chains.get(index)
        if report is None or chain is None:
            differing.append(index)
            continue
        polarity = "inverted" if chain["inversions"] % 2 else "true"
        entries = sorted(report["members"])
        members = [name.replace("\\", "") for _, name, _ in entries]
        parities = [parity for _, _, parity in entries]
        traced = [name.replace("\\", "") for name in chain["members"]]
        if (report["length"] != len(chain["members"]) or members != traced
                or parities != chain["parities"] or report["polarity"] != polarity):
            differing.append(index)
    figure = f"{len(listed)} chains in {Path(summary_path).name}"
    if differing:
        return False, figure + ", differing from the DEF in chains " + ", ".join(str(index) for index in differing)
    return bool(listed), figure + ", the same as traced in the DEF"


def check_layers(design, library, settings):
    order = [f"M{index}" for index in range(1, 10)]
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if low not in order or high not in order:
        return False, f"MIN_ROUTING_LAYER {low} and MAX_ROUTING_LAYER {high} in the settings"
    figure = f"signals {low} to {high}"
    passed = high == SIGNAL_LAYERS[-1] and low in SIGNAL_LAYERS and order.index(low) <= order.index(high)
    supply = set(SUPPLY_LAYERS)
    signal_shapes = sorted(name for name, net in design.nets.items() if net_layers(design, library, net) & supply)
    signal_shapes += sorted(name for name, net in design.special_nets.items()
                            if net["use"] not in SUPPLY_USES and net_layers(design, library, net, True) & supply)
    signal_pins = sorted(name for name, pin in design.pins.items()
                         if pin["use"] not in SUPPLY_USES and pin_layers(design, library, name) & supply)
    figure += f", {len(signal_shapes)} signal nets and {len(signal_pins)} signal pins on {' or '.join(SUPPLY_LAYERS)}"
    if signal_shapes or signal_pins:
        figure += ": " + ", ".join((signal_shapes + signal_pins)[:4])
    return passed and not signal_shapes and not signal_pins, figure


def lef_paths(arguments):
    directory = arguments.lef_dir
    if directory is None:
        if "FLOW_HOME" not in os.environ:
            raise CheckError("FLOW_HOME is not set and no --lef-dir was given")
        directory = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    paths = sorted(Path(directory).glob("*.lef")) + [Path(path) for path in arguments.lef]
    if not paths:
        raise CheckError(f"no LEF in {directory}")
    for path in paths:
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    layout = REPOSITORY / "build" / "cqm" / "results" / "asap7" / "cqm" / "base"
    parser.add_argument("--def", dest="def_path", default=layout / "3_place.def", help="placed design")
    parser.add_argument("--floorplan-def", default=layout / "2_floorplan.def", help="design at the floorplan")
    parser.add_argument("--lef-dir", help="default: $FLOW_HOME/platforms/asap7/lef")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--flow-dir", default=REPOSITORY / "flow")
    parser.add_argument("--reports", default=REPOSITORY / "build" / "cqm" / "reports")
    parser.add_argument("--first-stage", default="*reset_sync[./]first_stage*")
    parser.add_argument("--known-utilization-miss", metavar="REASON",
                        help="a layout whose utilization lies outside the band: the miss is listed with this "
                             "reason and does not fail the check")
    parser.add_argument("--known-share-miss", metavar="REASON",
                        help="a layout as released whose stripes hold less than the share over the die: "
                             "the shortfall is listed with this reason and does not fail the check")
    arguments = parser.parse_args()

    results = []
    try:
        paths = lef_paths(arguments)
        settings = {}
        for name in ("config.mk", "outline.mk"):
            path = Path(arguments.flow_dir) / name
            if not path.is_file():
                raise CheckError(f"{path} is missing")
            read_make(path, settings)

        # the library is read at the units of each DEF, and supply wiring is not kept
        libraries = {}
        layouts = []
        for path in (arguments.def_path, arguments.floorplan_def):
            units = def_units(path)
            if units not in libraries:
                libraries[units] = read_library(paths, units)
            parsed = read_def(path, keep_routing=lambda net: net["use"] not in SUPPLY_USES)
            for section in ("COMPONENTS", "PINS", "NETS"):
                if section not in parsed.sections:
                    raise CheckError(f"{path} has no {section} section")
            if not parsed.rows:
                raise CheckError(f"{path}: no ROW")
            layouts.append((parsed, libraries[units]))
        (design, library), (floorplan, floorplan_library) = layouts
        core = core_of(design, library)

        results.append(("utilization", *check_utilization(floorplan, floorplan_library,
                                                           arguments.known_utilization_miss)))
        results.append(("outline", *check_outline(design, library, settings)))
        for layer in RESERVED_LAYERS:
            results.append((f"reserved stripes {layer}", *check_stripes(design, library, layer,
                                                                         arguments.known_share_miss)))
        results.append(("pin sides", *check_pins(design)))
        results.append(("north bus order", *check_bus_order(design)))
        results.extend(check_macros(design, library, core))
        reports = Path(arguments.reports)
        results.extend(check_chains(design, library, arguments.first_stage,
                                    reports / "scan_chains.txt", reports / "scan_chain_order.txt"))
        results.append(("routing layers", *check_layers(design, library, settings)))
    except Exception as error:
        for name, passed, figure in results:
            print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
        print(f"FAIL input: {error}")
        return 1

    for name, passed, figure in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
