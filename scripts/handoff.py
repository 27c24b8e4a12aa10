#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from boundary_ports import GROUP_MODES, GROUPS, PortError, bus_sort_key, group_of
from signoff_run import RunError, grade_periods, read_config, sha256

TILE = "sdm_tile"
CLUSTER = "sdm_cluster"
CORNERS = ["slow", "typical", "fast"]
READBACK_CORNERS = ["slow", "fast"]
STAGES = ["synth", "floorplan", "place", "cts", "route", "final", "gds", "views"]
# The views must give the cluster's own port slack within this, under the same port constraints.
READBACK_TOLERANCE_PS = 5.0
ASYNCHRONOUS = "asynchronous"
CHECK_TYPES = ("setup_", "hold_", "recovery_", "removal_", "skew_", "non_seq_")
EDGE_TYPES = ("rising_edge", "falling_edge")
CLOCK_TYPES = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")


class HandoffError(Exception):
    pass


def git(*args, binary=False):
    result = subprocess.run(["git", *args], capture_output=True, check=False)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(args)}: {result.stderr.decode().strip()}")
    return result.stdout if binary else result.stdout.decode()


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# BUILD AGAINST THE COMMIT
# Every stage keeps the digests of its inputs. Those that are committed must equal the commit's, and those that
# are built must equal the files now in the build, or the views below are not this commit's.
FINGERPRINT = re.compile(r"^([0-9a-f]{64})  (.+)$")


def check_build(builds, commit):
    """builds: (folder, stages) pairs."""
    tracked = set(git("ls-tree", "-r", "--name-only", commit).splitlines())
    blobs = {}
    faults = []
    versions = set()
    for build, stages in builds:
        for stage in stages:
            path = os.path.join(build, "hash", stage)
            if not os.path.exists(path):
                faults.append(f"{path} is missing, so the stage {stage} was never run")
                continue
            with open(path) as handle:
                for line in handle:
                    match = FINGERPRINT.match(line.rstrip("\n"))
                    if not match:
                        versions.add(line.strip())
                        continue
                    digest, name = match.groups()
                    if name in tracked:
                        if name not in blobs:
                            blobs[name] = hashlib.sha256(git("show", f"{commit}:{name}", binary=True)).hexdigest()
                        if blobs[name] != digest:
                            faults.append(f"{path}: {name} differs from {commit[:7]}")
                    elif not os.path.exists(name) or sha256(name) != digest:
                        faults.append(f"{path}: {name} was rebuilt since")
    if faults:
        raise HandoffError("the build is not one build of the commit: " + "; ".join(faults[:8])
                           + (f" and {len(faults) - 8} more" if len(faults) > 8 else ""))
    # The last line of a fingerprint holds the tools' versions, and the synthesis settings after them.
    tools = min(versions, key=len)
    if not tools or any(not line.startswith(tools) for line in versions):
        raise HandoffError(f"the stages were run with different tools: {sorted(versions)}")
    return tools


# NETLIST
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)


def read_netlist(path, module):
    text = read_text(path)
    start = re.search(rf"^module {re.escape(module)}\s*\(", text, re.M)
    if not start:
        raise HandoffError(f"{path} has no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    declarations = []
    bits = {}
    for direction, high, low, names in DECLARATION.findall(body):
        for name in (name.strip() for name in names.split(",")):
            declarations.append((direction, name, high, low))
            if high:
                step = 1 if int(low) >= int(high) else -1
                for index in range(int(high), int(low) + step, step):
                    bits[f"{name}[{index}]"] = direction
            else:
                bits[name] = direction
    if not bits:
        raise HandoffError(f"{path}: module {module} declares no port")
    modules = re.findall(r"^module (\S+)", text, re.M)
    return {"ports": bits, "declarations": declarations, "modules": modules, "text": text}


# LEF
def read_lef(path, macro):
    text = read_text(path)
    match = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        raise HandoffError(f"{path} has no macro {macro}")
    block = match.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", block, re.M)
    if not size:
        raise HandoffError(f"{path}: macro {macro} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", block, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin.group(2))
        use = re.search(r"USE (\w+)", pin.group(2))
        pins[pin.group(1)] = {"direction": direction.group(1).lower() if direction else "",
                              "use": use.group(1) if use else "SIGNAL",
                              "shapes": len(re.findall(r"\b(?:RECT|POLYGON)\b", pin.group(2)))}
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins, "obstructed": "OBS" in block}


def die_size(def_path):
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return ((x1 - x0) / units, (y1 - y0) / units)
    raise HandoffError(f"{def_path} has no DIEAREA")


# LIBERTY
def group_end(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise HandoffError("an unclosed group")


def attribute(text, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]+)\"?\s*;", text)
    return match.group(1).strip() if match else None


def read_liberty(path, cell_name):
    text = read_text(path)
    cell = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell_name)}\"?\s*\)\s*\{{", text)
    if not cell:
        raise HandoffError(f"{path} has no cell {cell_name}")
    header = text[:cell.start()]
    body = text[cell.end() - 1:group_end(text, cell.end() - 1)]
    for values in re.findall(r"values\s*\(([^)]*)\)", body):
        for number in re.split(r"[\s,\"\\]+", values):
            if number and not math.isfinite(float(number)):
                raise HandoffError(f"{path}: a table holds {number}")
    pins = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", body):
        block = body[pin.end() - 1:group_end(body, pin.end() - 1)]
        arcs = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", block):
            group = block[timing.end() - 1:group_end(block, timing.end() - 1)]
            arcs.append((attribute(group, "related_pin") or "", attribute(group, "timing_type") or "combinational"))
        pins[pin.group(1)] = {"direction": attribute(block, "direction"), "clock": attribute(block, "clock") == "true",
                              "arcs": arcs}
    return {"voltage": float(attribute(header, "nom_voltage")),
            "temperature": float(attribute(header, "nom_temperature")), "pins": pins}


def kit_points():
    """{corner: (voltage, temperature)} of the kit's libraries, read where the flow reads them."""
    script = "source flow/lib/kit.tcl\nforeach corner {%s} { puts \"$corner [lindex [kit_libs $corner RVT] 0]\" }\n" \
        % " ".join(CORNERS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise HandoffError(f"the kit's libraries cannot be listed: {result.stderr.strip()}")
    points = {}
    for line in result.stdout.splitlines():
        corner, path = line.split(" ", 1)
        header = read_text(path)[:20000]
        points[corner] = (float(attribute(header, "nom_voltage")), float(attribute(header, "nom_temperature")))
    return points


# VIEW CHECKS
def check_views(level, build, netlist, clocks, exempt, supplies, points):
    faults = []
    ports = netlist["ports"]
    lef = read_lef(os.path.join(build, "views", f"{level}.lef"), level)
    die = die_size(os.path.join(build, "6_final.def"))
    if any(abs(a - b) > 0.001 for a, b in zip(lef["size"], die)):
        faults.append(f"the LEF is {lef['size']}, the die {die}")
    if not lef["obstructed"]:
        faults.append("the LEF has no obstructions")
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) ^ set(signal), key=bus_sort_key):
        faults.append(f"{name} is {'only in the netlist' if name in ports else 'only in the LEF'}")
    for name in sorted(set(ports) & set(signal), key=bus_sort_key):
        if signal[name]["direction"] != ports[name]:
            faults.append(f"LEF pin {name} is {signal[name]['direction']}, the port {ports[name]}")
        if not signal[name]["shapes"]:
            faults.append(f"LEF pin {name} has no shape")
    found_supplies = {name: pin["use"] for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if found_supplies != supplies:
        faults.append(f"the LEF's supply pins are {found_supplies}, the level's {supplies}")

    arc_sets = {}
    for corner in CORNERS:
        path = os.path.join(build, "views", f"{level}_{corner}.lib")
        library = read_liberty(path, level)
        where = f"{level}_{corner}.lib"
        if (library["voltage"], library["temperature"]) != points[corner]:
            faults.append(f"{where} is at {library['voltage']} V {library['temperature']} C, the kit's {corner} "
                          f"libraries at {points[corner][0]} V {points[corner][1]} C")
        pins = library["pins"]
        for name in sorted(set(ports) ^ set(pins), key=bus_sort_key):
            faults.append(f"{where}: {name} is {'only in the netlist' if name in ports else 'only in the Liberty'}")
        related = {}
        for name, pin in pins.items():
            for source, kind in pin["arcs"]:
                related.setdefault(source, []).append((name, kind))
        for name in sorted(set(ports) & set(pins), key=bus_sort_key):
            pin = pins[name]
            kinds = {kind for _, kind in pin["arcs"]}
            if pin["direction"] != ports[name]:
                faults.append(f"{where}: {name} is {pin['direction']}, the port {ports[name]}")
            if name in clocks:
                if not pin["clock"] or not {"min_pulse_width", "max_clock_tree_path"} <= kinds:
                    faults.append(f"{where}: clock {name} lacks its clock flag, pulse width or insertion delay")
                continue
            if not pin["arcs"] and name not in related and name not in exempt:
                faults.append(f"{where}: {name} has no timing arc")
            for source, kind in pin["arcs"]:
                if kind.startswith(CHECK_TYPES) or kind in EDGE_TYPES:
                    if source not in clocks:
                        faults.append(f"{where}: {name} has a {kind} arc from {source}, which is no clock")
                elif kind == "combinational":
                    if pins.get(source, {}).get("direction") != "input" or pin["direction"] != "output":
                        faults.append(f"{where}: a combinational arc from {source} to {name}")
                elif kind not in CLOCK_TYPES:
                    faults.append(f"{where}: {name} has an arc of type {kind}")
        arc_sets[corner] = {(name, source, kind) for name, pin in pins.items() for source, kind in pin["arcs"]}
    for corner in CORNERS[1:]:
        differ = arc_sets[corner] ^ arc_sets[CORNERS[0]]
        if differ:
            faults.append(f"{level}_{corner}.lib and {level}_{CORNERS[0]}.lib differ in {len(differ)} arcs, "
                          f"such as {sorted(differ)[0]}")
    if faults:
        raise HandoffError(f"the views of {level}: " + "; ".join(faults[:10])
                           + (f" and {len(faults) - 10} more" if len(faults) > 10 else ""))
    return f"{level}: LEF {lef['size'][0]:g} x {lef['size'][1]:g} um with {len(signal)} signal pins, " \
           f"Liberty {len(ports)} pins and {len(arc_sets[CORNERS[0]])} arcs at each of {', '.join(CORNERS)}"


def check_gds(path, top, block, copies, die):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    names = [cell.name for cell in layout.top_cells()]
    if names != [top]:
        raise HandoffError(f"{path} has the top cells {names}, not {top}")
    cell = layout.cell(top)
    box = cell.dbbox()
    if abs(box.width() - die[0]) > 0.01 or abs(box.height() - die[1]) > 0.01:
        raise HandoffError(f"{path}: {top} is {box.width():g} x {box.height():g} um, the die {die}")
    if block is None:
        return f"{os.path.basename(path)}: {top}, {box.width():g} x {box.height():g} um"
    inner = layout.cell(block)
    if inner is None or inner.is_empty() or inner.bbox().empty():
        raise HandoffError(f"{path} holds no laid-out {block}")
    count = sum(1 for instance in cell.each_inst() if instance.cell_index == inner.cell_index())
    if count != copies:
        raise HandoffError(f"{path} places {count} copies of {block}, the netlist {copies}")
    shapes = sum(inner.shapes(layer).size() for layer in layout.layer_indexes())
    return f"{os.path.basename(path)}: {top} with {count} copies of {block} merged ({shapes} shapes at its own level)"


def check_spef(path, design):
    with open(path) as handle:
        head = handle.read(4000)
        nets = sum(1 for line in handle if line.startswith("*D_NET"))
    if f'*DESIGN "{design}"' not in head:
        raise HandoffError(f"{path} is not the parasitics of {design}")
    if not nets:
        raise HandoffError(f"{path} holds no net")
    return nets


# SESSIONS
def run_session(command, script, environment, log):
    os.makedirs(os.path.dirname(log), exist_ok=True)
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(command) + [script], env={**os.environ, **environment},
                                stdout=handle, stderr=subprocess.STDOUT, timeout=1800, check=False)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-5:]
        raise HandoffError(f"{script} failed ({result.returncode}), log {log}: " + " | ".join(tail))


def statements(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


# READ-BACK
def harness_netlist(path, level, declarations):
    lines = [f"module {level}_harness ({', '.join(name for _, name, _, _ in declarations)});"]
    for direction, name, high, low in declarations:
        lines.append(f"  {direction} {f'[{high}:{low}] ' if high else ''}{name};")
    lines.append(f"  {level} u_{level} (")
    lines.append(",\n".join(f"    .{name}({name})" for _, name, _, _ in declarations))
    lines += ["  );", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def harness_constraints(resolved, arrivals):
    """The resolved SDC with each port budget counted from the clock at the level's clock pin. The reference pin
    goes, and the budget moves by that pin's arrival, as the sign-off's timer reads it: the late arrival for a
    -max budget and the early one for a -min budget, later for inputs and earlier for outputs. The derates stay,
    because the views' delay arcs are nominal and only their checks carry the derate."""
    lines = []
    for line in statements(resolved):
        command = line.split()[0]
        if command in ("set_input_delay", "set_output_delay"):
            match = re.match(r"^(\S+) (-?[\d.]+) (-clock \[get_clocks \{([^}]+)\}\].*)$", line)
            if not match:
                raise HandoffError(f"{resolved}: unread constraint {line[:120]!r}")
            rest = match.group(3)
            reference = re.search(r" -reference_pin \[get_pins \{[^}]+\}\]", rest)
            if not reference:
                lines.append(line)
                continue
            rest = rest.replace(reference.group(0), "")
            edges = [edge for edge in ("max", "min") if f" -{edge} " in f" {rest} "]
            if not edges:
                edges = ["max", "min"]
                rest = rest.replace("-clock", "-EDGE -clock", 1)
            for edge in edges:
                early, late = arrivals[match.group(4)]
                shift = late if edge == "max" else early
                value = float(match.group(2)) + (shift if command == "set_input_delay" else -shift)
                lines.append(f"{command} {value:.4f} {rest.replace('-EDGE', f'-{edge}')}")
        elif re.search(r"\[get_(pins|cells|nets)\b", line):
            # The asynchronous bounds end at the synchronizers' clear pins, which the views do not have. At the
            # boundary the bound from the port stands for them; these inputs are compared apart anyway.
            inner = re.search(r" -to (\[list (\[get_pins \{[^}]+/(RESETN|SETN)\}\]\s*)+\]|\[get_pins \{[^}]+/(RESETN|SETN)\}\])",
                              line)
            if (command in ("set_max_delay", "set_false_path") and inner and "-from [" in line
                    and not re.search(r"\[get_(pins|cells|nets)\b", line.replace(inner.group(0), ""))):
                lines.append(line.replace(inner.group(0), ""))
            else:
                raise HandoffError(f"{resolved}: a constraint on inner objects cannot stand in the harness: "
                                   f"{line[:120]!r}")
        else:
            lines.append(line)
    return "\n".join(lines) + "\n"


def read_slack(path):
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise HandoffError(f"{path}: unread line {line.strip()!r}")
            group, check, _, value, port = fields
            if (group, check) not in worst or float(value) < worst[(group, check)][0]:
                worst[(group, check)] = (float(value), port)
    return worst


def readback(session, flow, cluster_out, checks, netlist, grades):
    """The cluster's ports timed through its collected LEF and Liberty in a harness, against its own netlist and
    parasitics, both under the same port constraints at each grade and corner. Returns the table's rows and the
    faults: a group that either side times below zero, one that the views and the netlist give apart, or one that
    only one side times. Inputs bounded by set_max_delay alone are compared apart, because the views turn the bound
    into a setup check that counts the clock latency, which the bound ignores."""
    harness = os.path.join(checks, f"{CLUSTER}_harness.v")
    harness_netlist(harness, CLUSTER, netlist["declarations"])
    names = [name for name, _, _ in GROUPS if "func" in GROUP_MODES.get(name, [])] + [ASYNCHRONOUS]
    rows = []
    faults = []
    for grade in grades:
        resolved = os.path.join(cluster_out, f"{CLUSTER}_{grade}_func.sdc")
        bounded = {port for line in statements(resolved) if line.startswith("set_max_delay")
                   for port in re.findall(r"\[get_ports \{([^}]+)\}\]", line.split(" -to ")[0])}
        groups_file = os.path.join(checks, f"groups_{grade}.tsv")
        members = {name: [] for name in names}
        for port in sorted(netlist["ports"], key=bus_sort_key):
            group = ASYNCHRONOUS if port in bounded else group_of(port)
            if group in members:
                members[group].append(port)
        with open(groups_file, "w") as handle:
            for name in names:
                if members[name]:
                    handle.write("\t".join([name] + members[name]) + "\n")
        arrivals = {}
        with open(os.path.join(checks, f"reference_{grade}_func.tsv")) as handle:
            for line in handle:
                clock, corner, _, early, late = line.rstrip("\n").split("\t")
                arrivals.setdefault(corner, {})[clock] = (float(early), float(late))
        for corner in READBACK_CORNERS:
            results = {}
            sdc = os.path.join(checks, f"readback_{grade}_{corner}.sdc")
            with open(sdc, "w") as handle:
                handle.write(harness_constraints(resolved, arrivals[corner]))
            for design in ("netlist", "model"):
                out = os.path.join(checks, f"readback_{grade}_{corner}_{design}.tsv")
                run_session(session, "scripts/handoff_readback.tcl",
                            {**flow, "HANDOFF_DESIGN": design, "HANDOFF_CORNER": corner, "HANDOFF_SDC": sdc,
                             "HANDOFF_GROUPS": groups_file, "HANDOFF_OUT": out, "HANDOFF_NETLIST": harness,
                             "HANDOFF_LEF": os.path.join(cluster_out, f"{CLUSTER}.lef"),
                             "HANDOFF_LIB": os.path.join(cluster_out, f"{CLUSTER}_{corner}.lib")},
                            os.path.join(checks, f"readback_{grade}_{corner}_{design}.log"))
                results[design] = read_slack(out)
            for key in sorted(set(results["netlist"]) | set(results["model"]),
                              key=lambda key: (names.index(key[0]), key[1])):
                own = results["netlist"].get(key)
                model = results["model"].get(key)
                where = f"{key[0]} {key[1]} at {grade} {corner}"
                if own is None or model is None:
                    faults.append(f"{where} is timed only in the {'netlist' if model is None else 'views'}")
                    continue
                difference = model[0] - own[0]
                rows.append(f"{grade:<7} {corner:<6} {key[0]:<16} {key[1]:<6} {own[0]:9.1f} {own[1]:<18} "
                            f"{model[0]:9.1f} {model[1]:<18} {difference:+7.1f}")
                if min(own[0], model[0]) < 0:
                    worst = own if own[0] <= model[0] else model
                    faults.append(f"{where} misses by {-worst[0]:.1f} ps at {worst[1]}")
                if abs(difference) > READBACK_TOLERANCE_PS and key[0] != ASYNCHRONOUS:
                    faults.append(f"{where}: views {model[0]:.1f} ps, netlist {own[0]:.1f} ps")
    with open(os.path.join(checks, "readback.txt"), "w") as handle:
        handle.write(f"{'grade':<7} {'corner':<6} {'port group':<16} {'check':<6} {'netlist':>9} {'port':<18} "
                     f"{'views':>9} {'port':<18} {'views-netlist':>7}\n")
        handle.write("\n".join(rows) + "\n")
    return rows, faults


# GRADES
def config_grades(configs):
    """{grade: [mode]} from the cluster's sign-off configurations, one for each grade, each of whose modes names
    its grade in SDM_GRADE."""
    grades = {}
    for config in configs:
        modes = read_config(config).get("mode", [])
        found = {mode.get("vars", {}).get("SDM_GRADE") for mode in modes}
        if not modes or len(found) != 1 or None in found:
            raise HandoffError(f"{config} does not give one SDM_GRADE to all of its modes: {sorted(map(str, found))}")
        grade = found.pop()
        if grade in grades:
            raise HandoffError(f"two configurations are at the grade {grade}")
        grades[grade] = [mode["name"] for mode in modes]
    return grades


def sdc_clock_ps(path, clock):
    periods = [float(re.search(r"-period (\S+)", line).group(1)) for line in statements(path)
               if line.startswith("create_clock") and re.search(rf"-name {re.escape(clock)}\s", line)]
    if len(periods) != 1:
        raise HandoffError(f"{path} creates {clock} {len(periods)} times")
    return periods[0]


def main():
    parser = argparse.ArgumentParser(description="Collects the hand-off views of one build, with a manifest.")
    parser.add_argument("--tile", default=f"build/{TILE}", help="build folder of the tile")
    parser.add_argument("--cluster", default=f"build/{CLUSTER}", help="build folder of the cluster")
    parser.add_argument("--config", action="append", required=True,
                        help="a sign-off configuration of the cluster; one for each grade, whose modes give its SDCs")
    parser.add_argument("--upf", default=f"upf/{CLUSTER}.upf")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--session", required=True, help="command line of a layout session, without its script")
    args = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD").strip()
        tools = check_build([(args.tile, STAGES), (args.cluster, STAGES)], commit)
        upf_blob = hashlib.sha256(git("show", f"{commit}:{args.upf}", binary=True)).hexdigest()
        if sha256(args.upf) != upf_blob:
            raise HandoffError(f"{args.upf} differs from {commit[:7]}")
        grades = config_grades(args.config)
        with open(f"flow/{CLUSTER}/setup.tcl") as handle:
            flow_sdc = re.search(r"^set design_sdc (\S+)$", handle.read(), re.M)
        if not flow_sdc:
            raise HandoffError(f"flow/{CLUSTER}/setup.tcl names no SDC")
        periods = grade_periods(flow_sdc.group(1))
        unknown = sorted(set(grades) - set(periods))
        if unknown:
            raise HandoffError(f"{flow_sdc.group(1)} has no grade {', '.join(unknown)}")

        shutil.rmtree(args.out, ignore_errors=True)
        checks = os.path.join(args.out, "checks")
        os.makedirs(checks)
        report = [f"commit {commit}", f"tools {tools}"]

        # Constraints of each grade and mode, resolved on the cluster's final database.
        cluster_out = os.path.join(args.out, CLUSTER)
        flow = {"FLOW_LEVEL": CLUSTER, "FLOW_BUILD": args.cluster}
        held = None
        for grade, modes in grades.items():
            for mode in modes:
                name = f"{grade}_{mode}"
                run_session(args.session, "scripts/handoff_sdc.tcl",
                            {**flow, "HANDOFF_MODE": mode, "SDM_GRADE": grade, "HANDOFF_OUT": cluster_out},
                            os.path.join(checks, f"sdc_{name}.log"))
                os.replace(os.path.join(cluster_out, f"reference_{name}.tsv"),
                           os.path.join(checks, f"reference_{name}.tsv"))
                # The writer names the slow corner's library in each driving cell, which no other corner loads, so
                # the library is dropped and the cell found by name, as the source constraints find it.
                path = os.path.join(cluster_out, f"{CLUSTER}_{name}.sdc")
                with open(path) as handle:
                    text = handle.read()
                with open(path, "w") as handle:
                    handle.write(re.sub(r"^set_driving_cell -library \S+ ", "set_driving_cell ", text, flags=re.M))
                written = statements(path)
                if any("-library" in line for line in written):
                    raise HandoffError(f"{path} still names a library")
                clocks = {re.search(r"-name (\S+)", line).group(1) for line in written
                          if line.startswith("create_clock")}
                if clocks != {"clk", "apb_clk"} or any(re.match(r"^(source|at_mean_arrival)\b", line)
                                                       for line in written):
                    raise HandoffError(f"the {name} constraints are not resolved, or lack a clock: {sorted(clocks)}")
                constant = {re.search(r"\[get_ports \{([^}]+)\}\]", line).group(1)
                            for line in written if line.startswith("set_case_analysis")}
                held = constant if held is None else held & constant
                report.append(f"{CLUSTER}_{name}.sdc: {len(written)} constraints")

            # The main mode runs clk at the grade's period.
            main_sdc = os.path.join(cluster_out, f"{CLUSTER}_{grade}_{modes[0]}.sdc")
            period = sdc_clock_ps(main_sdc, "clk")
            if abs(period - 1000 * periods[grade]) > 0.01:
                raise HandoffError(f"{main_sdc} runs clk at {period} ps, not at the {grade} grade's "
                                   f"{1000 * periods[grade]:.2f} ps")

        # Netlists and views of both levels.
        tile_netlist = read_netlist(os.path.join(args.tile, "6_final.v"), TILE)
        cluster_netlist = read_netlist(os.path.join(args.cluster, "6_final.v"), CLUSTER)
        if TILE in cluster_netlist["modules"]:
            raise HandoffError(f"the cluster's netlist defines {TILE}; the tile has a netlist of its own")
        copies = len(re.findall(rf"^\s*{TILE}\s+\S+\s*\(", cluster_netlist["text"], re.M))
        points = kit_points()
        for level, build, netlist, clocks, supplies in (
                (TILE, args.tile, tile_netlist, {"clk"}, {"VDD_SW": "POWER", "VSS": "GROUND"}),
                (CLUSTER, args.cluster, cluster_netlist, {"clk", "apb_clk"},
                 {"VDD_AON": "POWER", "VDD_SW": "POWER", "VSS": "GROUND"})):
            allowed = {name for entry in read_config(f"signoff/{level}.toml").get("allow", [])
                       if entry.get("what") in ("constant_output", "unread_input") for name in entry["names"]}
            exempt = allowed | (held if level == CLUSTER else set())
            report.append(check_views(level, build, netlist, clocks, exempt, supplies, points))
        report.append(check_gds(os.path.join(args.tile, "6_final.gds"), TILE, None, 0,
                                die_size(os.path.join(args.tile, "6_final.def"))))
        report.append(check_gds(os.path.join(args.cluster, "6_final.gds"), CLUSTER, TILE, copies,
                                die_size(os.path.join(args.cluster, "6_final.def"))))

        # COLLECTION
        files = [
            (f"{TILE}/{TILE}.lef", f"{args.tile}/views/{TILE}.lef"),
            *[(f"{TILE}/{TILE}_{corner}.lib", f"{args.tile}/views/{TILE}_{corner}.lib") for corner in CORNERS],
            (f"{TILE}/{TILE}.gds", f"{args.tile}/6_final.gds"),
            (f"{TILE}/{TILE}.v", f"{args.tile}/6_final.v"),
            (f"{CLUSTER}/{CLUSTER}.gds", f"{args.cluster}/6_final.gds"),
            (f"{CLUSTER}/{CLUSTER}.lef", f"{args.cluster}/views/{CLUSTER}.lef"),
            *[(f"{CLUSTER}/{CLUSTER}_{corner}.lib", f"{args.cluster}/views/{CLUSTER}_{corner}.lib")
              for corner in CORNERS],
            (f"{CLUSTER}/{CLUSTER}.v", f"{args.cluster}/6_final.v"),
            *[(f"{CLUSTER}/{CLUSTER}_{corner}.spef", f"{args.cluster}/views/{CLUSTER}_{corner}.spef")
              for corner in CORNERS],
            *[(f"{CLUSTER}/{CLUSTER}_{grade}_{mode}.sdc", f"resolved at {grade} on {args.cluster}/6_final.odb")
              for grade, modes in grades.items() for mode in modes],
            (f"upf/{os.path.basename(args.upf)}", args.upf),
        ]
        for target, source in files:
            os.makedirs(os.path.join(args.out, os.path.dirname(target)), exist_ok=True)
            if not source.startswith("resolved"):
                shutil.copyfile(source, os.path.join(args.out, target))
        for corner in CORNERS:
            nets = check_spef(os.path.join(args.out, CLUSTER, f"{CLUSTER}_{corner}.spef"), CLUSTER)
        report.append(f"{CLUSTER}_*.spef: {nets} nets at each corner")

        # READ-BACK
        rows, faults = readback(args.session, flow, cluster_out, checks, cluster_netlist, grades)
        report.append(f"read-back: {len(rows)} group slacks from the views, against the netlist, in "
                      f"{os.path.join(checks, 'readback.txt')}")
        if faults:
            raise HandoffError("the read-back fails: " + "; ".join(faults))

        # MANIFEST
        with open(os.path.join(args.out, "MANIFEST.tsv"), "w") as handle:
            handle.write(f"# commit {commit}\n# tools {tools}\n")
            handle.write("file\tbytes\tsha256\tcommit\tsource\n")
            for target, source in files:
                path = os.path.join(args.out, target)
                handle.write(f"{target}\t{os.path.getsize(path)}\t{sha256(path)}\t{commit[:12]}\t{source}\n")
    except (HandoffError, PortError, RunError, OSError, KeyError, ValueError, TypeError, AttributeError,
            tomllib.TOMLDecodeError, subprocess.TimeoutExpired) as error:
        print(f"handoff cannot be collected: {type(error).__name__}: {error}")
        return 1

    print("\n".join(report))
    with open(os.path.join(checks, "readback.txt")) as handle:
        print(handle.read(), end="")
    print(f"handoff: {len(files)} files in {args.out}, listed in {os.path.join(args.out, 'MANIFEST.tsv')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
