#!/usr/bin/env python3
"""Hold the placed cqm design and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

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
SUPPLY_USES = {"POWER", "GROUND"}
PIN_EDGE_TOLERANCE = 1.0

PIN_SIDES = {
    "north": ("grant_*", "elig_*", "release_*"),
    "south": ("cpl_*", "credit_*"),
    "west": ("s_axi_*", "core_clk", "core_rst_n", "cfg_rst_n", "cfg_phase", "scan_*"),
}


class CheckError(Exception):
    pass


def tokens_of(text):
    text = re.sub(r'"[^"]*"', '""', text)
    text = "\n".join(line.split("#", 1)[0] for line in text.splitlines())
    return re.findall(r"[^\s;]+|;", text)


def block_end(tokens, position, name):
    while position < len(tokens) - 1:
        if tokens[position] == "END" and tokens[position + 1] == name:
            return position
        position += 1
    raise CheckError(f"LEF block {name} has no END")


def read_macro(tokens, position, end, macro):
    while position < end:
        token = tokens[position]
        if token == "CLASS":
            macro["class"] = tokens[position + 1]
            macro["subclass"] = tokens[position + 2] if tokens[position + 2] != ";" else None
        elif token == "SIZE":
            macro["size"] = (float(tokens[position + 1]), float(tokens[position + 3]))
        elif token == "PIN":
            name = tokens[position + 1]
            pin_end = block_end(tokens, position + 2, name)
            pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
            layer = None
            for index in range(position + 2, pin_end):
                word = tokens[index]
                if word == "DIRECTION":
                    pin["direction"] = tokens[index + 1]
                elif word == "USE":
                    pin["use"] = tokens[index + 1]
                elif word == "LAYER":
                    layer = tokens[index + 1]
                elif word == "RECT":
                    values = [value for value in tokens[index + 1:index + 7] if value != "MASK"]
                    if tokens[index + 1] == "MASK":
                        values = tokens[index + 3:index + 7]
                    pin["rects"].append((layer, *[float(value) for value in values[:4]]))
            macro["pins"][name] = pin
            position = pin_end + 1
        elif token == "OBS":
            while tokens[position] != "END":
                position += 1
        position += 1


def read_lef(path, lef):
    tokens = tokens_of(Path(path).read_text())
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("LAYER", "SITE", "MACRO", "VIA", "VIARULE", "NONDEFAULTRULE"):
            name = tokens[position + 1]
            end = block_end(tokens, position + 2, name)
            if token == "LAYER":
                layer = {"name": name, "type": None, "direction": None}
                for index in range(position + 2, end):
                    if tokens[index] in ("TYPE", "DIRECTION") and tokens[index - 1] in (";", name):
                        layer[tokens[index].lower()] = tokens[index + 1]
                lef["layers"][name] = layer
            elif token == "SITE":
                for index in range(position + 2, end):
                    if tokens[index] == "SIZE":
                        lef["sites"][name] = (float(tokens[index + 1]), float(tokens[index + 3]))
            elif token == "MACRO":
                macro = {"name": name, "class": "CORE", "subclass": None, "size": None, "pins": {}}
                read_macro(tokens, position + 2, end, macro)
                lef["macros"][name] = macro
            position = end + 2
        elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            position = block_end(tokens, position + 1, token) + 2
        else:
            position += 1


def read_lefs(paths):
    lef = {"layers": {}, "sites": {}, "macros": {}}
    for path in paths:
        read_lef(path, lef)
    if not lef["macros"]:
        raise CheckError("no MACRO in the LEF files")
    return lef


def split_statements(tokens, start):
    statements = []
    current = []
    position = start
    while position < len(tokens):
        token = tokens[position]
        if token == "END":
            return statements, position
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
        position += 1
    raise CheckError("DEF section without END")


def points(words):
    values = []
    position = 0
    while position < len(words):
        if words[position] == "(":
            values.append((words[position + 1], words[position + 2]))
            position += 4
        else:
            break
    return values


def read_def(path):
    tokens = tokens_of(Path(path).read_text())
    design = {
        "units": None,
        "die": None,
        "rows": [],
        "tracks": {},
        "components": {},
        "pins": {},
        "blockages": [],
        "nets": {},
        "special_nets": {},
        "sections": set(),
    }
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "UNITS":
            design["units"] = float(tokens[position + 3])
            position += 4
        elif token == "DIEAREA":
            end = tokens.index(";", position)
            corners = [(float(x), float(y)) for x, y in points(tokens[position + 1:end])]
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
            position = end + 1
        elif token == "ROW":
            end = tokens.index(";", position)
            words = tokens[position:end]
            x, y = float(words[3]), float(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = float(words[11]) if len(words) > 11 else 0.0
            step_y = float(words[12]) if len(words) > 12 else 0.0
            design["rows"].append((x, y, count_x, count_y, step_x, step_y, words[2]))
            position = end + 1
        elif token == "TRACKS":
            end = tokens.index(";", position)
            words = tokens[position:end]
            axis, start, count, step = words[1], float(words[2]), int(words[4]), float(words[6])
            for layer in words[8:]:
                design["tracks"][(layer, axis)] = (start, count, step)
            position = end + 1
        elif token in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS") and tokens[position + 2] == ";":
            design["sections"].add(token)
            statements, end = split_statements(tokens, position + 3)
            if tokens[end + 1] != token:
                raise CheckError(f"{path}: {token} section ends with END {tokens[end + 1]}")
            for words in statements:
                read_statement(design, token, words)
            position = end + 2
        else:
            position += 1
    for key, name in (("units", "UNITS"), ("die", "DIEAREA")):
        if design[key] is None:
            raise CheckError(f"{path}: no {name}")
    if not design["rows"]:
        raise CheckError(f"{path}: no ROW")
    scale = design["units"]
    design["die"] = tuple(value / scale for value in design["die"])
    return design


def read_statement(design, section, words):
    if not words or words[0] != "-":
        raise CheckError(f"{section} statement does not start with '-': {' '.join(words[:6])}")
    scale = design["units"]
    if section == "COMPONENTS":
        component = {"master": words[2], "status": "UNPLACED", "location": None, "orient": None}
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[position - 1] == "+":
                component["status"] = word
                component["location"] = (float(words[position + 2]) / scale, float(words[position + 3]) / scale)
                component["orient"] = words[position + 5]
        design["components"][words[1]] = component
    elif section == "PINS":
        pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "location": None, "status": "UNPLACED"}
        for position, word in enumerate(words[:-1]):
            if words[position - 1] != "+":
                continue
            following = words[position + 1]
            if word == "NET":
                pin["net"] = following
            elif word == "DIRECTION":
                pin["direction"] = following
            elif word == "USE":
                pin["use"] = following
            elif word == "LAYER":
                pin["layers"].append(following)
            elif word in ("PLACED", "FIXED", "COVER") and pin["location"] is None:
                pin["status"] = word
                pin["location"] = (float(words[position + 2]) / scale, float(words[position + 3]) / scale)
        design["pins"][words[1]] = pin
    elif section == "BLOCKAGES":
        if words[1] != "LAYER":
            return
        layer = words[2]
        for position, word in enumerate(words):
            if word == "RECT":
                (x1, y1), (x2, y2) = points(words[position + 1:position + 9])
                box = sorted((float(x1), float(x2))), sorted((float(y1), float(y2)))
                design["blockages"].append((layer, box[0][0] / scale, box[1][0] / scale,
                                            box[0][1] / scale, box[1][1] / scale))
    else:
        net = {"connections": [], "layers": set(), "use": "SIGNAL"}
        position = 2
        while position < len(words) and words[position] == "(":
            net["connections"].append((words[position + 1], words[position + 2]))
            position += 4
        for index, word in enumerate(words[position:], start=position):
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and index + 1 < len(words):
                net["layers"].add(words[index + 1])
            elif word == "USE" and words[index - 1] == "+":
                net["use"] = words[index + 1]
        target = "special_nets" if section == "SPECIALNETS" else "nets"
        design[target][words[1]] = net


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


def core_of(design, lef):
    boxes = []
    for x, y, count_x, count_y, step_x, step_y, site in design["rows"]:
        if lef["sites"].get(site) is None:
            raise CheckError(f"row site {site} is in no LEF")
        width, height = lef["sites"][site]
        scale = design["units"]
        x0, y0 = x / scale, y / scale
        x1 = x0 + (count_x - 1) * step_x / scale + width if count_x > 1 else x0 + width
        y1 = y0 + (count_y - 1) * step_y / scale + height if count_y > 1 else y0 + height
        boxes.append((x0, y0, x1, y1))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def master_of(lef, component, name):
    master = lef["macros"].get(component["master"])
    if master is None:
        raise CheckError(f"{name}: master {component['master']} is in no LEF")
    return master


def is_scan_flop(master):
    return {"SI", "SE"} <= set(master["pins"])


def signal_pin_count(master):
    return sum(1 for pin in master["pins"].values() if pin["use"] not in SUPPLY_USES)


def check_utilization(design, lef):
    core = core_of(design, lef)
    site_width = lef["sites"][design["rows"][0][6]][0]
    cells = padding = macros = 0.0
    for name, component in design["components"].items():
        master = master_of(lef, component, name)
        if master["size"] is None:
            raise CheckError(f"{master['name']} has no SIZE")
        width, height = master["size"]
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
    return passed, figure


def check_outline(design, lef, settings):
    # The outline is the die, so the aspect is held there and the core, inside the margins, is only reported.
    core = core_of(design, lef)
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    passed = abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE
    figure = (f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, aspect {aspect:.4f}, "
              f"target {ASPECT} +/- {100 * ASPECT_TOLERANCE:.0f}% (core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f}, "
              f"{(core[2] - core[0]) / (core[3] - core[1]):.4f})")
    if "DIE_AREA" not in settings or "CORE_AREA" not in settings:
        return False, figure + ", DIE_AREA or CORE_AREA missing from the settings"
    die = [float(value) for value in settings["DIE_AREA"].split()]
    if len(die) != 4 or any(abs(a - b) > 0.001 for a, b in zip(die, design["die"])):
        return False, figure + f", DIE_AREA {settings['DIE_AREA']} differs from the DEF"
    settings_core = [float(value) for value in settings["CORE_AREA"].split()]
    row_height = max(size[1] for size in lef["sites"].values() if size)
    if len(settings_core) != 4 or any(abs(a - b) > row_height for a, b in zip(settings_core, core)):
        return False, figure + f", rows span {' '.join(f'{value:.3f}' for value in core)} against CORE_AREA"
    return passed, figure


def check_stripes(design, lef, layer_name):
    layer = lef["layers"].get(layer_name)
    if layer is None or layer["direction"] not in ("HORIZONTAL", "VERTICAL"):
        raise CheckError(f"layer {layer_name} or its direction is missing from the LEF")
    horizontal = layer["direction"] == "HORIZONTAL"
    track = design["tracks"].get((layer_name, "Y" if horizontal else "X"))
    if track is None:
        return False, "no tracks in the DEF"
    scale = design["units"]
    start, count, step = track[0] / scale, track[1], track[2] / scale
    x0, y0, x1, y1 = design["die"]
    core = core_of(design, lef)
    low, high = (y0, y1) if horizontal else (x0, x1)
    span_low, span_high = (core[0], core[2]) if horizontal else (core[1], core[3])

    # stripes: blockage pieces on one band, joined along the layer
    bands = {}
    for name, bx0, by0, bx1, by1 in design["blockages"]:
        if name != layer_name:
            continue
        band, extent = ((by0, by1), (bx0, bx1)) if horizontal else ((bx0, bx1), (by0, by1))
        bands.setdefault(band, []).append(extent)
    if not bands:
        return False, "no routing blockage"
    stripes = sorted(bands)
    for band in stripes:
        pieces = sorted(bands[band])
        reach = pieces[0][0]
        if reach > span_low + step:
            return False, f"stripe at {band[0]:.3f} starts at {reach:.3f}, inside the core"
        for piece_low, piece_high in pieces:
            if piece_low > reach + step:
                return False, f"stripe at {band[0]:.3f} has a gap at {reach:.3f}"
            reach = max(reach, piece_high)
        if reach < span_high - step:
            return False, f"stripe at {band[0]:.3f} ends at {reach:.3f}, inside the core"

    tracks = [start + index * step for index in range(count)]
    covered = [sum(1 for position in tracks if band[0] <= position <= band[1]) for band in stripes]
    widths = [band[1] - band[0] for band in stripes]
    if len(stripes) < 2:
        return False, f"one stripe of {covered[0]} tracks, so no spacing"
    pitches = [second[0] - first[0] for first, second in zip(stripes, stripes[1:])]
    pitch = sum(pitches) / len(pitches)
    share = covered[0] / (pitch / step)
    total_share = sum(covered) / len(tracks)
    figure = (f"{len(stripes)} stripes of {covered[0]} tracks every {pitch:.2f} um, {100 * share:.1f}% of tracks "
              f"in each period, {100 * total_share:.1f}% of all")
    if max(pitches) - min(pitches) > step or max(widths) - min(widths) > step or len(set(covered)) > 1:
        return False, figure + ", uneven"
    if stripes[0][0] - low > pitch or high - stripes[-1][1] > pitch:
        return False, figure + ", a period without a stripe at the edge"
    return abs(share - RESERVED_SHARE) <= 1 / (pitch / step) + 1e-9, figure


def bus_index(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_side(design, pin):
    x, y = pin["location"]
    x0, y0, x1, y1 = design["die"]
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    side = min(distances, key=distances.get)
    return side if distances[side] <= PIN_EDGE_TOLERANCE else None


def check_pins(design):
    wrong = []
    signal_pins = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in SUPPLY_USES:
            continue
        signal_pins += 1
        base = bus_index(name)[0]
        planned = [side for side, patterns in PIN_SIDES.items()
                   if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)]
        if not planned:
            wrong.append(f"{name} has no planned side")
            continue
        if pin["location"] is None:
            wrong.append(f"{name} is not placed")
            continue
        side = pin_side(design, pin)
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
    for name, pin in design["pins"].items():
        base, index = bus_index(name)
        if index is None or pin["location"] is None or pin_side(design, pin) != "north":
            continue
        buses.setdefault(base, []).append((index, pin["location"][0]))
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
    boxes = [rect for pin in master["pins"].values() if pin["use"] not in SUPPLY_USES for rect in pin["rects"]]
    if not boxes:
        return None
    left = min(rect[1] for rect in boxes)
    right = width - max(rect[3] for rect in boxes)
    side = "west" if left <= right else "east"
    if orient in ("FN", "S"):
        side = "east" if side == "west" else "west"
    return side


def check_macros(design, lef, core):
    macros = sorted(((component["location"] or (0.0, 0.0))[0], name, component)
                    for name, component in design["components"].items()
                    if master_of(lef, component, name)["class"] == "BLOCK")
    results = []
    not_fixed = [name for _, name, component in macros if component["status"] != "FIXED"]
    figure = f"{len(macros) - len(not_fixed)} of {len(macros)} macros fixed, {MACRO_COUNT} planned"
    if not_fixed:
        figure += ": " + ", ".join(not_fixed[:4]) + " not"
    results.append(("macros placed and fixed", len(macros) == MACRO_COUNT and not not_fixed, figure))

    off_edge = []
    for _, name, component in macros:
        if component["location"] is None or abs(component["location"][1] - core[1]) > 0.001:
            off_edge.append(name)
    figure = f"{len(macros) - len(off_edge)} of {len(macros)} macros on the south core edge at y = {core[1]:.3f}"
    if off_edge:
        figure += ": " + ", ".join(off_edge[:4]) + " not"
    results.append(("macros flush south", bool(macros) and not off_edge, figure))

    wrong = []
    for index, (_, name, component) in enumerate(macros):
        side = macro_pin_side(master_of(lef, component, name), component["orient"])
        facing = "east" if index % 2 == 0 else "west"
        if component["orient"] not in ("N", "FN") or side != facing:
            wrong.append(f"{name} {component['orient']}")
    orients = " ".join(component["orient"] or "-" for _, _, component in macros)
    figure = f"west to east {orients}, pins of each pair face each other"
    if wrong:
        figure += ": " + ", ".join(wrong[:4]) + " wrong"
    results.append(("macro orientation", bool(macros) and len(macros) % 2 == 0 and not wrong, figure))
    return results


def trace_chains(design, lef, first_stage_pattern):
    drivers = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            drivers.setdefault((instance, pin), net_name)
    reset_ports = {name for name, pin in design["pins"].items()
                   if pin["direction"] == "INPUT" and fnmatch.fnmatchcase(name, "*rst_n*")}

    def master(instance):
        return master_of(lef, design["components"][instance], instance)

    def first_stage(instance):
        if fnmatch.fnmatchcase(instance, first_stage_pattern):
            return True
        data = design["nets"].get(drivers.get((instance, "D")), {"connections": []})
        return any(kind == "PIN" and pin in reset_ports for kind, pin in data["connections"])

    def next_hops(net_name):
        # scan inputs and ports reached through buffers and inverters, with the inversions on the way
        found = []
        queue = [(net_name, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop()
            if current in seen or current not in design["nets"]:
                continue
            seen.add(current)
            for instance, pin in design["nets"][current]["connections"]:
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
        if source not in design["pins"] or sink not in design["pins"]:
            problems.append(f"{source} or {sink} missing")
            continue
        net = design["pins"][source]["net"]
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


def check_chains(design, lef, first_stage_pattern, summary_path, order_path):
    chains, problems, first_stage = trace_chains(design, lef, first_stage_pattern)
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

    scan_flops = {name for name, component in design["components"].items()
                  if is_scan_flop(master_of(lef, component, name))}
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


def check_layers(design, settings):
    order = [f"M{index}" for index in range(1, 10)]
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if low not in order or high not in order:
        return False, f"MIN_ROUTING_LAYER {low} and MAX_ROUTING_LAYER {high} in the settings"
    figure = f"signals {low} to {high}"
    passed = high == SIGNAL_LAYERS[-1] and low in SIGNAL_LAYERS and order.index(low) <= order.index(high)
    signal_shapes = sorted(name for name, net in design["nets"].items() if net["layers"] & set(SUPPLY_LAYERS))
    signal_shapes += sorted(name for name, net in design["special_nets"].items()
                            if net["use"] not in SUPPLY_USES and net["layers"] & set(SUPPLY_LAYERS))
    signal_pins = sorted(name for name, pin in design["pins"].items()
                         if pin["use"] not in SUPPLY_USES and set(pin["layers"]) & set(SUPPLY_LAYERS))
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
    arguments = parser.parse_args()

    results = []
    try:
        lef = read_lefs(lef_paths(arguments))
        settings = {}
        for name in ("config.mk", "outline.mk"):
            path = Path(arguments.flow_dir) / name
            if not path.is_file():
                raise CheckError(f"{path} is missing")
            read_make(path, settings)
        design = read_def(arguments.def_path)
        floorplan = read_def(arguments.floorplan_def)
        for path, parsed in ((arguments.def_path, design), (arguments.floorplan_def, floorplan)):
            for section in ("COMPONENTS", "PINS", "NETS"):
                if section not in parsed["sections"]:
                    raise CheckError(f"{path} has no {section} section")
        core = core_of(design, lef)

        results.append(("utilization", *check_utilization(floorplan, lef)))
        results.append(("outline", *check_outline(design, lef, settings)))
        for layer in RESERVED_LAYERS:
            results.append((f"reserved stripes {layer}", *check_stripes(design, lef, layer)))
        results.append(("pin sides", *check_pins(design)))
        results.append(("north bus order", *check_bus_order(design)))
        results.extend(check_macros(design, lef, core))
        reports = Path(arguments.reports)
        results.extend(check_chains(design, lef, arguments.first_stage,
                                    reports / "scan_chains.txt", reports / "scan_chain_order.txt"))
        results.append(("routing layers", *check_layers(design, settings)))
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
