#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from path_compare import SLACK_TOLERANCE_PS, CompareError, run_libraries, run_slacks, timing_folder
from signoff_run import RunError, read_run

CHECKS = {"max": "setup", "min": "hold"}
PATHS = (("data", "into D"), ("reset", "into RESETN"), ("output", "from CLK through QN"))


# SESSIONS
def run_session(command, environment, log):
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(command) + ["scripts/eco_sink.tcl"], env={**os.environ, **environment},
                                stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or "Error" in text:
        errors = [line for line in text.splitlines() if "Error" in line] or text.splitlines()[-3:]
        raise CompareError(f"the session failed ({result.returncode}), log {log}: " + " | ".join(errors))


# The sign-off takes a register's clock arrival as the mean of its early and late arrival, and so does this table.
def arrival(fields):
    return (float(fields[0]) + float(fields[1])) / 2 if all(fields) else None


def read_session(path):
    found = {"worst": {}, "flop": None, "pins": {}, "sinks": {}, "paths": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                found["worst"][fields[1]] = float(fields[2])
            elif fields[0] == "flop":
                found["flop"] = {"name": fields[1], "master": fields[2], "clock_pin": fields[3], "net": fields[4],
                                 "arrival": arrival(fields[5:7]), "early": fields[5], "late": fields[6]}
            elif fields[0] == "flop_pin":
                found["pins"][fields[1]] = fields[2]
            elif fields[0] == "sink":
                found["sinks"][fields[1]] = arrival(fields[3:5])
            elif fields[0] == "path":
                found["paths"][fields[1]] = None if fields[2] == "none" else {
                    "role": fields[2], "slack": float(fields[3]), "start": fields[4], "end": fields[5]}
    for key in ("worst", "sinks", "paths"):
        if not found[key]:
            raise CompareError(f"{path} has no {key} lines")
    if found["flop"] is None:
        raise CompareError(f"{path} has no flop line")
    return found


def recorded_sinks(folder):
    """{clock pin: ps} of the late clock arrival at every register, from the run's own record."""
    sinks = {}
    with open(os.path.join(folder, "sta.tsv")) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and len(fields) == 4:
                sinks[fields[2]] = 1000.0 * float(fields[3])
    return sinks


def recorded_worst(folder):
    worst = {}
    with open(os.path.join(folder, "sta.tsv")) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) == 3:
                worst[fields[1]] = 1000.0 * float(fields[2])
    return worst


def skew(arrivals):
    values = [value for value in arrivals.values() if value is not None]
    return max(values) - min(values) if values else None


# TABLE
def number(value, signed=False):
    if value is None:
        return "-"
    return f"{value:+.2f}" if signed else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description="Clock arrival, leaf skew and slacks of a flop that an ECO clocked.")
    parser.add_argument("--run", required=True, help="sign-off output folder of the ECO")
    parser.add_argument("--base", required=True, help="sign-off output folder of the layout before the ECO")
    parser.add_argument("--flop", required=True)
    parser.add_argument("--leaf", required=True, help="clock net that the flop's clock pin joins")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs=2, default=["SS", "FF"], help="slow corner, fast corner")
    parser.add_argument("--out", default="build/eco_sink")
    parser.add_argument("--session", required=True, help="command line of a timing session, without its script")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    slow, fast = args.corners

    try:
        runs = {"base": read_run(args.base, "base"), "eco": read_run(args.run, "eco")}
        folders = {(side, corner): timing_folder(run, args.mode, corner) for side, run in runs.items()
                   for corner in args.corners}

        # One session for each run and corner, as the sign-off times them.
        os.makedirs(args.out, exist_ok=True)
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for (side, corner), folder in folders.items():
                run = runs[side]
                environment = {"SINK_LIBS": " ".join(run_libraries(run, folder)),
                               "SINK_ODB": os.path.join(run["folder"], "layout", "final.odb"),
                               "SINK_SPEF": os.path.join(run["folder"], "parasitics", f"{corner}.spef"),
                               "SINK_SDC": os.path.join(folder, "effective.sdc"), "SINK_FLOP": args.flop,
                               "SINK_LEAF": args.leaf, "SINK_OUT": os.path.join(args.out, f"{side}_{corner}.tsv")}
                jobs[(side, corner)] = pool.submit(run_session, args.session, environment,
                                                   os.path.join(args.out, f"{side}_{corner}.log"))
            for job in jobs.values():
                job.result()

        # Each session against the run's own worst slacks, clock arrivals and slacks into the flop.
        sessions = {}
        for (side, corner), folder in folders.items():
            found = read_session(os.path.join(args.out, f"{side}_{corner}.tsv"))
            worst = recorded_worst(folder)
            for delay in CHECKS:
                if delay not in worst:
                    raise CompareError(f"{folder}/sta.tsv records no worst {delay} slack")
                if abs(found["worst"][delay] - worst[delay]) > SLACK_TOLERANCE_PS:
                    raise CompareError(f"{side} {corner}: the session's worst {CHECKS[delay]} slack is "
                                       f"{found['worst'][delay]:.3f} ps, the run's {worst[delay]:.3f} ps")
            record = recorded_sinks(folder)
            arrivals = dict(found["sinks"])
            if found["flop"]["arrival"] is not None:
                arrivals[found["flop"]["clock_pin"]] = found["flop"]["arrival"]
            for pin, value in arrivals.items():
                if value is None:
                    raise CompareError(f"{side} {corner}: no clock reaches {pin} on {args.leaf}")
                if pin in record and abs(value - record[pin]) > SLACK_TOLERANCE_PS:
                    raise CompareError(f"{side} {corner}: the clock reaches {pin} at {value:.3f} ps in the session, "
                                       f"at {record[pin]:.3f} ps in the run")
            for delay in CHECKS:
                slacks = run_slacks(folder, delay)
                for label, _ in PATHS:
                    path = found["paths"][f"{label} {delay}"]
                    key = (path["end"], path["start"]) if path else None
                    if key in slacks and abs(path["slack"] - slacks[key]) > SLACK_TOLERANCE_PS:
                        raise CompareError(f"{side} {corner}: {path['start']} to {path['end']} has "
                                           f"{path['slack']:.3f} ps in the session, {slacks[key]:.3f} ps in the run")
            sessions[(side, corner)] = found

        # The ECO must have clocked the flop from the leaf, and every report must hold something.
        clock_pin = None
        for corner in args.corners:
            flop = sessions[("eco", corner)]["flop"]
            clock_pin = flop["clock_pin"]
            if flop["net"] != args.leaf:
                raise CompareError(f"eco: {clock_pin} is on {flop['net'] or 'no net'}, not on {args.leaf}")
            if flop["arrival"] is None:
                raise CompareError(f"eco {corner}: no clock reaches {clock_pin}")
            for delay in CHECKS:
                for label, _ in PATHS:
                    if sessions[("eco", corner)]["paths"][f"{label} {delay}"] is None:
                        raise CompareError(f"eco {corner}: no timed {CHECKS[delay]} path {label} of {args.flop}")

        # CLOCK ARRIVAL
        base, eco = runs["base"], runs["eco"]
        pins = sessions[("eco", slow)]["pins"]
        lines = [f"eco-sink: {args.flop} ({sessions[('eco', slow)]['flop']['master']}) on {args.leaf}, "
                 f"mode {args.mode}, times in ps",
                 f"  base {args.base} (report.json of {base['date']})",
                 f"  eco  {args.run} (report.json of {eco['date']})",
                 "  pins in the eco: " + ", ".join(f"{pin} {net or 'open'}" for pin, net in sorted(pins.items())),
                 "  each session's worst setup and hold slack equals the run's own, and so does every clock arrival "
                 "that the run recorded", ""]
        lines.append(f"{'clock arrival of the rising edge at the flop':<60}{slow:>10}{fast:>10}")
        for label, key in (("early", "early"), ("late", "late"), ("mean, as the sign-off takes it", "arrival")):
            lines.append(f"{clock_pin + ', ' + label:<60}" + "".join(
                f"{number(float(sessions[('eco', corner)]['flop'][key])):>10}" for corner in args.corners))
        lines.append("")

        # SINKS OF THE LEAF
        header = "".join(f"{f'base {corner}':>10}{f'eco {corner}':>10}{'change':>9}" for corner in args.corners)
        lines.append(f"{f'sinks of {args.leaf}':<60}{header}")
        others = sorted(set(sessions[("base", slow)]["sinks"]) | set(sessions[("eco", slow)]["sinks"]) - {clock_pin})
        for pin in others:
            row = ""
            for corner in args.corners:
                before = sessions[("base", corner)]["sinks"].get(pin)
                after = sessions[("eco", corner)]["sinks"].get(pin)
                change = after - before if before is not None and after is not None else None
                row += f"{number(before):>10}{number(after):>10}{number(change, True):>9}"
            lines.append(f"{pin:<60}{row}")
        lines.append(f"{clock_pin + ' (new)':<60}" + "".join(
            f"{'-':>10}{number(sessions[('eco', corner)]['flop']['arrival']):>10}{'':>9}" for corner in args.corners))

        # Skew of the leaf before the ECO, after it without the new sink, and with it.
        figures = {}
        for corner in args.corners:
            eco_sinks = sessions[("eco", corner)]["sinks"]
            without = {pin: value for pin, value in eco_sinks.items() if pin != clock_pin}
            figures[corner] = {"base": skew(sessions[("base", corner)]["sinks"]), "without": skew(without),
                               "with": skew({**without, clock_pin: sessions[("eco", corner)]["flop"]["arrival"]})}
        lines.append("")
        lines.append(f"{'skew of the leaf (max less min arrival)':<60}" + "".join(f"{corner:>10}"
                                                                               for corner in args.corners))
        for label, key in (("base", "base"), ("eco without the new sink", "without"),
                           ("eco with the new sink", "with")):
            lines.append(f"{label:<60}" + "".join(f"{number(figures[corner][key]):>10}" for corner in args.corners))
        lines.append(f"{'added by the new sink':<60}" + "".join(
            f"{number(figures[corner]['with'] - figures[corner]['without'], True):>10}" for corner in args.corners))
        lines.append(f"{'changed by the reroute (eco without the sink less base)':<60}" + "".join(
            f"{number(figures[corner]['without'] - figures[corner]['base'], True):>10}" for corner in args.corners))
        if set(sessions[("base", slow)]["sinks"]) != set(sessions[("eco", slow)]["sinks"]) - {clock_pin}:
            lines.append("note: the leaf's other sinks differ between the runs")
        lines.append("")

        # PATHS INTO AND OUT OF THE FLOP
        lines.append(f"{'worst path of ' + args.flop:<36}{'corner':<8}{'check':<14}{'slack':>9}   start / end")
        for label, title in PATHS:
            for delay, corners in (("max", (slow, fast)), ("min", (fast, slow))):
                for corner in corners:
                    path = sessions[("eco", corner)]["paths"][f"{label} {delay}"]
                    lines.append(f"{title:<36}{corner:<8}{path['role']:<14}{path['slack']:>9.2f}   "
                                 f"{path['start']} / {path['end']}")
        text = "\n".join(lines) + "\n"
        with open(os.path.join(args.out, "eco_sink.txt"), "w") as handle:
            handle.write(text)
        print(text, end="")
    except (CompareError, RunError, OSError, subprocess.TimeoutExpired, KeyError, ValueError) as error:
        print(f"eco-sink: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
