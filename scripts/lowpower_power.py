#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown
from signoff_run import RunError, run_grade

BENCH = "sdm_powerdown_tb"
SCOPE = [BENCH, "dut"]
TILES = [f"u_tile_{index}" for index in range(8)]
# Below this share of the top's nets with dumped activity, the figure would rest on the timer's default activity.
LEAST_COVERAGE = 0.95
# The window must last the cycles asked for at the grade's period, or the bench ran some other clock.
PERIOD_TOLERANCE = 1e-4
TIME_UNITS_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


class LowpowerError(Exception):
    pass


# SIGN-OFF POWER INPUTS
# The figure is computed from the Liberty files and parasitics that the sign-off run's power step read.
def signoff_power_inputs(run):
    try:
        libraries, spef = power_breakdown.power_inputs(run)
    except power_breakdown.BreakdownError as error:
        raise LowpowerError(str(error))
    missing = [path for path in libraries + [spef] if path and not os.path.isfile(path)]
    if missing:
        raise LowpowerError(f"the power step of {run} read {', '.join(missing)}, which are gone")
    return libraries, spef


def read_report(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            return json.load(handle), path
    except (OSError, json.JSONDecodeError) as error:
        raise LowpowerError(f"cannot read {path}: {error}")


# SIMULATION
def simulate(args, out, grade, period_ps, refs):
    activity = os.path.join(out, "lowpower.vcd")
    log = os.path.join(out, "simulation.log")
    if os.path.exists(activity):
        os.remove(activity)
    command = [args.sim_gate, os.path.join(refs, "libraries.txt"), os.path.join(refs, "sources.txt"), refs, BENCH,
               str(args.seed), "+before=short", "+after=short", "+variant=lowpower", f"+clk_period_ps={period_ps:.3f}",
               f"+lowpower_cycles={args.cycles}", f"+lowpower_samples={args.samples}", f"+activity={activity}"]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    with open(log) as handle:
        text = handle.read()
    if status != 0 or not re.search(r"^POWERDOWN PASS \(lowpower\)", text, re.M):
        tail = "\n".join(text.splitlines()[-15:])
        raise LowpowerError(f"{grade}: the low-power simulation failed (exit {status}), log {log}:\n{tail}")
    return activity


# ACTIVITY
def read_vcd(path):
    """Duration in ps, and for every bit of the dumped scope its transitions and its time at 1, 0 and unknown."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise LowpowerError(f"the activity file {path} is missing or empty")
    with open(path) as handle:
        lines = iter(handle)
        header = []
        for line in lines:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        else:
            raise LowpowerError(f"{path} ends inside its header")
        text = "".join(header)
        scale = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
        if not scale:
            raise LowpowerError(f"{path} has no timescale")
        tick_ps = int(scale.group(1)) * TIME_UNITS_PS[scale.group(2)]

        # Bits of each identifier, by their position from the right of a vector value
        bits = collections.defaultdict(list)
        names = []
        scope = []
        for match in re.finditer(r"\$(scope|upscope|var)\b(.*?)\$end", text, re.S):
            kind, words = match.group(1), match.group(2).split()
            if kind == "scope":
                scope.append(words[1])
            elif kind == "upscope":
                scope.pop()
            elif scope == SCOPE:
                width, code, name = int(words[1]), words[2], words[3]
                selection = words[4] if len(words) > 4 else ""
                if width == 1:
                    bits[code].append((len(names), 0))
                    names.append(name + (selection if ":" not in selection else ""))
                    continue
                bounds = re.fullmatch(r"\[(-?\d+):(-?\d+)\]", selection)
                if not bounds:
                    raise LowpowerError(f"{path}: vector {name} without its range")
                high, low = int(bounds.group(1)), int(bounds.group(2))
                step = 1 if high >= low else -1
                for position in range(width):
                    bits[code].append((len(names), position))
                    names.append(f"{name}[{low + step * position}]")
        if not names:
            raise LowpowerError(f"{path} has no signals in the scope {'.'.join(SCOPE)}")

        value = ["x"] * len(names)
        known = [None] * len(names)
        since = [None] * len(names)
        transitions = [0] * len(names)
        spent = {level: [0] * len(names) for level in "01x"}
        start = None
        now = None

        def change(index, new):
            new = new if new in "01" else "x"
            if since[index] is None:
                since[index] = now
            spent[value[index]][index] += now - since[index]
            since[index] = now
            value[index] = new
            if new != "x":
                if known[index] is not None and known[index] != new:
                    transitions[index] += 1
                known[index] = new

        for line in lines:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            head = line[0]
            if head == "#":
                now = int(line[1:])
                if start is None:
                    start = now
            elif head in "01xXzZ":
                for index, _ in bits.get(line[1:], ()):
                    change(index, head.lower())
            elif head in "bB":
                vector, code = line[1:].split()
                for index, position in bits.get(code, ()):
                    if position < len(vector):
                        level = vector[-1 - position].lower()
                    else:
                        level = vector[0].lower() if vector[0].lower() in "xz" else "0"
                    change(index, level)
            elif head in "rRsS":
                continue
            else:
                raise LowpowerError(f"{path}: unreadable line {line[:60]}")
        if start is None or now == start:
            raise LowpowerError(f"{path} holds no time span")
        for index in range(len(names)):
            if since[index] is None:
                since[index] = start
            spent[value[index]][index] += now - since[index]

    duration_ps = (now - start) * tick_ps
    signals = {}
    for index, name in enumerate(names):
        signals[name] = (transitions[index], spent["1"][index] * tick_ps, spent["0"][index] * tick_ps,
                         spent["x"][index] * tick_ps)
    return duration_ps, signals


def write_activity(signals, duration_ps, period_ps, path):
    """A Tcl list of {activity duty nets}: transitions per clk period and the share of the known time at 1. A net
    unknown throughout (a tile output while the tile is off) has no transition and counts as low."""
    cycles = duration_ps / period_ps
    groups = collections.defaultdict(list)
    for name, (transitions, high, low, _) in signals.items():
        activity = f"{transitions / cycles:.6g}"
        duty = f"{high / (high + low):.4f}" if high + low > 0 else "0"
        groups[(activity, duty)].append(name)
    with open(path, "w") as handle:
        handle.write("set activity_groups {\n")
        for (activity, duty), names in sorted(groups.items()):
            handle.write(f"  {{{activity} {duty} {{{' '.join(sorted(names))}}}}}\n")
        handle.write("}\n")


# TIMER SESSION
def run_session(args, environment, log):
    command = shlex.split(args.session) + ["scripts/lowpower_power.tcl"]
    with open(log, "w") as handle:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    with open(log) as handle:
        text = handle.read()
    errors = [line for line in text.splitlines() if re.match(r"(\[ERROR|Error)", line)]
    if status != 0 or errors:
        raise LowpowerError(f"the timer session failed ({status}), log {log}: " + " | ".join(errors[:3]))
    return text


GROUP_LINE = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")


def read_power(path):
    """{group: (internal, switching, leakage, total)} in W from the timer's report by cell group."""
    groups = {}
    with open(path) as handle:
        for line in handle:
            match = GROUP_LINE.match(line)
            if match:
                try:
                    groups[match.group(1)] = tuple(float(value) for value in match.groups()[1:])
                except ValueError:
                    raise LowpowerError(f"{path}: unreadable line {line.strip()}")
    needed = {"Sequential", "Combinational", "Clock", "Macro", "Total"}
    if not needed <= set(groups):
        raise LowpowerError(f"{path} lacks the groups {', '.join(sorted(needed - set(groups)))}")
    return groups


INSTANCE_LINE = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")


def read_instance_report(path, count):
    """The per-instance report as rows of instances.tsv: instance, internal, switching, leakage and total in W."""
    rows = []
    with open(path) as handle:
        for line in handle:
            match = INSTANCE_LINE.match(line)
            if not match:
                continue
            try:
                values = [float(value) for value in match.groups()[:4]]
            except ValueError:
                continue
            rows.append((match.group(5).replace("\\", ""), *values))
    if len(rows) != count:
        raise LowpowerError(f"{path} lists {len(rows)} instances, the session counted {count}")
    return rows


# REPORT
def summary(design, units, power):
    """Lines of the short breakdown: the clock tree by clock, the registers by unit, and the rest, in W."""
    clock = collections.Counter()
    registers = collections.Counter()
    flops = collections.Counter()
    rest = 0.0
    for name, values in power.items():
        unit, how = units[name]
        if how == "clock" or design.kind[name] == "gate":
            clock[unit] += values[3]
        elif design.kind[name] in ("flop", "latch"):
            registers[unit] += values[3]
            flops[unit] += 1
        else:
            rest += values[3]
    lines = [(unit, watts, "") for unit, watts in clock.most_common()]
    lines += [(f"registers: {unit}", watts, f"{flops[unit]} flops") for unit, watts in registers.most_common()
              if flops[unit] and watts > 0]
    lines.append(("the rest", rest, ""))
    width = max(len(label) for label, _, _ in lines)
    return [f"  {label:<{width}}  {1000 * watts:7.3f} mW  {note}".rstrip() for label, watts, note in lines]


def measure(args, run, refs):
    report, report_path = read_report(run)
    try:
        grade, period_ns = run_grade(report, report_path, run)
    except RunError as error:
        raise LowpowerError(str(error))
    if grade is None:
        raise LowpowerError(f"{run} timed clk at {period_ns} ns, which is no speed grade of the constraints")
    period_ps = 1000 * period_ns
    libraries, spef = signoff_power_inputs(run)
    out = os.path.join(args.out, grade)
    os.makedirs(out, exist_ok=True)

    # Simulation and activity
    vcd = os.path.join(out, "lowpower.vcd") if args.reuse_activity else simulate(args, out, grade, period_ps, refs)
    duration_ps, signals = read_vcd(vcd)
    cycles = duration_ps / period_ps
    if abs(cycles - args.cycles) > PERIOD_TOLERANCE * args.cycles:
        raise LowpowerError(f"{vcd} spans {duration_ps:.0f} ps, {cycles:.3f} periods of {period_ps:.2f} ps and not "
                            f"{args.cycles}")
    clock_edges = signals.get("clk", (0,))[0]
    if clock_edges != 2 * args.cycles:
        raise LowpowerError(f"clk has {clock_edges} transitions in {vcd}, not {2 * args.cycles}")
    activity = os.path.join(out, "activity.tcl")
    write_activity(signals, duration_ps, period_ps, activity)

    # Power
    environment = {"LOWPOWER_LIBS": " ".join(libraries), "LOWPOWER_NETLIST": args.netlist, "LOWPOWER_SPEF": spef,
                   "LOWPOWER_GRADE": grade, "LOWPOWER_ACTIVITY": activity, "LOWPOWER_OUT": out}
    for name in ("power.txt", "instances.txt", "annotation.txt"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    log = os.path.join(out, "power.log")
    text = run_session(args, environment, log)
    clock = re.search(r"^CLOCK clk (\S+)$", text, re.M)
    nets = re.search(r"^NETS (\d+) (\d+)$", text, re.M)
    cells = re.search(r"^CELLS (\d+)$", text, re.M)
    if not clock or not nets or not cells:
        raise LowpowerError(f"{log} lacks the session's CLOCK, NETS or CELLS line")
    if abs(float(clock.group(1)) - period_ps) > PERIOD_TOLERANCE * period_ps:
        raise LowpowerError(f"the constraints of {grade} give clk {clock.group(1)} ps, the run {period_ps:.2f} ps")
    design_nets, annotated = int(nets.group(1)), int(nets.group(2))
    coverage = annotated / design_nets if design_nets else 0.0
    if coverage < LEAST_COVERAGE:
        raise LowpowerError(f"{annotated} of the top's {design_nets} nets got activity from {vcd} "
                            f"({100 * coverage:.1f}%, at least {100 * LEAST_COVERAGE:.0f}% needed)")
    groups = read_power(os.path.join(out, "power.txt"))
    rows = read_instance_report(os.path.join(out, "instances.txt"), int(cells.group(1)))
    listed = sum(row[4] for row in rows)
    if abs(listed - groups["Total"][3]) > 1e-3 * groups["Total"][3]:
        raise LowpowerError(f"the instances add up to {1000 * listed:.4f} mW, the report's total is "
                            f"{1000 * groups['Total'][3]:.4f} mW")
    top_w = groups["Total"][3] - groups["Macro"][3]
    instances = os.path.join(out, "instances.tsv")
    with open(instances, "w") as handle:
        handle.write("instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, *values in rows:
            handle.write(name + "\t" + "\t".join(f"{value:.6e}" for value in values) + "\n")

    # Breakdown and the flops' clock cost
    try:
        _, design, units, power = power_breakdown.breakdown(
            args.netlist, instances, libraries, os.path.join(out, "units"), f"low-power state, {grade}")
        clocked = {name for name, (transitions, *_) in signals.items() if transitions == clock_edges}
        reference = power_breakdown.clock_reference(design, units, power, clocked)
    except power_breakdown.BreakdownError as error:
        raise LowpowerError(str(error))
    power_breakdown.write_reference(os.path.join(out, "flop_clock.tsv"), reference)
    tiles = sum(power[name][3] for name in TILES if name in power)

    lines = [f"lowpower {grade}: clk {period_ps:.2f} ps, {args.cycles} cycles from {vcd}, {annotated} of "
             f"{design_nets} nets with activity, the tiles off ({1000 * tiles:.3f} mW counted)"]
    lines += summary(design, units, power)
    lines.append("  flop clock pins on a running clk: " + ", ".join(
        f"{cell.split('_ASAP7')[0]} {1e6 * watts:.3f} uW ({count})" for cell, (count, watts) in reference.items()))
    figure = "lowpower_mw" if args.samples == "static" else "lowpower_toggling_mw"
    lines.append(f"FIGURE {figure} {grade} {1000 * top_w:.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power of the top in the low-power state, from a simulation of "
                                                 "its final netlist at each speed grade.")
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--tile-netlist", required=True, help="the tile's final netlist")
    parser.add_argument("--runs", nargs="+", required=True, help="the top's sign-off run folders, one a grade")
    parser.add_argument("--session", required=True, help="command line of a timer session, without its script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim-gate", default=os.environ.get("SIM_GATE", "tools/sim_gate.sh"),
                        help="the gate-level simulation hook")
    parser.add_argument("--cycles", type=int, default=4000, help="clk cycles in the measured window")
    parser.add_argument("--samples", choices=["static", "toggling"], default="static",
                        help="the equalizer's samples in the window: held, or random groups without valid")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation and session")
    parser.add_argument("--reuse-activity", action="store_true",
                        help="take the activity files already in the output folder instead of simulating")
    args = parser.parse_args()
    for name in ("netlist", "tile_netlist", "out"):
        setattr(args, name, os.path.abspath(getattr(args, name)))
    args.runs = [os.path.abspath(run) for run in args.runs]
    # The bench reads its vectors from the checkout, and the hook path is taken from there.
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    args.sim_gate = os.path.abspath(args.sim_gate)

    try:
        for path in (args.netlist, args.tile_netlist):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise LowpowerError(f"no netlist at {path}")
        refs = os.path.join(args.out, "refs")
        if not args.reuse_activity:
            os.makedirs(refs, exist_ok=True)
            kit = os.environ.get("KIT_VERILOG") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms",
                                                                "asap7", "verilog", "stdcell")
            log = os.path.join(refs, "refs.log")
            with open(log, "w") as handle:
                status = subprocess.run([sys.executable, "scripts/powerdown_refs.py", args.netlist, kit, refs,
                                         "--tile-netlist", args.tile_netlist], stdout=handle,
                                        stderr=subprocess.STDOUT).returncode
            if status != 0:
                with open(log) as handle:
                    raise LowpowerError(f"the references of the bench failed: {handle.read().strip()}")
            with open(os.path.join(refs, "sources.txt"), "w") as handle:
                handle.write("\n".join([args.netlist, args.tile_netlist, "tb/sdm_apb_bfm.sv",
                                        "tests/powerdown/sdm_powerdown_tb.sv"]) + "\n")
        lines = []
        for run in args.runs:
            lines += measure(args, run, refs)
    except (LowpowerError, OSError, subprocess.TimeoutExpired) as error:
        print(f"lowpower power: {error}", file=sys.stderr)
        return 1
    with open(os.path.join(args.out, "lowpower.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
