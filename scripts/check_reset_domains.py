#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import itertools
import re
import sys

X = 2
# A cone whose value is unknown in three-valued simulation is enumerated when it has at most this many inputs.
ENUMERATED_INPUTS = 20
RESET_PORTS_MOST = 6


class CheckError(Exception):
    pass


# BOOLEAN FUNCTIONS
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|([!'()&*|+^]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise CheckError(f"function '{text}' cannot be parsed at '{text[position:]}'")
        position = match.end()
        name, constant, symbol = match.groups()
        tokens.append(("name", name) if name else ("const", int(constant)) if constant else ("symbol", symbol))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else ("end", None)

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        terms = [both()]
        while peek() in (("symbol", "|"), ("symbol", "+")):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def both():
        terms = [exclusive()]
        while True:
            token = peek()
            if token in (("symbol", "&"), ("symbol", "*")):
                take()
            elif not (token[0] in ("name", "const") or token in (("symbol", "!"), ("symbol", "("))):
                break
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        node = unary()
        while peek() == ("symbol", "^"):
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == ("symbol", "!"):
            take()
            return ("not", unary())
        kind, value = take()
        if kind == "name":
            node = ("pin", value)
        elif kind == "const":
            node = ("const", value)
        elif (kind, value) == ("symbol", "("):
            node = either()
            if take() != ("symbol", ")"):
                raise CheckError(f"function '{text}' has an unclosed parenthesis")
        else:
            raise CheckError(f"function '{text}' cannot be parsed at {value!r}")
        while peek() == ("symbol", "'"):
            take()
            node = ("not", node)
        return node

    node = either()
    if index != len(tokens):
        raise CheckError(f"function '{text}' has text after its end")
    return node


def function_pins(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    if node[0] == "not":
        return function_pins(node[1])
    if node[0] == "xor":
        return function_pins(node[1]) | function_pins(node[2])
    return set().union(*(function_pins(term) for term in node[1]))


def ternary(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        value = ternary(node[1], values)
        return X if value == X else 1 - value
    if kind == "xor":
        left = ternary(node[1], values)
        right = ternary(node[2], values)
        return X if X in (left, right) else left ^ right
    # A controlling value decides at once; otherwise any unknown term leaves the result unknown.
    controlling = 0 if kind == "and" else 1
    result = 1 - controlling
    for term in node[1]:
        value = ternary(term, values)
        if value == controlling:
            return value
        if value == X:
            result = X
    return result


# Values as bit vectors, one bit for each assignment of a cone's inputs.
def bitwise(node, values, mask):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return mask ^ bitwise(node[1], values, mask)
    if kind == "xor":
        return bitwise(node[1], values, mask) ^ bitwise(node[2], values, mask)
    result = mask if kind == "and" else 0
    for term in node[1]:
        if kind == "and":
            result &= bitwise(term, values, mask)
        else:
            result |= bitwise(term, values, mask)
    return result


def sensitive(node, pin, values):
    """Whether some assignment of the unknown pins lets pin change the function's value."""
    free = sorted(name for name in function_pins(node) if values.get(name, X) == X and name != pin)
    if len(free) > 12:
        return True
    for assignment in itertools.product((0, 1), repeat=len(free)):
        trial = dict(values)
        trial.update(zip(free, assignment))
        trial[pin] = 0
        low = ternary(node, trial)
        trial[pin] = 1
        if low != ternary(node, trial):
            return True
    return False


# LIBERTY
GROUP_OPEN = re.compile(r"^(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{(.*)$")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.pin_attributes = {}
        self.state = None
        self.table = None
        self.gating = None
        self.latch = False
        self.bus = False
        self.kind = None
        self.fault = None


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read().replace("\\\n", " ")
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        stack = []
        cell = None
        for line in text.splitlines():
            line = line.strip()
            if not line:
                continue
            if "{" not in line and "}" not in line and (cell is None or len(stack) > 3):
                continue
            opened = GROUP_OPEN.match(line) if "{" in line else None
            rest = line
            if opened:
                kind, argument, rest = opened.groups()
                argument = argument.strip('"')
                stack.append((kind, argument))
                if len(stack) == 2 and kind == "cell":
                    cell = Cell(argument) if argument in wanted else None
                    if cell:
                        cells[argument] = cell
                elif len(stack) == 3 and cell:
                    if kind == "pin":
                        cell.pin_attributes[argument] = {}
                    elif kind == "ff":
                        if cell.state:
                            cell.fault = "it has two ff groups"
                        cell.state = {"variables": [name.strip() for name in argument.split(",")]}
                    elif kind == "latch":
                        cell.latch = True
                    elif kind == "statetable":
                        columns = [part.strip().strip('"').split() for part in argument.split(",")]
                        cell.table = {"inputs": columns[0], "outputs": columns[1]}
                    elif kind in ("bus", "bundle"):
                        cell.bus = True
            if cell and 2 <= len(stack) <= 3:
                for name, value in ATTRIBUTE.findall(rest):
                    value = value.strip('"')
                    kind, argument = stack[-1]
                    if len(stack) == 2:
                        if name == "clock_gating_integrated_cell":
                            cell.gating = value
                    elif kind == "pin":
                        cell.pin_attributes[argument][name] = value
                    elif kind == "ff":
                        cell.state[name] = value
                    elif kind == "statetable" and name == "table":
                        cell.table["rows"] = value
            for _ in range(rest.count("}")):
                if not stack:
                    raise CheckError(f"{path}: unbalanced braces")
                if len(stack) == 2:
                    cell = None
                stack.pop()
        if stack:
            raise CheckError(f"{path}: unbalanced braces")
    for cell in cells.values():
        classify(cell)
    return cells


def classify(cell):
    if cell.fault:
        return
    for pin, attributes in cell.pin_attributes.items():
        direction = attributes.get("direction")
        if direction in ("input", "output"):
            cell.directions[pin] = direction
        elif direction != "internal":
            cell.fault = f"pin {pin} has direction {direction}"
            return
        if direction == "output" and "three_state" in attributes:
            cell.fault = f"output {pin} is three-state"
            return
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    if cell.bus:
        cell.fault = "it has a bus pin"
    elif cell.latch:
        cell.fault = "it is a latch, whose enable and data this check does not judge"
    elif cell.state:
        state = cell.state
        for key in ("clocked_on", "next_state"):
            if key not in state:
                cell.fault = f"its ff group has no {key}"
                return
        for key in ("clocked_on", "next_state", "clear", "preset"):
            if key in state:
                state[key] = parse_function(state[key])
        for pin in outputs:
            if "function" not in cell.pin_attributes[pin]:
                cell.fault = f"output {pin} has no function"
                return
            cell.functions[pin] = parse_function(cell.pin_attributes[pin]["function"])
        cell.kind = "flop"
    elif cell.gating:
        gate_cell(cell)
    else:
        for pin in outputs:
            if "function" not in cell.pin_attributes[pin]:
                cell.fault = f"output {pin} has no function"
                return
            cell.functions[pin] = parse_function(cell.pin_attributes[pin]["function"])
            unknown = function_pins(cell.functions[pin]) - set(cell.directions)
            if unknown:
                cell.fault = f"output {pin} reads {', '.join(sorted(unknown))}, which are not input pins"
                return
        cell.kind = "logic"


def gate_cell(cell):
    """The enable of a clock gate, read from its state table as the latch's value while the clock is low."""
    roles = {}
    for pin, attributes in cell.pin_attributes.items():
        for role in ("clock", "enable", "test", "out"):
            if attributes.get(f"clock_gate_{role}_pin") == "true":
                roles[role] = pin
    if not {"clock", "enable", "out"} <= set(roles) or not cell.table or "rows" not in cell.table:
        cell.fault = f"clock gate of type {cell.gating} without clock, enable and output pins and a state table"
        return
    inputs = cell.table["inputs"]
    if roles["clock"] not in inputs:
        cell.fault = "its state table does not read the clock pin"
        return
    controls = [pin for pin in inputs if pin != roles["clock"]]
    enable = {}
    for row in cell.table["rows"].split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            cell.fault = f"state table row '{row.strip()}' cannot be parsed"
            return
        levels = dict(zip(inputs, fields[0]))
        if levels[roles["clock"]] != "L":
            continue
        if fields[2] not in (["L"], ["H"]):
            cell.fault = f"state table row '{row.strip()}' leaves the latch unknown with the clock low"
            return
        choices = [("0", "1") if levels[pin] == "-" else {"L": ("0",), "H": ("1",)}.get(levels[pin], ())
                   for pin in controls]
        for assignment in itertools.product(*choices):
            enable[tuple(int(value) for value in assignment)] = 1 if fields[2] == ["H"] else 0
    if len(enable) != 2 ** len(controls):
        cell.fault = "its state table does not cover every enable with the clock low"
        return
    cell.state = {"controls": controls, "enable": enable, "clock": roles["clock"], "out": roles["out"]}
    cell.kind = "gate"


def gate_enable(cell, values):
    controls = cell.state["controls"]
    free = [index for index, pin in enumerate(controls) if values[pin] == X]
    seen = set()
    for assignment in itertools.product((0, 1), repeat=len(free)):
        levels = [values[pin] for pin in controls]
        for index, value in zip(free, assignment):
            levels[index] = value
        seen.add(cell.state["enable"][tuple(levels)])
    return seen.pop() if len(seen) == 1 else X


# NETLIST
NETLIST_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\(\S+)|([A-Za-z_][\w$]*)"
                           r"|(\d*'[sS]?[bBhHoOdD][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)
DIRECTIONS = ("input", "output", "inout", "wire", "reg", "tri")


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = []


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHoOdD])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        raise CheckError(f"constant {text} cannot be read")
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    if base.lower() == "d":
        if "x" in digits or "z" in digits:
            raise CheckError(f"constant {text} cannot be read")
        bits = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base.lower()]
        bits = "".join(digit * size if digit in "xz" else bin(int(digit, 16))[2:].zfill(size) for digit in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + ("x" if bit in "xz" else bit) for bit in bits]


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    try:
        return parse_netlist(path, text)
    except (IndexError, ValueError):
        raise CheckError(f"{path}: a statement cannot be read, or the file ends inside one")


def parse_netlist(path, text):
    tokens = []
    for match in NETLIST_TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped))
        elif name is not None:
            tokens.append(("name", name))
        elif number is not None:
            tokens.append(("number", number))
        elif symbol is not None:
            tokens.append(("symbol", symbol))
    netlist = Netlist()
    index = 0

    def expect(symbol):
        nonlocal index
        if index >= len(tokens) or tokens[index] != ("symbol", symbol):
            found = tokens[index][1] if index < len(tokens) else "the end"
            raise CheckError(f"{path}: '{symbol}' expected, {found!r} found")
        index += 1

    def bits():
        nonlocal index
        kind, value = tokens[index]
        if (kind, value) == ("symbol", "{"):
            index += 1
            result = []
            while True:
                result += bits()
                if tokens[index] == ("symbol", ","):
                    index += 1
                    continue
                expect("}")
                return result
        if kind == "number":
            index += 1
            return constant_bits(value)
        if kind != "name":
            raise CheckError(f"{path}: connection expected, {value!r} found")
        index += 1
        if tokens[index] == ("symbol", "["):
            index += 1
            high = int(tokens[index][1])
            index += 1
            low = high
            if tokens[index] == ("symbol", ":"):
                low = int(tokens[index + 1][1])
                index += 2
            expect("]")
        elif value in netlist.vectors:
            high, low = netlist.vectors[value]
        else:
            return [value]
        step = -1 if high >= low else 1
        return [f"{value}[{bit}]" for bit in range(high, low + step, step)]

    while index < len(tokens):
        kind, value = tokens[index]
        if (kind, value) == ("name", "module"):
            if netlist.name:
                raise CheckError(f"{path}: more than one module; only a flat netlist can be checked")
            netlist.name = tokens[index + 1][1]
            index += 2
            while tokens[index] != ("symbol", ";"):
                index += 1
            index += 1
        elif (kind, value) == ("name", "endmodule"):
            index += 1
        elif kind == "name" and value in DIRECTIONS:
            index += 1
            span = None
            if tokens[index] == ("symbol", "["):
                span = (int(tokens[index + 1][1]), int(tokens[index + 3][1]))
                if tokens[index + 2] != ("symbol", ":"):
                    raise CheckError(f"{path}: range of a {value} declaration cannot be read")
                index += 4
                expect("]")
            while True:
                name = tokens[index][1]
                index += 1
                if span:
                    netlist.vectors[name] = span
                if value in ("input", "output", "inout"):
                    netlist.ports[name] = value
                if tokens[index] == ("symbol", ","):
                    index += 1
                    continue
                expect(";")
                break
        elif (kind, value) == ("name", "assign"):
            index += 1
            left = bits()
            expect("=")
            right = bits()
            expect(";")
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
            netlist.assigns += list(zip(left, right))
        elif kind == "name":
            master = value
            index += 1
            if tokens[index] == ("symbol", "#"):
                raise CheckError(f"{path}: instance of {master} has parameters")
            name = tokens[index][1]
            index += 1
            expect("(")
            pins = {}
            while tokens[index] != ("symbol", ")"):
                expect(".")
                pin = tokens[index][1]
                index += 1
                expect("(")
                pins[pin] = [] if tokens[index] == ("symbol", ")") else bits()
                expect(")")
                if tokens[index] == ("symbol", ","):
                    index += 1
            expect(")")
            expect(";")
            if name in netlist.instances:
                raise CheckError(f"{path}: instance {name} twice")
            netlist.instances[name] = (master, pins)
        else:
            raise CheckError(f"{path}: statement cannot be read at {value!r}")
    if not netlist.name or not netlist.instances:
        raise CheckError(f"{path}: no module with instances")
    return netlist


# CONNECTIVITY
class Design:
    def __init__(self, netlist, cells, blackboxes):
        self.netlist = netlist
        self.master = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.box_pins = {}
        self.inputs = set()
        for port, direction in netlist.ports.items():
            if direction == "inout":
                raise CheckError(f"port {port} is inout")
            for bit in self.port_bits(port):
                if direction == "input":
                    self.drive(bit, ("input", port))
                    self.inputs.add(bit)
                else:
                    self.loads.setdefault(bit, []).append(("output", port))
        for name, (master, pins) in netlist.instances.items():
            if master in blackboxes:
                for pin, nets in pins.items():
                    for net in nets:
                        self.box_pins.setdefault(net, []).append((name, pin))
                continue
            cell = cells.get(master)
            if cell is None and not any(pins.values()):
                continue
            if cell is None:
                raise CheckError(f"{name}: cell {master} is in no Liberty file read")
            if cell.fault:
                raise CheckError(f"{name}: cell {master} cannot be judged: {cell.fault}")
            self.master[name] = cell
            self.pins[name] = {}
            for pin, nets in pins.items():
                if pin not in cell.directions:
                    raise CheckError(f"{name}: {master} has no signal pin {pin}")
                if len(nets) > 1:
                    raise CheckError(f"{name}: pin {pin} takes {len(nets)} bits")
                if not nets:
                    continue
                self.pins[name][pin] = nets[0]
                if cell.directions[pin] == "output":
                    self.drive(nets[0], ("cell", name, pin))
                else:
                    self.loads.setdefault(nets[0], []).append(("cell", name, pin))
        for left, right in netlist.assigns:
            self.drive(left, ("assign", right))
            self.loads.setdefault(right, []).append(("assign", left))
        # Nets that no cell or port drives are driven by the black box on them.
        for net, pins in self.box_pins.items():
            if net not in self.drivers and not net.startswith("1'b"):
                self.drivers[net] = ("box",) + pins[0]
            else:
                for name, pin in pins:
                    self.loads.setdefault(net, []).append(("box", name, pin))

    def port_bits(self, port):
        if port not in self.netlist.vectors:
            return [port]
        high, low = self.netlist.vectors[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]

    def drive(self, net, driver):
        if net.startswith("1'b"):
            raise CheckError(f"constant {net} is driven by {driver}")
        if net in self.drivers:
            raise CheckError(f"net {net} has two drivers, {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def kind(self, name):
        return self.master[name].kind

    def net(self, name, pin):
        net = self.pins[name].get(pin)
        if net is None:
            raise CheckError(f"{name}: input {pin} is not connected")
        return net

    def logic_inputs(self, net):
        """The nets that a logic cell or an assign reads to drive net; None for any other driver."""
        driver = self.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "assign":
            return [driver[1]]
        if driver[0] == "cell" and self.kind(driver[1]) == "logic":
            cell = self.master[driver[1]]
            return [self.net(driver[1], pin) for pin in sorted(function_pins(cell.functions[driver[2]]))]
        return None

    def cone_inputs(self, nets, fixed):
        """Nets where the logic cones of nets end: ports, register and black box outputs, fixed nets."""
        leaves = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            inputs = None if net in fixed or net.startswith("1'b") else self.logic_inputs(net)
            if inputs is None:
                leaves.add(net)
            else:
                stack += inputs
        return leaves


# EVALUATION
class Scenario:
    """Three-valued values of nets with some nets fixed and every other cone input unknown."""

    def __init__(self, design, fixed):
        self.design = design
        self.fixed = dict(fixed)
        self.values = {}
        self.sensitivity = {}

    def value(self, net):
        if net in self.fixed:
            return self.fixed[net]
        if net.startswith("1'b"):
            return X if net == "1'bx" else int(net[3])
        if net in self.values:
            if self.values[net] is None:
                raise CheckError(f"combinational loop through net {net}")
            return self.values[net]
        driver = self.design.drivers.get(net)
        if driver is None:
            raise CheckError(f"net {net} has no driver")
        self.values[net] = None
        if driver[0] == "assign":
            result = self.value(driver[1])
        elif driver[0] == "cell" and self.design.kind(driver[1]) == "logic":
            result = self.cell_output(driver[1], driver[2])
        else:
            result = X
        self.values[net] = result
        return result

    def pin_values(self, name, node):
        return {pin: self.value(self.design.net(name, pin)) for pin in function_pins(node)}

    def cell_output(self, name, pin):
        node = self.design.master[name].functions[pin]
        return ternary(node, self.pin_values(name, node))

    def flop_value(self, name, key):
        """A flop's next state, clear or preset, with its own state unknown."""
        cell = self.design.master[name]
        node = cell.state[key]
        values = {pin: X if pin in cell.state["variables"] else self.value(self.design.net(name, pin))
                  for pin in function_pins(node)}
        return ternary(node, values)

    def passes(self, name, pin):
        """Whether a pin can change its cell's outputs, or a flop's next state, clear or preset, given the known nets."""
        key = (name, pin)
        if key not in self.sensitivity:
            cell = self.design.master[name]
            if cell.kind == "logic":
                nodes = list(cell.functions.values())
            elif cell.kind == "flop":
                nodes = [cell.state[part] for part in ("next_state", "clear", "preset") if part in cell.state]
            else:
                nodes = []
            variables = cell.state["variables"] if cell.kind == "flop" else []
            values = {}
            for node in nodes:
                for node_pin in function_pins(node):
                    values[node_pin] = X if node_pin in variables else self.value(self.design.net(name, node_pin))
            self.sensitivity[key] = any(pin in function_pins(node) and sensitive(node, pin, values) for node in nodes)
        return self.sensitivity[key]

    def gate_value(self, name):
        cell = self.design.master[name]
        return gate_enable(cell, {pin: self.value(self.design.net(name, pin)) for pin in cell.state["controls"]})


def enumerate_cone(design, scenario, roots, evaluate):
    """Whether evaluate() is constant over every assignment of the cone's unknown inputs; None when too many."""
    fixed = {net for net in scenario.fixed}
    leaves = sorted(net for net in design.cone_inputs(roots, fixed) if scenario.value(net) == X)
    if len(leaves) > ENUMERATED_INPUTS:
        return None
    size = 1 << len(leaves)
    mask = (1 << size) - 1
    values = {}
    for position, net in enumerate(leaves):
        # Input i is 1 in every assignment whose bit i is set: blocks of 2^i zeros and ones, repeated.
        period = 2 << position
        pattern = ((1 << (period >> 1)) - 1) << (period >> 1)
        while period < size:
            pattern |= pattern << period
            period <<= 1
        values[net] = pattern

    def net_value(net):
        if net in values:
            return values[net]
        known = scenario.value(net)
        if known != X:
            values[net] = mask if known else 0
            return values[net]
        driver = design.drivers[net]
        if driver[0] == "assign":
            values[net] = net_value(driver[1])
        else:
            name, pin = driver[1], driver[2]
            node = design.master[name].functions[pin]
            values[net] = bitwise(node, {name_pin: net_value(design.net(name, name_pin))
                                         for name_pin in function_pins(node)}, mask)
        return values[net]

    result = evaluate(net_value, mask)
    return result in (0, mask)


# RESETS
class Reset:
    def __init__(self, name, net, clock):
        self.name = name
        self.net = net
        self.clock = clock
        self.level = None
        self.combinations = set()
        self.implies = []


def synchronizer_groups(design, pattern):
    groups = {}
    for name in design.netlist.instances:
        parts = name.split(".")
        for depth, part in enumerate(parts[:-1]):
            if fnmatch.fnmatchcase(part, pattern):
                groups.setdefault(".".join(parts[:depth + 1]), []).append(name)
                break
    return groups


def find_resets(design, pattern, constants):
    groups = synchronizer_groups(design, pattern)
    if not groups:
        raise CheckError(f"no instance matches the synchronizer pattern {pattern}")
    quiet = Scenario(design, constants)
    synchronizers = []
    for group, members in sorted(groups.items()):
        # Logic whose every output goes back into the synchronizer, such as an inverter between stages, is its own.
        inside = set(members)
        grown = True
        while grown:
            grown = False
            for net, driver in design.drivers.items():
                if driver[0] != "cell" or driver[1] in inside or design.kind(driver[1]) != "logic":
                    continue
                loads = design.loads.get(net, [])
                if loads and all(load[0] == "cell" and load[1] in inside for load in loads):
                    inside.add(driver[1])
                    grown = True
        outputs = set()
        for name in inside:
            if name not in design.master:
                continue
            for pin, net in design.pins[name].items():
                if design.master[name].directions[pin] != "output" or quiet.value(net) != X:
                    continue
                for load in design.loads.get(net, []):
                    if load[0] != "cell" or load[1] not in inside and (design.kind(load[1]) == "gate"
                                                                        or quiet.passes(load[1], load[2])):
                        outputs.add(net)
        if len(outputs) != 1:
            raise CheckError(f"synchronizer {group} has {len(outputs)} outputs, one expected")
        output = outputs.pop()
        stages = sorted(net_driver[1] for net_driver in
                        (design.drivers.get(net) for net in design.cone_inputs([output], {}))
                        if net_driver and net_driver[0] == "cell" and net_driver[1] in inside
                        and design.kind(net_driver[1]) == "flop")
        if not stages:
            raise CheckError(f"synchronizer {group}: no flop of its own drives its output {output}")
        clocks = {design.net(stage, pin) for stage in stages
                  for pin in function_pins(design.master[stage].state["clocked_on"])}
        asynchronous = [(stage, key) for stage in stages for key in ("clear", "preset")
                        if key in design.master[stage].state and quiet.flop_value(stage, key) != 0]
        synchronizers.append((group, output, stages, sorted(clocks), asynchronous))

    # Reset ports: the inputs that reach the asynchronous pins of the last stages.
    ports = set()
    for group, output, stages, clocks, asynchronous in synchronizers:
        for stage, key in asynchronous:
            nets = [design.net(stage, pin) for pin in function_pins(design.master[stage].state[key])]
            ports |= {net for net in design.cone_inputs(nets, constants) if net in design.inputs}
    ports = sorted(ports)
    if not ports:
        raise CheckError("no reset port reaches an asynchronous pin of a synchronizer")
    if len(ports) > RESET_PORTS_MOST:
        raise CheckError(f"{len(ports)} reset ports ({', '.join(ports)}), at most {RESET_PORTS_MOST} are enumerated")

    synchronized = []
    edge_resets = []
    for group, output, stages, clocks, asynchronous in synchronizers:
        if not asynchronous:
            edge_resets.append(group)
            continue
        reset = Reset(group, output, " ".join(clocks))
        for combination in itertools.product((0, 1), repeat=len(ports)):
            fixed = dict(constants)
            fixed.update(zip(ports, combination))
            scenario = Scenario(design, fixed)
            asserted = {}
            for stage, key in asynchronous:
                value = scenario.flop_value(stage, key)
                if value == X:
                    raise CheckError(f"synchronizer {group}: the {key} of {stage} is unknown with "
                                     f"{combination_text(ports, combination)}")
                if value:
                    asserted.setdefault(stage, set()).add(key)
            if not asserted:
                continue
            if any(len(keys) > 1 for keys in asserted.values()):
                raise CheckError(f"synchronizer {group}: a last stage is both cleared and set with "
                                 f"{combination_text(ports, combination)}")
            # The last stages as their clear or preset leaves them, the others unknown.
            for stage, keys in asserted.items():
                cell = design.master[stage]
                state = 1 if keys == {"preset"} else 0
                for pin, node in cell.functions.items():
                    values = {name: X for name in function_pins(node)}
                    values.update(zip(cell.state["variables"], (state, 1 - state)))
                    if pin in design.pins[stage]:
                        fixed[design.pins[stage][pin]] = ternary(node, values)
            level = Scenario(design, fixed).value(output)
            if level == X:
                continue
            if reset.level not in (None, level):
                raise CheckError(f"synchronizer {group}: its output {output} is asserted at both levels")
            reset.level = level
            reset.combinations.add(combination)
        # Stages without a clear can hold the output until a clock edge.
        if reset.combinations:
            synchronized.append(reset)
        else:
            edge_resets.append(group)

    # A reset port is itself a reset that asserts asynchronously, at the level that it has whenever some
    # synchronizer is asserted.
    resets = list(synchronized)
    for position, port in enumerate(ports):
        levels = set()
        for reset in synchronized:
            values = {combination[position] for combination in reset.combinations}
            if len(values) == 1:
                levels |= values
        if len(levels) != 1:
            raise CheckError(f"reset port {port} asserts synchronizers at {len(levels)} levels, one expected")
        reset = Reset(port, port, None)
        reset.level = levels.pop()
        reset.combinations = {combination for combination in itertools.product((0, 1), repeat=len(ports))
                              if combination[position] == reset.level}
        resets.append(reset)
    for reset in resets:
        reset.implies = [other for other in resets if other is not reset and reset.combinations <= other.combinations]
    return resets, ports, edge_resets


def combination_text(ports, combination):
    return ", ".join(f"{port}={value}" for port, value in zip(ports, combination))


def assertion_text(ports, combinations):
    """The combinations of the reset ports that assert a reset, as one port's level where that says it all."""
    for position, port in enumerate(ports):
        for level in (0, 1):
            if combinations == {combination for combination in itertools.product((0, 1), repeat=len(ports))
                                if combination[position] == level}:
                return f"{port}={level}"
    return " or ".join(sorted(combination_text(ports, combination) for combination in combinations))


# CHECK
class Checker:
    def __init__(self, design, constants, resets):
        self.design = design
        self.constants = constants
        self.reset_nets = {reset.net for reset in resets}
        self.quiet = Scenario(design, constants)
        self.checked = set()
        self.violations = []
        self.notes = []
        self.reset_in_cone = {}

    def reach(self, start, fixed):
        """Register, clock gate and black box pins that start reaches through logic, along sensitive pins."""
        reached = {}
        seen = {start}
        stack = [start]
        while stack:
            net = stack.pop()
            for load in self.design.loads.get(net, []):
                if load[0] == "output":
                    continue
                if load[0] == "assign":
                    targets = [load[1]]
                elif load[0] == "box":
                    reached.setdefault(("box", load[1]), set()).add(load[2])
                    continue
                else:
                    name, pin = load[1], load[2]
                    kind = self.design.kind(name)
                    if kind != "logic":
                        reached.setdefault((kind, name), set()).add(pin)
                        continue
                    if not self.quiet.passes(name, pin):
                        continue
                    targets = [net for out, net in self.design.pins[name].items()
                               if self.design.master[name].directions[out] == "output"]
                for target in targets:
                    if target not in seen and target not in fixed:
                        seen.add(target)
                        stack.append(target)
        return reached

    def scenario(self, reset):
        fixed = dict(self.constants)
        for asserted in [reset] + reset.implies:
            fixed[asserted.net] = asserted.level
        return Scenario(self.design, fixed)

    def flop_in_domain(self, name, scenario):
        """A flop is in the domain when the reset clears or sets it, or leaves its next state constant. None when
        the next state is unknown in three-valued simulation and its cone has too many inputs to enumerate."""
        state = self.design.master[name].state
        for key in ("clear", "preset"):
            if key in state and scenario.flop_value(name, key) == 1:
                return True
        if scenario.flop_value(name, "next_state") != X:
            return True
        node = state["next_state"]
        pins = function_pins(node) - set(state["variables"])
        roots = [self.design.net(name, pin) for pin in pins]

        def evaluate(net_value, mask):
            values = {pin: net_value(self.design.net(name, pin)) for pin in pins}
            # The flop's own state is enumerated as one more input.
            results = set()
            for variable_value in (0, mask):
                for variable in state["variables"]:
                    values[variable] = variable_value if variable == state["variables"][0] else mask ^ variable_value
                results.add(bitwise(node, values, mask))
            return results.pop() if len(results) == 1 else -1

        return enumerate_cone(self.design, scenario, roots, evaluate)

    def samples_reset(self, name, reset):
        """A flop whose data pins come from the reset through buffers and inverters alone samples it as data."""
        cell = self.design.master[name]
        pins = [pin for pin in function_pins(cell.state["next_state"]) - set(cell.state["variables"])
                if self.quiet.passes(name, pin)]
        if not pins:
            return False
        for pin in pins:
            net = self.design.net(name, pin)
            while net != reset.net:
                inputs = self.design.logic_inputs(net)
                if not inputs or len(inputs) != 1:
                    return False
                net = inputs[0]
        return True

    def has_reset(self, name):
        """Whether any asynchronously asserting reset is in a flop's next state or asynchronous pins."""
        if name not in self.reset_in_cone:
            state = self.design.master[name].state
            pins = set()
            for key in ("next_state", "clear", "preset"):
                if key in state:
                    pins |= function_pins(state[key]) - set(state["variables"])
            roots = [self.design.net(name, pin) for pin in pins]
            self.reset_in_cone[name] = bool(self.design.cone_inputs(roots, self.reset_nets) & self.reset_nets)
        return self.reset_in_cone[name]

    def clocked_through(self, gate):
        """Flops and black boxes whose clock passes the gate, through logic and further gates."""
        flops, boxes = set(), set()
        start = self.design.pins[gate][self.design.master[gate].state["out"]]
        seen = {start}
        stack = [start]
        while stack:
            net = stack.pop()
            for load in self.design.loads.get(net, []):
                targets = []
                if load[0] == "assign":
                    targets = [load[1]]
                elif load[0] == "box":
                    boxes.add(load[1])
                elif load[0] == "cell":
                    name, pin = load[1], load[2]
                    cell = self.design.master[name]
                    if cell.kind == "flop" and pin in function_pins(cell.state["clocked_on"]):
                        flops.add(name)
                    elif cell.kind == "gate" and pin == cell.state["clock"]:
                        targets = [self.design.pins[name][cell.state["out"]]]
                    elif cell.kind == "logic":
                        targets = [net for out, net in self.design.pins[name].items()
                                   if cell.directions[out] == "output"]
                for target in targets:
                    if target not in seen:
                        seen.add(target)
                        stack.append(target)
        return flops, boxes

    def check_reset(self, reset):
        scenario = self.scenario(reset)
        reached = self.reach(reset.net, scenario.fixed)
        for (kind, name), pins in sorted(reached.items(), key=lambda item: item[0][1]):
            if kind == "box":
                self.notes.append(f"note: {reset.name} reaches pins {', '.join(sorted(pins))} of black box {name}, "
                                  f"whose registers are not seen")
                continue
            cell = self.design.master[name]
            if kind == "flop":
                if pins & function_pins(cell.state["clocked_on"]):
                    self.checked.add(name)
                    self.violation(name, reset, "reaches its clock")
                    continue
                # A reset that reaches only the clear or preset of a flop is part of a reset tree, not of D logic.
                next_state = function_pins(cell.state["next_state"])
                if not any(pin in next_state and self.quiet.passes(name, pin) for pin in pins):
                    continue
                self.checked.add(name)
                if self.samples_reset(name, reset):
                    continue
                verdict = self.flop_in_domain(name, scenario)
                if verdict is None:
                    self.violation(name, reset, f"is in its D logic, which stays unknown with the reset asserted "
                                                f"and has more than {ENUMERATED_INPUTS} inputs to enumerate")
                elif not verdict:
                    self.violation(name, reset, "is in its D logic but does not reset it")
                continue
            self.checked.add(name)
            if cell.state["clock"] in pins:
                self.violation(name, reset, "reaches the clock of this clock gate")
                continue
            if scenario.gate_value(name) != X:
                continue
            roots = [self.design.net(name, pin) for pin in cell.state["controls"]]
            if enumerate_cone(self.design, scenario, roots, lambda net_value, mask: gate_enable_bits(
                    cell, {pin: net_value(self.design.net(name, pin)) for pin in cell.state["controls"]}, mask)):
                continue
            flops, boxes = self.clocked_through(name)
            outside = sorted(flop for flop in flops if self.has_reset(flop)
                             and not self.flop_in_domain(flop, scenario))
            if boxes:
                self.violation(name, reset, f"is in the enable of this clock gate, which clocks black boxes "
                                            f"{', '.join(sorted(boxes))}")
            elif outside:
                self.violation(name, reset, f"is in the enable of this clock gate, which clocks registers that it "
                                            f"does not reset ({len(outside)}, such as {outside[0]})")

    def violation(self, name, reset, text):
        self.violations.append(f"violation: {name}: reset {reset.name} (net {reset.net}) {text}")


def gate_enable_bits(cell, values, mask):
    result = 0
    controls = cell.state["controls"]
    for levels, enabled in cell.state["enable"].items():
        if not enabled:
            continue
        term = mask
        for pin, level in zip(controls, levels):
            term &= values[pin] if level else mask ^ values[pin]
        result |= term
    return result


def main():
    parser = argparse.ArgumentParser(description="No register of a flat netlist may have in its D logic an "
                                                 "asynchronously asserting reset that does not reset it.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--synchronizer", required=True, help="instance pattern of the reset synchronizers")
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE",
                        help="functional mode, such as scan_en=0")
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist)
        masters = {master for master, _pins in netlist.instances.values()} - set(args.blackbox)
        cells = read_liberty(args.liberty, masters)
        design = Design(netlist, cells, set(args.blackbox))
        constants = {}
        for item in args.constant:
            port, _, value = item.partition("=")
            if port not in design.inputs or value not in ("0", "1"):
                raise CheckError(f"--constant {item}: a single-bit input and 0 or 1 expected")
            constants[port] = int(value)
        resets, ports, edge_resets = find_resets(design, args.synchronizer, constants)
        for group in edge_resets:
            print(f"reset {group}: no asynchronous clear of its stages reaches its output, so it asserts at a "
                  f"clock edge and is not checked")
        for reset in resets:
            implied = ", ".join(other.name for other in reset.implies) or "no other reset"
            where = f"net {reset.net} on {reset.clock}" if reset.clock else "port"
            print(f"reset {reset.name}: {where}, asserted at {reset.level} by "
                  f"{assertion_text(ports, reset.combinations)}; implies {implied}")
        checker = Checker(design, constants, resets)
        for reset in resets:
            checker.check_reset(reset)
    except CheckError as error:
        print(f"reset-domains: cannot check: {error}")
        return 2
    except RecursionError:
        print("reset-domains: cannot check: a logic cone is too deep")
        return 2
    for line in checker.notes + checker.violations:
        print(line)
    print(f"reset-domains: {len(checker.checked)} registers checked, {len(checker.violations)} violations")
    return 1 if checker.violations else 0


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    sys.exit(main())
