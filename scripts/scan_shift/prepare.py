#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prepare.py  Netlists and tables for the scan shift bench
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf")
LATCH = re.compile(r"sg13g2_dl")
MACRO = re.compile(r"RM_IHPSG13_")
NO_INDEX = 0xFFFFFFFF


class PrepareError(Exception):
    pass


# ----------------------------------------------------------------------------
# Chain description
# ----------------------------------------------------------------------------
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "chains"))
from describe import DescriptionError, read_description  # noqa: E402

LEVELS = ("quadrant", "sparse_conv")


def read_chains(path):
    try:
        levels = read_description(path)
    except DescriptionError as error:
        raise PrepareError(str(error))
    for level in LEVELS:
        if level not in levels or not levels[level]:
            raise PrepareError(f"{path}: no chains of {level}")
    return levels


# ----------------------------------------------------------------------------
# Netlist parsing
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<punct>[()\[\]{},.;:=#+\-*])
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.nets = set()
        self.instances = []          # dicts: type, name, name_span, span, pins
        self.header_end = None       # offset of the ';' closing the header
        self.header_close = None     # offset of the ')' closing the port list
        self.end = None              # offset of endmodule


def tokens_of(text, path):
    tokens = []
    position = 0
    size = len(text)
    match_at = TOKEN.match
    while position < size:
        match = match_at(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise PrepareError(f"{path}:{line}: unparsed text: {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


def read_netlist(path):
    if not os.path.isfile(path):
        raise PrepareError(f"{path}: missing")
    with open(path) as handle:
        text = handle.read()
    tokens = tokens_of(text, path)
    modules = {}
    module = None
    index = 0
    count = len(tokens)

    def fail(at, message):
        line = text.count("\n", 0, tokens[min(at, count - 1)][2]) + 1
        raise PrepareError(f"{path}:{line}: {message}")

    while index < count:
        kind, word, start, _ = tokens[index]
        if word == "module":
            module = Module(plain(tokens[index + 1][1]))
            modules[module.name] = module
            close = index + 2
            while tokens[close][1] != ";":
                close += 1
            if tokens[close - 1][1] != ")":
                fail(close, "module header without a port list")
            module.header_close = tokens[close - 1][2]
            module.header_end = tokens[close][2]
            index = close + 1
            continue
        if module is None:
            fail(index, f"text outside a module: {word}")
        if word == "endmodule":
            module.end = start
            module = None
            index += 1
            continue
        end = index
        while end < count and tokens[end][1] != ";":
            end += 1
        if end == count:
            fail(index, "statement without ';'")
        if word in DECLARATIONS:
            for position in range(index + 1, end):
                token = tokens[position]
                if token[0] == "name" and tokens[position - 1][1] in {",", "]"} | DECLARATIONS:
                    module.nets.add(plain(token[1]))
        elif word == "assign":
            pass
        elif kind == "name":
            module.instances.append(parse_instance(tokens, index, end, text, fail))
        else:
            fail(index, f"unparsed statement: {word}")
        index = end + 1
    if module is not None:
        raise PrepareError(f"{path}: module {module.name} has no endmodule")
    return text, modules


def parse_instance(tokens, first, end, text, fail):
    position = first + 1
    if tokens[position][1] == "#":
        depth = 0
        position += 1
        while True:
            if tokens[position][1] == "(":
                depth += 1
            elif tokens[position][1] == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        position += 1
    name_token = tokens[position]
    if name_token[0] != "name" or tokens[position + 1][1] != "(":
        fail(first, f"unparsed instance of {tokens[first][1]}")
    pins = {}
    position += 2
    while position < end - 1:
        if tokens[position][1] == ",":
            position += 1
            continue
        if tokens[position][1] != "." or tokens[position + 2][1] != "(":
            fail(position, "instance connection not by name")
        pin = tokens[position + 1][1]
        depth = 1
        cursor = position + 3
        while depth:
            if tokens[cursor][1] == "(":
                depth += 1
            elif tokens[cursor][1] == ")":
                depth -= 1
            cursor += 1
        inner_start = tokens[position + 2][3]
        inner_end = tokens[cursor - 1][2]
        pins[pin] = text[inner_start:inner_end].strip()
        position = cursor
    return {
        "type": plain(tokens[first][1]),
        "name": plain(name_token[1]),
        "name_span": (name_token[2], name_token[3]),
        "span": (tokens[first][2], tokens[end][3]),
        "pins": pins,
    }


def edit(text, edits):
    """Apply (start, end, replacement) edits to text."""
    pieces = []
    cursor = 0
    for start, end, replacement in sorted(edits):
        pieces.append(text[cursor:start])
        pieces.append(replacement)
        cursor = end
    pieces.append(text[cursor:])
    return "".join(pieces)


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# ----------------------------------------------------------------------------
# Layout netlists
# ----------------------------------------------------------------------------
def layout_copy(path, module_name, destination):
    """Copy a layout netlist with instances renamed where they share a net's name.

    Verilator rejects an instance and a net of one name in a module, and
    write_verilog names tie cells after their nets.
    """
    text, modules = read_netlist(path)
    if module_name not in modules:
        raise PrepareError(f"{path}: no module {module_name}")
    edits = []
    renamed = 0
    for module in modules.values():
        taken = set(module.nets) | {instance["name"] for instance in module.instances}
        for instance in module.instances:
            if instance["name"] not in module.nets:
                continue
            new_name = instance["name"] + "_cell"
            while new_name in taken:
                new_name += "_"
            taken.add(new_name)
            start, end = instance["name_span"]
            edits.append((start, end, escaped(new_name)))
            renamed += 1
    with open(destination, "w") as handle:
        handle.write(edit(text, edits))
    return modules[module_name], renamed


def check_elements(modules, chains, label):
    """Every listed flop and latch must stand in its layout netlist as such.

    modules maps a segment name to its layout module.
    """
    instances = {segment: {instance["name"]: instance for instance in module.instances}
                 for segment, module in modules.items()}
    problems = []
    for chain in chains:
        for element in chain["elements"]:
            where = f"{label} chain {chain['number']}"
            if element["segment"] not in instances:
                problems.append(f"{where}: no segment {element['segment']}")
                continue
            instance = instances[element["segment"]].get(element["name"])
            if instance is None:
                problems.append(f"{where}: no instance {element['segment']}/{element['name']}")
            elif element["kind"] != "latch" and not SCAN_FLOP.match(instance["type"]):
                problems.append(f"{where}: {element['name']} is a {instance['type']}")
            elif element["kind"] == "latch" and not LATCH.match(instance["type"]):
                problems.append(f"{where}: {element['name']} is a {instance['type']}")
    return problems


def off_chain(module, chains, segment):
    listed = {element["name"] for chain in chains for element in chain["elements"]
              if element["segment"] == segment}
    return sorted(instance["name"] for instance in module.instances
                  if SCAN_FLOP.match(instance["type"]) and instance["name"] not in listed)


# ----------------------------------------------------------------------------
# Reference netlists
# ----------------------------------------------------------------------------
def single_module(path, name):
    text, modules = read_netlist(path)
    if list(modules) != [name]:
        raise PrepareError(f"{path}: expected module {name} alone, found {', '.join(modules) or 'none'}")
    return text, modules[name]


def reference_module(text, module, new_name, flop_index, state_width, partitions=None):
    """Rewrite a synthesis netlist into a reference whose flops are loaded from ports.

    A chain flop becomes two assigns: Q reads ref_state, and the value that the
    capture edge would store (D, cleared while RESET_B is low) drives ref_next.
    Macros stay, so the reference keeps its own memories. partitions maps a
    partition instance to its state base; it then gets the same two ports.
    """
    partitions = partitions or {}
    edits = []
    macros = []
    found = set()
    for instance in module.instances:
        name = instance["name"]
        pins = instance["pins"]
        start, end = instance["span"]
        if name in flop_index:
            bit = flop_index[name]
            found.add(name)
            lines = []
            if pins.get("Q"):
                lines.append(f"assign {pins['Q']} = ref_state[{bit}];")
            if pins.get("Q_N"):
                lines.append(f"assign {pins['Q_N']} = ~ref_state[{bit}];")
            # An escaped name ends at white space, hence the space before ')'
            next_value = "(" + (pins.get("D") or "1'b0") + " )"
            if pins.get("RESET_B"):
                next_value += f" & ({pins['RESET_B']} )"
            if pins.get("SET_B"):
                next_value = f"({next_value}) | ~({pins['SET_B']} )"
            lines.append(f"assign ref_next[{bit}] = {next_value};")
            edits.append((start, end, "\n  ".join(lines)))
        elif MACRO.match(instance["type"]):
            macros.append(name)
        elif name in partitions:
            base, state_bits, part_module = partitions[name]
            statement = text[start:end]
            statement = part_module + statement[statement.index(" "):]
            close = statement.rstrip().rstrip(";").rstrip()
            if not close.endswith(")"):
                raise PrepareError(f"partition instance {name}: unparsed connection list")
            statement = (close[:-1].rstrip() + ",\n    "
                         f".ref_state(ref_state[{base} +: {state_bits}]),\n    "
                         f".ref_next(ref_next[{base} +: {state_bits}]));")
            edits.append((start, end, statement))
    missing = sorted(set(flop_index) - found)
    tail = "".join(f"  assign ref_next[{flop_index[name]}] = 1'b0;\n" for name in missing)
    header = (f", ref_state, ref_next);\n"
              f"  input [{state_width - 1}:0] ref_state;\n"
              f"  output [{state_width - 1}:0] ref_next;\n")
    edits.append((module.header_close, module.header_end + 1, header))
    edits.append((module.end, module.end, tail))
    body = edit(text, edits)
    body = re.sub(r"\bmodule\s+" + re.escape(module.name) + r"\b", "module " + new_name, body, count=1)
    return {"text": body, "macros": macros, "missing": missing, "found": found}


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def write_tables(directory, chains_out, names):
    """chains_out: per chain, (index, kind, source) in shift order.

    kind 0 compares with the reference's next state of source, kind 1 with the
    loaded state of source, kind 2 compares nothing.
    """
    os.makedirs(directory, exist_ok=True)
    longest = max(len(chain) for chain in chains_out)
    with open(os.path.join(directory, "chain_index.hex"), "w") as index_file, \
         open(os.path.join(directory, "chain_expect.hex"), "w") as expect_file:
        for chain in chains_out:
            for position in range(longest):
                if position < len(chain):
                    index, kind, source = chain[position]
                    index_file.write(f"{index:08x}\n")
                    expect_file.write(f"{(kind << 30) | source:08x}\n")
                else:
                    index_file.write(f"{NO_INDEX:08x}\n")
                    expect_file.write(f"{2 << 30:08x}\n")
    with open(os.path.join(directory, "chain_length.hex"), "w") as handle:
        for chain in chains_out:
            handle.write(f"{len(chain):08x}\n")
    with open(os.path.join(directory, "names.txt"), "w") as handle:
        for index, name in enumerate(names):
            handle.write(f"{index} {name}\n")
    return {
        "chains": len(chains_out),
        "longest": longest,
        "state_bits": len(names),
        "lengths": [len(chain) for chain in chains_out],
        "compared": sum(1 for chain in chains_out for entry in chain if entry[1] != 2),
        "retimed": sum(1 for chain in chains_out for entry in chain if entry[1] == 1),
        "uncompared": [names[entry[0]] for chain in chains_out for entry in chain if entry[1] == 2],
    }


def write_config(path, levels):
    with open(path, "w") as handle:
        for prefix, tables in levels:
            handle.write(f"localparam int {prefix}_CHAINS     = {tables['chains']};\n")
            handle.write(f"localparam int {prefix}_LONGEST    = {tables['longest']};\n")
            handle.write(f"localparam int {prefix}_STATE_BITS = {tables['state_bits']};\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Netlists and tables for the scan shift bench")
    parser.add_argument("quadrant_netlist")
    parser.add_argument("top_netlist")
    parser.add_argument("description")
    parser.add_argument("quadrant_synth")
    parser.add_argument("top_synth")
    parser.add_argument("work")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    report = {"problems": [], "inputs": [
        ("quadrant netlist", args.quadrant_netlist), ("sparse_conv netlist", args.top_netlist),
        ("chain description", args.description),
        ("quadrant reference", args.quadrant_synth), ("sparse_conv reference", args.top_synth)]}
    problems = report["problems"]

    levels = read_chains(args.description)
    quadrant_chains = levels["quadrant"]
    top_chains = levels["sparse_conv"]
    with open(args.description) as handle:
        report["spoil"] = [line[len("# SPOILED: "):].strip() for line in handle if line.startswith("# SPOILED: ")]

    # layout netlists
    quadrant_layout, renamed = layout_copy(args.quadrant_netlist, "quadrant",
                                           os.path.join(args.work, "layout_quadrant.v"))
    report["renamed_quadrant"] = renamed
    top_layout, renamed = layout_copy(args.top_netlist, "sparse_conv",
                                      os.path.join(args.work, "layout_sparse_conv.v"))
    report["renamed_sparse_conv"] = renamed
    layout_partitions = sorted(instance["name"] for instance in top_layout.instances
                               if instance["type"] == "quadrant")
    problems.extend(check_elements({"quadrant": quadrant_layout}, quadrant_chains, "quadrant"))
    segments = {"top": top_layout}
    segments.update({name: quadrant_layout for name in layout_partitions})
    problems.extend(check_elements(segments, top_chains, "sparse_conv"))
    report["off_chain_quadrant"] = off_chain(quadrant_layout, quadrant_chains, "quadrant")
    report["off_chain_sparse_conv"] = off_chain(top_layout, top_chains, "top")

    # Partition state bits in name order, so that the reference netlist
    # does not depend on the order of the description.
    listed = [element["name"] for chain in quadrant_chains for element in chain["elements"]
              if element["kind"] != "latch"]
    problems.extend(f"quadrant: {name} listed twice" for name in sorted(set(listed)) if listed.count(name) > 1)
    quadrant_index = {name: index for index, name in enumerate(sorted(set(listed)))}
    quadrant_bits = len(quadrant_index)
    quadrant_names = [None] * quadrant_bits
    for name, index in quadrant_index.items():
        quadrant_names[index] = name

    text, module = single_module(args.quadrant_synth, "quadrant")
    quadrant_reference = reference_module(text, module, "reference_quadrant", quadrant_index, quadrant_bits)
    with open(os.path.join(args.work, "reference_quadrant.v"), "w") as handle:
        handle.write(quadrant_reference["text"])
    layout_names = {instance["name"] for instance in quadrant_layout.instances}
    for name in quadrant_reference["macros"]:
        if name not in layout_names:
            problems.append(f"quadrant: macro {name} of the synthesis netlist not in the layout netlist")

    # partition run
    known = quadrant_reference["found"]
    chains_out = [[(quadrant_index[element["name"]], 0 if element["name"] in known else 2,
                    quadrant_index[element["name"]])
                   for element in chain["elements"] if element["kind"] != "latch"]
                  for chain in quadrant_chains]
    report["quadrant"] = write_tables(os.path.join(args.work, "quadrant"), chains_out, quadrant_names)

    # Top state: own flops in name order, then each partition instance
    listed = [element["name"] for chain in top_chains for element in chain["elements"]
              if element["kind"] != "latch" and element["segment"] == "top"]
    problems.extend(f"sparse_conv: {name} listed twice" for name in sorted(set(listed)) if listed.count(name) > 1)
    top_index = {name: index for index, name in enumerate(sorted(set(listed)))}
    order = sorted({element["segment"] for chain in top_chains for element in chain["elements"]} - {"top"})
    own_bits = len(top_index)
    bases = {name: own_bits + number * quadrant_bits for number, name in enumerate(order)}
    state_bits = own_bits + len(order) * quadrant_bits

    text, module = single_module(args.top_synth, "sparse_conv")
    reference_partitions = sorted(instance["name"] for instance in module.instances
                                  if instance["type"] == "quadrant")
    if not reference_partitions == layout_partitions == order:
        problems.append(f"sparse_conv: partition instances differ between chain description {order}, "
                        f"synthesis {reference_partitions} and layout {layout_partitions}")
    partitions = {name: (bases[name], quadrant_bits, "reference_quadrant")
                  for name in order if name in reference_partitions}
    top_reference = reference_module(text, module, "reference_sparse_conv", top_index, state_bits, partitions)
    with open(os.path.join(args.work, "reference_sparse_conv.v"), "w") as handle:
        handle.write(top_reference["text"])
    layout_names = {instance["name"] for instance in top_layout.instances}
    for name in top_reference["macros"]:
        if name not in layout_names:
            problems.append(f"sparse_conv: macro {name} of the synthesis netlist not in the layout netlist")

    names = [None] * state_bits
    for name, index in top_index.items():
        names[index] = name
    for partition, base in bases.items():
        for index, name in enumerate(quadrant_names):
            names[base + index] = f"{partition}/{name}"

    # A retiming flop captures the lockup latch before it, which holds the
    # flop ahead of the latch at the capture edge.
    top_known = top_reference["found"]
    chains_out = []
    for chain in top_chains:
        entries = []
        for element in chain["elements"]:
            if element["kind"] == "latch":
                continue
            if element["segment"] == "top":
                index = top_index[element["name"]]
                known_here = element["name"] in top_known
            elif element["name"] in quadrant_index and element["segment"] in bases:
                index = bases[element["segment"]] + quadrant_index[element["name"]]
                known_here = element["name"] in known
            else:
                problems.append(f"sparse_conv chain {chain['number']}: {element['segment']}/{element['name']} "
                                f"is on no partition chain")
                continue
            if element["kind"] == "retime":
                if not entries:
                    problems.append(f"sparse_conv chain {chain['number']}: retiming flop {element['name']} "
                                    f"has no flop ahead of it")
                    continue
                entries.append((index, 1, entries[-1][0]))
            else:
                entries.append((index, 0 if known_here else 2, index))
        chains_out.append(entries)
    report["sparse_conv"] = write_tables(os.path.join(args.work, "sparse_conv"), chains_out, names)
    report["missing_reference"] = quadrant_reference["missing"] + top_reference["missing"]
    report["macros"] = len(quadrant_reference["macros"]) * len(order) + len(top_reference["macros"])
    write_config(os.path.join(args.work, "bench_config.svh"),
                 [("QUADRANT", report["quadrant"]), ("TOP", report["sparse_conv"])])

    with open(os.path.join(args.work, "prepare.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    for problem in problems:
        print(f"ERROR {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PrepareError as error:
        print(f"ERROR {error}")
        sys.exit(1)
