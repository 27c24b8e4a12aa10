#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import os
import re
import sys

# UNITS BY NAME
# Registers and wrapper cells keep their RTL names in the flat netlist. The first rule that matches names the unit.
TILE_UNITS = [
    (r"g_slice\[", "slices"),
    (r"u_table\.live_q\[", "metric table: live table"),
    (r"u_table\.(shadow_q|g_level\[\d+\]\.row_q)\[", "metric table: shadow table"),
    (r"u_table\.metric_q\[", "metric table: lookup register"),
    (r"u_table\.", "metric table: other"),
    (r"g_pair\[", "pair combiners"),
    (r"u_tracker\.(count_q|sum_q|error_sum_q)\[", "tracker: window accumulators"),
    (r"u_tracker\.group_\w+_q\b", "tracker: group registers"),
    (r"u_tracker\.(quotient_q|remainder_q|divisor_q|divide_\w+_q)\b", "tracker: divider"),
    (r"u_tracker\.(update_\w+_q|row_\w+_q|level_next_q|error_q|gain_q)\b", "tracker: update and row registers"),
    (r"u_tracker\.level_q\[", "tracker: levels"),
    (r"u_tracker\.", "tracker: window control and status"),
    (r"(sample_q|input_valid_q)\b", "tile input register"),
    (r"(decision_q|rotation_q|\w+_valid_q)\b", "decision, rotation and valid registers"),
]
TOP_UNITS = [
    (r"u_distribution\.", "distribution"),
    (r"u_return\.", "return"),
    (r"pad\d+_eq_smp", "sample hold stage"),
    (r"u_clamp_", "clamps"),
    (r"u_apb_regs\.", "register file"),
    (r"u_settings_sync\.", "settings sync"),
    (r"u_status_capture_\d+\.", "status capture"),
    (r"u_power_seq\.", "sequencer"),
    (r"u_tile_ctrl\.", "tile control"),
    (r"u_reset_sync_", "reset synchronizers"),
    (r"u_clock_gate_\d+\.", "tile clock gates"),
    (r"u_clock_gate_datapath\.", "datapath clock gate"),
    (r"u_tile_\d+$", "tiles"),
]
COMMON_UNITS = [
    (r"(input|output)\d+$", "port buffers"),
    (r"spare_g\d+_", "spare cells"),
]
LEVEL_UNITS = {"sdm_tile": TILE_UNITS, "sdm_cluster": TOP_UNITS}

# Input ports whose buffer trees form a unit of their own rather than joining the registers they reach
TREE_PORTS = {"scan_en": "scan enable tree", "rst_n": "reset tree", "apb_rst_n": "reset tree"}
CLOCK_TREE = "clock tree"
UNATTRIBUTED = "unattributed"
PHYSICAL = "fill, tap and decap cells"

# The instance table must add up to the run's own figure, or rows are missing.
SUM_TOLERANCE = 0.005


class BreakdownError(Exception):
    pass


# CELL LIBRARY
LIBERTY_ITEM = re.compile(
    r'^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*"?([^")]*?)"?\s*[,)]'
    r'|^\s*(direction|function|clock|clock_gating_integrated_cell)\s*:\s*"?([^";]*?)"?\s*;', re.M)


def read_liberty(paths):
    """{cell: {"pins": {pin or bus: direction}, "clocks": set, "functions": {output: expression}, "state": kind}}
    with kind flop, latch or gate for a clock gate."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise BreakdownError(f"cannot read {path}: {error}")
        cell = pin = None
        for match in LIBERTY_ITEM.finditer(text):
            group, name, attribute, value = match.groups()
            if group == "cell":
                cell = cells.setdefault(name, {"pins": {}, "clocks": set(), "functions": {}, "state": None})
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = name
            elif group in ("ff", "latch", "statetable"):
                cell["state"] = cell["state"] or {"ff": "flop", "latch": "latch", "statetable": "latch"}[group]
            elif attribute == "clock_gating_integrated_cell":
                cell["state"] = "gate"
            elif pin is None:
                continue
            elif attribute == "direction" and value in ("input", "output", "inout"):
                cell["pins"][pin] = value
            elif attribute == "clock" and value == "true":
                cell["clocks"].add(pin)
            elif attribute == "function":
                cell["functions"][pin] = value.replace(" ", "")
    if not cells:
        raise BreakdownError("the libraries hold no cells")
    return cells


def cell_kind(library):
    """flop, latch, gate, buffer, inverter, tie, logic, physical or macro."""
    if library["state"]:
        return library["state"]
    inputs = [pin for pin, direction in library["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in library["pins"].items() if direction == "output"]
    if not inputs and not outputs:
        return "physical"
    if outputs and not library["functions"]:
        return "macro"
    if len(inputs) == 1 and len(outputs) == 1:
        function = library["functions"].get(outputs[0], "")
        if function.strip("()") == inputs[0]:
            return "buffer"
        if function.strip("()") in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return "inverter"
    if not inputs and outputs:
        return "tie"
    return "logic"


# NETLIST
def read_netlist(path):
    """Top module name, its ports by direction, and every instance as (name, cell, {pin: [nets]})."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\w+)", text)
    if not module:
        raise BreakdownError(f"{path} holds no module")
    ports = {}
    instances = []
    for statement in text.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
        if declaration:
            direction, high, low, name = declaration.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not instance or instance.group(1) in ("module", "wire", "assign", "reg"):
            continue
        cell, name, body = instance.groups()
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            members = nets.strip("{} \n").split(",") if nets.startswith("{") else [nets]
            pins[pin] = [member.strip().lstrip("\\") for member in members
                         if member.strip() and not re.match(r"\d+'[bh]", member.strip())]
        instances.append((name.lstrip("\\"), cell, pins))
    if re.search(r"^\s*assign\b", text, re.M):
        raise BreakdownError(f"{path} has assign statements, which this reading does not follow")
    return module.group(1), ports, instances


# INSTANCE POWER
def read_instances(path):
    """{instance: (internal, switching, leakage, total)} in W from an instances.tsv."""
    rows = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:1] != ["instance"] or not {"internal_w", "switching_w", "leakage_w", "total_w"} <= set(header):
                raise BreakdownError(f"{path} has no header of instance power")
            columns = [header.index(name) for name in ("internal_w", "switching_w", "leakage_w", "total_w")]
            for number, line in enumerate(handle, start=2):
                fields = line.rstrip("\n").split("\t")
                try:
                    rows[fields[0]] = tuple(float(fields[column]) for column in columns)
                except (IndexError, ValueError):
                    raise BreakdownError(f"{path} line {number} is unreadable: {line.strip()[:80]}")
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    if not rows:
        raise BreakdownError(f"{path} lists no instances")
    return rows


# ATTRIBUTION
class Design:
    def __init__(self, level, ports, instances, library):
        self.level = level
        self.ports = ports
        self.cells = {}
        self.kind = {}
        self.drivers = collections.defaultdict(list)    # net: [(instance, pin)], an input port as (None, port)
        self.loads = collections.defaultdict(list)      # net: [(instance, pin)], an output port as (None, port)
        self.pins = {}
        # Fill, tap and decap cells have no timing model and connect no signal.
        missing = sorted({cell for _, cell, pins in instances if cell not in library and pins})
        if missing:
            raise BreakdownError(f"no library cell for {', '.join(missing[:5])}"
                                 + (f" and {len(missing) - 5} more" if len(missing) > 5 else ""))
        for name, cell, pins in instances:
            self.cells[name] = cell
            self.kind[name] = cell_kind(library[cell]) if cell in library else "physical"
            self.pins[name] = pins
            directions = library[cell]["pins"] if cell in library else {}
            for pin, nets in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise BreakdownError(f"{name} ({cell}) connects pin {pin}, which its library cell lacks")
                for net in nets:
                    (self.drivers if direction == "output" else self.loads)[net].append((name, pin))
        for port, direction in ports.items():
            (self.drivers if direction == "input" else self.loads)[port].append((None, port))
        self.library = library

    def cell_library(self, name):
        return self.library.get(self.cells[name], {"pins": {}, "clocks": set()})

    def input_nets(self, name):
        directions = self.cell_library(name)["pins"]
        return [net for pin, nets in self.pins[name].items() if directions.get(pin) == "input" for net in nets]

    def output_nets(self, name):
        directions = self.cell_library(name)["pins"]
        return [net for pin, nets in self.pins[name].items() if directions.get(pin) == "output" for net in nets]

    def clock_pins(self, name):
        clocks = self.cell_library(name)["clocks"]
        return [net for pin, nets in self.pins[name].items() if pin in clocks for net in nets]

    def data_nets(self, name):
        clocks = self.cell_library(name)["clocks"]
        directions = self.cell_library(name)["pins"]
        return [net for pin, nets in self.pins[name].items()
                if directions.get(pin) == "input" and pin not in clocks for net in nets]

    # CLOCK NETWORK
    # Buffers and inverters that reach a clock pin, walked back from every clock pin through buffers, inverters
    # and clock gates, each named after the input port at the root of its tree.
    def clock_network(self):
        network = set()
        gates = set()
        pending = [net for name in self.cells for net in self.clock_pins(name)]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for driver, _ in self.drivers.get(net, []):
                if driver is None:
                    continue
                kind = self.kind[driver]
                if kind in ("buffer", "inverter"):
                    network.add(driver)
                    pending += self.input_nets(driver)
                elif kind == "gate":
                    gates.add(driver)
                    pending += self.clock_pins(driver)
        roots = {}
        members = network | gates
        for port, direction in self.ports.items():
            if direction != "input":
                continue
            frontier = [port]
            while frontier:
                net = frontier.pop()
                for load, _ in self.loads.get(net, []):
                    if load in members and load not in roots:
                        roots[load] = port
                        frontier += self.output_nets(load)

        # The clock of every register, by the root of the net at its clock pin
        self.register_clock = {}
        for name in self.cells:
            if self.kind[name] not in ("flop", "latch"):
                continue
            for net in self.clock_pins(name):
                for driver, pin in self.drivers.get(net, []):
                    self.register_clock[name] = pin if driver is None else roots.get(driver, "?")
        return {name: roots.get(name, "?") for name in network}

    # BUFFER TREES OF CHOSEN PORTS
    # A port buffer at the head of a tree keeps its own unit.
    def port_trees(self, taken, transparent):
        trees = {}
        for port, unit in TREE_PORTS.items():
            if self.ports.get(port) != "input":
                continue
            frontier = [port]
            while frontier:
                net = frontier.pop()
                for load, _ in self.loads.get(net, []):
                    if load in transparent:
                        frontier += self.output_nets(load)
                    elif load and load not in taken and load not in trees \
                            and self.kind[load] in ("buffer", "inverter"):
                        trees[load] = unit
                        frontier += self.output_nets(load)
        return trees


def named_unit(level, name):
    for pattern, unit in LEVEL_UNITS[level] + COMMON_UNITS:
        if re.match(pattern, name):
            return unit
    return None


def port_group(port):
    return "port logic (" + re.sub(r"\[\d+\]$", "", port) + ")"


def attribute(design):
    """{instance: (unit, how)}, how being name, clock, tree, forward, backward or none."""
    units = {}
    clock = design.clock_network()
    for name in design.cells:
        kind = design.kind[name]
        by_name = named_unit(design.level, name)
        if kind == "physical":
            units[name] = (PHYSICAL, "name")
        elif name in clock:
            units[name] = (f"{CLOCK_TREE} ({clock[name]})", "clock")
        elif by_name:
            units[name] = (by_name, "name")
        elif kind in ("flop", "latch"):
            units[name] = (f"other registers ({name.split('.')[0]})", "name")
        elif kind == "gate":
            units[name] = (f"other clock gates ({name.split('.')[0]})", "name")
    # Port buffers pass the walks on, so that the logic behind them joins the port's group.
    transparent = {name for name, (unit, _) in units.items() if unit == "port buffers"}
    for name, unit in design.port_trees(set(units), transparent).items():
        units[name] = (unit, "tree")

    def open_cell(name):
        return name is not None and name not in units and design.kind[name] in ("logic", "buffer", "inverter", "tie")

    def drivers_of(name):
        return [driver for net in design.input_nets(name) for driver, _ in design.drivers.get(net, [])]

    def loads_of(name):
        return [load for net in design.output_nets(name) for load, _ in design.loads.get(net, [])]

    def walk(frontier, step, how):
        """Breadth first from the seeds: each cell takes the unit that most of its nearest seeds vote for."""
        label = {}
        while frontier:
            following = collections.defaultdict(collections.Counter)
            for name, votes in frontier.items():
                label[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                if name not in transparent:
                    units[name] = (label[name], how)
            for name in frontier:
                for other in step(name):
                    if (open_cell(other) or other in transparent) and other not in label and other not in frontier:
                        following[other][label[name]] += 1
            frontier = following

    def seeds_of(names):
        return [name for name in names if name not in transparent and name not in clock
                and design.kind[name] not in ("physical", "macro")]

    # FORWARD: a cell joins the unit of the nearest register, named cell or output port that it feeds.
    frontier = collections.defaultdict(collections.Counter)
    for name in seeds_of(list(units)):
        unit = units[name][0]
        nets = design.data_nets(name) if design.kind[name] in ("flop", "latch", "gate") else design.input_nets(name)
        for net in nets:
            for driver, _ in design.drivers.get(net, []):
                if open_cell(driver) or driver in transparent:
                    frontier[driver][unit] += 1
    for port, direction in design.ports.items():
        if direction == "output":
            for driver, _ in design.drivers.get(port, []):
                if open_cell(driver) or driver in transparent:
                    frontier[driver][port_group(port)] += 1
    walk(frontier, drivers_of, "forward")

    # BACKWARD: what feeds only the tiles, or nothing, joins the unit of the nearest register or cell driving it.
    frontier = collections.defaultdict(collections.Counter)
    for name in seeds_of(list(units)):
        for load in loads_of(name):
            if open_cell(load) or load in transparent:
                frontier[load][units[name][0]] += 1
    for port, direction in design.ports.items():
        if direction == "input":
            for load, _ in design.loads.get(port, []):
                if open_cell(load) or load in transparent:
                    frontier[load][port_group(port)] += 1
    walk(frontier, loads_of, "backward")

    for name in design.cells:
        units.setdefault(name, (UNATTRIBUTED, "none"))
    return units


# CELL CLASSES
def cell_class(design, name, units):
    kind = design.kind[name]
    if units[name][1] == "clock":
        return "clock tree buffers and inverters"
    return {"flop": "flops", "latch": "latches", "gate": "clock gates", "macro": "hardened blocks",
            "physical": "fill, tap and decap", "tie": "ties"}.get(kind, "logic, buffers and inverters")


# FLOP CLOCK PINS
# A flop whose data stands still draws only what its clock pin costs. The low-power run measures that per cell on
# clk, and a workload run's flop power splits with it into clock pin and data. A cell that the reference lacks takes
# the mean of its family (SDFHx3 that of SDFHx1, SDFHx2 and SDFHx4).
REFERENCE_CLOCK = "clk"


def clock_reference(design, units, power, clocked):
    """{cell: (flops, mean W)} of the flops on clk whose clock pin net is among the clocked nets, so that a flop
    behind a closed clock gate is left out."""
    found = collections.defaultdict(list)
    for name, clock in design.register_clock.items():
        if clock == REFERENCE_CLOCK and design.kind[name] == "flop" and units[name][0] != "spare cells" \
                and all(net in clocked for net in design.clock_pins(name)):
            found[design.cells[name]].append(power[name][3])
    return {cell: (len(values), sum(values) / len(values)) for cell, values in sorted(found.items())}


def read_reference(path):
    reference = {}
    try:
        with open(path) as handle:
            if handle.readline().split() != ["cell", "flops", "clock_uw"]:
                raise BreakdownError(f"{path} has no header cell, flops, clock_uw")
            for line in handle:
                cell, count, microwatts = line.split()
                reference[cell] = (int(count), float(microwatts) * 1e-6)
    except (OSError, ValueError) as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    if not reference:
        raise BreakdownError(f"{path} lists no cells")
    return reference


def write_reference(path, reference):
    with open(path, "w") as handle:
        handle.write("cell\tflops\tclock_uw\n")
        for cell, (count, watts) in reference.items():
            handle.write(f"{cell}\t{count}\t{1e6 * watts:.4f}\n")


def family(cell):
    return re.sub(r"x\d+(?=_)", "", cell)


def clock_pin_power(cell, reference):
    if cell in reference:
        return reference[cell][1]
    kin = [watts for other, (_, watts) in reference.items() if family(other) == family(cell)]
    if not kin:
        raise BreakdownError(f"the clock reference has no flop of the family of {cell}")
    return sum(kin) / len(kin)


# TABLES
def tabulate(design, units, power, reference):
    """Rows by unit and by class: cells, flops and the power of each class in W."""
    by_unit = collections.defaultdict(collections.Counter)
    by_class = collections.defaultdict(collections.Counter)
    for name in design.cells:
        values = power.get(name)
        if values is None:
            raise BreakdownError(f"the instance table has no row for {name}")
        unit = units[name][0]
        kind = cell_class(design, name, units)
        for table, key in ((by_unit, unit), (by_class, kind)):
            row = table[key]
            row["cells"] += 1
            row["internal"] += values[0]
            row["switching"] += values[1]
            row["leakage"] += values[2]
            row["total"] += values[3]
        row = by_unit[unit]
        if design.kind[name] in ("flop", "latch"):
            row["flops"] += 1
            row["registers"] += values[3]
            if reference and design.kind[name] == "flop" and design.register_clock.get(name) == REFERENCE_CLOCK \
                    and unit != "spare cells":
                row["flop_clock"] += clock_pin_power(design.cells[name], reference)
        elif kind == "clock tree buffers and inverters" or design.kind[name] == "gate":
            row["clock"] += values[3]
        else:
            row["logic"] += values[3]
    extra = sorted(set(power) - set(design.cells))
    if extra:
        raise BreakdownError(f"the instance table lists {len(extra)} instances that the netlist lacks, "
                             f"such as {extra[0]}")
    if reference:
        flop_clock = sum(row["flop_clock"] for row in by_unit.values())
        flops = by_class["flops"]
        by_class["flops: clock pins (estimate)"]["total"] = flop_clock
        by_class["flops: data and leakage (estimate)"]["total"] = flops["total"] - flop_clock
    return by_unit, by_class


def milliwatts(value):
    return f"{1000 * value:.3f}"


def unit_columns(reference):
    return ["unit", "cells", "flops", "registers_mw"] + (["flop_clock_mw"] if reference else []) + \
        ["logic_mw", "clock_tree_mw", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share"]


def unit_rows(by_unit, total, reference):
    rows = []
    for unit, row in sorted(by_unit.items(), key=lambda item: (-item[1]["total"], item[0])):
        rows.append([unit, str(row["cells"]), str(row["flops"]), milliwatts(row["registers"])]
                    + ([milliwatts(row["flop_clock"])] if reference else [])
                    + [milliwatts(row["logic"]), milliwatts(row["clock"]), milliwatts(row["internal"]),
                       milliwatts(row["switching"]), milliwatts(row["leakage"]), milliwatts(row["total"]),
                       f"{100 * row['total'] / total:.1f}%" if total else "-"])
    return rows


CLASS_COLUMNS = ["class", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share"]


def class_rows(by_class, total):
    rows = []
    # The estimated split of the flops follows their own row.
    order = sorted((kind for kind in by_class if "(estimate)" not in kind), key=lambda kind: -by_class[kind]["total"])
    if "flops" in order:
        at = order.index("flops") + 1
        order[at:at] = sorted(kind for kind in by_class if "(estimate)" in kind)
    for kind, row in ((kind, by_class[kind]) for kind in order):
        estimate = "(estimate)" in kind
        rows.append([kind, "" if estimate else str(row["cells"])]
                    + ["" if estimate else milliwatts(row[key]) for key in ("internal", "switching", "leakage")]
                    + [milliwatts(row["total"]), f"{100 * row['total'] / total:.1f}%" if total else "-"])
    return rows


def aligned(columns, rows):
    widths = [max(len(str(value)) for value in [column] + [row[index] for row in rows])
              for index, column in enumerate(columns)]
    lines = []
    for row in [columns] + rows:
        cells = [str(value).ljust(width) if index == 0 else str(value).rjust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines)


def list_table(title, columns, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [columns] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" if value != "" else "     -" for value in row[1:]]
    return "\n".join(lines)


def write_tsv(path, columns, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")


# SIGN-OFF RUN
def run_inputs(run):
    """The instance table, the figures and the Liberty files of a sign-off run's power step."""
    report_path = os.path.join(run, "report.json")
    try:
        with open(report_path) as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, json.JSONDecodeError) as error:
        raise BreakdownError(f"cannot read {report_path}: {error}")
    needed = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
    absent = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if absent:
        raise BreakdownError(f"{report_path} lacks the figures {', '.join(absent)}")
    return os.path.join(run, "power", "instances.tsv"), {name: figures[name] for name in needed}, \
        power_inputs(run)[0]


def power_inputs(run):
    """The Liberty files and the parasitics (or none) that the run's power step read."""
    script = os.path.join(run, "power", "power.tcl")
    try:
        with open(script) as handle:
            text = handle.read()
    except OSError as error:
        raise BreakdownError(f"cannot read {script}: {error}")
    libraries = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    spef = re.search(r'^set ::so::spef "([^"]*)"$', text, re.M)
    if not libraries or not spef:
        raise BreakdownError(f"{script} names no libraries or no parasitics")
    paths = re.findall(r'"([^"]+)"', libraries.group(1))
    if not paths:
        raise BreakdownError(f"{script} names no libraries")
    return paths, spef.group(1)


def breakdown(netlist, instances, libraries, out, title, figures=None, reference=None):
    """Writes units.tsv, classes.tsv, units.txt and units.rst into out. Returns the text, the design, the units and
    the instance power."""
    level, ports, cells = read_netlist(netlist)
    if level not in LEVEL_UNITS:
        raise BreakdownError(f"{netlist} holds {level}, which has no table of units")
    design = Design(level, ports, cells, read_liberty(libraries))
    power = read_instances(instances)
    units = attribute(design)
    by_unit, by_class = tabulate(design, units, power, reference)
    total = sum(values[3] for values in power.values())

    own = None
    if figures:
        own = figures["power_mw"] - figures["macro_power_mw"]
        if abs(1000 * total - own) > SUM_TOLERANCE * own:
            raise BreakdownError(f"the instances add up to {1000 * total:.3f} mW, the run's own logic draws "
                                 f"{own:.3f} mW")

    left = by_unit.get(UNATTRIBUTED, collections.Counter())
    how = collections.Counter(entry[1] for entry in units.values())
    columns = unit_columns(reference)
    unit_table = unit_rows(by_unit, total, reference)
    class_table = class_rows(by_class, total)
    os.makedirs(out, exist_ok=True)
    write_tsv(os.path.join(out, "units.tsv"), columns, unit_table)
    write_tsv(os.path.join(out, "classes.tsv"), CLASS_COLUMNS, class_table)

    notes = [f"{title}: {level}, {len(design.cells)} cells, {1000 * total:.3f} mW"
             + (" without the hardened blocks" if level == "sdm_cluster" else ""),
             f"cells attributed by name {how['name']}, clock network {how['clock']}, port trees {how['tree']}, "
             f"forward to a register or port {how['forward']}, backward from a driver {how['backward']}",
             f"unattributed {left['cells']} cells, {1000 * left['total']:.3f} mW"]
    if figures:
        notes.append(f"run figures: total {figures['power_mw']:.3f} mW, hardened blocks "
                     f"{figures['macro_power_mw']:.3f} mW, own logic {own:.3f} mW (clock "
                     f"{figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, "
                     f"combinational {figures['combinational_power_mw']:.3f}, leakage "
                     f"{figures['leakage_power_mw']:.3f})")
    if reference:
        notes.append("flop clock pins from the low-power run: " + ", ".join(
            f"{cell.split('_ASAP7')[0]} {1e6 * watts:.3f} uW" for cell, (_, watts) in reference.items()))
    text = "\n".join(notes) + "\n\n" + aligned(columns, unit_table) + "\n\n" + \
        aligned(CLASS_COLUMNS, class_table) + "\n"
    with open(os.path.join(out, "units.txt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(out, "units.rst"), "w") as handle:
        handle.write(list_table(f"Power by unit, {title}", columns, unit_table) + "\n\n"
                     + list_table(f"Power by cell class, {title}", CLASS_COLUMNS, class_table) + "\n")
    return text, design, units, power


def main():
    parser = argparse.ArgumentParser(description="Power of a level by unit and by cell class.")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--run", help="a sign-off run folder, whose power step gives the instance table")
    parser.add_argument("--instances", help="an instance table of another power run, in the same columns")
    parser.add_argument("--liberty", nargs="+", help="Liberty files, by default those of the run's power step")
    parser.add_argument("--clock-reference", help="flop_clock.tsv of the low-power run at the same grade")
    parser.add_argument("--title", help="names the tables")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if bool(args.run) == bool(args.instances):
        parser.error("give exactly one of --run and --instances")
    if args.instances and not args.liberty:
        parser.error("--instances needs --liberty")
    try:
        figures = None
        if args.run:
            instances, figures, libraries = run_inputs(args.run)
        else:
            instances, libraries = args.instances, []
        reference = read_reference(args.clock_reference) if args.clock_reference else None
        text, *_ = breakdown(args.netlist, instances, args.liberty or libraries, args.out,
                             args.title or os.path.basename(os.path.normpath(args.run or args.out)), figures,
                             reference)
    except BreakdownError as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        return 1
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
