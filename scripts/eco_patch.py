#!/usr/bin/env python3
"""Find the netlist change of a functional ECO: the gates that make a routed netlist do what a
resynthesized netlist does, found by matching registers by name and nets by simulation."""

import argparse
import gzip
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

WORDS = 512
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


# liberty functions

def read_liberty(paths):
    """Cells with their pins' directions and functions, and the state of a flop. A cell's text
    runs to the next cell, and a pin's to the next pin or storage group."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            if name not in cells:
                cells[name] = parse_cell(text[start:end])
    return cells


GROUP = re.compile(r"\n\s*(pin|ff|latch|bus|bundle|pg_pin|statetable)\s*\(\s*\"?([\w,\s]+?)\"?\s*\)\s*\{")


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "state": None, "clock_gate": "clock_gating_integrated_cell" in body}
    groups = list(GROUP.finditer(body))
    for index, match in enumerate(groups):
        end = groups[index + 1].start() if index + 1 < len(groups) else len(body)
        text = body[match.end():end]
        kind = match.group(1)
        if kind == "pin":
            pin = match.group(2).strip()
            direction = re.search(r"direction\s*:\s*(\w+)", text)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", text)
            if direction and direction.group(1) == "output":
                cell["outputs"][pin] = function.group(1) if function else None
            elif direction and direction.group(1) == "input":
                cell["inputs"].append(pin)
        elif kind in ("ff", "latch"):
            state, state_bar = [name.strip() for name in match.group(2).split(",")]
            next_state = re.search(r"(?:next_state|data_in)\s*:\s*\"([^\"]*)\"", text)
            cell["state"] = (kind, state, state_bar, next_state.group(1) if next_state else None)
    return cell


TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def to_python(expression):
    """Liberty function to a Python expression over numpy words."""
    out = []
    previous_operand = False
    for name, symbol in TOKEN.findall(expression):
        if name:
            if previous_operand:
                out.append("&")
            if name in ("1", "0"):
                out.append("ONE" if name == "1" else "ZERO")
            else:
                out.append(f"v['{name}']")
            previous_operand = True
        elif symbol in "!~":
            if previous_operand:
                out.append("&")
            out.append("~")
            previous_operand = False
        elif symbol in "*&":
            out.append("&")
            previous_operand = False
        elif symbol in "+|":
            out.append("|")
            previous_operand = False
        elif symbol == "^":
            out.append("^")
            previous_operand = False
        elif symbol == "(":
            if previous_operand:
                out.append("&")
            out.append("(")
            previous_operand = False
        elif symbol == ")":
            out.append(")")
            previous_operand = True
        elif symbol == "'":
            out.insert(len(out) - 1, "~")
        elif symbol.strip():
            raise ValueError(f"liberty function {expression!r}: unknown symbol {symbol!r}")
    return compile("".join(out), expression, "eval")


# netlists

INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", re.M)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


class Netlist:
    def __init__(self, path, cells):
        text = Path(path).read_text()
        body = text[text.index(";", text.index("module")) + 1:]
        self.inputs, self.outputs = [], []
        for kind, high, low, name in PORT.findall(body):
            bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.instances = {}
        self.aliases = {}
        for target, source in ASSIGN.findall(body):
            self.aliases[clean(target)] = clean(source)
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                net = net.strip()
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                    for bit, name_of_bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{bit}]"] = name_of_bit
                elif net:
                    connections[pin] = clean(net)
            self.instances[clean(name)] = (master, connections)
        self.cells = cells
        self.index()

    def index(self):
        cells = self.cells
        self.driver = {}
        for name, (master, connections) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin in cell["outputs"]:
                if pin in connections:
                    self.driver[connections[pin]] = (name, pin)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 10:
            net = self.aliases[net]
            seen += 1
        return net


def patched(netlist, report):
    """A copy of the netlist with the patch applied, for a check by simulation."""
    copy = Netlist.__new__(Netlist)
    copy.inputs, copy.outputs, copy.cells = netlist.inputs, netlist.outputs, netlist.cells
    copy.aliases = dict(netlist.aliases)
    copy.instances = {name: (master, dict(connections)) for name, (master, connections) in netlist.instances.items()}
    added = {cell["name"] for cell in report["cells"]}
    for cell in report["cells"]:
        copy.instances[cell["name"]] = (cell["master"], {pin: net for pin, net in cell["pins"].items() if net})
    for move in report["moves"]:
        if move["kind"] == "splice":
            for name, (master, connections) in copy.instances.items():
                if name in added:
                    continue
                for pin, net in connections.items():
                    if net == move["net"] and pin not in netlist.cells.get(master, {"outputs": {}})["outputs"]:
                        connections[pin] = move["to"]
        elif move["kind"] == "endpoint":
            instance, pin = move["pin"].rsplit("/", 1)
            copy.instances[instance][1][pin] = move["to"]
        else:
            copy.aliases[move["port"]] = move["to"]
    copy.index()
    return copy


def constant(net):
    return net in ("1'b0", "1'b1", "1'h0", "1'h1")


class Simulator:
    """Two-state simulation of every combinational net, 64 words of random patterns at a time,
    with registers, macro outputs and ports as free inputs."""

    def __init__(self, netlist, sources):
        self.netlist = netlist
        self.sources = sources
        self.code = {}
        self.order = []
        self.registers = {}
        self.endpoints = {}
        cells = netlist.cells
        for name, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None and not master.startswith("fakeregfile"):
                continue
            if cell is None or (not cell["state"] and not cell["clock_gate"]
                                and (not cell["outputs"] or any(function is None for function in cell["outputs"].values()))):
                # a macro: its outputs are free, its inputs are compared
                for pin, net in connections.items():
                    if pin.startswith("rdata_out"):
                        self.registers[net] = ("macro", f"{name}/{pin}")
                    elif not pin.endswith("clk"):
                        self.endpoints[f"{name}/{pin}"] = net
                continue
            if cell["clock_gate"]:
                for pin in cell["inputs"]:
                    if pin in ("ENA", "SE") and pin in connections:
                        self.endpoints[f"{name}/{pin}"] = connections[pin]
                for pin in cell["outputs"]:
                    if pin in connections:
                        self.registers[connections[pin]] = ("clock",)
                continue
            if cell["state"]:
                self.endpoints[name] = connections.get("D")
                for pin in cell["outputs"]:
                    if pin in connections:
                        self.registers[connections[pin]] = ("register", name, master, pin)
                continue
            if not cell["outputs"]:
                continue
            self.order.append(name)
        self.levelize()

    def levelize(self):
        netlist = self.netlist
        cells = netlist.cells
        ready = set(self.registers) | set(netlist.inputs)
        pending = {}
        users = defaultdict(list)
        for name in self.order:
            master, connections = netlist.instances[name]
            inputs = [netlist.resolve(connections[pin]) for pin in cells[master]["inputs"] if pin in connections]
            waiting = [net for net in inputs if net not in ready and not constant(net)]
            pending[name] = len(set(waiting))
            for net in set(waiting):
                users[net].append(name)
        queue = [name for name, count in pending.items() if count == 0]
        order = []
        while queue:
            name = queue.pop()
            order.append(name)
            master, connections = netlist.instances[name]
            for pin in cells[master]["outputs"]:
                net = connections.get(pin)
                if net is None:
                    continue
                for user in users.get(net, ()):
                    pending[user] -= 1
                    if pending[user] == 0:
                        queue.append(user)
        if len(order) != len(self.order):
            stuck = [name for name, count in pending.items() if count > 0][:5]
            raise SystemExit(f"eco_patch: combinational loop or undriven input near {stuck}")
        self.order = order

    def gates(self):
        """Each gate in order with its input nets and its outputs' nets and functions."""
        if not hasattr(self, "_gates"):
            netlist = self.netlist
            self._gates = []
            for name in self.order:
                master, connections = netlist.instances[name]
                cell = netlist.cells[master]
                inputs = {pin: netlist.resolve(connections[pin]) if pin in connections else "1'b0"
                          for pin in cell["inputs"]}
                outputs = [(connections[pin], function_code(function)) for pin, function in cell["outputs"].items()
                           if pin in connections and function is not None]
                self._gates.append((name, inputs, outputs))
        return self._gates

    def run(self, overrides=None, base=None):
        """Values of every net. With overrides, the given nets take the given values, and with a
        base only the gates behind them are evaluated again."""
        netlist = self.netlist
        cells = netlist.cells
        overrides = overrides or {}
        if base is None:
            values = {"1'b0": np.zeros(WORDS, np.uint64), "1'b1": np.full(WORDS, ONES)}
            values["1'h0"], values["1'h1"] = values["1'b0"], values["1'b1"]
            for net in netlist.inputs:
                values[net] = self.sources(("port", net))
            for net, source in self.registers.items():
                if source[0] == "clock":
                    values[net] = np.zeros(WORDS, np.uint64)
                elif source[0] == "macro":
                    values[net] = self.sources(source)
                else:
                    values[net] = register_output(cells[source[2]], source[3], self.sources(("register", source[1])))
            dirty = None
        else:
            values = dict(base)
            dirty = set(overrides)
        values.update(overrides)
        for name, inputs, outputs in self.gates():
            if dirty is not None and not any(net in dirty for net in inputs.values()):
                continue
            local = {pin: values[net] for pin, net in inputs.items()}
            for net, code in outputs:
                if net in overrides:
                    continue
                value = eval(code, {"v": local, "ONE": ONES, "ZERO": np.uint64(0)})
                if dirty is not None:
                    if np.array_equal(value, values.get(net)):
                        continue
                    dirty.add(net)
                values[net] = value
        for alias, source in netlist.aliases.items():
            if source in values:
                values[alias] = values[source]
        return values


_CODE = {}


def register_output(cell, pin, data):
    """Output of a flop that holds data, taken at its D pin with scan enable low."""
    kind, state, state_bar, next_state = cell["state"]
    zero = np.zeros_like(data)
    held = eval(function_code(next_state), {"v": defaultdict(lambda: zero, D=data), "ONE": ONES, "ZERO": np.uint64(0)})
    return eval(function_code(cell["outputs"][pin]), {"v": {state: held, state_bar: ~held}, "ONE": ONES, "ZERO": np.uint64(0)})


def function_code(function):
    if function not in _CODE:
        _CODE[function] = to_python(function)
    return _CODE[function]


def parse_function(expression):
    """Liberty function as a tree of ('not', x), ('and', x, y), ('or', x, y), ('xor', x, y),
    pin names and the constants 0 and 1."""
    tokens = [name or symbol for name, symbol in TOKEN.findall(expression) if (name or symbol).strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token in ("!", "~"):
            node = ("not", unary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"liberty function {expression!r}: unbalanced")
        else:
            node = token
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = unary()
        while peek() is not None and (peek() in ("*", "&", "!", "~", "(") or re.fullmatch(r"\w+", peek())):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"liberty function {expression!r}: trailing {tokens[position:]}")
    return tree


class Prover:
    """Proofs that a net of one netlist equals a net of another, each cut at registers, ports
    and macro outputs, by a satisfiability solver on their miter."""

    def __init__(self, solver, work):
        self.solver = solver
        self.work = Path(work)
        self.work.mkdir(parents=True, exist_ok=True)
        self.count = 0

    def cone(self, simulator, net, prefix, lines, declared, done):
        netlist = simulator.netlist
        stack = [netlist.resolve(net)]
        while stack:
            net = stack[-1]
            if net in done:
                stack.pop()
                continue
            if constant(net):
                done[net] = "true" if net.endswith("1") else "false"
                stack.pop()
                continue
            source = simulator.registers.get(net)
            if net in netlist.inputs or source is not None:
                if source is None:
                    variable = "port_" + re.sub(r"\W", "_", net)
                    expression = variable
                elif source[0] == "clock":
                    variable, expression = None, "false"
                elif source[0] == "macro":
                    variable = "macro_" + re.sub(r"\W", "_", source[1])
                    expression = variable
                else:
                    variable = "reg_" + re.sub(r"\W", "_", source[1])
                    cell = netlist.cells[source[2]]
                    _, state, state_bar, next_state = cell["state"]
                    held = smt_of(parse_function(next_state), lambda pin: variable if pin == "D" else "false")
                    expression = smt_of(parse_function(cell["outputs"][source[3]]),
                                        lambda pin: held if pin == state else f"(not {held})")
                if variable and variable not in declared:
                    declared.add(variable)
                    lines.append(f"(declare-const {variable} Bool)")
                done[net] = expression
                stack.pop()
                continue
            if net not in netlist.driver:
                raise SystemExit(f"eco_patch: {net} has no driver in the cone")
            gate, pin_out = netlist.driver[net]
            master, connections = netlist.instances[gate]
            cell = netlist.cells[master]
            inputs = {pin: netlist.resolve(connections[pin]) if pin in connections else "1'b0" for pin in cell["inputs"]}
            pending = [input_net for input_net in inputs.values() if input_net not in done]
            if pending:
                stack.extend(pending)
                continue
            name = f"{prefix}{len(done)}"
            lines.append(f"(define-fun {name} () Bool {smt_of(parse_function(cell['outputs'][pin_out]), lambda pin: done[inputs[pin]])})")
            done[net] = name
            stack.pop()
        return done[netlist.resolve(net)]

    def equal(self, first, first_net, second, second_net):
        """True if proved equal, False if a difference is found; an undecided proof stops."""
        lines, declared = [], set()
        left = self.cone(first, first_net, "a", lines, declared, {})
        right = self.cone(second, second_net, "b", lines, declared, {})
        lines.append(f"(assert (not (= {left} {right})))")
        lines.append("(check-sat)")
        self.count += 1
        path = self.work / f"miter_{self.count}.smt2"
        path.write_text("\n".join(lines) + "\n")
        result = subprocess.run([self.solver, "-T:120", str(path)], capture_output=True, text=True)
        answer = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
        if answer == "unsat":
            path.unlink()
            return True
        if answer == "sat":
            return False
        raise SystemExit(f"eco_patch: the solver gave no answer on {path}: {result.stdout} {result.stderr}")


def smt_of(tree, leaf):
    if isinstance(tree, str):
        if tree in ("0", "1"):
            return "true" if tree == "1" else "false"
        return leaf(tree)
    if tree[0] == "not":
        return f"(not {smt_of(tree[1], leaf)})"
    return f"({tree[0]} {smt_of(tree[1], leaf)} {smt_of(tree[2], leaf)})"


def pattern_source(seed, biases):
    """Random values of every free input by name. A biased register takes one of its listed
    values (or one a bit away) in half of the patterns of the first half, so a match must also hold on free ones."""
    rng = np.random.default_rng(seed)
    cache = {}
    half = np.arange(WORDS * 64) < WORDS * 32
    bias_choice = {register: rng.integers(0, len(values), WORDS * 64) for register, values in biases}
    # half of the biased values get one bit flipped, so that decodes a bit apart are told apart
    bias_flip = {register: np.where(rng.integers(0, 2, WORDS * 64) == 1, 1 << rng.integers(0, 12, WORDS * 64), 0)
                 for register, _ in biases}
    bias_on = {register: half & (rng.integers(0, 2, WORDS * 64) == 1) for register, _ in biases}

    def sources(key):
        if key not in cache:
            value = rng.integers(0, 2**63, WORDS, dtype=np.uint64) * np.uint64(2) + \
                    rng.integers(0, 2, WORDS, dtype=np.uint64)
            if key[0] == "register":
                for register, values in biases:
                    match = re.fullmatch(re.escape(register) + r"(?:\[(\d+)\])?\$.*", key[1])
                    if match:
                        bit = int(match.group(1) or 0)
                        picked = np.array(values)[bias_choice[register]] ^ bias_flip[register]
                        chosen = ((picked >> bit) & 1).astype(np.uint8)
                        free = np.unpackbits(value.view(np.uint8), bitorder="little")
                        mixed = np.where(bias_on[register], chosen, free)
                        value = np.packbits(mixed, bitorder="little").view(np.uint64)
            cache[key] = value
        return cache[key]

    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--bias", action="append", default=[],
                        help="REGISTER=VALUE,VALUE: a register bus drawn from these values half of the time")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output ports left out of the comparison (scan outputs, stitched later)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--debug", action="store_true")
    parser.add_argument("--solver", default="z3", help="a satisfiability solver that reads SMT-LIB 2")
    parser.add_argument("--work", default="build/eco_patch", help="folder for the solver's inputs")
    parser.add_argument("--report", required=True)
    parser.add_argument("--listing", help="the patch as lines for the layout script")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    unknown = sorted({master for netlist in (old, new) for master, _ in netlist.instances.values()
                      if master not in cells and not master.startswith("fakeregfile")
                      and not master.startswith(("TAPCELL", "FILLER", "DECAP"))})
    if unknown:
        raise SystemExit(f"eco_patch: no liberty function for {', '.join(unknown)}")

    biases = []
    for item in args.bias:
        register, values = item.split("=")
        choices = []
        for item_value in values.split(","):
            low, _, high = item_value.partition("-")
            choices.extend(range(int(low, 0), int(high or low, 0) + 1, 4 if high else 1))
        biases.append((register, choices))
    sources = pattern_source(args.seed, biases)
    old_sim = Simulator(old, sources)
    new_sim = Simulator(new, sources)
    old_values = old_sim.run()
    new_values = new_sim.run()
    common = sorted(name for name, net in new_sim.endpoints.items()
                    if name in old_sim.endpoints and net is not None and old_sim.endpoints[name] is not None)
    only_new = sorted(name for name in new_sim.endpoints if name not in old_sim.endpoints)
    added_registers = [name for name in only_new if "/" not in name]
    outputs = [port for port in new.outputs if port in old.outputs
               and not any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in args.ignore_port)]

    def differences(values):
        names = [name for name in common
                 if not np.array_equal(values[old.resolve(old_sim.endpoints[name])],
                                       new_values[new.resolve(new_sim.endpoints[name])])]
        names += [port for port in outputs
                  if not np.array_equal(values[old.resolve(port)], new_values[new.resolve(port)])]
        return names

    changed = differences(old_values)
    print(f"registers only in the new netlist: {', '.join(added_registers) or 'none'}")
    print(f"endpoints that differ: {len(changed)}")

    # Patterns in which every added register holds 0 are those in which the change is idle, so
    # a changed net that equals an old net there is where the change can be spliced in.
    idle = np.full(WORDS, ONES)
    for name in added_registers:
        idle &= ~sources(("register", name))
    mask_bytes = lambda value: (value & idle).tobytes()
    zero_idle, full_idle = mask_bytes(np.zeros(WORDS, np.uint64)), mask_bytes(np.full(WORDS, ONES))

    def old_nets_by_value(values, keyer):
        table = defaultdict(list)
        for net, value in values.items():
            if constant(net) or net in old.aliases:
                continue
            table[keyer(value)].append(net)
        return table

    # fan-in of what differs, in the new netlist, in gate order
    new_driver = {}
    for name, inputs, outputs_of_gate in new_sim.gates():
        for net, _ in outputs_of_gate:
            new_driver[net] = (name, inputs)
    wanted = set()
    stack = [new.resolve(new_sim.endpoints.get(name) or name) for name in changed]
    while stack:
        net = stack.pop()
        if net in wanted:
            continue
        wanted.add(net)
        if net in new_driver:
            stack.extend(new_driver[net][1].values())
    new_order = [net for name, inputs, outputs_of_gate in new_sim.gates() for net, _ in outputs_of_gate if net in wanted]

    overrides = {}
    splices = []
    current = old_values
    exact = old_nets_by_value(current, lambda value: value.tobytes())
    weak = old_nets_by_value(old_values, mask_bytes)
    tried = 0
    for net in new_order:
        if not changed:
            break
        value = new_values[net]
        if value.tobytes() in exact:
            continue
        key = mask_bytes(value)
        if key in (zero_idle, full_idle):
            continue
        for candidate in weak.get(key, [])[:8]:
            if candidate in overrides:
                continue
            tried += 1
            trial = old_sim.run({**overrides, candidate: value}, base=current)
            remaining = differences(trial)
            if len(remaining) < len(changed) and set(remaining) <= set(changed):
                print(f"splice: {candidate} takes the function of {net}, {len(changed) - len(remaining)} endpoints mended")
                overrides[candidate] = value
                splices.append((candidate, net))
                current = trial
                changed = remaining
                exact = old_nets_by_value(current, lambda value: value.tobytes())
                break
    print(f"splices: {len(splices)} after {tried} trial runs; endpoints left for cone copies: {len(changed)}")

    # old nets behind a splice can't be leaves of copied logic, which would close a loop
    behind = set()
    old_users = defaultdict(list)
    for name, inputs, outputs_of_gate in old_sim.gates():
        for input_net in set(inputs.values()):
            old_users[input_net].append([net for net, _ in outputs_of_gate])
    stack = [net for users in (old_users.get(candidate, []) for candidate, _ in splices) for outs in users for net in outs]
    while stack:
        net = stack.pop()
        if net in behind:
            continue
        behind.add(net)
        stack.extend(out for outs in old_users.get(net, []) for out in outs)
    leaves = defaultdict(list)
    for net, value in current.items():
        if constant(net) or net in old.aliases or net in behind or net in overrides:
            continue
        leaves[value.tobytes()].append(net)
    prover = Prover(args.solver, args.work)
    disproved = []

    cells_added = []
    copies = {}
    register_nets = {net: source for net, source in new_sim.registers.items() if source[0] == "register"}

    def provide(net):
        net = new.resolve(net)
        if constant(net):
            return net
        if net in copies:
            return copies[net]
        # a net of equal simulated value is taken only once proved equal
        for hit in leaves.get(new_values[net].tobytes(), [])[:4]:
            if prover.equal(old_sim, hit, new_sim, net):
                return hit
            disproved.append((hit, net))
        if net in register_nets and register_nets[net][1] in added_registers:
            name = register_nets[net][1]
            master, connections = new.instances[name]
            pins = {pin: None for pin in connections}
            for pin, pin_net in connections.items():
                if new.resolve(pin_net) == net:
                    pins[pin] = copies[net] = f"eco_{name}_{pin}"
            cells_added.append({"name": name, "master": master, "pins": pins, "register": True})
            pins["D"] = provide(connections["D"])
            pins["CLK"] = None
            return copies[net]
        if net not in new.driver:
            raise SystemExit(f"eco_patch: {net} of the new netlist has no driver and no match")
        gate, _ = new.driver[net]
        master, connections = new.instances[gate]
        name = f"eco_cell_{len(cells_added)}"
        pins = {}
        for pin in new.cells[master]["outputs"]:
            if pin in connections:
                pins[pin] = copies[new.resolve(connections[pin])] = f"eco_net_{len(cells_added)}_{pin}"
        cells_added.append({"name": name, "master": master, "pins": pins, "from": gate})
        for pin in new.cells[master]["inputs"]:
            pins[pin] = provide(connections[pin]) if pin in connections else "1'b0"
        return copies[net]

    moves = []
    for candidate, net in splices:
        moves.append({"net": candidate, "to": provide(net), "kind": "splice"})
    for name in changed:
        if name in old_sim.endpoints:
            instance, _, pin = name.partition("/")
            moves.append({"pin": f"{instance}/{pin or 'D'}", "to": provide(new_sim.endpoints[name]), "kind": "endpoint"})
        else:
            moves.append({"port": name, "to": provide(name), "kind": "output"})
    for name in added_registers:
        provide(next(net for net, source in register_nets.items() if source[1] == name))

    print(f"leaf matches proved: {prover.count - len(disproved)}, disproved: {len(disproved)}")

    # Every endpoint behind a change is proved equal to the new netlist's, in the patched netlist.
    patch = {"cells": cells_added, "moves": moves}
    patched_netlist = patched(old, patch)
    patched_sim = Simulator(patched_netlist, sources)
    changed_nets = {move["to"] for move in moves} | {pin_net for cell in cells_added for pin_net in cell["pins"].values() if pin_net}
    users = defaultdict(list)
    for name, inputs, outputs_of_gate in patched_sim.gates():
        for input_net in set(inputs.values()):
            users[input_net].extend(net for net, _ in outputs_of_gate)
    reached, stack = set(), list(changed_nets)
    while stack:
        net = stack.pop()
        if net not in reached:
            reached.add(net)
            stack.extend(users.get(net, []))
    proved, failed = 0, []
    for name, net in sorted(patched_sim.endpoints.items()):
        if net is None or patched_netlist.resolve(net) not in reached or name not in new_sim.endpoints:
            continue
        if prover.equal(patched_sim, net, new_sim, new_sim.endpoints[name]):
            proved += 1
        else:
            failed.append(name)
    for port in outputs:
        if patched_netlist.resolve(port) in reached:
            if prover.equal(patched_sim, port, new_sim, port):
                proved += 1
            else:
                failed.append(port)
    print(f"endpoints behind the change proved equal: {proved}, differing: {len(failed)}")

    # the patched netlist against the new one, on patterns drawn afresh, biased and free
    mismatches = list(failed)
    for check_seed, check_biases in ((args.seed + 1000, biases), (args.seed + 2000, [])):
        check_sources = pattern_source(check_seed, check_biases)
        check_old = Simulator(patched(old, patch), check_sources)
        check_new = Simulator(new, check_sources)
        check_old_values, check_new_values = check_old.run(), check_new.run()
        for name, net in check_new.endpoints.items():
            if net is not None and name in check_old.endpoints and check_old.endpoints[name] is not None \
                    and not np.array_equal(check_old_values[check_old.netlist.resolve(check_old.endpoints[name])],
                                           check_new_values[new.resolve(net)]):
                mismatches.append(name)
        mismatches += [port for port in outputs
                       if not np.array_equal(check_old_values[check_old.netlist.resolve(port)], check_new_values[new.resolve(port)])]
    mismatches = sorted(set(mismatches))
    print(f"check on fresh patterns: {len(mismatches)} endpoints differ")
    if mismatches and args.debug:
        for cell in cells_added:
            if "from" not in cell:
                continue
            gate_master, gate_connections = new.instances[cell["from"]]
            for pin in new.cells[gate_master]["inputs"]:
                ours, theirs = cell["pins"].get(pin), gate_connections.get(pin)
                if ours is None or theirs is None or ours.startswith("eco_"):
                    continue
                if not np.array_equal(check_old_values[check_old.netlist.resolve(ours)], check_new_values[new.resolve(theirs)]):
                    print(f"  leaf {ours} at {cell['name']}/{pin} differs from {theirs}")
        for cell in cells_added:
            if "from" in cell:
                gate_master, gate_connections = new.instances[cell["from"]]
                for pin in new.cells[gate_master]["outputs"]:
                    if pin in gate_connections and not np.array_equal(check_old_values[cell["pins"][pin]], check_new_values[new.resolve(gate_connections[pin])]):
                        print(f"  copy {cell['name']} of {cell['from']} differs")
        for move in moves:
            print("  move", move)

    report = {"registers_added": added_registers, "check_mismatches": mismatches, "proved_endpoints": proved,
              "leaf_matches_disproved": disproved, "splices": [list(pair) for pair in splices],
              "endpoints_copied": changed, "cells": cells_added, "moves": moves}
    Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    if args.listing:
        # one line a cell or a move, in words that a Tcl script reads as lists
        lines = []
        for cell in cells_added:
            pins = " ".join(f"{pin} {{{net or ''}}}" for pin, net in cell["pins"].items())
            lines.append(f"cell {{{cell['name']}}} {cell['master']} {1 if cell.get('register') else 0} {pins}")
        for move in moves:
            where = move.get("net") or move.get("pin") or move.get("port")
            lines.append(f"move {move['kind']} {{{where}}} {{{move['to']}}}")
        Path(args.listing).write_text("\n".join(lines) + "\n")
    print(f"cells added: {len(cells_added)} ({len([cell for cell in cells_added if cell.get('register')])} registers)")
    print(f"moves: {len(moves)}")
    if mismatches:
        raise SystemExit(f"eco_patch: the patched netlist differs from the new one at {', '.join(mismatches[:10])}")

if __name__ == "__main__":
    main()
