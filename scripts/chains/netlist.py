# ----------------------------------------------------------------------------
# netlist.py  Structural Verilog and Liberty readers for chain tracing
# ----------------------------------------------------------------------------

import os
import re


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------
GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}              # name: {"direction", "function", ...}
        self.ff = None              # {"clocked_on", "next_state"}
        self.latch = None           # {"enable", "data_in"}
        self.kind = "logic"
        self.clock_pin = None
        self.active_low = False
        self.output = None
        self.input = None


def function_of(text):
    return re.sub(r"[\s()]", "", text or "")


def classify(cell):
    inputs = [name for name, pin in cell.pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in cell.pins.items() if pin.get("direction") == "output"]
    out_pin = {name: cell.pins[name] for name in outputs}
    if cell.ff is not None:
        clock = function_of(cell.ff.get("clocked_on"))
        cell.active_low = clock.startswith("!")
        cell.clock_pin = clock.lstrip("!")
        cell.output = next((name for name in outputs if function_of(out_pin[name].get("function")) == "IQ"), None)
        cell.kind = "scan_flop" if {"SCD", "SCE"} <= set(inputs) else "flop"
    elif cell.latch is not None:
        enable = function_of(cell.latch.get("enable"))
        cell.active_low = enable.startswith("!")
        cell.clock_pin = enable.lstrip("!")
        cell.input = function_of(cell.latch.get("data_in"))
        cell.output = next((name for name in outputs if function_of(out_pin[name].get("function")) == "IQ"), None)
        cell.kind = "latch"
    elif any(pin.get("clock_gate_out_pin") == "true" for pin in cell.pins.values()):
        cell.kind = "clock_gate"
        cell.clock_pin = next(name for name, pin in cell.pins.items() if pin.get("clock_gate_clock_pin") == "true")
        cell.output = next(name for name, pin in cell.pins.items() if pin.get("clock_gate_out_pin") == "true")
    elif len(inputs) == 1 and len(outputs) == 1:
        function = function_of(out_pin[outputs[0]].get("function"))
        cell.input, cell.output = inputs[0], outputs[0]
        if function == inputs[0]:
            cell.kind = "buffer"
        elif function in ("!" + inputs[0], inputs[0] + "'"):
            cell.kind = "inverter"


def read_liberty(path):
    if not os.path.isfile(path):
        raise NetlistError(f"{path}: missing")
    cells = {}
    stack = []
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            opened = GROUP_OPEN.match(line)
            if opened:
                kind, name = opened.groups()
                stack.append(kind)
                inside_test_cell = "test_cell" in stack
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(name)
                    cells[name] = cell
                elif cell is not None and not inside_test_cell:
                    if kind == "pin" and stack[-2] == "cell":
                        pin = cell.pins.setdefault(name, {})
                    elif kind == "ff" and stack[-2] == "cell":
                        cell.ff = {}
                    elif kind == "latch" and stack[-2] == "cell":
                        cell.latch = {}
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            for _ in range(line.count("{") - line.count("}")):
                stack.append("group")
            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None and "test_cell" not in stack and len(stack) >= 3:
                key, value = attribute.groups()
                if stack[-1] == "pin" and stack[-2] == "cell" and pin is not None:
                    pin[key] = value.strip()
                elif stack[-1] == "ff" and cell.ff is not None:
                    cell.ff[key] = value.strip()
                elif stack[-1] == "latch" and cell.latch is not None:
                    cell.latch[key] = value.strip()
            for _ in range(line.count("}") - line.count("{")):
                if stack:
                    closed = stack.pop()
                    if closed == "cell" and len(stack) == 1:
                        classify(cell)
                        cell = None
                    elif closed == "pin":
                        pin = None
    if not cells:
        raise NetlistError(f"{path}: no cells read")
    return cells


# ----------------------------------------------------------------------------
# Verilog netlists
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<punct>[()\[\]{},.;:=#+\-*])
""", re.S | re.X)

DIRECTIONS = {"input", "output", "inout"}
DECLARATIONS = DIRECTIONS | {"wire", "reg", "supply0", "supply1", "tri"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name: (direction, msb, lsb) with msb None for a scalar
        self.widths = {}       # every declared net: (msb, lsb) or None
        self.instances = []    # dicts: type, name, pins {pin: [bit nets, msb first]}

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens_of(text, path):
    tokens = []
    position = 0
    size = len(text)
    while position < size:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: unparsed text: {text[position:position + 40]!r}")
        if match.lastgroup not in ("space", "comment"):
            tokens.append((match.lastgroup, match.group(), match.start()))
        position = match.end()
    return tokens


def read_verilog(path):
    if not os.path.isfile(path):
        raise NetlistError(f"{path}: missing")
    with open(path) as handle:
        text = handle.read()
    tokens = tokens_of(text, path)
    modules = {}
    module = None
    index = 0
    count = len(tokens)

    def fail(at, message):
        line = text.count("\n", 0, tokens[min(at, count - 1)][2]) + 1
        raise NetlistError(f"{path}:{line}: {message}")

    while index < count:
        kind, word, _ = tokens[index]
        end = index
        while end < count and tokens[end][1] != ";" and tokens[end][1] != "endmodule":
            end += 1
        if word == "module":
            if end == count:
                fail(index, "module header without ';'")
            module = Module(plain(tokens[index + 1][1]))
            modules[module.name] = module
            index = end + 1
            continue
        if module is None:
            fail(index, f"text outside a module: {word}")
        if word == "endmodule":
            module = None
            index += 1
            continue
        if end == count or tokens[end][1] != ";":
            fail(index, "statement without ';'")
        statement = tokens[index:end]
        if word in DECLARATIONS:
            declare(module, statement, fail, index)
        elif word == "assign":
            fail(index, "assign statements are not read")
        elif kind == "name":
            module.instances.append(instance_of(module, statement, fail, index))
        else:
            fail(index, f"unparsed statement: {word}")
        index = end + 1
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def declare(module, statement, fail, at):
    word = statement[0][1]
    position = 1
    msb = lsb = None
    if position < len(statement) and statement[position][1] == "wire":
        position += 1
    if position < len(statement) and statement[position][1] == "[":
        try:
            msb, lsb = int(statement[position + 1][1]), int(statement[position + 3][1])
        except (ValueError, IndexError):
            fail(at, "unparsed range")
        position += 5
    for token in statement[position:]:
        if token[0] == "name":
            name = plain(token[1])
            module.widths[name] = None if msb is None else (msb, lsb)
            if word in DIRECTIONS:
                module.ports[name] = (word, msb, lsb)
        elif token[1] != ",":
            fail(at, f"unparsed declaration near {token[1]}")


def bits_of(module, tokens, fail, at):
    """Connection tokens to bit nets, most significant first."""
    if not tokens:
        return []
    if tokens[0][1] == "{":
        if tokens[-1][1] != "}":
            fail(at, "unclosed concatenation")
        bits = []
        part = []
        for token in tokens[1:-1] + [(None, ",", 0)]:
            if token[1] == ",":
                bits.extend(bits_of(module, part, fail, at))
                part = []
            else:
                part.append(token)
        return bits
    if tokens[0][0] == "number":
        match = re.fullmatch(r"(\d*)'[bB]([01]+)", tokens[0][1])
        if not match or len(tokens) != 1:
            fail(at, f"unparsed constant {tokens[0][1]}")
        width = int(match.group(1) or len(match.group(2)))
        return ["1'b" + digit for digit in match.group(2).rjust(width, "0")[-width:]]
    name = plain(tokens[0][1])
    if len(tokens) == 4 and tokens[1][1] == "[" and tokens[3][1] == "]":
        return [f"{name}[{tokens[2][1]}]"]
    if len(tokens) != 1:
        fail(at, f"unparsed connection {' '.join(token[1] for token in tokens)}")
    width = module.widths.get(name)
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def instance_of(module, statement, fail, at):
    position = 1
    if statement[position][1] == "#":
        fail(at, "parameterized instance")
    name = statement[position]
    if name[0] != "name" or statement[position + 1][1] != "(" or statement[-1][1] != ")":
        fail(at, f"unparsed instance of {statement[0][1]}")
    pins = {}
    position += 2
    last = len(statement) - 1
    while position < last:
        if statement[position][1] == ",":
            position += 1
            continue
        if statement[position][1] != "." or statement[position + 2][1] != "(":
            fail(at, "instance connection not by name")
        pin = statement[position + 1][1]
        depth = 1
        cursor = position + 3
        while depth:
            if statement[cursor][1] == "(":
                depth += 1
            elif statement[cursor][1] == ")":
                depth -= 1
            cursor += 1
        pins[pin] = bits_of(module, statement[position + 3:cursor - 1], fail, at)
        position = cursor
    return {"type": plain(statement[0][1]), "name": plain(name[1]), "pins": pins}


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Connectivity:
    """Drivers and loads of every bit net of one module.

    A pin is (instance name, pin name, bit), bit None for a scalar pin. The
    module's own ports appear under the instance name None.
    """

    def __init__(self, module, cells, blocks):
        self.module = module
        self.blocks = blocks
        self.instances = {instance["name"]: instance for instance in module.instances}
        self.drivers = {}
        self.loads = {}
        for name, (direction, _, _) in module.ports.items():
            for bit_net in module.port_bits(name):
                if direction == "input":
                    self.drivers.setdefault(bit_net, []).append((None, bit_net, None))
                else:
                    self.loads.setdefault(bit_net, []).append((None, bit_net, None))
        for instance in module.instances:
            if instance["type"] in blocks:
                block = blocks[instance["type"]]
                for pin, nets in instance["pins"].items():
                    if pin not in block.ports:
                        raise NetlistError(f"{module.name}: {instance['name']} has no port {pin}")
                    direction, msb, lsb = block.ports[pin]
                    width = 1 if msb is None else abs(msb - lsb) + 1
                    if len(nets) != width:
                        raise NetlistError(f"{module.name}: {instance['name']}.{pin} joins {len(nets)} bits "
                                           f"to a port of {width}")
                    bits = [None] if msb is None else block.port_bits(pin)
                    for net, bit in zip(nets, bits):
                        self.connect(net, (instance["name"], pin, bit), direction)
                continue
            cell = cells.get(instance["type"])
            for pin, nets in instance["pins"].items():
                direction = cell.pins.get(pin, {}).get("direction") if cell else None
                for net in nets:
                    self.connect(net, (instance["name"], pin, None), direction)

    def connect(self, net, pin, direction):
        if net.startswith("1'b"):
            return
        if direction == "output":
            self.drivers.setdefault(net, []).append(pin)
        elif direction == "input":
            self.loads.setdefault(net, []).append(pin)

    def net_of(self, instance_name, pin, bit=None):
        instance = self.instances[instance_name]
        nets = instance["pins"].get(pin)
        if not nets:
            return None
        if bit is None:
            return nets[0] if len(nets) == 1 else None
        bits = self.blocks[instance["type"]].port_bits(pin)
        return dict(zip(bits, nets)).get(bit)

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            raise NetlistError(f"{self.module.name}: net {net} has {len(drivers)} drivers")
        return drivers[0]
