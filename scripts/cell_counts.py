#!/usr/bin/env python3
"""Cell count, Vt mix and area of a gate netlist, with every plain flop at its scan twin's area."""

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
CELL_AREA = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{[^{}]*?\barea\s*:\s*([0-9.eE+-]+)", re.S)

# The layout swaps each plain flop for this scan flop of the same Vt.
SCAN_TWIN = {"DFFHQNx1": "SDFHx1"}


def liberty_areas(files):
    areas = {}
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt") as stream:
            for cell, area in CELL_AREA.findall(stream.read()):
                areas.setdefault(cell, float(area))
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--platform", type=Path, required=True, help="the ASAP7 platform folder")
    parser.add_argument("--top", default="gmc")
    args = parser.parse_args()

    lib_dir = args.platform / "lib" / "NLDM"
    files = sorted(str(path) for path in lib_dir.glob("asap7sc7p5t_*_*LVT_SS_nldm_2*.lib*"))
    files += [str(lib_dir / "fakeram_256x128.lib"), str(lib_dir / "fakeram_256x64.lib")]
    areas = liberty_areas(files)

    text = args.netlist.read_text()
    masters = Counter(cell for cell, _ in INSTANCE.findall(text) if cell in areas)

    macros = {cell: count for cell, count in masters.items() if cell.startswith("fakeram")}
    cells = {cell: count for cell, count in masters.items() if cell not in macros}
    total = sum(cells.values())
    slvt = sum(count for cell, count in cells.items() if cell.endswith("_SL"))
    flops = Counter()
    cell_area = 0.0
    scan_area = 0.0
    for cell, count in cells.items():
        base, _, vt = cell.partition("_ASAP7_75t_")
        area = areas[cell]
        cell_area += count * area
        if base in SCAN_TWIN:
            area = areas[f"{SCAN_TWIN[base]}_ASAP7_75t_{vt}"]
        scan_area += count * area
        if base.startswith(("DFF", "SDF")):
            flops[base] += count
    macro_area = sum(count * areas[cell] for cell, count in macros.items())

    print(f"cells {total}")
    print(f"flops {sum(flops.values())} ({', '.join(f'{n} {c}' for c, n in sorted(flops.items()))})")
    print(f"slvt_cells {slvt} ({100.0 * slvt / max(total, 1):.1f}%)")
    print(f"cell_area_um2 {cell_area:.1f}")
    print(f"cell_area_with_scan_um2 {scan_area:.1f}")
    print(f"macros {sum(macros.values())} ({', '.join(f'{n} {c}' for c, n in sorted(macros.items()))})")
    print(f"macro_area_um2 {macro_area:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
