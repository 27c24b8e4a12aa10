#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from signoff_run import RunError, check, describe, read_run

# LIMITS
# The specification holds each net to 3% at 1.25 times the workload's power. Static drop is linear in the current,
# so each level's drop at the workload's own power is scaled by 1.25.
LIMIT_PCT = 3.0
LOAD_SCALE = 1.25

# The tile hangs under the top's grid, so on the nets that they share their drops add.
SUMMED = ("VDD_SW", "VSS")
TOP_ONLY = ("VDD_AON",)

ITEM = re.compile(r"^(\d+(?:\.\d+)?) % \(at most \d+(?:\.\d+)?\), (\d+(?:\.\d+)?) mV at \S")
LOG_DROP = re.compile(r"^Worstcase IR drop\s*:\s*(\S+) V\s*$", re.M)
LOG_POWER = re.compile(r"^Total power\s*:\s*(\S+) W\s*$", re.M)


def read_log(folder, net):
    """Worst drop in mV and the power drawn, in mW, from the solver's log of one net."""
    path = os.path.join(folder, "ir", f"{net}.log")
    if not os.path.exists(path):
        raise RunError(f"no solver log {path}")
    with open(path) as handle:
        text = handle.read()
    drop, power = LOG_DROP.search(text), LOG_POWER.search(text)
    if not drop or not power:
        raise RunError(f"{path} has no worst-case drop or total power")
    return 1000.0 * float(drop.group(1)), 1000.0 * float(power.group(1))


def read_drops(run):
    drops = {}
    for item in check(run, "ir").get("items", []):
        name, text = item.get("name", ""), item.get("text", "")
        match = ITEM.match(text)
        if not name.startswith("drop/") or not match:
            raise RunError(f"{run['label']}: unparsed ir item {name!r} in {run['path']}: {text!r}")
        net = name.split("/", 1)[1]
        percent, millivolts = float(match.group(1)), float(match.group(2))
        # The solver's log rounds to three digits; a larger gap means the log and the report are of different runs.
        logged, drawn = read_log(run["folder"], net)
        if abs(logged - millivolts) > 0.006 + 0.005 * millivolts:
            raise RunError(f"{run['label']}: {net} drops {millivolts} mV in {run['path']} "
                           f"but {logged:.3f} mV in its log")
        drops[net] = (percent, drawn)
    if not drops:
        raise RunError(f"{run['label']}: the ir check of {run['path']} has no drop items")
    figures = run["report"].get("figures", {})
    power = figures.get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        raise RunError(f"{run['label']}: {run['path']} has no workload power")
    return drops, power, figures.get("macro_power_mw", 0.0)


def check_tile_current(top, top_drops, macro_power):
    """The top's drop on a shared net counts only if the tiles' current flowed in its grid."""
    levels = top["report"].get("checks", {}).get("levels", {})
    reasons = "; ".join(f"{item.get('name')}: {item.get('text')}" for item in levels.get("items", [])
                        if item.get("status") != "pass")
    if not macro_power > 0:
        raise RunError(f"top: the tiles draw no power in {top['path']} (macro_power_mw {macro_power})"
                       + (f", because {reasons}" if reasons else ""))
    for net in SUMMED:
        drawn = top_drops[net][1]
        if drawn < 0.99 * macro_power:
            raise RunError(f"top: the solver fed {net} with {drawn:.2f} mW, less than the tiles' {macro_power:.2f} mW")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the tile and the top, summed and scaled.")
    parser.add_argument("--grade", required=True, help="speed grade of both runs, such as 106gbd")
    parser.add_argument("--tile", required=True, help="sign-off output folder of the tile at the grade")
    parser.add_argument("--top", required=True, help="sign-off output folder of the top at the grade")
    args = parser.parse_args()
    check_name = f"ir-summary-{args.grade}"

    try:
        tile = read_run(args.tile, "tile", args.grade)
        top = read_run(args.top, "top", args.grade)
        tile_drops, tile_power, _ = read_drops(tile)
        top_drops, top_power, macro_power = read_drops(top)
        missing = [f"tile {net}" for net in SUMMED if net not in tile_drops]
        missing += [f"top {net}" for net in SUMMED + TOP_ONLY if net not in top_drops]
        if missing:
            raise RunError(f"no drop for {', '.join(missing)}")
        check_tile_current(top, top_drops, macro_power)
    except (RunError, OSError, ValueError) as error:
        print(f"{check_name} cannot run: {error}")
        print(f"{check_name}: 0 passed, 1 failed")
        return 1

    print(f"Static IR drop at the {args.grade} grade, at the workload's power and at {LOAD_SCALE} times it, "
          f"tile and top summed")
    print(f"{'net':<9}{'tile %':>8}{'top %':>8}{'total %':>9}{f'at {LOAD_SCALE}x %':>12}{'limit %':>9}  result")
    passed = failed = 0
    stale = tile["changed"] or top["changed"]
    for net in SUMMED + TOP_ONLY:
        tile_drop = tile_drops[net][0] if net in SUMMED else None
        total = top_drops[net][0] + (tile_drop or 0.0)
        scaled = LOAD_SCALE * total
        good = scaled <= LIMIT_PCT and not stale
        passed += good
        failed += not good
        result = "PASS" if good else "FAIL, layout changed since the run" if stale else "FAIL"
        tile_text = f"{tile_drop:8.3f}" if tile_drop is not None else f"{'-':>8}"
        print(f"{net:<9}{tile_text}{top_drops[net][0]:8.3f}{total:9.3f}{scaled:12.3f}{LIMIT_PCT:9.1f}  {result}")

    print()
    print(f"{describe(tile)}, workload power {tile_power:.2f} mW")
    print(f"{describe(top)}, workload power {top_power:.2f} mW and {macro_power:.2f} mW in the tiles")
    print(f"{check_name}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
