"""Which 10 um windows of a die the sign-off DRC runs checked, from the window layouts that each run leaves."""
import argparse
import csv
import glob
import hashlib
import json
import math
import os
import re
import sys
from collections import Counter

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from view_digest import gds_content

WINDOW_UM = 10.0
MARGIN_UM = 0.6
TOLERANCE_UM = 0.02


def window_of(path, count_x, count_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    step_x = die.width() / count_x
    step_y = die.height() / count_y
    # Wires are cut at the window and its margin, while cells near it are kept whole, so only the layers whose
    # extent ends exactly on a window's margin say where the window lies.
    votes = {"x": Counter(), "y": Counter()}
    # Where no layer ends on a margin, as in a window at the die's edge whose wires stop short of its margin, the
    # part that every layer covers lies inside the window.
    common = {"x": (0.0, die.width()), "y": (0.0, die.height())}
    for index in layout.layer_indexes():
        box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        if box.empty():
            continue
        for axis, low, high, step in (("x", box.left, box.right, step_x), ("y", box.bottom, box.top, step_y)):
            for edge, offset in ((low + MARGIN_UM, 0), (high - MARGIN_UM, 1)):
                place = edge / step
                if abs(place - round(place)) * step < TOLERANCE_UM:
                    votes[axis][round(place) - offset] += 1
            common[axis] = (max(common[axis][0], low), min(common[axis][1], high))
    window = []
    for axis in ("x", "y"):
        low, high = common[axis]
        if not votes[axis] and high > low:
            step = step_x if axis == "x" else step_y
            votes[axis][int((low + high) / 2 // step)] += 1
        if not votes[axis]:
            raise ValueError(f"{path}: no layer ends on a window margin in {axis}")
        (place, count), *others = votes[axis].most_common()
        if others and others[0][1] * 2 > count:
            raise ValueError(f"{path}: window place in {axis} unclear ({votes[axis].most_common(3)})")
        window.append(place)
    window = tuple(window)
    return window


def changed_windows(def_path, nets_path, step_x, step_y):
    """The windows that hold wire or vias of the nets listed in nets_path, from the routed DEF."""
    with open(nets_path) as handle:
        names = {line.strip() for line in handle if line.strip()}
    if not names:
        sys.exit(f"drc-windows: {nets_path} lists no nets")
    windows = {}
    found = set()
    units = None
    name = None
    in_nets = False
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if re.match(r"^NETS \d+", line):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            start = re.match(r"^\s*- (\S+)", line)
            if start:
                name = start.group(1).replace("\\", "")
            if name not in names:
                continue
            found.add(name)
            last = None
            for x, y in point.findall(line):
                x = last[0] if x == "*" else float(x) / units
                y = last[1] if y == "*" else float(y) / units
                ends = [(x, y)] if last is None else [last, (x, y)]
                for column in range(int(min(e[0] for e in ends) // step_x), int(max(e[0] for e in ends) // step_x) + 1):
                    for row in range(int(min(e[1] for e in ends) // step_y), int(max(e[1] for e in ends) // step_y) + 1):
                        windows.setdefault((column, row), set()).add(name)
                last = (x, y)
    missing = sorted(names - found)
    if units is None or missing:
        sys.exit(f"drc-windows: {def_path} has no units or lacks the nets {missing[:5]}")
    return windows


def layout_digests(path):
    """The GDS's bytes as a run's report names them, and its content with the time stamps set to zero."""
    with open(path, "rb") as handle:
        data = handle.read()
    return hashlib.sha256(data).hexdigest(), hashlib.sha256(gds_content(data)[0]).hexdigest()


def run_gds(run):
    """The byte digests of the GDS files that a sign-off run read (a top reads its blocks' as well), from its report,
    whose drc check must have passed."""
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        sys.exit(f"drc-windows: {run} has no report.json")
    with open(path) as handle:
        report = json.load(handle)
    status = report.get("checks", {}).get("drc", {}).get("status")
    if status != "pass":
        sys.exit(f"drc-windows: {run}'s drc check reads {status!r}, not 'pass'")
    inputs = report.get("inputs", {})
    found = {digest for name, digest in inputs.items() if name.endswith(".gds")}
    if not found:
        sys.exit(f"drc-windows: {run}'s report names no GDS input")
    return found


def read_record(path):
    if not os.path.exists(path):
        return []
    with open(path) as handle:
        rows = list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    for row in rows:
        if set(row) != {"run", "column", "line", "layout"} or not all(row.values()):
            sys.exit(f"drc-windows: {path} has a row that does not read: {row}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", help="sign-off output folders of drc runs")
    parser.add_argument("--must-cover", action="store_true", help="fail unless every window was checked")
    parser.add_argument("--changed", nargs=2, metavar=("DEF", "NETS"),
                        help="also list the windows that hold wire of the nets in NETS (one a line) in the routed DEF")
    parser.add_argument("--must-cover-changed", action="store_true",
                        help="fail unless every window of --changed was checked")
    parser.add_argument("--record", help="windows of earlier runs, kept by the layout's content; the runs given "
                        "are added to it")
    parser.add_argument("--layout", help="with --record: the GDS that the runs checked")
    arguments = parser.parse_args()

    covered = {}
    recorded = []
    if arguments.record:
        if not arguments.layout:
            sys.exit("drc-windows: --record needs --layout")
        layout_bytes, layout_content = layout_digests(arguments.layout)
        recorded = read_record(arguments.record)
        other = {row["run"] for row in recorded if row["layout"] != layout_content}
        if other:
            print(f"{arguments.record}: runs on another layout, not counted: {' '.join(sorted(other))}")
        mine = [row for row in recorded if row["layout"] == layout_content]
        names = {os.path.basename(os.path.normpath(run)) for run in arguments.runs}
        for row in mine:
            if row["run"] not in names:
                covered.setdefault((int(row["column"]), int(row["line"])), []).append(row["run"])
        print(f"{arguments.record}: {len({row['run'] for row in mine} - names)} runs on this layout, "
              f"{len({(row['column'], row['line']) for row in mine})} windows")
        recorded = [row for row in recorded if row["layout"] != layout_content or row["run"] not in names]

    runs = arguments.runs
    grid = None
    if arguments.layout:
        layout = db.Layout()
        layout.read(arguments.layout)
        grid = layout.top_cell().dbbox()
    for run in runs:
        if arguments.record and layout_bytes not in run_gds(run):
            sys.exit(f"drc-windows: {run} checked another GDS than {arguments.layout}")
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            sys.exit(f"drc-windows: {run} has no window layouts")
        layout = db.Layout()
        layout.read(files[0])
        die = layout.top_cell().dbbox()
        if grid is None:
            grid = die
        elif abs(die.width() - grid.width()) > TOLERANCE_UM or abs(die.height() - grid.height()) > TOLERANCE_UM:
            sys.exit(f"drc-windows: {run} has a die of {die.width():.3f} x {die.height():.3f} um, "
                     f"not {grid.width():.3f} x {grid.height():.3f} um")
        columns = math.ceil(die.width() / WINDOW_UM)
        lines = math.ceil(die.height() / WINDOW_UM)
        found = {window_of(path, columns, lines) for path in files}
        if len(found) != len(files):
            sys.exit(f"drc-windows: {run} has {len(files)} window layouts but {len(found)} places")
        for window in found:
            covered.setdefault(window, []).append(os.path.basename(os.path.normpath(run)))
            recorded.append({"run": os.path.basename(os.path.normpath(run)), "column": str(window[0]),
                             "line": str(window[1]), "layout": layout_content if arguments.record else ""})
        print(f"{run}: {len(files)} windows")

    if not covered or grid is None:
        sys.exit("drc-windows: no run and no recorded window")
    die = grid
    columns = math.ceil(die.width() / WINDOW_UM)
    lines = math.ceil(die.height() / WINDOW_UM)
    total = columns * lines
    step_x, step_y = die.width() / columns, die.height() / lines
    if arguments.record and runs:
        with open(arguments.record, "w", newline="") as handle:
            handle.write("# generated by scripts/drc_windows.py (make drc-windows with DRC_RECORD): the 10 um windows that "
                         "each sign-off DRC run checked, by the content digest of the layout's GDS\n")
            writer = csv.DictWriter(handle, fieldnames=["run", "column", "line", "layout"], delimiter="\t",
                                    lineterminator="\n")
            writer.writeheader()
            writer.writerows(sorted(recorded, key=lambda row: (row["layout"], row["run"], int(row["line"]),
                                                                int(row["column"]))))

    outside = [w for w in covered if not (0 <= w[0] < columns and 0 <= w[1] < lines)]
    if outside:
        sys.exit(f"drc-windows: windows {outside} lie outside the {columns} x {lines} grid")
    print(f"die {die.width():.3f} x {die.height():.3f} um: {columns} x {lines} = {total} windows of "
          f"{step_x:.3f} x {step_y:.3f} um, "
          f"{len(covered)} checked at least once")
    for line in reversed(range(lines)):
        print(f"{line * step_y:7.2f} " + "".join("#" if (column, line) in covered else "." for column in range(columns)))
    missing = [(c, l) for l in range(lines) for c in range(columns) if (c, l) not in covered]
    if missing:
        print("not checked: " + " ".join(f"({c * step_x:.2f},{l * step_y:.2f})" for c, l in missing))
    if arguments.changed:
        changed = changed_windows(*arguments.changed, step_x, step_y)
        unchecked = [window for window in sorted(changed) if window not in covered]
        print(f"changed nets: wire in {len(changed)} windows, {len(changed) - len(unchecked)} checked")
        for window in sorted(changed, key=lambda w: (w[1], w[0])):
            runs = ", ".join(covered.get(window, [])) or "not checked"
            print(f"  ({window[0] * step_x:.2f},{window[1] * step_y:.2f}) {len(changed[window])} nets: {runs}")
        if arguments.must_cover_changed and unchecked:
            sys.exit(f"drc-windows: {len(unchecked)} of {len(changed)} windows with changed wire not checked")
    if arguments.must_cover and missing:
        sys.exit(f"drc-windows: {len(missing)} of {total} windows not checked")


if __name__ == "__main__":
    main()
