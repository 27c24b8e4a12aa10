#!/usr/bin/env python3
import argparse
import math
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from signoff_run import RunError, read_run, sha256

SAMPLE = re.compile(r"^eq_smp\[\d+\]$")
# The choice report rounds to 0.1 ps, so it must equal its tables within this.
ROUNDING_PS = 0.051
# Setup is read at the slow corner and hold at the fast one, in the flow as at sign-off.
CHECKS = [("setup", "SS", "max", "6_eco.sample_slow.txt", 0), ("hold", "FF", "min", "6_final.sample_fast.txt", 1)]


class AimError(Exception):
    pass


def read_rows(path, fields):
    if not os.path.isfile(path):
        raise AimError(f"no file {path}")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            row = line.rstrip("\n").split("\t")
            if len(row) != fields:
                raise AimError(f"{path}:{number}: unread line {line.strip()!r}")
            rows.append(row)
    if not rows:
        raise AimError(f"{path} is empty")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise AimError(f"{where}: {text!r} is no number")


# FLOW
# The final stage's choice of pads for every bit, and what its slow and fast sessions timed for that choice.
def flow_slacks(build):
    reports = os.path.join(build, "reports")
    choice_path = os.path.join(reports, "6_final.sample_hold.txt")
    rows = read_rows(choice_path, 4)
    if rows[0] != ["port", "cells", "setup_ps", "hold_ps"]:
        raise AimError(f"{choice_path} has the header {rows[0]}")
    chosen = {port: (cells, number(setup, choice_path), number(hold, choice_path))
              for port, cells, setup, hold in rows[1:] if SAMPLE.match(port)}
    if not chosen:
        raise AimError(f"{choice_path} chooses for no sample bit")

    tables = {}
    for check, _, _, name, column in CHECKS:
        path = os.path.join(reports, name)
        table = {}
        for port, cells, *slacks in read_rows(path, 4):
            table[(port, cells)] = [number(value, path) for value in slacks]
        tables[check] = (path, table)

    slacks = {}
    for port, (cells, setup, hold) in chosen.items():
        found = {}
        for check, _, _, _, column in CHECKS:
            path, table = tables[check]
            if (port, cells) not in table:
                raise AimError(f"{path} has no {cells} for {port}")
            found[check] = table[(port, cells)][column]
        # The report's hold is the worse of both corners, as the choice counts it.
        slow_hold = tables["setup"][1][(port, cells)][1]
        if abs(found["setup"] - setup) > ROUNDING_PS or abs(min(found["hold"], slow_hold) - hold) > ROUNDING_PS:
            raise AimError(f"{choice_path}: {port} reads {setup} / {hold} ps, its tables {found['setup']:.2f} / "
                           f"{min(found['hold'], slow_hold):.2f} ps, so they are not of one run")
        slacks[port] = found
    return slacks


# SIGN-OFF
def signoff_slacks(run, mode):
    slacks = {}
    for check, corner, delay, _, _ in CHECKS:
        path = os.path.join(run["folder"], "timing", mode, corner, "sta.tsv")
        if not os.path.isfile(path):
            raise AimError(f"the run {run['folder']} has no timing/{mode}/{corner}/sta.tsv")
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != delay:
                    continue
                if len(fields) != 7:
                    raise AimError(f"{path}: unread slack record {line.strip()!r}")
                if SAMPLE.match(fields[6]):
                    value = 1000.0 * number(fields[4], path)
                    worst = slacks.setdefault(fields[6], {})
                    worst[check] = min(value, worst.get(check, value))
    if not slacks:
        raise AimError(f"the run {run['folder']} records no slack from a sample port")
    return slacks


def percentile(values, fraction):
    ordered = sorted(values)
    at = fraction * (len(ordered) - 1)
    low = math.floor(at)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (at - low)


def flow_aims(clock_script):
    with open(clock_script) as handle:
        text = handle.read()
    aims = {}
    for check in ("setup", "hold"):
        match = re.search(rf"^set sample_{check}_aim (\S+)$", text, re.M)
        if not match:
            raise AimError(f"{clock_script} sets no sample_{check}_aim")
        aims[check] = number(match.group(1), clock_script)
    return aims


def main():
    parser = argparse.ArgumentParser(description="Sign-off against the final stage's own slack at every sample bit.")
    parser.add_argument("--build", required=True, help="the top's build folder, with the final stage's reports")
    parser.add_argument("--run", required=True, help="the top's sign-off run of that layout")
    parser.add_argument("--grade", required=True, help="the grade that the layout flow closes at")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--clock", default="flow/sdm_cluster/clock.tcl", help="where the flow sets its aims")
    parser.add_argument("--out", required=True, help="folder for the table of every bit")
    args = parser.parse_args()

    try:
        run = read_run(args.run, "sample aim", args.grade)
        layout = os.path.join(args.build, "6_final.def")
        signed = [digest for name, digest in run["report"]["inputs"].items() if name.endswith("/6_final.def")]
        if len(signed) != 1 or not os.path.isfile(layout) or sha256(layout) != signed[0]:
            raise AimError(f"{layout} is not the layout that {run['path']} signed off")
        flow = flow_slacks(args.build)
        signoff = signoff_slacks(run, args.mode)
        missing = sorted(set(flow) ^ set(signoff))
        if missing:
            raise AimError(f"{len(missing)} sample bits are timed on one side only, such as {missing[0]}")
        lacking = [port for port, found in signoff.items() if set(found) != {"setup", "hold"}]
        if lacking:
            raise AimError(f"the run has no setup or no hold for {len(lacking)} bits, such as {lacking[0]}")
        aims = flow_aims(args.clock)
    except (AimError, RunError, OSError, KeyError) as error:
        print(f"sample-aim: {type(error).__name__}: {error}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    ports = sorted(flow, key=lambda port: int(port[7:-1]))
    with open(os.path.join(args.out, "bits.tsv"), "w") as handle:
        handle.write("port\tflow_setup_ps\tsignoff_setup_ps\tflow_hold_ps\tsignoff_hold_ps\n")
        for port in ports:
            handle.write(f"{port}\t{flow[port]['setup']:.2f}\t{signoff[port]['setup']:.2f}\t"
                         f"{flow[port]['hold']:.2f}\t{signoff[port]['hold']:.2f}\n")

    print(f"sample-aim: {len(ports)} sample bits of {args.build}, final stage at {args.grade}, against "
          f"{args.run} ({args.mode})")
    print(f"{'check':<6} {'corner':<6} {'flow worst':>10} {'sign-off worst':>14} {'median':>7} {'5%':>7} "
          f"{'95%':>7} {'worst':>7} {'aim set':>7} {'supported':>9}")
    for check, corner, _, _, _ in CHECKS:
        differences = [signoff[port][check] - flow[port][check] for port in ports]
        worst = min(differences)
        # An aim of at least the worst difference keeps every bit that meets it above zero at sign-off.
        supported = max(0, math.floor(-worst) + 1)
        print(f"{check:<6} {corner:<6} {min(flow[port][check] for port in ports):10.1f} "
              f"{min(signoff[port][check] for port in ports):14.1f} {statistics.median(differences):+7.1f} "
              f"{percentile(differences, 0.05):+7.1f} {percentile(differences, 0.95):+7.1f} {worst:+7.1f} "
              f"{aims[check]:7.1f} {supported:9.1f}")
    print(f"sample-aim: differences are sign-off minus flow in ps, every bit in {os.path.join(args.out, 'bits.tsv')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
