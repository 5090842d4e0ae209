#!/usr/bin/env python3
"""Write simulation wrappers that give the kit's RVT cell models the LVT and SLVT names of a netlist."""

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(\w+?)_ASAP7_75t_(L|SL|R)\s", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


def read_models(paths):
    models = {}
    for path in paths:
        for match in MODULE.finditer(Path(path).read_text()):
            name, ports, body = match.groups()
            ports = [port.strip() for port in (ports or "").split(",") if port.strip()]
            directions = {}
            for kind, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = kind
            models.setdefault(name, [(port, directions.get(port)) for port in ports])
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", action="append", required=True, help="cell model file of the kit")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("netlist", nargs="+")
    args = parser.parse_args()

    used = set()
    for path in args.netlist:
        used.update(CELL.findall(Path(path).read_text()))
    models = read_models(args.model)

    missing = sorted(f"{base}_ASAP7_75t_{flavour}" for base, flavour in used if f"{base}_ASAP7_75t_R" not in models)
    if missing:
        sys.exit(f"sim_cells: no model for {', '.join(missing)}")

    lines = ["`timescale 1ns/10ps", ""]
    for base, flavour in sorted(used):
        if flavour == "R":
            continue
        ports = models[f"{base}_ASAP7_75t_R"]
        undeclared = [port for port, kind in ports if kind is None]
        if undeclared:
            sys.exit(f"sim_cells: {base}_ASAP7_75t_R declares no direction for {', '.join(undeclared)}")
        names = ", ".join(port for port, _ in ports)
        lines.append(f"module {base}_ASAP7_75t_{flavour} ({names});" if ports else f"module {base}_ASAP7_75t_{flavour};")
        for port, kind in ports:
            lines.append(f"  {kind} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"  {base}_ASAP7_75t_R model ({connections});")
        lines.append("endmodule")
        lines.append("")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines))
    print(f"sim_cells: {sum(1 for _, flavour in used if flavour != 'R')} cell names mapped to RVT models")


if __name__ == "__main__":
    main()
