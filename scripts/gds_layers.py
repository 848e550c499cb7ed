#!/usr/bin/env python3
"""The masks that differ between two GDS files of one block, layer by layer.

    gds_layers.py BASE.gds ECO.gds [--top NAME]

Each layer and datatype of either file is flattened from the top cell in both, and the
two regions are compared by XOR. A layer is listed as changed when the XOR is not
empty, with the area that differs. Exits 1 when a file can't be read or has no top cell.
"""
import argparse
import sys

import klayout.db as db


def top_cell(layout, name, path):
    if name:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"gds_layers: {path} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_layers: {path} has {len(tops)} top cells; name one with --top")
    return tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--top")
    arguments = parser.parse_args()
    layouts = []
    for path in (arguments.base, arguments.eco):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            sys.exit(f"gds_layers: can't read {path}: {error}")
        layouts.append((layout, top_cell(layout, arguments.top, path)))
    keys = set()
    for layout, _ in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    changed = 0
    print("gds_layers: layer datatype shapes_base shapes_eco xor_area_um2 status")
    for layer, datatype in sorted(keys):
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(layer, datatype)
            region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
            regions.append(region)
        difference = regions[0] ^ regions[1]
        dbu = layouts[0][0].dbu
        area = difference.area() * dbu * dbu
        status = "unchanged" if difference.is_empty() else "changed"
        changed += status == "changed"
        print(f"gds_layers: {layer} {datatype} {regions[0].count()} {regions[1].count()} {area:.4f} {status}")
    print(f"gds_layers: {changed} of {len(keys)} layers changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
