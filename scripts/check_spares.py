#!/usr/bin/env python3
"""Spare cells of a final layout against the spare rule of doc/plan.rst."""

import argparse
import glob
import math
import os
import re
import sys

NAME = "check_spares"
SPARE_NAME = re.compile(r"^spare_(\d{2})_([a-z0-9]+)$")
REGIONS = ("grid", "north", "east")

# Kinds of every cluster and their masters, all LVT
COMBINATIONAL = {
    "inv0": "INVx1", "inv1": "INVx1", "nand2": "NAND2x1", "nor2": "NOR2x1",
    "and2": "AND2x2", "or2": "OR2x2", "ao22": "AO22x1", "aoi22": "AOI22x1",
    "ao21": "AO21x1", "oai21": "OAI21x1", "ao32": "AO32x1", "oa332": "OA332x1",
    "xor2": "XOR2x1", "buf2": "BUFx2", "buf4": "BUFx4", "fa": "FAx1",
}
TIES = {"tielo": "TIELOx1", "tiehi": "TIEHIx1"}
FLOPS = {"pix0": "SDFHx1", "pix1": "SDFHx1", "reg0": "SDFHx1", "reg1": "SDFHx1"}
MASTERS = {kind: master + "_ASAP7_75t_L" for kind, master in {**COMBINATIONAL, **TIES, **FLOPS}.items()}
KIND_ORDER = list(COMBINATIONAL) + list(TIES) + list(FLOPS)
FLOP_CLOCK = {"pix0": "pix_clk", "pix1": "pix_clk", "reg0": "reg_clk", "reg1": "reg_clk"}
PAIRS = (("pix0", "pix1"), ("reg0", "reg1"))
NOT_CELLS = ("FILLER", "TAPCELL", "DECAP")
MACRO_HALO = 2.16
REGION_CELLS = {
    "north": ("u_regfile.", "u_cmd_cross.", "u_status_cross.", "u_map_held_sync.", "u_pix_reset_to_reg.",
              "u_reg_reset_sync."),
    "east": ("u_pass_ctrl.", "u_encode.u_fifo.", "u_encode.u_pack."),
}
DETAIL_LINES = 8


class InputError(Exception):
    pass


def expected_kinds(index, region):
    kinds = [kind for kind in KIND_ORDER if kind not in ("fa", "reg0", "reg1")]
    if index % 2 == 0:
        kinds.append("fa")
    if region == "north":
        kinds += ["reg0", "reg1"]
    return kinds


def round_half_up(value):
    return int(math.floor(value + 0.5))


def budget_clusters(cells):
    """Cluster count of the rule, with the mean cluster size of that count."""
    count = round_half_up(0.01 * cells / 19.75)
    for _ in range(20):
        grid = round_half_up(count / 2)
        north = (count - grid) / 2
        size = (19 * count + (count + 1) // 2 + 2 * north) / max(count, 1)
        following = round_half_up(0.01 * cells / size)
        if following == count:
            break
        count = following
    return count, size


# LEF: sizes, classes and signal pins of every master
def read_lef(paths):
    masters = {}
    for path in paths:
        current = None
        pin = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    current = masters.setdefault(words[1], {"size": None, "class": "", "pins": {}, "file": path})
                    if current["file"] != path:
                        current = None
                    pin = None
                elif current is None:
                    continue
                elif words[0] == "END" and len(words) == 2 and words[1] in masters:
                    current = None
                elif words[0] == "CLASS" and pin is None:
                    current["class"] = words[1]
                elif words[0] == "SIZE":
                    try:
                        current["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise InputError(f"cannot parse {path} line {number}: {line.strip()}")
                elif words[0] == "PIN" and len(words) == 2:
                    pin = current["pins"].setdefault(words[1], {"direction": "", "use": "SIGNAL"})
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
    return masters


def def_statements(stream, section, start_number):
    """Statements of one DEF section, as (line number, words), up to its END."""
    words = []
    first = None
    for number, line in enumerate(stream, start_number + 1):
        stripped = line.strip()
        if stripped.startswith("END " + section):
            if words:
                raise InputError(f"statement at line {first} of the {section} section has no end")
            return number
        if not stripped:
            continue
        if not words:
            first = number
            if not stripped.startswith("- "):
                raise InputError(f"cannot parse line {number} of the {section} section: {stripped[:80]}")
        words.extend(stripped.split())
        if words[-1] == ";":
            yield first, words
            words = []
    raise InputError(f"the {section} section has no END")


def placed_cells(path, masters):
    """Standard cells of a DEF without the spares, taps and fill, and its spares."""
    count = 0
    spares = set()
    with open(path) as stream:
        number = 0
        for line in stream:
            number += 1
            if line.startswith("COMPONENTS "):
                statements = def_statements(stream, "COMPONENTS", number)
                for _, words in statements:
                    master = masters.get(words[2])
                    if master is None:
                        raise InputError(f"{words[2]} of {words[1]} in {path} is in no LEF read")
                    if words[1].startswith("spare_"):
                        spares.add(words[1])
                    elif master["class"] != "BLOCK" and not words[2].startswith(NOT_CELLS):
                        count += 1
                return count, spares
    raise InputError(f"{path} has no COMPONENTS section")


class Layout:
    def __init__(self, path):
        self.components = {}
        self.ports = {}
        self.port_places = {}
        self.nets = {}
        self.pin_net = {}
        self.core = None
        self.dbu = None
        self.sections = set()
        self.read(path)

    def read(self, path):
        rows = []
        with open(path) as stream:
            number = 0
            for line in stream:
                number += 1
                if line.startswith("ROW "):
                    rows.append(line.split())
                    continue
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.dbu = int(line.split()[3])
                    continue
                if self.dbu is None and line.startswith(("COMPONENTS ", "PINS ")):
                    raise InputError(f"{path} gives no units before its {line.split()[0]}")
                for section, reader in (("COMPONENTS", self.component), ("PINS", self.port), ("NETS", self.net)):
                    if line.startswith(section + " "):
                        self.sections.add(section)
                        statements = def_statements(stream, section, number)
                        try:
                            while True:
                                first, words = next(statements)
                                reader(first, words)
                        except StopIteration as end:
                            number = end.value
        for section in ("COMPONENTS", "PINS", "NETS"):
            if section not in self.sections:
                raise InputError(f"{path} has no {section} section")
        if not rows:
            raise InputError(f"{path} has no rows")
        try:
            starts = [(int(row[3]), int(row[4]), int(row[7]) * int(row[11])) for row in rows]
        except (IndexError, ValueError):
            raise InputError(f"cannot parse the rows of {path}")
        heights = sorted({y for _, y, _ in starts})
        height = min((b - a for a, b in zip(heights, heights[1:])), default=0)
        self.core = (min(x for x, _, _ in starts) / self.dbu, heights[0] / self.dbu,
                     max(x + width for x, _, width in starts) / self.dbu, (heights[-1] + height) / self.dbu)

    def component(self, number, words):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                try:
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                except (IndexError, ValueError):
                    raise InputError(f"cannot parse the place of {name} at line {number}")
        self.components[name] = (master, place)

    def port(self, number, words):
        direction = ""
        net = words[1]
        place = None
        for index, word in enumerate(words[:-1]):
            if word == "DIRECTION":
                direction = words[index + 1]
            elif word == "NET":
                net = words[index + 1]
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(" and place is None:
                try:
                    place = (int(words[index + 2]) / self.dbu, int(words[index + 3]) / self.dbu)
                except (IndexError, ValueError):
                    raise InputError(f"cannot parse the place of pin {words[1]} at line {number}")
        self.ports[words[1]] = (direction, net)
        self.port_places[words[1]] = place

    def net(self, number, words):
        name = words[1]
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            try:
                close = words.index(")", index)
            except ValueError:
                raise InputError(f"cannot parse the connections of net {name} at line {number}")
            inside = words[index + 1:close]
            if len(inside) < 2 or inside[0].startswith("+") or inside[1].startswith("+"):
                raise InputError(f"cannot parse the connections of net {name} at line {number}")
            owner, pin = inside[:2]
            key = ("PIN", pin) if owner == "PIN" else (owner, pin)
            if key in self.pin_net:
                raise InputError(f"{owner} {pin} is on two nets, {self.pin_net[key]} and {name}")
            self.pin_net[key] = name
            pins.append(key)
            index = close + 1
        if index < len(words) and words[index] not in ("+", ";"):
            raise InputError(f"cannot parse net {name} at line {number}: {' '.join(words[index:index + 4])}")
        if name in self.nets:
            raise InputError(f"net {name} is written twice (line {number})")
        self.nets[name] = pins


class Check:
    def __init__(self, layout, masters, report):
        self.layout = layout
        self.masters = masters
        self.report = report
        self.lines = []
        self.failures = 0

    # Output
    def judge(self, text, passed, details=()):
        verdict = "PASS" if passed else "FAIL"
        self.lines.append(f"{NAME}: {text} {verdict}")
        print(self.lines[-1])
        if not passed:
            self.failures += 1
            details = list(details)
            for detail in details[:DETAIL_LINES]:
                print(f"  {detail}")
            if len(details) > DETAIL_LINES:
                print(f"  and {len(details) - DETAIL_LINES} more")

    def measure(self, text):
        self.lines.append(f"{NAME}: {text}")
        print(self.lines[-1])

    # Layout queries
    def master(self, inst):
        return self.layout.components[inst][0]

    def pin_info(self, inst, pin):
        return self.masters[self.master(inst)]["pins"].get(pin)

    def driver(self, net):
        """The cell pin or input port that drives a net, or None."""
        drivers = []
        for owner, pin in self.layout.nets.get(net, []):
            if owner == "PIN":
                if self.layout.ports.get(pin, ("",))[0] == "INPUT":
                    drivers.append((owner, pin))
            else:
                info = self.pin_info(owner, pin)
                if info and info["direction"] == "OUTPUT":
                    drivers.append((owner, pin))
        return drivers[0] if len(drivers) == 1 else None

    def loads(self, net):
        loads = []
        for owner, pin in self.layout.nets.get(net, []):
            if owner == "PIN":
                if self.layout.ports.get(pin, ("",))[0] == "OUTPUT":
                    loads.append((owner, pin))
            else:
                info = self.pin_info(owner, pin)
                if info and info["direction"] == "INPUT":
                    loads.append((owner, pin))
        return loads

    def trace_back(self, net, through_latches=False):
        """Follow a net back through buffers and inverters (and, for a scan
        path, lockup latches). Gives the source (a port name, or a cell and
        pin), the cells passed and the inversions among them."""
        passed = []
        inversions = 0
        for _ in range(256):
            driver = self.driver(net) if net else None
            if driver is None:
                return None, passed, inversions
            owner, pin = driver
            if owner == "PIN":
                return ("PIN", pin), passed, inversions
            master = self.master(owner)
            if master.startswith("BUF"):
                step = "A"
            elif master.startswith("INV"):
                step = "A"
                inversions += 1
            elif through_latches and master.startswith("DLL"):
                step = "D"
            else:
                return (owner, pin), passed, inversions
            passed.append(owner)
            net = self.layout.pin_net.get((owner, step))
        return None, passed, inversions

    def clock_source(self, net):
        """Port and passed cells of a clock net, and the first clock gate passed."""
        passed = []
        inversions = 0
        for _ in range(256):
            driver = self.driver(net) if net else None
            if driver is None:
                return None, passed, inversions, None
            owner, pin = driver
            if owner == "PIN":
                return pin, passed, inversions, None
            master = self.master(owner)
            if master.startswith("ICG"):
                return None, passed, inversions, owner
            if master.startswith("INV"):
                inversions += 1
            elif not master.startswith("BUF"):
                return None, passed, inversions, owner
            passed.append(owner)
            net = self.layout.pin_net.get((owner, "A"))
        return None, passed, inversions, None

    # Scan chains
    def chains(self):
        """Flop order of every chain from scan_in[i] to scan_out[i], the cells
        between neighbours, and the breaks met."""
        flops = sorted(name for name, (master, _) in self.layout.components.items() if master.startswith("SDFH"))
        previous = {}
        breaks = []
        for flop in flops:
            net = self.layout.pin_net.get((flop, "SI"))
            source, passed, _ = self.trace_back(net, through_latches=True)
            if source is None:
                breaks.append(f"{flop} SI: no single driver behind {net or 'an open pin'}")
            elif source[0] == "PIN":
                previous[flop] = (source, passed)
            elif source[1] == "QN" and self.master(source[0]).startswith("SDFH"):
                previous[flop] = (source[0], passed)
            else:
                breaks.append(f"{flop} SI: driven by {source[0]} {source[1]} ({self.master(source[0])})")
        chains = {}
        index = 0
        while f"scan_out[{index}]" in self.layout.ports:
            port = f"scan_out[{index}]"
            source, passed, _ = self.trace_back(self.layout.ports[port][1], through_latches=True)
            if source is None or source[0] == "PIN" or not self.master(source[0]).startswith("SDFH"):
                breaks.append(f"{port}: not driven by a scan flop through buffers")
                index += 1
                continue
            order = []
            links = [passed]
            flop = source[0]
            seen = set()
            while True:
                if flop in seen:
                    breaks.append(f"chain {index} loops at {flop}")
                    break
                seen.add(flop)
                order.append(flop)
                if flop not in previous:
                    breaks.append(f"chain {index} ends at {flop}, whose scan input leads to no flop or port")
                    break
                before, passed = previous[flop]
                links.append(passed)
                if isinstance(before, tuple):
                    if before[1] != f"scan_in[{index}]":
                        breaks.append(f"chain {index} begins at {before[1]}")
                    break
                flop = before
            order.reverse()
            links.reverse()
            chains[index] = (order, links)
            index += 1
        on_chain = {flop for order, _ in chains.values() for flop in order}
        off = [flop for flop in flops if flop not in on_chain]
        return chains, breaks, off, len(flops)

    # The whole check
    def run(self, area_limit, placed=None, taken=frozenset(), placed_only=False):
        layout = self.layout
        self.placed_only = placed_only
        spares = {}
        misnamed = []
        for name, (master, place) in layout.components.items():
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.match(name)
            if not match or match.group(2) not in MASTERS:
                misnamed.append(f"{name} ({master})")
                continue
            spares.setdefault(int(match.group(1)), {})[match.group(2)] = name

        # Cells and area
        cell_count = 0
        cell_area = 0.0
        spare_area = 0.0
        spare_count = 0
        macros = []
        for name, (master, place) in layout.components.items():
            lef = self.masters.get(master)
            if lef is None or lef["size"] is None:
                raise InputError(f"{master} of {name} is in no LEF read")
            area = lef["size"][0] * lef["size"][1]
            if lef["class"] == "BLOCK":
                macros.append((name, master, place))
                continue
            if master.startswith(NOT_CELLS):
                continue
            cell_count += 1
            cell_area += area
            if name.startswith("spare_"):
                spare_count += 1
                spare_area += area
        base_cells = cell_count - spare_count

        # Clusters of the report
        clusters = sorted(spares)
        report_regions = {entry["index"]: entry["region"] for entry in self.report}
        count = len(clusters)
        # The budget counts the placed netlist before the spares went in. The
        # placed DEF is that netlist after scan stitching and the first repair,
        # a few hundred cells more. The final layout adds the clock trees, hold
        # buffers and enable copies, over one cluster's worth, so it is used only
        # when the placed DEF is missing.
        source = "placed" if placed is not None else "final (no placed DEF)"
        budget_cells = placed[0] if placed is not None else base_cells
        budget, mean_size = budget_clusters(budget_cells)
        self.judge(f"clusters {count} (budget {budget} from {budget_cells} {source} cells, {mean_size:.2f} a cluster,"
                   f" within 1)", abs(count - budget) <= 1)
        if placed is not None:
            final_spares = {name for name in layout.components if name.startswith("spare_")}
            self.judge(f"placed layout holds the {len(final_spares)} spares of the final one",
                       placed[1] == final_spares,
                       [f"{name} is only in the placed layout" for name in sorted(placed[1] - final_spares)]
                       + [f"{name} is only in the final layout" for name in sorted(final_spares - placed[1])])
        gaps = [index for index in range(max(clusters, default=-1) + 1) if index not in spares]
        self.judge(f"cluster indices 00 to {max(clusters, default=-1):02d} without a gap", not gaps and not misnamed,
                   [f"cluster {index:02d} has no cells" for index in gaps] + [f"{name}: not a spare name" for name in misnamed])

        report_problems = []
        for entry in self.report:
            index = entry["index"]
            if index not in spares:
                report_problems.append(f"report line {entry['line']}: cluster {index:02d} has no cells in the layout")
                continue
            listed = set(entry["cells"])
            present = set(spares[index])
            if listed != present:
                report_problems.append(f"cluster {index:02d}: the report lists {' '.join(sorted(listed - present)) or '-'}"
                                       f" beyond the layout, lacks {' '.join(sorted(present - listed)) or '-'}")
        for index in clusters:
            if index not in report_regions:
                report_problems.append(f"cluster {index:02d} is not in the report")
        self.judge(f"report {len(self.report)} clusters, each as the layout has it", not report_problems, report_problems)

        # Regions: half the clusters, rounded up, on the grid, the north region
        # taking the odd one of the rest, and numbered grid, north, east.
        split = {region: sum(1 for index in clusters if report_regions.get(index) == region) for region in REGIONS}
        grid_count = round_half_up(count / 2)
        north_count = (count - grid_count + 1) // 2
        sequence = [report_regions.get(index) for index in clusters]
        in_order = sequence == sorted(sequence, key=lambda region: REGIONS.index(region) if region in REGIONS else 9)
        self.judge(f"regions grid {split['grid']}, north {split['north']}, east {split['east']}, numbered in that order"
                   f" (grid {grid_count}, north {north_count}, east {count - grid_count - north_count})",
                   split["grid"] == grid_count and split["north"] == north_count and in_order
                   and sum(split.values()) == count)

        # Mix of every cluster
        incomplete = []
        wrong_master = []
        for index in clusters:
            region = report_regions.get(index, "grid")
            wanted = expected_kinds(index, region)
            have = spares[index]
            missing = [kind for kind in wanted if kind not in have]
            extra = [kind for kind in have if kind not in wanted]
            if missing or extra:
                incomplete.append(f"cluster {index:02d} ({region}): missing {' '.join(missing) or '-'},"
                                  f" extra {' '.join(extra) or '-'}")
            for kind, name in have.items():
                if self.master(name) != MASTERS[kind]:
                    wrong_master.append(f"{name} is {self.master(name)}, not {MASTERS[kind]}")
        self.judge(f"cluster mix {count - len(incomplete)} of {count} complete", not incomplete, incomplete)
        self.judge(f"masters {spare_count - len(wrong_master)} of {spare_count} as the rule names them",
                   not wrong_master, wrong_master)
        adders = sum(1 for index in clusters if "fa" in spares[index])
        adders_even = sum(1 for index in clusters if "fa" in spares[index] and index % 2 == 0)
        evens = sum(1 for index in clusters if index % 2 == 0)
        self.judge(f"full adders {adders_even} in the {evens} even clusters, {adders - adders_even} in odd ones",
                   adders_even == evens and adders == adders_even)
        pix_pairs = sum(1 for index in clusters if "pix0" in spares[index] and "pix1" in spares[index])
        self.judge(f"pix_clk pairs {pix_pairs} of {count} clusters", pix_pairs == count)
        norths = [index for index in clusters if report_regions.get(index) == "north"]
        reg_pairs = sum(1 for index in norths if "reg0" in spares[index] and "reg1" in spares[index])
        reg_elsewhere = sum(1 for index in clusters if index not in norths and ("reg0" in spares[index] or "reg1" in spares[index]))
        self.judge(f"reg_clk pairs {reg_pairs} of {len(norths)} north clusters, {reg_elsewhere} flops elsewhere",
                   reg_pairs == len(norths) and reg_elsewhere == 0)

        # Tie-low nets and the spares' inputs and outputs
        floating = []
        tie_problems = []
        tie_clusters = set()
        open_problems = []
        inputs = 0
        outputs = 0
        taken_problems = []
        missing_taken = sorted(name for name in taken if name not in layout.components)
        for index in clusters:
            have = spares[index]
            tie_net = f"spare_{index:02d}_lo"
            before_ties = len(tie_problems)
            if "tielo" in have:
                net = layout.pin_net.get((have["tielo"], "L"))
                if net != tie_net:
                    tie_problems.append(f"{have['tielo']} L drives {net or 'no net'}, not {tie_net}")
            expected_loads = set()
            for kind, name in have.items():
                pins = self.masters[self.master(name)]["pins"]
                if name in taken:
                    # A spare that a metal-only ECO took into use has its pins on the
                    # patch's nets: its data inputs must be off the tie net and its
                    # output driving a load.
                    for pin, info in sorted(pins.items()):
                        net = layout.pin_net.get((name, pin))
                        if info["use"] in ("POWER", "GROUND") or pin in ("SI", "SE", "CLK"):
                            continue
                        if info["direction"] == "INPUT" and net == tie_net:
                            taken_problems.append(f"{name} {pin} still on {tie_net}")
                        elif info["direction"] == "OUTPUT" and (net is None or len(self.loads(net)) == 0):
                            taken_problems.append(f"{name} {pin} drives nothing")
                    continue
                for pin, info in sorted(pins.items()):
                    if info["use"] in ("POWER", "GROUND"):
                        continue
                    net = layout.pin_net.get((name, pin))
                    if kind in FLOPS:
                        if pin == "D":
                            inputs += 1
                            expected_loads.add((name, pin))
                            if net != tie_net:
                                floating.append(f"{name} D on {net or 'no net'}")
                        continue
                    if info["direction"] == "INPUT":
                        inputs += 1
                        expected_loads.add((name, pin))
                        if net != tie_net:
                            floating.append(f"{name} {pin} on {net or 'no net'}")
                    elif info["direction"] == "OUTPUT" and kind != "tielo":
                        outputs += 1
                        if net is not None:
                            fanout = len(layout.nets[net]) - 1
                            open_problems.append(f"{name} {pin} on {net} with {fanout} other pins")
            if tie_net in layout.nets:
                others = [f"{owner} {pin}" for owner, pin in layout.nets[tie_net]
                          if (owner, pin) not in expected_loads and (owner, pin) != (have.get("tielo"), "L")]
                if others:
                    tie_problems.append(f"{tie_net} also reaches {' '.join(others[:4])}"
                                        + (f" and {len(others) - 4} more" if len(others) > 4 else ""))
                driver = self.driver(tie_net)
                if driver is None or driver[0] == "PIN" or not self.master(driver[0]).startswith("TIELO"):
                    tie_problems.append(f"{tie_net} is not driven by one TIELO cell alone")
            elif "tielo" in have:
                tie_problems.append(f"{tie_net} is missing")
            if len(tie_problems) > before_ties:
                tie_clusters.add(index)
        self.judge(f"tied inputs {inputs - len(floating)} of {inputs} on their cluster's tie-low net", not floating, floating)
        self.judge(f"tie-low nets {count - len(tie_clusters)} of {count} drive their"
                   f" cluster's spare inputs alone", not tie_problems, tie_problems)
        self.judge(f"open outputs {outputs - len(open_problems)} of {outputs}", not open_problems, open_problems)
        if taken or missing_taken:
            self.judge(f"spares taken by the metal-only ECO {len(taken) - len(missing_taken)} of {len(taken)} in the layout"
                       f" and connected", not taken_problems and not missing_taken, missing_taken + taken_problems)

        # Spare flops: clock, scan enable, chains
        spare_flops = [(index, kind, name) for index in clusters for kind, name in spares[index].items() if kind in FLOPS]
        clock_problems = []
        enable_problems = []
        levels = {"pix_clk": [], "reg_clk": []}
        spare_flop_names = {name for _, _, name in spare_flops}
        for index, kind, name in spare_flops:
            port, passed, inversions, stop = self.clock_source(layout.pin_net.get((name, "CLK")))
            clock = FLOP_CLOCK[kind]
            if stop and self.master(stop).startswith("ICG"):
                clock_problems.append(f"{name} CLK behind the clock gate {stop}")
            elif port != clock:
                clock_problems.append(f"{name} CLK reaches {port or 'no port'}"
                                      f"{' through ' + self.master(stop) + ' ' + stop if stop else ''}, not {clock}")
            elif inversions % 2:
                clock_problems.append(f"{name} CLK is {clock} inverted")
            else:
                levels[clock].append((len(passed), name))
            source, passed, inversions = self.trace_back(layout.pin_net.get((name, "SE")))
            if source != ("PIN", "scan_en") or inversions % 2:
                reach = "no single driver" if source is None else " ".join(source)
                enable_problems.append(f"{name} SE reaches {reach}, not scan_en")
        self.judge(f"flop clocks {len(spare_flops) - len(clock_problems)} of {len(spare_flops)} on their clock's tree,"
                   f" behind no clock gate", not clock_problems, clock_problems)

        # The spares' clock depth against the other flops of the same clock,
        # without a gate, so that a spare left on the root net shows.
        ordinary = {"pix_clk": [], "reg_clk": []}
        for name, (master, _) in layout.components.items():
            if master.startswith("SDFH") and name not in spare_flop_names:
                port, passed, inversions, stop = self.clock_source(layout.pin_net.get((name, "CLK")))
                if port in ordinary and stop is None:
                    ordinary[port].append(len(passed))
        shallow = []
        for clock in ("pix_clk", "reg_clk"):
            if not ordinary[clock] or not levels[clock]:
                continue
            low, high = min(ordinary[clock]), max(ordinary[clock])
            shallow += [f"{name} {depth} cells from {clock}, the other flops {low} to {high}"
                        for depth, name in levels[clock] if not low <= depth <= high]
            depths = sorted({depth for depth, _ in levels[clock]})
            self.measure(f"clock depth {clock} spares {depths[0]} to {depths[-1]} cells, the other ungated flops {low} to {high}")
        reached = sum(len(found) for found in levels.values())
        self.judge(f"flop clocks {reached - len(shallow)} of {reached} on their clock as deep in the tree as the"
                   f" other flops", not shallow, shallow)
        self.judge(f"flop scan enables {len(spare_flops) - len(enable_problems)} of {len(spare_flops)} on scan_en",
                   not enable_problems, enable_problems)

        chains, breaks, off, flop_total = self.chains()
        lengths = [len(order) for order, _ in chains.values()]
        self.judge(f"scan chains {len(chains)} of {min(lengths, default=0)} to {max(lengths, default=0)} flops,"
                   f" {flop_total - len(off)} of {flop_total} scan flops on them (within one flop, all on chains)",
                   len(chains) > 0 and max(lengths) - min(lengths) <= 1 and not breaks and not off,
                   breaks + [f"{flop} is on no chain" for flop in off])
        position = {}
        for chain, (order, links) in chains.items():
            for slot, flop in enumerate(order):
                position[flop] = (chain, slot)
        off_chain = [name for _, _, name in spare_flops if name not in position]
        self.judge(f"spare flops on chains {len(spare_flops) - len(off_chain)} of {len(spare_flops)}", not off_chain,
                   [f"{name} is on no chain" for name in off_chain])
        last = [name for _, _, name in spare_flops
                if name in position and position[name][1] == len(chains[position[name][0]][0]) - 1]
        self.judge(f"spare flops ending a chain {len(last)}", not last,
                   [f"{name} ends chain {position[name][0]}" for name in last])
        pair_total = 0
        split_pairs = []
        between = 0
        for index in clusters:
            for first, second in PAIRS:
                if first not in spares[index] and second not in spares[index]:
                    continue
                pair_total += 1
                one, two = spares[index].get(first), spares[index].get(second)
                if one not in position or two not in position:
                    split_pairs.append(f"cluster {index:02d} {first} {second}: not both on a chain")
                    continue
                (chain, slot), (chain_two, slot_two) = position[one], position[two]
                if chain != chain_two or slot_two != slot + 1:
                    split_pairs.append(f"{one} at chain {chain} place {slot}, {two} at chain {chain_two} place {slot_two}")
                    continue
                link = chains[chain][1][slot_two]
                latches = [cell for cell in link if self.master(cell).startswith("DLL")]
                if latches:
                    split_pairs.append(f"{one} to {two} through the latch {latches[0]}")
                between += len(link)
        self.judge(f"pairs adjacent {pair_total - len(split_pairs)} of {pair_total}, first then second,"
                   f" {between} buffer{'' if between == 1 else 's'} between them", not split_pairs, split_pairs)
        used = []
        for _, _, name in spare_flops:
            if name in taken:
                continue
            net = layout.pin_net.get((name, "QN"))
            loads = self.loads(net) if net else []
            if len(loads) > 1:
                used.append(f"{name} QN drives {len(loads)} pins on {net}")
        free_flops = len([name for _, _, name in spare_flops if name not in taken])
        self.judge(f"spare flop outputs {free_flops - len(used)} of {free_flops} free ones on their chain alone",
                   not used, used)

        # Shares
        self.measure(f"cell share {spare_count} of {cell_count} cells {100.0 * spare_count / max(cell_count, 1):.2f}%"
                     f" (the budget is judged as the cluster count)")
        share = 100.0 * spare_area / cell_area if cell_area else 100.0
        self.judge(f"area share {spare_area:.1f} of {cell_area:.1f} um2 {share:.2f}% (limit 1.5%)", share <= 1.5)
        self.judge(f"cell area without spares {cell_area - spare_area:.1f} um2 (limit {area_limit})",
                   cell_area - spare_area <= area_limit)

        # Places
        boxes = {}
        for index in clusters:
            for name in spares[index].values():
                master, place = layout.components[name]
                if place:
                    width, height = self.masters[master]["size"]
                    if place[2] in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = place[0] / layout.dbu, place[1] / layout.dbu
                    boxes[name] = (x, y, x + width, y + height)
        unplaced = sorted(name for index in clusters for name in spares[index].values() if name not in boxes)
        intruders = []
        for macro, macro_master, place in macros:
            if not place:
                continue
            width, height = self.masters[macro_master]["size"]
            if place[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = place[0] / layout.dbu, place[1] / layout.dbu
            keep_out = (x - MACRO_HALO, y - MACRO_HALO, x + width + MACRO_HALO, y + height + MACRO_HALO)
            intruders += [f"{name} in the halo of {macro}" for name, box in sorted(boxes.items())
                          if box[0] < keep_out[2] - 0.001 and box[2] > keep_out[0] + 0.001
                          and box[1] < keep_out[3] - 0.001 and box[3] > keep_out[1] + 0.001]
        self.judge(f"spares placed {len(boxes)} of {spare_count}, none within {MACRO_HALO} um of a macro",
                   not unplaced and not intruders, [f"{name} is not placed" for name in unplaced] + intruders)

        spread = []
        for entry in self.report:
            for name in spares.get(entry["index"], {}).values():
                if name in boxes:
                    spread.append((abs(boxes[name][0] - entry["x"]) + abs(boxes[name][1] - entry["y"]), name))
        if spread:
            distance, name = max(spread)
            self.measure(f"farthest spare from its cluster's place {distance:.1f} um ({name})")

        # The pixel clock trunk runs north from its pin and then east, through
        # its buffers, to the tap of the tree.
        trunk = sorted((int(match.group(1)), layout.components[name][1], name) for name in layout.components
                       for match in [re.match(r"^pix_clk_trunk_(\d+)_buf$", name)] if match and layout.components[name][1])
        pin = layout.port_places.get("pix_clk")
        if trunk and pin:
            end_x, end_y = trunk[-1][1][0] / layout.dbu, trunk[-1][1][1] / layout.dbu
            segments = [((pin[0], layout.core[1]), (pin[0], end_y)), ((pin[0], end_y), (end_x, end_y))]
            gaps = []
            for name, box in boxes.items():
                for (ax, ay), (bx, by) in segments:
                    gap_x = max(min(ax, bx) - box[2], box[0] - max(ax, bx), 0.0)
                    gap_y = max(min(ay, by) - box[3], box[1] - max(ay, by), 0.0)
                    gaps.append((max(gap_x, gap_y), name))
            gap, name = min(gaps, default=(0.0, "none"))
            clearance = self.masters[layout.components[trunk[-1][2]][0]]["size"][0]
            near = sorted({name for box_gap, name in gaps if box_gap < clearance - 0.001})
            self.judge(f"pix_clk trunk from ({pin[0]:.1f}, {layout.core[1]:.1f}) over ({pin[0]:.1f}, {end_y:.1f})"
                       f" to ({end_x:.1f}, {end_y:.1f}): nearest spare {gap:.2f} um ({name})"
                       f" (at least {clearance:.3f}, a trunk buffer's width)", not near,
                       [f"{name} within {clearance:.3f} um of the trunk" for name in near])
        elif self.placed_only:
            self.measure("pix_clk trunk: not judged, since the layout read is the placed one and the clock tree"
                         " stage builds the trunk")
        else:
            self.judge("pix_clk trunk: no trunk buffers or pin place in the layout", False)

        # Control regions, as the bounding boxes of their cells
        register_side = set()
        for name, (master, _) in layout.components.items():
            if master.startswith(("SDFH", "DFF")) and name not in spare_flop_names:
                net = layout.pin_net.get((name, "CLK"))
                port, _, _, stop = self.clock_source(net)
                while stop and self.master(stop).startswith("ICG"):
                    port, _, _, stop = self.clock_source(layout.pin_net.get((stop, "CLK")))
                if port == "reg_clk":
                    register_side.add(name)
        for region, prefixes in REGION_CELLS.items():
            places = [place for name, (master, place) in layout.components.items()
                      if place and (name.startswith(prefixes) or region == "north" and name in register_side)
                      and not master.startswith(NOT_CELLS)]
            sites = [entry for entry in self.report if entry["region"] == region]
            if not places:
                self.measure(f"{region} region: no cells of {' '.join(prefixes)}")
                continue
            x0 = max(min(place[0] for place in places) / layout.dbu, layout.core[0])
            y0 = max(min(place[1] for place in places) / layout.dbu, layout.core[1])
            x1 = min(max(place[0] for place in places) / layout.dbu, layout.core[2])
            y1 = min(max(place[1] for place in places) / layout.dbu, layout.core[3])
            inside = sum(1 for entry in sites if x0 <= entry["x"] <= x1 and y0 <= entry["y"] <= y1)
            self.measure(f"{region} region ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) from {len(places)} cells:"
                         f" {inside} of {len(sites)} cluster places inside")

        return {
            "spares": spares, "clusters": clusters, "regions": report_regions, "cell_count": cell_count,
            "cell_area": cell_area, "spare_area": spare_area, "spare_count": spare_count, "base_cells": base_cells,
        }


def read_report(path):
    """Cluster lines of the placement step's report: index, region, x and y in
    um, and the cluster's cells (kinds or whole names)."""
    entries = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "cluster":
                words = words[1:]
            try:
                index = int(words[0])
                region = words[1]
                x, y = float(words[2]), float(words[3])
            except (IndexError, ValueError):
                raise InputError(f"cannot parse {path} line {number}: {line.strip()}")
            if region not in REGIONS:
                raise InputError(f"{path} line {number}: region {region} is none of {' '.join(REGIONS)}")
            cells = []
            for word in words[4:]:
                match = SPARE_NAME.match(word)
                kind = match.group(2) if match else word
                if kind not in MASTERS or (match and int(match.group(1)) != index):
                    raise InputError(f"{path} line {number}: {word} is not a spare of cluster {index:02d}")
                cells.append(kind)
            if any(entry["index"] == index for entry in entries):
                raise InputError(f"{path} line {number}: cluster {index:02d} is listed twice")
            entries.append({"index": index, "region": region, "x": x, "y": y, "cells": cells, "line": number})
    if not entries:
        raise InputError(f"{path} lists no cluster")
    return entries


def census(path, check, result):
    spares = result["spares"]
    clusters = result["clusters"]
    regions = result["regions"]
    rows = []
    rows.append(f"{'kind':8} {'master':20} " + " ".join(f"{region:>6}" for region in REGIONS) + f" {'total':>6}")
    totals = {region: 0 for region in REGIONS}
    for kind in KIND_ORDER:
        counts = {region: sum(1 for index in clusters if regions.get(index) == region and kind in spares[index])
                  for region in REGIONS}
        for region in REGIONS:
            totals[region] += counts[region]
        rows.append(f"{kind:8} {MASTERS[kind]:20} " + " ".join(f"{counts[region]:6d}" for region in REGIONS)
                    + f" {sum(counts.values()):6d}")
    rows.append(f"{'cells':29} " + " ".join(f"{totals[region]:6d}" for region in REGIONS) + f" {sum(totals.values()):6d}")
    rows.append(f"{'clusters':29} " + " ".join(f"{sum(1 for index in clusters if regions.get(index) == region):6d}"
                                                for region in REGIONS) + f" {len(clusters):6d}")
    flops = ["", f"{'flops by clock':29} " + " ".join(f"{region:>6}" for region in REGIONS) + f" {'total':>6}"]
    for clock, kinds in (("pix_clk", ("pix0", "pix1")), ("reg_clk", ("reg0", "reg1"))):
        counts = {region: sum(1 for index in clusters if regions.get(index) == region for kind in kinds if kind in spares[index])
                  for region in REGIONS}
        flops.append(f"{clock:29} " + " ".join(f"{counts[region]:6d}" for region in REGIONS) + f" {sum(counts.values()):6d}")
    areas = [
        "",
        f"standard cells {result['cell_count']}, of which spares {result['spare_count']}"
        f" ({100.0 * result['spare_count'] / max(result['cell_count'], 1):.2f}%)",
        f"standard-cell area {result['cell_area']:.1f} um2, of which spares {result['spare_area']:.1f} um2"
        f" ({100.0 * result['spare_area'] / max(result['cell_area'], 1e-9):.2f}%),"
        f" without spares {result['cell_area'] - result['spare_area']:.1f} um2",
    ]
    heading = [f"Spare census of {result['def_file']} with {result['report_file']}", ""]
    note = ["", "The DEF carries no dont_touch, so that part of the rule is not judged here."]
    with open(path, "w") as stream:
        stream.write("\n".join(heading + rows + flops + areas) + "\n\n" + "\n".join(check.lines + note) + "\n")


def fail_input(message, census_path):
    """An input that can't be read fails the check, and the census says so in
    place of a stale one."""
    line = f"{NAME}: {message} FAIL"
    print(line)
    folder = os.path.dirname(census_path) or "."
    if os.path.isdir(os.path.dirname(os.path.abspath(folder))):
        os.makedirs(folder, exist_ok=True)
        with open(census_path, "w") as stream:
            stream.write(line + "\n")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="the build folder, such as build/gmc")
    parser.add_argument("--area-limit", type=float, required=True,
                        help="standard-cell area without the spares, um2")
    parser.add_argument("--def", dest="def_file", help="final DEF (default BUILD/final.def)")
    parser.add_argument("--report", help="cluster report (default BUILD/reports/spares.txt)")
    parser.add_argument("--placed-def", help="placed DEF for the budget (default BUILD/place.def if there)")
    parser.add_argument("--census", help="census written here (default BUILD/checks/spares.txt)")
    parser.add_argument("--placed-only", action="store_true",
                        help="the DEF read is the placed layout, before the clock tree and its trunk")
    parser.add_argument("--used", help="the report of a metal-only ECO's patch, whose spares are taken into use")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lef"))
    args = parser.parse_args()
    def_file = args.def_file or os.path.join(args.build, "final.def")
    report_file = args.report or os.path.join(args.build, "reports", "spares.txt")
    census_file = args.census or os.path.join(args.build, "checks", "spares.txt")
    placed_file = args.placed_def or os.path.join(args.build, "place.def")
    if args.placed_def and not os.path.isfile(placed_file):
        fail_input(f"missing {placed_file}", census_file)

    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += sorted(glob.glob(os.path.join(args.lef_dir, "fakeram_*.lef")))
    for path in [def_file, report_file] + (lefs or [os.path.join(args.lef_dir, "asap7sc7p5t_28_L_1x_*.lef")]):
        if not os.path.isfile(path):
            fail_input(f"missing {path}", census_file)
    try:
        masters = read_lef(lefs)
        absent = [master for master in MASTERS.values() if master not in masters]
        if absent:
            fail_input(f"the kit's LEF lacks {' '.join(sorted(set(absent)))}", census_file)
        report = read_report(report_file)
        placed = placed_cells(placed_file, masters) if os.path.isfile(placed_file) else None
        taken = set()
        if args.used:
            if not os.path.isfile(args.used):
                raise InputError(f"missing {args.used}")
            with open(args.used) as stream:
                for line in stream:
                    words = line.split()
                    if words and SPARE_NAME.match(words[0]):
                        taken.add(words[0])
            if not taken:
                raise InputError(f"{args.used} names no spare")
        layout = Layout(def_file)
        check = Check(layout, masters, report)
        result = check.run(args.area_limit, placed, frozenset(taken), args.placed_only)
    except InputError as error:
        fail_input(str(error), census_file)

    if check.failures:
        check.lines.append(f"{NAME}: {check.failures} figures missed FAIL")
    else:
        check.lines.append(f"{NAME}: every figure met PASS")
    print(check.lines[-1])
    result.update(def_file=def_file, report_file=report_file)
    os.makedirs(os.path.dirname(census_file) or ".", exist_ok=True)
    census(census_file, check, result)
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
