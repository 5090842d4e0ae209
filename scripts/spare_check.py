#!/usr/bin/env python3
"""Check the spare cells of a placed or routed DEF of release 1.3."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from lefdef import (SUPPLY_USES, LayoutError, component_box, def_units, is_physical, is_scan_flop, matches, read_def,
                    read_library, rst_table, rst_title)

SPARE_NAME = re.compile(r"spare_g(\d+)_(?:(tie)|([a-z][a-z0-9]*)_(\d+))")
KINDS = {"inv": "INVx", "buf": "BUFx", "nand2": "NAND2x", "nor2": "NOR2x", "and2": "AND2x", "or2": "OR2x",
         "aoi21": "AOI21x", "oai21": "OAI21x", "ao22": "AO22x", "xor2": "XOR2x", "flop": "SDFHx"}
TIE_CELLS = ("TIELO*",)
FLAVOUR = re.compile(r"_ASAP7_75t_([A-Z]+)$")
LOGIC_FLAVOURS = ("L", "SL")
FLOP_FLAVOUR = "L"
BUFFERS = ("BUF*", "HB*")
INVERTERS = ("INV*", "CKINV*")
CLOCK_GATES = ("ICG*",)
CFG_GATE = "cfg_clock"
CORE_CLOCK = "core_clk"
CFG_CLOCK = "cfg_clk"
SCAN_ENABLE = "scan_en"
LISTING_COLUMNS = ["group", "kind", "flavour", "clock", "x", "y", "cells", "note"]
SHOWN = 40


class Section:
    def __init__(self, title):
        self.title = title
        self.figure = ""
        self.notes = []
        self.tables = []
        self.problems = []
        self.headline = "not measured"

    @property
    def passed(self):
        return not self.problems

    def fail(self, text):
        self.problems.append(text)


def flavour_of(master):
    found = FLAVOUR.search(master)
    return found.group(1) if found else None


def um(value, units):
    return f"{value / units:.2f}"


class Netlist:
    """Drivers and loads of every net, and the net on each instance pin."""

    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.net_of = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, net in design.nets.items():
            for instance, pin_name in net["connections"]:
                # an input port drives its net, as an output pin of a cell does
                if instance == "PIN":
                    pin = design.pins.get(pin_name)
                    if pin is None:
                        raise LayoutError(f"net {name} connects to {pin_name}, which is not in PINS")
                    drives = pin["direction"] in ("INPUT", "INOUT")
                    reads = pin["direction"] in ("OUTPUT", "INOUT")
                else:
                    master = self.master(instance)
                    pin = master["pins"].get(pin_name)
                    if pin is None:
                        raise LayoutError(f"net {name}: {master['name']} has no pin {pin_name}")
                    if pin["use"] in SUPPLY_USES:
                        continue
                    self.net_of[(instance, pin_name)] = name
                    drives = pin["direction"] in ("OUTPUT", "INOUT")
                    reads = pin["direction"] in ("INPUT", "INOUT")
                if drives:
                    self.drivers[name].append((instance, pin_name))
                if reads:
                    self.loads[name].append((instance, pin_name))

    def master(self, instance):
        component = self.design.components.get(instance)
        if component is None:
            raise LayoutError(f"instance {instance} is not in COMPONENTS")
        return self.library.master(component["master"], instance)

    def signal_pins(self, instance, direction):
        return [name for name, pin in self.master(instance)["pins"].items()
                if pin["direction"] == direction and pin["use"] not in SUPPLY_USES]

    def trace(self, net, root_ports, stop_instances=()):
        """Follow a net up through buffers, inverters and clock gates to a port or a stop instance.

        Returns the port or stop instance reached, the clock gates passed, the inverters passed
        and, where the trace ends elsewhere, the reason."""
        gates = []
        inverters = 0
        seen = set()
        while True:
            if net is None:
                return None, gates, inverters, "not connected"
            if net in seen:
                return None, gates, inverters, f"net {net} is on a loop"
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, gates, inverters, f"net {net} has {len(drivers)} drivers"
            instance, pin_name = drivers[0]
            if instance == "PIN":
                if pin_name in root_ports:
                    return pin_name, gates, inverters, None
                return None, gates, inverters, f"net {net} comes from the port {pin_name}"
            if instance in stop_instances:
                return instance, gates, inverters, None
            master = self.master(instance)["name"]
            if matches(master, CLOCK_GATES) and pin_name == "GCLK":
                gates.append(instance)
                net = self.net_of.get((instance, "CLK"))
                continue
            if matches(master, BUFFERS + INVERTERS):
                inputs = self.signal_pins(instance, "INPUT")
                if len(inputs) != 1:
                    return None, gates, inverters, f"{instance} ({master}) has {len(inputs)} inputs"
                inverters += matches(master, INVERTERS)
                net = self.net_of.get((instance, inputs[0]))
                continue
            return None, gates, inverters, f"net {net} is driven by {instance} ({master})"


class Spares:
    """The spare groups of a design, read from its instance names."""

    def __init__(self, design, library, netlist):
        self.groups = defaultdict(lambda: {"tie": None, "logic": [], "flops": [], "members": []})
        self.kinds = {}
        self.unparsed = []
        for name in sorted(design.components):
            if not name.startswith("spare_g"):
                continue
            found = SPARE_NAME.fullmatch(name)
            if found is None:
                self.unparsed.append(f"{name}: name is not spare_gNN_tie or spare_gNN_<kind>_<k>")
                continue
            group = self.groups[f"spare_g{found.group(1)}"]
            group["members"].append(name)
            master = netlist.master(name)["name"]
            if found.group(2):
                self.kinds[name] = "tie"
                group["tie"] = name
                if not matches(master, TIE_CELLS):
                    self.unparsed.append(f"{name}: tie cell is {master}, not a tie-low cell")
                continue
            kind = found.group(3)
            self.kinds[name] = kind
            stem = KINDS.get(kind)
            if stem is None:
                self.unparsed.append(f"{name}: kind {kind} is not one of {', '.join(KINDS)}")
                continue
            if not master.startswith(stem):
                self.unparsed.append(f"{name}: a {kind} spare is {master}, not {stem}*")
            group["flops" if kind == "flop" else "logic"].append(name)
        self.groups = dict(sorted(self.groups.items()))

    def instances(self):
        return [name for group in self.groups.values() for name in group["members"]]


def read_listing(path):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"listing {path} not found")
    groups = {}
    header = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        where = f"{path}, line {number}"
        if not header:
            if words != LISTING_COLUMNS:
                raise LayoutError(f"{where}: header is not '{' '.join(LISTING_COLUMNS)}'")
            header = True
            continue
        if len(words) != len(LISTING_COLUMNS):
            raise LayoutError(f"{where}: {len(words)} columns, not {len(LISTING_COLUMNS)}")
        group, kind, flavour, clock, x, y, cells, note = words
        if not re.fullmatch(r"spare_g\d+", group):
            raise LayoutError(f"{where}: group {group} is not spare_gNN")
        if group in groups:
            raise LayoutError(f"{where}: group {group} is listed twice")
        if clock not in (CORE_CLOCK, CFG_CLOCK):
            raise LayoutError(f"{where}: clock {clock} is neither {CORE_CLOCK} nor {CFG_CLOCK}")
        try:
            groups[group] = {"kind": kind, "flavour": flavour, "clock": clock, "x": float(x), "y": float(y),
                             "cells": int(cells), "note": note}
        except ValueError as error:
            raise LayoutError(f"{where}: {error}") from error
    if not header:
        raise LayoutError(f"{path}: no header line")
    if not groups:
        raise LayoutError(f"{path}: no group listed")
    return groups


def centre(design, library, name):
    box = component_box(design, library, name)
    if box is None:
        return None
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def nearest(point, places):
    best = None
    for label, x, y in places:
        distance = abs(point[0] - x) + abs(point[1] - y)
        if best is None or distance < best[0]:
            best = (distance, label)
    return best


# spare counts

def check_counts(design, spares, listing, section):
    masters = Counter((spares.kinds[name], design.components[name]["master"]) for name in spares.instances())
    total = sum(masters.values())
    section.figure = f"{total} spare cells in {len(spares.groups)} groups"
    if listing:
        kinds = Counter(entry["kind"] for group, entry in listing.items() if group in spares.groups)
        section.figure += " (" + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + ")"
    rows = [[kind, master, count] for (kind, master), count in
            sorted(masters.items(), key=lambda item: (list(KINDS).index(item[0][0]) if item[0][0] in KINDS
                                                      else len(KINDS), item[0][1]))]
    section.tables.append((["kind", "master", "cells"], rows))
    if total == 0:
        section.fail("the DEF holds no instance named spare_g*, so it has no spare cells")
    for problem in spares.unparsed:
        section.fail(problem)
    for group, members in spares.groups.items():
        if members["tie"] is None:
            section.fail(f"{group} has no tie cell {group}_tie")
        if not members["logic"] and not members["flops"]:
            section.fail(f"{group} has a tie cell and no spare")


# reach of every standard cell

def group_places(design, library, spares, section):
    places = []
    for group, members in spares.groups.items():
        points = [centre(design, library, name) for name in members["members"]]
        unplaced = [name for name, point in zip(members["members"], points) if point is None]
        if unplaced:
            section.fail(f"{group}: {len(unplaced)} cells are not placed ({', '.join(unplaced[:3])})")
            continue
        places.append((group, sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    return places


def standard_cells(design, library, spare_names):
    cells = []
    for name, component in design.components.items():
        if name in spare_names:
            continue
        master = library.master(component["master"], name)
        if master["class"] in ("BLOCK", "ENDCAP", "COVER", "PAD") or is_physical(master):
            continue
        if master["class"] != "CORE":
            raise LayoutError(f"{name}: master {master['name']} of class {master['class']} is not handled")
        cells.append(name)
    return cells


def check_reach(design, library, spares, limit, section):
    units = design.units
    places = group_places(design, library, spares, section)
    cells = standard_cells(design, library, set(spares.instances()))
    section.notes.append(
        f"Each placed standard cell that is not a spare is measured from its centre to the centre of the nearest "
        f"spare group, the mean of the group's cell centres, in Manhattan distance. Macros, taps, fillers and "
        f"decaps are not measured, and tie and clock cells are. The limit is {limit:g} um.")
    if not cells:
        section.figure = "no standard cell"
        section.fail("the DEF holds no standard cell other than spares")
        return
    if not places:
        section.figure = f"{len(cells)} cells, no placed spare group to measure them against"
        section.headline = "no spare group to measure the cells against"
        section.fail("no placed spare group")
        return
    measured = []
    unplaced = []
    for name in cells:
        point = centre(design, library, name)
        if point is None:
            unplaced.append(name)
            continue
        distance, group = nearest(point, places)
        measured.append((distance, name, group))
    if unplaced:
        section.fail(f"{len(unplaced)} standard cells are not placed ({', '.join(unplaced[:3])})")
    if not measured:
        section.figure = "no placed standard cell"
        return
    measured.sort(reverse=True)
    worst, worst_name, worst_group = measured[0]
    over = [entry for entry in measured if entry[0] > limit * units]
    section.figure = (f"{len(measured)} cells, the farthest {worst_name} at {um(worst, units)} um from {worst_group} "
                      f"(at most {limit:g} um), {len(over)} over the limit")
    section.headline = f"farthest cell {um(worst, units)} um from a group"
    if over:
        section.fail(f"{len(over)} cells are more than {limit:g} um from every spare group")
    rows = [[name, design.components[name]["master"], group, um(distance, units)]
            for distance, name, group in measured[:10]]
    section.tables.append((["cell", "master", "nearest group", "distance um"], rows))


# clock domains and the reach of spare flops

def cfg_gates_of(design):
    return [name for name, component in design.components.items()
            if CFG_GATE in name and matches(component["master"], CLOCK_GATES)]


def domain_of(netlist, instance, cfg_gates):
    root, gates, _, problem = netlist.trace(netlist.net_of.get((instance, "CLK")), (CORE_CLOCK,), cfg_gates)
    if problem:
        return None, gates, problem
    return (CORE_CLOCK if root == CORE_CLOCK else CFG_CLOCK), gates, None


def is_register(master):
    if master["class"] != "CORE" or matches(master["name"], CLOCK_GATES):
        return False
    return any(pin["use"] == "CLOCK" for pin in master["pins"].values())


def check_domains(design, library, netlist, spares, cfg_gates, limit, section):
    units = design.units
    spare_names = set(spares.instances())
    section.notes.append(
        f"The domain of a register is found by following its CLK net up through buffers, inverters and clock "
        f"gates to the port {CORE_CLOCK} (domain {CORE_CLOCK}) or to the output of the clock gate named "
        f"{CFG_GATE} (domain {CFG_CLOCK}). A spare flop serves its domain only when no clock gate lies on that "
        f"path. Distances are Manhattan, from cell centre to cell centre.")
    if len(cfg_gates) > 1:
        section.fail(f"{len(cfg_gates)} clock gates are named {CFG_GATE}: {', '.join(sorted(cfg_gates)[:4])}")
        return
    registers = defaultdict(list)
    untraced = []
    for name, component in design.components.items():
        if name in spare_names or not is_register(library.master(component["master"], name)):
            continue
        domain, _, problem = domain_of(netlist, name, cfg_gates)
        point = centre(design, library, name)
        if problem or point is None:
            untraced.append(f"{name}: {problem or 'not placed'}")
            continue
        registers[domain].append((name, point))
    flops = defaultdict(list)
    for group in spares.groups.values():
        for name in group["flops"]:
            domain, gates, problem = domain_of(netlist, name, cfg_gates)
            point = centre(design, library, name)
            if problem or gates or point is None:
                continue
            flops[domain].append((name, *point))
    rows = []
    farthest = []
    for domain in (CORE_CLOCK, CFG_CLOCK):
        if not registers[domain] and not flops[domain]:
            continue
        if not flops[domain]:
            rows.append([domain, len(registers[domain]), 0, "-", "-", "-", "FAIL no spare flop"])
            section.fail(f"domain {domain} has {len(registers[domain])} registers and no spare flop")
            continue
        if not registers[domain]:
            rows.append([domain, 0, len(flops[domain]), "-", "-", "-", "no register"])
            continue
        worst = max((nearest(point, flops[domain]) + (name,) for name, point in registers[domain]))
        result = "PASS"
        if limit is not None and worst[0] > limit * units:
            result = "FAIL far"
            section.fail(f"domain {domain}: {worst[2]} is {um(worst[0], units)} um from the nearest spare flop, "
                         f"over {limit:g} um")
        rows.append([domain, len(registers[domain]), len(flops[domain]), um(worst[0], units), worst[2], worst[1],
                     result])
        farthest.append(f"{domain} {um(worst[0], units)} um")
    for problem in untraced[:SHOWN]:
        section.fail(f"register {problem}")
    if len(untraced) > SHOWN:
        section.fail(f"{len(untraced) - SHOWN} further registers not traced")
    limit_text = f"at most {limit:g} um" if limit is not None else "no limit set"
    section.figure = (f"farthest register from a spare flop of its domain: {', '.join(farthest) or 'none'} "
                      f"({limit_text})")
    section.tables.append((["domain", "registers", "spare flops", "farthest um", "register", "nearest spare flop",
                            "result"], rows))


# wiring of the spares

def check_wiring(design, netlist, spares, listing, cfg_gates, section):
    problems = []
    checked = 0
    for group, members in spares.groups.items():
        tie = members["tie"]
        tie_net = f"{group}_tie_lo"
        if tie is not None:
            outputs = netlist.signal_pins(tie, "OUTPUT")
            on = [netlist.net_of.get((tie, pin)) for pin in outputs]
            if on != [tie_net]:
                problems.append((group, tie, ",".join(outputs), f"drives {on}, not {tie_net}"))
        drivers = netlist.drivers.get(tie_net, [])
        if tie_net not in design.nets:
            problems.append((group, "-", "-", f"no net {tie_net}"))
        elif tie is None or len(drivers) != 1 or drivers[0][0] != tie:
            problems.append((group, "-", "-", f"{tie_net} is driven by {[name for name, _ in drivers]}, "
                                              f"not by {group}_tie alone"))

        for name in members["logic"]:
            checked += 1
            for pin in netlist.signal_pins(name, "INPUT"):
                net = netlist.net_of.get((name, pin))
                if net != tie_net:
                    problems.append((group, name, pin, f"on {net or 'no net'}, not on {tie_net}"))
            for pin in netlist.signal_pins(name, "OUTPUT") + netlist.signal_pins(name, "INOUT"):
                net = netlist.net_of.get((name, pin))
                if net is None:
                    continue
                others = [connection for connection in design.nets[net]["connections"] if connection != (name, pin)]
                if others:
                    problems.append((group, name, pin, f"on {net}, which also reaches {' '.join(others[0])}"
                                                       + (f" and {len(others) - 1} more" if len(others) > 1 else "")))

        expected = listing[group]["clock"] if listing and group in listing else None
        for name in members["flops"]:
            checked += 1
            net = netlist.net_of.get((name, "D"))
            if net != tie_net:
                problems.append((group, name, "D", f"on {net or 'no net'}, not on {tie_net}"))
            domain, gates, problem = domain_of(netlist, name, cfg_gates)
            if problem:
                problems.append((group, name, "CLK", f"clock not traced: {problem}"))
            elif gates:
                problems.append((group, name, "CLK", f"clock gated by {', '.join(gates)}"))
            elif expected is not None and domain != expected:
                problems.append((group, name, "CLK", f"on {domain}, the listing gives {expected}"))
            net = netlist.net_of.get((name, "SI"))
            if net is None or not netlist.drivers.get(net):
                problems.append((group, name, "SI", f"{'net ' + net if net else 'no net'} has no driver, "
                                                    f"so the flop is not stitched"))
            net = netlist.net_of.get((name, "QN"))
            if net is None or not [load for load in netlist.loads.get(net, []) if load != (name, "QN")]:
                problems.append((group, name, "QN", f"{'net ' + net if net else 'no net'} has no load, "
                                                    f"so the chain does not go on"))
        if expected is None and members["flops"]:
            domains = {domain_of(netlist, name, cfg_gates)[0] for name in members["flops"]}
            if len(domains) > 1:
                problems.append((group, "-", "CLK", f"flops on {', '.join(sorted(map(str, domains)))}"))
    section.notes.append(
        "Every input of a logic spare must be on its group's tie net, driven by the group's tie-low cell alone, "
        "and every output must be open or on a net of its own. Each spare flop must have D on the tie net, a "
        f"clock that reaches {CORE_CLOCK} or the {CFG_GATE} gate with no clock gate on the way, SI driven and "
        "QN loaded. " + ("The clock of each group is the listing's." if listing else
                         "No listing was given, so a group's flops may be on either clock, all on the same."))
    ties = sum(members["tie"] is not None for members in spares.groups.values())
    section.figure = (f"{checked} spares and {ties} tie cells in {len(spares.groups)} groups, "
                      f"{len(problems)} wiring faults")
    if checked == 0:
        section.fail("no spare to check")
    if problems:
        section.fail(f"{len(problems)} wiring faults")
        section.tables.append((["group", "instance", "pin", "fault"], problems[:SHOWN]))
        if len(problems) > SHOWN:
            section.notes.append(f"The first {SHOWN} of {len(problems)} faults are shown.")


# scan enable

def check_scan_enable(design, netlist, section):
    cache = {}
    counts = Counter()
    failing = Counter()
    faults = []
    for name in sorted(design.components):
        master = netlist.master(name)
        if "SE" not in master["pins"]:
            continue
        kind = "other"
        if is_scan_flop(master):
            kind = "scan flop"
        elif matches(master["name"], CLOCK_GATES):
            kind = "clock gate"
        counts[kind] += 1
        net = netlist.net_of.get((name, "SE"))
        if net not in cache:
            root, gates, inverters, problem = netlist.trace(net, (SCAN_ENABLE,))
            if problem is None and gates:
                problem = f"passes the clock gate {gates[0]}"
            elif problem is None and inverters % 2:
                problem = f"{inverters} inverters from {SCAN_ENABLE}, so the pin sees it inverted"
            cache[net] = problem
        if cache[net]:
            failing[kind] += 1
            faults.append((name, master["name"], f"{net or 'no net'}: {cache[net]}"))
    total = sum(counts.values())
    section.notes.append(
        f"Every SE pin, of scan flops and of clock gates, must be on {SCAN_ENABLE}: its net is followed up "
        f"through buffers and an even number of inverters to that port.")
    section.figure = f"{total - len(faults)} of {total} SE pins on {SCAN_ENABLE}"
    rows = [[kind, count, count - failing[kind], failing[kind]] for kind, count in sorted(counts.items())]
    section.tables.append((["cells", "SE pins", "on scan_en", "failing"], rows))
    if total == 0:
        section.fail("no SE pin in the design")
    if faults:
        section.fail(f"{len(faults)} SE pins are not on {SCAN_ENABLE}")
        section.tables.append((["instance", "master", "fault"], faults[:SHOWN]))


# groups against the listing

def check_listing(design, spares, listing, listing_path, section):
    rows = []
    if not spares.groups:
        section.fail("no spare group in the DEF")
    for group in sorted(set(spares.groups) | set(listing or {})):
        members = spares.groups.get(group)
        entry = (listing or {}).get(group)
        faults = []
        if members is None:
            faults.append("not in the DEF")
        elif entry is None and listing is not None:
            faults.append("not in the listing")
        logic_flavours = sorted({flavour_of(design.components[name]["master"]) or "?"
                                 for name in (members or {}).get("logic", [])})
        flop_flavours = sorted({flavour_of(design.components[name]["master"]) or "?"
                                for name in (members or {}).get("flops", [])})
        if members is not None:
            wanted = entry["flavour"] if entry else None
            if wanted is not None and wanted not in LOGIC_FLAVOURS:
                faults.append(f"listed flavour {wanted} is not {' or '.join(LOGIC_FLAVOURS)}")
            elif wanted is not None and logic_flavours and logic_flavours != [wanted]:
                faults.append(f"logic is {'/'.join(logic_flavours)}, listed {wanted}")
            elif wanted is None and (len(logic_flavours) > 1 or not set(logic_flavours) <= set(LOGIC_FLAVOURS)):
                faults.append(f"logic is {'/'.join(logic_flavours)}")
            if flop_flavours and flop_flavours != [FLOP_FLAVOUR]:
                faults.append(f"flops are {'/'.join(flop_flavours)}, not {FLOP_FLAVOUR}")
            if entry and entry["cells"] != len(members["members"]):
                faults.append(f"{len(members['members'])} cells, listed {entry['cells']}")
        for fault in faults:
            section.fail(f"{group}: {fault}")
        rows.append([group, entry["kind"] if entry else "-", entry["clock"] if entry else "-",
                     entry["flavour"] if entry else "-", "/".join(logic_flavours) or "-",
                     "/".join(flop_flavours) or "-", entry["cells"] if entry else "-",
                     len(members["members"]) if members else 0, "; ".join(faults) or "PASS"])
    if listing is None:
        section.notes.append(
            "No listing was given, so the groups were not compared with one. Each group's logic must be of one "
            f"flavour, {' or '.join(LOGIC_FLAVOURS)}, and its flops {FLOP_FLAVOUR}.")
        section.figure = f"{len(spares.groups)} groups, not compared with a listing"
    else:
        section.notes.append(
            f"The groups of the DEF are compared with ``{listing_path}``: the same groups, the same number of cells "
            f"in each, logic of the listed flavour and flops of flavour {FLOP_FLAVOUR}.")
        section.figure = f"{len(spares.groups)} groups in the DEF, {len(listing)} in the listing"
    section.tables.append((["group", "kind", "clock", "listed flavour", "logic", "flops", "listed cells",
                            "cells", "result"], rows))


def render(args, sections, passed):
    lines = rst_title("Spare cells", "=")
    read = f"with the group listing ``{args.listing}``" if args.listing else "without a group listing"
    lines.append(f"Measured on ``{args.def_file}`` {read}. The result is **{'PASS' if passed else 'FAIL'}**. "
                 f"Spare cells are the instances named spare_gNN_<kind>_<k>, with the tie cell spare_gNN_tie of each "
                 f"group driving spare_gNN_tie_lo, and a group is the set of spares with the same NN.")
    lines.append("")
    for section in sections:
        lines += rst_title(section.title[0].upper() + section.title[1:], "-")
        lines.append(f"**{'PASS' if section.passed else 'FAIL'}**: {section.figure or 'not measured'}.")
        lines.append("")
        for note in section.notes:
            lines.append(note)
            lines.append("")
        for header, rows in section.tables:
            if rows:
                lines += rst_table(header, rows)
        if section.problems:
            lines.append("Failures:")
            lines.append("")
            for problem in section.problems:
                lines.append(f"* {problem}")
            lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--listing", help="spare groups as written by the placement step")
    parser.add_argument("--limit", type=float, default=20.0, help="largest distance in um from a cell to a group")
    parser.add_argument("--flop-limit", type=float, help="largest distance in um from a register to a spare flop")
    parser.add_argument("--out", required=True, help="reStructuredText report")
    args = parser.parse_args()

    sections = [Section("spare counts"), Section("cell reach"), Section("register reach"), Section("spare wiring"),
                Section("scan enable"), Section("group listing")]
    counts, reach, domains, wiring, scan, groups = sections
    try:
        library = read_library(args.lef, def_units(args.def_file))
        design = read_def(args.def_file)
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in design.sections:
                raise LayoutError(f"{args.def_file}: no {name} section")
        if not design.components:
            raise LayoutError(f"{args.def_file}: no component")
        for port in (CORE_CLOCK, SCAN_ENABLE):
            if port not in design.pins:
                raise LayoutError(f"{args.def_file}: no port {port}")
        listing = read_listing(args.listing) if args.listing else None
        netlist = Netlist(design, library)
        spares = Spares(design, library, netlist)
        cfg_gates = cfg_gates_of(design)
        check_counts(design, spares, listing, counts)
        check_reach(design, library, spares, args.limit, reach)
        check_domains(design, library, netlist, spares, cfg_gates, args.flop_limit, domains)
        check_wiring(design, netlist, spares, listing, cfg_gates, wiring)
        check_scan_enable(design, netlist, scan)
        check_listing(design, spares, listing, args.listing, groups)
    except (LayoutError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL spare check: not measured ({type(error).__name__}: {error})")
        return 1

    passed = all(section.passed for section in sections)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(render(args, sections, passed))
    failing = [section.title for section in sections if not section.passed]
    print(f"{'PASS' if passed else 'FAIL'} spare check: {len(spares.groups)} groups, {len(spares.instances())} spares, "
          f"{reach.headline}" + (f"; failing: {', '.join(failing)}" if failing else "") + f" ({args.out})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
