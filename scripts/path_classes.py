#!/usr/bin/env python3
"""Failing or near-failing setup endpoints by path class.

Reads the TSV that scripts/failing_endpoints.tcl writes and prints one row per
class: endpoints, worst slack, total negative slack and the worst start and end
point, and how many of its endpoints have a hold repair cell on their worst path
("held"). The classes follow the block's units; an endpoint that no rule takes is
counted under "other", and every row of the file must parse.

    path_classes.py FILE.tsv [--bar PS]
"""
import argparse
import csv
import re
import sys

# (class, start pattern, end pattern); the first rule whose patterns both match wins.
# Patterns are searched in the full pin names.
RULES = [
    ("map port paths", r"^map_(in|out)_", r""),
    ("map port paths", r"", r"^map_(in|out)_"),
    ("SRAM paths, accumulator", r"u_accum\.g_bank\[\d+\]\.u_sram\.u_macro/", r""),
    ("SRAM paths, accumulator", r"", r"u_accum\.g_bank\[\d+\]\.u_sram\.u_macro/"),
    ("SRAM paths, line buffers", r"u_map_in\.g_buffer\[\d+\]\.u_sram\.u_macro/", r""),
    ("SRAM paths, line buffers", r"", r"u_map_in\.g_buffer\[\d+\]\.u_sram\.u_macro/"),
    ("log2 segment multiply", r"u_log2_", r"u_log2_"),
    ("log2 input (luma to log2)", r"u_luma_", r"u_log2_"),
    ("exp2 segment multiply", r"u_exp2\.", r"u_exp2\."),
    ("exp2 input (dequantizer, luma to exp2)", r"", r"u_exp2\.stage[1-4]_q"),
    ("map-out FIFO remaining count", r"", r"u_fifo\.remaining_q"),
    ("map-out FIFO, other", r"", r"u_fifo\."),
    ("upsampler", r"", r"u_upsample\."),
    ("quantizer", r"", r"u_quant\."),
    ("luma", r"", r"u_luma_"),
    ("compare", r"", r"u_compare\."),
    ("input control", r"", r"u_input\."),
    ("register port", r"^cfg_", r""),
    ("accumulator", r"", r"u_accum\."),
    ("minimum and maximum", r"", r"u_minmax\."),
    ("dequantizer", r"", r"u_dequant\."),
    ("divider", r"", r"u_divider\."),
    ("gain", r"", r"u_gain\."),
]


def classify(start, end):
    for name, start_pattern, end_pattern in RULES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv")
    parser.add_argument("--bar", type=float, default=0.0, help="count endpoints with slack below this (ps)")
    args = parser.parse_args()
    rows = {}
    with open(args.tsv) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        expected = ["slack_ps", "start", "end", "start_clock", "end_clock", "levels", "hold_cells"]
        if reader.fieldnames != expected:
            sys.exit(f"path_classes: FAIL: header {reader.fieldnames} is not {expected}")
        for line, row in enumerate(reader, start=2):
            try:
                slack = float(row["slack_ps"])
                hold_cells = int(row["hold_cells"])
            except (TypeError, ValueError):
                sys.exit(f"path_classes: FAIL: line {line} does not parse: {row}")
            if slack >= args.bar:
                continue
            name = classify(row["start"], row["end"])
            entry = rows.setdefault(name, {"count": 0, "worst": None, "tns": 0.0, "held": 0})
            entry["count"] += 1
            entry["held"] += hold_cells > 0
            entry["tns"] += min(slack, 0.0)
            if entry["worst"] is None or slack < entry["worst"][0]:
                entry["worst"] = (slack, row["start"], row["end"])
    total = sum(entry["count"] for entry in rows.values())
    print(f"path_classes: {total} endpoints below {args.bar:g} ps")
    print(f"{'class':42} {'ends':>5} {'worst ps':>9} {'TNS ps':>9} {'held':>5}  worst path")
    for name, entry in sorted(rows.items(), key=lambda item: item[1]["worst"][0]):
        slack, start, end = entry["worst"]
        print(f"{name:42} {entry['count']:5d} {slack:9.1f} {entry['tns']:9.1f} {entry['held']:5d}  {start} -> {end}")


if __name__ == "__main__":
    main()
