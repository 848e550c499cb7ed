#!/usr/bin/env python3
"""Traces the scan chains of a flat stitched netlist from scan_in[k] to scan_out[k]."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
UNSUPPORTED_SCAN = re.compile(r"^SDFL")
LOCKUP = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")


def fail(message):
    print(f"trace_chains: FAIL: {message}")
    sys.exit(1)


def cell_outputs(model_paths):
    outputs = {}
    declaration = re.compile(r"\boutput\b(.*?)(?=\binput\b|\boutput\b|\binout\b|;)", re.S)
    for path in model_paths:
        with open(path) as stream:
            text = re.sub(r"//[^\n]*", " ", stream.read())
        for name, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", text, flags=re.S | re.M):
            pins = set()
            for names in declaration.findall(body):
                names = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]|\)", " ", names)
                pins.update(pin.strip() for pin in names.split(",") if pin.strip())
            outputs[name] = pins
    if not outputs:
        fail(f"no cell models in {', '.join(model_paths)}")
    return outputs


def read_netlist(path, top):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)
    if len(modules) != 1:
        fail(f"{path} is not a flat netlist with one module")
    if top and modules[0] != top:
        fail(f"{path} holds module {modules[0]}, not {top}")
    body = text.split("endmodule")[0]
    body = body[body.index(";") + 1:]

    # Instances and simple assignments; anything else can't be read safely
    instances = {}
    aliases = []
    declaration = re.compile(r"^(input|output|inout|wire|reg|supply0|supply1|tri)\b")
    instance = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or declaration.match(statement):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", statement)
            if not match:
                fail(f"unparsed assignment: {statement[:80]}")
            aliases.append((match.group(1).strip(), match.group(2).strip()))
            continue
        match = instance.match(statement)
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        pins = {pin: net.strip() for pin, net in connection.findall(match.group(3))}
        instances[match.group(2)] = (match.group(1), pins)
    return instances, aliases


def main():
    parser = argparse.ArgumentParser(description="trace scan chains")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--top", help="name the netlist's module must have")
    parser.add_argument("--include", help="write the chain table as SystemVerilog parameters here")
    args = parser.parse_args()

    outputs = cell_outputs(args.models)
    instances, aliases = read_netlist(args.netlist, args.top)

    # Nets joined by assignments count as one
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)

    loads = {}
    for name, (master, pins) in instances.items():
        if master not in outputs:
            fail(f"no model for {master} ({name})")
        for pin, net in pins.items():
            if pin not in outputs[master] and net:
                loads.setdefault(root(net), []).append((name, pin))
    port_of = {}
    for chain in range(args.chains):
        port_of.setdefault(root(f"scan_out[{chain}]"), []).append(chain)

    # Walk one chain: from a net, through scan-path buffers and inverters, to
    # the next flop's SI, a lockup latch or the scan output port
    def next_element(net, chain):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if chain in port_of.get(net, []):
                found.append(("out", None, inverted))
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                if UNSUPPORTED_SCAN.match(master) and pin == "SI":
                    fail(f"{name} is a falling-edge scan flop ({master})")
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif LOCKUP.match(master) and pin == "D":
                    found.append(("lockup", name, inverted))
                elif BUFFER.match(master) or INVERTER.match(master):
                    step = 1 if INVERTER.match(master) else 0
                    for out_pin in outputs[master]:
                        if out_pin in pins:
                            pending.append((root(pins[out_pin]), inverted ^ step))
        if len(found) != 1:
            what = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            fail(f"chain {chain}: {net} leads to {what}")
        return found[0]

    rows = []
    used = set()
    for chain in range(args.chains):
        net = root(f"scan_in[{chain}]")
        flops = 0
        lockups = 0
        parity = 0
        while True:
            kind, name, inverted = next_element(net, chain)
            parity ^= inverted
            if kind == "out":
                break
            if name in used:
                fail(f"chain {chain}: {name} is reached twice")
            used.add(name)
            master, pins = instances[name]
            if kind == "flop":
                flops += 1
                parity ^= 1 if "QN" in pins else 0
                out_pin = "QN" if "QN" in pins else "Q"
            else:
                lockups += 1
                out_pin = "Q"
            if out_pin not in pins:
                fail(f"chain {chain}: {name} has no {out_pin} connection")
            net = root(pins[out_pin])
        if flops == 0:
            fail(f"chain {chain} holds no scan flop")
        rows.append((chain, flops, lockups, parity))

    print(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'inverted':>8}")
    for chain, flops, lockups, parity in rows:
        print(f"{chain:5d} {flops:6d} {lockups:7d} {parity:8d}")
    lengths = [row[1] for row in rows]
    print(f"trace_chains: {sum(lengths)} flops in {len(rows)} chains, {min(lengths)} to {max(lengths)} a chain")

    # Full scan: every flop and latch of the netlist lies on a chain, whatever
    # its type. Clock gates and macros are not counted.
    sequential = sorted(name for name, (master, _) in instances.items() if SEQUENTIAL.match(master))
    missing = [name for name in sequential if name not in used]
    if missing:
        for name in missing[:20]:
            print(f"trace_chains: off every chain: {name} ({instances[name][0]})")
        fail(f"{len(missing)} of {len(sequential)} flops and latches are on no chain, such as {missing[0]}")
    print(f"trace_chains: all {len(sequential)} flops and latches are on a chain")

    # Chains within one flop of each other
    if max(lengths) - min(lengths) > 1:
        fail(f"the chains differ by {max(lengths) - min(lengths)} flops, more than one")

    if args.include:
        with open(args.include, "w") as stream:
            stream.write(f"localparam int CHAINS = {len(rows)};\n")
            stream.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(row[1]) for row in rows) + "};\n")
            stream.write("localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(row[3]) for row in rows) + "};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
