#!/usr/bin/env python3
"""Port timing of the hand-off views beside sign-off's timing of the same layout."""
import argparse
import csv
import fnmatch
import json
import re
import sys
from pathlib import Path

INTERFACES = [
    ("north", ["grant_*", "elig_*", "release_*"]),
    ("south", ["cpl_*", "credit_*"]),
    ("AXI4-Lite", ["s_axi_*"]),
    ("west controls", ["core_rst_n", "cfg_rst_n", "cfg_phase"]),
    ("scan", ["scan_en", "scan_in*", "scan_out*"]),
]
FIGURES = [
    ("setup", "input setup", max),
    ("hold", "input hold", max),
    ("clock_to_output_max", "clock to output, latest", max),
    ("clock_to_output_min", "clock to output, earliest", min),
]
CORNERS = ["slow", "fast"]
# a difference above this many ps is marked and must be explained
TOLERANCE_PS = 3.0


def write_wrapper(netlist, output):
    text = Path(netlist).read_text()
    match = re.search(r"\bmodule\s+cqm\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        sys.exit(f"{netlist}: no module cqm with port declarations")
    ports = [name.strip() for name in match.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]+);", match.group(2), re.M)
    declared = {}
    for direction, width, names in declarations:
        for name in names.split(","):
            declared[name.strip()] = (direction, width or "")
    missing = [name for name in ports if name not in declared]
    if missing:
        sys.exit(f"{netlist}: ports without a declaration: {', '.join(missing[:5])}")
    lines = [f"module cqm_model_top ({', '.join(ports)});"]
    for name in ports:
        direction, width = declared[name]
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    lines += [f"  cqm u_cqm (\n    {connections});", "endmodule", ""]
    Path(output).write_text("\n".join(lines))


def read_ports(path):
    ports, latencies = {}, {}
    with open(path) as table:
        for number, row in enumerate(csv.reader(table, delimiter="\t"), 1):
            if len(row) != 6:
                sys.exit(f"{path}:{number}: can't read {row}")
            if row[0] == "port":
                continue
            if row[0] == "latency":
                latencies[row[1]] = {"min": float(row[2]), "mean": float(row[3]), "max": float(row[4]),
                                     "registers": int(row[5])}
                continue
            ports[row[0]] = {key: (None if value == "-" else float(value))
                             for key, value in zip(["setup", "hold", "clock_to_output_max", "clock_to_output_min"], row[2:])}
    return ports, latencies


def interface_of(port):
    base = port.split("[")[0]
    for name, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return name
    return None


def worst(ports, interface, figure, pick):
    values = [figures[figure] for port, figures in ports.items()
              if interface_of(port) == interface and figures[figure] is not None]
    return pick(values) if values else None


def cell(value):
    return "" if value is None else f"{value:.1f}"


def difference(value, reference):
    if value is None or reference is None:
        return ""
    delta = value - reference
    mark = " *" if abs(delta) > TOLERANCE_PS else ""
    return f"{delta:+.1f}{mark}"


def rst_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {entry}" for entry in row[1:]]
    return lines + [""]


def liberty_insertion(path):
    text = Path(path).read_text()
    found = {}
    for kind in ["min_clock_tree_path", "max_clock_tree_path"]:
        match = re.search(r"timing_type\s*:\s*\"?" + kind + r"\"?\s*;.*?cell_rise\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]*)\"", text, re.S)
        if match:
            numbers = [float(value) for value in match.group(1).replace("\\", "").split(",")]
            found[kind] = numbers[0]
    return found


def write_table(folder, report, views, output):
    folder = Path(folder)
    signoff_figures = json.loads(Path(report).read_text()).get("figures", {})
    lines = []
    missing = []
    for corner in CORNERS:
        rows = []
        loaded = {}
        for source in ["signoff", "views"]:
            for mode in ["func", "shift"]:
                path = folder / f"{source}_{mode}_{corner}.tsv"
                if not path.exists():
                    missing.append(str(path))
                    continue
                loaded[source, mode] = read_ports(path)
        model_path = folder / f"model_func_{corner}.tsv"
        if model_path.exists():
            loaded["model", "func"] = read_ports(model_path)
        else:
            missing.append(str(model_path))
        for mode in ["func", "shift"]:
            for interface, _ in INTERFACES:
                if mode == "shift" and interface != "scan":
                    continue
                for figure, label, pick in FIGURES:
                    signoff = worst(loaded.get(("signoff", mode), ({}, {}))[0], interface, figure, pick)
                    view = worst(loaded.get(("views", mode), ({}, {}))[0], interface, figure, pick)
                    model = worst(loaded.get(("model", mode), ({}, {}))[0], interface, figure, pick) if mode == "func" else None
                    if signoff is None and view is None and model is None:
                        continue
                    rows.append([interface, mode, label, cell(signoff), cell(view), difference(view, signoff),
                                 cell(model), difference(model, signoff)])
        lines += [f"{corner.capitalize()} corner", "-" * (len(corner) + 7), ""]
        lines += rst_table(["interface", "mode", "figure (ps)", "sign-off", "views", "views - sign-off",
                            "Liberty", "Liberty - sign-off"], rows, [12, 6, 22, 10, 10, 10, 10, 10])

        rows = []
        for mode in ["func", "shift"]:
            signoff_latency = loaded.get(("signoff", mode), ({}, {}))[1]
            view_latency = loaded.get(("views", mode), ({}, {}))[1]
            for clock in sorted(set(signoff_latency) | set(view_latency)):
                signoff = signoff_latency.get(clock, {})
                view = view_latency.get(clock, {})
                rows.append([mode, clock, cell(signoff.get("mean")), cell(view.get("mean")),
                             difference(view.get("mean"), signoff.get("mean")),
                             f"{signoff.get('registers', 0)} / {view.get('registers', 0)}"])
        lines += rst_table(["mode", "clock", "sign-off mean (ps)", "views mean (ps)", "views - sign-off",
                            "registers clocked (sign-off / views)"], rows, [8, 10, 14, 14, 12, 20])
        insertion = liberty_insertion(Path(views) / f"cqm_{corner}.lib")
        if len(insertion) == 2:
            lines += [f"The Liberty view gives core_clk an insertion delay from "
                      f"{insertion['min_clock_tree_path']:.1f} ps to {insertion['max_clock_tree_path']:.1f} ps "
                      f"at its smallest input slew.", ""]
        else:
            missing.append(f"clock tree paths in cqm_{corner}.lib")
    reported = signoff_figures.get("clock_latency_ns")
    if reported is not None:
        lines += [f"Sign-off's report gives clock_latency_ns = {reported:.6f} for the whole run.", ""]
    Path(output).write_text("\n".join(lines))
    if missing:
        print("views timing: missing " + ", ".join(missing))
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="a top module that holds the block's Liberty view")
    wrapper.add_argument("netlist")
    wrapper.add_argument("output")
    table = commands.add_parser("table", help="the comparison as RST")
    table.add_argument("folder")
    table.add_argument("report")
    table.add_argument("views")
    table.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if args.command == "wrapper":
        write_wrapper(args.netlist, args.output)
        return 0
    return write_table(args.folder, args.report, args.views, args.output)


if __name__ == "__main__":
    sys.exit(main())
