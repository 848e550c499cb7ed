#!/usr/bin/env python3
"""Planted faults in a copy of a final netlist, each of which the four-state reset check must catch."""

import argparse
import re
import sys

# A flop whose data input is tied to its own QN never takes its reset value, so it
# keeps the X it starts with. Both flops drive a control output through the port gate.
FLOPS = {
    "cfg_ack_no_reset": "u_regfile.ack_q",
    "hdr_ready_no_reset": "u_input.u_hdr_skid.ready_q",
}
FAULTS = sorted(FLOPS) + ["scan_out_open"]


def cell_instances(text):
    """Each cell instance as (start, end, name) over the netlist text."""
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        yield match


def tie_data_to_qn(text, flop):
    found = [match for match in cell_instances(text)
             if match.group(1).startswith("SDFH") and match.group(2).lstrip("\\").startswith(flop + "$")]
    if len(found) != 1:
        sys.exit(f"plant: {len(found)} scan flops named {flop} in the netlist, not one")
    match = found[0]
    pins = match.group(3)
    qn = re.search(r"\.QN\(([^()]+)\)", pins)
    data = re.search(r"\.D\(([^()]+)\)", pins)
    if not qn or not data:
        sys.exit(f"plant: {match.group(2)} has no QN or D connection")
    changed = pins[:data.start()] + f".D({qn.group(1)})" + pins[data.end():]
    print(f"plant: {match.group(2)} D {data.group(1)} -> {qn.group(1)} (its own QN)")
    return text[:match.start(3)] + changed + text[match.end(3):]


def open_scan_out(text):
    drivers = list(re.finditer(r"\.Y\(scan_out\[0\]\)", text))
    if len(drivers) != 1:
        sys.exit(f"plant: {len(drivers)} drivers of scan_out[0] in the netlist, not one")
    print("plant: the driver of scan_out[0] is disconnected from the port")
    return text[:drivers[0].start()] + ".Y()" + text[drivers[0].end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=FAULTS)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if args.fault == "scan_out_open":
        text = open_scan_out(text)
    else:
        text = tie_data_to_qn(text, FLOPS[args.fault])
    with open(args.output, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
