#!/usr/bin/env python3
"""Workload power of a sign-off run by kind, per cycle and per pixel.

    power_split.py SIGNOFF_FOLDER LIMITS_FILE

SIGNOFF_FOLDER is the sign-off's output for one level (build/signoff/gmc3), and
LIMITS_FILE the level's limits, whose macro figures the power check adds to each
macro instance.
"""
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

FIGURES = ("power_mw", "combinational_power_mw", "sequential_power_mw", "clock_power_mw",
           "macro_power_mw", "pad_power_mw", "leakage_power_mw", "workload_energy_nj",
           "period_pix_clk_ns", "bench_pixels_per_cycle")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PASS_LINE = re.compile(r"^workload (\w+): (\d+) pixels in (\d+) beats over (\d+) cycles")


def fail(message):
    print(f"power_split: FAIL: {message}")
    sys.exit(1)


def read_figures(folder):
    path = folder / "report.json"
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"can't read the figures of {path}: {error}")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return figures


def macro_figures(limits_path):
    try:
        with open(limits_path, "rb") as stream:
            limits = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"can't read {limits_path}: {error}")
    figures = limits.get("power", {}).get("macro_mw", {})
    if not figures:
        fail(f"{limits_path} gives no macro power figures")
    return figures


def macro_rows(folder, masters):
    """Liberty power of each macro master (mW) and all leakage, from the instance table."""
    path = folder / "power" / "instances.tsv"
    macros = {master: {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
              for master in masters}
    leakage = 0.0
    try:
        with open(path) as stream:
            rows = csv.reader(stream, delimiter="\t")
            if tuple(next(rows, ())) != COLUMNS:
                fail(f"{path} has no instance table")
            for row in rows:
                if len(row) != len(COLUMNS):
                    fail(f"{path}: unparsed line {row}")
                try:
                    internal, switching, leak, total = (float(value) * 1e3 for value in row[2:])
                except ValueError:
                    fail(f"{path}: unparsed line {row}")
                leakage += leak
                if row[1] in macros:
                    entry = macros[row[1]]
                    entry["count"] += 1
                    entry["internal"] += internal
                    entry["switching"] += switching
                    entry["leakage"] += leak
                    entry["total"] += total
    except OSError as error:
        fail(f"can't read {path}: {error}")
    absent = [master for master, entry in macros.items() if entry["count"] == 0]
    if absent:
        fail(f"{path} holds no instance of {', '.join(absent)}")
    return macros, leakage


def workload_pixels(folder):
    path = folder / "bench" / "run.test=workload.log"
    pixels = 0
    passes = []
    try:
        for line in path.read_text().splitlines():
            match = PASS_LINE.match(line)
            if match:
                passes.append(match.group(1))
                pixels += int(match.group(2))
    except OSError as error:
        fail(f"can't read {path}: {error}")
    if not passes:
        fail(f"{path} names no pass of the workload")
    return pixels, passes


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_split.py SIGNOFF_FOLDER LIMITS_FILE")
    folder = Path(sys.argv[1])
    figures = read_figures(folder)
    limits = macro_figures(sys.argv[2])
    macros, leakage = macro_rows(folder, limits)
    pixels, passes = workload_pixels(folder)

    period = figures["period_pix_clk_ns"]
    rate = figures["bench_pixels_per_cycle"]
    model = sum(entry["total"] for entry in macros.values())
    added = sum(entry["count"] * limits[master] for master, entry in macros.items())
    macro_leakage = sum(entry["leakage"] for entry in macros.values())

    # Energy per cycle is the power times the pixel clock period; per pixel it is
    # that energy over the workload's pixels a cycle.
    rows = [
        ("combinational cells", figures["combinational_power_mw"]),
        ("sequential cells", figures["sequential_power_mw"]),
        ("clock tree and gates", figures["clock_power_mw"]),
        ("macros, their Liberty model", model),
        ("macros, the limits' figure", added),
        ("macros, rest of the check's figure", figures["macro_power_mw"] - model - added),
        ("pads", figures["pad_power_mw"]),
        ("total", figures["power_mw"]),
        ("leakage in the total, macros", macro_leakage),
        ("leakage in the total, cells", figures["leakage_power_mw"] - macro_leakage),
    ]
    print(f"power_split: {folder}, pix_clk {period} ns, {rate} pixels a cycle")
    print(f"{'kind':36} {'mW':>8} {'pJ/cycle':>9} {'pJ/pixel':>9}")
    for label, power in rows:
        print(f"{label:36} {power:8.2f} {power * period:9.2f} {power * period / rate:9.2f}")
    for master, entry in sorted(macros.items()):
        print(f"power_split: {entry['count']} x {master}: model {entry['total']:.3f} mW "
              f"(internal {entry['internal']:.3f}, leakage {entry['leakage']:.3f}), "
              f"limits' figure {limits[master]} mW each")
    print(f"power_split: workload {figures['workload_energy_nj']:.1f} nJ over {pixels} pixels in "
          f"{len(passes)} passes ({', '.join(passes)}), "
          f"{figures['workload_energy_nj'] * 1e3 / pixels:.2f} pJ a pixel and pass")


if __name__ == "__main__":
    main()
