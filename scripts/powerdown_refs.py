#!/usr/bin/env python3
import argparse
import os
import re
import sys

CLAMP = re.compile(r"u_clamp_\w+?_\d+\.gen_bit\[\d+\]\.u_and$")
TILE_UNITS = ["sdm_pkg", "sdm_slice", "sdm_metric_table", "sdm_pair", "sdm_tracker", "sdm_tile"]
GATE_MODULE = "sdm_clock_gate"
GATE_ENABLE = "ENA"
GATE_CLOCK = "GCLK"
ISOLATION_NET = "clamp_enable"
SPARE = re.compile(r"spare_g(\d+)_\w+")
SPARE_TIE = re.compile(r"spare_g\d+_(lo|hi)")


def statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.split(";")


# NETLIST INSTANCES
# Every statement of the form CELL NAME (.PIN(NET), ...) gives one instance; names may be escaped.
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def instances(netlist):
    found = []
    for statement in statements(netlist):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cell, name, body = match.groups()
        found.append((cell, name.lstrip("\\"), dict(CONNECTION.findall(body))))
    return found


def escaped(name):
    # A flattened name keeps its dots and brackets, so it is written as an escaped identifier.
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def net(name):
    return name + (" " if name.startswith("\\") else "")


def reference(name, pin=None, scope="dut"):
    return f"{scope}.{escaped(name)}" + ("." + pin if pin else "")


# KIT MODELS
# Port order and outputs of every cell model; a model built on the kit's flop or latch primitive is sequential,
# and one on a latch with an enable pin and a gated clock output is a clock gate.
def kit_ports(kit_files):
    ports = {}
    for path in kit_files:
        current = None
        for statement in statements(path):
            header = re.search(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*$", statement)
            if header:
                current = header.group(1)
                ports[current] = {"order": [p.strip() for p in (header.group(2) or "").split(",") if p.strip()],
                                  "output": [], "sequential": False, "latch": False}
                continue
            if re.search(r"\bprimitive\b", statement):
                current = None
            if current is None:
                continue
            output = re.match(r"\s*output\s+(.*)$", statement, re.S)
            if output:
                ports[current]["output"] += [p.strip() for p in output.group(1).split(",")]
            primitive = re.match(r"\s*altos_(dff|latch)\w*\s", statement)
            if primitive:
                ports[current]["sequential"] = True
                ports[current]["latch"] |= primitive.group(1) == "latch"
    return ports


def clock_gate(model):
    return model["latch"] and GATE_ENABLE in model["order"] and GATE_CLOCK in model["output"]


def rvt(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell)


def alias_cells(used, kit):
    # Cells of another threshold voltage take the function of the RVT cell of the same name.
    lines = ["`timescale 1ns/10ps", ""]
    missing = []
    for cell in sorted(used):
        if cell in kit:
            continue
        base = rvt(cell)
        if base not in kit:
            missing.append(cell)
            continue
        order = kit[base]["order"]
        lines.append(f"module {cell} ({', '.join(order)});")
        for port in order:
            direction = "output" if port in kit[base]["output"] else "input"
            lines.append(f"  {direction} {port};")
        if order:
            connections = ", ".join(f".{port}({port})" for port in order)
            lines.append(f"  {base} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines), missing


def sequential_cells(found, kit):
    return [(cell, name, pins) for cell, name, pins in found
            if kit.get(rvt(cell)) and kit[rvt(cell)]["sequential"]]


# SPARE FLOPS
# A spare flop holds no state while its clock pin sits on its own group's tie-low net: data and clock are tied and
# nothing reads it, so it keeps whatever value it starts with, or is held cleared. A metal-only change that uses it
# moves the clock onto a real clock net, and from then on it is a register like any other. A clock on some other
# tie net is neither, so it stops the run.
def unused_spare(name, pins):
    match = SPARE.fullmatch(name)
    if not match:
        return False
    clock = pins.get("CLK", "")
    if clock == f"spare_g{match.group(1)}_lo":
        return True
    if not clock or SPARE_TIE.fullmatch(clock):
        sys.exit(f"powerdown refs: spare flop {name} has its clock on {clock or 'nothing'}, not on a clock net or "
                 f"on spare_g{match.group(1)}_lo")
    return False


# TILE STATE FROM THE RTL
# The register record of a synthesis that keeps every register names each register bit by its source; '/'
# separates kept modules. A name must be assigned with <= in one of the tile's units, since an alias of a flop
# output is not state.
def rtl_registers(rtl_dir, record):
    assigned = set()
    typed = set()
    for unit in TILE_UNITS:
        with open(os.path.join(rtl_dir, unit + ".sv")) as handle:
            text = handle.read()
        assigned |= set(re.findall(r"\b(\w+)\s*(?:\[[^\]]*\]\s*)*<=", text))
        typed |= set(re.findall(r"^\s*\w+_t\s+(\w+)\s*;", text, re.M))

    names = set()
    with open(record) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                sys.exit(f"powerdown refs: unreadable line in {record}: {line.strip()}")
            source, fate = fields[0], fields[1]
            if fate == "made":
                continue
            name = re.sub(r"(\[\d+\])+$", "", source).replace("/", ".")
            if name.split(".")[-1] not in assigned:
                sys.exit(f"powerdown refs: {source} of {record} is not a register of the tile RTL")
            names.add(name)
    # A variable of an enumerated type takes an unknown value only through a cast to its own type.
    return [(name, name.split(".")[-1] in typed) for name in sorted(names)]


# CLOCK GATES OF THE RTL
# Every instance of the gate wrapper under the tile, found through the instances of the tile's units. A generate
# loop takes its indices from the register names of the record, which carry them, so a loop around a gate must
# also hold a register.
def rtl_path(rtl_dir, module):
    return os.path.join(rtl_dir, module + ".sv")


def rtl_text(rtl_dir, module):
    with open(rtl_path(rtl_dir, module)) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


def skip_parameters(text, position):
    match = re.compile(r"\s*#\s*\(").match(text, position)
    if not match:
        return position
    depth = 1
    position = match.end()
    while depth and position < len(text):
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return position


def unit_instances(text, modules):
    # (generate blocks around it, module, instance name); a block is (label, is a loop)
    token = re.compile(r"\bfor\s*\(\s*genvar\b|\bbegin\b(?:\s*:\s*(\w+))?|\bend\b|\b("
                       + "|".join(modules) + r")\b")
    name = re.compile(r"\s*(\w+)\s*\(")
    blocks = []
    loop = False
    found = []
    for match in token.finditer(text):
        word = match.group(0)
        if word.startswith("for"):
            loop = True
        elif word.startswith("begin"):
            blocks.append((match.group(1), loop))
            loop = False
        elif word == "end":
            if blocks:
                blocks.pop()
        else:
            instance = name.match(text, skip_parameters(text, match.end()))
            if instance:
                found.append(([block for block in blocks if block[0]], match.group(2), instance.group(1)))
    return found


def expand(prefix, blocks, names):
    scopes = [prefix]
    for label, is_loop in blocks:
        if not is_loop:
            scopes = [f"{scope}{label}." for scope in scopes]
            continue
        indexed = []
        for scope in scopes:
            indices = sorted({int(index) for name in names
                              for index in re.findall(rf"^{re.escape(scope + label)}\[(\d+)\]\.", name)})
            indexed += [f"{scope}{label}[{index}]." for index in indices]
        if not indexed:
            sys.exit(f"powerdown refs: no register of the record lies in {prefix}{label}[...], so the clock gates "
                     f"in that loop cannot be placed")
        scopes = indexed
    return scopes


def rtl_gates(rtl_dir, registers):
    units = [unit for unit in TILE_UNITS if unit != "sdm_pkg"] + [GATE_MODULE]
    instances_of = {unit: unit_instances(rtl_text(rtl_dir, unit), [other for other in units if other != unit])
                    for unit in units}

    def holds_gate(unit):
        return any(child == GATE_MODULE or holds_gate(child) for _, child, _ in instances_of[unit])

    names = [name for name, _ in registers]

    def gates(unit, prefix):
        found = []
        for blocks, child, instance in instances_of[unit]:
            if child != GATE_MODULE and not holds_gate(child):
                continue
            for scope in expand(prefix, blocks, names):
                if child == GATE_MODULE:
                    found.append(scope + instance)
                else:
                    found += gates(child, scope + instance + ".")
        return found

    return gates("sdm_tile", "")


def rtl_outputs(rtl_dir):
    with open(os.path.join(rtl_dir, "sdm_tile.sv")) as handle:
        text = handle.read()
    return re.findall(r"^\s*output\s+logic\b[^,\n]*?(\w+)\s*,?\s*$", text, re.M)


def hier(name):
    return ".".join(part if re.fullmatch(r"\w+(\[\d+\])?", part) else "\\" + part + " "
                    for part in name.split("."))


def netlist_ports(netlist, direction):
    pattern = rf"\s*{direction}\s+(?:\[[^\]]*\]\s*)?(\w+)\s*$"
    return [match.group(1) for match in (re.match(pattern, statement) for statement in statements(netlist)) if match]


# OUTPUT FILES
def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Hierarchical references of the power-down simulation.")
    parser.add_argument("netlist", help="the top's netlist")
    parser.add_argument("kit_dir", help="the kit's Verilog cell models")
    parser.add_argument("out_dir")
    tile = parser.add_mutually_exclusive_group(required=True)
    tile.add_argument("--tile-netlist", help="the tile's netlist, for a run of the whole cluster as laid out")
    tile.add_argument("--tile-rtl", help="the RTL folder, for a run with RTL tiles")
    parser.add_argument("--register-record", help="register record of the tile RTL (with --tile-rtl)")
    args = parser.parse_args()
    if args.tile_rtl and not args.register_record:
        parser.error("--tile-rtl needs --register-record")
    os.makedirs(args.out_dir, exist_ok=True)
    sources = args.netlist + (" and " + args.tile_netlist if args.tile_netlist else "")
    header = f"// Generated by scripts/powerdown_refs.py from {sources}; do not edit."

    found = instances(args.netlist)
    tile_found = instances(args.tile_netlist) if args.tile_netlist else []
    kit_files = [os.path.join(args.kit_dir, name) for name in sorted(os.listdir(args.kit_dir))
                 if name.endswith(".v") and name != "dff.v"]
    kit = kit_ports(kit_files)

    # Cell models
    used = {cell for cell, _, _ in found + tile_found if "_ASAP7_" in cell}
    aliases, missing = alias_cells(used, kit)
    if missing:
        sys.exit(f"powerdown refs: no kit model for {', '.join(missing)}")
    write(os.path.join(args.out_dir, "kit_aliases.v"), [header, aliases])
    write(os.path.join(args.out_dir, "libraries.txt"), kit_files + [os.path.join(args.out_dir, "kit_aliases.v")])

    # Top registers: every sequential cell outside the tiles, by its output pins, the used spare flops included
    sequential = sequential_cells(found, kit)
    unused = [name for _, name, pins in sequential if unused_spare(name, pins)]
    used_spares = [name for _, name, pins in sequential if SPARE.fullmatch(name) and not unused_spare(name, pins)]
    flops = [(name, pin) for cell, name, pins in sequential if not unused_spare(name, pins)
             for pin in kit[rvt(cell)]["output"]]
    if not flops:
        sys.exit("powerdown refs: the netlist has no sequential cells")
    lines = [header, f"localparam int TOP_FLOPS = {len(flops)};", "wire [TOP_FLOPS-1:0] top_state;",
             "string top_flop_name [TOP_FLOPS];"]
    lines += [f"assign top_state[{index}] = {reference(name, pin)};" for index, (name, pin) in enumerate(flops)]
    lines.append("initial begin")
    lines += [f'  top_flop_name[{index}] = "{name}/{pin}";' for index, (name, pin) in enumerate(flops)]
    lines.append("end")
    write(os.path.join(args.out_dir, "top_state.svh"), lines)

    # Clamps: the enable pin of every AND gate that the clamp wrappers left in the netlist, and the isolation
    # signal that drives them
    clamps = [name for cell, name, pins in found if CLAMP.search(name) and "B" in pins]
    tiles = sorted(name for cell, name, _ in found if cell == "sdm_tile")
    if len(tiles) != 8 or not clamps:
        sys.exit(f"powerdown refs: found {len(tiles)} tiles and {len(clamps)} clamps")
    if not any(re.fullmatch(rf"\s*wire\s+{ISOLATION_NET}\s*", statement) for statement in statements(args.netlist)):
        sys.exit(f"powerdown refs: the netlist has no net {ISOLATION_NET}")
    lines = [header, f"localparam int CLAMPS = {len(clamps)};", "wire [CLAMPS-1:0] clamp_enable;",
             f"wire isolation_open = dut.{ISOLATION_NET};"]
    lines += [f"assign clamp_enable[{index}] = {reference(name, 'B')};" for index, name in enumerate(clamps)]
    write(os.path.join(args.out_dir, "clamp_enable.svh"), lines)
    write(os.path.join(args.out_dir, "clamp_open.svh"),
          [header] + [f"force {reference(name, 'B')} = 1'b1;" for name in clamps])

    # Tile outputs
    outputs = netlist_ports(args.tile_netlist, "output") if args.tile_netlist else rtl_outputs(args.tile_rtl)
    if not outputs:
        sys.exit("powerdown refs: no tile outputs found")
    write(os.path.join(args.out_dir, "tile_outputs_off.svh"),
          [header] + [f"force dut.{tile}.{port} = 'x;" for tile in tiles for port in outputs])
    write(os.path.join(args.out_dir, "tile_outputs_on.svh"),
          [header] + [f"release dut.{tile}.{port};" for tile in tiles for port in outputs])

    # Tile state, forced unknown while the supply is off and left unknown at the release
    # A clock gate has no data pin. Its enable is forced unknown instead, so that its latch takes the unknown value
    # while the forced clock is low and keeps it at either level. The latch shows only on the gated clock, since
    # a reference into a cell model slows the simulator down as much as a write, so the gated clocks are read
    # while the forced clock is high and the probe adds what they found. After the release the stopped clock
    # leaves every latch open to its enable, so the gates are not probed there.
    off = [header]
    on = [header, "tile_gates_known = 0;"]
    probe = [header, "known = tile_gates_known;"]
    gate_probe = ["tile_gates_known = 0;"]
    clock = "clk"
    if args.tile_netlist:
        # A flop model keeps its state in the kit's primitive, which a force on the flop output would hide but
        # not change, and any write into the cell models slows the simulator down by orders of magnitude. So the
        # net on every data pin is forced unknown and an edge on the tile clock port loads it; the forces hold
        # the state unknown under any later edge, and after their release it stays so until the tile writes it.
        sequential = [register for register in sequential_cells(tile_found, kit)
                      if not unused_spare(register[1], register[2])]
        registers = [register for register in sequential if not clock_gate(kit[rvt(register[0])])]
        gates = [register for register in sequential if clock_gate(kit[rvt(register[0])])]
        if clock not in netlist_ports(args.tile_netlist, "input"):
            sys.exit(f"powerdown refs: the tile netlist has no input {clock}")
        plain = re.compile(r"[A-Za-z_][\w$]*|\\\S+")
        bad = sorted(name for _, name, pins in registers if not plain.fullmatch(pins.get("D", "")))
        if bad:
            sys.exit(f"powerdown refs: {len(bad)} tile registers have no net on a D pin, such as {bad[0]}")
        bad = sorted(name for _, name, pins in gates
                     if not all(plain.fullmatch(pins.get(pin, "")) for pin in (GATE_ENABLE, GATE_CLOCK)))
        if bad:
            sys.exit(f"powerdown refs: {len(bad)} tile clock gates have no net on {GATE_ENABLE} or {GATE_CLOCK}, "
                     f"such as {bad[0]}")
        for tile in tiles:
            for cell, name, pins in registers:
                data = net(pins["D"])
                off.append(f"force dut.{tile}.{data} = 1'bx;")
                on.append(f"release dut.{tile}.{data};")
                probe += [f"if ({reference(name, pin, f'dut.{tile}')} !== 1'bx) known++;"
                          for pin in kit[rvt(cell)]["output"]]
            for cell, name, pins in gates:
                off.append(f"force dut.{tile}.{net(pins[GATE_ENABLE])} = 1'bx;")
                on.append(f"release dut.{tile}.{net(pins[GATE_ENABLE])};")
                gate_probe.append(f"if (dut.{tile}.{net(pins[GATE_CLOCK])} !== 1'bx) tile_gates_known++;")
        kind = "flops"
    else:
        # The gates are kit cells inside their wrapper, whose ports are used as a netlist gate's nets.
        registers = rtl_registers(args.tile_rtl, args.register_record)
        wrapper = [(cell, name, pins) for cell, name, pins in instances(rtl_path(args.tile_rtl, GATE_MODULE))
                   if cell in kit and clock_gate(kit[cell])]
        if len(wrapper) != 1 or not all(re.fullmatch(r"\w+", wrapper[0][2].get(pin, ""))
                                        for pin in (GATE_ENABLE, GATE_CLOCK)):
            sys.exit(f"powerdown refs: {GATE_MODULE} holds {len(wrapper)} clock gate cells, one with nets on "
                     f"{GATE_ENABLE} and {GATE_CLOCK} wanted")
        wrapper_pins = wrapper[0][2]
        gates = rtl_gates(args.tile_rtl, registers)
        for tile in tiles:
            for register, enumerated in registers:
                target = f"dut.{tile}.{hier(register)}"
                value = f"type({target})'('x)" if enumerated else "'x"
                off.append(f"force {target} = {value};")
                on.append(f"release {target};")
                probe.append(f"if ($countbits({target}, 1'bx) != $bits({target})) known++;")
            for gate in gates:
                off.append(f"force dut.{tile}.{hier(gate)}.{wrapper_pins[GATE_ENABLE]} = 1'bx;")
                on.append(f"release dut.{tile}.{hier(gate)}.{wrapper_pins[GATE_ENABLE]};")
                gate_probe.append(f"if (dut.{tile}.{hier(gate)}.{wrapper_pins[GATE_CLOCK]} !== 1'bx) "
                                  f"tile_gates_known++;")
        kind = "registers"
    if not registers:
        sys.exit("powerdown refs: no tile registers found")
    off += [f"force dut.{tile}.{clock} = 1'b0;" for tile in tiles] + ["#0.001;"]
    off += [f"force dut.{tile}.{clock} = 1'b1;" for tile in tiles] + ["#0.001;"]
    off += gate_probe
    off += [f"release dut.{tile}.{clock};" for tile in tiles]
    write(os.path.join(args.out_dir, "tile_state_off.svh"), off)
    write(os.path.join(args.out_dir, "tile_state_on.svh"), on)
    write(os.path.join(args.out_dir, "tile_state_probe.svh"), probe)
    write(os.path.join(args.out_dir, "tile_state_count.svh"),
          [header, f"localparam int TILE_STATE = {len(tiles) * (len(registers) + len(gates))};",
           "int tile_gates_known;"])

    print(f"powerdown refs: {len(flops)} top registers ({len(used_spares)} used spare flops among them, "
          f"{len(unused)} unused spare flops left out), {len(clamps)} clamps, "
          f"{len(tiles)} tiles with {len(outputs)} outputs, {len(registers)} {kind} and {len(gates)} clock gates each, "
          f"{len(used)} cell types")


if __name__ == "__main__":
    main()
