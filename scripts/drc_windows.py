"""Which 10 um windows of a die the sign-off DRC runs checked, from the window layouts that each run leaves."""
import argparse
import glob
import math
import os
import re
import sys
from collections import Counter

import klayout.db as db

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    parser.add_argument("--must-cover", action="store_true", help="fail unless every window was checked")
    parser.add_argument("--changed", nargs=2, metavar=("DEF", "NETS"),
                        help="also list the windows that hold wire of the nets in NETS (one a line) in the routed DEF")
    parser.add_argument("--must-cover-changed", action="store_true",
                        help="fail unless every window of --changed was checked")
    arguments = parser.parse_args()

    covered = {}
    for run in arguments.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            sys.exit(f"drc-windows: {run} has no window layouts")
        layout = db.Layout()
        layout.read(files[0])
        die = layout.top_cell().dbbox()
        columns = math.ceil(die.width() / WINDOW_UM)
        lines = math.ceil(die.height() / WINDOW_UM)
        total = columns * lines
        step_x, step_y = die.width() / columns, die.height() / lines
        found = {window_of(path, columns, lines) for path in files}
        if len(found) != len(files):
            sys.exit(f"drc-windows: {run} has {len(files)} window layouts but {len(found)} places")
        for window in found:
            covered.setdefault(window, []).append(os.path.basename(os.path.normpath(run)))
        print(f"{run}: {len(files)} windows")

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
