#!/usr/bin/env python3
"""Hold a placed layout of gmc or gmc3 and the flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

# Targets from the specification
UTILIZATION = 54.0
ASPECT = 1.6
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
CHAINS = 8
MACRO_HALO = 2.16
NARROW_CHANNEL = 20.0
BANK_CHANNEL = (10.0, 15.0)
M4_PITCH = 0.048

# The floorplan stage snaps the core to whole rows (0.27 um in about 107 um)
# and sites, which moves utilization by a few tenths of a point.
START_TOLERANCE = 0.5
# The outline is the die. Its width is snapped to whole sites, which moves the
# aspect by under 0.05%.
ASPECT_TOLERANCE = 0.003
# Placement adds repair buffers, scan buffers and lockup latches, and the
# clock tree adds more later. Past this the outline has to be revisited.
PLACED_CEILING = 60.0

EDGES = [
    ("hdr_*", "west"), ("sdr_*", "west"),
    ("map_out_*", "east"), ("map_in_*", "east"),
    ("cfg_*", "north"), ("reg_clk", "north"), ("reg_rst_n", "north"),
    ("scan_*", "south"), ("test_mode", "south"),
    ("pix_clk", "south"), ("pix_rst_n", "south"),
]
CORNER_PINS = ("pix_clk", "pix_rst_n")
CORNER_REACH = 15.0
HANDSHAKES = ("hdr_tvalid", "hdr_tready", "hdr_tuser", "hdr_tlast",
              "sdr_tvalid", "sdr_tready", "sdr_tuser", "sdr_tlast")
# Eight pins at the west edge's pitch span under 5 um at two or three lanes.
MID_EDGE_REACH = 3.0


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def statements(path, section):
    """The ';'-terminated statements of one DEF section."""
    text = open(path).read()
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [value / self.dbu for value in die]
        rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
        self.rows = [(int(x) / self.dbu, int(y) / self.dbu, int(count) * int(step) / self.dbu) for x, y, count, step in rows]
        self.components = {}
        for statement in statements(path, "COMPONENTS"):
            fields = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            self.components[fields[1]] = {
                "master": fields[2],
                "placed": place is not None,
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "orient": place.group(4) if place else None,
            }
        self.pins = {}
        for statement in statements(path, "PINS"):
            name = statement.split()[1]
            layer = re.search(r"\+ LAYER (\w+)", statement)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.nets = {}
        for statement in statements(path, "NETS"):
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)
        self.blockages = [tuple(int(value) / self.dbu for value in box)
                          for box in re.findall(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", text.split("SPECIALNETS")[1])) if "SPECIALNETS" in text else set()

    def core(self):
        xs = [row[0] for row in self.rows] + [row[0] + row[2] for row in self.rows]
        ys = [row[1] for row in self.rows]
        height = 0.27
        return min(xs), min(ys), max(xs), max(ys) + height


def read_lefs(folder):
    """Size and pin directions of every macro in the platform's LEFs."""
    masters = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = dict(re.findall(r"PIN (\S+)\s*\n\s*DIRECTION (\w+)", body))
            masters[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "pins": pins,
                "block": "CLASS BLOCK" in body,
            }
    return masters


def box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def pins_on_left(orient):
    """fakeram pins sit on the left edge of the cell; these orientations keep them there."""
    return orient in ("N", "FS")


def settings_of(path):
    values = {}
    for name, value in re.findall(r"^set (\w+) (\S+)\s*$", open(path).read(), re.M):
        values[name] = value
    return values


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def utilization(layout, masters, scan_area):
    x0, y0, x1, y1 = layout.core()
    area = 0.0
    for component in layout.components.values():
        master = masters.get(component["master"])
        if master is None:
            raise SystemExit(f"no LEF for {component['master']}")
        if component["master"].startswith("TAPCELL"):
            continue
        if component["master"].startswith("DFFHQN") and scan_area:
            area += scan_area
        else:
            area += master["width"] * master["height"]
    return 100.0 * area / ((x1 - x0) * (y1 - y0))


def check_outline(report, start, placed, masters):
    scan = masters["SDFHx1_ASAP7_75t_L"]
    value = utilization(start, masters, scan["width"] * scan["height"])
    report.check(abs(value - UTILIZATION) <= START_TOLERANCE,
                 f"utilization at the floorplan {value:.2f} % (target {UTILIZATION} +- {START_TOLERANCE})")
    value = utilization(placed, masters, 0.0)
    report.check(value <= PLACED_CEILING, f"utilization after placement {value:.2f} % (at most {PLACED_CEILING})")
    x0, y0, x1, y1 = placed.die
    aspect = (x1 - x0) / (y1 - y0)
    report.check(abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                 f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, aspect {aspect:.4f} (target {ASPECT} +- {100 * ASPECT_TOLERANCE:.1f} %)")


def check_macros(report, layout, masters):
    x0, y0, x1, y1 = layout.core()
    macros = {name: component for name, component in layout.components.items()
              if masters[component["master"]]["block"]}
    banks = sorted(name for name, component in macros.items() if component["master"] == "fakeram_256x128")
    buffers = sorted(name for name, component in macros.items() if component["master"] == "fakeram_256x64")
    report.check(len(banks) == 2 and len(buffers) == 3 and len(macros) == 5,
                 f"macros: {len(banks)} fakeram_256x128, {len(buffers)} fakeram_256x64, {len(macros)} in all")
    if len(banks) != 2 or len(buffers) != 3:
        return
    boxes = {name: box(component, masters) for name, component in macros.items()}

    for name, component in macros.items():
        left, bottom, right, top = boxes[name]
        flush = abs(bottom - y0) < 0.001 or 0 <= y1 - top < M4_PITCH
        report.check(flush, f"{name} flush with the north or south core edge ({bottom:.3f} to {top:.3f})")
        report.check(component["orient"] in ("N", "FN", "S", "FS"),
                     f"{name} keeps its pin edge vertical ({component['orient']})")
        report.check(left >= x0 - 0.001 and right <= x1 + 0.001, f"{name} inside the core")

    for name in buffers:
        report.check(pins_on_left(macros[name]["orient"]), f"line buffer {name} faces west ({macros[name]['orient']})")

    west, east = sorted(banks, key=lambda name: boxes[name][0])
    mirrored = not pins_on_left(macros[west]["orient"]) and pins_on_left(macros[east]["orient"])
    report.check(mirrored, f"banks mirrored with pins facing each other ({macros[west]['orient']}, {macros[east]['orient']})")
    channel = boxes[east][0] - boxes[west][2]
    report.check(BANK_CHANNEL[0] <= channel <= BANK_CHANNEL[1],
                 f"bank channel {channel:.2f} um (between {BANK_CHANNEL[0]} and {BANK_CHANNEL[1]})")
    middle = (boxes[east][0] + boxes[west][2]) / 2
    report.check(abs(middle - (x0 + x1) / 2) <= 0.05 * (x1 - x0), f"bank channel centred at {middle:.2f} um")

    stacked = [name for name in buffers if abs(boxes[name][2] - x1) < 0.001]
    report.check(len(stacked) == 2 and {"north", "south"} == {
        "south" if abs(boxes[name][1] - y0) < 0.001 else "north" for name in stacked},
        f"two line buffers stacked on the east edge ({', '.join(stacked)})")
    third = [name for name in buffers if name not in stacked]
    if len(third) == 1:
        report.check(boxes[east][2] < boxes[third[0]][0] and boxes[third[0]][2] < x1 - 16.0,
                     f"third line buffer {third[0]} between the banks and the east column")

    # Keep-outs: no cell in a macro's halo
    intruders = []
    for name, component in layout.components.items():
        if name in macros or not component["placed"]:
            continue
        left, bottom, right, top = box(component, masters)
        for macro in boxes.values():
            if left < macro[2] + MACRO_HALO - 0.001 and right > macro[0] - MACRO_HALO + 0.001 \
                    and bottom < macro[3] + MACRO_HALO - 0.001 and top > macro[1] - MACRO_HALO + 0.001:
                intruders.append(name)
    report.check(not intruders, f"no cell within {MACRO_HALO} um of a macro ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")

    # Narrow channels carry blockages
    for first in macros:
        for second in macros:
            a, b = boxes[first], boxes[second]
            gap = b[0] - a[2]
            low, high = max(a[1], b[1]), min(a[3], b[3])
            if gap <= 0 or gap >= NARROW_CHANNEL or high <= low:
                continue
            inside = [block for block in layout.blockages
                      if block[0] >= a[2] and block[2] <= b[0] and block[1] >= low - 0.001 and block[3] <= high + 0.001]
            report.check(inside, f"channel of {gap:.2f} um between {first} and {second} has {len(inside)} placement blockages")


def side_of(pin, die):
    if pin["x"] is None:
        return None
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def matches(name, pattern):
    return re.fullmatch(pattern.replace("*", ".*"), re.sub(r"\\", "", name)) is not None


def check_pins(report, layout):
    wrong, unplaced, layers = [], [], []
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        number = layer_number(pin["layer"])
        if number is None or number > TOP_SIGNAL_LAYER:
            layers.append(f"{name} on {pin['layer']}")
        wanted = next((edge for pattern, edge in EDGES if matches(name, pattern)), None)
        if wanted is None or side_of(pin, layout.die) != wanted:
            wrong.append(f"{name} on {side_of(pin, layout.die)}")
    report.check(not unplaced, f"every signal port placed ({len(unplaced)} not)")
    report.check(not wrong, f"ports on the edges of their interfaces ({len(wrong)} wrong{': ' + ', '.join(wrong[:4]) if wrong else ''})")
    report.check(not layers, f"ports on M1 to M{TOP_SIGNAL_LAYER} ({', '.join(layers[:4]) or 'all'})")

    for name in CORNER_PINS:
        pin = layout.pins.get(name)
        near = pin is not None and pin["x"] is not None and pin["x"] - layout.die[0] <= CORNER_REACH and pin["y"] - layout.die[1] <= CORNER_REACH
        report.check(near, f"{name} within {CORNER_REACH} um of the south-west corner")

    lane = {}
    for name, pin in layout.pins.items():
        match = re.fullmatch(r"(hdr|sdr)_tdata\[(\d+)\]", name)
        if match and pin["y"] is not None:
            width = 48 if match.group(1) == "hdr" else 36
            lane.setdefault(int(match.group(2)) // width, []).append(pin["y"])
    ordered = all(max(lane[index]) < min(lane[index + 1]) for index in sorted(lane)[:-1])
    report.check(len(lane) >= 1 and ordered, f"pixel lanes ordered from the south ({len(lane)} lanes)")

    middle = (layout.die[1] + layout.die[3]) / 2
    offsets = [layout.pins[name]["y"] - middle for name in HANDSHAKES
               if name in layout.pins and layout.pins[name]["y"] is not None]
    report.check(len(offsets) == len(HANDSHAKES) and max(abs(offset) for offset in offsets) <= MID_EDGE_REACH,
                 f"stream handshakes within {MID_EDGE_REACH} um of the west edge's middle "
                 f"({len(offsets)} found, {min(offsets, default=0):+.2f} to {max(offsets, default=0):+.2f} um)")

    north = [pin["x"] for name, pin in layout.pins.items() if side_of(pin, layout.die) == "north"]
    if north:
        centre = (sum(north) / len(north) - layout.die[0]) / (layout.die[2] - layout.die[0])
        report.check(abs(centre - 0.5) <= 0.1, f"register port centred on the north edge (at {100 * centre:.0f} % of the width)")

    supply = {pin["layer"] for pin in layout.pins.values() if pin["use"] in ("POWER", "GROUND")}
    report.check(supply and supply <= SUPPLY_LAYERS, f"supply pins on {', '.join(sorted(supply)) or 'nothing'}")
    report.check(SUPPLY_LAYERS <= layout.special_layers, f"supply straps on {', '.join(sorted(SUPPLY_LAYERS & layout.special_layers))}")


def check_settings(report, path):
    settings = settings_of(path)
    for name in ("max_signal_layer", "max_clock_layer"):
        number = layer_number(settings.get(name))
        report.check(number is not None and number <= TOP_SIGNAL_LAYER, f"settings: {name} {settings.get(name)}")
    for name in ("min_signal_layer", "min_clock_layer"):
        report.check(layer_number(settings.get(name)) is not None, f"settings: {name} {settings.get(name)}")
    for name in ("pin_layer_west", "pin_layer_east", "pin_layer_north", "pin_layer_south"):
        number = layer_number(settings.get(name))
        report.check(number is not None and number <= TOP_SIGNAL_LAYER, f"settings: {name} {settings.get(name)}")
    report.check(settings.get("target_utilization") == str(UTILIZATION / 100), f"settings: target_utilization {settings.get('target_utilization')}")
    report.check(settings.get("aspect_ratio") == str(ASPECT), f"settings: aspect_ratio {settings.get('aspect_ratio')}")
    report.check(settings.get("scan_chain_count") == str(CHAINS), f"settings: scan_chain_count {settings.get('scan_chain_count')}")


def check_chains(report, layout, masters):
    """Trace each chain from scan_in through SI and QN, lockup latches and buffers, to scan_out."""
    pins_of = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            pins_of[(component, pin)] = net

    def master_of(component):
        return layout.components[component]["master"]

    def single_input(component):
        inputs = [pin for pin, kind in masters[master_of(component)]["pins"].items() if kind == "INPUT"]
        return inputs[0] if len(inputs) == 1 else None

    def clock_root(net):
        for _ in range(32):
            connections = layout.nets.get(net, [])
            ports = [pin for component, pin in connections if component == "PIN"]
            if ports:
                return ports[0]
            drivers = [component for component, pin in connections
                       if component != "PIN" and masters[master_of(component)]["pins"].get(pin) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            source = "CLK" if master_of(drivers[0]).startswith("ICG") else single_input(drivers[0])
            net = pins_of.get((drivers[0], source))
        return None

    def next_stops(net, index):
        """Scan inputs reached from a net, through buffers and inverters that repair may have added."""
        stops, queue, visited = [], [net], set()
        while queue:
            net = queue.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for component, pin in layout.nets.get(net, []):
                if component == "PIN":
                    if pin == f"scan_out[{index}]":
                        stops.append(("PIN", pin))
                    continue
                master = master_of(component)
                if master.startswith("SDFH") and pin == "SI" or master.startswith("DLL") and pin == "D":
                    stops.append((component, pin))
                elif re.match(r"(BUF|INV|HB)", master) and pin == single_input(component):
                    queue.append(pins_of.get((component, "Y")))
        return stops

    flops = {name for name, component in layout.components.items() if component["master"].startswith("SDFH")}
    seen, lengths, problems = set(), [], []
    for index in range(CHAINS):
        net = pins_of.get(("PIN", f"scan_in[{index}]"))
        chain, previous_clock, latched, ended = [], None, False, False
        for _ in range(len(flops) + 4 * CHAINS):
            stops = next_stops(net, index)
            if len(stops) != 1:
                problems.append(f"chain {index} has {len(stops)} ways on at net {net}")
                break
            component, pin = stops[0]
            if component == "PIN":
                ended = True
                break
            if master_of(component).startswith("DLL"):
                latched = True
                net = pins_of.get((component, "Q"))
                continue
            clock = clock_root(pins_of.get((component, "CLK")))
            if clock is None:
                problems.append(f"no clock port found for {component}")
            if previous_clock is not None and clock != previous_clock and not latched:
                problems.append(f"chain {index} passes from {previous_clock} to {clock} at {component} without a lockup latch")
            if component in seen:
                problems.append(f"{component} is on two chains")
                break
            seen.add(component)
            chain.append(component)
            previous_clock, latched = clock, False
            net = pins_of.get((component, "QN"))
        if not ended:
            problems.append(f"chain {index} does not reach scan_out[{index}]")
        if chain and re.search(r"sync1_q", chain[-1]):
            problems.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
        lengths.append(len(chain))
    report.check(not problems, f"scan chains traced ({'; '.join(problems[:3]) or 'clean'})")
    report.check(max(lengths) - min(lengths) <= 1, f"chains balanced within one flop ({min(lengths)} to {max(lengths)})")
    report.check(seen == flops, f"every scan flop on a chain ({len(seen)} of {len(flops)})")


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", default=os.path.join(root, "build/gmc"),
                        help="build folder with floorplan.def and place.def")
    parser.add_argument("--placed", help="placed DEF, default BUILD/place.def")
    parser.add_argument("--floorplan", help="floorplan DEF, default BUILD/floorplan.def")
    parser.add_argument("--settings", default=os.path.join(root, "flow/settings.tcl"))
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    arguments = parser.parse_args()
    arguments.placed = arguments.placed or os.path.join(arguments.build, "place.def")
    arguments.floorplan = arguments.floorplan or os.path.join(arguments.build, "floorplan.def")

    report = Report()
    masters = read_lefs(arguments.lef)
    placed = Def(arguments.placed)
    start = Def(arguments.floorplan)
    check_settings(report, arguments.settings)
    check_outline(report, start, placed, masters)
    check_macros(report, placed, masters)
    check_pins(report, placed)
    check_chains(report, placed, masters)
    print(f"{report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
