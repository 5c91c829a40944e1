#!/usr/bin/env python3
"""Scan chains of a flat netlist."""

import argparse
import re
import sys

CHAINS = 8
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


def read_netlist(path):
    text = open(path).read()
    instances = {}
    loads = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for port, net in ASSIGN.findall(text):
        aliases.setdefault(net, []).append(port)
    return instances, loads, aliases


def trace(index, instances, loads, aliases):
    """Walk from scan_in[index] to scan_out[index]; return flops, inverters and an error."""
    net = f"scan_in[{index}]"
    flops = []
    inverters = 0
    seen = set()
    while True:
        # Follow buffers and inverters to the next SI pin or the output gate
        frontier = [(net, 0)]
        targets = []
        while frontier:
            current, inverted = frontier.pop()
            for name, pin in loads.get(current, []):
                master, pins = instances[name]
                if pin == "SI":
                    targets.append((name, inverted))
                elif name == f"scan_out_gate_{index}" and pin == "A":
                    targets.append((name, inverted))
                elif pin == "A" and BUFFER.match(master):
                    frontier.append((pins["Y"], inverted))
                elif pin == "A" and INVERTER.match(master):
                    frontier.append((pins["Y"], inverted + 1))
        if len(targets) != 1:
            names = ", ".join(name for name, _ in targets) or "nothing"
            return flops, inverters, f"net {net} after {len(flops)} flops reaches {names}"
        name, inverted = targets[0]
        inverters += inverted
        if name in seen:
            return flops, inverters, f"loop at {name} after {len(flops)} flops"
        seen.add(name)
        master, pins = instances[name]
        if name.startswith("scan_out_gate_"):
            break
        flops.append(name)
        net = pins["QN"]

    # Check that the gate reaches its port through buffers
    net = pins["Y"]
    for _ in range(16):
        if f"scan_out[{index}]" in aliases.get(net, []) + [net]:
            return flops, inverters, ""
        following = [instances[name][1]["Y"] for name, pin in loads.get(net, [])
                     if pin == "A" and BUFFER.match(instances[name][0])]
        if len(following) != 1:
            break
        net = following[0]
    return flops, inverters, f"scan_out_gate_{index} does not reach scan_out[{index}]"


def expect(arguments):
    instances, loads, aliases = read_netlist(arguments.netlist)
    print(f"scan_chains: {len(instances)} instances in {arguments.netlist}")
    errors = 0
    with open(arguments.chains, "w") as handle:
        for index in range(CHAINS):
            flops, inverters, error = trace(index, instances, loads, aliases)
            # SDFH has only QN, so every flop inverts
            invert = (len(flops) + inverters) % 2
            if error:
                errors += 1
                print(f"scan_chains: chain {index} broken: {error}")
                continue
            print(f"scan_chains: chain {index} {len(flops):5d} flops, {inverters} inverters, "
                  f"{'inverting' if invert else 'non-inverting'}")
            handle.write(f"chain {index} length {len(flops)} invert {invert} flops {' '.join(flops)}\n")
    return 1 if errors else 0


def swap(arguments):
    chains = {}
    for line in open(arguments.chains):
        fields = line.split()
        chains[int(fields[1])] = fields[7:]
    pairs = []
    for line in open(arguments.case):
        line = line.split("#")[0].strip()
        if line:
            chain, position = (int(field) for field in line.split())
            pairs.append(chains[chain][position])
    if len(pairs) != 2:
        print("scan_chains: a swap case names exactly two flops")
        return 1
    text = open(arguments.netlist).read()
    nets = []
    spans = []
    for name in pairs:
        start = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
        end = text.index(");", start.end())
        pin = re.compile(r"\.SI\((.*?)\)").search(text, start.end(), end)
        nets.append(pin.group(1))
        spans.append(pin.span(1))
    print(f"scan_chains: swapping SI of {pairs[0]} ({nets[0]}) and {pairs[1]} ({nets[1]})")
    for (begin, finish), net in sorted(zip(spans, reversed(nets)), reverse=True):
        text = text[:begin] + net + text[finish:]
    open(arguments.output, "w").write(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("expect", help="trace every chain and write its length and polarity")
    command.add_argument("netlist")
    command.add_argument("chains")
    command = commands.add_parser("swap", help="swap the scan inputs of two flops in a copy")
    command.add_argument("netlist")
    command.add_argument("chains")
    command.add_argument("case")
    command.add_argument("output")
    arguments = parser.parse_args()
    return expect(arguments) if arguments.command == "expect" else swap(arguments)


if __name__ == "__main__":
    sys.exit(main())
