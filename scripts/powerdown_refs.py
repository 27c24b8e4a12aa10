#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

CLAMP = re.compile(r"u_clamp_\w+?_\d+\.gen_bit\[\d+\]\.u_and$")
TILE_UNITS = ["sdm_pkg", "sdm_slice", "sdm_metric_table", "sdm_pair", "sdm_tracker", "sdm_tile"]


def statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.split(";")


# NETLIST INSTANCES
# Every statement of the form CELL NAME (.PIN(NET), ...) gives one instance; names may be escaped.
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")


def instances(netlist):
    found = []
    for statement in statements(netlist):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cell, name, body = match.groups()
        found.append((cell, name.lstrip("\\"), PIN.findall(body)))
    return found


def reference(name, pin=None):
    # A flattened name keeps its dots and brackets, so it is written as an escaped identifier.
    text = "dut." + (name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " ")
    return text + ("." + pin if pin else "")


# KIT MODELS
# Port order and outputs of every cell model; a model built on the kit's flop or latch primitive is sequential.
def kit_ports(kit_files):
    ports = {}
    for path in kit_files:
        current = None
        for statement in statements(path):
            header = re.search(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*$", statement)
            if header:
                current = header.group(1)
                ports[current] = {"order": [p.strip() for p in (header.group(2) or "").split(",") if p.strip()],
                                  "output": [], "sequential": False}
                continue
            if re.search(r"\bprimitive\b", statement):
                current = None
            if current is None:
                continue
            output = re.match(r"\s*output\s+(.*)$", statement, re.S)
            if output:
                ports[current]["output"] += [p.strip() for p in output.group(1).split(",")]
            if re.match(r"\s*altos_(dff|latch)\w*\s", statement):
                ports[current]["sequential"] = True
    return ports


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


# TILE STATE
# Registers of the tile RTL by their hierarchical names: the elaborated flops give the candidate names, and a
# name is kept only where its own module assigns it with <=, since an alias of a flop output is not state.
def tile_registers(rtl_dir, work_dir):
    sources = " ".join(os.path.join(rtl_dir, unit + ".sv") for unit in TILE_UNITS)
    json_file = os.path.join(work_dir, "tile_elaborated.json")
    script = f"read_slang {sources} --top sdm_tile --keep-hierarchy; proc; opt_clean; write_json {json_file}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    with open(json_file) as handle:
        design = json.load(handle)

    assigned = {}
    typed = set()
    for unit in TILE_UNITS:
        with open(os.path.join(rtl_dir, unit + ".sv")) as handle:
            text = handle.read()
        assigned[unit] = set(re.findall(r"\b(\w+)\s*(?:\[[^\]]*\]\s*)*<=", text))
        typed |= {(unit, name) for name in re.findall(r"^\s*\w+_t\s+(\w+)\s*;", text, re.M)}

    paths = []
    for module_name, module in design["modules"].items():
        unit, _, scope = module_name.partition("$sdm_tile.")
        if unit not in assigned:
            continue
        bit_names = {}
        for net_name, net in module["netnames"].items():
            if net_name.startswith("$"):
                continue
            for bit in net["bits"]:
                if isinstance(bit, int):
                    bit_names.setdefault(bit, set()).add(net_name)
        registers = set()
        for cell_name, cell in module["cells"].items():
            if "dff" not in cell["type"] and "latch" not in cell["type"]:
                continue
            for bit in cell["connections"].get("Q", []):
                names = {net_name for net_name in bit_names.get(bit, ())
                         if net_name.split(".")[-1] in assigned[unit]}
                if not names:
                    sys.exit(f"powerdown refs: a flop of {module_name} has no register name ({cell_name})")
                registers |= names
        for net_name in sorted(registers):
            paths.append(((scope + "." if scope else "") + net_name, (unit, net_name.split(".")[-1]) in typed))
    return sorted(paths)


def tile_outputs(rtl_dir):
    with open(os.path.join(rtl_dir, "sdm_tile.sv")) as handle:
        text = handle.read()
    return re.findall(r"^\s*output\s+logic\b[^,\n]*?(\w+)\s*,?\s*$", text, re.M)


def hier(name):
    return ".".join(part if re.fullmatch(r"\w+(\[\d+\])?", part) else "\\" + part + " "
                    for part in name.split("."))


# OUTPUT FILES
def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Hierarchical references of the power-down simulation.")
    parser.add_argument("netlist")
    parser.add_argument("kit_dir", help="the kit's Verilog cell models")
    parser.add_argument("rtl_dir")
    parser.add_argument("out_dir")
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)
    header = f"// Generated by scripts/powerdown_refs.py from {args.netlist}; do not edit."

    found = instances(args.netlist)
    kit_files = [os.path.join(args.kit_dir, name) for name in sorted(os.listdir(args.kit_dir))
                 if name.endswith(".v") and name != "dff.v"]
    kit = kit_ports(kit_files)

    # Cell models
    used = {cell for cell, _, _ in found if "_ASAP7_" in cell}
    aliases, missing = alias_cells(used, kit)
    if missing:
        sys.exit(f"powerdown refs: no kit model for {', '.join(missing)}")
    write(os.path.join(args.out_dir, "kit_aliases.v"), [header, aliases])
    write(os.path.join(args.out_dir, "libraries.txt"), kit_files + [os.path.join(args.out_dir, "kit_aliases.v")])

    # Top registers: every sequential cell outside the tiles, by its output pins
    flops = []
    for cell, name, pins in found:
        model = kit.get(rvt(cell))
        if model and model["sequential"]:
            flops += [(name, pin) for pin in model["output"]]
    if not flops:
        sys.exit("powerdown refs: the netlist has no sequential cells")
    lines = [header, f"localparam int TOP_FLOPS = {len(flops)};", "wire [TOP_FLOPS-1:0] top_state;",
             "string top_flop_name [TOP_FLOPS];"]
    lines += [f"assign top_state[{index}] = {reference(name, pin)};" for index, (name, pin) in enumerate(flops)]
    lines.append("initial begin")
    lines += [f'  top_flop_name[{index}] = "{name}/{pin}";' for index, (name, pin) in enumerate(flops)]
    lines.append("end")
    write(os.path.join(args.out_dir, "top_state.svh"), lines)

    # Clamps: the enable pin of every AND gate that the clamp wrappers left in the netlist
    clamps = [name for cell, name, pins in found if CLAMP.search(name) and "B" in pins]
    tiles = sorted(name for cell, name, _ in found if cell == "sdm_tile")
    if len(tiles) != 8 or not clamps:
        sys.exit(f"powerdown refs: found {len(tiles)} tiles and {len(clamps)} clamps")
    lines = [header, f"localparam int CLAMPS = {len(clamps)};", "wire [CLAMPS-1:0] clamp_enable;"]
    lines += [f"assign clamp_enable[{index}] = {reference(name, 'B')};" for index, name in enumerate(clamps)]
    write(os.path.join(args.out_dir, "clamp_enable.svh"), lines)
    write(os.path.join(args.out_dir, "clamp_open.svh"),
          [header] + [f"force {reference(name, 'B')} = 1'b1;" for name in clamps])

    # Tiles: every output port and every register forced unknown
    outputs = tile_outputs(args.rtl_dir)
    registers = tile_registers(args.rtl_dir, args.out_dir)
    if not outputs or not registers:
        sys.exit("powerdown refs: no tile outputs or registers found")
    off = [header]
    on = [header]
    probe = [header, "known = 0;"]
    for tile in tiles:
        for port in outputs:
            off.append(f"force dut.{tile}.{port} = 'x;")
            on.append(f"release dut.{tile}.{port};")
        for register, enumerated in registers:
            target = f"dut.{tile}.{hier(register)}"
            # A variable of an enumerated type takes an unknown value only through a cast to its own type.
            value = f"type({target})'('x)" if enumerated else "'x"
            off.append(f"force {target} = {value};")
            on.append(f"release {target};")
            probe.append(f"if ($countbits({target}, 1'bx) != $bits({target})) known++;")
    write(os.path.join(args.out_dir, "tiles_off.svh"), off)
    write(os.path.join(args.out_dir, "tiles_on.svh"), on)
    write(os.path.join(args.out_dir, "tiles_probe.svh"), probe)

    print(f"powerdown refs: {len(flops)} top registers, {len(clamps)} clamps, {len(tiles)} tiles with "
          f"{len(outputs)} outputs and {len(registers)} registers each, {len(used)} cell types")


if __name__ == "__main__":
    main()
