#!/usr/bin/env python3
"""Where the units of cqm, and register access in particular, are placed in a DEF."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from lefdef import (LayoutError, component_box, core_box, def_units, is_physical, pin_location, read_def,
                    read_library, routing_elements)

# the groups and their order are those of the unit picture, so its colours and these counts agree
UNITS = (("counter bank", r"u_counter_bank\.", 0),
         ("history", r"u_history\.", 1),
         ("completion", r"u_completion\.", 2),
         ("credit pools", r"u_credit_pools\.", 3),
         ("register access", r"(u_csr|u_axi_slave|u_cfg_clock|u_cfg_reset_sync|cfg_reset)", 4),
         ("grant ingress", r"u_grant_ingress\.", 7))
VOTE_PASSES = 12
VOTE_NET_LIMIT = 64

# forward groups start at registers and end at register data pins, backward groups the other way
PATHS = (("write data", "forward", [r"u_axi_slave\.wr_data", r"u_axi_slave\.wr_strb"]),
         ("write address and enable", "forward", [r"u_axi_slave\.wr_addr"]),
         ("counter read mux", "backward", [r"u_csr\.far_data"]),
         ("pool and local read mux", "backward", [r"u_csr\.near_data"]),
         ("AXI inputs", "forward", [r"PIN:s_axi_"]),
         ("AXI outputs", "backward", [r"PIN:s_axi_"]))
NOT_DATA_PINS = {"CLK", "SI", "SE"}


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    for unit, pattern, _ in UNITS:
        if re.match(pattern, plain(name)):
            return unit
    return None


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def mean(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def bounds(points):
    return (min(point[0] for point in points), min(point[1] for point in points),
            max(point[0] for point in points), max(point[1] for point in points))


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Layout:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.scale = design.units
        self.places = {}
        self.logic = set()
        self.sequential = set()
        self.outputs = {}
        for name, component in design.components.items():
            master = library.master(component["master"], name)
            box = component_box(design, library, name)
            if box is None:
                raise LayoutError(f"instance {name} is not placed")
            self.places[name] = centre(box)
            if master["class"] == "BLOCK" or "CLK" in master["pins"]:
                self.sequential.add(name)
            if master["class"] == "CORE" and not is_physical(master):
                self.logic.add(name)
            self.outputs[name] = {pin for pin, data in master["pins"].items() if data["direction"] == "OUTPUT"}
        for name, pin in design.pins.items():
            location = pin_location(pin)
            if location is not None and pin["use"] not in ("POWER", "GROUND"):
                self.places["PIN:" + name] = location
        self.nets_of = defaultdict(list)
        self.driver = {}
        self.loads = defaultdict(list)
        for net in design.nets.values():
            if net["use"] in ("POWER", "GROUND"):
                continue
            for instance, pin in net["connections"]:
                if instance == "PIN":
                    key = "PIN:" + pin
                    if design.pins.get(pin, {}).get("direction") == "OUTPUT":
                        self.loads[net["name"]].append((key, pin))
                    else:
                        self.driver[net["name"]] = (key, pin)
                    continue
                self.nets_of[instance].append((net["name"], pin))
                if pin in self.outputs.get(instance, ()):
                    self.driver[net["name"]] = (instance, pin)
                else:
                    self.loads[net["name"]].append((instance, pin))

    def um(self, value):
        return value / self.scale

    def point(self, point):
        return f"({self.um(point[0]):.1f}, {self.um(point[1]):.1f})"

    def box(self, box):
        return (f"x {self.um(box[0]):.1f} to {self.um(box[2]):.1f}, "
                f"y {self.um(box[1]):.1f} to {self.um(box[3]):.1f}")

    def pin_edge(self, name):
        x, y = self.places["PIN:" + name]
        die = self.design.die
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(gaps, key=gaps.get)

    def labels(self):
        label = {}
        order = {unit: group for unit, _, group in UNITS}
        for name in self.design.components:
            unit = unit_of(name)
            if unit is not None:
                label[name] = unit
        for _ in range(VOTE_PASSES):
            found = {}
            for name in self.design.components:
                if name in label:
                    continue
                votes = Counter()
                for net, _ in self.nets_of.get(name, ()):
                    members = [instance for instance, _ in self.design.nets[net]["connections"] if instance != "PIN"]
                    if len(members) > VOTE_NET_LIMIT:
                        continue
                    for other in members:
                        if other in label:
                            votes[label[other]] += 1
                if votes:
                    found[name] = min(votes, key=lambda unit: (-votes[unit], order[unit]))
            if not found:
                break
            label.update(found)
        return label

    def trace(self, direction, starts):
        """Cells, end points and nets of the logic cone from starts, each end point as (instance, pin)."""
        cells, ends, nets = set(), set(), set()
        queue = []
        if direction == "forward":
            for start in starts:
                queue += [net for net, pin in self.nets_of.get(start, ()) if pin in self.outputs.get(start, ())]
                queue += [net for net, (instance, _) in self.driver.items() if instance == start]
            seen = set()
            while queue:
                net = queue.pop()
                if net in seen:
                    continue
                seen.add(net)
                for instance, pin in self.loads.get(net, ()):
                    if instance.startswith("PIN:"):
                        ends.add((instance, pin))
                    elif instance in self.sequential:
                        if pin not in NOT_DATA_PINS:
                            ends.add((instance, pin))
                    elif instance not in cells:
                        cells.add(instance)
                        queue += [out for out, out_pin in self.nets_of[instance] if out_pin in self.outputs[instance]]
            # keep only the cells and nets that lead to an end point
            useful = self.backward_cells(ends, cells)
            cells &= useful
            nets = {net for net in seen if self.driver.get(net, (None,))[0] in cells | set(starts)
                    and any(load in cells or (load, pin) in ends for load, pin in self.loads[net])}
            return cells, ends, nets
        for start in starts:
            if start.startswith("PIN:"):
                queue += [net for net, loads in self.loads.items() if any(load == start for load, _ in loads)]
            else:
                queue += [net for net, pin in self.nets_of.get(start, ())
                          if pin not in self.outputs[start] and pin not in NOT_DATA_PINS]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            nets.add(net)
            instance, pin = self.driver[net]
            if instance.startswith("PIN:") or instance in self.sequential:
                ends.add((instance, pin))
            elif instance not in cells:
                cells.add(instance)
                queue += [other for other, other_pin in self.nets_of[instance] if other_pin not in self.outputs[instance]]
        return cells, ends, nets

    def backward_cells(self, ends, cells):
        useful = set()
        queue = [net for instance, pin in ends for net, net_pin in self.nets_of.get(instance, ()) if net_pin == pin]
        queue += [net for net, loads in self.loads.items() for load in loads if load in ends and load[0].startswith("PIN:")]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            instance, _ = self.driver[net]
            if instance in cells and instance not in useful:
                useful.add(instance)
                queue += [other for other, pin in self.nets_of[instance] if pin not in self.outputs[instance]]
        return useful

    def hpwl(self, net):
        members = [self.places[instance if instance != "PIN" else "PIN:" + pin]
                   for instance, pin in self.design.nets[net]["connections"]
                   if (instance if instance != "PIN" else "PIN:" + pin) in self.places]
        if len(members) < 2:
            return 0
        box = bounds(members)
        return box[2] - box[0] + box[3] - box[1]


def routed_lengths(path, library, wanted):
    design = read_def(path, keep_routing=lambda net: net["name"] in wanted)
    lengths = {}
    for name in wanted:
        net = design.nets[name]
        if not net["routed"]:
            raise LayoutError(f"net {name} is not routed in {path}")
        total = 0
        for kind, _, rect, _ in routing_elements(design, library, net["routing"] or [], False, net["rule"]):
            if kind == "wire":
                width = min(rect[2] - rect[0], rect[3] - rect[1])
                total += max(rect[2] - rect[0], rect[3] - rect[1]) - width
        lengths[name] = total
    return lengths


def starts_of(layout, patterns):
    found = []
    for pattern in patterns:
        if pattern.startswith("PIN:"):
            found += [key for key in layout.places if key.startswith("PIN:") and re.match(pattern, key)]
        else:
            found += [name for name in layout.design.components if re.match(pattern, plain(name))]
    return sorted(set(found))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--routed", action="store_true", help="add the routed length of each net group")
    args = parser.parse_args()

    try:
        library = read_library(args.lef, def_units(args.def_file))
        design = read_def(args.def_file)
        if not design.components or not design.nets:
            raise LayoutError(f"{args.def_file}: no COMPONENTS or no NETS")
        layout = Layout(design, library)
        core = core_box(design, library)
        label = layout.labels()
        groups = []
        for name, direction, patterns in PATHS:
            starts = starts_of(layout, patterns)
            wanted = "INPUT" if direction == "forward" else "OUTPUT"
            starts = [start for start in starts if not start.startswith("PIN:")
                      or design.pins[start[4:]]["direction"] == wanted]
            if not starts:
                raise LayoutError(f"{name}: nothing in the DEF matches {', '.join(patterns)}")
            cells, ends, nets = layout.trace(direction, starts)
            if not ends:
                raise LayoutError(f"{name}: the cone from {len(starts)} starts reaches no register or pin")
            groups.append((name, direction, starts, cells, ends, nets))
        lengths = {}
        if args.routed:
            wanted = set().union(*(group[5] for group in groups))
            lengths = routed_lengths(args.def_file, library, wanted)
    except (LayoutError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL unit placement: not measured ({type(error).__name__}: {error})")
        return 1

    um = layout.um
    die = design.die
    print(f"unit placement of {args.def_file}")
    print(f"die {um(die[2] - die[0]):.3f} x {um(die[3] - die[1]):.3f} um, core {layout.box(core)}")

    edges = Counter(layout.pin_edge(name) for name in design.pins if "PIN:" + name in layout.places)
    west = [layout.places["PIN:" + name] for name in design.pins
            if "PIN:" + name in layout.places and layout.pin_edge(name) == "west"]
    axi = [layout.places[key] for key in layout.places if key.startswith("PIN:s_axi_")]
    print("pins per edge: " + ", ".join(f"{edge} {edges[edge]}" for edge in ("north", "south", "west", "east")))
    if west:
        print(f"west pins: {len(west)}, y {um(min(p[1] for p in west)):.1f} to {um(max(p[1] for p in west)):.1f}, "
              f"centroid {layout.point(mean(west))}")
    if axi:
        print(f"AXI pins: {len(axi)}, centroid {layout.point(mean(axi))}")

    logic = sorted(layout.logic)
    third = (core[2] - core[0]) / 3
    print()
    print("unit             registers  reg centroid    reg box                           cells  share  "
          "cell centroid   west/mid/east third")
    for unit, _, _ in UNITS:
        registers = [layout.places[name] for name in layout.sequential if unit_of(name) == unit
                     and name in layout.logic]
        cells = [layout.places[name] for name in logic if label.get(name) == unit]
        if not cells:
            print(f"{unit:16s} no cells")
            continue
        thirds = Counter(min(int((point[0] - core[0]) // third), 2) for point in cells)
        split = "/".join(f"{100 * thirds[index] / len(cells):.0f}" for index in range(3))
        register_text = (f"{len(registers):9d}  {layout.point(mean(registers)):14s}  {layout.box(bounds(registers)):32s}"
                         if registers else f"{0:9d}  {'':14s}  {'':32s}")
        print(f"{unit:16s} {register_text}  {len(cells):5d}  {100 * len(cells) / len(logic):4.1f}%  "
              f"{layout.point(mean(cells)):14s}  {split} %")
    print(f"{len(label)} of {len(design.components)} instances given a unit, {len(logic)} logic cells")

    for module in ("u_axi_slave", "u_csr"):
        registers = [layout.places[name] for name in layout.sequential if plain(name).startswith(module + ".")]
        if registers:
            near = sum(1 for point in registers if point[0] - core[0] < third)
            print(f"{module}: {len(registers)} registers, centroid {layout.point(mean(registers))}, "
                  f"box {layout.box(bounds(registers))}, {near} in the west third")

    print()
    print("register access registers by name: count, centroid, x range")
    named = defaultdict(list)
    for name in layout.sequential:
        if plain(name).startswith(("u_axi_slave.", "u_csr.")):
            named[re.sub(r"(\[\d+\])+$", "", re.sub(r"\$.*", "", plain(name)))].append(layout.places[name])
    for name, points in sorted(named.items(), key=lambda item: mean(item[1])[0]):
        print(f"    {name:32s} {len(points):3d}  {layout.point(mean(points)):14s}  "
              f"{um(min(p[0] for p in points)):.1f} to {um(max(p[0] for p in points)):.1f}")

    print()
    for name, direction, starts, cells, ends, nets in groups:
        start_points = [layout.places[start] for start in starts]
        end_points = [layout.places[instance] for instance, _ in ends]
        end_units = Counter(unit_of(instance) or ("pins" if instance.startswith("PIN:") else "other")
                            for instance, _ in ends)
        inside = {net for net in nets if layout.driver[net][0] in cells}
        edge = nets - inside
        widest = farthest = farthest_west = 0
        for start in starts:
            own = [layout.places[instance] for instance, _ in layout.trace(direction, [start])[1]]
            if not own:
                continue
            here = layout.places[start]
            widest = max(widest, len(own))
            farthest = max(farthest, max(manhattan(here, point) for point in own))
            farthest_west = max(farthest_west, max(manhattan((core[0], here[1]), point) for point in own))
        print(f"{name} ({direction}): {len(starts)} starts, {len(ends)} ends, at most {widest} from one start, "
              f"{len(cells)} cells, {len(nets)} nets")
        print("    ends by unit: " + ", ".join(f"{unit} {count}" for unit, count in end_units.most_common()))
        cell_units = Counter(label.get(cell, "none") for cell in cells)
        print("    cells by unit: " + ", ".join(f"{unit} {count}" for unit, count in cell_units.most_common()))
        print(f"    start centroid {layout.point(mean(start_points))}, ends centroid {layout.point(mean(end_points))}, "
              f"ends box {layout.box(bounds(end_points))}")
        if cells:
            print(f"    cells centroid {layout.point(mean([layout.places[cell] for cell in cells]))}")
        line = f"    farthest end {um(farthest):.1f} um from its start"
        if not starts[0].startswith("PIN:"):
            line += f", {um(farthest_west):.1f} um with the starts moved to the west core edge"
        print(line)
        for part, group_nets in (("nets of the cells", inside), ("nets of the registers or pins", edge)):
            line = f"    {part}: {len(group_nets)}, HPWL {um(sum(layout.hpwl(net) for net in group_nets)):.0f} um"
            if lengths:
                line += f", routed {um(sum(lengths[net] for net in group_nets)):.0f} um"
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
