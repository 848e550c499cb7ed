#!/usr/bin/env python3
"""Cells that a layout stage added, removed or resized, from the DEFs before and after it."""

import argparse
import collections
import re
import signal
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
SKIP = re.compile(r"^(FILLER|TAP|PHY_)")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"stage_cells: FAIL: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        sys.exit(f"stage_cells: FAIL: no units, die or components in {path}")
    dbu = int(units.group(1))
    cells = {}
    for line in section.group(2).splitlines():
        if not line.strip().startswith("- "):
            continue
        match = COMPONENT.match(line)
        if not match:
            sys.exit(f"stage_cells: FAIL: unparsed component in {path}: {line.strip()}")
        name, master, x, y = match.groups()
        cells[name] = (master, int(x) / dbu, int(y) / dbu)
    if len(cells) != int(section.group(1)):
        sys.exit(f"stage_cells: FAIL: {path} declares {section.group(1)} components and lists {len(cells)}")
    return cells, [int(value) / dbu for value in die.groups()]


def kind(name, master):
    if name.startswith("hold"):
        return "hold"
    if re.search(r"clkbuf|clkload|_clock_buf|trunk|_pad_\d+_buf", name) or master.startswith("ICG"):
        return "clock"
    if master.startswith("DLL"):
        return "lockup"
    if "_copy" in name or re.match(r"(SDFH|DFF)", master):
        return "register copy"
    return "repair"


def main():
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--tile", type=float, default=10.0)
    parser.add_argument("--map", default="hold", help="kind of added cell to map by tile")
    args = parser.parse_args()

    before, _ = read_def(args.before)
    after, die = read_def(args.after)
    before = {name: value for name, value in before.items() if not SKIP.match(value[0]) and not SKIP.match(name)}
    after = {name: value for name, value in after.items() if not SKIP.match(value[0]) and not SKIP.match(name)}

    added = {name: value for name, value in after.items() if name not in before}
    removed = [name for name in before if name not in after]
    resized = [name for name in after if name in before and after[name][0] != before[name][0]]
    kinds = collections.Counter(kind(name, value[0]) for name, value in added.items())
    print(f"stage_cells: {len(before)} cells before, {len(after)} after; "
          f"{len(added)} added, {len(removed)} removed, {len(resized)} resized")
    for name, count in sorted(kinds.items(), key=lambda item: -item[1]):
        print(f"stage_cells: added {name} {count}")

    columns = int((die[2] - die[0]) // args.tile) + 1
    rows = int((die[3] - die[1]) // args.tile) + 1
    tiles = collections.Counter()
    for name, (master, x, y) in added.items():
        if kind(name, master) == args.map:
            tiles[(min(int((x - die[0]) // args.tile), columns - 1), min(int((y - die[1]) // args.tile), rows - 1))] += 1
    print(f"added {args.map} cells per {args.tile:g} um tile, north at the top, x and y of the tile's corner in um")
    print("      " + "".join(f"{int(c * args.tile):>4}" for c in range(columns)))
    for r in range(rows - 1, -1, -1):
        print(f"{int(r * args.tile):>5} " + "".join(f"{tiles[(c, r)]:>4}" if tiles[(c, r)] else "   ." for c in range(columns)))


if __name__ == "__main__":
    main()
