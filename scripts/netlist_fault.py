#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv")


def read_instances(text):
    """Cell instances as (statement index, cell, name, {pin: net})."""
    statements = text.split(";")
    instances = []
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        instances.append((index, match.group(1), match.group(2).strip(), pins))
    return statements, instances


def trace_chain(instances, chain):
    """The flops of one chain in shift order, from scan_in[chain] to scan_out[chain]."""
    scan_loads = {}
    buffer_loads = {}
    for instance in instances:
        _, cell, name, pins = instance
        if cell == "sg13g2_and2_1" and name.startswith("scan_out_gate_"):
            # the gate that holds scan_out at 0 outside test mode passes the chain's end in shift
            buffer_loads.setdefault(pins["A"], []).append((pins["X"], 0))
        elif "SCD" in pins:
            scan_loads.setdefault(pins["SCD"], []).append(instance)
        elif BUFFER.match(cell) and "A" in pins and "X" in pins:
            buffer_loads.setdefault(pins["A"], []).append((pins["X"], 0))
        elif INVERTER.match(cell) and "A" in pins and "Y" in pins:
            buffer_loads.setdefault(pins["A"], []).append((pins["Y"], 1))

    flops = []
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    while True:
        # the next scan input, through buffers and pairs of inverters that repair put on the way
        found = []
        nets = [(net, 0)]
        seen = set()
        while nets:
            current, parity = nets.pop()
            if (current, parity) in seen:
                continue
            seen.add((current, parity))
            if current == end and parity == 0:
                return flops
            if parity == 0:
                found.extend(scan_loads.get(current, []))
            nets.extend((load, parity ^ inverting) for load, inverting in buffer_loads.get(current, []))
        if len(found) != 1:
            sys.exit(f"chain {chain}: {len(found)} scan inputs follow net {net} after {len(flops)} flops")
        flops.append(found[0])
        if len(flops) > len(instances):
            sys.exit(f"chain {chain}: loop")
        net = found[0][3]["Q"]


def connect(statements, instance, pin, net):
    index, _, name, pins = instance
    old = pins[pin]
    statement, count = re.subn(r"\.%s\(\s*%s\s*\)" % (pin, re.escape(old)), lambda _: f".{pin}({net} )", statements[index])
    if count != 1:
        sys.exit(f"{name}: pin {pin} not found once")
    statements[index] = statement
    return old


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a routed netlist with one fault, for the self-tests of the netlist simulations.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", required=True, choices=["skip-scan", "open-scan", "tie-reset"])
    parser.add_argument("--chain", type=int, help="chain of a scan fault, which is placed at its middle flop")
    parser.add_argument("--flop", help="flop of a reset fault, by its name in the netlist")
    args = parser.parse_args()

    with open(args.netlist) as source:
        statements, instances = read_instances(source.read())

    if args.fault in ("skip-scan", "open-scan"):
        if args.chain is None:
            sys.exit("a scan fault needs --chain")
        flops = trace_chain(instances, args.chain)
        middle = len(flops) // 2
        target = flops[middle]
        if args.fault == "skip-scan":
            # the middle flop takes its predecessor's scan input, so the chain is one flop shorter
            old = connect(statements, target, "SCD", flops[middle - 1][3]["SCD"])
            print(f"chain {args.chain}: {len(flops)} flops traced, {target[2]} now bypasses {flops[middle - 1][2]} (SCD was {old})")
        else:
            old = connect(statements, target, "SCD", "")
            print(f"chain {args.chain}: {len(flops)} flops traced, scan input of {target[2]} left open (was {old})")
    else:
        if args.flop is None:
            sys.exit("a reset fault needs --flop")
        matches = [instance for instance in instances if instance[2].lstrip("\\") == args.flop and "RESET_B" in instance[3]]
        if len(matches) != 1:
            sys.exit(f"{args.flop}: {len(matches)} flops with a reset pin found")
        old = connect(statements, matches[0], "RESET_B", "1'b1")
        print(f"{args.flop}: reset tied inactive (was {old})")

    with open(args.out, "w") as output:
        output.write(";".join(statements))


if __name__ == "__main__":
    main()
