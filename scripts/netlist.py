"""Structural Verilog netlist reader"""

import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}.,;:=\#])
""", re.VERBOSE)

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.loads = {}
        self.driver = {}

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self, name):
        return self.bits(name)


class Reader:
    def __init__(self, text, path):
        self.path = path
        self.tokens = []
        self.lines = []
        text = re.sub(r"(?s)/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"(?s)\(\*.*?\*\)", "", text)
        line = 1
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise NetlistError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
            kind = match.lastgroup
            value = match.group(0)
            if kind == "space":
                line += value.count("\n")
            else:
                if kind == "escaped":
                    value = value[1:]
                    kind = "name"
                self.tokens.append((kind, value))
                self.lines.append(line)
            position = match.end()
        self.index = 0

    def peek(self, offset=0):
        at = self.index + offset
        return self.tokens[at] if at < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        kind, value = self.peek()
        if kind == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{self.lines[self.index]}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def where(self):
        return f"{self.path}:{self.lines[min(self.index, len(self.lines) - 1)]}"


def read_range(reader):
    reader.take("[")
    high = int(reader.take())
    reader.take(":")
    low = int(reader.take())
    reader.take("]")
    return high, low


def read_expression(reader, module):
    """Return the bits of one connection, most significant first"""
    kind, value = reader.peek()
    if value == "{":
        reader.take("{")
        bits = []
        while True:
            bits.extend(read_expression(reader, module))
            if reader.take() == "}":
                return bits
    if kind == "number":
        reader.take()
        match = re.fullmatch(r"(\d+)'[sS]?([bB])([01xXzZ_]+)", value)
        if not match:
            raise NetlistError(f"{reader.where()}: constant {value!r} is not a binary literal")
        digits = match.group(3).replace("_", "").lower()
        width = int(match.group(1))
        digits = digits.rjust(width, "0")[-width:]
        return [f"1'b{digit}" for digit in digits]
    if kind != "name":
        raise NetlistError(f"{reader.where()}: expected a net, found {value!r}")
    name = reader.take()
    if reader.peek()[1] == "[":
        reader.take("[")
        high = int(reader.take())
        if reader.peek()[1] == ":":
            reader.take(":")
            low = int(reader.take())
            reader.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        reader.take("]")
        return [f"{name}[{high}]"]
    return module.bits(name)


def read_module(reader):
    reader.take("module")
    module = Module(reader.take())
    reader.take("(")
    while reader.peek()[1] != ")":
        module.ports.append(reader.take())
        if reader.peek()[1] == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")

    instances = []
    while True:
        kind, value = reader.peek()
        if value == "endmodule":
            reader.take()
            break

        # Declarations
        if value in ("input", "output", "inout", "wire"):
            reader.take()
            span = read_range(reader) if reader.peek()[1] == "[" else None
            while True:
                name = reader.take()
                if span:
                    module.ranges[name] = span
                if value != "wire":
                    module.direction[name] = value
                if reader.take() == ";":
                    break
            continue

        # Assignments act as buffers
        if value == "assign":
            reader.take()
            left = read_expression(reader, module)
            reader.take("=")
            right = read_expression(reader, module)
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{reader.where()}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                instances.append(("assign", f"assign:{target}", [("A", [source]), ("Y", [target])]))
            continue

        # Instances
        if kind != "name":
            raise NetlistError(f"{reader.where()}: unexpected {value!r}")
        cell = reader.take()
        if reader.peek()[1] == "#":
            raise NetlistError(f"{reader.where()}: parameters on instance of {cell} are not read")
        name = reader.take()
        reader.take("(")
        pins = []
        while reader.peek()[1] != ")":
            reader.take(".")
            pin = reader.take()
            reader.take("(")
            bits = read_expression(reader, module) if reader.peek()[1] != ")" else []
            reader.take(")")
            pins.append((pin, bits))
            if reader.peek()[1] == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        instances.append((cell, name, pins))

    for cell, name, pins in instances:
        module.instances[name] = (cell, pins)
    return module


def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"missing netlist {path}")
    reader = Reader(path.read_text(), path)
    modules = {}
    while reader.peek()[0] != "end":
        if reader.peek()[1] != "module":
            raise NetlistError(f"{reader.where()}: expected a module, found {reader.peek()[1]!r}")
        module = read_module(reader)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def connect(module, definitions):
    """Fill in the loads and drivers of every net bit"""
    for name, (cell, pins) in module.instances.items():
        definition = definitions.get(cell)
        for pin, bits in pins:
            if definition is not None:
                pin_bits = definition.port_bits(pin)
                if len(pin_bits) != len(bits):
                    raise NetlistError(f"{module.name}: {name}.{pin} has {len(bits)} bits, {cell} has {len(pin_bits)}")
                is_output = definition.direction.get(pin) == "output"
            else:
                pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                is_output = pin in OUTPUT_PINS or cell == "assign" and pin == "Y"
            for pin_bit, net in zip(pin_bits, bits):
                if is_output:
                    if net in module.driver:
                        raise NetlistError(f"{module.name}: net {net} has two drivers")
                    module.driver[net] = (name, pin_bit)
                else:
                    module.loads.setdefault(net, []).append((name, pin_bit))
    for port, direction in module.direction.items():
        for bit in module.bits(port):
            if direction == "input":
                module.driver[bit] = ("<port>", bit)
            elif direction == "output":
                module.loads.setdefault(bit, []).append(("<port>", bit))


def pin_net(module, instance, pin_bit):
    cell, pins = module.instances[instance]
    for pin, bits in pins:
        if len(bits) == 1 and pin == pin_bit:
            return bits[0]
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin_bit)
        if match and pin == match.group(1):
            index = int(match.group(2))
            return bits[len(bits) - 1 - index]
    return None
