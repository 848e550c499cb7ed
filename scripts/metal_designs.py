#!/usr/bin/env python3
"""Design descriptions and planted faults of the metal-only ECO levels, made from their base builds'.

    metal_designs.py            writes designs/gmc_metal.json, gmc_fast_metal.json, gmc3_metal.json
                                and signoff/gmc_metal_faults.toml
    metal_designs.py --check    exits 1 if a committed file differs from what it would write

A metal level reads the patched copy of the sources (build/eco/src, made by
make eco-source) in place of rtl/ and tb/gmc_tb.sv. Everything else is its base's.
The base builds' faults patch rtl/, so at a metal level each one makes the patched
copy again before its run, and the faults judged by the directed runs name the
metal level. A fault that no longer applies beside the ECO's patch is written against
the patched copy in tests/faults/metal/ under the same name, and used from there.
"""
import json
import os
import sys

BASES = {"gmc": "design.json", "gmc_fast": "designs/gmc_fast.json", "gmc3": "designs/gmc3.json"}
COPY = "build/eco/src/"


def patched(path):
    if path.startswith("rtl/") or path == "rtl" or path == "tb/gmc_tb.sv":
        return COPY + path
    return path


def describe(base_path):
    with open(base_path) as stream:
        design = json.load(stream)
    design["files"] = [patched(path) for path in design["files"]]
    design["inc"] = [patched(path) for path in design.get("inc", [])]
    design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
    return json.dumps(design, indent=2) + "\n"


# Faults of the base builds that no run can catch at a metal level, with the reason.
DROPPED = {
    "encode_keeps_ring": "only the last part of map_held_reg_reset caught it, an encode START accepted after a "
                         "register-side reset in mid-encode, which the fix refuses",
    "count_held_lost": "as encode_keeps_ring: an encode command is now taken only with the FIFO empty",
    "count_taken_kept": "as encode_keeps_ring: an encode command is now taken only with the FIFO empty",
}


def faults():
    with open("signoff/gmc_faults.toml") as stream:
        lines = stream.read().splitlines()
    out = ["# terrapin-gmc: the planted faults of signoff/gmc_faults.toml at the metal levels.",
           "# Written by scripts/metal_designs.py from that file; do not edit.",
           "# Each fault patches rtl/, so the patched copy under build/eco/src is made again first."]
    entry = []

    def flush():
        if not entry:
            return
        command = next((line for line in entry if line.startswith("command = ")), None)
        body = [line for line in entry if not line.startswith("#")]
        name = next((line.split('"')[1] for line in body if line.startswith("name = ")), None)
        if name in DROPPED:
            out.append("")
            out.append(f"# {name} is left out: {DROPPED[name]}.")
            entry.clear()
            return
        patch = next(line.split('"')[1] for line in body if line.startswith("patch = "))
        rewritten = os.path.join("tests/faults/metal", os.path.basename(patch))
        if os.path.exists(rewritten):
            # The fault no longer applies beside the ECO's patch, so it is written
            # against the patched copy, which the run then reads as it stands.
            body = [f'patch = "{rewritten}"' if line.startswith("patch = ") else line for line in body]
        elif not command:
            body.append('build = "make eco-source"')
        if command:
            body = [line.replace('command = "make check-directed-runs GRADE=gmc ',
                                 'command = "make eco-source && make check-directed-runs GRADE=gmc_metal '
                                 if not os.path.exists(rewritten) else
                                 'command = "make check-directed-runs GRADE=gmc_metal ')
                    for line in body]
        out.append("")
        out.extend(body)
        entry.clear()

    for line in lines:
        if line.strip() == "[[fault]]":
            flush()
            entry.append(line)
        elif entry and line.strip() and not line.startswith("#"):
            entry.append(line)
    flush()
    return "\n".join(out) + "\n"


def main():
    check = sys.argv[1:] == ["--check"]
    differs = []
    outputs = [(f"designs/{grade}_metal.json", describe(base_path)) for grade, base_path in BASES.items()]
    outputs.append(("signoff/gmc_metal_faults.toml", faults()))
    for path, text in outputs:
        if check:
            try:
                with open(path) as stream:
                    if stream.read() != text:
                        differs.append(path)
            except OSError:
                differs.append(path)
        else:
            with open(path, "w") as stream:
                stream.write(text)
    if differs:
        print("metal_designs: out of date: " + " ".join(differs))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
