#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from signoff_run import RunError, grade_text, read_run, sha256

CHECKS = {"max": "setup", "min": "hold"}
# The sessions must find the run's own slack, or they did not read what the run read.
SLACK_TOLERANCE_PS = 0.01
# The stages must add up to the slack, or the table leaves something out.
SUM_TOLERANCE_PS = 0.05


class CompareError(Exception):
    pass


# INPUTS OF A RUN
def timing_folder(run, mode, corner):
    folder = os.path.join(run["folder"], "timing", mode, corner)
    for name in ("sta.tcl", "sta.tsv", "effective.sdc"):
        if not os.path.isfile(os.path.join(folder, name)):
            raise CompareError(f"the run {run['folder']} has no timing/{mode}/{corner}/{name}")
    return folder


def run_libraries(run, folder):
    """The Liberty files that the run's timer read, each still as the run read it."""
    with open(os.path.join(folder, "sta.tcl")) as handle:
        match = re.search(r"^set ::so::libs \[list (.*)\]$", handle.read(), re.M)
    if not match:
        raise CompareError(f"{folder}/sta.tcl names no libraries")
    inputs = run["report"].get("inputs", {})
    build = os.path.dirname(os.path.dirname(os.path.abspath(run["folder"])))
    libraries = []
    for path in re.findall(r'"([^"]+)"', match.group(1)):
        listed = [name for name in inputs if path.endswith("/" + name)]
        if not listed:
            if not os.path.isfile(path):
                raise CompareError(f"the run {run['folder']} read {path}, which is gone")
            libraries.append(path)
            continue

        # A view that the project built is recorded by its path in the checkout and its digest. The run may have
        # been made in another checkout, so its own copy is looked for there, in this checkout and beside the run.
        name = listed[0]
        candidates = [path, name]
        if name.startswith("build/"):
            candidates.append(os.path.join(build, name[len("build/"):]))
        found = [candidate for candidate in candidates if os.path.isfile(candidate)
                 and sha256(candidate) == inputs[name]]
        if not found:
            raise CompareError(f"no copy of {name} as the run {run['folder']} read it "
                               f"(looked at {', '.join(candidates)})")
        libraries.append(found[0])
    return libraries


def run_slacks(folder, delay):
    """{(endpoint, startpoint): ps} of every end that the run timed, from its own record."""
    slacks = {}
    with open(os.path.join(folder, "sta.tsv")) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == delay and len(fields) == 7:
                slacks[(fields[5], fields[6])] = 1000.0 * float(fields[4])
    if not slacks:
        raise CompareError(f"{folder}/sta.tsv records no {delay} slack")
    return slacks


def input_budget(folder, port, delay):
    """(ps, reference) of the port's input delay in the constraints as the run's timer held them."""
    found = []
    with open(os.path.join(folder, "effective.sdc")) as handle:
        for line in handle:
            if not line.startswith("set_input_delay ") or f"[get_ports {{{port}}}]" not in line:
                continue
            if f"-{'min' if delay == 'max' else 'max'}" in line.split():
                continue
            value = float(line.split()[1])
            clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", line)
            pin = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", line)
            reference = pin.group(1) if pin else f"clock {clock.group(1) if clock else '?'}"
            found.append((1000.0 * value, reference))
    if len(found) != 1:
        raise CompareError(f"{folder}/effective.sdc has {len(found)} {delay} input delays on {port}")
    return found[0]


# SESSIONS
def run_session(command, environment, log):
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(command) + ["scripts/path_compare.tcl"], env={**os.environ, **environment},
                                stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or "Error" in text:
        errors = [line for line in text.splitlines() if "Error" in line] or text.splitlines()[-3:]
        raise CompareError(f"the session failed ({result.returncode}), log {log}: " + " | ".join(errors))


def read_path(path):
    values = {}
    steps = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "wire":
                steps.append({"kind": "wire", "pin": fields[1], "ps": float(fields[2])})
            elif fields[0] == "cell":
                steps.append({"kind": "cell", "name": fields[1], "master": fields[2], "ps": float(fields[3])})
            else:
                values[fields[0]] = fields[1]
    names = ["kind", "start", "end", "slack", "worst", "start_arrival", "arrival", "required", "capture_latency",
             "capture_edge", "check_time", "capture_pin"]
    if values.get("kind") == "register":
        names += ["launch_edge", "launch_pin", "launch_clock", "start_master", "end_worst", "end_worst_start"]
    for name in names:
        if name not in values:
            raise CompareError(f"{path} has no {name}")
    if not steps or steps[-1]["kind"] != "wire":
        raise CompareError(f"{path} has no path into the register")
    return values, steps


def stages(values, steps):
    """The data path as its first stage (the port's driver and wire, or the start register's clock to output),
    then each cell with the wire into it, then the wire into the end."""
    if values["kind"] == "port":
        first, body = steps[0]["ps"], steps[1:-1]
    else:
        first, body = float(values["start_arrival"]) - float(values["launch_clock"]), steps[:-1]
    cells = []
    wire = 0.0
    for step in body:
        if step["kind"] == "wire":
            wire = step["ps"]
        else:
            cells.append({"name": step["name"], "master": step["master"], "wire": wire, "cell": step["ps"],
                          "ps": wire + step["ps"]})
            # An arc from one output to another of the same cell (CON to SN of a full adder) has no wire before it.
            wire = 0.0
    return first, cells, steps[-1]["ps"]


def read_side(args, side, run, folder, recorded, start):
    """One run's path, held to the run's own record, with its stages."""
    values, steps = read_path(os.path.join(args.out, f"{side}.tsv"))
    slack = float(values["slack"])
    kind = values["kind"]
    if kind == "port":
        key = (values["end"], start)
    else:
        key = (values["end"], values["start"])
    if args.stage:
        # Before routing there is no figure of the run to meet: the slack is that stage's estimate.
        pass
    elif kind == "port" and key not in recorded:
        raise CompareError(f"the run {run['folder']} recorded no {args.delay} slack from {start} to {values['end']}")
    elif key in recorded and abs(slack - recorded[key]) > SLACK_TOLERANCE_PS:
        raise CompareError(f"{side}: the session reads {slack:.3f} ps from {key[1]}, the run recorded "
                           f"{recorded[key]:.3f} ps")
    elif kind == "register":
        # The run recorded the worst path of each end only, which may start at another register.
        end_key = (values["end"], values["end_worst_start"])
        end_worst = float(values["end_worst"])
        if end_key not in recorded:
            raise CompareError(f"the run {run['folder']} recorded no {args.delay} slack from "
                               f"{values['end_worst_start']} to {values['end']}")
        if abs(end_worst - recorded[end_key]) > SLACK_TOLERANCE_PS:
            raise CompareError(f"{side}: the session reads {end_worst:.3f} ps into {values['end']}, the run "
                               f"recorded {recorded[end_key]:.3f} ps")
        if slack < end_worst - SLACK_TOLERANCE_PS:
            raise CompareError(f"{side}: the path has {slack:.3f} ps, less than the worst into its end, "
                               f"{end_worst:.3f} ps")
    figure = f"{CHECKS[args.delay]}_slack_{args.mode}_{args.corner}_ns"
    if figure in run["report"].get("figures", {}) and not args.stage:
        worst = 1000.0 * float(run["report"]["figures"][figure])
        if abs(float(values["worst"]) - worst) > SLACK_TOLERANCE_PS:
            raise CompareError(f"{side}: the session's worst slack is {values['worst']} ps, the run's "
                               f"{worst:.3f} ps")
    first, cells, into_end = stages(values, steps)
    arrival = float(values["start_arrival"]) + sum(step["ps"] for step in steps)
    if abs(arrival - float(values["arrival"])) > SUM_TOLERANCE_PS:
        raise CompareError(f"{side}: the steps add up to {arrival:.2f} ps, the path arrives at "
                           f"{values['arrival']} ps")
    edge, latency, check = (float(values[name]) for name in ("capture_edge", "capture_latency", "check_time"))
    required = float(values["required"])
    remainder = edge + latency - check - required if args.delay == "max" else required - edge - latency - check
    path = {"run": run, "values": values, "kind": kind, "slack": slack, "first": first, "cells": cells,
            "into_end": into_end, "edge": edge, "latency": latency, "check": check, "remainder": remainder}
    if kind == "port":
        budget, reference = input_budget(folder, start, args.delay)
        path.update({"budget": budget, "reference": reference,
                     "origin": float(values["start_arrival"]) - budget})
    else:
        launch_edge = float(values["launch_edge"])
        if first < 0:
            raise CompareError(f"{side}: the clock reaches {values['launch_pin']} at {values['launch_clock']} ps, "
                               f"after its output at {values['start_arrival']} ps")
        path.update({"launch_edge": launch_edge, "launch_latency": float(values["launch_clock"]) - launch_edge})
    return path


# TABLE
def number(value):
    return "-" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description="One path of a level in two sign-off runs, stage by stage.")
    parser.add_argument("--base", required=True, help="sign-off output folder of the earlier run")
    parser.add_argument("--run", required=True, help="sign-off output folder of the later run")
    parser.add_argument("--grade", required=True, help="speed grade of the later run; the earlier may have any")
    parser.add_argument("--level", default="sdm_cluster", help="top module of both runs")
    parser.add_argument("--from", dest="start", default="",
                        help="input port, or register instances, clock pins or output pins (a pattern); default "
                             "the later run's worst path")
    parser.add_argument("--to", default="", help="end pins or registers (a pattern); default the end of the worst "
                                                 "path from the start")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--delay", choices=sorted(CHECKS), default="max")
    parser.add_argument("--out", default="build/path_compare")
    parser.add_argument("--session", required=True, help="command line of a timing session, without its script")
    parser.add_argument("--stage", choices=["placed", "clocked"], default="",
                        help="time the two layouts before routing, with the runs' libraries and constraints")
    parser.add_argument("--base-odb", default="", help="with --stage: the earlier layout's database at that stage")
    parser.add_argument("--run-odb", default="", help="with --stage: the later layout's database at that stage")
    parser.add_argument("--rc-script", default="", help="with --stage: the kit's wire resistance and capacitance")
    args = parser.parse_args()

    try:
        if args.stage and not (args.base_odb and args.run_odb and args.rc_script):
            raise CompareError("--stage needs --base-odb, --run-odb and --rc-script")
        stage_odbs = {"base": args.base_odb, "run": args.run_odb}
        runs = {"base": read_run(args.base, "base"), "run": read_run(args.run, "run", args.grade)}
        for side, run in runs.items():
            if run["report"].get("top") != args.level:
                raise CompareError(f"{side}: {run['path']} signed off {run['report'].get('top')}, not {args.level}")
        folders = {side: timing_folder(run, args.mode, args.corner) for side, run in runs.items()}
        recorded = {side: run_slacks(folders[side], args.delay) for side in runs}

        # The later run's worst path, unless the start is given.
        start, end = args.start, args.to
        if not start:
            (end, start), _ = min(recorded["run"].items(), key=lambda item: item[1])

        # The later run is timed first. A path from a register is then looked for in the base run between the same
        # register bits, since the two netlists may map a register to cells of different names.
        os.makedirs(args.out, exist_ok=True)
        paths = {}
        for side in ("run", "base"):
            run = runs[side]
            spef = os.path.join(run["folder"], "parasitics", f"{args.corner}.spef")
            environment = {"PATH_LIBS": " ".join(run_libraries(run, folders[side])),
                           "PATH_ODB": os.path.join(run["folder"], "layout", "final.odb"), "PATH_SPEF": spef,
                           "PATH_SDC": os.path.join(folders[side], "effective.sdc"), "PATH_FROM": start,
                           "PATH_TO": end, "PATH_DELAY": args.delay, "PATH_LEVEL": args.level,
                           "PATH_OUT": os.path.join(args.out, f"{side}.tsv")}
            if side == "base" and paths["run"]["values"]["kind"] == "register":
                environment.update({"PATH_FROM": paths["run"]["values"]["start"],
                                    "PATH_TO": paths["run"]["values"]["end"], "PATH_SAME": "1"})
            if args.stage:
                environment.update({"PATH_STAGE": args.stage, "PATH_ODB": stage_odbs[side],
                                    "PATH_RC_SCRIPT": args.rc_script})
            run_session(args.session, environment, os.path.join(args.out, f"{side}.log"))
            paths[side] = read_side(args, side, run, folders[side], recorded[side], start)

        if paths["base"]["kind"] != paths["run"]["kind"]:
            raise CompareError(f"the path starts at a {paths['base']['kind']} in the base run and at a "
                               f"{paths['run']['kind']} in the other")
        kind = paths["run"]["kind"]
        if kind == "port" and paths["base"]["values"]["end"] != paths["run"]["values"]["end"]:
            raise CompareError(f"the path from {start} ends at {paths['base']['values']['end']} in the base run and "
                               f"at {paths['run']['values']['end']} in the other; give the end pin")

        # Rows of both paths, with what each stage's change did to the slack. A later arrival costs setup and
        # gains hold, a later capture the other way round. Cells go by their order from the start, since a hold
        # cell can stand ahead of the port buffer.
        late = -1.0 if args.delay == "max" else 1.0
        rows = []

        def row(label, base, run, sign, base_note="", run_note=""):
            effect = sign * ((run or 0.0) - (base or 0.0))
            effect = 0.0 if abs(effect) < 0.005 else effect
            rows.append((label, base, run, effect, base_note, run_note))

        base, later = paths["base"], paths["run"]
        if kind == "port":
            row("launch clock at the budget's reference", base["origin"], later["origin"], late, base["reference"],
                later["reference"])
            row("input delay (budget)", base["budget"], later["budget"], late)
            row("port driver and wire", base["first"], later["first"], late)
        else:
            row("launch edge", base["launch_edge"], later["launch_edge"], late)
            row("launch clock latency", base["launch_latency"], later["launch_latency"], late,
                base["values"]["launch_pin"], later["values"]["launch_pin"])
            row("clock to output", base["first"], later["first"], late, base["values"]["start_master"],
                later["values"]["start_master"])
        for index in range(max(len(base["cells"]), len(later["cells"]))):
            pair = [side["cells"][index] if index < len(side["cells"]) else None for side in (base, later)]
            notes = [f"{cell['name']} {cell['master']}, wire {cell['wire']:.2f}" if cell else "" for cell in pair]
            row(f"cell {index + 1}, with the wire into it", *[cell["ps"] if cell else None for cell in pair],
                late, *notes)
        row("wire into the register", base["into_end"], later["into_end"], late)
        rows.append(("data arrival", float(base["values"]["arrival"]), float(later["values"]["arrival"]), None, "",
                     ""))
        row("capture edge", base["edge"], later["edge"], -late)
        row("capture clock latency", base["latency"], later["latency"], -late, base["values"]["capture_pin"],
            later["values"]["capture_pin"])
        row("uncertainty less CRPR", base["remainder"], later["remainder"], -1.0)
        row(f"{CHECKS[args.delay]} time", base["check"], later["check"], -1.0)
        rows.append(("data required", float(base["values"]["required"]), float(later["values"]["required"]), None,
                     "", ""))
        change = later["slack"] - base["slack"]
        explained = sum(effect for _, _, _, effect, _, _ in rows if effect is not None)
        if abs(explained - change) > SUM_TOLERANCE_PS:
            raise CompareError(f"the stages account for {explained:+.2f} ps of a change of {change:+.2f} ps")
        rows.append(("slack", base["slack"], later["slack"], change, "", ""))

        if kind == "port":
            title = f"{start} to {later['values']['end']}"
        else:
            title = (f"{later['values']['start']} to {later['values']['end']} "
                     f"(base {base['values']['start']} to {base['values']['end']})")
        if args.stage:
            source = (f"  both layouts at the {args.stage} stage ({args.base_odb}, {args.run_odb}), wires estimated "
                      f"from the placement{', clock ideal' if args.stage == 'placed' else ''}, with each run's "
                      f"libraries and constraints; slacks are estimates, not the runs'")
        elif kind == "port":
            source = "  each slack equals the one the run recorded in its sta.tsv"
        else:
            source = ("  each worst slack into the end equals the one the run recorded in its sta.tsv, and so does "
                      "the path's where the run recorded its start")
        lines = [f"path-compare: {title}, {CHECKS[args.delay]} in {args.mode} at {args.corner}, times in ps",
                 f"  base {args.base}, {grade_text(base['run'])}, report.json of {base['run']['date']}",
                 f"  run  {args.run}, {grade_text(later['run'])}, report.json of {later['run']['date']}",
                 source, ""]
        lines.append(f"{'stage':<40}{'base':>10}{'run':>10}{'slack':>9}   base detail / run detail")
        for label, first, second, effect, first_note, second_note in rows:
            detail = f"{first_note} / {second_note}" if first_note or second_note else ""
            lines.append(f"{label:<40}{number(first):>10}{number(second):>10}"
                         f"{'' if effect is None else f'{effect:+.2f}':>9}   {detail}".rstrip())
        text = "\n".join(lines) + "\n"
        with open(os.path.join(args.out, "compare.txt"), "w") as handle:
            handle.write(text)
        print(text, end="")
    except (CompareError, RunError, OSError, subprocess.TimeoutExpired) as error:
        print(f"path-compare: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
