#!/usr/bin/env python3
"""Tile map of a global-route congestion report (DRC-marker form)."""

import argparse
import collections
import re
import signal
import sys

MARKER = re.compile(
    r"violation type: (?P<kind>Horizontal|Vertical) congestion\n"
    r"\tsrcs: (?P<nets>[^\n]*)\n"
    r"\tcomment: capacity:(?P<capacity>\d+) usage:(?P<usage>\d+) congestion:(?P<over>\d+)\n"
    r"\tbbox = \((?P<x0>[\d.]+), (?P<y0>[\d.]+)\) - \((?P<x1>[\d.]+), (?P<y1>[\d.]+)\) on Layer (?P<layer>\S+)\n")


def read_markers(path):
    text = open(path).read()
    markers = []
    position = 0
    for match in MARKER.finditer(text):
        if text[position:match.start()].strip():
            sys.exit(f"congestion_map: FAIL: unparsed text in {path} at offset {position}")
        markers.append(match)
        position = match.end()
    if text[position:].strip():
        sys.exit(f"congestion_map: FAIL: unparsed text in {path} at offset {position}")
    return markers


def main():
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--tile", type=float, default=10.0)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that gives the die")
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
    except OSError as error:
        sys.exit(f"congestion_map: FAIL: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit(f"congestion_map: FAIL: no die area in {args.def_file}")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / dbu for value in die.groups())
    width, height = x1 - x0, y1 - y0

    try:
        markers = read_markers(args.report)
    except OSError as error:
        sys.exit(f"congestion_map: FAIL: {error}")

    tracks = sum(int(m["over"]) for m in markers)
    kinds = collections.Counter(m["kind"] for m in markers)
    print(f"congestion_map: {len(markers)} gcell edges over capacity by {tracks} tracks "
          f"({kinds['Horizontal']} horizontal, {kinds['Vertical']} vertical)")
    if not markers:
        return

    columns = int(width // args.tile) + 1
    rows = int(height // args.tile) + 1
    tiles = collections.Counter()
    for m in markers:
        x = (float(m["x0"]) + float(m["x1"])) / 2
        y = (float(m["y0"]) + float(m["y1"])) / 2
        tiles[(min(int(x // args.tile), columns - 1), min(int(y // args.tile), rows - 1))] += int(m["over"])
    print(f"tracks over capacity per {args.tile:g} um tile, north at the top, x and y of the tile's corner in um")
    print("      " + "".join(f"{int(c * args.tile):>4}" for c in range(columns)))
    for r in range(rows - 1, -1, -1):
        cells = "".join(f"{tiles[(c, r)]:>4}" if tiles[(c, r)] else "   ." for c in range(columns))
        print(f"{int(r * args.tile):>5} {cells}")


if __name__ == "__main__":
    main()
