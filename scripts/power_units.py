#!/usr/bin/env python3
"""Workload power of a sign-off run by unit, split into internal, switching and leakage.

    power_units.py SIGNOFF_FOLDER LIMITS_FILE

SIGNOFF_FOLDER is the sign-off's output for one level (build/signoff/gmc), and
LIMITS_FILE the level's limits, whose macro figures the power check adds to each
macro instance.
"""
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "macro_power_mw")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.005

# Units opened one level down: their own registers stay under the container's name.
CONTAINERS = ("u_encode", "u_verify", "u_front", "u_pass_ctrl")
LANE = re.compile(r"^u_front\.g_lane\[\d+\]\.u_lane\.([^.]+)\.")
INDEX = re.compile(r"\[\d+\]")

# Cells that synthesis and the layout name at the top level
CLOCK_TREE = re.compile(r"^(clkbuf_|pix_clk_trunk_|reg_clk_pad_)|"
                        r"\.(u_icg|u_icg_pad_\d+_buf\d+|u_macro_clock_buf)$")
PORTS = re.compile(r"^(input\d+|output\d+|scan_out_buffer_\d+|\w+_port_buf\d+)$")
NAMED = (
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^(rebuffer\d+|load_slew\d+)$"), "repair buffers"),
    (re.compile(r"^(_\d+_|remap\d+)$"), "logic without a unit name"),
    (re.compile(r"^eco_\d+$"), "ECO cells"),
    (re.compile(r"^scan_lockup_"), "scan lockup latches"),
    (re.compile(r"^(FILLER_|TAP_|PHY_EDGE_)"), "fill, tap and end cells"),
    (re.compile(r"^[^.]+\$_"), "top-level registers"),
)


def fail(message):
    print(f"power_units: {message}: FAIL")
    sys.exit(1)


def read_figures(folder):
    path = folder / "report.json"
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"can't read the figures of {path} ({error})")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return figures


def macro_figures(limits_path):
    try:
        with open(limits_path, "rb") as stream:
            limits = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"can't read {limits_path} ({error})")
    figures = limits.get("power", {}).get("macro_mw", {})
    if not figures:
        fail(f"{limits_path} gives no macro power figures")
    return figures


def unit_of(instance):
    if CLOCK_TREE.search(instance):
        return "clock tree and gates"
    if PORTS.match(instance):
        return "port buffers"
    lane = LANE.match(instance)
    if lane:
        return f"lanes {lane.group(1)}"
    if instance.startswith("u_"):
        parts = INDEX.sub("", instance).split(".")[:-1]
        if parts[0] in CONTAINERS and len(parts) > 1:
            return f"{parts[0]}.{parts[1]}"
        return parts[0]
    for pattern, unit in NAMED:
        if pattern.match(instance):
            return unit
    return "other"


def read_units(folder, masters):
    path = folder / "power" / "instances.tsv"
    units = defaultdict(lambda: {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0})
    macros = {master: 0 for master in masters}
    try:
        with open(path) as stream:
            rows = csv.reader(stream, delimiter="\t")
            if tuple(next(rows, ())) != COLUMNS:
                fail(f"{path} has no instance table")
            for number, row in enumerate(rows, start=2):
                if len(row) != len(COLUMNS):
                    fail(f"{path} line {number} does not parse")
                try:
                    internal, switching, leakage, total = (float(value) * 1e3 for value in row[2:])
                except ValueError:
                    fail(f"{path} line {number} does not parse")
                # Parts and total differ by single-precision rounding, so the match is relative.
                if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-12:
                    fail(f"{path} line {number}: the parts of {row[0]} do not add up to its total")
                unit = unit_of(row[0])
                if row[1] in macros:
                    unit = f"{unit} macros"
                entry = units[unit]
                entry["cells"] += 1
                entry["internal"] += internal
                entry["switching"] += switching
                entry["leakage"] += leakage
                if row[1] in macros:
                    macros[row[1]] += 1
    except OSError as error:
        fail(f"can't read {path} ({error})")
    absent = [master for master, count in macros.items() if count == 0]
    if absent:
        fail(f"{path} holds no instance of {', '.join(absent)}")
    return units, macros


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_units.py SIGNOFF_FOLDER LIMITS_FILE")
    folder = Path(sys.argv[1])
    figures = read_figures(folder)
    limits = macro_figures(sys.argv[2])
    units, macros = read_units(folder, limits)
    estimate = sum(count * limits[master] for master, count in macros.items())

    # sums against the report
    sums = {part: sum(entry[part] for entry in units.values())
            for part in ("internal", "switching", "leakage")}
    total = sum(sums.values()) + estimate
    for part, value in sums.items():
        if abs(value - figures[f"{part}_power_mw"]) > TOLERANCE_MW:
            fail(f"{part} power adds up to {value:.3f} mW, the report gives "
                 f"{figures[f'{part}_power_mw']:.3f} mW")
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"the units add up to {total:.3f} mW, the report gives {figures['power_mw']:.3f} mW")

    print(f"power_units: {folder}, {sum(entry['cells'] for entry in units.values())} instances")
    print(f"{'unit':34} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>9} "
          f"{'total':>8} {'share':>6}")
    ordered = sorted(units.items(), key=lambda item: -sum(item[1][part] for part in sums))
    for unit, entry in ordered:
        power = entry["internal"] + entry["switching"] + entry["leakage"]
        print(f"{unit:34} {entry['cells']:6d} {entry['internal']:9.3f} {entry['switching']:9.3f} "
              f"{entry['leakage']:9.3f} {power:8.3f} {100 * power / total:5.1f}%")
    print(f"{'macro estimate from the limits':34} {sum(macros.values()):6d} {'':9} {'':9} {'':9} "
          f"{estimate:8.3f} {100 * estimate / total:5.1f}%")
    print(f"{'total':34} {'':6} {sums['internal']:9.3f} {sums['switching']:9.3f} "
          f"{sums['leakage']:9.3f} {total:8.3f}")
    for master, count in sorted(macros.items()):
        print(f"power_units: {count} x {master} at {limits[master]} mW each in the estimate")
    clock = units.get("clock tree and gates", {"internal": 0.0, "switching": 0.0, "leakage": 0.0})
    clock_power = clock["internal"] + clock["switching"] + clock["leakage"]
    print(f"power_units: report {figures['power_mw']:.3f} mW, units {total:.3f} mW, "
          f"clock tree and gates {clock_power:.3f} mW against the report's clock power "
          f"{figures['clock_power_mw']:.3f} mW")
    print("power_units: PASS")


if __name__ == "__main__":
    main()
