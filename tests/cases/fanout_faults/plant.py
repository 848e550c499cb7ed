#!/usr/bin/env python3
"""Copy of a final netlist in which one constant register drives too many loads
behind a buffer: a BUFx2 on the register's QN net, and LOADS NAND gates behind it.
The fanout check must fail on it, because it counts loads through buffers."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", default=r"u_encode.recip_q[0]$_DFFE_PP_")
    parser.add_argument("--loads", type=int, default=30)
    args = parser.parse_args()

    text = open(args.netlist).read()
    cell = re.search(r"\\" + re.escape(args.register) + r"\s+\((.*?)\);", text, re.S)
    if not cell:
        sys.exit(f"plant: FAIL: no register {args.register} in {args.netlist}")
    qn = re.search(r"\.QN\(([^)]*?)\s*\)", cell.group(1))
    if not qn:
        sys.exit(f"plant: FAIL: {args.register} has no QN net")
    net = qn.group(1).strip()

    lines = [f" BUFx2_ASAP7_75t_L planted_buffer (.A({net} ), .Y(planted_net));"]
    lines += [f" NAND2x1_ASAP7_75t_L planted_load_{index} (.A(planted_net), .B(planted_net), .Y(planted_out_{index}));"
              for index in range(args.loads)]
    wires = ["planted_net"] + [f"planted_out_{index}" for index in range(args.loads)]
    declarations = "".join(f" wire {wire};\n" for wire in wires)
    end = text.rindex("endmodule")
    text = text[:end] + declarations + "\n".join(lines) + "\n" + text[end:]
    open(args.output, "w").write(text)
    print(f"plant: {args.register} ({net}) drives a buffer with {args.loads} NAND gates behind it")


if __name__ == "__main__":
    main()
