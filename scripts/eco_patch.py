#!/usr/bin/env python3
"""Functional ECO patch from a synthesis of the changed RTL.

    eco_patch.py --base COPIES.v --final FINAL.v --def FINAL.def --new SYNTH.v
                 --top TOP --liberty-dir DIR --out PATCH.tcl

The base is the layout's reference netlist and the new netlist a synthesis of the
patched RTL. Register names match between them; gate and net names don't. Every
register's next state, every clock gate enable, macro input and output port is
compared as a function of the cone boundary (register outputs, ports, macro
outputs), first by random vectors and then, where the vectors find no difference,
by a structural hash or an SMT proof. The cones of the changed points are copied
from the new netlist, with every net that equals a base net taken from the base
where the same driver pin of the base's final netlist carries it too, and the
patch is written as a Tcl script of database edits that the reference netlist and
the routed database both run.
"""
import argparse
import collections
import gzip
import os
import re
import subprocess
import sys
import tempfile

import numpy

WORDS = 64
SCAN_MASTER = "SDFHx1_ASAP7_75t_L"
ENABLE_COPY = re.compile(r"^(.*)\.en_(leaf|middle)_q(\[\d+\])?$")
FLOP = re.compile(r"^(DFFHQN|SDFH)")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")


# Liberty
# Functions are read from the LVT files; the other flavours have the same cells.

def liberty_cells(liberty_dir, needed):
    cells = {}
    names = sorted(os.listdir(liberty_dir))
    files = [name for name in names if re.match(r"asap7sc7p5t_(AO|INVBUF|OA|SIMPLE|SEQ)_LVT_SS_nldm_2\d+\.lib(\.gz)?$", name)]
    files += [name for name in names if re.match(r"fakeram_256x(128|64)\.lib$", name)]
    if len(files) < 7:
        sys.exit(f"eco_patch: the Liberty files are missing from {liberty_dir}")
    for name in files:
        path = os.path.join(liberty_dir, name)
        opener = gzip.open if name.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        # Only the cells that the netlists use are parsed, a group at a time.
        for part in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = part.split(")", 1)[0].strip().strip('"')
            if re.sub(r"_ASAP7_75t_\w+$", "", name) in needed:
                read_liberty("library (cells) {\ncell (" + part, cells)
    return cells


GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')


def read_liberty(text, cells):
    stack = []
    cell = None
    pin = None
    for match in GROUP.finditer(text):
        if match.group(1):
            kind, argument = match.group(1), match.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                base = re.sub(r"_ASAP7_75t_\w+$", "", argument)
                cell = {"pins": {}, "functions": {}, "state": None}
                cells[base] = cell
            elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                pin = argument
                cell["pins"].setdefault(pin, None)
            elif kind in ("ff", "latch", "statetable") and cell is not None:
                cell["state"] = kind
            elif kind == "clock_gating_integrated_cell" and cell is not None:
                cell["state"] = "clock_gate"
        elif match.group(3):
            name, value = match.group(3), match.group(4).strip().strip('"')
            if cell is None or pin is None or len(stack) != 3:
                if name == "clock_gating_integrated_cell" and cell is not None:
                    cell["state"] = "clock_gate"
                continue
            if name == "direction":
                cell["pins"][pin] = value
            elif name == "function":
                cell["functions"][pin] = parse_function(value)
        else:
            kind = stack.pop() if stack else None
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus") and len(stack) == 2:
                pin = None


# Liberty function expressions, as trees of ("and"|"or"|"xor", a, b), ("not", a),
# ("pin", name) and ("const", 0|1)

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = expression()
            take()
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed Liberty function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF) if tree[1] else numpy.uint64(0), dtype=numpy.uint64)
    if kind == "not":
        return ~evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def smt(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} {smt(tree[1], names)} {smt(tree[2], names)})"


def canonical(tree):
    kind = tree[0]
    if kind in ("pin", "const"):
        return f"{tree[1]}"
    if kind == "not":
        return f"!{canonical(tree[1])}"
    return f"({kind} {canonical(tree[1])} {canonical(tree[2])})"


# Gate netlists

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+)|(\S)")


class Netlist:
    def __init__(self, path, top):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.order = []
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        start = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\b", text)
        if not start:
            sys.exit(f"eco_patch: {path} has no module {top}")
        end = text.index("endmodule", start.end())
        statements = text[start.end():end].split(";")
        for statement in statements[1:]:
            tokens = [next(value for value in match.groups() if value is not None) for match in TOKEN.finditer(statement)]
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout"):
                self.declare(tokens)
            elif tokens[0] in ("wire", "reg", "assign", "supply0", "supply1"):
                if tokens[0] == "assign":
                    sys.exit(f"eco_patch: {path} has an assign statement, which this reader does not take")
            else:
                self.instance(tokens)
        self.drivers = {}
        self.loads = collections.defaultdict(list)

    def declare(self, tokens):
        direction = tokens[0]
        bits = None
        names = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "[":
                high, low = int(tokens[index + 1]), int(tokens[index + 3])
                bits = range(max(high, low), min(high, low) - 1, -1)
                index += 5
                continue
            if token not in (",", "wire"):
                names.append(token)
            index += 1
        target = self.inputs if direction == "input" else self.outputs
        for name in names:
            if bits is None:
                target.append(name)
            else:
                target.extend(f"{name}[{bit}]" for bit in bits)

    def instance(self, tokens):
        cell, name = tokens[0], tokens[1]
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] != ".":
                index += 1
                continue
            pin = tokens[index + 1]
            index += 3
            depth = 1
            expression = []
            while depth > 0:
                token = tokens[index]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                if depth > 0:
                    expression.append(token)
                index += 1
            nets = net_bits(expression)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        self.instances[name] = (cell, pins)
        self.order.append(name)


def net_bits(tokens):
    nets = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            nets.append(f"{token}[{tokens[index + 2]}]")
            index += 4
            continue
        nets.append(token)
        index += 1
    return nets


def base_name(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def register_key(name):
    return name.split("$", 1)[0]


def variable_key(name):
    key = register_key(name)
    match = ENABLE_COPY.match(key)
    if match:
        return f"{match.group(1)}.en_{match.group(2)}_q*"
    return key


class Design:
    """A netlist with its cells' functions, cone boundary and endpoints."""

    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.label = label
        self.cells = cells
        self.kind = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.sources = {}
        self.endpoints = {}
        self.registers = collections.defaultdict(list)
        for port in netlist.inputs:
            self.sources[port] = ("port", port)
        for name in netlist.order:
            cell, pins = netlist.instances[name]
            base = base_name(cell)
            library = cells.get(base)
            if library is None:
                sys.exit(f"eco_patch: {label} cell {name} of {cell} has no Liberty view")
            if library["state"] == "clock_gate" or CLOCK_GATE.match(base):
                kind = "clock_gate"
            elif library["state"] in ("ff",) and FLOP.match(base):
                kind = "flop"
            elif library["state"] in ("latch",) or LATCH.match(base):
                kind = "latch"
            elif base.startswith("fakeram"):
                kind = "macro"
            elif library["state"]:
                sys.exit(f"eco_patch: {label} cell {name} of {cell} is sequential of an unknown kind")
            else:
                kind = "logic"
            self.kind[name] = kind
            for pin, net in pins.items():
                direction = library["pins"].get(re.sub(r"\[\d+\]$", "", pin))
                if direction == "output":
                    if net in self.driver:
                        sys.exit(f"eco_patch: {label} net {net} has two drivers")
                    self.driver[net] = (name, pin)
                    if kind == "flop":
                        self.sources[net] = ("register", variable_key(name), pin)
                    elif kind == "latch":
                        self.sources[net] = ("latch", name, pin)
                    elif kind == "clock_gate":
                        self.sources[net] = ("clock_gate", name, pin)
                    elif kind == "macro":
                        self.sources[net] = ("macro", name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    sys.exit(f"eco_patch: {label} pin {pin} of {cell} has no direction")
            if kind == "flop":
                self.registers[register_key(name)].append(name)
                self.endpoints.setdefault(("register", register_key(name)), pins.get("D"))
            elif kind == "clock_gate":
                for pin in ("ENA", "SE"):
                    self.endpoints[("clock_gate", name, pin)] = pins.get(pin)
            elif kind == "macro":
                for pin, net in pins.items():
                    if library["pins"].get(re.sub(r"\[\d+\]$", "", pin)) == "input" and pin != "clk":
                        self.endpoints[("macro", name, pin)] = net
        for port in netlist.outputs:
            if not port.startswith("scan_out"):
                self.endpoints[("port", port)] = port
        for port in netlist.outputs:
            self.loads[port].append(("<port>", port))

    def function(self, name, pin):
        cell, _ = self.netlist.instances[name]
        return self.cells[base_name(cell)]["functions"][pin]

    def simulate(self, variables):
        """Signatures of every net, from the words of each boundary variable."""
        values = {}
        for net, source in self.sources.items():
            word = variables[source_variable(source)]
            values[net] = ~word if source[0] == "register" and source[2] == "QN" else word
        pending = [name for name in self.netlist.order if self.kind[name] == "logic"]
        self.logic_order = []
        while pending:
            left = []
            for name in pending:
                cell, pins = self.netlist.instances[name]
                library = self.cells[base_name(cell)]
                inputs = {}
                ready = True
                for pin, net in pins.items():
                    if library["pins"].get(pin) == "input":
                        if net not in values:
                            ready = False
                            break
                        inputs[pin] = values[net]
                if not ready:
                    left.append(name)
                    continue
                for pin, tree in library["functions"].items():
                    if pin in pins:
                        values[pins[pin]] = evaluate(tree, inputs)
                self.logic_order.append(name)
            if len(left) == len(pending):
                missing = [net for name in left for pin, net in self.netlist.instances[name][1].items()
                           if self.cells[base_name(self.netlist.instances[name][0])]["pins"].get(pin) == "input"
                           and net not in values and net not in self.driver]
                sys.exit(f"eco_patch: {self.label} has a combinational loop or undriven nets, such as {sorted(set(missing))[:5]}")
            pending = left
        self.values = values
        return values

    def depth(self):
        """Cells from the cone boundary to every net, the longest way."""
        levels = {net: 0 for net in self.sources}
        for name in self.logic_order:
            cell, pins = self.netlist.instances[name]
            library = self.cells[base_name(cell)]
            inputs = [levels.get(net, 0) for pin, net in pins.items() if library["pins"].get(pin) == "input"]
            for pin in library["functions"]:
                if pin in pins:
                    levels[pins[pin]] = max(inputs, default=0) + 1
        return levels

    def structure(self, table):
        """Structural hash of every net: buffers pass through, inverter pairs cancel, sizes and flavours are one."""
        hashes = {}
        for net, source in self.sources.items():
            if source[0] == "register":
                key = f"register:{source[1]}"
                hashes[net] = f"!{key}" if source[2] == "QN" else key
            else:
                hashes[net] = ":".join(str(part) for part in source)
        for name in self.logic_order:
            cell, pins = self.netlist.instances[name]
            library = self.cells[base_name(cell)]
            inputs = sorted(pin for pin in pins if library["pins"].get(pin) == "input")
            for pin, tree in library["functions"].items():
                if pin not in pins:
                    continue
                text = canonical(tree)
                if len(inputs) == 1 and text == inputs[0]:
                    value = hashes[pins[inputs[0]]]
                elif len(inputs) == 1 and text == f"!{inputs[0]}":
                    inner = hashes[pins[inputs[0]]]
                    value = inner[1:] if inner.startswith("!") else f"!{inner}"
                elif not inputs:
                    value = text
                else:
                    key = (text, tuple(hashes[pins[pin]] for pin in inputs))
                    value = table.setdefault(key, f"#{len(table)}")
                hashes[pins[pin]] = value
        return hashes


def source_variable(source):
    if source[0] == "register":
        return ("register", source[1])
    return source


# Boundary variables: one random word set for each, biased in some words so that
# decoders and wide conditions are also met

def boundary_words(keys, seed):
    generator = numpy.random.default_rng(seed)
    words = {}
    biases = generator.choice([0.5, 0.5, 0.1, 0.9, 0.03, 0.97], size=(WORDS,))
    for key in sorted(keys, key=str):
        bits = generator.random((WORDS, 64)) < biases[:, None]
        words[key] = numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).reshape(WORDS)
    return words


def constant_words(value):
    return numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF) if value else numpy.uint64(0), dtype=numpy.uint64)


def signature(values, net):
    if net is None or net not in values:
        return None
    return values[net].tobytes()


def mark_undriven(design):
    for net, loads in design.loads.items():
        if net not in design.driver and net not in design.sources:
            design.sources[net] = ("undriven", net)


# Exact comparison
# Points that the vectors and the structural hash leave open go to the SMT solver,
# one check each in a single session. A check that runs out of time counts as a
# change, so that its cone is copied, which is always correct.

def smt_definitions(design, prefix, needed, lines, declared):
    names = {}

    def name_of(net):
        if net in names:
            return names[net]
        source = design.sources.get(net)
        if source is not None:
            variable = "v_" + re.sub(r"[^\w]", "_", "_".join(str(part) for part in source_variable(source)))
            if variable not in declared:
                declared.add(variable)
                lines.append(f"(declare-const {variable} Bool)")
            text = f"(not {variable})" if source[0] == "register" and source[2] == "QN" else variable
            names[net] = text
            return text
        return None

    order = {}
    for index, name in enumerate(design.logic_order):
        order[name] = index
    gates = set()
    stack = [net for net in needed if net is not None]
    while stack:
        net = stack.pop()
        if net in design.sources or net not in design.driver:
            continue
        inst, _ = design.driver[net]
        if inst in gates or design.kind[inst] != "logic":
            continue
        gates.add(inst)
        cell, pins = design.netlist.instances[inst]
        library = design.cells[base_name(cell)]
        stack.extend(net for pin, net in pins.items() if library["pins"].get(pin) == "input")
    for inst in sorted(gates, key=order.get):
        cell, pins = design.netlist.instances[inst]
        library = design.cells[base_name(cell)]
        inputs = {}
        for pin, net in pins.items():
            if library["pins"].get(pin) == "input":
                inputs[pin] = name_of(net) or names[net]
        for pin, tree in library["functions"].items():
            if pin in pins:
                symbol = f"{prefix}{len(names)}"
                lines.append(f"(define-fun {symbol} () Bool {smt(tree, inputs)})")
                names[pins[pin]] = symbol
    return lambda net: name_of(net) or names[net]


def prove_equal(base, new, pairs, work_dir, threads, timeout_ms=4000):
    """Answers (unsat, sat or unknown) of the checks base net != new net, keyed by each pair's label."""
    answers = {}
    if not pairs:
        return answers
    chunks = [pairs[index::threads] for index in range(threads)]
    runs = []
    for index, chunk in enumerate(chunks):
        if not chunk:
            continue
        lines = ["(set-option :produce-models false)", f"(set-option :timeout {timeout_ms})"]
        declared = set()
        base_name_of = smt_definitions(base, "b", [pair[1] for pair in chunk], lines, declared)
        new_name_of = smt_definitions(new, "n", [pair[2] for pair in chunk], lines, declared)
        for _, base_net, new_net in chunk:
            lines.append(f"(push 1)(assert (xor {base_name_of(base_net)} {new_name_of(new_net)}))(check-sat)(pop 1)")
        path = os.path.join(work_dir, f"compare_{index}.smt2")
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        runs.append((chunk, subprocess.Popen(["z3", "-smt2", path], stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)))
    for chunk, process in runs:
        output, errors = process.communicate()
        words = output.split()
        if len(words) != len(chunk) or process.returncode not in (0, 1):
            sys.exit(f"eco_patch: the solver gave {len(words)} answers for {len(chunk)} checks: {errors[-400:]}")
        for pair, word in zip(chunk, words):
            answers[pair[0]] = word
    return answers


# Placement of the base, from its DEF

def def_locations(path):
    locations = {}
    masters = {}
    units = 1000.0
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match and not match.group(2).startswith(("FILLER", "TAPCELL")):
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
                    masters[name] = match.group(2)
    if not locations:
        sys.exit(f"eco_patch: {path} has no placed components")
    return locations, masters


# Clock trees and scan chains of the base

def clock_root(design, net):
    for _ in range(64):
        if net in design.netlist.inputs:
            return net
        if net not in design.driver:
            return None
        inst, _ = design.driver[net]
        cell, pins = design.netlist.instances[inst]
        if CLOCK_GATE.match(base_name(cell)):
            net = pins.get("CLK")
        elif "A" in pins and base_name(cell).startswith(("BUF", "INV")):
            net = pins["A"]
        else:
            return None
    return None


def clock_leaves(design, locations):
    """Leaf nets of each clock port's tree, with the place of their driver."""
    leaves = collections.defaultdict(dict)
    for name, (cell, pins) in design.netlist.instances.items():
        if design.kind[name] != "flop":
            continue
        net = pins.get("CLK")
        if net is None or net not in design.driver:
            continue
        driver, _ = design.driver[net]
        root = clock_root(design, net)
        if root and driver in locations:
            leaves[root][net] = locations[driver]
    return leaves


def scan_chains(design):
    """Every chain from its scan input to its scan output, as the cells that it passes."""
    chains = {}
    for port in design.netlist.outputs:
        match = re.match(r"scan_out\[(\d+)\]$", port)
        if not match:
            continue
        members = []
        net = port
        tail = None
        for _ in range(100000):
            if net in design.netlist.inputs:
                break
            inst, _ = design.driver[net]
            cell, pins = design.netlist.instances[inst]
            kind = design.kind[inst]
            if kind == "flop":
                members.append(inst)
                net = pins["SI"]
            elif kind == "latch":
                members.append(inst)
                net = pins["D"]
            else:
                if not members:
                    tail = inst
                net = pins["A"]
        else:
            sys.exit(f"eco_patch: scan chain {port} does not end")
        members.reverse()
        chains[int(match.group(1))] = {"members": members, "tail": tail}
    return chains


# Enable copies of the final netlist

def enable_reach(design):
    """Sequential cells that each enable copy reaches through logic, scan inputs left out."""
    reach = {}
    for name in design.netlist.order:
        if design.kind[name] != "flop" or not ENABLE_COPY.match(register_key(name)):
            continue
        cell, pins = design.netlist.instances[name]
        held = set()
        seen = set()
        stack = [net for pin, net in pins.items() if design.driver.get(net) == (name, pin)]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in design.loads.get(net, []):
                if load == "<port>":
                    continue
                kind = design.kind[load]
                if kind == "logic":
                    load_cell, load_pins = design.netlist.instances[load]
                    library = design.cells[base_name(load_cell)]
                    stack.extend(other for other_pin, other in load_pins.items() if library["pins"].get(other_pin) == "output")
                elif kind in ("flop", "latch", "clock_gate") and pin != "SI":
                    held.add(load)
        reach[name] = held
    return reach


def enable_support(design, net):
    """Enable copies in the fan-in of a net."""
    copies = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen or net not in design.driver:
            continue
        seen.add(net)
        inst, _ = design.driver[net]
        if design.kind[inst] == "flop":
            if ENABLE_COPY.match(register_key(inst)):
                copies.add(inst)
            continue
        if design.kind[inst] != "logic":
            continue
        cell, pins = design.netlist.instances[inst]
        library = design.cells[base_name(cell)]
        stack.extend(other for pin, other in pins.items() if library["pins"].get(pin) == "input")
    return frozenset(copies)


# Patch

class Patch:
    def __init__(self, base, new, locations, answers_of):
        self.base = base
        self.new = new
        self.locations = locations
        self.lines = []
        self.resolved = {}
        self.gates = {}
        self.targets = {}
        self.neighbours = collections.defaultdict(list)
        self.proven = answers_of
        self.flops = {}
        self.equal_nets = {}
        self.old_cone = set()
        self.support = {}
        self.reach = {}
        self.gate_support = {}
        self.passed_over = set()

    def base_reference(self, net):
        """Tcl that finds a base net in either database: by its port, or by the pin that drives it."""
        if net in self.base.netlist.inputs or net in self.base.netlist.outputs:
            return f"[eco_port_net {tcl_word(net)}]"
        inst, pin = self.base.driver[net]
        return f"[eco_pin_net {tcl_word(inst)} {pin}]"

    def choose(self, candidates, near):
        def rank(net):
            driver = self.base.driver.get(net)
            kind = self.base.kind.get(driver[0]) if driver else "port"
            cell = base_name(self.base.netlist.instances[driver[0]][0]) if driver else ""
            buffered = 1 if cell.startswith(("BUF", "INV")) and kind == "logic" else 0
            place = self.locations.get(driver[0]) if driver else None
            distance = abs(place[0] - near[0]) + abs(place[1] - near[1]) if place and near else 1e9
            return (0 if driver and driver[0] in self.old_cone else 1, buffered, distance, net)
        return sorted(candidates, key=rank)

    # Enable copies behind a reference, and the flops that each copy holds after the patch
    def copies_of(self, reference):
        if reference[0] == "base":
            return self.support.get(reference[1][0], frozenset())
        if reference[0] == "eco" and reference[2] in self.gate_support:
            return self.gate_support[reference[2]]
        return frozenset()

    def fits(self, copies, loads):
        return all(len(self.reach.setdefault(copy, set()) | loads) <= self.fanout_limit for copy in copies)

    def take(self, copies, loads):
        for copy in copies:
            self.reach.setdefault(copy, set()).update(loads)

    def resolve(self, net, near, loads):
        """A base net or eco net with the function of a net of the new netlist.

        loads are the flops that the changed point adds behind the net; a base net is
        taken only where every enable copy behind it stays within the fanout limit."""
        if net in self.new.sources and self.new.sources[net][0] == "register" and self.new.sources[net][1] in self.flops:
            return self.flops[self.new.sources[net][1]]
        known = self.resolved.get(net)
        if known is not None and self.fits(self.copies_of(known), loads):
            self.take(self.copies_of(known), loads)
            return known
        for candidate in self.choose(self.equal_nets.get(net, []), near):
            reference = ("base", [candidate])
            if self.fits(self.copies_of(reference), loads):
                self.take(self.copies_of(reference), loads)
                self.resolved.setdefault(net, reference)
                return reference
            self.passed_over.add(candidate)
        if net in self.new.sources or net not in self.new.driver:
            if self.equal_nets.get(net):
                sys.exit(f"eco_patch: every base net equal to {net} drives enable copies at the fanout limit")
            sys.exit(f"eco_patch: the cone boundary net {net} ({self.new.sources.get(net)}) has no equal in the base")
        inst, pin = self.new.driver[net]
        cell, pins = self.new.netlist.instances[inst]
        library = self.new.cells[base_name(cell)]
        number = len(self.gates) + 1
        name = f"eco_{number}"
        outputs = {}
        for out_pin in library["functions"]:
            if out_pin in pins:
                outputs[out_pin] = f"eco_net_{number}_{out_pin.lower()}"
        self.gates[name] = {"cell": cell, "inputs": {}, "outputs": outputs}
        own = {}
        for out_pin, out_name in outputs.items():
            own[pins[out_pin]] = ("eco", out_name, name)
            self.resolved.setdefault(pins[out_pin], own[pins[out_pin]])
        copies = set()
        for in_pin, in_net in pins.items():
            if library["pins"].get(in_pin) == "input":
                reference = self.resolve(in_net, near, loads)
                self.gates[name]["inputs"][in_pin] = reference
                copies |= self.copies_of(reference)
        self.gate_support[name] = frozenset(copies)
        return own[net]

    def net_tcl(self, reference):
        if reference[0] == "eco":
            return f"$eco_net({reference[1]})"
        return self.base_reference(reference[1][0])


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\[\]$\\\s;{}\"]", text) else text


def old_cone(design, net):
    cone = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net not in design.driver:
            continue
        inst, _ = design.driver[net]
        if inst in cone:
            continue
        cone.add(inst)
        if design.kind[inst] != "logic":
            continue
        cell, pins = design.netlist.instances[inst]
        library = design.cells[base_name(cell)]
        stack.extend(net for pin, net in pins.items() if library["pins"].get(pin) == "input")
    return cone


def endpoint_label(point):
    return "/".join(str(part) for part in point)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--final")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--fanout-limit", type=int, default=24, help="flops that an enable copy may hold")
    parser.add_argument("--compare", action="store_true", help="only list the changed points; exit 1 if there are any")
    arguments = parser.parse_args()
    if arguments.compare:
        arguments.final = arguments.base
    elif not (arguments.final and arguments.def_file and arguments.out):
        parser.error("a patch needs --final, --def and --out")

    netlists = {label: Netlist(path, arguments.top) for label, path in
                (("base", arguments.base), ("new", arguments.new), ("final", arguments.final))}
    needed = set(base_name(cell) for netlist in netlists.values() for cell, _ in netlist.instances.values())
    cells = liberty_cells(arguments.liberty_dir, needed)
    base = Design(netlists["base"], cells, "base")
    new = Design(netlists["new"], cells, "new")
    final = Design(netlists["final"], cells, "final")
    for design in (base, new, final):
        mark_undriven(design)
    print(f"eco_patch: base {len(base.netlist.instances)} cells, new {len(new.netlist.instances)} cells, "
          f"final {len(final.netlist.instances)} cells")

    # Signatures
    variables = set(source_variable(source) for design in (base, new, final) for source in design.sources.values())
    words = boundary_words(variables, 1)
    base.simulate(words)
    new.simulate(words)
    final.simulate(words)
    table = {}
    base_hash = base.structure(table)
    new_hash = new.structure(table)

    # Points compared
    changed = []
    added = [point for point in new.endpoints if point not in base.endpoints]
    removed = [point for point in base.endpoints if point not in new.endpoints]
    open_points = []
    same_structure = 0
    for point, net in new.endpoints.items():
        if point not in base.endpoints:
            continue
        base_net = base.endpoints[point]
        if signature(base.values, base_net) != signature(new.values, net):
            changed.append(point)
        elif base_hash.get(base_net) == new_hash.get(net):
            same_structure += 1
        else:
            open_points.append((point, base_net, net))
    work_dir = tempfile.mkdtemp(prefix="eco_patch_")
    answers = prove_equal(base, new, open_points, work_dir, arguments.threads)
    unknown = [point for point, answer in answers.items() if answer == "unknown"]
    changed += [point for point, answer in answers.items() if answer == "sat"]

    # Points that the solver left open are judged on more vectors.
    simulated = []
    if unknown:
        extra_new = {point: net for point, _, net in open_points if point in unknown}
        extra_base = {point: net for point, net, _ in open_points if point in unknown}
        differs = set()
        for seed in range(2, 34):
            words = boundary_words(variables, seed)
            base_values = base.simulate(words)
            new_values = new.simulate(words)
            for point in unknown:
                if signature(base_values, extra_base[point]) != signature(new_values, extra_new[point]):
                    differs.add(point)
        changed += sorted(differs, key=str)
        simulated = [point for point in unknown if point not in differs]
        words = boundary_words(variables, 1)
        base.simulate(words)
        new.simulate(words)
        final.simulate(words)
    print(f"eco_patch: {len(new.endpoints)} points, {same_structure} equal by structure, "
          f"{sum(1 for answer in answers.values() if answer == 'unsat')} proved equal, "
          f"{len(simulated)} equal on {33 * WORDS * 64} vectors where the proof ran out of time")
    for point in simulated:
        print(f"eco_patch: equal by simulation only: {endpoint_label(point)}")
    if any(point[0] == "register" for point in removed):
        sys.exit(f"eco_patch: registers removed by the change are not handled: {[endpoint_label(point) for point in removed]}")
    for point in removed:
        print(f"eco_patch: point only in the base, left as it is: {endpoint_label(point)}")
    changed.sort(key=str)
    for point in changed:
        print(f"eco_patch: changed {endpoint_label(point)}")
    for point in added:
        print(f"eco_patch: added {endpoint_label(point)}")
    if arguments.compare:
        print(f"eco_patch: {len(changed)} points changed, {len(added)} added")
        sys.exit(1 if changed or added else 0)
    if not changed and not added:
        sys.exit("eco_patch: the new netlist changes nothing")

    # Cone of every changed point in the new netlist, and the base nets that equal its nets
    cone_nets = []
    seen = set()
    stack = [new.endpoints[point] for point in changed + added]
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        cone_nets.append(net)
        if net in new.sources or net not in new.driver:
            continue
        inst, _ = new.driver[net]
        cell, pins = new.netlist.instances[inst]
        library = cells[base_name(cell)]
        stack.extend(pin_net for pin, pin_net in pins.items() if library["pins"].get(pin) == "input")
    by_signature = collections.defaultdict(list)
    clock_nets = set()
    for name, (cell, pins) in base.netlist.instances.items():
        for pin in ("CLK", "GCLK"):
            if pin in pins:
                clock_nets.add(pins[pin])
    for net, value in base.values.items():
        if net in clock_nets or net.startswith("scan_") or net in base.netlist.outputs:
            continue
        by_signature[value.tobytes()].append(net)
    # A base net is taken only where its driver's pin in the base's final netlist
    # carries the same function, because the layout's repair rebuilt some of the logic
    # of the reference netlist and the patch runs on both.
    locations, _ = def_locations(arguments.def_file)

    def final_net(net):
        if net in base.netlist.inputs:
            return net if net in final.netlist.inputs else None
        inst, pin = base.driver[net]
        entry = final.netlist.instances.get(inst)
        return entry[1].get(pin) if entry else None

    # A base net deeper than the new one would lengthen the paths that synthesis
    # timed, so it is taken only up to one cell deeper. Every register output with the
    # variable of a boundary net is a candidate, so that an enable leaf can be chosen
    # among all its copies.
    base_levels = base.depth()
    new_levels = new.depth()
    proposals = []
    rejected = 0
    for net in cone_nets:
        found = [candidate for candidate in by_signature.get(new.values[net].tobytes(), [])
                 if base_levels.get(candidate, 0) <= new_levels.get(net, 0) + 1]
        kept = [candidate for candidate in found if final_net(candidate) is not None
                and signature(final.values, final_net(candidate)) == signature(new.values, net)]
        rejected += len(found) - len(kept)
        found = kept
        if net not in new.sources:
            found = found[:12]
        for candidate in found:
            proposals.append(((net, candidate), candidate, net))
    proofs = prove_equal(base, new, proposals, work_dir, arguments.threads)
    proposals = [((net, candidate), final_net(candidate), net) for (net, candidate), _, _ in proposals
                 if proofs[(net, candidate)] == "unsat"]
    final_proofs = prove_equal(final, new, proposals, work_dir, arguments.threads)
    equal_nets = collections.defaultdict(list)
    for (net, candidate), answer in final_proofs.items():
        if answer == "unsat":
            equal_nets[net].append(candidate)
    rejected += sum(1 for answer in final_proofs.values() if answer != "unsat")
    print(f"eco_patch: {len(cone_nets)} nets in the new cones, {len(equal_nets)} of them found in the base "
          f"and its final netlist ({rejected} base nets differ in the final netlist)")

    patch = Patch(base, new, locations, proofs)
    patch.equal_nets = equal_nets
    patch.fanout_limit = arguments.fanout_limit

    # Enable copies: flops held by each in the final netlist, less the changed
    # registers, whose cones the patch replaces
    changed_flops = set(inst for point in changed if point[0] == "register" for inst in base.registers[point[1]])
    for copy, held in enable_reach(final).items():
        patch.reach[copy] = held - changed_flops
    for candidates in equal_nets.values():
        for candidate in candidates:
            patch.support[candidate] = enable_support(final, final_net(candidate))

    # New registers: scan flops of the flow's scan master, named as in the new netlist
    new_flops = []
    for point in added:
        if point[0] != "register":
            sys.exit(f"eco_patch: a new point that is not a register is not handled: {endpoint_label(point)}")
        name = new.registers[point[1]][0]
        cell, pins = new.netlist.instances[name]
        if not FLOP.match(base_name(cell)):
            sys.exit(f"eco_patch: new register {name} is a {cell}")
        patch.flops[point[1]] = ("eco", f"{register_key(name)}_qn", name)
        new_flops.append((point, name))

    # Changed points take the copied cones
    edits = []
    for point in changed + added:
        if point[0] == "register" and point in changed:
            instances = base.registers[point[1]]
        elif point[0] in ("clock_gate", "macro"):
            instances = [point[1]]
        else:
            instances = []
        places = [locations[inst] for inst in instances if inst in locations]
        near = (sum(place[0] for place in places) / len(places), sum(place[1] for place in places) / len(places)) if places else None
        patch.old_cone = old_cone(base, base.endpoints[point]) if point in base.endpoints else set()
        if point in added:
            loads = {new.registers[point[1]][0]}
        elif point[0] in ("register", "clock_gate"):
            loads = set(instances)
        else:
            loads = set()
        reference = patch.resolve(new.endpoints[point], near, loads)
        edits.append((point, instances, reference))

    used = sorted(set(copy for gate in patch.gates.values() for reference in gate["inputs"].values()
                      for copy in patch.copies_of(reference))
                  | set(copy for _, _, reference in edits for copy in patch.copies_of(reference)))
    print(f"eco_patch: {len(patch.passed_over)} base nets passed over for the fanout limit of {arguments.fanout_limit} flops; "
          f"enable copies behind the patch: " + (", ".join(f"{copy} ({len(patch.reach[copy])})" for copy in used) or "none"))

    # Places: each new cell at the centre of the base cells that it connects to
    base_pins = collections.defaultdict(list)
    for name, gate in patch.gates.items():
        for reference in gate["inputs"].values():
            if reference[0] == "base":
                driver = base.driver.get(reference[1][0])
                if driver and driver[0] in locations:
                    base_pins[name].append(locations[driver[0]])
            elif reference[0] == "eco":
                patch.neighbours[name].append(reference[2])
                patch.neighbours[reference[2]].append(name)
    flop_names = {point: name for point, name in new_flops}
    for point, instances, reference in edits:
        if reference[0] == "eco" and reference[2] in patch.gates:
            for inst in instances:
                if inst in locations:
                    base_pins[reference[2]].append(locations[inst])
        if point in flop_names:
            if reference[0] == "eco":
                patch.neighbours[flop_names[point]].append(reference[2])
                patch.neighbours[reference[2]].append(flop_names[point])
            else:
                driver = base.driver.get(reference[1][0])
                if driver and driver[0] in locations:
                    base_pins[flop_names[point]].append(locations[driver[0]])
    places = {}
    core_centre = (sum(place[0] for place in locations.values()) / len(locations),
                   sum(place[1] for place in locations.values()) / len(locations))
    for name in list(patch.gates) + [name for _, name in new_flops]:
        own = base_pins.get(name)
        places[name] = (sum(p[0] for p in own) / len(own), sum(p[1] for p in own) / len(own)) if own else core_centre
    for _ in range(20):
        for name in places:
            points = list(base_pins.get(name, [])) + [places[other] for other in patch.neighbours.get(name, [])]
            if points:
                places[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # New flops: a leaf of their clock's tree and a place in a scan chain
    leaves = clock_leaves(base, locations)
    chains = scan_chains(base)
    clock_of = {}
    for name, (cell, pins) in base.netlist.instances.items():
        if base.kind[name] == "flop":
            clock_of[name] = clock_root(base, pins["CLK"])
    lengths = {port: sum(1 for inst in chain["members"] if base.kind[inst] == "flop") for port, chain in chains.items()}
    print(f"eco_patch: scan chains before, lengths {sorted(set(lengths.values()))}")
    scan_edits = []
    flop_lines = []
    for point, name in new_flops:
        cell, pins = new.netlist.instances[name]
        root = clock_root(new, pins["CLK"])
        if root not in leaves:
            sys.exit(f"eco_patch: new register {name} has no clock tree of {root} in the base")
        x, y = places[name]
        leaf = min(leaves[root], key=lambda net: abs(leaves[root][net][0] - x) + abs(leaves[root][net][1] - y))
        # A chain that holds flops of the same clock takes the flop, before the nearest of them
        best = None
        for port, chain in chains.items():
            for index, inst in enumerate(chain["members"]):
                if base.kind.get(inst) == "flop" and clock_of.get(inst) == root and inst in locations:
                    distance = abs(locations[inst][0] - x) + abs(locations[inst][1] - y)
                    if best is None or distance < best[0]:
                        best = (distance, port, index, inst)
        if best is None:
            sys.exit(f"eco_patch: no scan chain holds a flop of {root}")
        _, port, index, successor = best
        chains[port]["members"].insert(index, name)
        clock_of[name] = root
        base.kind[name] = "flop"
        lengths[port] += 1
        locations[name] = (x, y)
        enable_from = next(inst for inst in chains[port]["members"][index:] if inst in base.netlist.instances)
        flop_lines.append((name, leaf, enable_from, successor, port))

    # Chains within one flop of each other: the longest gives its last flop to the shortest
    moves = []
    while max(lengths.values()) - min(lengths.values()) > 1:
        longest = max(lengths, key=lambda port: (lengths[port], -port))
        shortest = min(lengths, key=lambda port: (lengths[port], port))
        members = chains[longest]["members"]
        tail = members[-1]
        before = members[-2]
        if (base.kind.get(tail) != "flop" or tail not in base.netlist.instances or clock_of.get(before) != clock_of.get(tail)
                or "sync1_q" in before):
            sys.exit(f"eco_patch: the last flop of chain {longest} ({tail}) can't be moved")
        root = clock_of[tail]
        tx, ty = locations[tail]
        candidates = [(abs(locations[inst][0] - tx) + abs(locations[inst][1] - ty), index, inst)
                      for index, inst in enumerate(chains[shortest]["members"])
                      if base.kind.get(inst) == "flop" and clock_of.get(inst) == root and inst in locations]
        if not candidates:
            sys.exit(f"eco_patch: chain {shortest} has no flop of {root} for {tail}")
        _, index, successor = min(candidates)
        members.pop()
        chains[shortest]["members"].insert(index, tail)
        lengths[longest] -= 1
        lengths[shortest] += 1
        moves.append((tail, chains[longest]["tail"], successor, longest, shortest))
    print(f"eco_patch: scan chains after, lengths {sorted(set(lengths.values()))}, {len(moves)} flops moved between chains")

    write_patch(arguments, patch, edits, new_flops, flop_lines, moves, places, base)
    counts = collections.Counter(base_name(gate["cell"]) for gate in patch.gates.values())
    print(f"eco_patch: {len(patch.gates)} gates and {len(new_flops)} flops to add: "
          + ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items())))
    print(f"eco_patch: wrote {arguments.out}")


def write_patch(arguments, patch, edits, new_flops, flop_lines, moves, places, base):
    lines = [
        f"# Functional ECO patch, generated by scripts/eco_patch.py from {os.path.basename(arguments.new)}",
        f"# against {os.path.basename(arguments.base)}. Sourced by flow/eco_reference.tcl and flow/eco_layout.tcl.",
        "",
        "set eco_block [ord::get_db_block]",
        "set eco_dbu [$eco_block getDbUnitsPerMicron]",
        "set eco_added {}",
        "set eco_cut {}",
        "set eco_touched {}",
        "",
        "proc eco_inst {name} {",
        "  set inst [$::eco_block findInst $name]",
        "  if {$inst eq \"NULL\"} {",
        "    error \"eco patch: no cell $name\"",
        "  }",
        "  return $inst",
        "}",
        "",
        "proc eco_pin {name pin} {",
        "  set iterm [[eco_inst $name] findITerm $pin]",
        "  if {$iterm eq \"NULL\"} {",
        "    error \"eco patch: $name has no pin $pin\"",
        "  }",
        "  return $iterm",
        "}",
        "",
        "proc eco_pin_net {name pin} {",
        "  set net [[eco_pin $name $pin] getNet]",
        "  if {$net eq \"NULL\"} {",
        "    error \"eco patch: $name/$pin has no net\"",
        "  }",
        "  return $net",
        "}",
        "",
        "proc eco_port_net {name} {",
        "  set bterm [$::eco_block findBTerm $name]",
        "  if {$bterm eq \"NULL\"} {",
        "    error \"eco patch: no port $name\"",
        "  }",
        "  return [$bterm getNet]",
        "}",
        "",
        "proc eco_cell {name master x y} {",
        "  set cell [[ord::get_db] findMaster $master]",
        "  if {$cell eq \"NULL\"} {",
        "    error \"eco patch: no master $master\"",
        "  }",
        "  set inst [odb::dbInst_create $::eco_block $cell $name]",
        "  $inst setLocation [expr {round($x * $::eco_dbu)}] [expr {round($y * $::eco_dbu)}]",
        "  $inst setPlacementStatus PLACED",
        "  lappend ::eco_added $inst",
        "  return $inst",
        "}",
        "",
        "proc eco_net {name} {",
        "  set net [odb::dbNet_create $::eco_block $name]",
        "  set ::eco_net($name) $net",
        "  return $net",
        "}",
        "",
        "proc eco_connect {name pin net} {",
        "  set iterm [eco_pin $name $pin]",
        "  set old [$iterm getNet]",
        "  if {$old ne \"NULL\"} {",
        "    $iterm disconnect",
        "    lappend ::eco_cut $old",
        "    lappend ::eco_touched $old",
        "  }",
        "  $iterm connect $net",
        "  lappend ::eco_touched $net",
        "}",
        "",
        "# Gates left without a load go, and then the gates that fed only them.",
        "proc eco_sweep {} {",
        "  set removed {}",
        "  set pending $::eco_cut",
        "  while {[llength $pending] > 0} {",
        "    set pending [lassign $pending net]",
        "    if {[catch {$net getName}] || [llength [$net getBTerms]] > 0} {",
        "      continue",
        "    }",
        "    set driver \"\"",
        "    set loaded 0",
        "    foreach iterm [$net getITerms] {",
        "      if {[$iterm isOutputSignal]} {",
        "        set driver [$iterm getInst]",
        "      } elseif {[$iterm isInputSignal]} {",
        "        set loaded 1",
        "      }",
        "    }",
        "    if {$loaded} {",
        "      continue",
        "    }",
        "    if {$driver eq \"\"} {",
        "      odb::dbNet_destroy $net",
        "      continue",
        "    }",
        "    set master [[$driver getMaster] getName]",
        "    if {[regexp {^(DFF|SDF|DLL|DHL|ICG|TAP|FILL|fakeram)} $master] || [$driver isBlock]} {",
        "      continue",
        "    }",
        "    set outputs_used 0",
        "    foreach iterm [$driver getITerms] {",
        "      set other [$iterm getNet]",
        "      if {[$iterm isOutputSignal] && $other ne \"NULL\" && $other ne $net",
        "          && ([llength [$other getITerms]] > 1 || [llength [$other getBTerms]] > 0)} {",
        "        set outputs_used 1",
        "      }",
        "    }",
        "    if {$outputs_used} {",
        "      continue",
        "    }",
        "    foreach iterm [$driver getITerms] {",
        "      set other [$iterm getNet]",
        "      if {$other eq \"NULL\" || [$iterm getSigType] in {POWER GROUND}} {",
        "        continue",
        "      }",
        "      $iterm disconnect",
        "      if {[$iterm isInputSignal]} {",
        "        lappend pending $other",
        "        lappend ::eco_touched $other",
        "      } elseif {$other ne $net} {",
        "        lappend pending $other",
        "      }",
        "    }",
        "    lappend removed [$driver getName]",
        "    odb::dbInst_destroy $driver",
        "    odb::dbNet_destroy $net",
        "  }",
        "  return $removed",
        "}",
        "",
    ]

    # nets and cells
    lines.append("# New cells")
    for name, gate in patch.gates.items():
        for out_name in gate["outputs"].values():
            lines.append(f"eco_net {out_name}")
    for point, name in new_flops:
        lines.append(f"eco_net {tcl_word(register_key(name) + '_qn')}")
    for name, gate in patch.gates.items():
        x, y = places[name]
        lines.append(f"eco_cell {name} {gate['cell']} {x:.3f} {y:.3f}")
    for point, name in new_flops:
        x, y = places[name]
        lines.append(f"eco_cell {tcl_word(name)} {SCAN_MASTER} {x:.3f} {y:.3f}")
    lines.append("")
    lines.append("# Their inputs and outputs")
    for name, gate in patch.gates.items():
        for pin, reference in sorted(gate["inputs"].items()):
            lines.append(f"eco_connect {name} {pin} {patch.net_tcl(reference)}")
        for pin, out_name in sorted(gate["outputs"].items()):
            lines.append(f"eco_connect {name} {pin} $eco_net({out_name})")
    for point, name in new_flops:
        qn = register_key(name) + "_qn"
        lines.append(f"eco_connect {tcl_word(name)} QN $eco_net({tcl_word(qn)})")
    lines.append("")
    lines.append("# Changed points")
    for point, instances, reference in edits:
        if point[0] == "register" and point not in base.endpoints:
            continue
        target = patch.net_tcl(reference)
        if point[0] == "register":
            for inst in instances:
                lines.append(f"eco_connect {tcl_word(inst)} D {target}")
        elif point[0] in ("clock_gate", "macro"):
            lines.append(f"eco_connect {tcl_word(point[1])} {point[2]} {target}")
        else:
            sys.exit(f"eco_patch: a changed output port is not handled: {endpoint_label(point)}")
    lines.append("")
    lines.append("# New flops: data, clock leaf, scan enable and a place in a chain before a flop of the same clock")
    edits_by_flop = {point: reference for point, _, reference in edits}
    for (point, name), (_, leaf, enable_from, successor, port) in zip(new_flops, flop_lines):
        lines.append(f"eco_connect {tcl_word(name)} D {patch.net_tcl(edits_by_flop[point])}")
        lines.append(f"eco_connect {tcl_word(name)} CLK {patch.base_reference(leaf)}")
        lines.append(f"eco_connect {tcl_word(name)} SE [eco_pin_net {tcl_word(enable_from)} SE]")
        lines.append(f"eco_connect {tcl_word(name)} SI [eco_pin_net {tcl_word(successor)} SI]")
        lines.append(f"eco_connect {tcl_word(successor)} SI [eco_pin_net {tcl_word(name)} QN]")
    if moves:
        lines.append("")
        lines.append("# Chain lengths: the last flop of the longest chain moves to the shortest")
    for tail, buffer, successor, longest, shortest in moves:
        lines.append(f"eco_connect {tcl_word(buffer)} A [eco_pin_net {tcl_word(tail)} SI]")
        lines.append(f"eco_connect {tcl_word(tail)} SI [eco_pin_net {tcl_word(successor)} SI]")
        lines.append(f"eco_connect {tcl_word(successor)} SI [eco_pin_net {tcl_word(tail)} QN]")
    lines.append("")
    lines.append("set eco_removed [eco_sweep]")
    lines.append("puts \"eco patch: [llength $eco_added] cells added, [llength $eco_removed] removed\"")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
