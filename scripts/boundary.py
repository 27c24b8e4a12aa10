#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from boundary_ports import GROUP_MODES, GROUPS, PortError, bus_sort_key, group_of
from signoff_run import RunError, check, describe, read_run, sha256

CORNERS = ["SS", "FF"]
POWER_CORNER = "TT"
LIBRARY_CORNER = {"SS": "slow", "TT": "typical", "FF": "fast"}
# The sessions must find the run's own worst slack, or they did not read what the run read.
SLACK_TOLERANCE_PS = 1.0
POWER_TEXT = re.compile(r"^(\d+(?:\.\d+)?) mW on the run (\S+), mode (\S+), corner (\S+)$")


class FigureError(Exception):
    pass


# SIGN-OFF RUNS
def run_figure(run, name):
    figures = run["report"].get("figures", {})
    if name not in figures:
        raise FigureError(f"{run['path']} has no figure {name}")
    return float(figures[name])


def block_views(run, block):
    """{corner: path} of the block's Liberty views that the top's run read, each still as the run read it."""
    views = {}
    for path, digest in run["report"].get("inputs", {}).items():
        match = re.search(rf"/{re.escape(block)}_(slow|typical|fast)\.lib$", path)
        if not match:
            continue
        if not os.path.exists(path) or sha256(path) != digest:
            raise FigureError(f"{path} is no longer the view that the run {run['folder']} read")
        views[match.group(1)] = path
    needed = {LIBRARY_CORNER[corner] for corner in CORNERS + [POWER_CORNER]}
    if not needed <= set(views):
        raise FigureError(f"{run['path']} lists no {block} view for {', '.join(sorted(needed - set(views)))}")
    return views


def block_copies(run, block):
    path = os.path.join(run["folder"], "layout", "final.v")
    with open(path) as handle:
        copies = re.findall(rf"^\s*{re.escape(block)}\s+(\S+)\s*\(", handle.read(), re.M)
    if not copies:
        raise FigureError(f"{path} holds no instance of {block}")
    return copies


# SESSIONS
def run_session(command, script, environment, log):
    os.makedirs(os.path.dirname(log), exist_ok=True)
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(command) + [script], env={**os.environ, **environment},
                                stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-5:]
        raise FigureError(f"{script} failed ({result.returncode}), log {log}: " + " | ".join(tail))
    return log


def read_tsv(path, width):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width:
                raise FigureError(f"{path}:{number}: unread line {line.strip()!r}")
            rows.append(fields)
    return rows


# CONSTRAINTS AS READ
def sdc_statements(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def read_budgets(path, unit_ps):
    """{port: [(kind, clock, edge, ps)]} for port delays, and {port: ps} for delays bounded by set_max_delay."""
    delays = {}
    bounded = {}
    for line in sdc_statements(path):
        command = line.split()[0]
        if command in ("set_input_delay", "set_output_delay"):
            match = re.match(r"^\S+ (-?[\d.]+) -clock \[get_clocks \{([^}]+)\}\](.*)$", line)
            ports = re.findall(r"\[get_ports \{([^}]+)\}\]", line)
            if not match or not ports:
                raise FigureError(f"{path}: unread constraint {line[:120]!r}")
            value, clock, rest = match.groups()
            edges = [edge for edge in ("max", "min") if f"-{edge}" in rest.split()] or ["max", "min"]
            for port in ports:
                for edge in edges:
                    delays.setdefault(port, []).append(
                        (command[4:].split("_")[0], clock, edge, float(value) * unit_ps))
        elif command == "set_max_delay" and "[get_ports" in line.split("-to")[0]:
            match = re.search(r"(-?[\d.]+)$", line)
            if not match:
                raise FigureError(f"{path}: unread constraint {line[:120]!r}")
            for port in re.findall(r"\[get_ports \{([^}]+)\}\]", line.split("-to")[0]):
                bounded[port] = float(match.group(1)) * unit_ps
    return delays, bounded


def session_values(folder):
    values = dict((name, float(value)) for name, value in read_tsv(os.path.join(folder, "worst.tsv"), 2))
    for name in ("setup", "hold", "time_unit_ps"):
        if name not in values:
            raise FigureError(f"{folder}/worst.tsv has no {name}")
    return values


def constants(path):
    """{port: value} of the ports that the constraints hold by case analysis."""
    found = {}
    for line in sdc_statements(path):
        if line.startswith("set_case_analysis"):
            match = re.match(r"^set_case_analysis (\S+) \[get_ports \{([^}]+)\}\]$", line)
            if not match:
                raise FigureError(f"{path}: unread constraint {line[:120]!r}")
            found[match.group(2)] = match.group(1)
    return found


def reference_pins(path):
    found = {}
    for line in sdc_statements(path):
        match = re.search(r"-clock \[get_clocks \{([^}]+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]", line)
        if match:
            found.setdefault(match.group(1), set()).add(match.group(2))
    return {clock: sorted(pins) for clock, pins in found.items()}


# TABLES
def list_table(title, header, rows, source):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines + ["", f"Source: {source}", ""]


def number(value):
    return f"{value:g}"


def budget_text(entries, kind):
    """'612 / 0 (clk)' per clock for inputs or outputs: the largest -max and the smallest -min."""
    parts = []
    for clock in sorted({entry[1] for entry in entries if entry[0] == kind}):
        chosen = [entry for entry in entries if entry[0] == kind and entry[1] == clock]
        highest = {number(round(e[3], 2)) for e in chosen if e[2] == "max"}
        lowest = {number(round(e[3], 2)) for e in chosen if e[2] == "min"}
        parts.append(f"{' or '.join(sorted(highest, key=float))} / {' or '.join(sorted(lowest, key=float))} "
                     f"(``{clock}``)")
    return ", ".join(parts) or "none"


def main():
    parser = argparse.ArgumentParser(description="Boundary figures of the top for chip integration.")
    parser.add_argument("--grade", required=True, help="speed grade of both runs, at which the SDC is read")
    parser.add_argument("--top-run", required=True, help="sign-off output folder of the top at the grade")
    parser.add_argument("--block-run", required=True, help="sign-off output folder of the tile at the grade")
    parser.add_argument("--sdc", default="constraints/sdm_cluster.sdc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--session", required=True, help="command line of a timing session, without its script")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    try:
        top = read_run(args.top_run, "top", args.grade)
        block = read_run(args.block_run, "tile", args.grade)
        for run in (top, block):
            if run["changed"]:
                raise FigureError(f"the layout changed since the run {run['folder']}: {', '.join(run['changed'])}")
        for run, needed in ((top, ("slack", "power")), (block, ("power",))):
            for name in needed:
                check(run, name)
        block_name = block["report"]["top"]
        views = block_views(top, block_name)
        copies = block_copies(top, block_name)

        # Timing sessions, one for each mode and corner, and the low-power session.
        modes = sorted({mode for modes in GROUP_MODES.values() for mode in modes})
        os.makedirs(args.out, exist_ok=True)
        groups_file = os.path.join(args.out, "groups.tsv")
        with open(groups_file, "w") as handle:
            for name, _, patterns in GROUPS:
                if name in GROUP_MODES:
                    handle.write("\t".join([name] + patterns) + "\n")
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for mode in modes:
                for corner in CORNERS:
                    if not os.path.isdir(os.path.join(args.top_run, "timing", mode, corner)):
                        raise FigureError(f"the run {args.top_run} has not timed mode {mode} at {corner}")
                    out = os.path.join(args.out, "timing", mode, corner)
                    environment = {"BOUNDARY_RUN": args.top_run, "BOUNDARY_CORNER": corner, "BOUNDARY_MODE": mode,
                                   "BOUNDARY_OUT": out, "BOUNDARY_SDC": args.sdc, "BOUNDARY_GROUPS": groups_file,
                                   "BOUNDARY_MACRO_LIBS": views[LIBRARY_CORNER[corner]], "SDM_GRADE": args.grade}
                    jobs[(mode, corner)] = pool.submit(run_session, args.session, "scripts/boundary_timing.tcl",
                                                       environment, os.path.join(out, "session.log"))
            power_out = os.path.join(args.out, "power")
            environment = {"BOUNDARY_RUN": args.top_run, "BOUNDARY_CORNER": POWER_CORNER, "BOUNDARY_OUT": power_out,
                           "BOUNDARY_SDC": args.sdc, "BOUNDARY_MACRO_LIBS": views[LIBRARY_CORNER[POWER_CORNER]],
                           "SDM_GRADE": args.grade}
            jobs["power"] = pool.submit(run_session, args.session, "scripts/boundary_power.tcl", environment,
                                        os.path.join(power_out, "session.log"))
            for job in jobs.values():
                job.result()

        # Each session against the run's own worst slack of that mode and corner, and every port in a group.
        sessions = {}
        for mode in modes:
            for corner in CORNERS:
                folder = os.path.join(args.out, "timing", mode, corner)
                values = session_values(folder)
                for name in ("setup", "hold"):
                    recorded = 1000.0 * run_figure(top, f"{name}_slack_{mode}_{corner}_ns")
                    if abs(values[name] - recorded) > SLACK_TOLERANCE_PS:
                        raise FigureError(f"{folder}: worst {name} {values[name]:.2f} ps, the run recorded "
                                          f"{recorded:.2f} ps")
                for port, _ in read_tsv(os.path.join(folder, "ports.tsv"), 2):
                    group_of(port)
                path = os.path.join(folder, "constraints.sdc")
                delays, bounded = read_budgets(path, values["time_unit_ps"])
                sessions[(mode, corner)] = {"folder": folder, "delays": delays, "bounded": bounded,
                                            "constants": constants(path), "references": reference_pins(path)}

        # Budgets by group and mode, from the constraints as each session read them. Ports held by case analysis
        # carry no budget.
        budget_rows = []
        held = {}
        for name, _, _ in GROUPS:
            for mode in GROUP_MODES.get(name, []):
                session = sessions[(mode, "SS")]
                for port, value in session["constants"].items():
                    held.setdefault((port, value), []).append(mode)
                entries = [entry for port, items in session["delays"].items()
                           if group_of(port) == name and port not in session["constants"] for entry in items]
                limits = sorted({number(round(value, 2)) for port, value in session["bounded"].items()
                                 if group_of(port) == name}, key=float)
                budget_rows.append([name, mode, budget_text(entries, "input"), budget_text(entries, "output"),
                                    " or ".join(limits) if limits else ""])

        # Worst slack by group, mode and corner.
        slack_rows = []
        for name, _, _ in GROUPS:
            for mode in GROUP_MODES.get(name, []):
                row = [name, mode]
                for corner in CORNERS:
                    rows = [item for item in read_tsv(os.path.join(sessions[(mode, corner)]["folder"], "slack.tsv"), 5)
                            if item[0] == name]
                    for check_name in ("setup", "hold"):
                        chosen = [(float(value), port) for _, kind, _, value, port in rows if kind == check_name]
                        if chosen:
                            value, port = min(chosen, key=lambda item: (item[0], bus_sort_key(item[1])))
                            row.append(f"{value:+.1f} (``{port}``)")
                        else:
                            row.append("not timed")
                slack_rows.append(row)

        # Clock arrival at the port registers, midway between early and late, for ports with a budget.
        arrival_rows = []
        for name, _, _ in GROUPS:
            for mode in GROUP_MODES.get(name, []):
                if mode == "lowpower":
                    continue
                by_clock = {}
                for corner in CORNERS:
                    session = sessions[(mode, corner)]
                    for port, register, clock, early, late in read_tsv(os.path.join(session["folder"],
                                                                                    "registers.tsv"), 5):
                        if group_of(port) != name or port not in session["delays"] or port in session["constants"]:
                            continue
                        by_clock.setdefault(clock, {}).setdefault(corner, {})[register] = \
                            (float(early) + float(late)) / 2
                for clock, corners in sorted(by_clock.items()):
                    row = [name, mode, f"``{clock}``", str(len(corners[CORNERS[0]]))]
                    for corner in CORNERS:
                        times = list(corners.get(corner, {}).values())
                        if not times:
                            raise FigureError(f"no port register of group {name} on {clock} at {corner}")
                        row.append(f"{sum(times) / len(times):.1f} ({min(times):.1f} to {max(times):.1f})")
                        row.append(f"{max(times) - min(times):.1f}")
                    arrival_rows.append(row)

        # Power at the typical corner: the workload from the runs, the low-power state from the session.
        item = next((item for item in check(top, "power").get("items", []) if item.get("name") == "total"), None)
        match = POWER_TEXT.match(item.get("text", "")) if item else None
        if not match:
            raise FigureError(f"{top['path']}: unread power item {item!r}")
        workload, power_mode, power_corner = match.group(2), match.group(3), match.group(4)
        top_mw = run_figure(top, "power_mw")
        macro_mw = run_figure(top, "macro_power_mw")
        block_mw = run_figure(block, "power_mw")
        if macro_mw > 0:
            if abs(macro_mw - len(copies) * block_mw) > 0.01 * macro_mw:
                raise FigureError(f"the top's run counts {macro_mw:.2f} mW in its blocks, the tile's run "
                                  f"{len(copies)} x {block_mw:.3f} mW")
            own_mw, total_mw = top_mw - macro_mw, top_mw
        else:
            own_mw, total_mw = top_mw, top_mw + len(copies) * block_mw
        with open(os.path.join(power_out, "lowpower.json")) as handle:
            lowpower = json.load(handle)["Total"]
        power_rows = [
            [f"workload ({workload}), mode {power_mode}, whole cluster", power_corner, f"{total_mw:.2f}",
             f"top {own_mw:.2f} mW and {len(copies)} tiles of {block_mw:.2f} mW, from each level's run"],
            ["low-power state, ``clk`` and ``apb_clk`` running", POWER_CORNER, f"{1000 * lowpower['total']:.2f}",
             "always-on logic with no input toggling and the tiles off, on the top's run"],
            ["low-power state, both clocks stopped", POWER_CORNER, f"{1000 * lowpower['leakage']:.4f}",
             "leakage of the always-on logic, from the same session"],
        ]

        # Fragment, each table with the run and files that it comes from.
        def run_text(run):
            return f"``{run['path']}`` of {run['date']} (sha256 ``{sha256(run['path'])[:12]}``)"
        sessions_text = (f"``{args.out}/timing/MODE/CORNER``, sessions on the database and parasitics of the run "
                         f"{run_text(top)}, with ``{args.sdc}`` at ``SDM_GRADE={args.grade}`` and the tile views that "
                         f"the run read")
        grade = f"at {args.grade} (``clk`` {top['period_ps']:.2f} ps)"
        lines = []
        lines += list_table(f"Port budgets outside the block {grade}, in ps (max / min, by clock)",
                            ["port group", "mode", "inputs", "outputs", "asynchronous bound"], budget_rows,
                            f"``constraints.sdc`` of the SS sessions in {sessions_text}.")
        counted = {}
        for mode in modes:
            for clock, pins in sessions[(mode, "SS")]["references"].items():
                counted.setdefault((clock, tuple(pins)), []).append(mode)
        lines += ["The budgets count from the clock arrival at one register near the mean of each clock: "
                  + "; ".join(f"``{clock}`` at ``{', '.join(pins)}`` ({', '.join(used)})"
                              for (clock, pins), used in sorted(counted.items())) + ".", ""]
        if held:
            lines += ["Ports held by case analysis have no budget: "
                      + "; ".join(f"``{port}`` at {value} in {', '.join(sorted(set(used)))}"
                                  for (port, value), used in sorted(held.items())) + ".", ""]
        lines += list_table(f"Worst slack at the ports {grade}, in ps, with the port of each",
                            ["port group", "mode", "setup SS", "hold SS", "setup FF", "hold FF"], slack_rows,
                            f"``slack.tsv`` in {sessions_text}. Each session's worst slack equals the run's own "
                            f"figure for its mode and corner.")
        lines += list_table(f"Clock insertion delay at the port registers {grade}, in ps: mean (least to most), "
                            "and skew",
                            ["port group", "mode", "clock", "registers", "SS", "skew SS", "FF", "skew FF"],
                            arrival_rows,
                            f"``registers.tsv`` in {sessions_text}. Each register counts midway between its early "
                            f"and late arrival; the tiles' own registers are not counted.")
        lines += list_table(f"Power at the typical corner {grade}", ["case", "corner", "mW", "source"], power_rows,
                            f"the power checks of {run_text(top)} and {run_text(block)}, and ``{power_out}``.")
        os.makedirs(args.out, exist_ok=True)
        fragment = os.path.join(args.out, "boundary.rst")
        with open(fragment, "w") as handle:
            handle.write("\n".join(lines))
    except (FigureError, RunError, PortError, OSError, KeyError, ValueError, json.JSONDecodeError,
            subprocess.TimeoutExpired) as error:
        print(f"boundary figures at {args.grade} cannot be written: {type(error).__name__}: {error}")
        return 1

    print("\n".join(lines))
    print()
    print(describe(top))
    print(describe(block))
    print(f"boundary figures at {args.grade}: {fragment}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
