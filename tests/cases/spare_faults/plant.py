#!/usr/bin/env python3
"""Copy of a final DEF and its spare report with one planted fault, on which
scripts/check_spares.py must fail."""

import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import check_spares

FAULTS = {
    "floating_input": "input B of spare_03_nand2 taken off its tie-low net",
    "missing_cluster": "every cell of cluster 05 removed from the layout, its chain closed, the report unchanged",
    "cluster_gap": "cluster 05 removed from the layout and from the report",
    "flop_off_chain": "spare_04_pix0 taken out of its chain, which is closed behind it",
    "flop_at_chain_end": "the pix_clk pair of cluster 06 moved to the end of its chain",
    "split_pair": "spare_07_pix1 moved one place down its chain, behind the flop after it",
    "output_connected": "output Y of spare_08_and2 on a net of its own",
    "clock_behind_gate": "the clock pins of the pix_clk pair of cluster 09 moved behind a clock gate",
    "resized": "spare_10_or2 resized to OR2x4",
    "foreign_tie": "input A1 of spare_11_ao21 on the tie-low net of cluster 12",
    "north_without_reg": "the reg_clk pair of the first north cluster removed, its chain closed",
    "scan_enable_tied": "scan enable of spare_13_pix0 on its cluster's tie-low net",
    "report_unreadable": "a cluster line without its place appended to the report",
}


class Edit:
    def __init__(self, def_file, report_file):
        lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
        lefs += sorted(glob.glob(os.path.join(lef_dir, "fakeram_*.lef")))
        self.def_file = def_file
        self.report = check_spares.read_report(report_file)
        self.report_lines = open(report_file).read().splitlines()
        self.layout = check_spares.Layout(def_file)
        self.check = check_spares.Check(self.layout, check_spares.read_lef(lefs), self.report)
        self.nets = {name: list(pins) for name, pins in self.layout.nets.items()}
        self.pin_net = dict(self.layout.pin_net)
        self.changed = set()
        self.added = []
        self.removed = set()
        self.masters = {}
        self.chains = None

    def need(self, inst):
        if inst not in self.layout.components:
            sys.exit(f"plant: FAIL: no {inst} in {self.def_file}")
        return inst

    def move(self, key, net):
        old = self.pin_net.pop(key, None)
        if old:
            self.nets[old].remove(key)
            self.changed.add(old)
        if net:
            if net not in self.nets:
                self.nets[net] = []
                self.added.append(net)
            self.nets[net].append(key)
            self.pin_net[key] = net
            self.changed.add(net)

    def remove(self, inst):
        for key in [key for key in self.pin_net if key[0] == inst]:
            self.move(key, None)
        self.removed.add(inst)

    # Scan chains
    def place_of(self, flop):
        if self.chains is None:
            self.chains, _, _, _ = self.check.chains()
        for chain, (order, links) in self.chains.items():
            if flop in order:
                return chain, order.index(flop)
        sys.exit(f"plant: FAIL: {flop} is on no chain")

    def continuation(self, chain, slot):
        """The pin that the scan output of the flop at this place drives on its
        way to the next flop or the scan output port."""
        order, links = self.chains[chain]
        path = links[slot + 1]
        if path:
            cell = path[-1]
            return (cell, "D" if self.check.master(cell).startswith("DLL") else "A")
        if slot + 1 < len(order):
            return (order[slot + 1], "SI")
        return ("PIN", f"scan_out[{chain}]")

    def close_out(self, flop):
        """The flop leaves its chain, which then runs past it."""
        before = self.pin_net.get((flop, "SI"))
        after = self.pin_net.get((flop, "QN"))
        if not before or not after:
            sys.exit(f"plant: FAIL: {flop} has an open scan pin")
        for key in [key for key in self.nets[after] if key != (flop, "QN")]:
            self.move(key, before)
        self.move((flop, "SI"), None)
        self.move((flop, "QN"), None)

    def insert_before(self, flop, onward):
        """The flop joins a chain in front of the pin that continues it."""
        net = self.pin_net[onward]
        self.move(onward, f"{flop}_planted_qn")
        self.move((flop, "QN"), f"{flop}_planted_qn")
        self.move((flop, "SI"), net)

    def cluster(self, index):
        names = [name for name in self.layout.components if name.startswith(f"spare_{index:02d}_")]
        if not names:
            sys.exit(f"plant: FAIL: no cluster {index:02d}")
        return names

    # Output
    def write(self, folder, report_lines=None):
        os.makedirs(folder, exist_ok=True)
        with open(self.def_file) as source, open(os.path.join(folder, "final.def"), "w") as out:
            section = None
            statement = []
            dropped = {name for name in self.changed if not self.nets.get(name)}
            for line in source:
                if line.startswith("COMPONENTS "):
                    out.write(f"COMPONENTS {int(line.split()[1]) - len(self.removed)} ;\n")
                    section = "COMPONENTS"
                    continue
                if line.startswith("NETS "):
                    total = int(line.split()[1]) + len([n for n in self.added if n not in dropped])
                    total -= len([n for n in dropped if n not in self.added])
                    out.write(f"NETS {total} ;\n")
                    section = "NETS"
                    continue
                if line.startswith("END "):
                    if section == "NETS":
                        for name in self.added:
                            if name not in dropped:
                                out.write(self.net_text(name, "SIGNAL"))
                    section = None
                    out.write(line)
                    continue
                if section == "COMPONENTS":
                    words = line.split()
                    if words and words[0] == "-":
                        if words[1] in self.removed:
                            continue
                        if words[1] in self.masters:
                            line = line.replace(f" {words[2]} ", f" {self.masters[words[1]]} ", 1)
                    out.write(line)
                elif section == "NETS":
                    statement.append(line)
                    if line.rstrip().endswith(";"):
                        name = statement[0].split()[1]
                        if name in self.changed:
                            if name not in dropped:
                                use = "CLOCK" if "+ USE CLOCK" in "".join(statement) else "SIGNAL"
                                out.write(self.net_text(name, use))
                        else:
                            out.writelines(statement)
                        statement = []
                else:
                    out.write(line)
        lines = self.report_lines if report_lines is None else report_lines
        with open(os.path.join(folder, "spares.txt"), "w") as out:
            out.write("\n".join(lines) + "\n")

    def net_text(self, name, use):
        pins = " ".join(f"( {owner} {pin} )" for owner, pin in self.nets[name])
        return f"    - {name} {pins} + USE {use} ;\n"


def plant(fault, edit):
    report_lines = None
    if fault == "floating_input":
        edit.move((edit.need("spare_03_nand2"), "B"), None)
    elif fault in ("missing_cluster", "cluster_gap"):
        names = edit.cluster(5)
        for name in names:
            if name.endswith(("_pix0", "_pix1", "_reg0", "_reg1")):
                edit.place_of(name)
                edit.close_out(name)
        for name in names:
            edit.remove(name)
        if fault == "cluster_gap":
            line = next(entry["line"] for entry in edit.report if entry["index"] == 5)
            report_lines = [text for number, text in enumerate(edit.report_lines, 1) if number != line]
    elif fault == "flop_off_chain":
        flop = edit.need("spare_04_pix0")
        edit.place_of(flop)
        edit.close_out(flop)
    elif fault == "flop_at_chain_end":
        first, second = edit.need("spare_06_pix0"), edit.need("spare_06_pix1")
        chain, _ = edit.place_of(first)
        order = edit.chains[chain][0]
        if order[-1] in (first, second):
            sys.exit(f"plant: FAIL: {order[-1]} already ends chain {chain}")
        onward = edit.continuation(chain, len(order) - 1)
        edit.close_out(first)
        edit.close_out(second)
        edit.insert_before(first, onward)
        edit.insert_before(second, onward)
    elif fault == "split_pair":
        second = edit.need("spare_07_pix1")
        chain, slot = edit.place_of(second)
        order = edit.chains[chain][0]
        if slot + 1 >= len(order):
            sys.exit(f"plant: FAIL: {second} ends chain {chain}")
        onward = edit.continuation(chain, slot + 1)
        if edit.pin_net.get(onward) != edit.pin_net.get((order[slot + 1], "QN")):
            sys.exit(f"plant: FAIL: {onward} does not follow {order[slot + 1]} on chain {chain}")
        edit.close_out(second)
        edit.insert_before(second, onward)
    elif fault == "output_connected":
        edit.move((edit.need("spare_08_and2"), "Y"), "spare_08_and2_planted_y")
    elif fault == "clock_behind_gate":
        gated = None
        for name, (master, _) in sorted(edit.layout.components.items()):
            if master.startswith("SDFH") and not name.startswith("spare_"):
                port, passed, inversions, stop = edit.check.clock_source(edit.layout.pin_net.get((name, "CLK")))
                if stop and edit.check.master(stop).startswith("ICG"):
                    gated = edit.layout.pin_net[(name, "CLK")]
                    break
        if gated is None:
            sys.exit("plant: FAIL: no flop behind a clock gate")
        for name in (edit.need("spare_09_pix0"), edit.need("spare_09_pix1")):
            edit.move((name, "CLK"), gated)
    elif fault == "resized":
        edit.masters[edit.need("spare_10_or2")] = "OR2x4_ASAP7_75t_L"
    elif fault == "foreign_tie":
        if "spare_12_lo" not in edit.nets:
            sys.exit("plant: FAIL: no net spare_12_lo")
        edit.move((edit.need("spare_11_ao21"), "A1"), "spare_12_lo")
    elif fault == "north_without_reg":
        north = [entry["index"] for entry in edit.report if entry["region"] == "north"]
        if not north:
            sys.exit("plant: FAIL: the report has no north cluster")
        for kind in ("reg0", "reg1"):
            name = edit.need(f"spare_{north[0]:02d}_{kind}")
            edit.place_of(name)
            edit.close_out(name)
            edit.remove(name)
    elif fault == "scan_enable_tied":
        edit.move((edit.need("spare_13_pix0"), "SE"), "spare_13_lo")
    elif fault == "report_unreadable":
        report_lines = edit.report_lines + [f"{max(entry['index'] for entry in edit.report) + 1:02d} grid"]
    return report_lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", action="store_true", help="print the names of the faults")
    parser.add_argument("fault", nargs="?", choices=sorted(FAULTS))
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("report", nargs="?")
    parser.add_argument("folder", nargs="?", help="gets final.def and spares.txt")
    args = parser.parse_args()
    if args.list:
        print(" ".join(FAULTS))
        return
    if not args.folder:
        parser.error("FAULT DEF REPORT FOLDER are needed")
    try:
        edit = Edit(args.def_file, args.report)
    except (check_spares.InputError, OSError) as error:
        sys.exit(f"plant: FAIL: {error}")
    report_lines = plant(args.fault, edit)
    edit.write(args.folder, report_lines)
    print(f"plant: {args.fault}: {FAULTS[args.fault]}")


if __name__ == "__main__":
    main()
