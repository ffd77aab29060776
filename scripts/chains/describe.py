#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# describe.py  Scan chain description traced from the netlists
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Connectivity, NetlistError, read_liberty, read_verilog  # noqa: E402

TOP = "sparse_conv"
PARTITION = "quadrant"
SEARCH_DEPTH = 64


class DescriptionError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
class Level:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.connectivity = Connectivity(module, cells, blocks)
        self.blocks = blocks

    def cell(self, instance_name):
        return self.cells.get(self.connectivity.instances[instance_name]["type"])

    def next_elements(self, net):
        """Chain elements fed by a net, through buffers and inverters."""
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inverted = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance_name, pin, bit in self.connectivity.loads.get(current, []):
                if instance_name is None:
                    if re.fullmatch(r"scan_out\[\d+\]", pin):
                        found.append(("port", pin, inverted))
                    continue
                instance = self.connectivity.instances[instance_name]
                if instance["type"] in self.blocks:
                    if pin == "scan_in":
                        found.append(("block", (instance_name, bit), inverted))
                    continue
                cell = self.cells.get(instance["type"])
                if cell is None:
                    continue
                if cell.kind == "scan_flop" and pin == "SCD":
                    found.append(("flop", instance_name, inverted))
                elif cell.kind == "latch" and pin == cell.input:
                    found.append(("latch", instance_name, inverted))
                elif cell.kind in ("buffer", "inverter") and pin == cell.input:
                    output = self.connectivity.net_of(instance_name, cell.output)
                    if output is not None:
                        frontier.append((output, inverted ^ (cell.kind == "inverter")))
        return found

    def output_net(self, instance_name):
        cell = self.cell(instance_name)
        net = self.connectivity.net_of(instance_name, cell.output)
        if net is None:
            raise DescriptionError(f"{self.module.name}: {instance_name} has no {cell.output} net")
        return net

    def clock_root(self, instance_name):
        """Root port of an element's clock, and whether it arrives inverted."""
        cell = self.cell(instance_name)
        net = self.connectivity.net_of(instance_name, cell.clock_pin)
        if net is None:
            raise DescriptionError(f"{self.module.name}: {instance_name} has no clock net")
        root, inverted = root_of_net(self, net, instance_name)
        return root, inverted ^ cell.active_low


def element_of(level, kind, name, segment):
    root, inverted = level.clock_root(name)
    if kind == "latch":
        edge = "low" if inverted else "high"
    else:
        edge = "fall" if inverted else "rise"
    return {"kind": kind, "name": name, "clock": root, "edge": edge, "segment": segment}


def trace_chain(level, number, segment, partition_chains=None, root_maps=None):
    """Elements of the chain from scan_in[number] to scan_out[number]."""
    port = f"scan_in[{number}]"
    if port not in level.connectivity.drivers:
        raise DescriptionError(f"{level.module.name}: no port {port}")
    elements = []
    net = port
    after_block = False
    while True:
        found = level.next_elements(net)
        where = elements[-1]["name"] if elements else port
        if len(found) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            raise DescriptionError(f"{level.module.name} chain {number}: after {where} the scan path reaches "
                                   f"{names}")
        kind, name, inverted = found[0]
        if inverted:
            raise DescriptionError(f"{level.module.name} chain {number}: the scan path after {where} is "
                                   f"inverted, which the description does not carry")
        if kind == "port":
            if name != f"scan_out[{number}]":
                raise DescriptionError(f"{level.module.name} chain {number}: ends on {name}")
            return elements
        if kind == "block":
            instance_name, bit = name
            inner = int(re.fullmatch(r"scan_in\[(\d+)\]", bit).group(1))
            for element in partition_chains[inner]:
                clock, edge = root_maps[instance_name](element["clock"], element["edge"])
                elements.append(dict(element, segment=instance_name, clock=clock, edge=edge,
                                     partition_chain=inner))
            net = level.connectivity.net_of(instance_name, "scan_out", f"scan_out[{inner}]")
            if net is None:
                raise DescriptionError(f"{level.module.name}: {instance_name} scan_out[{inner}] is open")
            after_block = True
            continue
        if any(element["name"] == name and element["segment"] == segment for element in elements):
            raise DescriptionError(f"{level.module.name} chain {number}: {name} reached twice")
        if kind == "flop" and after_block:
            kind = "retime"
        after_block = False
        elements.append(element_of(level, kind, name, segment))
        net = level.output_net(name)
        if len(elements) > 100000:
            raise DescriptionError(f"{level.module.name} chain {number}: no end found")


def flip(edge):
    return {"rise": "fall", "fall": "rise", "high": "low", "low": "high"}[edge]


# ----------------------------------------------------------------------------
# Flow listing
# ----------------------------------------------------------------------------
LISTING_CHAIN = re.compile(r"^(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)$")
LISTING_FLOP = re.compile(r"^flop\s+(\S+)\s+(\S+)$")
LISTING_LATCH = re.compile(r"^latch\s+(\S+)$")
LISTING_PART = re.compile(r"^chain\s+(\S+)\s+(\d+)$")


def read_listing(path):
    """The flow's own chain listing, as (kind, name) per chain."""
    if not os.path.isfile(path):
        raise DescriptionError(f"{path}: missing")
    chains = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not re.match(r"^chain\s+in\s+out\s+length$", lines[0].strip()):
        raise DescriptionError(f"{path}:1: no header line")
    for number, raw in enumerate(lines[1:], start=2):
        line = raw.strip()
        if not line:
            continue
        match = LISTING_CHAIN.match(line)
        if match:
            chains.append({"length": int(match.group(4)), "elements": []})
            continue
        if not chains:
            raise DescriptionError(f"{path}:{number}: element before the first chain")
        for pattern, kind in ((LISTING_FLOP, "flop"), (LISTING_LATCH, "latch"), (LISTING_PART, "chain")):
            match = pattern.match(line)
            if match:
                chains[-1]["elements"].append((kind, match.group(1), match.groups()[1:]))
                break
        else:
            raise DescriptionError(f"{path}:{number}: unparsed line: {line}")
    return chains


def compare_listing(label, traced, listing, partition_chains=None):
    """Differences between the traced chains and the flow's listing."""
    problems = []
    if len(traced) != len(listing):
        return [f"{label}: {len(traced)} chains traced, {len(listing)} listed by the flow"]
    for number, (elements, listed) in enumerate(zip(traced, listing)):
        expected = []
        for kind, name, rest in listed["elements"]:
            if kind == "chain":
                expected.extend((element["kind"], f"{name}/{element['name']}")
                                for element in partition_chains[int(rest[0])])
            else:
                expected.append((kind, name))
        seen = [("flop" if element["kind"] == "retime" else element["kind"],
                 element["name"] if element["segment"] in ("top", PARTITION) else
                 f"{element['segment']}/{element['name']}") for element in elements]
        if seen != expected:
            first = next((index for index, pair in enumerate(zip(seen, expected)) if pair[0] != pair[1]),
                         min(len(seen), len(expected)))
            problems.append(f"{label} chain {number}: netlist and flow listing differ from element {first} "
                            f"({seen[first:first + 1]} against {expected[first:first + 1]})")
        if listed["length"] != sum(element["kind"] != "latch" for element in elements):
            problems.append(f"{label} chain {number}: flow lists length {listed['length']}")
    return problems


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def write_level(lines, name, chains):
    lines.append(f"level {name} chains {len(chains)}")
    for number, elements in enumerate(chains):
        length = sum(element["kind"] != "latch" for element in elements)
        latches = sum(element["kind"] == "latch" for element in elements)
        through = sorted({f"{element['segment']}:{element['partition_chain']}" for element in elements
                          if "partition_chain" in element and element["segment"] != name})
        lines.append(f"chain {number} in scan_in[{number}] out scan_out[{number}] "
                     f"length {length} latches {latches} through {','.join(through) or '-'}")
        bit = 0
        for element in elements:
            if element["kind"] == "latch":
                position = "-"
            else:
                position = str(bit)
                bit += 1
            lines.append(f"  {position:<5} {element['kind']:<6} {element['clock']:<5} {element['edge']:<4} "
                         f"{element['segment']:<14} {element['name']}")
        lines.append("end")
    lines.append("")


DESCRIPTION_LEVEL = re.compile(r"^level\s+(\S+)\s+chains\s+(\d+)$")
DESCRIPTION_CHAIN = re.compile(r"^chain\s+(\d+)\s+in\s+scan_in\[(\d+)\]\s+out\s+scan_out\[(\d+)\]\s+"
                               r"length\s+(\d+)\s+latches\s+(\d+)\s+through\s+(\S+)$")
DESCRIPTION_ELEMENT = re.compile(r"^(\d+|-)\s+(flop|retime|latch)\s+(\S+)\s+(rise|fall|high|low)\s+(\S+)\s+(\S+)$")


def read_description(path):
    """Levels of a chain description: {level: [chain, ...]}, every line checked."""
    if not os.path.isfile(path):
        raise DescriptionError(f"{path}: missing")
    levels = {}
    declared = {}
    chains = None
    chain = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, raw in enumerate(lines, start=1):
        line = raw.strip()
        where = f"{path}:{number}"
        if not line or line.startswith("#"):
            continue
        match = DESCRIPTION_LEVEL.match(line)
        if match:
            if chain is not None:
                raise DescriptionError(f"{where}: level inside a chain")
            chains = levels.setdefault(match.group(1), [])
            declared[match.group(1)] = int(match.group(2))
            continue
        match = DESCRIPTION_CHAIN.match(line)
        if match:
            if chains is None or chain is not None:
                raise DescriptionError(f"{where}: chain outside a level or inside another chain")
            index, scan_in, scan_out, length, latches = map(int, match.groups()[:5])
            if not index == scan_in == scan_out == len(chains):
                raise DescriptionError(f"{where}: chain {index} out of order or off its own port bit")
            chain = {"number": index, "length": length, "latches": latches, "through": match.group(6),
                     "elements": []}
            continue
        if line == "end":
            if chain is None:
                raise DescriptionError(f"{where}: end without a chain")
            bits = [element["bit"] for element in chain["elements"] if element["kind"] != "latch"]
            latches = sum(element["kind"] == "latch" for element in chain["elements"])
            if bits != list(range(chain["length"])) or latches != chain["latches"]:
                raise DescriptionError(f"{where}: chain {chain['number']} lists {len(bits)} bits and {latches} "
                                       f"latches for length {chain['length']} and {chain['latches']} latches")
            chains.append(chain)
            chain = None
            continue
        match = DESCRIPTION_ELEMENT.match(line)
        if match and chain is not None:
            bit, kind, clock, edge, segment, name = match.groups()
            if (bit == "-") != (kind == "latch") or (kind == "latch") != (edge in ("high", "low")):
                raise DescriptionError(f"{where}: {kind} with bit {bit} and edge {edge}")
            chain["elements"].append({"bit": None if bit == "-" else int(bit), "kind": kind, "clock": clock,
                                      "edge": edge, "segment": segment, "name": name})
            continue
        raise DescriptionError(f"{where}: unparsed line: {line}")
    if chain is not None:
        raise DescriptionError(f"{path}: chain {chain['number']} has no end")
    for level, count in declared.items():
        if len(levels[level]) != count:
            raise DescriptionError(f"{path}: level {level} declares {count} chains and lists {len(levels[level])}")
    return levels


def swap(chains, spec):
    """Two neighbouring flops change places, as a wrong description would have them."""
    number, bit = spec
    flops = [index for index, element in enumerate(chains[number]) if element["kind"] == "flop"]
    first, second = flops[bit], flops[bit + 1]
    elements = chains[number]
    elements[first], elements[second] = elements[second], elements[first]
    return f"bits {bit} and {bit + 1} of chain {number} swapped"


def main():
    parser = argparse.ArgumentParser(description="Scan chain description traced from the netlists")
    parser.add_argument("quadrant_netlist")
    parser.add_argument("top_netlist")
    parser.add_argument("quadrant_listing")
    parser.add_argument("top_listing")
    parser.add_argument("output")
    parser.add_argument("--liberty", default=None)
    parser.add_argument("--swap", action="append", default=[], metavar="LEVEL:CHAIN:BIT")
    args = parser.parse_args()

    liberty = args.liberty or os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref",
                                           "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    cells = read_liberty(liberty)

    # partition
    modules = read_verilog(args.quadrant_netlist)
    if PARTITION not in modules:
        raise DescriptionError(f"{args.quadrant_netlist}: no module {PARTITION}")
    partition = Level(modules[PARTITION], cells, {})
    partition_chains = [trace_chain(partition, number, PARTITION)
                        for number in range(len(partition.module.port_bits("scan_in")))]

    # top
    modules = read_verilog(args.top_netlist)
    if TOP not in modules:
        raise DescriptionError(f"{args.top_netlist}: no module {TOP}")
    top = Level(modules[TOP], cells, {PARTITION: partition.module})
    instances = sorted(instance["name"] for instance in top.module.instances if instance["type"] == PARTITION)
    if not instances:
        raise DescriptionError(f"{args.top_netlist}: no {PARTITION} instance")

    # A partition's clock port takes the root of the top net on it
    root_maps = {}
    for instance_name in instances:
        def mapping(root, edge, instance_name=instance_name):
            net = top.connectivity.net_of(instance_name, root)
            if net is None:
                raise DescriptionError(f"{TOP}: {instance_name} port {root} is open")
            top_root, inverted = root_of_net(top, net, f"{instance_name}/{root}")
            return top_root, flip(edge) if inverted else edge
        root_maps[instance_name] = mapping
    top_chains = [trace_chain(top, number, "top", partition_chains, root_maps)
                  for number in range(len(top.module.port_bits("scan_in")))]

    # flow listings
    problems = compare_listing(PARTITION, partition_chains, read_listing(args.quadrant_listing))
    problems += compare_listing(TOP, top_chains, read_listing(args.top_listing), partition_chains)
    if problems:
        raise DescriptionError("; ".join(problems[:8]))

    notes = []
    for spec in args.swap:
        match = re.fullmatch(r"(quadrant|sparse_conv):(\d+):(\d+)", spec)
        if not match:
            raise DescriptionError(f"--swap {spec}: not LEVEL:CHAIN:BIT")
        chains = partition_chains if match.group(1) == PARTITION else top_chains
        notes.append(f"{match.group(1)} {swap(chains, (int(match.group(2)), int(match.group(3))))}")

    off_chain = {}
    for label, level, chains in ((PARTITION, partition, partition_chains), (TOP, top, top_chains)):
        listed = {element["name"] for elements in chains for element in elements if element["segment"] in
                  ("top", PARTITION)}
        off_chain[label] = sorted(instance["name"] for instance in level.module.instances
                                  if level.cells.get(instance["type"]) is not None
                                  and level.cells[instance["type"]].kind == "scan_flop"
                                  and instance["name"] not in listed)

    lines = [
        "# " + "=" * 76,
        "# Scan chains of sparse_conv and its partition, traced from the netlists",
        "# " + "=" * 76,
        "# Generated by scripts/chains/describe.py. The scan shift simulation reads",
        "# this file as written.",
        f"# netlist  {TOP:<12} {args.top_netlist}  sha256 {digest(args.top_netlist)}",
        f"# netlist  {PARTITION:<12} {args.quadrant_netlist}  sha256 {digest(args.quadrant_netlist)}",
        f"# listing  {TOP:<12} {args.top_listing} agrees",
        f"# listing  {PARTITION:<12} {args.quadrant_listing} agrees",
        f"# off chain {TOP}: {len(off_chain[TOP])} scan flops ({summary_of(off_chain[TOP])})",
        f"# off chain {PARTITION}: {len(off_chain[PARTITION])} scan flops ({summary_of(off_chain[PARTITION])})",
    ]
    lines += [f"# SPOILED: {note}" for note in notes]
    lines += [
        "#",
        "# Bits count from scan_in. A load of N shift cycles leaves the bit applied",
        "# in cycle c in bit N-1-c, and unload cycle c shows bit LENGTH-1-c at",
        "# scan_out. Latches take no cycle. Columns: bit, kind, clock root port,",
        "# active edge or transparent phase, segment, instance.",
        "",
    ]
    write_level(lines, PARTITION, partition_chains)
    write_level(lines, TOP, top_chains)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    for label, chains in ((PARTITION, partition_chains), (TOP, top_chains)):
        lengths = [sum(element["kind"] != "latch" for element in elements) for elements in chains]
        print(f"{label}: {len(chains)} chains, lengths {min(lengths)} to {max(lengths)}")
    for note in notes:
        print(f"SPOILED {note}")
    return 0


def summary_of(names):
    prefixes = sorted({name.split(".")[0] for name in names})
    return ", ".join(prefixes[:4]) + (", ..." if len(prefixes) > 4 else "") if names else "none"


def root_of_net(level, net, label):
    inverted = False
    for _ in range(SEARCH_DEPTH):
        driver, pin, _ = level.connectivity.driver(net)
        if driver is None:
            return pin, inverted
        source = level.cell(driver)
        if source is None or source.kind not in ("buffer", "inverter", "clock_gate"):
            raise DescriptionError(f"{level.module.name}: clock of {label} passes {driver}")
        inverted ^= source.kind == "inverter"
        net = level.connectivity.net_of(driver, source.clock_pin if source.kind == "clock_gate" else source.input)
    raise DescriptionError(f"{level.module.name}: no clock root found for {label}")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DescriptionError, NetlistError) as error:
        print(f"ERROR {error}")
        sys.exit(1)
