#!/usr/bin/env python3
"""Share of SLVT cells in a flat netlist or DEF."""

import argparse
import re
import sys

LIMIT_PCT = 28.0
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def fail(message):
    print(f"vt_mix: FAIL: {message}")
    sys.exit(1)


def masters_from_def(path):
    masters = []
    expected = None
    inside = False
    finished = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("END DESIGN"):
                finished = True
            if expected is not None and not inside:
                continue
            if not inside:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", text)
                if match:
                    expected = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                inside = False
                continue
            statement += " " + text
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                fail(f"unparsed component in {path}: {' '.join(words)[:80]}")
            masters.append(words[2])
    if expected is None:
        fail(f"no COMPONENTS section in {path}")
    if inside or not finished:
        fail(f"{path} ends early")
    if len(masters) != expected:
        fail(f"{path} declares {expected} components but lists {len(masters)}")
    return masters


def masters_from_verilog(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text, flags=re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules; a flat netlist has one")

    # Statements are split on ';' and every one that is not a declaration must be an instance
    body = text.split("endmodule")[0]
    body = body[body.index(";") + 1:]
    declarations = ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri")
    instance = re.compile(r"^([A-Za-z_][\w$]*)\s+(#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*(\s*\[\d+\])?)\s*\(", re.S)
    masters = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in declarations:
            continue
        match = instance.match(statement)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        if args.design.endswith(".def"):
            masters = masters_from_def(args.design)
        else:
            masters = masters_from_verilog(args.design)
    except OSError as error:
        fail(str(error))

    # Count by flavour
    # Tap, filler and decap cells are left out: they carry no logic, and counting
    # them would only dilute the SLVT share.
    counts = {name: 0 for name in VT_NAMES.values()}
    left_out = {"physical": 0, "macro": 0}
    unknown = set()
    for master in masters:
        if MACRO.match(master):
            left_out["macro"] += 1
            continue
        if PHYSICAL_ONLY.match(master):
            left_out["physical"] += 1
            continue
        match = VT_SUFFIX.search(master)
        if not match:
            unknown.add(master)
            continue
        counts[VT_NAMES[match.group(1)]] += 1
    if unknown:
        fail(f"masters of no known flavour: {', '.join(sorted(unknown)[:10])}")
    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cells in {args.design}")

    print(f"vt_mix: {args.design}")
    print(f"{'flavour':8} {'cells':>8} {'share %':>8}")
    for name, count in counts.items():
        print(f"{name:8} {count:8d} {100.0 * count / total:8.2f}")
    print(f"{'total':8} {total:8d}")
    print(f"vt_mix: left out {left_out['physical']} tap, filler and decap cells and {left_out['macro']} macros")

    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"vt_mix: slvt_pct {share:.2f} (limit {args.limit:g}) {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
