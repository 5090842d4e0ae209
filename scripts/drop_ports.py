#!/usr/bin/env python3
"""Copy a flat structural netlist with some output ports turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True, help="output port to drop, by base name")
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            sys.exit(f"drop_ports: output {port} declared {count} times in {args.netlist}")
        header = re.compile(r"(module\s+\w+\s*\()(.*?)(\);)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            sys.exit(f"drop_ports: {port} is not in the port list of {args.netlist}")
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:match.start(2)] + "\n    " + kept + "\n" + text[match.end(2):]
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
