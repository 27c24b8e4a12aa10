#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import ReadError, component_box, kit_lef_files, read_def, read_lef, read_settings, unescape

# SPARE GROUP
# Kind and cell of every member, as flow/lib/spares.tcl makes them; the AO22 stands in for a two-input mux.
KINDS = {
    "dffr": "DFFASRHQNx1", "dff": "DFFHQNx1", "xor2": "XOR2x1", "mux": "AO22x1", "oa21": "OA21x2",
    "ao21": "AO21x1", "nand2": "NAND2x1", "nor2": "NOR2x1", "buf": "BUFx2", "inv0": "INVx1", "inv1": "INVx1",
}
TIES = {"tielo": ("TIELOx1", "L", "lo"), "tiehi": ("TIEHIx1", "H", "hi")}
VT_SUFFIX = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
SPARE = re.compile(r"^spare_g(\d{2,})_(\w+)$")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DEF_ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}

# Every cell of a group lies within this distance of the group's centre.
GROUP_RADIUS = 5.0

# REPORT
HEAD = re.compile(r"^Spare cells of (\w+): (\d+) groups, (\d+) cells$")
KINDS_LINE = re.compile(r"^Kinds: .+$")
TIES_LINE = re.compile(r"^Ties: .+$")
GROUP = re.compile(r"^Group (\d{2,}) at (-?\d+\.\d+) (-?\d+\.\d+) um: (\d+) cells$")
COLUMNS = re.compile(r"^  instance\s+master\s+x\s+y\s+orient\s+status\s+touch\s+pins$")
CELL = re.compile(r"^  (spare_g\d{2,}_\w+)\s+(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\w+)\s+(\w+)\s+(yes|no)\s+"
                  r"((?:\w+=\S+)(?: \w+=\S+)*)$")


def read_report(path):
    if not os.path.exists(path):
        raise ReadError(f"no spare report {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise ReadError(f"{path} is empty")
    head = HEAD.match(lines[0])
    if not head:
        raise ReadError(f"{path}:1: unparsed line '{lines[0]}'")
    report = {"design": head.group(1), "groups": int(head.group(2)), "cells": int(head.group(3)),
              "group": {}, "cell": {}}
    group = None
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or KINDS_LINE.match(line) or TIES_LINE.match(line) or COLUMNS.match(line):
            continue
        match = GROUP.match(line)
        if match:
            group = match.group(1)
            if group in report["group"]:
                raise ReadError(f"{path}:{number}: group {group} twice")
            report["group"][group] = {"centre": (float(match.group(2)), float(match.group(3))),
                                      "count": int(match.group(4)), "cells": []}
            continue
        match = CELL.match(line)
        if not match or group is None:
            raise ReadError(f"{path}:{number}: unparsed line '{line}'")
        name, master, x, y, orient, status, touch, pins = match.groups()
        report["cell"][name] = {"group": group, "master": master, "x": float(x), "y": float(y), "orient": orient,
                                "status": status, "touch": touch == "yes",
                                "pins": dict(pin.split("=", 1) for pin in pins.split())}
        report["group"][group]["cells"].append(name)
    return report


# CHECKS
class Checker:
    def __init__(self):
        self.results = []

    def check(self, name, passed, detail, faults=()):
        faults = list(faults)
        passed = passed and not faults
        self.results.append((name, bool(passed), detail))
        shown = f"; {len(faults)} wrong: " + "; ".join(faults[:3]) if faults else ""
        print(f"{'PASS' if passed else 'FAIL'}  {name:<16} {detail}{shown}")

    def failed(self):
        return sum(1 for _, passed, _ in self.results if not passed)


def expected_members(group):
    names = {f"spare_g{group}_{kind}": f"{cell}" for kind, cell in KINDS.items()}
    names.update({f"spare_g{group}_{kind}": cell for kind, (cell, _, _) in TIES.items()})
    return names


def check_groups(checker, report, least):
    numbers = sorted(report["group"], key=int)
    wanted = [f"{n:02d}" for n in range(1, len(numbers) + 1)]
    counted = sum(len(g["cells"]) for g in report["group"].values())
    checker.check("spares.groups",
                  numbers == wanted and len(numbers) == report["groups"] and counted == report["cells"]
                  and len(numbers) >= least,
                  f"{len(numbers)} groups numbered {numbers[0] if numbers else '-'} to {numbers[-1] if numbers else '-'}, "
                  f"{counted} cells; the report counts {report['groups']} and {report['cells']}, at least {least} wanted")


def check_present(checker, report, design):
    faults = []
    for group, entry in report["group"].items():
        members = expected_members(group)
        missing = sorted(set(members) - set(entry["cells"]))
        extra = sorted(set(entry["cells"]) - set(members))
        if missing or extra or entry["count"] != len(entry["cells"]):
            faults.append(f"group {group} lacks {missing[:3]}, has {extra[:3]} besides")
    in_def = {unescape(name) for name in design.components if SPARE.match(unescape(name))}
    faults += [f"{name} is not in the layout" for name in sorted(set(report["cell"]) - in_def)]
    faults += [f"{name} is not in the report" for name in sorted(in_def - set(report["cell"]))]
    checker.check("spares.present", True, f"{len(report['cell'])} reported, {len(in_def)} in the layout", faults)


def def_cell(design, name):
    return design.components.get(name)


def check_masters(checker, report, design, vt):
    faults = []
    for name, cell in report["cell"].items():
        group, kind = SPARE.match(name).groups()
        base = KINDS.get(kind) or TIES.get(kind, ("?",))[0]
        wanted = f"{base}_ASAP7_75t_{vt}"
        placed = def_cell(design, name)
        actual = placed.master if placed else None
        if cell["master"] != wanted or (placed and actual != wanted):
            faults.append(f"{name} is {actual or cell['master']}, {wanted} wanted")
    checker.check("spares.masters", True, f"every spare in its kind's cell, {vt} flavour", faults)


def terminals_of(design):
    pins = {}
    for (owner, pin), net in design.terminals.items():
        pins.setdefault(owner, {})[pin] = net
    return pins


def check_ties(checker, report, design, library, pins_of):
    faults = []
    tied = 0
    for name, cell in report["cell"].items():
        group, kind = SPARE.match(name).groups()
        placed = def_cell(design, name)
        if placed is None or kind in TIES:
            continue
        master = library.masters[placed.master]
        own = {f"spare_g{group}_{level}" for _, _, level in TIES.values()}
        for pin, (direction, use) in master.pins.items():
            if direction != "INPUT" or use in ("POWER", "GROUND"):
                continue
            net = pins_of.get(name, {}).get(pin)
            if net is None or unescape(net) not in own:
                faults.append(f"{name}/{pin} on {unescape(net) if net else 'nothing'}")
            elif cell["pins"].get(pin) != unescape(net):
                faults.append(f"{name}/{pin} on {unescape(net)} in the layout, {cell['pins'].get(pin)} in the report")
            else:
                tied += 1

    # Each tie net is driven by its own tie cell and reaches only the inputs of its own group.
    for group in report["group"]:
        for kind, (_, out_pin, level) in TIES.items():
            net = f"spare_g{group}_{level}"
            links = design.nets.get(net)
            if links is None:
                faults.append(f"no net {net}")
                continue
            for owner, pin in links:
                match = SPARE.match(unescape(owner))
                if owner == "PIN" or not match or match.group(1) != group:
                    faults.append(f"{net} reaches {unescape(owner)}/{unescape(pin)}")
                elif match.group(2) in TIES and (match.group(2) != kind or pin != out_pin):
                    faults.append(f"{net} is driven by {unescape(owner)}/{pin} as well")
            if (f"spare_g{group}_{kind}", out_pin) not in links:
                faults.append(f"{net} is not driven by spare_g{group}_{kind}/{out_pin}")
    checker.check("spares.tied", True, f"{tied} spare inputs on their own group's ties", faults)


def check_unloaded(checker, report, design, library, pins_of):
    faults = []
    outputs = 0
    for name in report["cell"]:
        group, kind = SPARE.match(name).groups()
        placed = def_cell(design, name)
        if placed is None or kind in TIES:
            continue
        for pin, (direction, use) in library.masters[placed.master].pins.items():
            if direction != "OUTPUT":
                continue
            outputs += 1
            net = pins_of.get(name, {}).get(pin)
            others = [link for link in design.nets.get(net, []) if link != (name, pin)] if net else []
            if others:
                faults.append(f"{name}/{pin} drives {unescape(net)} to {unescape(others[0][0])}/{unescape(others[0][1])}")
            if report["cell"][name]["pins"].get(pin) != "open":
                faults.append(f"{name}/{pin} reported on {report['cell'][name]['pins'].get(pin)}")
    checker.check("spares.unloaded", True, f"{outputs} spare outputs open", faults)


def check_place(checker, report, design, library):
    faults = []
    units = design.units
    for group, entry in report["group"].items():
        centres = []
        for name in entry["cells"]:
            cell = report["cell"][name]
            placed = def_cell(design, name)
            if placed is None:
                continue
            box = component_box(design, library, placed)
            centres.append(((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units))
            if placed.status != "FIXED" or cell["status"] != "FIXED":
                faults.append(f"{name} is {placed.status} in the layout, {cell['status']} in the report")
            if abs(placed.x / units - cell["x"]) > 0.0015 or abs(placed.y / units - cell["y"]) > 0.0015 \
                    or placed.orient != DEF_ORIENT.get(cell["orient"]):
                faults.append(f"{name} at {placed.x / units:.3f} {placed.y / units:.3f} {placed.orient} in the layout, "
                              f"{cell['x']:.3f} {cell['y']:.3f} {cell['orient']} in the report")
            gx, gy = entry["centre"]
            distance = math.hypot(centres[-1][0] - gx, centres[-1][1] - gy)
            if distance > GROUP_RADIUS:
                faults.append(f"{name} lies {distance:.1f} um from the centre of group {group}")
        if centres:
            mean = (sum(c[0] for c in centres) / len(centres), sum(c[1] for c in centres) / len(centres))
            if math.hypot(mean[0] - entry["centre"][0], mean[1] - entry["centre"][1]) > 0.01:
                faults.append(f"group {group} is centred at {mean[0]:.3f} {mean[1]:.3f} in the layout, "
                              f"{entry['centre'][0]:.3f} {entry['centre'][1]:.3f} in the report")
    checker.check("spares.place", True, f"every spare FIXED where the report puts it, within {GROUP_RADIUS} um of its "
                  "group's centre", faults)


def check_rows(checker, report, design, library, halo):
    faults = []
    site_width = int(round(library.sites[design.row_site][0] * design.units))
    rows = {}
    for match in design.row_orients:
        rows.setdefault(match[1], []).append(match)
    blocks = []
    for component in design.components.values():
        if library.masters[component.master].kind.startswith("BLOCK"):
            x0, y0, x1, y1 = component_box(design, library, component)
            blocks.append((component.name, (x0 - halo[0], y0 - halo[1], x1 + halo[0], y1 + halo[1])))
    spares = {name: design.components[name] for name in report["cell"] if name in design.components}
    by_row = {}
    for name, placed in spares.items():
        box = component_box(design, library, placed)
        by_row.setdefault(placed.y, []).append((box, name))
        spans = rows.get(placed.y, [])
        on_row = [r for r in spans if r[0] <= box[0] and box[2] <= r[2] and (box[0] - r[0]) % site_width == 0
                  and box[3] - box[1] == r[3] - r[1]]
        if not on_row:
            faults.append(f"{name} at {placed.x / design.units:.3f} {placed.y / design.units:.3f} is on no row")
        elif on_row[0][4] != placed.orient:
            faults.append(f"{name} is {placed.orient} on a row of {on_row[0][4]}")
        for block, keepout in blocks:
            if box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]:
                faults.append(f"{name} lies in the halo of {block}")

    # Nothing else on the spares' sites.
    for cells in by_row.values():
        cells.sort()
        faults += [f"{a[1]} overlaps {b[1]}" for a, b in zip(cells, cells[1:]) if b[0][0] < a[0][2]]
    for component in design.components.values():
        if component.name in spares or component.y not in by_row or component.status == "UNPLACED":
            continue
        box = component_box(design, library, component)
        for other, name in by_row[component.y]:
            if box[0] < other[2] and other[0] < box[2]:
                faults.append(f"{name} overlaps {unescape(component.name)}")
    checker.check("spares.rows", True, f"{len(spares)} spares on the level's own rows, clear of blocks' halos and "
                  "of other cells", faults)


def check_hold(checker, report):
    loose = [f"{name} has no dont_touch" for name, cell in report["cell"].items() if not cell["touch"]]
    checker.check("spares.hold", True, f"{len(report['cell'])} spares and ties dont_touch", loose)


def check_reach(checker, report, design, library, reach):
    centres = [entry["centre"] for entry in report["group"].values()]
    worst = (0.0, None)
    count = 0
    for component in design.components.values():
        master = library.masters[component.master]
        if master.kind != "CORE" or NOT_LOGIC.match(component.master) or SPARE.match(unescape(component.name)):
            continue
        box = component_box(design, library, component)
        x, y = (box[0] + box[2]) / 2 / design.units, (box[1] + box[3]) / 2 / design.units
        nearest = min((math.hypot(x - gx, y - gy) for gx, gy in centres), default=math.inf)
        count += 1
        if nearest > worst[0]:
            worst = (nearest, component.name)
    name = unescape(worst[1]) if worst[1] else "-"
    checker.check("spares.reach", centres and worst[0] <= reach,
                  f"{count} logic cells at most {worst[0]:.2f} um from a group's centre ({name}), limit {reach} um")
    return worst[0]


def main():
    parser = argparse.ArgumentParser(description="Holds the spare cells of a routed level to their report.")
    parser.add_argument("level", choices=["sdm_tile", "sdm_cluster"])
    parser.add_argument("--build", help="build folder of the level (default build/LEVEL)")
    parser.add_argument("--def", dest="def_file", help="final DEF (default BUILD/6_final.def)")
    parser.add_argument("--spares", help="spare report (default BUILD/reports/spares.rpt)")
    parser.add_argument("--json", help="results (default BUILD/reports/spares_check.json)")
    args = parser.parse_args()
    level = args.level
    build = args.build or f"build/{level}"
    checker = Checker()
    figures = {}
    try:
        setup = read_settings(f"flow/{level}/setup.tcl")
        place = read_settings(f"flow/{level}/place.tcl")
        reach = float(place["spare_reach"])
        least = int(place["spare_groups_least"])
        vt = VT_SUFFIX[setup["design_vts"].split()[0]]
        halo = [float(v) for v in setup.get("tile_halo", "0 0").split()]
        report = read_report(args.spares or f"{build}/reports/spares.rpt")
        if report["design"] != level:
            raise ReadError(f"the spare report is of {report['design']}, not {level}")
        library = read_lef(kit_lef_files(level))
        design = read_def(args.def_file or f"{build}/6_final.def", library)
        if design.name != level:
            raise ReadError(f"the DEF holds {design.name}, not {level}")
        unknown = sorted({c.master for c in design.components.values() if c.master not in library.masters})
        if unknown:
            raise ReadError(f"masters in no LEF: {', '.join(unknown[:5])}")
        design.row_orients = read_row_orients(args.def_file or f"{build}/6_final.def", library, design.units)
        halo = [round(value * design.units) for value in halo]
        pins_of = terminals_of(design)

        check_groups(checker, report, least)
        check_present(checker, report, design)
        check_masters(checker, report, design, vt)
        check_ties(checker, report, design, library, pins_of)
        check_unloaded(checker, report, design, library, pins_of)
        check_place(checker, report, design, library)
        check_rows(checker, report, design, library, halo)
        check_hold(checker, report)
        figures = {"groups": len(report["group"]), "cells": len(report["cell"]),
                   "reach_um": round(check_reach(checker, report, design, library, reach), 2)}
    except (ReadError, OSError, KeyError, ValueError, IndexError) as error:
        checker.check("read", False, f"{type(error).__name__}: {error}")

    path = args.json or f"{build}/reports/spares_check.json"
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        json.dump({"level": level, "figures": figures,
                   "checks": [{"name": n, "passed": p, "detail": d} for n, p, d in checker.results]}, handle, indent=1)
    failed = checker.failed()
    print(f"spares-{level}: {len(checker.results) - failed} passed, {failed} failed")
    return 1 if failed or not checker.results else 0


def read_row_orients(path, library, units):
    """Every row as (x0, y0, x1, y1, orient), with the DEF's orientation name."""
    rows = []
    with open(path) as handle:
        for line in handle:
            if not line.startswith("ROW "):
                if rows and line.startswith(("TRACKS", "COMPONENTS", "GCELLGRID", "VIAS", "PINS")):
                    break
                continue
            words = line.split()
            site, x, y, orient, across = words[2], int(words[3]), int(words[4]), words[5], int(words[7])
            width, height = (round(v * units) for v in library.sites[site])
            step = int(words[11]) if len(words) > 11 and words[10] == "STEP" and int(words[11]) else width
            rows.append((x, y, x + (across - 1) * step + width, y + height, orient))
    if not rows:
        raise ReadError(f"{path}: no rows")
    return rows


if __name__ == "__main__":
    sys.exit(main())
