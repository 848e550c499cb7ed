#!/usr/bin/env python3
"""Peak-to-average load of the supply via stacks, from the sign-off IR current files."""

import argparse
import csv
import sys


def fail(message):
    print(f"stack_load: FAIL: {message}")
    sys.exit(1)


def stack_currents(path, group_um):
    stacks = {}
    with open(path) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or len(header) != 7 or "Current" not in header[6]:
            fail(f"{path} has no current table")
        for row in rows:
            if len(row) != 7:
                fail(f"{path}: unparsed line {row}")
            # M2 to M3 cuts carry each stack's whole load down to the rails
            if row[0] != "M2" or row[3] != "M3":
                continue
            try:
                x, y, amps = float(row[1]), float(row[2]), float(row[6])
            except ValueError:
                fail(f"{path}: unparsed line {row}")
            key = (round(x / group_um), round(y, 3))
            stacks[key] = stacks.get(key, 0.0) + amps
    if not stacks:
        fail(f"{path} holds no M2 to M3 cut")
    return stacks


def main():
    parser = argparse.ArgumentParser(description="via stack loads from IR current files")
    parser.add_argument("files", nargs="+", help="NET.current.csv of the sign-off IR check")
    parser.add_argument("--group-um", type=float, default=1.0, help="cuts closer than this are one stack")
    args = parser.parse_args()

    for path in args.files:
        stacks = stack_currents(path, args.group_um)
        loads = sorted(stacks.values())
        mean = sum(loads) / len(loads)
        print(f"stack_load: {path}: {len(loads)} stacks, {1e3 * sum(loads):.2f} mA, "
              f"mean {1e6 * mean:.2f} uA, busiest {1e6 * loads[-1]:.2f} uA, "
              f"peak to average {loads[-1] / mean:.1f}, 99th percentile {loads[int(0.99 * len(loads))] / mean:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
