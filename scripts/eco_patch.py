#!/usr/bin/env python3
# ----------------------------------------------------------------
# eco_patch.py
# Functional patch from a new netlist onto a routed one
# ----------------------------------------------------------------

"""Compares each register input, clock gate enable, macro input and output
port of the new synthesized netlist with the routed netlist of the released
layout, by the structure of its fan-in cone down to registers, macros,
ports and constants. Registers match by name without the synthesis suffix
($_DFFE_PN0P_ and the like); gates and nets do not match by name. Buffers
are looked through, a gate's drive strength is ignored and the inputs of
symmetric gates are sorted.

Only endpoints in the units named by --unit are compared: the other units'
RTL is unchanged, and a new synthesis of them can differ in structure alone.
For every endpoint that differs, the new cone is built: a node whose
structure the routed netlist already has takes the routed net, and every
other node becomes a new cell. The result is a Tcl file of calls to the
procedures of the layout's ECO script, and a report.
"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w\\\[\]$.]+)\s*;", re.M)
SUFFIX = re.compile(r"\$_[A-Z0-9]+(?:_[A-Z0-9]+)*_$")
DRIVE = re.compile(r"_\d+$")
CONSTANT = re.compile(r"^1'[bh]([01])$")

SEQUENTIAL = re.compile(r"^(sg13g2_(s?df|dl[hl]|s?lgcp)|RM_IHPSG13_)")
PASS = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
SCAN_MASTER = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
               "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
SCAN_PINS = ("SCD", "SCE")

# Input pins that may be exchanged, by gate kind
SYMMETRIC = {
    "and2": [["A", "B"]], "and3": [["A", "B", "C"]], "and4": [["A", "B", "C", "D"]],
    "or2": [["A", "B"]], "or3": [["A", "B", "C"]], "or4": [["A", "B", "C", "D"]],
    "nand2": [["A", "B"]], "nand3": [["A", "B", "C"]], "nand4": [["A", "B", "C", "D"]],
    "nor2": [["A", "B"]], "nor3": [["A", "B", "C"]], "nor4": [["A", "B", "C", "D"]],
    "xor2": [["A", "B"]], "xnor2": [["A", "B"]],
    "a21o": [["A1", "A2"]], "a21oi": [["A1", "A2"]], "o21ai": [["A1", "A2"]],
    "a22oi": [["A1", "A2"], ["B1", "B2"]], "a221oi": [["A1", "A2"], ["B1", "B2"]],
}


PATTERNS = 256
MASK = (1 << PATTERNS) - 1
SEED = b"rauma-eco"


SMT_FUNCTIONS = {}


def pattern(key):
    """A fixed random pattern word for one leaf of the cones."""
    words = b""
    counter = 0
    while len(words) * 8 < PATTERNS:
        words += hashlib.sha256(SEED + key.encode() + bytes([counter])).digest()
        counter += 1
    return int.from_bytes(words, "little") & MASK


def liberty_to_python(expression):
    """A Liberty function (!, *, +, ^ and parentheses) as a Python expression
    on bit-parallel integers, with every operator bracketed."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!*+^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            return f"(MASK ^ {operand()})"
        if token == "(":
            inner = alternatives()
            if take() != ")":
                fail(f"unbalanced Liberty function {expression}")
            return f"({inner})"
        if token == "1":
            return "MASK"
        if token == "0":
            return "0"
        return f"v['{token}']"

    def products():
        terms = [operand()]
        while peek() in ("*", "^"):
            operator = "&" if take() == "*" else "^"
            terms = [f"({terms[0]} {operator} {operand()})"]
        return terms[0]

    def alternatives():
        terms = [products()]
        while peek() == "+":
            take()
            terms.append(products())
        return " | ".join(terms)

    python = alternatives()
    if position != len(tokens):
        fail(f"Liberty function {expression} not read to its end")
    return python


def liberty_to_smt(expression):
    """A Liberty function as an SMT-LIB term over pins named {PIN}."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!*+^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            return f"(not {operand()})"
        if token == "(":
            inner = alternatives()
            take()
            return inner
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return "{" + token + "}"

    def products():
        term = operand()
        while peek() in ("*", "^"):
            operator = "and" if take() == "*" else "xor"
            term = f"({operator} {term} {operand()})"
        return term

    def alternatives():
        terms = [products()]
        while peek() == "+":
            take()
            terms.append(products())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return alternatives()


def read_liberty_functions(paths):
    """The function of each output pin of each combinational cell, as a
    Python function of the input values."""
    functions = {}
    group = re.compile(r"\b(cell|pin)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        cell = None
        for found in group.finditer(text):
            if found.group(1) == "cell":
                cell = found.group(2)
                continue
            depth = 1
            index = found.end()
            direct = []
            while depth and index < len(text):
                brace = text.find("{", index)
                close = text.find("}", index)
                if close < 0:
                    fail(f"{path}: unbalanced braces in pin {found.group(2)}")
                if 0 <= brace < close:
                    if depth == 1:
                        direct.append(text[index:brace])
                    depth += 1
                    index = brace + 1
                else:
                    if depth == 1:
                        direct.append(text[index:close])
                    depth -= 1
                    index = close + 1
            attribute = re.search(r'\bfunction\s*:\s*"([^"]*)"', "".join(direct))
            if not attribute or re.search(r"IQ|int_", attribute.group(1)):
                continue
            python = liberty_to_python(attribute.group(1))
            functions.setdefault(cell, {})[found.group(2)] = eval(f"lambda v: {python}", {"MASK": MASK})
            SMT_FUNCTIONS.setdefault(cell, {})[found.group(2)] = liberty_to_smt(attribute.group(1))
    if not functions:
        fail("no cell functions in the Liberty files")
    return functions


def fail(message):
    print(f"eco_patch.py: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_name(name):
    return SUFFIX.sub("", name)


def read_lef_pins(paths):
    """Pin directions of every macro in the LEF files."""
    directions = {}
    for path in paths:
        macro = pin = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not directions:
        fail("no macro in the LEF files")
    return directions


class Netlist:
    def __init__(self, path, directions):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        self.path = path
        self.inputs = set()
        self.outputs = set()
        for kind, high, low, name in PORT.findall(text):
            name = plain(name)
            bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, body in INSTANCE.findall(text):
            name = plain(name)
            pins = {}
            for pin, net in PIN.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = plain(net)
            if master not in directions:
                fail(f"{path}: no LEF pins for {master}")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if len(self.cells) < 1000:
            fail(f"{path}: only {len(self.cells)} cells parsed")
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            if SEQUENTIAL.match(master):
                self.registers[register_name(name)] = name
        self.memo = {}

    def kind(self, master):
        if SEQUENTIAL.match(master):
            return "sequential"
        if DRIVE.sub("", master) in TIE:
            return "tie"
        if PASS.match(master):
            return "pass"
        return "gate"

    def signature(self, net):
        """Values of a net under the random patterns, as an integer with one
        bit a pattern."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            constant = CONSTANT.match(top)
            if constant:
                self.memo[top] = MASK if constant.group(1) == "1" else 0
            elif top in self.inputs and top not in self.driver:
                self.memo[top] = pattern(f"port:{top}")
            elif top not in self.driver:
                self.memo[top] = pattern(f"undriven:{self.path}:{top}")
            else:
                name, pin = self.driver[top]
                master, pins = self.cells[name]
                kind = self.kind(master)
                if kind == "sequential":
                    if pin == "Q_N":
                        self.memo[top] = MASK ^ pattern(f"register:{register_name(name)}:Q")
                    else:
                        self.memo[top] = pattern(f"register:{register_name(name)}:{pin}")
                else:
                    inputs = self.input_pins(master, pins)
                    missing = [pins[p] for p in inputs if pins[p] not in self.memo]
                    if missing:
                        stack.extend(missing)
                        continue
                    values = {p: self.memo[pins[p]] for p in inputs}
                    self.memo[top] = FUNCTIONS[master][pin](values) & MASK
            stack.pop()
        return self.memo[net]

    def input_pins(self, master, pins):
        return sorted(p for p in pins if self.pin_direction(master, p) != "OUTPUT")

    def pin_direction(self, master, pin):
        return DIRECTIONS[master].get(pin)


class Prover:
    """Exact comparison of nets of two netlists as functions of the cones'
    leaves, by an SMT solver. Registers, macros and ports are free
    variables shared by name."""

    def __init__(self, solver, work, key):
        self.solver = solver
        self.work = work
        self.runs = 0
        self.cache_path = f"{work}/verdicts.json"
        self.cache = {}
        try:
            saved = json.load(open(self.cache_path))
            if saved.get("key") == key:
                self.cache = saved["verdicts"]
        except (OSError, ValueError, KeyError):
            pass
        self.key = key

    def save(self):
        with open(self.cache_path, "w") as handle:
            json.dump({"key": self.key, "verdicts": self.cache}, handle)

    def leaf(self, netlist, net, variables):
        constant = CONSTANT.match(net)
        if constant:
            return "true" if constant.group(1) == "1" else "false", None
        driver = netlist.driver.get(net)
        if driver is None:
            key = f"port:{net}" if net in netlist.inputs else f"undriven:{netlist.path}:{net}"
            return variables.setdefault(key, f"k{len(variables)}"), None
        name, pin = driver
        master, pins = netlist.cells[name]
        if netlist.kind(master) == "sequential":
            if pin == "Q_N":
                key = f"register:{register_name(name)}:Q"
                return f"(not {variables.setdefault(key, f'k{len(variables)}')})", None
            key = f"register:{register_name(name)}:{pin}"
            return variables.setdefault(key, f"k{len(variables)}"), None
        return None, driver

    def equal(self, pairs):
        """pairs of (netlist, net, netlist, net): a list of True (equal for
        every value of the leaves) and False (not equal). Verdicts of earlier
        runs on the same two netlists are kept in the work folder."""
        keys = [f"{a.role}|{x}|{b.role}|{y}" for a, x, b, y in pairs]
        open_pairs = [pair for pair, key in zip(pairs, keys) if key not in self.cache]
        for key, verdict in zip([k for k in keys if k not in self.cache], self.solve(open_pairs)):
            self.cache[key] = verdict
        if open_pairs:
            self.save()
        return [self.cache[key] for key in keys]

    def solve(self, pairs):
        if not pairs:
            return []
        variables = {}
        names = {}
        lines = ["(set-logic QF_UF)"]
        definitions = []

        def term(netlist, net):
            key = (id(netlist), net)
            if key in names:
                return names[key]
            stack = [net]
            while stack:
                top = stack[-1]
                top_key = (id(netlist), top)
                if top_key in names:
                    stack.pop()
                    continue
                value, driver = self.leaf(netlist, top, variables)
                if value is not None:
                    names[top_key] = value
                    stack.pop()
                    continue
                name, pin = driver
                master, pins = netlist.cells[name]
                inputs = netlist.input_pins(master, pins)
                missing = [pins[p] for p in inputs if (id(netlist), pins[p]) not in names]
                if missing:
                    stack.extend(missing)
                    continue
                expression = SMT_FUNCTIONS[master][pin]
                for input_pin in inputs:
                    expression = expression.replace("{" + input_pin + "}", names[(id(netlist), pins[input_pin])])
                variable = f"n{len(names)}"
                definitions.append(f"(declare-const {variable} Bool)")
                definitions.append(f"(assert (= {variable} {expression}))")
                names[top_key] = variable
                stack.pop()
            return names[key]

        checks = []
        for index, (first, first_net, second, second_net) in enumerate(pairs):
            a = term(first, first_net)
            b = term(second, second_net)
            definitions.append(f"(declare-const d{index} Bool)")
            definitions.append(f"(assert (= d{index} (xor {a} {b})))")
            checks.append(f"(check-sat-assuming (d{index}))")
        lines += [f"(declare-const {variable} Bool)" for variable in variables.values()]
        lines += definitions + checks
        self.runs += 1
        path = f"{self.work}/prove{self.runs}.smt2"
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        result = subprocess.run([self.solver, "-smt2", path], capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
            fail(f"solver gave {len(answers)} answers for {len(pairs)} checks in {path}: "
                 f"{(result.stdout + result.stderr)[-300:]}")
        return [answer == "unsat" for answer in answers]


def endpoints(netlist, units):
    """(cell, pin) of each compared input of a register, gate or macro, and
    ('port', name) of each output port."""
    points = []
    for name, (master, pins) in netlist.cells.items():
        if not SEQUENTIAL.match(master):
            continue
        if units is not None and not any(name.startswith(unit + ".") for unit in units) and "." in name:
            continue
        for pin, net in pins.items():
            if netlist.pin_direction(master, pin) != "OUTPUT" and pin not in SCAN_PINS:
                points.append((name, pin))
    for port in sorted(netlist.outputs):
        if port.startswith("scan_out"):
            continue
        points.append(("port", port))
    return points


def endpoint_net(netlist, point):
    name, pin = point
    if name == "port":
        return pin
    return netlist.cells[name][1].get(pin)


def main():
    global DIRECTIONS, FUNCTIONS
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("new", help="synthesized netlist of the changed RTL")
    parser.add_argument("layout", help="routed netlist of the released layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--unit", action="append", required=True,
                        help="unit whose RTL changed; 'top' for cells outside every unit")
    parser.add_argument("--prefix", default="eco", help="name prefix of new cells and nets")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--solver", default="z3", help="SMT solver that reads SMT-LIB on its command line")
    parser.add_argument("--work", required=True, help="folder for the solver's input")
    arguments = parser.parse_args()

    DIRECTIONS = read_lef_pins(arguments.lef)
    FUNCTIONS = read_liberty_functions(arguments.liberty)
    new = Netlist(arguments.new, DIRECTIONS)
    layout = Netlist(arguments.layout, DIRECTIONS)
    new.role = "new"
    layout.role = "layout"
    units = [unit for unit in arguments.unit if unit != "top"]

    # Registers of the layout and of the new netlist, by name
    layout_names = set(layout.registers)
    new_names = set(new.registers)
    gone = sorted(layout_names - new_names)
    if gone:
        fail(f"{len(gone)} registers of the layout are not in the new netlist, first {gone[:5]}")

    # Every net of the layout by the structure that drives it. Nets driven
    # by a buffer come after those driven by the cell itself, except for
    # ports, whose logic must be reached through their buffers.
    by_signature = defaultdict(list)
    for net in list(layout.driver) + sorted(layout.inputs):
        by_signature[layout.signature(net)].append(net)
    port_values = {layout.signature(port) for port in layout.inputs}
    for signature, nets in by_signature.items():
        def rank(net):
            driver = layout.driver.get(net)
            buffered = driver is not None and layout.kind(layout.cells[driver[0]][0]) == "pass"
            if signature in port_values:
                return (not buffered, net)
            return (buffered, net)
        nets.sort(key=rank)

    digest = hashlib.sha1()
    for path in (arguments.new, arguments.layout):
        digest.update(open(path, "rb").read())
    prover = Prover(arguments.solver, arguments.work, digest.hexdigest())

    def root(netlist, net):
        """The net behind a chain of buffers."""
        while net in netlist.driver:
            name, pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            if netlist.kind(master) != "pass":
                break
            net = pins[netlist.input_pins(master, pins)[0]]
        return net

    copies = defaultdict(list)
    for net in layout.driver:
        copies[root(layout, net)].append(net)

    def in_units(name):
        return "." not in name or any(name.startswith(unit + ".") for unit in units)

    # Endpoints whose cone differs: first by the random patterns, and those
    # that agree there by the solver, since a pattern seldom hits a decode
    # of a wide word.
    changed = []
    agreeing = []
    compared = 0
    for point in endpoints(new, units):
        name, pin = point
        if name != "port" and register_name(name) not in layout.registers:
            continue
        compared += 1
        layout_point = point if name == "port" else (layout.registers[register_name(name)], pin)
        net = endpoint_net(new, point)
        layout_net = endpoint_net(layout, layout_point)
        if layout_net is None:
            fail(f"layout has no net on {layout_point}")
        if new.signature(net) != layout.signature(layout_net):
            changed.append((point, layout_point))
        else:
            agreeing.append((point, layout_point, net, layout_net))
    verdicts = prover.equal([(new, net, layout, layout_net) for _, _, net, layout_net in agreeing])
    proven_same = 0
    for (point, layout_point, _, _), same in zip(agreeing, verdicts):
        if same:
            proven_same += 1
        else:
            changed.append((point, layout_point))

    added_registers = sorted(register for register in new_names - layout_names if in_units(new.registers[register]))
    left_out = sorted(register for register in new_names - layout_names if not in_units(new.registers[register]))

    # ---------------------------------------------------------------- reuse

    # A node of a new cone is taken from the layout where the layout has a
    # net of the same random values and the solver proves the two equal.
    # Constants are not taken, so that each new tie cell stands by its loads.
    reuse = {}
    refused = set()
    roots = [endpoint_net(new, point) for point, _ in changed]
    for register in added_registers:
        name = new.registers[register]
        master, pins = new.cells[name]
        roots += [net for pin, net in pins.items() if new.pin_direction(master, pin) != "OUTPUT"]

    def layout_leaf(net):
        """The layout's net for a register output or an input port."""
        driver = new.driver.get(net)
        if driver is None:
            return by_signature.get(new.signature(net), [None])[0] if net in new.inputs else None
        name, pin = driver
        master, pins = new.cells[name]
        if new.kind(master) != "sequential" or register_name(name) not in layout.registers:
            return None
        return layout.cells[layout.registers[register_name(name)]][1].get(pin)

    def distinct_roots(signature):
        roots_seen = []
        for net in by_signature.get(signature, []):
            if root(layout, net) not in [root(layout, other) for other in roots_seen]:
                roots_seen.append(net)
        return roots_seen

    frontier = [root(new, net) for net in roots]
    tries = {}
    seen = set()
    while frontier:
        candidates = []
        descend = []
        for net in dict.fromkeys(frontier):
            if net in seen and net not in tries:
                continue
            seen.add(net)
            leaf = layout_leaf(net)
            if leaf is not None:
                reuse[net] = leaf
                continue
            signature = new.signature(net)
            options = tries.setdefault(net, distinct_roots(signature) if signature not in (0, MASK) else [])
            if options:
                candidates.append((net, options.pop(0)))
            else:
                tries.pop(net, None)
                descend.append(net)
        frontier = []
        for (net, layout_net), same in zip(candidates, prover.equal([(new, a, layout, b) for a, b in candidates])):
            if same:
                reuse[net] = layout_net
                tries.pop(net, None)
            else:
                refused.add(net)
                frontier.append(net)
        for net in descend:
            driver = new.driver.get(net)
            if driver is None:
                continue
            name, pin = driver
            master, pins = new.cells[name]
            if new.kind(master) in ("gate", "tie"):
                frontier += [root(new, pins[p]) for p in new.input_pins(master, pins)]

    # ---------------------------------------------------------------- build

    tcl = []
    report = []
    built = {}
    cells = []
    count = {"cell": 0, "net": 0, "reused": 0}

    def new_net():
        count["net"] += 1
        name = f"{arguments.prefix}_net_{count['net']}"
        tcl.append(f"eco_net {name}")
        return ("new", name)

    def build(net):
        """A reference to a net with the function of the new netlist's net."""
        net = root(new, net)
        if net in built:
            return built[net]
        if net in reuse:
            count["reused"] += 1
            layout_net = reuse[net]
            base = root(layout, layout_net)
            # By name after the matched net, so that the patch does not
            # depend on the order of Python's string hashes
            nets = sorted(set([layout_net] + copies[base]), key=lambda other: (other != layout_net, other))
            reference = ("old", nets[:400])
            built[net] = reference
            return reference
        driver = new.driver.get(net)
        if driver is None:
            fail(f"net {net} of the new netlist has no driver and no match in the layout")
        name, pin = driver
        master, pins = new.cells[name]
        if new.kind(master) == "sequential":
            fail(f"register {name} is not in the layout and was not added")
        output = new_net()
        built[net] = output
        count["cell"] += 1
        cell = f"{arguments.prefix}_{count['cell']}"
        connections = []
        for input_pin in new.input_pins(master, pins):
            connections.append((input_pin, build(pins[input_pin])))
        connections.append((pin, output))
        cells.append((cell, master, connections))
        return output

    def reference_text(reference):
        return f"{reference[0]} {{{' '.join(reference[1]) if reference[0] == 'old' else reference[1]}}}"

    # New registers, which take the scan flop of their drive
    register_cells = []
    for register in added_registers:
        name = new.registers[register]
        master, pins = new.cells[name]
        if master not in SCAN_MASTER:
            fail(f"new register {name} is a {master}, which has no scan flop")
        for pin, net in pins.items():
            if new.pin_direction(master, pin) == "OUTPUT":
                built[net] = new_net()
        register_cells.append((name, master, pins))

    register_lines = []
    for name, master, pins in register_cells:
        connections = []
        siblings = set()
        for pin, net in sorted(pins.items()):
            if new.pin_direction(master, pin) == "OUTPUT":
                connections.append((pin, built[net]))
            else:
                connections.append((pin, build(net)))
            if pin == "CLK":
                for load, load_pin in new.loads[net]:
                    if load != name and register_name(load) in layout.registers:
                        siblings.add(layout.registers[register_name(load)])
        if not siblings:
            fail(f"new register {name} shares its clock with no register of the layout")
        register_lines.append(f"eco_register {{{name}}} {SCAN_MASTER[master]} {{{' '.join(sorted(siblings))}}}")
        for pin, reference in connections:
            register_lines.append(f"eco_connect {{{name}}} {pin} {reference_text(reference)}")

    rewired = []
    for point, layout_point in changed:
        rewired.append((layout_point, build(endpoint_net(new, point))))

    # Registers first, then the gates from the endpoints back to the leaves,
    # so that each gate is placed after the cells that it drives
    tcl += register_lines
    for cell, master, connections in reversed(cells):
        tcl.append(f"eco_cell {cell} {master}")
        for pin, reference in connections:
            tcl.append(f"eco_connect {cell} {pin} {reference_text(reference)}")
    for (name, pin), reference in rewired:
        if name == "port":
            tcl.append(f"eco_port {pin} {reference_text(reference)}")
        else:
            tcl.append(f"eco_rewire {{{name}}} {pin} {reference_text(reference)}")

    report.append(f"new netlist:        {arguments.new}")
    report.append(f"layout netlist:     {arguments.layout}")
    report.append(f"units compared:     {' '.join(arguments.unit)}")
    report.append(f"endpoints compared: {compared}")
    report.append(f"endpoints proven:   {proven_same} equal by the solver")
    report.append(f"endpoints changed:  {len(changed)}")
    report.append(f"registers added:    {len(added_registers)}")
    report.append(f"gates added:        {count['cell']}")
    report.append(f"nets reused:        {count['reused']} (candidates refused by the solver: {len(refused)})")
    report.append(f"registers left out: {len(left_out)} of units whose RTL is unchanged")
    report.append("")
    report.append("changed endpoints")
    for point, layout_point in changed:
        report.append(f"  {layout_point[0]} {layout_point[1]}")
    report.append("added registers")
    for name, master, pins in register_cells:
        report.append(f"  {name} {SCAN_MASTER[master]}")
    report.append("registers of the new netlist left out")
    for register in left_out:
        report.append(f"  {new.registers[register]}")
    kinds = defaultdict(int)
    for cell, master, connections in cells:
        kinds[DRIVE.sub("", master)] += 1
    report.append("added gates by kind")
    for kind in sorted(kinds):
        report.append(f"  {kind:20s} {kinds[kind]}")

    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from\n")
        handle.write(f"# {os.path.relpath(arguments.new)} and {os.path.relpath(arguments.layout)}\n")
        handle.write("\n".join(tcl) + "\n")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:12]))


if __name__ == "__main__":
    main()
