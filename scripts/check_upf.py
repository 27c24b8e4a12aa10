#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import ReadError, read_lef


class UpfError(Exception):
    pass


# TCL WORDS
def tcl_commands(text):
    """Commands of a Tcl script as (line, words). Braced words keep their inner text; no substitution is done."""
    commands = []
    position = 0
    line = 1
    size = len(text)

    def advance(count):
        nonlocal position, line
        line += text.count("\n", position, position + count)
        position += count

    while position < size:
        # command start
        character = text[position]
        if character in " \t\r\n;":
            advance(1)
            continue
        if text.startswith("\\\n", position):
            advance(2)
            continue
        if character == "#":
            end = position
            while end < size and text[end] != "\n":
                end += 2 if text[end] == "\\" else 1
            advance(min(end, size) - position)
            continue

        start_line = line
        words = []
        while position < size:
            character = text[position]
            if character in " \t\r":
                advance(1)
                continue
            if text.startswith("\\\n", position):
                advance(2)
                continue
            if character in "\n;":
                break
            if character == "{":
                depth = 0
                end = position
                while True:
                    if end >= size:
                        raise UpfError(f"line {line}: open brace never closed")
                    if text[end] == "\\":
                        end += 2
                        continue
                    if text[end] == "{":
                        depth += 1
                    elif text[end] == "}":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                body = text[position + 1:end].replace("\\\n", " ")
                word_line = line
                advance(end + 1 - position)
                if position < size and text[position] not in " \t\r\n;" and not text.startswith("\\\n", position):
                    raise UpfError(f"line {word_line}: extra characters after close brace")
                words.append(body)
            elif character == '"':
                end = position + 1
                while end < size and text[end] != '"':
                    end += 2 if text[end] == "\\" else 1
                if end >= size:
                    raise UpfError(f"line {line}: quote never closed")
                body = text[position + 1:end]
                if re.search(r"(?<!\\)[$\[]", body):
                    raise UpfError(f"line {line}: substitution in {body!r} is not evaluated by this check")
                words.append(re.sub(r"\\(.)", r"\1", body.replace("\\\n", " ")))
                advance(end + 1 - position)
            else:
                end = position
                while end < size and text[end] not in " \t\r\n;":
                    if text[end] == "\\":
                        if text.startswith("\\\n", end):
                            break
                        end += 2
                        continue
                    end += 1
                body = text[position:end]
                if "{" in body or "}" in body:
                    raise UpfError(f"line {line}: unbalanced brace in {body!r}")
                if re.search(r"(?<!\\)[$\[]", body):
                    raise UpfError(f"line {line}: substitution in {body!r} is not evaluated by this check")
                words.append(re.sub(r"\\(.)", r"\1", body))
                advance(end - position)
        if words:
            commands.append((start_line, words))
    return commands


def tcl_list(text):
    """Elements of a Tcl list, one level deep."""
    elements = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 0
            end = position
            while end < len(text):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            if depth:
                raise UpfError(f"unbalanced brace in list {text!r}")
            elements.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            element = text[position:end]
            if "{" in element or "}" in element:
                raise UpfError(f"unbalanced brace in list {text!r}")
            elements.append(element)
            position = end
    return elements


# COMMANDS
# Options of each command as IEEE 1801-2013 (UPF 2.1) and IEEE 1801-2015 (UPF 3.0) give them, with the older
# forms that UPF 2.0 files still use. Kinds: flag, one (a single value), list, optional (TRUE or FALSE may
# follow). A trailing * allows the option more than once.
# Option names are matched whole, because unique prefixes are a feature of some readers and not of the standard.
CLAMP_VALUES = {"0", "1", "any", "Z", "latch", "value"}
COMMANDS = {
    "create_power_domain": {
        "options": {"-atomic": "flag", "-elements": "list", "-exclude_elements": "list", "-supply": "list*",
                    "-available_supplies": "list", "-boundary_supplies": "list", "-define_func_type": "list*",
                    "-subdomains": "list", "-update": "flag", "-include_scope": "flag"},
        "required": [],
        "legacy": {"-include_scope": "-elements {.}"},
    },
    "create_supply_port": {
        "options": {"-direction": "one", "-domain": "one"},
        "required": [],
        "choices": {"-direction": {"in", "out", "inout"}},
    },
    "create_supply_net": {
        "options": {"-domain": "one", "-reuse": "flag", "-resolve": "one"},
        "required": [],
    },
    "connect_supply_net": {
        "options": {"-ports": "list", "-pins": "list", "-cells": "list", "-domain": "one", "-rail_connection": "one",
                    "-pg_type": "list*", "-vct": "one", "-elements": "list", "-exclude_elements": "list"},
        "required": [],
        "one_of": ["-ports", "-pins", "-cells", "-pg_type", "-elements"],
    },
    "set_domain_supply_net": {
        "options": {"-primary_power_net": "one", "-primary_ground_net": "one"},
        "required": ["-primary_power_net", "-primary_ground_net"],
    },
    "add_port_state": {
        "options": {"-state": "list*"},
        "required": ["-state"],
    },
    "create_pst": {
        "options": {"-supplies": "list"},
        "required": ["-supplies"],
    },
    "add_pst_state": {
        "options": {"-pst": "one", "-state": "list"},
        "required": ["-pst", "-state"],
    },
    "set_isolation": {
        "options": {"-domain": "one", "-elements": "list", "-exclude_elements": "list", "-source": "one",
                    "-sink": "one", "-diff_supply_only": "optional", "-use_equivalence": "optional",
                    "-applies_to": "one", "-applies_to_boundary": "one", "-applies_to_clamp": "one",
                    "-applies_to_sink_off_clamp": "one", "-applies_to_source_off_clamp": "one",
                    "-no_isolation": "flag", "-force_isolation": "flag", "-location": "one", "-clamp_value": "list",
                    "-isolation_signal": "list", "-isolation_sense": "list", "-isolation_supply": "list",
                    "-isolation_supply_set": "list", "-isolation_power_net": "one", "-isolation_ground_net": "one",
                    "-name_prefix": "one", "-name_suffix": "one", "-instance": "list", "-update": "flag"},
        "required": ["-domain"],
        "choices": {"-applies_to": {"inputs", "outputs", "both"}, "-applies_to_boundary": {"lower", "upper", "both"},
                    "-location": {"self", "other", "parent", "fanout"}, "-applies_to_clamp": CLAMP_VALUES,
                    "-applies_to_sink_off_clamp": CLAMP_VALUES, "-applies_to_source_off_clamp": CLAMP_VALUES},
        "legacy": {"-isolation_power_net": "-isolation_supply", "-isolation_ground_net": "-isolation_supply",
                   "-isolation_supply_set": "-isolation_supply"},
    },
    "use_interface_cell": {
        "options": {"-strategy": "list", "-domain": "one", "-lib_cells": "list", "-port_map": "list",
                    "-elements": "list", "-exclude_elements": "list", "-applies_to_clamp": "one",
                    "-update_any": "one", "-force_function": "flag", "-inverter_supply_set": "list"},
        "required": ["-strategy", "-domain", "-lib_cells"],
        "choices": {"-applies_to_clamp": CLAMP_VALUES},
    },
}


def parse_command(line, words):
    """Name, positional arguments and options of one command; raises UpfError on a fault of form."""
    name = words[0]
    if name not in COMMANDS:
        raise UpfError(f"line {line}: unknown command {name}")
    spec = COMMANDS[name]
    positional = []
    options = {}
    index = 1
    while index < len(words):
        word = words[index]
        index += 1
        if not word.startswith("-") or re.fullmatch(r"-[0-9.]+", word):
            positional.append(word)
            continue
        kind = spec["options"].get(word)
        if kind is None:
            raise UpfError(f"line {line}: {name} has no option {word}")
        repeat = kind.endswith("*")
        kind = kind.rstrip("*")
        if word in options and not repeat:
            raise UpfError(f"line {line}: {name} {word} given twice")
        if kind == "flag":
            value = True
        elif kind == "optional":
            value = "TRUE"
            if index < len(words) and words[index] in ("TRUE", "FALSE"):
                value = words[index]
                index += 1
        else:
            if index >= len(words):
                raise UpfError(f"line {line}: {name} {word} has no value")
            value = words[index]
            index += 1
            items = tcl_list(value)
            if kind == "one" and len(items) != 1:
                raise UpfError(f"line {line}: {name} {word} takes one value, not {len(items)}")
            if kind == "list":
                if not items:
                    raise UpfError(f"line {line}: {name} {word} is empty")
                value = items
            else:
                value = items[0]
            choices = spec.get("choices", {}).get(word)
            if choices and value not in choices:
                raise UpfError(f"line {line}: {name} {word} {value} is not one of {' '.join(sorted(choices))}")
        if repeat:
            options.setdefault(word, []).append(value)
        else:
            options[word] = value
    if len(positional) != 1:
        raise UpfError(f"line {line}: {name} takes one name, given {len(positional)}: {' '.join(positional)}")
    missing = [option for option in spec["required"] if option not in options]
    if missing:
        raise UpfError(f"line {line}: {name} {positional[0]} lacks {' '.join(missing)}")
    if "one_of" in spec and not any(option in options for option in spec["one_of"]):
        raise UpfError(f"line {line}: {name} {positional[0]} needs one of {' '.join(spec['one_of'])}")
    return positional[0], options


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = {}
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
            modules[match.group(1).lstrip("\\")] = match.group(2)
        if not modules:
            raise UpfError(f"no module in {path}")
        if top is None:
            used = set()
            for body in modules.values():
                used.update(word for word in re.findall(r"^\s*(\S+)\s+\S+\s*\(", body, re.M) if word in modules)
            roots = [name for name in modules if name not in used]
            if len(roots) != 1:
                raise UpfError(f"{path}: give --top, the roots are {' '.join(roots)}")
            top = roots[0]
        if top not in modules:
            raise UpfError(f"{path}: no module {top}")
        self.top = top
        self.ranges = {}      # bus -> (msb, lsb)
        self.ports = {}       # port -> direction
        self.instances = {}   # instance -> (master, {pin: connection tokens})
        self.assigns = []     # (left tokens, right tokens)
        self.connected = set()
        self.read_body(modules[top])

    def read_body(self, body):
        tokens = [token.lstrip("\\") if token.startswith("\\") else token for token in TOKEN.findall(body)]
        statement = []
        for token in tokens:
            if token == ";":
                if statement:
                    self.read_statement(statement)
                statement = []
            else:
                statement.append(token)

    def read_statement(self, words):
        head = words[0]
        if head in DECLARATIONS:
            index = 1
            bounds = None
            if index < len(words) and words[index] == "[":
                bounds = (int(words[index + 1]), int(words[index + 3]))
                index += 5
            for name in words[index:]:
                if name == ",":
                    continue
                if bounds:
                    self.ranges[name] = bounds
                self.ranges.setdefault(name, None)
                if head in ("input", "output", "inout"):
                    self.ports[name] = head
            return
        if head == "assign":
            split = words.index("=")
            self.assigns.append((words[1:split], words[split + 1:]))
            return
        if len(words) < 3:
            return
        index = 1
        if words[index] == "#":
            depth = 0
            while True:
                index += 1
                if words[index] == "(":
                    depth += 1
                elif words[index] == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
        name = words[index]
        pins = {}
        position = index + 2
        while position < len(words):
            if words[position] == "." and position + 2 < len(words):
                pin = words[position + 1]
                depth = 0
                end = position + 2
                while True:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = words[position + 3:end]
                self.connected.update(pins[pin])
                position = end + 1
            else:
                position += 1
        self.instances[name] = (head, pins)

    def bits(self, tokens):
        """Net bits of a connection, most significant first; constants are None."""
        result = []
        parts = []
        current = []
        for token in tokens:
            if token in "{}":
                continue
            if token == ",":
                parts.append(current)
                current = []
            else:
                current.append(token)
        if current:
            parts.append(current)
        for part in parts:
            if re.fullmatch(r"\d+'.*", part[0]):
                width = int(part[0].split("'")[0])
                result.extend([None] * width)
            elif len(part) == 1:
                bounds = self.ranges.get(part[0])
                if bounds:
                    step = -1 if bounds[0] >= bounds[1] else 1
                    result.extend(f"{part[0]}[{bit}]" for bit in range(bounds[0], bounds[1] + step, step))
                else:
                    result.append(part[0])
            elif len(part) == 4 and part[1] == "[":
                result.append(f"{part[0]}[{part[2]}]")
            elif len(part) == 6 and part[1] == "[" and part[3] == ":":
                high, low = int(part[2]), int(part[4])
                step = -1 if high >= low else 1
                result.extend(f"{part[0]}[{bit}]" for bit in range(high, low + step, step))
            else:
                raise UpfError(f"cannot read the connection {' '.join(part)}")
        return result

    def has_net(self, name):
        if name in self.ranges or name in self.connected:
            return True
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match and self.ranges.get(match.group(1)):
            high, low = self.ranges[match.group(1)]
            return min(high, low) <= int(match.group(2)) <= max(high, low)
        return False


def pin_bits(master, pin):
    """Bit pins of a master's bus pin, most significant first, or the scalar pin."""
    if pin in master.pins:
        return [pin]
    indexes = sorted((int(match.group(1)) for name in master.pins
                      if (match := re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name))), reverse=True)
    return [f"{pin}[{index}]" for index in indexes]


class Connectivity:
    """Drivers and readers of every net bit of the top, by the pin directions of the LEFs."""

    def __init__(self, netlist, library):
        self.master_of = {}
        self.readers = {}
        self.input_nets = {}
        self.output_nets = {}
        for instance, (master_name, pins) in netlist.instances.items():
            self.master_of[instance] = master_name
            master = library.masters.get(master_name)
            if master is None:
                continue
            for pin, tokens in pins.items():
                names = pin_bits(master, pin)
                nets = netlist.bits(tokens)
                if not tokens:
                    continue
                if len(names) != len(nets):
                    raise UpfError(f"{instance}.{pin}: {len(nets)} bits on a pin of {len(names)}")
                for name, net in zip(names, nets):
                    direction = master.pins[name][0]
                    if net is None:
                        continue
                    if direction == "INPUT":
                        self.readers.setdefault(net, []).append((instance, name))
                        self.input_nets.setdefault(instance, {})[name] = net
                    elif direction == "OUTPUT":
                        self.output_nets.setdefault(instance, {})[name] = net
        for left, right in netlist.assigns:
            for target, source in zip(netlist.bits(left), netlist.bits(right)):
                if source is not None:
                    self.readers.setdefault(source, []).append(("assign", target))


# CHECKS
class Checker:
    def __init__(self):
        self.results = []

    def check(self, name, passed, detail):
        self.results.append((name, bool(passed), detail))
        print(f"{'PASS' if passed else 'FAIL'}  {name:<18} {detail}")

    def failed(self):
        return sum(1 for _, passed, _ in self.results if not passed)


def state_value(items):
    """Fault in the value of one supply state ({name off}, {name nom}, {name min max}, {name min nom max})."""
    if len(items) < 2 or len(items) > 4:
        return f"{{{' '.join(items)}}} has {len(items)} entries"
    if items[1:] == ["off"]:
        return ""
    try:
        volts = [float(item) for item in items[1:]]
    except ValueError:
        return f"{{{' '.join(items)}}} is neither off nor voltages"
    if volts != sorted(volts):
        return f"{{{' '.join(items)}}} voltages are not in min, nom, max order"
    return ""


# The kind of clamp a cell makes, by its function: AND gates hold 0 while the enable is low, OR gates hold 1
# while it is high. Other cells are not judged.
CLAMP_KINDS = [(re.compile(r"^AND\d"), "0"), (re.compile(r"^OR\d"), "1")]
PASS_CELLS = re.compile(r"^(BUF|HB\d|INV|CKINV)")


def check_upf(arguments, checker):
    with open(arguments.upf) as handle:
        text = handle.read()

    # SYNTAX
    try:
        commands = tcl_commands(text)
        checker.check("tcl", True, f"{len(commands)} commands, braces balanced")
    except UpfError as error:
        checker.check("tcl", False, str(error))
        return None

    # COMMANDS AND OPTIONS
    parsed = []
    for line, words in commands:
        try:
            name, options = parse_command(line, words)
        except UpfError as error:
            checker.check("command" if words[0] not in COMMANDS else "options", False, str(error))
            continue
        parsed.append((line, words[0], name, options))
        for option, replacement in COMMANDS[words[0]].get("legacy", {}).items():
            if option in options:
                print(f"note  line {line}: {words[0]} {option} is an older form of {replacement}")
    checker.check("commands", len(parsed) == len(commands), f"{len(parsed)} of {len(commands)} commands well formed")

    # SUPPLY AND DOMAIN NAMES
    domains = {}
    ports = set()
    nets = {}
    port_states = {}
    psts = {}
    pst_states = {}
    isolations = {}
    interface_cells = []
    faults = []

    def known(kind, names, table):
        for item in names:
            if item not in table:
                faults.append(f"line {line}: {command} names {kind} {item}, which is not created before")

    for line, command, name, options in parsed:
        if command == "create_power_domain":
            if name in domains and "-update" not in options:
                faults.append(f"line {line}: domain {name} created twice")
            domains.setdefault(name, {"line": line, "options": options, "supplies": {}})
        elif command == "create_supply_port":
            if name in ports:
                faults.append(f"line {line}: supply port {name} created twice")
            if "-domain" in options:
                known("domain", [options["-domain"]], domains)
            ports.add(name)
        elif command == "create_supply_net":
            if "-domain" in options:
                known("domain", [options["-domain"]], domains)
            if name in nets and "-reuse" not in options:
                faults.append(f"line {line}: supply net {name} created twice without -reuse")
            if "-reuse" in options and name not in nets:
                faults.append(f"line {line}: supply net {name} reused before it is created")
            nets.setdefault(name, set())
        elif command == "connect_supply_net":
            known("supply net", [name], nets)
            known("supply port", options.get("-ports", []), ports)
            for port in options.get("-ports", []):
                nets.setdefault(name, set()).add(port)
        elif command == "set_domain_supply_net":
            known("domain", [name], domains)
            known("supply net", [options["-primary_power_net"], options["-primary_ground_net"]], nets)
            if name in domains:
                domains[name]["supplies"] = {"power": options["-primary_power_net"],
                                             "ground": options["-primary_ground_net"]}
        elif command == "add_port_state":
            if name not in ports and name not in nets:
                faults.append(f"line {line}: add_port_state names {name}, which is not created before")
            for items in options["-state"]:
                fault = state_value(items)
                if fault:
                    faults.append(f"line {line}: {name} state {fault}")
                    continue
                if items[0] in port_states.get(name, {}):
                    faults.append(f"line {line}: {name} state {items[0]} defined twice")
                port_states.setdefault(name, {})[items[0]] = items[1:]
        elif command == "create_pst":
            for supply in options["-supplies"]:
                if supply not in ports and supply not in nets:
                    faults.append(f"line {line}: create_pst names supply {supply}, which is not created before")
            psts[name] = options["-supplies"]
        elif command == "add_pst_state":
            table = options["-pst"]
            if table not in psts:
                faults.append(f"line {line}: add_pst_state {name} names the table {table}, which is not created")
                continue
            supplies = psts[table]
            states = options["-state"]
            if len(states) != len(supplies):
                faults.append(f"line {line}: add_pst_state {name} gives {len(states)} states for "
                              f"{len(supplies)} supplies ({' '.join(supplies)})")
                continue
            for supply, state in zip(supplies, states):
                # A net takes the states of the ports that it connects.
                defined = dict(port_states.get(supply, {}))
                for port in nets.get(supply, ()):
                    defined.update(port_states.get(port, {}))
                if state not in defined:
                    faults.append(f"line {line}: add_pst_state {name} puts {supply} in {state}, "
                                  f"which add_port_state does not define")
            pst_states[name] = dict(zip(supplies, states))
        elif command == "set_isolation":
            known("domain", [options["-domain"]], domains)
            supplies = [options[key] for key in ("-isolation_power_net", "-isolation_ground_net") if key in options]
            known("supply net", supplies, nets)
            if "-isolation_signal" not in options and "-no_isolation" not in options and "-update" not in options:
                faults.append(f"line {line}: set_isolation {name} has no -isolation_signal")
            senses = options.get("-isolation_sense", ["high"])
            signals = options.get("-isolation_signal", [])
            for sense in senses:
                if sense not in ("high", "low"):
                    faults.append(f"line {line}: -isolation_sense {sense} is neither high nor low")
            if len(senses) not in (1, len(signals)):
                faults.append(f"line {line}: {len(senses)} senses for {len(signals)} isolation signals")
            for value in options.get("-clamp_value", []):
                if value not in CLAMP_VALUES:
                    faults.append(f"line {line}: -clamp_value {value} is not one of {' '.join(sorted(CLAMP_VALUES))}")
            if name in isolations:
                faults.append(f"line {line}: isolation strategy {name} set twice")
            isolations[name] = {"line": line, "options": options}
        elif command == "use_interface_cell":
            known("domain", [options["-domain"]], domains)
            for strategy in options["-strategy"]:
                if strategy not in isolations:
                    faults.append(f"line {line}: use_interface_cell names the strategy {strategy}, "
                                  f"which is not set before")
                elif isolations[strategy]["options"]["-domain"] != options["-domain"]:
                    faults.append(f"line {line}: strategy {strategy} belongs to "
                                  f"{isolations[strategy]['options']['-domain']}, not {options['-domain']}")
            interface_cells.append((line, name, options))
    checker.check("names", not faults, "; ".join(faults) or
                  f"{len(domains)} domains, {len(nets)} supply nets, {len(ports)} supply ports, all created before use")

    # DOMAINS AND POWER STATES
    for domain, record in domains.items():
        supplies = record["supplies"]
        checker.check("domain supply", "power" in supplies and "ground" in supplies,
                      f"{domain} on {supplies.get('power', 'no power')} and {supplies.get('ground', 'no ground')}")

    def off(supply, state):
        defined = dict(port_states.get(supply, {}))
        for port in nets.get(supply, ()):
            defined.update(port_states.get(port, {}))
        return defined.get(state) == ["off"]

    switched = arguments.switched
    switched_states = [state for state, value in port_states.get(switched, {}).items() if value == ["off"]]
    checker.check("off state", switched_states, f"{switched} off states: {' '.join(switched_states) or 'none'}")
    for state in arguments.power_states:
        checker.check("power state", state in pst_states, f"{state} " +
                      (" ".join(f"{supply}={value}" for supply, value in pst_states[state].items())
                       if state in pst_states else "is not defined by add_pst_state"))
    if "ON" in pst_states:
        dark = [supply for supply, state in pst_states["ON"].items() if off(supply, state)]
        checker.check("ON supplies", not dark, f"off in ON: {' '.join(dark)}" if dark else "every supply on in ON")
    if "LOWPOWER" in pst_states:
        row = pst_states["LOWPOWER"]
        dark = sorted(supply for supply, state in row.items() if off(supply, state))
        checker.check("LOWPOWER supplies", dark == [switched], f"off in LOWPOWER: {' '.join(dark) or 'none'}")

    # ISOLATION
    tile_domains = [domain for domain, record in domains.items() if record["supplies"].get("power") == switched]
    for domain in tile_domains:
        strategies = [name for name, record in isolations.items() if record["options"]["-domain"] == domain
                      and record["options"].get("-applies_to") in ("outputs", "both")
                      and "-no_isolation" not in record["options"]]
        checker.check("isolation", strategies, f"{domain} outputs isolated by {' '.join(strategies) or 'nothing'}")
        for strategy in strategies:
            cells = [name for _, name, options in interface_cells if strategy in options["-strategy"]]
            checker.check("isolation cells", cells, f"{strategy} mapped by {' '.join(cells) or 'nothing'}")

    return {"domains": domains, "isolations": isolations, "interface_cells": interface_cells, "parsed": parsed}


def check_design(arguments, checker, upf):
    library = read_lef(arguments.lef)
    netlist = Netlist(arguments.netlist, arguments.top)
    print(f"note  {arguments.netlist}: top {netlist.top}, {len(netlist.instances)} instances, "
          f"{len(netlist.ranges)} nets and ports")

    # ELEMENTS
    for domain, record in upf["domains"].items():
        elements = record["options"].get("-elements", [])
        if not elements:
            continue
        missing = [element for element in elements if element != "." and element not in netlist.instances]
        checker.check("elements", not missing, f"{domain}: " + (f"not in {netlist.top}: {' '.join(missing)}"
                                                                 if missing else f"{len(elements)} found"))

    # LIBRARY CELLS
    for line, name, options in upf["interface_cells"]:
        missing = [cell for cell in options["-lib_cells"] if cell not in library.masters]
        checker.check("lib cells", not missing, f"{name}: " + (f"not in the LEFs: {' '.join(missing)}" if missing
                                                              else " ".join(options["-lib_cells"])))

    # ISOLATION SIGNALS
    signals = {}
    for strategy, record in upf["isolations"].items():
        for signal in record["options"].get("-isolation_signal", []):
            present = netlist.has_net(signal)
            signals[strategy] = signal if present else None
            checker.check("isolation signal", present,
                          f"{strategy}: {signal} " + ("found" if present else f"is no net or port of {netlist.top}"))

    # CLAMPS AT THE DOMAIN OUTPUTS
    connectivity = Connectivity(netlist, library)
    for strategy, record in upf["isolations"].items():
        options = record["options"]
        if options.get("-applies_to") not in ("outputs", "both") or options.get("-location") != "parent":
            continue
        cells = set()
        for _, _, interface in upf["interface_cells"]:
            if strategy in interface["-strategy"]:
                cells.update(interface["-lib_cells"])
        elements = upf["domains"][options["-domain"]]["options"].get("-elements", [])
        outputs = 0
        stray = []
        clamps = []
        for element in elements:
            for pin, net in sorted(connectivity.output_nets.get(element, {}).items()):
                outputs += 1
                for reader, reader_pin in connectivity.readers.get(net, []):
                    if connectivity.master_of.get(reader) in cells:
                        clamps.append((reader, reader_pin, net))
                    else:
                        stray.append(f"{element}/{pin} -> {reader}/{reader_pin}")
        checker.check("clamps", outputs and not stray,
                      f"{strategy}: {outputs} outputs of {len(elements)} elements, {len(clamps)} clamp inputs"
                      + (f", {len(stray)} other readers, first {' '.join(stray[:3])}" if stray else ""))

        # Follow the isolation signal through buffers and inverters to the other input of every clamp.
        signal = signals.get(strategy)
        if signal is None:
            checker.check("clamp enable", False, f"{strategy}: no isolation signal in the netlist to trace")
            continue
        parity = {signal: 0}
        queue = [signal]
        while queue:
            net = queue.pop()
            for reader, reader_pin in connectivity.readers.get(net, []):
                if reader == "assign":
                    target = reader_pin
                    inverted = 0
                elif PASS_CELLS.match(connectivity.master_of[reader]):
                    outputs_of = list(connectivity.output_nets.get(reader, {}).values())
                    if len(outputs_of) != 1:
                        continue
                    target = outputs_of[0]
                    inverted = 1 if "INV" in connectivity.master_of[reader] else 0
                else:
                    continue
                if target not in parity:
                    parity[target] = parity[net] ^ inverted
                    queue.append(target)
        sense = options.get("-isolation_sense", ["high"])[0]
        clamp_value = options.get("-clamp_value", ["0"])[0]
        wrong = []
        for reader, data_pin, data_net in clamps:
            master = connectivity.master_of[reader]
            kinds = [value for pattern, value in CLAMP_KINDS if pattern.match(master)]
            enables = [net for pin, net in connectivity.input_nets[reader].items() if pin != data_pin]
            if kinds != [clamp_value] or len(enables) != 1 or enables[0] not in parity:
                wrong.append(reader)
                continue
            # The enable pin must sit at the clamping level exactly when the signal is at its sense.
            clamping = 0 if clamp_value == "0" else 1
            active = 1 if sense == "high" else 0
            if active ^ parity[enables[0]] != clamping:
                wrong.append(reader)
        checker.check("clamp enable", clamps and not wrong,
                      f"{strategy}: {len(clamps) - len(wrong)} of {len(clamps)} clamps hold {clamp_value} "
                      f"while {signal} is {sense}" + (f", first wrong {' '.join(wrong[:3])}" if wrong else ""))


# LAYOUT SUBSET
# The layout reads the domains and the isolation alone, with these options.
LAYOUT_OPTIONS = {
    "create_power_domain": ["-elements"],
    "set_isolation": ["-domain", "-applies_to", "-clamp_value", "-isolation_signal", "-isolation_sense",
                      "-location", "-update"],
    "use_interface_cell": ["-domain", "-strategy", "-lib_cells"],
}


def tcl_word(value):
    if value is True:
        return ""
    if isinstance(value, list):
        return "{" + " ".join(value) + "}"
    return value


def write_layout_subset(path, upf, source):
    lines = [f"# Domains and isolation of {source}, written by scripts/check_upf.py"]
    for line, command, name, options in upf["parsed"]:
        if command not in LAYOUT_OPTIONS:
            continue
        if command == "create_power_domain" and "-include_scope" in options and "-elements" not in options:
            options = dict(options, **{"-elements": ["."]})
        words = [command, name]
        for option in LAYOUT_OPTIONS[command]:
            if option in options:
                words.extend(word for word in (option, tcl_word(options[option])) if word)
        lines.append(" ".join(words))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Syntax, option and name check of a UPF file.")
    parser.add_argument("upf")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top")
    parser.add_argument("--switched", default="VDD_SW")
    parser.add_argument("--power-states", nargs="+", default=["ON", "LOWPOWER"])
    parser.add_argument("--layout-subset", help="file for the commands that the layout reads, written on a pass")
    arguments = parser.parse_args()

    checker = Checker()
    try:
        upf = check_upf(arguments, checker)
        if upf is not None:
            check_design(arguments, checker, upf)
    except (OSError, ReadError, UpfError) as error:
        checker.check("run", False, f"cannot run: {error}")
    except Exception as error:
        checker.check("run", False, f"cannot run: {type(error).__name__}: {error}")
    failed = checker.failed()
    print(f"upf: {len(checker.results) - failed} passed, {failed} failed")
    if failed or not checker.results:
        return 1
    if arguments.layout_subset:
        write_layout_subset(arguments.layout_subset, upf, arguments.upf)
    return 0


if __name__ == "__main__":
    sys.exit(main())
