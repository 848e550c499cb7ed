#!/usr/bin/env python3
"""Writes a copy of a stitched netlist with one scan flop taken off its chain."""

import argparse
import re
import sys

CONNECTION = r"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


def pin_net(statement, pin):
    match = re.search(CONNECTION.format(pin=pin), statement)
    return match.group(1).strip() if match else None


def set_pin(statement, pin, net):
    text = f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
    return re.sub(CONNECTION.format(pin=pin), lambda _: text, statement, count=1)


def main():
    parser = argparse.ArgumentParser(description="take one flop off its scan chain")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", help="instance to take off (default: the first flop with a flop after it)")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        statements = stream.read().split(";")

    # Scan flops with their statement index, scan input and output
    flops = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if match and match.group(1).startswith("SDFH"):
            flops[match.group(2)] = (index, pin_net(statement, "SI"), pin_net(statement, "QN"))
    if not flops:
        print(f"leave_one_off: FAIL: no scan flop in {args.netlist}")
        return 1
    next_of = {}
    for name, (index, scan_in, qn) in flops.items():
        if scan_in:
            next_of.setdefault(scan_in, []).append(name)

    # The flop and the one after it on the chain
    candidates = [args.flop] if args.flop else list(flops)
    for name in candidates:
        if name not in flops:
            print(f"leave_one_off: FAIL: {name} is not a scan flop")
            return 1
        index, scan_in, qn = flops[name]
        after = next_of.get(qn, [])
        if scan_in and len(after) == 1:
            break
    else:
        print("leave_one_off: FAIL: no flop drives exactly one other flop's scan input")
        return 1
    successor = after[0]

    # The successor takes the flop's scan input, and the flop shifts its own output
    statements[flops[successor][0]] = set_pin(statements[flops[successor][0]], "SI", scan_in)
    statements[index] = set_pin(statements[index], "SI", qn)
    with open(args.output, "w") as stream:
        stream.write(";".join(statements))
    print(f"leave_one_off: {name} is off its chain; {successor} now takes its scan input {scan_in}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
