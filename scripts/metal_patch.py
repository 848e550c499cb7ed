#!/usr/bin/env python3
"""Metal-only ECO patch through the spare cells of a layout.

    metal_patch.py --base COPIES.v --final FINAL.v --def FINAL.def --new SYNTH.v
                   --top TOP --liberty-dir DIR --out PATCH.tcl --report REPORT.txt

The new netlist is a synthesis of the patched RTL, the final netlist the layout's and
the base its reference netlist. Registers match by name. The patch is cut at the
changed logic: for each changed point the script looks for an input pin of an existing
gate whose value, once replaced, makes the changed points equal to the new netlist and
leaves every other point as it is. Per bit of the random vectors a point is a function
of that one pin alone, so flipping the pin once tells, for every point behind it,
which bits it observes. The value that the pin needs on those bits is then looked up
among the new netlist's nets. The pins that fix the most points are taken first. The
new values and the new registers are computed by the cones of those nets in the new
netlist, cut at every net that the layout already carries. That logic is mapped by
synthesis onto the spare kinds, and each cell is given to the nearest free spare of its
kind. Nothing is added, removed, moved or resized: the patch only connects pins.
"""
import argparse
import collections
import heapq
import os
import re
import subprocess
import sys
import tempfile

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch as ep  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
SPARE_FLOP_KINDS = {"pix0": "pix_clk", "pix1": "pix_clk", "reg0": "reg_clk", "reg1": "reg_clk"}

# Gates of the mapping and the spare kinds that carry them: the generic gate, its
# spare kind, the spare's input pins in the generic gate's input order, and its output.
GENERIC = {
    "$_NOT_": ("inv", ["A"], "Y"),
    "$_AND_": ("and2", ["A", "B"], "Y"),
    "$_NAND_": ("nand2", ["A", "B"], "Y"),
    "$_OR_": ("or2", ["A", "B"], "Y"),
    "$_NOR_": ("nor2", ["A", "B"], "Y"),
    "$_XOR_": ("xor2", ["A", "B"], "Y"),
    # ~((A & B) | (C & D))
    "$_AOI4_": ("aoi22", ["A1", "A2", "B1", "B2"], "Y"),
    # ~((A | B) & C)
    "$_OAI3_": ("oai21", ["A1", "A2", "B"], "Y"),
}
GENERIC_PORTS = {"$_NOT_": ["A"], "$_AND_": ["A", "B"], "$_NAND_": ["A", "B"], "$_OR_": ["A", "B"],
                 "$_NOR_": ["A", "B"], "$_XOR_": ["A", "B"], "$_AOI4_": ["A", "B", "C", "D"],
                 "$_OAI3_": ["A", "B", "C"]}


def fail(message):
    sys.exit(f"metal_patch: {message}")


def spare_kind(kind):
    return "inv" if kind in ("inv0", "inv1") else kind


def words_of(value):
    return numpy.full(ep.WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF) if value else numpy.uint64(0), dtype=numpy.uint64)


class Layout:
    """The final netlist with its gates in order, for pin flips and patched simulation."""

    def __init__(self, design):
        self.design = design
        self.index = {name: position for position, name in enumerate(design.logic_order)}
        self.point_nets = collections.defaultdict(list)
        for point, net in design.endpoints.items():
            if net is not None:
                self.point_nets[net].append(point)

    def gate_inputs(self, name):
        cell, pins = self.design.netlist.instances[name]
        library = self.design.cells[ep.base_name(cell)]
        return {pin: net for pin, net in pins.items() if library["pins"].get(pin) == "input"}

    def gate_outputs(self, name):
        cell, pins = self.design.netlist.instances[name]
        library = self.design.cells[ep.base_name(cell)]
        return {pin: pins[pin] for pin in library["functions"] if pin in pins}

    def flip(self, values, name, pin, value):
        """Nets whose value changes when input pin of gate name takes value."""
        changed = {}
        heap = [(self.index[name], name)]
        queued = {name}
        while heap:
            _, gate = heapq.heappop(heap)
            cell, _ = self.design.netlist.instances[gate]
            library = self.design.cells[ep.base_name(cell)]
            inputs = {}
            for in_pin, net in self.gate_inputs(gate).items():
                inputs[in_pin] = changed.get(net, values.get(net))
            if gate == name:
                inputs[pin] = value
            for out_pin, net in self.gate_outputs(gate).items():
                result = ep.evaluate(library["functions"][out_pin], inputs)
                if numpy.array_equal(result, changed.get(net, values[net])):
                    continue
                changed[net] = result
                for load, _ in self.design.loads.get(net, []):
                    if load in self.index and load not in queued:
                        queued.add(load)
                        heapq.heappush(heap, (self.index[load], load))
        return changed


def read_spares(design, locations):
    """Spare cells of the layout by cluster and kind, with their tie-low nets."""
    spares = {}
    for name, (cell, pins) in design.netlist.instances.items():
        match = SPARE.match(name)
        if not match:
            continue
        kind = match.group(2)
        spares[name] = {"cluster": int(match.group(1)), "kind": kind, "cell": cell, "pins": pins,
                        "place": locations.get(name)}
    if not spares:
        fail("the final netlist holds no spare cells")
    return spares


# Solver helpers
# Variables are named as the ECO patch script names them, one for each cone boundary
# variable, so that both netlists share them.

def variable_name(source):
    return "v_" + re.sub(r"[^\w]", "_", "_".join(str(part) for part in ep.source_variable(source)))


class Smt:
    """Definitions of cones in a solver script, with some gate pins fed from elsewhere."""

    def __init__(self):
        self.lines = ["(set-option :produce-models true)", "(set-option :timeout 20000)"]
        self.declared = {}

    def variable(self, source):
        name = variable_name(source)
        if name not in self.declared:
            self.declared[name] = ep.source_variable(source)
            self.lines.append(f"(declare-const {name} Bool)")
        return name

    def define(self, design, prefix, nets, overrides=None):
        overrides = overrides or {}
        names = {}
        order = {name: index for index, name in enumerate(design.logic_order)}
        gates = set()
        stack = [net for net in nets if net is not None]
        while stack:
            net = stack.pop()
            if net in design.sources or net not in design.driver:
                continue
            inst, _ = design.driver[net]
            if inst in gates or design.kind[inst] != "logic":
                continue
            gates.add(inst)
            cell, pins = design.netlist.instances[inst]
            library = design.cells[ep.base_name(cell)]
            stack.extend(net for pin, net in pins.items()
                         if library["pins"].get(pin) == "input" and (inst, pin) not in overrides)

        def name_of(net):
            if net in names:
                return names[net]
            source = design.sources.get(net)
            if source is None:
                return None
            variable = self.variable(source)
            names[net] = f"(not {variable})" if source[0] == "register" and source[2] == "QN" else variable
            return names[net]

        for inst in sorted(gates, key=order.get):
            cell, pins = design.netlist.instances[inst]
            library = design.cells[ep.base_name(cell)]
            inputs = {}
            for pin, net in pins.items():
                if library["pins"].get(pin) == "input":
                    inputs[pin] = overrides[(inst, pin)] if (inst, pin) in overrides else (name_of(net) or names[net])
            for pin, tree in library["functions"].items():
                if pin in pins:
                    symbol = f"{prefix}{len(self.lines)}"
                    self.lines.append(f"(define-fun {symbol} () Bool {ep.smt(tree, inputs)})")
                    names[pins[pin]] = symbol
        return lambda net: name_of(net) or names[net]


def sexpressions(text):
    """Atoms and nested lists of a solver's output."""
    tokens = re.findall(r'\(|\)|"[^"]*"|[^\s()]+', text)
    position = 0

    def read():
        nonlocal position
        token = tokens[position]
        position += 1
        if token != "(":
            return token
        items = []
        while tokens[position] != ")":
            items.append(read())
        position += 1
        return items

    items = []
    while position < len(tokens):
        items.append(read())
    return items


def solve(script, work_dir, label):
    path = os.path.join(work_dir, f"{label}.smt2")
    with open(path, "w") as stream:
        stream.write("\n".join(script) + "\n")
    result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
    if result.returncode not in (0, 1):
        fail(f"the solver stopped on {label}: {result.stderr[-400:]}")
    return sexpressions(result.stdout)


def counterexamples(smt, checks, cone_variables, tries, seed, work_dir, label):
    """Assignments of the boundary variables under which each check's two sides differ.

    checks are (key, left, right) symbols; every try after the first fixes a random
    quarter of the check's variables, so that the assignments differ."""
    generator = numpy.random.default_rng(seed)
    script = list(smt.lines)
    plan = []
    for key, left, right in checks:
        names = sorted(cone_variables[key])
        script.append(f"(push 1)(assert (xor {left} {right}))")
        for attempt in range(tries):
            fixed = []
            if attempt and names:
                chosen = generator.choice(len(names), size=max(1, len(names) // 4), replace=False)
                fixed = [names[index] if generator.random() < 0.5 else f"(not {names[index]})" for index in chosen]
            script.append(f"(check-sat-assuming ({' '.join(fixed)}))")
            if names:
                script.append(f"(get-value ({' '.join(names)}))")
            plan.append((key, bool(names)))
        script.append("(pop 1)")
    items = solve(script, work_dir, label)
    models = collections.defaultdict(list)
    answers = {}
    position = 0
    for key, has_values in plan:
        answer = items[position]
        position += 1
        answers.setdefault(key, set()).add(answer)
        if has_values:
            values = items[position]
            position += 1
            if answer == "sat":
                models[key].append({pair[0]: pair[1] == "true" for pair in values})
    return models, answers


def cone_sources(design, net):
    sources = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        source = design.sources.get(current)
        if source is not None:
            sources.add(variable_name(source))
            continue
        if current not in design.driver:
            continue
        inst, _ = design.driver[current]
        if design.kind[inst] != "logic":
            continue
        cell, pins = design.netlist.instances[inst]
        library = design.cells[ep.base_name(cell)]
        stack.extend(pin_net for pin, pin_net in pins.items() if library["pins"].get(pin) == "input")
    return sources


def plant(words, models, keys):
    """Words with each assignment planted in a bit position of its own, from the first."""
    planted = {key: value.copy() for key, value in words.items()}
    position = 0
    for model in models:
        if position >= ep.WORDS * 64:
            break
        word, bit = divmod(position, 64)
        mask = numpy.uint64(1 << bit)
        for name, value in model.items():
            key = keys.get(name)
            if key is None:
                continue
            if value:
                planted[key][word] |= mask
            else:
                planted[key][word] &= ~mask
        position += 1
    return planted, position


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cut-only", action="store_true", help="print the changed points and the cut, and stop")
    arguments = parser.parse_args()

    netlists = {label: ep.Netlist(path, arguments.top) for label, path in
                (("base", arguments.base), ("final", arguments.final), ("new", arguments.new))}
    needed = set(ep.base_name(cell) for netlist in netlists.values() for cell, _ in netlist.instances.values())
    cells = ep.liberty_cells(arguments.liberty_dir, needed)
    base = ep.Design(netlists["base"], cells, "base")
    final = ep.Design(netlists["final"], cells, "final")
    new = ep.Design(netlists["new"], cells, "new")
    for design in (base, final, new):
        ep.mark_undriven(design)
    locations, _ = ep.def_locations(arguments.def_file)
    print(f"metal_patch: base {len(base.netlist.instances)} cells, final {len(final.netlist.instances)} cells, "
          f"new {len(new.netlist.instances)} cells")

    variables = set(ep.source_variable(source) for design in (base, final, new) for source in design.sources.values())
    keys = {variable_name(source): ep.source_variable(source) for design in (base, final, new) for source in design.sources.values()}
    words = ep.boundary_words(variables, 1)
    for design in (base, final, new):
        design.simulate(words)
    work_dir = tempfile.mkdtemp(prefix="metal_patch_")

    # Points
    def spare_point(point):
        return point[0] == "register" and SPARE.match(point[1])

    added = [point for point in new.endpoints if point not in final.endpoints]
    for point in final.endpoints:
        if point not in new.endpoints and not spare_point(point):
            if point[0] == "register":
                fail(f"register {ep.endpoint_label(point)} is not in the new netlist")
            print(f"metal_patch: point only in the layout, left as it is: {ep.endpoint_label(point)}")
    for point in added:
        if point[0] != "register":
            fail(f"a new point that is not a register is not handled: {ep.endpoint_label(point)}")
    table = {}
    final_hash = final.structure(table)
    new_hash = new.structure(table)
    changed = []
    open_pairs = []
    same_structure = 0
    for point, net in new.endpoints.items():
        if point not in final.endpoints:
            continue
        final_net = final.endpoints[point]
        if ep.signature(final.values, final_net) != ep.signature(new.values, net):
            changed.append(point)
        elif final_hash.get(final_net) == new_hash.get(net):
            same_structure += 1
        else:
            open_pairs.append((point, final_net, net))
    # A point behind a new register is a suspect and must be decided. Any other one that
    # the solver leaves open is judged on more vectors, as the layout's repairs rebuilt
    # some logic that synthesis made otherwise.
    added_variables = set(variable_name(new.sources[net]) for net, source in new.sources.items()
                          if source[0] == "register" and ("register", source[1]) in added)
    suspects = [pair for pair in open_pairs if cone_sources(new, pair[2]) & added_variables]
    others = [pair for pair in open_pairs if pair not in suspects]
    answers = ep.prove_equal(final, new, suspects, work_dir, arguments.threads, timeout_ms=60000)
    undecided = [point for point, answer in answers.items() if answer not in ("sat", "unsat")]
    if undecided:
        fail(f"{len(undecided)} points behind new registers are undecided, such as "
             f"{[ep.endpoint_label(point) for point in undecided[:4]]}")
    other_answers = ep.prove_equal(final, new, others, work_dir, arguments.threads, timeout_ms=4000)
    simulated = [point for point, answer in other_answers.items() if answer == "unknown"]
    if simulated:
        nets = {point: (final_net, net) for point, final_net, net in others if point in simulated}
        for seed in range(2, 34):
            extra = ep.boundary_words(variables, seed)
            final_values = final.simulate(extra)
            new_values = new.simulate(extra)
            for point in simulated:
                if ep.signature(final_values, nets[point][0]) != ep.signature(new_values, nets[point][1]):
                    fail(f"{ep.endpoint_label(point)} differs on random vectors but was not found changed at first")
        for design in (base, final, new):
            design.simulate(words)
    answers.update(other_answers)
    changed += [point for point, answer in answers.items() if answer == "sat"]
    changed.sort(key=str)
    print(f"metal_patch: {len(new.endpoints)} points, {same_structure} equal by structure, "
          f"{sum(1 for answer in answers.values() if answer == 'unsat')} proved equal, "
          f"{len(simulated)} equal on {33 * ep.WORDS * 64} vectors where the proof ran out of time, "
          f"{len(suspects)} behind new registers decided, {len(changed)} changed, {len(added)} registers added")
    for point in simulated:
        print(f"metal_patch: equal by simulation only: {ep.endpoint_label(point)}")
    for point in changed:
        print(f"metal_patch: changed {ep.endpoint_label(point)}")
    for point in added:
        print(f"metal_patch: added {ep.endpoint_label(point)}")
    if not changed and not added:
        fail("the new netlist changes nothing")

    # Vectors that show each change
    # Random vectors rarely meet a wide condition such as a START write, so the
    # solver's assignments under which a point differs are planted in the vectors.
    models = []

    def show(points, tries, seed, label, overrides=None, rectified=()):
        smt = Smt()
        final_name = smt.define(final, "f", [final.endpoints[point] for point in points], overrides)
        new_name = smt.define(new, "n", [new.endpoints[point] for point in points])
        checks = [(point, final_name(final.endpoints[point]), new_name(new.endpoints[point])) for point in points]
        extra = set()
        for net in rectified:
            extra |= cone_sources(new, net)
        cone_variables = {point: cone_sources(final, final.endpoints[point]) | cone_sources(new, new.endpoints[point]) | extra
                          for point in points}
        found, answers = counterexamples(smt, checks, cone_variables, tries, seed, work_dir, label)
        return found, answers

    def resimulate():
        planted, count = plant(words, models, keys)
        for design in (base, final, new):
            design.simulate(planted)
        return count

    if changed:
        found, _ = show(changed, 24, 7, "points")
        models.extend(model for point in changed for model in found[point])
        count = resimulate()
        hidden = [point for point in changed if ep.signature(final.values, final.endpoints[point])
                  == ep.signature(new.values, new.endpoints[point])]
        if hidden:
            fail(f"no planted vector shows the change of {[ep.endpoint_label(point) for point in hidden[:4]]}")
        print(f"metal_patch: {count} solver assignments planted in the vectors")

    # Nets of the new cones, and their signatures
    def cone_nets(design, roots):
        seen = set()
        order = []
        stack = [net for net in roots if net is not None]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            order.append(net)
            if net in design.sources or net not in design.driver:
                continue
            inst, _ = design.driver[net]
            if design.kind[inst] != "logic":
                continue
            cell, pins = design.netlist.instances[inst]
            library = design.cells[ep.base_name(cell)]
            stack.extend(pin_net for pin, pin_net in pins.items() if library["pins"].get(pin) == "input")
        return order

    new_cone = cone_nets(new, [new.endpoints[point] for point in changed + added])
    candidates = [net for net in new_cone if net in new.values]
    final_by_signature = collections.defaultdict(list)
    clock_nets = set()
    for name, (cell, pins) in final.netlist.instances.items():
        for pin in ("CLK", "GCLK"):
            if pin in pins:
                clock_nets.add(pins[pin])

    def index_layout():
        final_by_signature.clear()
        carried.clear()
        for net, value in final.values.items():
            if net in clock_nets or net.startswith("scan_") or net in final.netlist.outputs or net.startswith("spare_"):
                continue
            final_by_signature[value.tobytes()].append(net)

    def driver_reference(design, net):
        if net in design.netlist.inputs:
            return ("port", net)
        if net not in design.driver:
            return None
        return ("pin",) + design.driver[net]

    def reference_net(design, reference):
        if reference[0] == "port":
            return reference[1] if reference[1] in design.netlist.inputs else None
        entry = design.netlist.instances.get(reference[1])
        return entry[1].get(reference[2]) if entry else None

    # A net of the new netlist is taken from the layout only where a layout net of the
    # same signature has a driver that the reference netlist carries with that
    # signature too, since the patch runs on both.
    carried = {}

    def layout_nets(net):
        key = new.values[net].tobytes()
        if key not in carried:
            found = []
            for candidate in final_by_signature.get(key, []):
                reference = driver_reference(final, candidate)
                base_net = reference_net(base, reference) if reference else None
                if base_net is not None and base.values.get(base_net) is not None \
                        and base.values[base_net].tobytes() == key:
                    found.append(candidate)
            carried[key] = found
        return carried[key]

    forbidden = set()

    def cut_cone(net):
        """Gates of the new netlist behind net, down to nets that the layout carries."""
        gates = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = new.sources.get(current)
            if source is not None:
                if source[0] == "register" and ("register", source[1]) in added:
                    continue
                if layout_nets(current) and current not in forbidden:
                    continue
                fail(f"the cone boundary net {current} ({source}) has no proved equal in the layout")
            if layout_nets(current) and current not in forbidden:
                continue
            inst, _ = new.driver[current]
            if new.kind[inst] != "logic":
                fail(f"the new cone reaches {inst}, which is not logic")
            gates.add(inst)
            cell, pins = new.netlist.instances[inst]
            library = cells[ep.base_name(cell)]
            stack.extend(pin_net for pin, pin_net in pins.items() if library["pins"].get(pin) == "input")
        return gates

    # Rectification pins, most points first
    layout = Layout(final)
    pins = []
    seen = set()
    stack = [final.endpoints[point] for point in changed]
    while stack:
        net = stack.pop()
        if net in seen or net in final.sources or net not in final.driver:
            continue
        seen.add(net)
        inst, _ = final.driver[net]
        if final.kind[inst] != "logic":
            continue
        for pin, in_net in layout.gate_inputs(inst).items():
            pins.append((inst, pin))
            stack.append(in_net)
    # A register's own input pin is the last resort: the patch then computes its whole
    # next state.
    register_pins = {}
    for point in changed:
        if point[0] == "register":
            for inst in final.registers[point[1]]:
                register_pins[(inst, "D")] = point
    print(f"metal_patch: {len(pins)} gate pins behind the changed points")

    def observe(values, inst, pin, value):
        if (inst, pin) in register_pins:
            point = register_pins[(inst, pin)]
            return {point: values[final.endpoints[point]] ^ value}, {}
        flipped = layout.flip(values, inst, pin, value)
        observed = {}
        for net, result in flipped.items():
            for point in layout.point_nets.get(net, []):
                observed[point] = values[net] ^ result
        return observed, flipped

    def search():
        index_layout()
        matrix = numpy.stack([new.values[net] for net in candidates])
        values = dict(final.values)
        open_points = {point: new.values[new.endpoints[point]] ^ values[final.endpoints[point]] for point in changed}
        left_pins = list(pins) + list(register_pins)
        chosen_pins = []
        while open_points:
            best = None
            for inst, pin in left_pins:
                in_net = final.netlist.instances[inst][1][pin]
                current = values[in_net]
                observed, _ = observe(values, inst, pin, ~current)
                fixes = [point for point in observed if point in open_points]
                if not fixes:
                    continue
                care = numpy.zeros(ep.WORDS, dtype=numpy.uint64)
                flip = numpy.zeros(ep.WORDS, dtype=numpy.uint64)
                consistent = True
                for point, mask in observed.items():
                    wanted = open_points.get(point, numpy.zeros(ep.WORDS, dtype=numpy.uint64))
                    if numpy.any(wanted & ~mask):
                        if point in open_points:
                            fixes.remove(point)
                            wanted = numpy.zeros(ep.WORDS, dtype=numpy.uint64)
                        else:
                            consistent = False
                            break
                    overlap = care & mask
                    if numpy.any((flip & overlap) != (wanted & overlap)):
                        consistent = False
                        break
                    care |= mask
                    flip |= wanted & mask
                if not consistent or not fixes:
                    continue
                target = current ^ flip
                for polarity in (0, 1):
                    rows = matrix if polarity == 0 else ~matrix
                    misses = numpy.any((rows ^ target) & care, axis=1)
                    hits = numpy.flatnonzero(~misses)
                    if len(hits) == 0:
                        continue
                    scored = []
                    for hit in hits[:40]:
                        scored.append((len(cut_cone(candidates[hit])) + polarity, candidates[hit]))
                    cost, net = min(scored)
                    key = (-len(fixes), cost, inst, pin)
                    if best is None or key < best[0]:
                        best = (key, inst, pin, net, polarity, list(fixes))
            if best is None:
                fail("no rectification pin fixes the points left: "
                     + ", ".join(ep.endpoint_label(point) for point in open_points))
            _, inst, pin, net, polarity, fixes = best
            chosen_pins.append({"inst": inst, "pin": pin, "net": net, "polarity": polarity, "fixes": fixes,
                                "was": final.netlist.instances[inst][1][pin]})
            replacement = new.values[net] if polarity == 0 else ~new.values[net]
            _, flipped = observe(values, inst, pin, replacement)
            values.update(flipped)
            if (inst, pin) in register_pins:
                point = register_pins[(inst, pin)]
                values[final.endpoints[point]] = replacement
            left_pins.remove((inst, pin))
            for point in list(open_points):
                left = new.values[new.endpoints[point]] ^ values[final.endpoints[point]]
                if numpy.any(left):
                    open_points[point] = left
                else:
                    del open_points[point]
        return chosen_pins, values

    # Each cut is proved: the layout with its pins fed from the new netlist equals the new
    # netlist at every point behind them. A point that differs gives its assignment to the
    # vectors, and the search runs again.
    rectifications = []
    for attempt in range(16):
        rectifications, values = search() if changed else ([], dict(final.values))
        affected = set(changed)
        for entry in rectifications:
            if (entry["inst"], entry["pin"]) in register_pins:
                continue
            observed, _ = observe(final.values, entry["inst"], entry["pin"], ~final.values[entry["was"]])
            affected |= set(point for point in observed if point in new.endpoints)
        affected = sorted(affected, key=str)
        if not affected:
            break
        smt = Smt()
        new_name = smt.define(new, "n", [new.endpoints[point] for point in affected] + [entry["net"] for entry in rectifications])
        overrides = {}
        for entry in rectifications:
            symbol = new_name(entry["net"])
            overrides[(entry["inst"], entry["pin"])] = f"(not {symbol})" if entry["polarity"] else symbol
        final_name = smt.define(final, "f", [final.endpoints[point] for point in affected], overrides)
        checks = []
        for point in affected:
            register = next(((inst, pin) for (inst, pin), owner in register_pins.items() if owner == point
                             and (inst, pin) in overrides), None)
            left = overrides[register] if register else final_name(final.endpoints[point])
            checks.append((point, left, new_name(new.endpoints[point])))
        extra = set()
        for entry in rectifications:
            extra |= cone_sources(new, entry["net"])
        cone_variables = {point: cone_sources(final, final.endpoints[point]) | cone_sources(new, new.endpoints[point]) | extra
                          for point in affected}
        found, answers = counterexamples(smt, checks, cone_variables, 8, 11 + attempt, work_dir, f"cut_{attempt}")
        failed = [point for point, answer in answers.items() if answer != {"unsat"}]
        print(f"metal_patch: cut {attempt + 1}: {len(rectifications)} pins, {len(affected)} points proved, "
              f"{len(failed)} differ")
        if not failed:
            break
        undecided = [point for point in failed if "unknown" in answers[point]]
        if undecided:
            fail(f"the proof of the cut is undecided at {[ep.endpoint_label(point) for point in undecided[:4]]}")
        models.extend(model for point in failed for model in found[point])
        resimulate()
    else:
        fail("no cut was proved in sixteen attempts")
    for entry in rectifications:
        print(f"metal_patch: rectification at {entry['inst']}/{entry['pin']} (was {entry['was']}) by "
              f"{'!' if entry['polarity'] else ''}{entry['net']}, {len(entry['fixes'])} points: "
              + ", ".join(ep.endpoint_label(point) for point in entry["fixes"][:6])
              + (" ..." if len(entry["fixes"]) > 6 else ""))

    if arguments.cut_only:
        return

    # Patch logic: the new values and the new registers' inputs
    new_flops = {}
    for point in added:
        name = new.registers[point[1]][0]
        cell, flop_pins = new.netlist.instances[name]
        if not ep.FLOP.match(ep.base_name(cell)):
            fail(f"new register {name} is a {cell}")
        new_flops[name] = {"point": point, "d": flop_pins["D"], "qn": flop_pins.get("QN"),
                           "clock": ep.clock_root(new, flop_pins["CLK"])}
    flop_names = sorted(new_flops)
    roots = [(entry["net"], entry["polarity"]) for entry in rectifications] + \
            [(new_flops[name]["d"], 0) for name in flop_names]
    # A boundary net whose equal the solver does not confirm in both netlists is cut
    # through instead, and the boundary is found again.
    base_layout = Layout(base)
    for _ in range(32):
        gates = set()
        for net, _ in roots:
            gates |= cut_cone(net)
        boundary = {}
        # Boundary nets: inputs of the cut gates and roots that the layout already carries
        boundary_nets = set()
        internal = set()
        for gate in gates:
            cell, gate_pins = new.netlist.instances[gate]
            library = cells[ep.base_name(cell)]
            for pin, pin_net in gate_pins.items():
                if library["pins"].get(pin) == "input":
                    boundary_nets.add(pin_net)
                elif pin in library["functions"]:
                    internal.add(pin_net)
        for net, _ in roots:
            if net not in internal:
                boundary_nets.add(net)
        boundary_nets -= internal
        for net in sorted(boundary_nets):
            source = new.sources.get(net)
            if source is not None and source[0] == "register" and ("register", source[1]) in added:
                register = next(name for name, entry in new_flops.items() if entry["point"] == ("register", source[1]))
                boundary[net] = ("flop", register, source[2])
                continue
            found = layout_nets(net)
            if not found:
                fail(f"boundary net {net} has no equal in the layout")
            boundary[net] = ("layout", found)
        print(f"metal_patch: {len(gates)} gates of the new netlist in the patch, {len(boundary)} boundary nets, "
              f"{len(new_flops)} new registers")

        # A layout net for each boundary net, one that the reference netlist carries too

        proposals = []
        for net, entry in boundary.items():
            if entry[0] != "layout":
                continue
            for candidate in entry[1][:12]:
                reference = driver_reference(final, candidate)
                base_net = reference_net(base, reference) if reference else None
                if base_net is None or ep.signature(base.values, base_net) != ep.signature(new.values, net):
                    continue
                proposals.append(((net, candidate), candidate, net))
        final_proofs = ep.prove_equal(final, new, proposals, work_dir, arguments.threads)
        base_pairs = [((net, candidate), reference_net(base, driver_reference(final, candidate)), net)
                      for (net, candidate), _, _ in proposals if final_proofs[(net, candidate)] == "unsat"]
        base_proofs = ep.prove_equal(base, new, base_pairs, work_dir, arguments.threads)
        chosen = {}
        unproved = []
        for net, entry in boundary.items():
            if entry[0] != "layout":
                continue
            proved = [candidate for candidate in entry[1][:12] if base_proofs.get((net, candidate)) == "unsat"]
            if not proved:
                unproved.append(net)
                continue

            def rank(candidate):
                driver = final.driver.get(candidate)
                cell = ep.base_name(final.netlist.instances[driver[0]][0]) if driver else ""
                return (1 if cell.startswith(("BUF", "INV")) else 0, candidate)
            chosen[net] = driver_reference(final, min(proved, key=rank))
        if not unproved:
            break
        print(f"metal_patch: {len(unproved)} boundary nets not proved in both netlists, cut through: "
              + ", ".join(unproved))
        forbidden.update(unproved)
    else:
        fail("the patch's boundary was not proved in 32 rounds")
    print(f"metal_patch: {len(chosen)} boundary nets proved equal to nets of the layout and the reference netlist")

    # Mapping onto the spare kinds
    def expression(tree, names):
        kind = tree[0]
        if kind == "pin":
            return names[tree[1]]
        if kind == "const":
            return "1'b1" if tree[1] else "1'b0"
        if kind == "not":
            return f"~({expression(tree[1], names)})"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({expression(tree[1], names)} {operator} {expression(tree[2], names)})"

    identifiers = {}

    def identifier(net):
        if net not in identifiers:
            identifiers[net] = f"n{len(identifiers)}"
        return identifiers[net]

    inputs = sorted(boundary)
    lines = [f"module patch ({', '.join([identifier(net) for net in inputs] + [f'r{index}' for index in range(len(roots))])});"]
    lines += [f"  input {identifier(net)};" for net in inputs]
    lines += [f"  output r{index};" for index in range(len(roots))]
    for gate in sorted(gates):
        cell, gate_pins = new.netlist.instances[gate]
        library = cells[ep.base_name(cell)]
        names = {pin: identifier(net) for pin, net in gate_pins.items() if library["pins"].get(pin) == "input"}
        for pin, tree in library["functions"].items():
            if pin in gate_pins:
                lines.append(f"  wire {identifier(gate_pins[pin])} = {expression(tree, names)};")
    for index, (net, polarity) in enumerate(roots):
        lines.append(f"  assign r{index} = {'~' if polarity else ''}{identifier(net)};")
    lines.append("endmodule")
    with open(os.path.join(work_dir, "patch.v"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    script = ("read_verilog patch.v; synth -top patch -flatten -run begin:fine; opt -full; techmap; opt -fast; "
              "abc -g AND,NAND,OR,NOR,XOR,AOI4,OAI3; opt_clean -purge; write_json mapped.json")
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=work_dir, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"the mapping onto the spare kinds failed: {result.stderr[-600:]}")
    import json
    with open(os.path.join(work_dir, "mapped.json")) as stream:
        module = json.load(stream)["modules"]["patch"]
    bit_net = {}
    by_identifier = {identifier(net): net for net in inputs}
    for port, entry in module["ports"].items():
        if port in by_identifier:
            bit_net[entry["bits"][0]] = ("boundary", by_identifier[port])
        elif port.startswith("r"):
            pass
    mapped = []
    for index, (cell_name, cell) in enumerate(sorted(module["cells"].items())):
        kind = cell["type"]
        if kind not in GENERIC:
            fail(f"the mapping gave a {kind}, which no spare kind carries")
        mapped.append({"name": f"g{index}", "type": kind, "connections": cell["connections"]})
        bit_net[cell["connections"]["Y"][0]] = ("gate", f"g{index}")
    root_bits = {}
    for index in range(len(roots)):
        bit = module["ports"][f"r{index}"]["bits"][0]
        if bit in ("0", "1"):
            fail(f"patch output {index} is a constant, which needs a tie cell")
        if bit not in bit_net:
            fail(f"patch output {index} is driven by nothing in the mapped logic")
        root_bits[index] = bit_net[bit]
    counts = collections.Counter(GENERIC[gate["type"]][0] for gate in mapped)
    print(f"metal_patch: patch logic mapped onto {len(mapped)} spare gates: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))

    # Places wanted: the centre of the layout pins that each patch cell connects to
    def place_of_reference(reference):
        if reference is None or reference[0] == "port":
            return None
        return locations.get(reference[1])

    wanted = collections.defaultdict(list)
    neighbours = collections.defaultdict(list)

    def source_key(source):
        if source[0] == "boundary":
            entry = boundary[source[1]]
            if entry[0] == "flop":
                return ("flop", entry[1])
            return ("layout", chosen[source[1]])
        return ("gate", source[1])

    for gate in mapped:
        for pin in GENERIC_PORTS[gate["type"]]:
            source = source_key(bit_net[gate["connections"][pin][0]])
            if source[0] == "layout":
                place = place_of_reference(source[1])
                if place:
                    wanted[("gate", gate["name"])].append(place)
            else:
                neighbours[("gate", gate["name"])].append(source)
                neighbours[source].append(("gate", gate["name"]))
    for index, entry in enumerate(rectifications):
        target = source_key(root_bits[index])
        place = locations.get(entry["inst"])
        if place and target[0] != "layout":
            wanted[target].append(place)
    for offset, name in enumerate(flop_names):
        target = source_key(root_bits[len(rectifications) + offset])
        if target[0] == "layout":
            place = place_of_reference(target[1])
            if place:
                wanted[("flop", name)].append(place)
        else:
            neighbours[("flop", name)].append(target)
            neighbours[target].append(("flop", name))
    objects = [("gate", gate["name"]) for gate in mapped] + [("flop", name) for name in flop_names]
    centre = (sum(place[0] for place in locations.values()) / len(locations),
              sum(place[1] for place in locations.values()) / len(locations))
    places = {}
    for item in objects:
        own = wanted.get(item)
        places[item] = (sum(p[0] for p in own) / len(own), sum(p[1] for p in own) / len(own)) if own else centre
    for _ in range(30):
        for item in objects:
            points = list(wanted.get(item, [])) + [places[other] for other in neighbours.get(item, []) if other in places]
            if points:
                places[item] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Spare flops: a pair of the receiving clock for a two-flop synchronizer
    spares = read_spares(final, locations)
    print(f"metal_patch: {len(spares)} spare cells in the layout")
    free = {name: entry for name, entry in spares.items() if entry["kind"] not in ("tielo", "tiehi")}
    assigned = {}

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def nearest(kinds, place):
        options = [name for name, entry in free.items() if spare_kind(entry["kind"]) in kinds and entry["place"]]
        if not options:
            fail(f"no free spare of kind {'/'.join(sorted(kinds))} is left")
        return min(options, key=lambda name: (distance(free[name]["place"], place), name))

    stages = {}
    for name in flop_names:
        d_source = source_key(root_bits[len(rectifications) + flop_names.index(name)])
        feeders = set()
        stack = [d_source]
        seen_items = set()
        while stack:
            item = stack.pop()
            if item in seen_items:
                continue
            seen_items.add(item)
            if item[0] == "flop":
                feeders.add(item[1])
            elif item[0] == "gate":
                gate = next(entry for entry in mapped if entry["name"] == item[1])
                stack.extend(source_key(bit_net[gate["connections"][pin][0]]) for pin in GENERIC_PORTS[gate["type"]])
        same_clock = [other for other in feeders if new_flops[other]["clock"] == new_flops[name]["clock"]]
        if len(same_clock) == 1:
            stages[name] = same_clock[0]
    pairs = [(first, second) for second, first in stages.items() if first not in stages]
    for first, second in pairs:
        clock = new_flops[first]["clock"]
        prefix = "pix" if clock == "pix_clk" else "reg" if clock == "reg_clk" else None
        if prefix is None:
            fail(f"new register {first} is clocked by {clock}, which has no spare flops")
        place = ((places[("flop", first)][0] + places[("flop", second)][0]) / 2,
                 (places[("flop", first)][1] + places[("flop", second)][1]) / 2)
        clusters = sorted(set(entry["cluster"] for name, entry in free.items() if entry["kind"] == f"{prefix}0"
                              and f"spare_{entry['cluster']:02d}_{prefix}1" in free))
        if not clusters:
            fail(f"no free pair of {clock} spare flops is left")
        cluster = min(clusters, key=lambda number: distance(free[f"spare_{number:02d}_{prefix}0"]["place"], place))
        for stage, name in ((0, first), (1, second)):
            spare = f"spare_{cluster:02d}_{prefix}{stage}"
            assigned[("flop", name)] = spare
            del free[spare]
    for name in flop_names:
        if ("flop", name) in assigned:
            continue
        clock = new_flops[name]["clock"]
        prefix = "pix" if clock == "pix_clk" else "reg" if clock == "reg_clk" else None
        if prefix is None:
            fail(f"new register {name} is clocked by {clock}, which has no spare flops")
        spare = nearest({f"{prefix}0", f"{prefix}1"}, places[("flop", name)])
        assigned[("flop", name)] = spare
        del free[spare]
    for item in assigned:
        places[item] = spares[assigned[item]]["place"]
    for _ in range(10):
        for item in objects:
            if item in assigned:
                continue
            points = list(wanted.get(item, [])) + [places[other] for other in neighbours.get(item, []) if other in places]
            if points:
                places[item] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for gate in mapped:
        kind = GENERIC[gate["type"]][0]
        spare = nearest({kind}, places[("gate", gate["name"])])
        assigned[("gate", gate["name"])] = spare
        places[("gate", gate["name"])] = spares[spare]["place"]
        del free[spare]

    # Spare flops keep their chain and tree: check the clock
    for (kind, name), spare in assigned.items():
        if kind != "flop":
            continue
        root = ep.clock_root(final, spares[spare]["pins"]["CLK"])
        if root != new_flops[name]["clock"]:
            fail(f"spare flop {spare} for {name} is clocked by {root}, not {new_flops[name]['clock']}")

    # Check by simulation on fresh vectors: the layout and the reference netlist, patched,
    # against the new netlist at every point
    def patched_values(design, design_layout, seed):
        words = ep.boundary_words(variables, seed)
        design_values = design.simulate(words)
        new_values = new.simulate(words)
        values = dict(design_values)
        nets = {}

        def value_of(source):
            if source[0] == "boundary":
                entry = boundary[source[1]]
                if entry[0] == "flop":
                    return new_values[new_flops[entry[1]]["qn"]]
                return values[reference_net(design, chosen[source[1]])]
            return nets[source[1]]

        pending = list(mapped)
        while pending:
            left = []
            for gate in pending:
                sources = [bit_net[gate["connections"][pin][0]] for pin in GENERIC_PORTS[gate["type"]]]
                if any(source[0] == "gate" and source[1] not in nets for source in sources):
                    left.append(gate)
                    continue
                a = [value_of(source) for source in sources]
                kind = gate["type"]
                if kind == "$_NOT_":
                    result = ~a[0]
                elif kind == "$_AND_":
                    result = a[0] & a[1]
                elif kind == "$_NAND_":
                    result = ~(a[0] & a[1])
                elif kind == "$_OR_":
                    result = a[0] | a[1]
                elif kind == "$_NOR_":
                    result = ~(a[0] | a[1])
                elif kind == "$_XOR_":
                    result = a[0] ^ a[1]
                elif kind == "$_AOI4_":
                    result = ~((a[0] & a[1]) | (a[2] & a[3]))
                else:
                    result = ~((a[0] | a[1]) & a[2])
                nets[gate["name"]] = result
            if len(left) == len(pending):
                fail("the mapped patch logic has a loop")
            pending = left
        for index, entry in enumerate(rectifications):
            for net, value in design_layout.flip(values, entry["inst"], entry["pin"], value_of(root_bits[index])).items():
                values[net] = value
        differs = []
        for point, net in new.endpoints.items():
            if point in added:
                name = new.registers[point[1]][0]
                value = value_of(root_bits[len(rectifications) + flop_names.index(name)])
            elif point in design.endpoints:
                value = values[design.endpoints[point]]
            else:
                continue
            if not numpy.array_equal(value, new_values[net]):
                differs.append(point)
        return differs

    for label, design, design_layout in (("layout", final, layout), ("reference netlist", base, base_layout)):
        for seed in (2, 3, 4, 5):
            differs = patched_values(design, design_layout, seed)
            if differs:
                fail(f"the patched {label} differs from the new netlist at {len(differs)} points on vectors {seed}, "
                     f"such as {[ep.endpoint_label(point) for point in differs[:4]]}")
    print(f"metal_patch: the patched layout and reference netlist equal the new netlist at every point on "
          f"{4 * ep.WORDS * 64} fresh vectors")

    # Patch script
    def tcl_reference(source):
        if source[0] == "boundary":
            entry = boundary[source[1]]
            if entry[0] == "flop":
                return f"[metal_pin_net {ep.tcl_word(assigned[('flop', entry[1])])} QN]"
            reference = chosen[source[1]]
            if reference[0] == "port":
                return f"[metal_port_net {ep.tcl_word(reference[1])}]"
            return f"[metal_pin_net {ep.tcl_word(reference[1])} {reference[2]}]"
        return f"$metal_net({source[1]})"

    text = [
        f"# Metal-only ECO patch, generated by scripts/metal_patch.py from {os.path.basename(arguments.new)}",
        "# against the base layout. It only moves pins between nets: spare inputs from their tie",
        "# nets to the patch's nets, and the rectification pins to the new values. Sourced by",
        "# flow/metal_eco.tcl on the base's final database and by flow/eco_reference.tcl on its",
        "# reference netlist.",
        "",
        "set metal_block [ord::get_db_block]",
        "set metal_touched {}",
        "",
        "proc metal_inst {name} {",
        "  set inst [$::metal_block findInst $name]",
        "  if {$inst eq \"NULL\"} {",
        "    error \"metal patch: no cell $name\"",
        "  }",
        "  return $inst",
        "}",
        "",
        "proc metal_pin {name pin} {",
        "  set iterm [[metal_inst $name] findITerm $pin]",
        "  if {$iterm eq \"NULL\"} {",
        "    error \"metal patch: $name has no pin $pin\"",
        "  }",
        "  return $iterm",
        "}",
        "",
        "proc metal_pin_net {name pin} {",
        "  set net [[metal_pin $name $pin] getNet]",
        "  if {$net eq \"NULL\"} {",
        "    error \"metal patch: $name/$pin has no net\"",
        "  }",
        "  return $net",
        "}",
        "",
        "proc metal_port_net {name} {",
        "  set bterm [$::metal_block findBTerm $name]",
        "  if {$bterm eq \"NULL\"} {",
        "    error \"metal patch: no port $name\"",
        "  }",
        "  return [$bterm getNet]",
        "}",
        "",
        "proc metal_new_net {name} {",
        "  if {[$::metal_block findNet $name] ne \"NULL\"} {",
        "    error \"metal patch: net $name exists already\"",
        "  }",
        "  set ::metal_net($name) [odb::dbNet_create $::metal_block $name]",
        "  lappend ::metal_touched $::metal_net($name)",
        "}",
        "",
        "# Spares and their tie nets are dont_touch, so that no repair takes them: the mark",
        "# is lifted for the move and set again after it.",
        "proc metal_connect {name pin net} {",
        "  set inst [metal_inst $name]",
        "  set iterm [metal_pin $name $pin]",
        "  set old [$iterm getNet]",
        "  set held {}",
        "  foreach object [list $inst $old $net] {",
        "    if {$object ne \"NULL\" && [$object isDoNotTouch]} {",
        "      $object setDoNotTouch 0",
        "      lappend held $object",
        "    }",
        "  }",
        "  if {$old ne \"NULL\"} {",
        "    $iterm disconnect",
        "    lappend ::metal_touched $old",
        "  }",
        "  $iterm connect $net",
        "  lappend ::metal_touched $net",
        "  foreach object $held {",
        "    $object setDoNotTouch 1",
        "  }",
        "}",
        "",
        "# The output net of a spare flop that takes a new register is named after it, so",
        "# that the register can be named in the constraints and the crossing list.",
        "proc metal_rename {net name} {",
        "  if {[$::metal_block findNet $name] ne \"NULL\"} {",
        "    error \"metal patch: net $name exists already\"",
        "  }",
        "  $net rename $name",
        "}",
        "",
        "# Nets of the patch's spare gates",
    ]
    for gate in mapped:
        text.append(f"metal_new_net metal_{gate['name']}")
        text.append(f"set metal_net({gate['name']}) $metal_net(metal_{gate['name']})")
    text.append("")
    text.append("# Spare gates")
    for gate in mapped:
        spare = assigned[("gate", gate["name"])]
        kind, spare_pins, output = GENERIC[gate["type"]]
        for generic_pin, spare_pin in zip(GENERIC_PORTS[gate["type"]], spare_pins):
            text.append(f"metal_connect {spare} {spare_pin} {tcl_reference(bit_net[gate['connections'][generic_pin][0]])}")
        text.append(f"metal_connect {spare} {output} $metal_net({gate['name']})")
    text.append("")
    text.append("# Spare flops")
    for offset, name in enumerate(flop_names):
        spare = assigned[("flop", name)]
        text.append(f"# {name}")
        text.append(f"metal_connect {spare} D {tcl_reference(root_bits[len(rectifications) + offset])}")
        text.append(f"metal_rename [metal_pin_net {spare} QN] {ep.tcl_word(ep.register_key(name) + '_qn')}")
    text.append("")
    text.append("# Rectification pins")
    for index, entry in enumerate(rectifications):
        text.append(f"metal_connect {ep.tcl_word(entry['inst'])} {entry['pin']} {tcl_reference(root_bits[index])}")
    text.append("")
    text.append("set metal_touched [lsort -unique $metal_touched]")
    text.append(f"puts \"metal patch: {len(mapped)} spare gates and {len(flop_names)} spare flops connected, "
                f"{len(rectifications)} pins moved, [llength $metal_touched] nets touched\"")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(text) + "\n")

    # Report
    report = [f"# Metal-only ECO patch of {os.path.basename(arguments.final)}, written by scripts/metal_patch.py", ""]
    report.append(f"changed points {len(changed)}, new registers {len(new_flops)}, rectification pins {len(rectifications)}")
    for index, entry in enumerate(rectifications):
        report.append(f"rectification {entry['inst']}/{entry['pin']} fixes {len(entry['fixes'])} points: "
                      + " ".join(ep.endpoint_label(point) for point in entry["fixes"]))
    report.append("")
    report.append("spare  kind  role  distance_um")
    used = collections.Counter()
    for item, spare in sorted(assigned.items(), key=lambda entry: entry[1]):
        role = item[1] if item[0] == "flop" else gate_role(item[1], mapped)
        own = wanted.get(item) or [places[other] for other in neighbours.get(item, []) if other in places]
        joined = (sum(p[0] for p in own) / len(own), sum(p[1] for p in own) / len(own)) if own else spares[spare]["place"]
        report.append(f"{spare}  {spare_kind(spares[spare]['kind'])}  {role}  {distance(spares[spare]['place'], joined):.1f}")
        used[spare_kind(spares[spare]["kind"])] += 1
    left = collections.Counter(spare_kind(entry["kind"]) for entry in free.values())
    report.append("")
    report.append("kind  used  left")
    for kind in sorted(set(left) | set(used)):
        report.append(f"{kind}  {used[kind]}  {left[kind]}")
    report.append(f"total  {sum(used.values())}  {sum(left.values())}")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print(f"metal_patch: {sum(used.values())} spares used, {sum(left.values())} left; wrote {arguments.out} and {arguments.report}")


def gate_role(name, mapped):
    gate = next(entry for entry in mapped if entry["name"] == name)
    return gate["type"].strip("$_").lower()


if __name__ == "__main__":
    main()
