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
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
SCAN_IN = re.compile(r"scan_in\[(\d+)\]")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
LATCHES = ("DLL",)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


class Netlist:
    def __init__(self, path, partitions=None):
        self.text = open(path).read()
        self.module = MODULE.search(self.text).group(1)
        self.partitions = partitions or {}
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
            if cell in self.partitions:
                width = len(self.partitions[cell].chains)
                for bit, net in enumerate(bus_bits(name, pins, "scan_out", width)):
                    self.drivers[net].append((name, bit))
                continue
            for pin in driven_pins(cell):
                if pins.get(pin):
                    self.drivers[pins[pin]].append((name, None))

        for target, source in ASSIGN.findall(self.text):
            self.assigns[target] = source

    def is_flop(self, name):
        return self.instances[name][0].startswith("SDF")

    def cells(self, prefixes):
        return {name for name, (cell, _) in self.instances.items() if cell.startswith(prefixes)}


# The walk passes only flops, latches, buffers and inverters, so only their outputs are needed.
def driven_pins(cell):
    if cell.startswith("SDF"):
        return ("QN",)
    if cell.startswith(LATCHES):
        return ("Q",)
    if cell.startswith(BUFFERS + INVERTERS):
        return ("Y",)
    return ()


# nets on the bits of a bus pin, least significant first
def bus_bits(instance, pins, pin, width):
    connection = pins.get(pin, "").strip()
    if connection.startswith("{") and connection.endswith("}"):
        bits = [bit.strip() for bit in connection[1:-1].split(",")][::-1]
    elif re.fullmatch(r"\\?[\w$.]+", connection):
        bits = [f"{connection}[{bit}]" for bit in range(width)]
    else:
        bits = []
    if len(bits) != width or any(":" in bit or not bit for bit in bits):
        raise ValueError(f"cannot read the {width} bits of {instance}.{pin} from '{connection}'")
    return bits


class Chain:
    def __init__(self, index):
        self.index = index
        self.stages = []
        self.length = 0
        self.buffers = 0
        self.inverters = 0
        self.source = None
        self.end = ""

    def flops(self):
        return [name for kind, name, _ in self.stages if kind == "flop"]

    def segments(self):
        return [(name, bit) for kind, name, bit in self.stages if kind == "partition"]

    def latches(self):
        return [name for kind, name, _ in self.stages if kind == "latch"]

    def inverts(self):
        return (self.length + self.inverters) % 2 == 1


# walk back from scan_out through cells and partition chains
def trace(netlist, index):
    chain = Chain(index)
    net = f"scan_out[{index}]"
    seen = set()
    while True:
        if net in netlist.inputs:
            chain.end = f"from {net}"
            source = SCAN_IN.fullmatch(net)
            chain.source = int(source.group(1)) if source else None
            break
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            what = "no flop, latch, buffer or inverter" if not drivers else f"{len(drivers)} cells"
            chain.end = f"stops at {net}, driven by {what}"
            break
        name, bit = drivers[0]
        if (name, bit) in seen:
            chain.end = f"loops at {name}"
            break
        seen.add((name, bit))
        cell, pins = netlist.instances[name]
        if cell in netlist.partitions:
            inner = netlist.partitions[cell].chains[bit]
            if inner.source is None:
                chain.end = f"stops in {name} at its chain {bit}, which {inner.end}"
                break
            chain.stages.append(("partition", name, bit))
            chain.length += inner.length
            chain.buffers += inner.buffers
            chain.inverters += inner.inverters
            net = bus_bits(name, pins, "scan_in", len(netlist.partitions[cell].chains))[inner.source]
        elif netlist.is_flop(name):
            chain.stages.append(("flop", name, None))
            chain.length += 1
            net = pins.get("SI", "")
        elif cell.startswith(LATCHES):
            chain.stages.append(("latch", name, None))
            net = pins.get("D", "")
        else:
            if cell.startswith(INVERTERS):
                chain.inverters += 1
            else:
                chain.buffers += 1
            net = pins.get("A", "")
    chain.stages.reverse()
    return chain


def describe(chain):
    parts = [f"{chain.length} flops"]
    if chain.segments():
        parts.append(f"{len(chain.flops())} of them in the top")
        parts.append("through " + " ".join(name for name, _ in chain.segments()))
        latches = len(chain.latches())
        parts.append(f"{latches} lockup latch{'' if latches == 1 else 'es'}")
    parts += [f"{chain.buffers} buffers", f"{chain.inverters} inverters", chain.end]
    polarity = "inverts" if chain.inverts() else "keeps its polarity"
    return f"scan: chain {chain.index}: {', '.join(parts)}; the chain {polarity}"


def find_chains(netlist, count, quiet=False):
    chains = []
    for index in range(count):
        chain = trace(netlist, index)
        chains.append(chain)
        if not quiet:
            print(describe(chain))
    return chains


# cells of one kind that lie on no chain or on more than one
def misplaced(expected, placed):
    uses = collections.Counter(placed)
    return len(set(expected) - uses.keys()), sum(1 for count in uses.values() if count > 1)


class Partition:
    def __init__(self, path, count):
        self.netlist = Netlist(path)
        self.chains = find_chains(self.netlist, count, quiet=True)
        self.flops = len(self.netlist.cells(("SDF",)))
        missing, shared = misplaced(self.netlist.cells(("SDF",)),
                                    [name for chain in self.chains for name in chain.flops()])
        lengths = [chain.length for chain in self.chains]
        print(f"scan: partition {self.netlist.module}: {sum(lengths)} of {self.flops} scan flops "
              f"on {count} chains of {min(lengths)} to {max(lengths)}")
        self.complete = not (missing or shared or any(chain.source is None for chain in self.chains))


# a lockup latch must follow the partition chain directly, on the clock of that chain
def lockup_problems(netlist, chains, lockups):
    if len(lockups) % 2:
        raise ValueError(f"lockups come in pairs of a partition chain and a clock, not '{' '.join(lockups)}'")
    problems = []
    for segment, clock in zip(lockups[::2], lockups[1::2]):
        instance, bit = segment.split("/")
        if not any((instance, int(bit)) in chain.segments() for chain in chains):
            problems.append(f"{segment} lies on no chain, so its lockup latch is not checked")
        for chain in chains:
            stages = chain.stages
            for position, (kind, name, index) in enumerate(stages):
                if (kind, name, index) != ("partition", instance, int(bit)):
                    continue
                following = stages[position + 1] if position + 1 < len(stages) else ("port", "scan_out", None)
                if following[0] != "latch":
                    problems.append(f"chain {chain.index}: {segment} is followed by {following[1]}, "
                                    f"not by a lockup latch")
                elif clock_port(netlist, following[1]) != clock:
                    problems.append(f"chain {chain.index}: the lockup latch {following[1]} is not "
                                    f"clocked by {clock}")
    return problems


# the port behind a latch clock, through buffers and an even number of inverters
def clock_port(netlist, latch):
    net = netlist.instances[latch][1].get("CLK", "")
    inverters = 0
    while net not in netlist.inputs:
        net = netlist.assigns.get(net, net)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1 or not netlist.instances[drivers[0][0]][0].startswith(BUFFERS + INVERTERS):
            return None
        cell, pins = netlist.instances[drivers[0][0]]
        inverters += cell.startswith(INVERTERS)
        net = pins.get("A", "")
    return net if inverters % 2 == 0 else None


def trace_command(arguments):
    partitions = {}
    for path in arguments.partition:
        partition = Partition(path, arguments.chains)
        partitions[partition.netlist.module] = partition
    netlist = Netlist(arguments.netlist, partitions)
    chains = find_chains(netlist, arguments.chains)

    # every scan flop must lie on exactly one chain
    flops = netlist.cells(("SDF",))
    missing, shared = misplaced(flops, [name for chain in chains for name in chain.flops()])
    instances = [name for name, (cell, _) in netlist.instances.items() if cell in partitions]
    total = len(flops) + sum(partitions[netlist.instances[name][0]].flops for name in instances)
    lengths = [chain.length for chain in chains]
    print(f"scan: {sum(lengths)} of {total} scan flops on {len(chains)} chains of "
          f"{min(lengths)} to {max(lengths)}")
    problems = []
    if missing or shared:
        problems.append(f"{missing} scan flops lie on no chain and {shared} on more than one, "
                        f"so the chain lengths are not those of the netlist")

    # every partition chain and lockup latch must lie on exactly one top chain
    if partitions:
        segments = [(name, bit) for name in instances for bit in range(arguments.chains)]
        missing, shared = misplaced(segments, [segment for chain in chains for segment in chain.segments()])
        if missing or shared:
            problems.append(f"{missing} partition chains lie on no top chain and {shared} on more than one, "
                            f"so the chain lengths are not those of the netlist")
        latches = netlist.cells(LATCHES)
        placed = [name for chain in chains for name in chain.latches()]
        print(f"scan: {len(segments) - missing} of {len(segments)} partition chains of "
              f"{' '.join(instances)} and {len(set(placed))} of {len(latches)} lockup latches on the chains")
        missing, shared = misplaced(latches, placed)
        if missing or shared:
            problems.append(f"{missing} lockup latches lie on no chain and {shared} on more than one")
        problems += [f"partition {name} has flops off its chains, or a chain that does not start at scan_in"
                     for name, partition in partitions.items() if not partition.complete]

    # the partition order and the lockup latches, which a simulation without delays cannot see
    if arguments.order:
        for chain in chains:
            order = [name for name, _ in chain.segments()]
            if order != arguments.order:
                problems.append(f"chain {chain.index} runs through {' '.join(order) or 'no partition'}, "
                                f"not {' '.join(arguments.order)}")
    if arguments.lockups:
        problems += lockup_problems(netlist, chains, arguments.lockups)

    with open(arguments.out, "w") as out:
        for chain in chains:
            out.write(f"{chain.index} {chain.length} {int(chain.inverts())}\n")

    for problem in problems:
        print(f"scan: {problem}", file=sys.stderr)
    return 1 if problems else 0


# swap the SI nets of the middle flops of two chains
def swap_flops(netlist, swap):
    chains = find_chains(netlist, max(swap) + 1)
    first, second = (chains[chain].flops()[len(chains[chain].flops()) // 2] for chain in swap)
    nets = {name: netlist.instances[name][1]["SI"] for name in (first, second)}

    text = netlist.text
    for name, net in sorted(((first, nets[second]), (second, nets[first])),
                            key=lambda item: netlist.spans[item[0]][0], reverse=True):
        start, end = netlist.spans[name]
        body, replaced = re.subn(r"\.SI\(\s*[^()]*?\s*\)", f".SI({net})", text[start:end])
        if replaced != 1:
            raise ValueError(f"{name} has {replaced} SI connections")
        text = text[:start] + body + text[end:]
    print(f"scan: SI of {first} (chain {swap[0]}) swapped with SI of {second} (chain {swap[1]})")
    return text


# swap two bits of the scan input of a partition instance
def swap_links(netlist, swap, instance):
    if instance not in netlist.instances:
        raise ValueError(f"the netlist has no instance {instance}")
    pins = netlist.instances[instance][1]
    width = pins.get("scan_in", "").count(",") + 1
    bits = bus_bits(instance, pins, "scan_in", width)
    first, second = swap
    bits[first], bits[second] = bits[second], bits[first]

    start, end = netlist.spans[instance]
    concatenation = "{" + ",\n    ".join(bits[::-1]) + "}"
    body, replaced = re.subn(r"\.scan_in\(\s*[^()]*?\s*\)", lambda _: f".scan_in({concatenation})",
                             netlist.text[start:end])
    if replaced != 1:
        raise ValueError(f"{instance} has {replaced} scan_in connections")
    print(f"scan: scan_in[{first}] and scan_in[{second}] of {instance} swapped, "
          f"now on {bits[first]} and {bits[second]}")
    return netlist.text[:start] + body + netlist.text[end:]


def swap_command(arguments):
    netlist = Netlist(arguments.netlist)
    if arguments.instance:
        text = swap_links(netlist, arguments.swap, arguments.instance)
    else:
        text = swap_flops(netlist, arguments.swap)
    with open(arguments.out, "w") as out:
        out.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    trace_parser = commands.add_parser("trace", help="write the length and polarity of every chain")
    trace_parser.add_argument("netlist")
    trace_parser.add_argument("out")
    trace_parser.add_argument("--chains", type=int, default=16)
    trace_parser.add_argument("--partition", action="append", default=[],
                              help="netlist of a partition that the netlist instantiates")
    trace_parser.add_argument("--order", nargs="+", help="partition instances in the order of every chain")
    trace_parser.add_argument("--lockups", nargs="+",
                              help="pairs of INSTANCE/CHAIN and the clock of the lockup latch behind it")
    trace_parser.set_defaults(run=trace_command)

    swap_parser = commands.add_parser("swap", help="break two chains in a copy of the netlist")
    swap_parser.add_argument("netlist")
    swap_parser.add_argument("out")
    swap_parser.add_argument("--swap", type=int, nargs=2, default=[3, 11])
    swap_parser.add_argument("--instance", help="swap the links into this partition instance instead")
    swap_parser.set_defaults(run=swap_command)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except ValueError as error:
        print(f"scan: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
