"""Readers for the files that the checks share: Liberty, gate-level Verilog, LEF and DEF."""

import gzip
import re
from dataclasses import dataclass, field


class CheckError(Exception):
    pass


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Liberty

@dataclass
class Register:
    kind: str
    outputs: tuple
    attributes: dict = field(default_factory=dict)


@dataclass
class LibertyCell:
    name: str
    pins: dict = field(default_factory=dict)
    functions: dict = field(default_factory=dict)
    clock_pins: set = field(default_factory=set)
    registers: list = field(default_factory=list)
    clock_gate: str = ""
    memory: bool = False

    @property
    def sequential(self):
        return bool(self.registers) or self.memory

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


GROUP_LINE = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE_LINE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        with open_text(path) as handle:
            for line in handle:
                group = GROUP_LINE.match(line)
                if group:
                    kind, argument = group.group(1), group.group(2).strip().strip('"')
                    stack.append((kind, argument))
                    if kind == "cell":
                        cell = LibertyCell(argument)
                        cells[argument] = cell
                    elif cell and kind in ("ff", "latch", "ff_bank", "latch_bank"):
                        outputs = tuple(name.strip() for name in argument.split(","))
                        cell.registers.append(Register(kind, outputs))
                    elif cell and kind == "memory":
                        cell.memory = True
                    opened = line.count("{") - 1
                    closed = line.count("}")
                else:
                    opened = line.count("{")
                    closed = line.count("}")
                    attribute = ATTRIBUTE_LINE.match(line)
                    if attribute and cell and stack:
                        name, value = attribute.group(1), attribute.group(2).strip()
                        kind, argument = stack[-1]
                        if kind == "cell" and name == "clock_gating_integrated_cell":
                            cell.clock_gate = value
                        elif kind in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] in ("cell", "bus"):
                            pin = argument
                            if name == "direction":
                                cell.pins[pin] = value
                            elif name in ("function", "state_function"):
                                cell.functions[pin] = value
                            elif name == "clock" and value == "true":
                                cell.clock_pins.add(pin)
                            elif name == "clock_gate_clock_pin" and value == "true":
                                cell.clock_pins.add(pin)
                        elif kind in ("ff", "latch", "ff_bank", "latch_bank") and cell.registers:
                            cell.registers[-1].attributes[name] = value
                for _ in range(opened):
                    stack.append(("", ""))
                for _ in range(closed):
                    if stack:
                        kind, _argument = stack.pop()
                        if kind == "cell":
                            cell = None
    for cell in cells.values():
        for register in cell.registers:
            for key in ("clocked_on", "enable"):
                if key in register.attributes:
                    for pin in re.findall(r"\w+", register.attributes[key]):
                        if pin in cell.pins:
                            cell.clock_pins.add(pin)
    return cells


# Gate-level Verilog

@dataclass
class Instance:
    cell: str
    name: str
    connections: dict


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    assigns: list = field(default_factory=list)
    instances: list = field(default_factory=list)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction=None):
        result = []
        for port in self.ports:
            if direction is None or self.directions.get(port) == direction:
                result.extend(self.bits(port))
        return result


TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)


def tokenize(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"netlist: cannot read text at {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append(value)
    return tokens


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return [f"const{(value >> index) & 1}" for index in range(31, -1, -1)]
    width, rest = literal.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        value = int(digits)
        text = bin(value)[2:]
    else:
        text = ""
        for digit in digits:
            if digit.lower() in "xz?":
                text += "x" * bits_per_digit
            else:
                text += bin(int(digit, 16))[2:].zfill(bits_per_digit)
    width = int(width) if width else 32
    text = text.zfill(width)[-width:]
    return [f"const{bit}" for bit in text]


class NetlistParser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"netlist: expected {expected!r}, found {token!r} at token {self.index}")
        self.index += 1
        return token

    def modules(self):
        result = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                result[module.name] = module
        return result

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token not in (",",):
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise CheckError(f"netlist: unexpected {token!r} in a declaration of {module.name}")

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                token = self.take()
                if token == "}":
                    return bits
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    def instance(self, module, cell):
        if self.peek() == "#":
            raise CheckError(f"netlist: parameters on an instance of {cell} are not read")
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, connections))


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(NetlistParser(tokenize(handle.read())).modules())
    return modules


# LEF and DEF

def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class Def:
    units: int = 1000
    die: tuple = ()
    rows: list = field(default_factory=list)
    components: list = field(default_factory=list)


def read_def(path):
    design = Def()
    with open_text(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CheckError(f"{path}: no UNITS line")
    design.units = int(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise CheckError(f"{path}: no DIEAREA")
    design.die = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        design.rows.append((row.group(1), *(int(value) for value in row.groups()[1:])))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: cannot read component entry {entry.strip()[:60]!r}")
        component = Component(words[1].replace("\\", ""), words[2])
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component.status = word
                component.x = int(words[position + 2])
                component.y = int(words[position + 3])
                component.orient = words[position + 5]
            elif word == "UNPLACED":
                component.status = word
        design.components.append(component)
    if len(design.components) != int(section.group(1)):
        raise CheckError(f"{path}: {len(design.components)} components read, {section.group(1)} declared")
    return design
