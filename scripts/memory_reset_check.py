#!/usr/bin/env python3
# ============================================================================
# memory_reset_check.py  Memory request cones free of asynchronous reset
# ============================================================================
"""Exits 1 on a violation or a stale exception and 2 when the check cannot run."""

import argparse
import bisect
import fnmatch
import os
import pathlib
import re
import sys
import time
from collections import defaultdict

PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
DEFAULT_LIBERTY = [
    PDK_ROOT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
    PDK_ROOT / "sg13g2_io" / "lib" / "sg13g2_io_slow_1p08V_3p0V_125C.lib",
    PDK_ROOT / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
    PDK_ROOT / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib",
]

PIN_GROUPS = ["A_MEN", "A_WEN", "A_REN", "A_ADDR",
              "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN", "A_BIST_ADDR"]


class CannotRun(Exception):
    pass


def display(name):
    if isinstance(name, tuple):
        return f"{display(name[0])}[{name[1]}]"
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------
# Precedence follows the usual Liberty reading: ! and ' bind tightest, then
# ^, then & * and juxtaposition, then | and +.
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|([!'^&*|+()]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CannotRun(f"unreadable function '{text}'")
        position = match.end()
        if match.group(1):
            tokens.append(("var", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        else:
            tokens.append(("op", match.group(3)))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        node = parse_and()
        while peek() in (("op", "|"), ("op", "+")):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "&"), ("op", "*")):
                take()
            elif not (kind in ("var", "const") or (kind, value) in (("op", "!"), ("op", "("))):
                return node
            node = ("and", node, parse_xor())

    def parse_xor():
        node = parse_unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        kind, value = peek()
        if (kind, value) == ("op", "!"):
            take()
            node = ("not", parse_unary())
        elif (kind, value) == ("op", "("):
            take()
            node = parse_or()
            if take() != ("op", ")"):
                raise CannotRun(f"unbalanced function '{text}'")
        elif kind == "var":
            node = ("var", take()[1])
        elif kind == "const":
            node = ("const", take()[1])
        else:
            raise CannotRun(f"unreadable function '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if index != len(tokens):
        raise CannotRun(f"unreadable function '{text}'")
    return tree


def function_variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    else:
        for child in tree[1:]:
            if isinstance(child, tuple):
                function_variables(child, found)
    return found


def evaluate(tree, values):
    """Three-valued evaluation, None standing for a value that can change."""
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values.get(tree[1])
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    return None if left is None or right is None else left ^ right


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'\\[ \t]*\r?\n|[ \t\r\f]+|/\*.*?\*/|(\n)|"((?:[^"\\]|\\.)*)"|([(){};:,])|([^\s(){};:,"\\]+|\\)', re.S)


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    try:
        text = pathlib.Path(path).read_text(errors="replace")
    except OSError as error:
        raise CannotRun(f"Liberty {path}: {error.strerror}")
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("n", "", match.start()))
        elif match.group(2) is not None:
            tokens.append(("s", match.group(2), match.start()))
        elif match.group(3):
            tokens.append(("p", match.group(3), match.start()))
        elif match.group(4):
            tokens.append(("w", match.group(4), match.start()))

    def fail(index, message):
        position = tokens[min(index, len(tokens) - 1)][2] if tokens else 0
        raise CannotRun(f"Liberty {path} line {text.count(chr(10), 0, position) + 1}: {message}")

    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        kind, value, _ = tokens[index]
        if (kind, value) == ("p", "}"):
            stack.pop()
            if not stack:
                fail(index, "unbalanced '}'")
            index += 1
            continue
        if (kind, value) == ("p", ";") or kind == "n":
            index += 1
            continue
        if kind == "p":
            fail(index, f"unexpected '{value}'")
        name = value
        index += 1
        while index < len(tokens) and tokens[index][0] == "n":
            index += 1
        if index >= len(tokens):
            fail(index, "file ends inside a statement")
        kind, value, _ = tokens[index]
        if (kind, value) == ("p", ":"):
            index += 1
            words = []
            # A newline also ends a simple attribute, which the memories' files rely on.
            while index < len(tokens) and tokens[index][0] not in ("p", "n"):
                words.append(tokens[index][1])
                index += 1
            if not words:
                fail(index, f"attribute {name} without a value")
            stack[-1].attributes[name] = " ".join(words)
            continue
        if (kind, value) != ("p", "("):
            fail(index, f"'{name}' is neither an attribute nor a group")
        index += 1
        args, current = [], ""
        while index < len(tokens) and tokens[index][:2] != ("p", ")"):
            kind, value, _ = tokens[index]
            if kind == "n":
                pass
            elif (kind, value) == ("p", ","):
                args.append(current)
                current = ""
            elif kind == "p" and value != ":":
                fail(index, f"unexpected '{value}' in the arguments of {name}")
            else:
                current += value
            index += 1
        if current or args:
            args.append(current)
        index += 1
        while index < len(tokens) and tokens[index][0] == "n":
            index += 1
        if index < len(tokens) and tokens[index][:2] == ("p", "{"):
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
    if len(stack) != 1:
        raise CannotRun(f"Liberty {path}: file ends inside group {stack[-1].kind}")
    libraries = root.find("library")
    if not libraries:
        raise CannotRun(f"Liberty {path}: no library group")
    return libraries


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "combinational"
        self.directions = {}
        self.buses = {}
        self.functions = {}
        self.asynchronous = []

    def pin_bits(self, pin):
        return self.buses.get(pin, [pin] if pin in self.directions else None)


def bus_bits(name, group, types):
    bus_type = group.attributes.get("bus_type")
    if bus_type not in types:
        raise CannotRun(f"bus {name} has no known bus_type")
    first = int(types[bus_type].attributes.get("bit_from", "0"))
    last = int(types[bus_type].attributes.get("bit_to", "0"))
    step = -1 if first > last else 1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def walk_groups(group, kinds):
    for child in group.groups:
        if child.kind in kinds:
            yield child
        yield from walk_groups(child, kinds)


def load_cells(paths):
    cells = {}
    for path in paths:
        for library in read_liberty(path):
            library_types = {group.args[0]: group for group in library.find("type") if group.args}
            for group in library.find("cell"):
                if not group.args:
                    continue
                cell = Cell(group.args[0])
                types = dict(library_types)
                types.update({child.args[0]: child for child in group.find("type") if child.args})
                for pin in group.find("pg_pin"):
                    cell.directions[pin.args[0]] = "power"
                for pin in group.find("pin"):
                    add_pin(cell, pin.args[0], pin)
                for bus in group.find("bus"):
                    name = bus.args[0]
                    bits = bus_bits(name, bus, types)
                    cell.buses[name] = bits
                    for bit in bits:
                        cell.directions[bit] = bus.attributes.get("direction", "").strip('"')
                if group.find("memory"):
                    cell.kind = "memory"
                elif "clock_gating_integrated_cell" in group.attributes or group.find("statetable"):
                    cell.kind = "clock_gate"
                else:
                    storage = list(walk_groups(group, ("ff", "latch", "ff_bank", "latch_bank")))
                    if storage:
                        cell.kind = "register"
                    for element in storage:
                        for attribute in ("clear", "preset"):
                            if attribute in element.attributes:
                                tree = parse_function(element.attributes[attribute])
                                entry = (attribute, tree, sorted(function_variables(tree)))
                                if entry not in cell.asynchronous:
                                    cell.asynchronous.append(entry)
                cells[cell.name] = cell
    return cells


def add_pin(cell, name, group):
    direction = group.attributes.get("direction", "").strip('"')
    cell.directions[name] = direction
    if direction in ("output", "inout") and "function" in group.attributes:
        tree = parse_function(group.attributes["function"])
        variables = function_variables(tree)
        if "three_state" in group.attributes:
            variables |= function_variables(parse_function(group.attributes["three_state"]))
        cell.functions[name] = (tree, sorted(variables))


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(r"""
  (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
 |(?P<escaped>\\\S+)
 |(?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
 |(?P<name>[A-Za-z_][A-Za-z0-9_$]*)
 |(?P<number>\d+)
 |(?P<directive>`[A-Za-z_]+[^\n]*)
 |(?P<punct>[()\[\]{}:;,.=\#])
 |(?P<other>.)
""", re.S | re.X)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")
CONSTANT_0 = "1'b0"
CONSTANT_1 = "1'b1"
CONSTANT_X = "1'bx"
CONSTANTS = {CONSTANT_0: 0, CONSTANT_1: 1, CONSTANT_X: None}
DIGIT_BITS = {"b": 1, "o": 3, "h": 4}


class ParseError(Exception):
    def __init__(self, message, position):
        super().__init__(message)
        self.position = position


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = []
        self.inputs = set()
        self.buses = {}
        self.instances = {}
        self.drivers = {}

    def drive(self, net, driver, position):
        if net in self.drivers:
            raise ParseError(f"net {display(net)} has a second driver", position)
        self.drivers[net] = driver


def constant_bits(text, position):
    text = text.replace(" ", "").replace("_", "").lower()
    size, _, rest = text.partition("'")
    rest = rest.lstrip("s")
    base, digits = rest[0], rest[1:]
    if base == "d":
        if not digits.isdigit():
            raise ParseError(f"constant {text} is not a plain decimal", position)
        width = int(size) if size else 32
        bits = [int(bit) for bit in format(int(digits), "b").zfill(width)[-width:]]
    else:
        per_digit = DIGIT_BITS[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [None] * per_digit
            else:
                bits += [int(bit) for bit in format(int(digit, 16), "b").zfill(per_digit)]
        width = int(size) if size else len(bits)
        bits = ([0] * width + bits)[-width:]
    return [CONSTANT_X if bit is None else (CONSTANT_1 if bit else CONSTANT_0) for bit in bits]


def statements(text):
    """Yields each statement of the file as a list of (kind, text, position)."""
    statement = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group()
        if kind == "other":
            raise ParseError(f"unexpected character '{value}'", match.start())
        if kind == "directive":
            if re.match(r"`(timescale|default_nettype|celldefine|endcelldefine)\b", value):
                continue
            raise ParseError(f"compiler directive {value.split()[0]}", match.start())
        if kind == "escaped" and SIMPLE_NAME.match(value[1:]):
            kind, value = "name", value[1:]
        if kind == "name" and value == "endmodule" and not statement:
            yield [(kind, value, match.start())]
            continue
        statement.append((kind, value, match.start()))
        if value == ";" and kind == "punct":
            yield statement
            statement = []
    if statement:
        raise ParseError("file ends inside a statement", statement[0][2])


class Reader:
    def __init__(self, tokens, netlist):
        self.tokens = tokens
        self.index = 0
        self.netlist = netlist

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", self.tokens[-1][2])

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] not in kind):
            expected = f"'{value}'" if value is not None else " or ".join(kind)
            raise ParseError(f"expected {expected}, found '{token[1]}'", token[2])
        self.index += 1
        return token

    def at(self, value):
        return self.peek()[0] == "punct" and self.peek()[1] == value

    def number(self):
        return int(self.take(kind=("number",))[1])

    def identifier(self):
        return self.take(kind=("name", "escaped"))[1]

    def range(self):
        if not self.at("["):
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self):
        """Bits of an expression, most significant first."""
        token = self.peek()
        if token[0] == "punct" and token[1] == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                self.take("{")
                bits = self.concatenation()
                self.take("}")
                self.take("}")
                return bits * count
            bits = self.concatenation()
            self.take("}")
            return bits
        if token[0] == "constant":
            self.index += 1
            return constant_bits(token[1], token[2])
        if token[0] in ("name", "escaped"):
            name = self.identifier()
            declared = self.netlist.buses.get(name)
            if self.at("["):
                self.take("[")
                high = self.number()
                low = high
                if self.at(":"):
                    self.take(":")
                    low = self.number()
                self.take("]")
                if declared is None:
                    raise ParseError(f"select on {display(name)}, which is no declared bus", token[2])
                for bit in (high, low):
                    if not min(declared) <= bit <= max(declared):
                        raise ParseError(f"bit {bit} outside {display(name)}{list(declared)}", token[2])
            elif declared is not None:
                high, low = declared
            else:
                return [name]
            step = -1 if high >= low else 1
            return [(name, bit) for bit in range(high, low + step, step)]
        raise ParseError(f"unreadable expression at '{token[1]}'", token[2])

    def concatenation(self):
        bits = self.expression()
        while self.at(","):
            self.take(",")
            bits += self.expression()
        return bits


def declare(netlist, reader, kind):
    reader.take(kind)
    if reader.peek()[1] in ("wire", "reg", "logic"):
        reader.take()
    declared_range = reader.range()
    names = []
    while True:
        name = reader.identifier()
        names.append(name)
        if declared_range is not None:
            netlist.buses[name] = declared_range
        if not reader.at(","):
            break
        reader.take(",")
        if reader.peek()[1] in ("input", "output", "inout"):
            break
    if kind == "input":
        for name in names:
            if declared_range is None:
                netlist.inputs.add(name)
            else:
                high, low = declared_range
                step = -1 if high >= low else 1
                netlist.inputs.update((name, bit) for bit in range(high, low + step, step))
    if kind in ("supply0", "supply1"):
        for name in names:
            netlist.drive(name, ("constant", 1 if kind == "supply1" else 0), reader.peek()[2])
    return names


def read_netlist(path, cells):
    try:
        text = pathlib.Path(path).read_text(errors="replace")
    except OSError as error:
        raise CannotRun(f"netlist {path}: {error.strerror}")
    lines = [match.start() for match in re.finditer("\n", text)]
    netlist = Netlist()
    unknown = defaultdict(int)
    pending = []
    try:
        ended = False
        for tokens in statements(text):
            if ended:
                raise ParseError("statement after endmodule, the check reads one flat module", tokens[0][2])
            reader = Reader(tokens, netlist)
            first = tokens[0][1] if tokens[0][0] == "name" else None
            if first == "module":
                if netlist.module is not None:
                    raise ParseError("second module, the check reads one flat module", tokens[0][2])
                reader.take("module")
                netlist.module = reader.identifier()
                if reader.at("("):
                    reader.take("(")
                    while not reader.at(")"):
                        if reader.peek()[1] in ("input", "output", "inout"):
                            netlist.ports += declare(netlist, reader, reader.peek()[1])
                        else:
                            netlist.ports.append(reader.identifier())
                            if not reader.at(")"):
                                reader.take(",")
                    reader.take(")")
            elif netlist.module is None:
                raise ParseError("statement outside a module", tokens[0][2])
            elif first == "endmodule":
                ended = True
                continue
            elif first in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                declare(netlist, reader, first)
            elif first == "assign":
                reader.take("assign")
                while True:
                    position = reader.peek()[2]
                    target = reader.expression()
                    reader.take("=")
                    source = reader.expression()
                    if len(target) != len(source):
                        raise ParseError(f"assign of {len(source)} bits to {len(target)}", position)
                    pending.append((target, source, position))
                    if not reader.at(","):
                        break
                    reader.take(",")
            elif tokens[0][0] in ("name", "escaped"):
                read_instance(reader, netlist, cells, unknown)
            else:
                raise ParseError("unreadable statement", tokens[0][2])
            if not (reader.at(";") and reader.index == len(tokens) - 1):
                raise ParseError(f"unreadable text at '{reader.peek()[1]}'", reader.peek()[2])
        if netlist.module is None:
            raise ParseError("no module", 0)
        if not ended:
            raise ParseError("no endmodule", len(text))
        for target, source, position in pending:
            for net, driver in zip(target, source):
                if net in CONSTANTS:
                    raise ParseError("assign to a constant", position)
                netlist.drive(net, ("assign", driver), position)
    except ParseError as error:
        line = bisect.bisect_right(lines, error.position) + 1
        start = lines[line - 2] + 1 if line > 1 else 0
        end = lines[line - 1] if line - 1 < len(lines) else len(text)
        raise CannotRun(f"netlist {path} line {line}: {error}: {text[start:end].strip()[:120]}")
    if unknown:
        listed = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items()))
        raise CannotRun(f"netlist {path}: cells without Liberty: {listed}")
    for net in netlist.inputs:
        if net in netlist.drivers:
            raise CannotRun(f"netlist {path}: input {display(net)} is also driven inside the module")
    return netlist


def read_instance(reader, netlist, cells, unknown):
    cell_name = reader.identifier()
    if reader.at("#"):
        raise ParseError("parameters on a cell instance", reader.peek()[2])
    position = reader.peek()[2]
    instance = reader.identifier()
    if reader.at("["):
        raise ParseError("instance array", reader.peek()[2])
    cell = cells.get(cell_name)
    if cell is None:
        unknown[cell_name] += 1
    connections = {}
    reader.take("(")
    while not reader.at(")"):
        if not reader.at("."):
            raise ParseError("connection by position", reader.peek()[2])
        reader.take(".")
        pin = reader.identifier()
        reader.take("(")
        bits = [] if reader.at(")") else reader.expression()
        reader.take(")")
        if not reader.at(")"):
            reader.take(",")
        if cell is None or not bits:
            continue
        pin_bits = cell.pin_bits(pin)
        if pin_bits is None:
            raise ParseError(f"{cell_name} has no pin {pin}", position)
        if len(pin_bits) != len(bits):
            raise ParseError(f"{len(bits)} bits on {cell_name} pin {pin} of {len(pin_bits)}", position)
        for pin_bit, net in zip(pin_bits, bits):
            connections[pin_bit] = net
            if cell.directions[pin_bit] == "output" or (cell.directions[pin_bit] == "inout" and pin_bit in cell.functions):
                if net in CONSTANTS:
                    raise ParseError(f"output {pin} tied to a constant", position)
                netlist.drive(net, ("cell", instance, pin_bit), position)
    reader.take(")")
    if instance in netlist.instances:
        raise ParseError(f"second instance named {display(instance)}", position)
    netlist.instances[instance] = (cell_name, connections)


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
class Cone:
    def __init__(self):
        self.registers = set()
        self.inputs = set()
        self.constants = set()
        self.memories = set()
        self.clock_gates = set()
        self.problems = []


def trace(netlist, cells, start, cache):
    """Registers, inputs and other sources behind a net, through combinational cells."""
    if start in cache:
        return cache[start]
    cone = Cone()
    seen = set()
    stack = [start]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in CONSTANTS:
            cone.constants.add(CONSTANTS[net])
            continue
        driver = netlist.drivers.get(net)
        if driver is None:
            if net in netlist.inputs:
                cone.inputs.add(net)
            else:
                cone.problems.append(f"net {display(net)} has no driver")
            continue
        if driver[0] == "assign":
            stack.append(driver[1])
            continue
        if driver[0] == "constant":
            cone.constants.add(driver[1])
            continue
        _, instance, pin = driver
        cell_name, connections = netlist.instances[instance]
        cell = cells[cell_name]
        if cell.kind == "register":
            cone.registers.add(instance)
        elif cell.kind == "memory":
            cone.memories.add(instance)
        elif cell.kind == "clock_gate":
            cone.clock_gates.add(instance)
        elif pin not in cell.functions:
            cone.problems.append(f"{cell_name} {display(instance)} pin {pin} has no function")
        elif not cell.functions[pin][1]:
            cone.constants.add(evaluate(cell.functions[pin][0], {}))
        else:
            for variable in cell.functions[pin][1]:
                if variable not in connections:
                    cone.problems.append(f"{display(instance)} input {variable} is not connected")
                else:
                    stack.append(connections[variable])
    cache[start] = cone
    return cone


def constant_value(netlist, cells, start, cache):
    """0 or 1 when a net is tied through combinational cells, else None."""
    stack = [start]
    while stack:
        net = stack[-1]
        if net in cache:
            stack.pop()
            continue
        if net in CONSTANTS:
            cache[net] = CONSTANTS[net]
            stack.pop()
            continue
        driver = netlist.drivers.get(net)
        if driver is None:
            cache[net] = None
            stack.pop()
            continue
        if driver[0] == "assign":
            inputs = [driver[1]]
        elif driver[0] == "constant":
            cache[net] = driver[1]
            stack.pop()
            continue
        else:
            cell_name, connections = netlist.instances[driver[1]]
            cell = cells[cell_name]
            pin = driver[2]
            if cell.kind != "combinational" or pin not in cell.functions:
                cache[net] = None
                stack.pop()
                continue
            inputs = [connections.get(variable) for variable in cell.functions[pin][1]]
        missing = [node for node in inputs if node is not None and node not in cache]
        if missing and net not in stack[:-1]:
            stack.extend(missing)
            continue
        stack.pop()
        if driver[0] == "assign":
            cache[net] = cache.get(driver[1])
        else:
            tree, variables = cell.functions[pin]
            values = {variable: cache.get(connections.get(variable)) for variable in variables}
            cache[net] = evaluate(tree, values)
    return cache[start]


def asynchronous_state(netlist, cells, instance, constants):
    """Each clear or preset pin of a register with its state."""
    cell_name, connections = netlist.instances[instance]
    states = []
    for attribute, tree, variables in cells[cell_name].asynchronous:
        values = {}
        for variable in variables:
            net = connections.get(variable)
            values[variable] = None if net is None else constant_value(netlist, cells, net, constants)
        result = evaluate(tree, values)
        for variable in variables:
            net = connections.get(variable)
            if result == 0:
                state = f"tied {values[variable]}"
            elif result == 1:
                state = f"tied {values[variable]}, {attribute} held"
            elif net is None:
                state = "unconnected"
            else:
                state = f"net {display(net)}"
            states.append((variable, net, state, result))
    return states


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def table(rows, header, indent="  "):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells_text = [str(value).ljust(width) for value, width in zip(row, widths)]
        lines.append((indent + "  ".join(cells_text)).rstrip())
    return lines


def group_label(cell, group):
    bits = cell.buses.get(group)
    if bits:
        return f"{group}[{bits[0].split('[')[1][:-1]}:{bits[-1].split('[')[1][:-1]}]"
    return group


def check(arguments):
    started = time.time()
    out = []
    exceptions = list(zip(arguments.allow, arguments.reason))
    if len(arguments.allow) != len(arguments.reason):
        raise CannotRun("every --allow needs exactly one --reason")

    liberty = arguments.liberty or DEFAULT_LIBERTY
    cells = load_cells(liberty)
    netlist = read_netlist(arguments.netlist, cells)
    memories = sorted((name for name, (cell, _) in netlist.instances.items() if cells[cell].kind == "memory"),
                      key=display)
    registers_total = sum(1 for cell, _ in netlist.instances.values() if cells[cell].kind == "register")
    out.append(f"memory_reset_check: netlist {arguments.netlist}, module {netlist.module}")
    out.append(f"memory_reset_check: {len(netlist.instances)} cells, {registers_total} registers, "
               f"{len(memories)} memories, Liberty {len(liberty)} files")
    if not memories:
        raise CannotRun("no memory macro in the netlist")
    if arguments.memories is not None and len(memories) != arguments.memories:
        raise CannotRun(f"{len(memories)} memories found, {arguments.memories} expected")

    cones = {}
    constants = {}
    statuses = {}
    problems = []
    empty = []
    by_memory = {}
    reset_sources = {}
    allowed_by = defaultdict(set)
    allowed_reach = defaultdict(lambda: defaultdict(int))

    def status_of(register):
        if register in statuses:
            return statuses[register]
        states = asynchronous_state(netlist, cells, register, constants)
        bad = [state for state in states if state[3] != 0]
        if not bad:
            status = "clean"
        else:
            matched = [index for index, (pattern, _) in enumerate(exceptions)
                       if fnmatch.fnmatchcase(display(register), pattern)]
            status = "allowed" if matched else "violation"
            for index in matched:
                allowed_by[index].add(register)
            for _, net, _, _ in bad:
                if net is not None and net not in reset_sources:
                    cone = trace(netlist, cells, net, cones)
                    reset_sources[net] = sorted(display(name) for name in cone.inputs) + \
                        sorted(display(name) for name in cone.registers)
        statuses[register] = (status, states)
        return statuses[register]

    for memory in memories:
        cell_name, connections = netlist.instances[memory]
        cell = cells[cell_name]
        groups = []
        for group in PIN_GROUPS:
            bits = cell.pin_bits(group)
            if not bits:
                raise CannotRun(f"{cell_name} has no pin {group}")
            registers = set()
            others = set()
            for bit in bits:
                if cell.directions.get(bit) != "input":
                    raise CannotRun(f"{cell_name} pin {bit} is no input")
                net = connections.get(bit)
                if net is None:
                    problems.append(f"{display(memory)} pin {bit} is not connected")
                    continue
                cone = trace(netlist, cells, net, cones)
                problems += [f"{display(memory)} {bit}: {problem}" for problem in cone.problems]
                if not cone.registers:
                    empty.append(f"{display(memory)} {bit}")
                registers |= cone.registers
                others |= {f"input {display(name)}" for name in cone.inputs}
                others |= {f"memory {display(name)}" for name in cone.memories}
                others |= {f"clock gate {display(name)}" for name in cone.clock_gates}
                others |= {f"constant {'x' if value is None else value}" for value in cone.constants}
            groups.append((group, group_label(cell, group), sorted(registers, key=display), sorted(others)))
        by_memory[memory] = (cell_name, groups)

    # Per memory and pin group
    count = {"violation": defaultdict(set), "allowed": defaultdict(set)}
    for memory, (cell_name, groups) in by_memory.items():
        out.append("")
        out.append(f"Memory {display(memory)} ({cell_name})")
        summary = []
        for group, label, registers, others in groups:
            marks = [status_of(register)[0] for register in registers]
            for register, mark in zip(registers, marks):
                if mark in count:
                    count[mark][memory].add(register)
                if mark == "allowed":
                    allowed_reach[register][group] += 1
            summary.append((label, len(registers), marks.count("violation"), marks.count("allowed"),
                            ", ".join(others) or "-"))
        out += table(summary, ("Pins", "Registers", "Violations", "Allowed", "Other sources"))
        for group, label, registers, others in groups:
            out.append("")
            out.append(f"  {label}")
            rows = []
            for register in registers:
                status, states = status_of(register)
                asynchronous = "; ".join(f"{pin} {state}" for pin, _, state, _ in states) or "none"
                rows.append((display(register), netlist.instances[register][0], asynchronous, status))
            out += table(rows, ("Register", "Cell", "Clear and preset", "Status"), "    ") if rows \
                else ["    no register"]

    # Violations by memory
    violations = {register for registers in count["violation"].values() for register in registers}
    out.append("")
    out.append("Violations by memory")
    rows = []
    for memory, (cell_name, groups) in by_memory.items():
        pins = [label for group, label, registers, _ in groups
                if any(statuses[register][0] == "violation" for register in registers)]
        rows.append((display(memory), len(count["violation"][memory]), len(count["allowed"][memory]),
                     " ".join(pins) or "-"))
    out += table(rows, ("Memory", "Violations", "Allowed", "Pins with violations"))
    if violations:
        out.append("")
        out.append("Registers in violation")
        rows = []
        for register in sorted(violations, key=display):
            reach = [display(memory) for memory in by_memory if register in count["violation"][memory]]
            reach = f"all {len(reach)}" if len(reach) == len(by_memory) > 1 else ", ".join(reach)
            states = [f"{pin} {state}" for pin, _, state, result in statuses[register][1] if result != 0]
            rows.append((display(register), netlist.instances[register][0], "; ".join(states), reach))
        out += table(rows, ("Register", "Cell", "Clear and preset", "Memories"))

    # Reset nets
    if reset_sources:
        out.append("")
        out.append("Nets on clear and preset pins, with the inputs and registers behind them")
        grouped = defaultdict(list)
        for net, sources in reset_sources.items():
            grouped[tuple(sources)].append(display(net))
        rows = [(len(nets), ", ".join(sorted(nets)[:3]) + (" ..." if len(nets) > 3 else ""), ", ".join(sources) or "-")
                for sources, nets in sorted(grouped.items())]
        out += table(rows, ("Nets", "Examples", "Sources"))

    # Exceptions
    stale = []
    if exceptions:
        out.append("")
        out.append("Allowed registers")
        for index, (pattern, reason) in enumerate(exceptions):
            matched = sorted(allowed_by[index], key=display)
            out.append(f"  {pattern}: {len(matched)} registers")
            out.append(f"    reason: {reason}")
            if not matched:
                stale.append(pattern)
                out.append("    stale: no register in a memory cone needs this exception")
            rows = []
            for register in matched:
                reach = ", ".join(f"{group} of {number}" for group, number in allowed_reach[register].items())
                rows.append((display(register), netlist.instances[register][0], reach))
            if rows:
                out += table(rows, ("Register", "Cell", "Pins, with the number of memories"), "    ")

    # Verdict
    out.append("")
    if problems:
        out += [f"memory_reset_check: {problem}" for problem in sorted(set(problems))[:50]]
    if empty:
        out += [f"memory_reset_check: no register behind {pin}" for pin in empty[:50]]
    allowed_total = len(set().union(*allowed_by.values()))
    checked = len(statuses)
    out.append(f"memory_reset_check: {checked} registers in the cones of {len(memories)} memories, "
               f"{len(violations)} violations, {allowed_total} allowed, {len(stale)} stale exceptions, "
               f"{time.time() - started:.1f} s")
    if problems or empty:
        verdict = (f"CANNOT RUN: {len(set(problems))} unresolved nets or pins and {len(empty)} memory pins "
                   "without a register")
        status = 2
    elif violations or stale:
        verdict = "FAIL"
        status = 1
    else:
        verdict = "PASS"
        status = 0
    out.append(f"memory_reset_check: {verdict}")
    return status, out


def main():
    parser = argparse.ArgumentParser(description="Registers with asynchronous clear or preset in the enable, "
                                     "write enable and address cones of every memory macro")
    parser.add_argument("--netlist", required=True, help="flat gate-level Verilog")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file, repeated; the kit's slow cells, pads and both memories by default")
    parser.add_argument("--memories", type=int, help="number of memory macros the netlist must hold")
    parser.add_argument("--allow", action="append", default=[], metavar="GLOB",
                        help="register instances excused from the rule, each with one --reason")
    parser.add_argument("--reason", action="append", default=[], metavar="TEXT")
    parser.add_argument("--report", help="copy of the report")
    arguments = parser.parse_args()
    try:
        status, lines = check(arguments)
    except CannotRun as failure:
        status, lines = 2, [f"memory_reset_check: CANNOT RUN: {failure}"]
    except Exception as error:
        status, lines = 2, [f"memory_reset_check: CANNOT RUN: {type(error).__name__}: {error}"]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        report = pathlib.Path(arguments.report)
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
