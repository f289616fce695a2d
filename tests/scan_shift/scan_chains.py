#!/usr/bin/env python3
"""Scan chains of a stitched netlist"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORTS = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.instances = {}
        self.spans = {}
        self.inputs = set()
        self.assigns = {}
        self.drivers = collections.defaultdict(list)

        # ports of the top module
        for direction, msb, lsb, names in PORTS.findall(self.text):
            if direction != "input":
                continue
            for name in (n.strip() for n in names.split(",")):
                if msb:
                    low, high = sorted((int(msb), int(lsb)))
                    self.inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                else:
                    self.inputs.add(name)

        # instances and the nets that their outputs drive
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            pins = dict(CONNECTION.findall(body))
            self.instances[name] = (cell, pins)
            self.spans[name] = match.span(3)
            for pin in driven_pins(cell):
                if pins.get(pin):
                    self.drivers[pins[pin]].append(name)

        for target, source in ASSIGN.findall(self.text):
            self.assigns[target] = source

    def is_flop(self, name):
        return self.instances[name][0].startswith("SDF")


# The walk passes only flops, buffers and inverters, so only their outputs are needed.
def driven_pins(cell):
    if cell.startswith("SDF"):
        return ("QN",)
    if cell.startswith(BUFFERS + INVERTERS):
        return ("Y",)
    return ()


# walk back from scan_out through buffers and inverters, and from each flop to its SI
def trace(netlist, chain):
    net = f"scan_out[{chain}]"
    flops, buffers, inverters = [], 0, 0
    seen = set()
    while True:
        if net in netlist.inputs:
            return flops[::-1], buffers, inverters, f"from {net}"
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            what = "no flop, buffer or inverter" if not drivers else f"{len(drivers)} cells"
            return flops[::-1], buffers, inverters, f"stops at {net}, driven by {what}"
        name = drivers[0]
        if name in seen:
            return flops[::-1], buffers, inverters, f"loops at {name}"
        seen.add(name)
        cell, pins = netlist.instances[name]
        if netlist.is_flop(name):
            flops.append(name)
            net = pins.get("SI", "")
        else:
            if cell.startswith(INVERTERS):
                inverters += 1
            else:
                buffers += 1
            net = pins.get("A", "")


def find_chains(netlist, count):
    chains = []
    for chain in range(count):
        flops, buffers, inverters, end = trace(netlist, chain)
        chains.append(flops)
        polarity = "inverts" if len(flops) % 2 else "keeps its polarity"
        print(f"scan: chain {chain}: {len(flops)} flops, {buffers} buffers, {inverters} inverters, {end}; "
              f"the chain {polarity}")
        if inverters % 2:
            print(f"scan: chain {chain} has an odd number of inverters between its flops")
    return chains


def trace_command(arguments):
    netlist = Netlist(arguments.netlist)
    chains = find_chains(netlist, arguments.chains)

    # every scan flop must lie on exactly one chain
    flops = {name for name in netlist.instances if netlist.is_flop(name)}
    placed = collections.Counter(name for chain in chains for name in chain)
    missing = len(flops - placed.keys())
    shared = sum(1 for uses in placed.values() if uses > 1)
    lengths = [len(chain) for chain in chains]
    print(f"scan: {sum(lengths)} of {len(flops)} scan flops on {len(chains)} chains of "
          f"{min(lengths)} to {max(lengths)}")

    with open(arguments.out, "w") as out:
        for chain, length in enumerate(lengths):
            out.write(f"{chain} {length}\n")

    if missing or shared:
        print(f"scan: {missing} scan flops lie on no chain and {shared} on more than one, "
              f"so the chain lengths are not those of the netlist", file=sys.stderr)
        return 1
    return 0


# swap the SI nets of the middle flops of two chains
def swap_command(arguments):
    netlist = Netlist(arguments.netlist)
    chains = find_chains(netlist, max(arguments.swap) + 1)
    first, second = (chains[chain][len(chains[chain]) // 2] for chain in arguments.swap)
    nets = {name: netlist.instances[name][1]["SI"] for name in (first, second)}

    text = netlist.text
    for name, net in sorted(((first, nets[second]), (second, nets[first])),
                            key=lambda item: netlist.spans[item[0]][0], reverse=True):
        start, end = netlist.spans[name]
        body, replaced = re.subn(r"\.SI\(\s*[^()]*?\s*\)", f".SI({net})", text[start:end])
        if replaced != 1:
            print(f"scan: {name} has {replaced} SI connections", file=sys.stderr)
            return 1
        text = text[:start] + body + text[end:]
    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"scan: SI of {first} (chain {arguments.swap[0]}) swapped with SI of {second} "
          f"(chain {arguments.swap[1]})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    trace_parser = commands.add_parser("trace", help="write the length of every chain")
    trace_parser.add_argument("netlist")
    trace_parser.add_argument("out")
    trace_parser.add_argument("--chains", type=int, default=16)
    trace_parser.set_defaults(run=trace_command)

    swap_parser = commands.add_parser("swap", help="break two chains in a copy of the netlist")
    swap_parser.add_argument("netlist")
    swap_parser.add_argument("out")
    swap_parser.add_argument("--swap", type=int, nargs=2, default=[3, 11])
    swap_parser.set_defaults(run=swap_command)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
