#!/usr/bin/env python3
"""Copy a flat netlist with one connection changed, as a bad input that a simulation check must fail."""

import argparse
import re
import sys
from pathlib import Path


def instance_span(text, name):
    """Start and end of the connection list of the instance called name."""
    escaped = re.escape("\\" + name) + r"\s+\(" if not re.fullmatch(r"\w+", name) else r"\b" + re.escape(name) + r"\s+\("
    matches = list(re.finditer(escaped, text))
    if len(matches) != 1:
        sys.exit(f"netlist_fault: instance {name} found {len(matches)} times")
    start = matches[0].end()
    end = text.index(");", start)
    return start, end


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\s*\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"netlist_fault: {name} has no pin {pin}")
    return match.group(1).strip()


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    connections, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"netlist_fault: {name} has no pin {pin}")
    return text[:start] + connections + text[end:]


def chain_members(order_path, chain):
    members = {}
    for line in Path(order_path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) == 4 and int(fields[0]) == chain:
            members[int(fields[1])] = fields[2]
    return [members[position] for position in sorted(members)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--skip-flop", nargs=2, type=int, metavar=("CHAIN", "POSITION"),
                        help="feed the next flop of the chain from the input of this one")
    action.add_argument("--cut", nargs=2, metavar=("INSTANCE", "PIN"), help="leave a pin unconnected")
    parser.add_argument("--order", help="chain order report, for --skip-flop")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    if args.skip_flop:
        chain, position = args.skip_flop
        if not args.order:
            sys.exit("netlist_fault: --skip-flop needs --order")
        members = chain_members(args.order, chain)
        if not 0 <= position < len(members) - 1:
            sys.exit(f"netlist_fault: chain {chain} has no flop after position {position}")
        skipped = members[position]
        net = pin_net(text, skipped, "SI")
        text = set_pin(text, members[position + 1], "SI", net)
        print(f"netlist_fault: chain {chain} skips {skipped}, so it is one flop shorter")
    else:
        instance, pin = args.cut
        text = set_pin(text, instance, pin, "")
        print(f"netlist_fault: {instance} pin {pin} left unconnected")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
