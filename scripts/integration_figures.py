#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from signoff_run import RunError, read_run, sha256

GRADE_NAMES = {"106gbd": "106.25 GBd", "113gbd": "113.4375 GBd"}
NETS = ("VDD_SW", "VSS", "VDD_AON")
SHARED_NETS = ("VDD_SW", "VSS")
CORNERS = (("slow", "SS"), ("fast", "FF"))
BOUNDARY_TABLES = (
    ("budgets", "Port budgets outside the block", ["port group", "mode", "inputs", "outputs", "asynchronous bound"]),
    ("slack", "Worst slack at the ports", ["port group", "mode", "setup SS", "hold SS", "setup FF", "hold FF"]),
    ("insertion", "Clock insertion delay at the port registers",
     ["port group", "mode", "clock", "registers", "SS", "skew SS", "FF", "skew FF"]),
    ("power", "Power at the typical corner", ["case", "corner", "mW", "source"]),
)
RUN_SOURCE = re.compile(r"``([^`]+/report\.json)`` of [\d-]+ [\d:]+ \(sha256 ``([0-9a-f]+)``\)")
WORKLOAD_SOURCE = re.compile(r"^top (\d+\.\d+) mW and (\d+) tiles of (\d+\.\d+) mW, from each level's run$")
DROP_ITEM = re.compile(r"^(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\), (\d+(?:\.\d+)?) mV at (\S+) "
                       r"\((-?[\d.]+), (-?[\d.]+)\)$")
DROP_ROW = re.compile(r"^(VDD_SW|VSS|VDD_AON)\s+(\d+\.\d+|-)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+"
                      r"(PASS|FAIL.*)$")
TARGET_ROW = re.compile(r"^(sdm_\w+)\s+(port-register skew|insertion delay), (\w+) (SS|TT|FF)\s+(\d+\.\d+) ps"
                        r"(?:, mean at registers)?\s+(\d+\.\d+ ps|-)\s+(PASS|FAIL|reported)$")
LOWPOWER_FIGURE = re.compile(r"^FIGURE lowpower_mw (\S+) (\d+(?:\.\d+)?)$")


class FigureError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise FigureError(f"no file {path}")
    with open(path) as handle:
        return handle.read()


# BOUNDARY FRAGMENT
def read_fragment(path):
    """The list tables of a boundary fragment, each with its source line and the paragraphs that follow it."""
    tables = []
    lines = read_text(path).splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith(".. list-table:: "):
            if lines[index + 1:index + 3] != ["   :header-rows: 1", ""]:
                raise FigureError(f"{path}:{index + 2}: unread table options")
            table = {"title": line[len(".. list-table:: "):], "rows": [], "source": None, "notes": []}
            index += 3
            while index < len(lines) and lines[index]:
                match = re.match(r"^   ([* ]) - ?(.*)$", lines[index])
                if not match:
                    raise FigureError(f"{path}:{index + 1}: unread table line {lines[index]!r}")
                if match.group(1) == "*":
                    table["rows"].append([])
                elif not table["rows"]:
                    raise FigureError(f"{path}:{index + 1}: a cell before the first row")
                table["rows"][-1].append(match.group(2).strip())
                index += 1
            tables.append(table)
        elif line.startswith("Source: ") and tables and tables[-1]["source"] is None:
            tables[-1]["source"] = line[len("Source: "):]
            index += 1
        elif line:
            if not tables:
                raise FigureError(f"{path}:{index + 1}: text before the first table")
            tables[-1]["notes"].append(line)
            index += 1
        else:
            index += 1
    return tables


def boundary_tables(path, grade, runs):
    tables = read_fragment(path)
    if len(tables) != len(BOUNDARY_TABLES):
        raise FigureError(f"{path} holds {len(tables)} tables, not {len(BOUNDARY_TABLES)}")
    found = {}
    for table, (key, title, header) in zip(tables, BOUNDARY_TABLES):
        if not table["title"].startswith(f"{title} at {grade} (``clk`` "):
            raise FigureError(f"{path}: table {table['title']!r} where {title} at {grade} was expected")
        if not table["rows"] or table["rows"][0] != header:
            raise FigureError(f"{path}: table {title} has the header {table['rows'][:1]}")
        if any(len(row) != len(header) for row in table["rows"]):
            raise FigureError(f"{path}: table {title} has a row of the wrong width")
        if not table["source"]:
            raise FigureError(f"{path}: table {title} has no source line")

        # Every run that the fragment names must be the one given, as it is now.
        named = RUN_SOURCE.findall(table["source"])
        if not named:
            raise FigureError(f"{path}: the source of table {title} names no run")
        for report, digest in named:
            run = next((run for run in runs if os.path.normpath(run["path"]) == os.path.normpath(report)), None)
            if run is None:
                raise FigureError(f"{path}: table {title} comes from {report}, which is none of the given runs")
            if not sha256(report).startswith(digest):
                raise FigureError(f"{path}: table {title} comes from {report} with sha256 {digest}, which it "
                                  f"no longer has")
        found[key] = table
    return found


def boundary_power(table, path):
    rows = table["rows"][1:]
    workload = next((row for row in rows if row[0].startswith("workload ")), None)
    stopped = next((row for row in rows if row[0] == "low-power state, both clocks stopped"), None)
    match = WORKLOAD_SOURCE.match(workload[3]) if workload else None
    if not match or not stopped:
        raise FigureError(f"{path}: unread power table {rows!r}")
    return {"cluster": float(workload[2]), "top": float(match.group(1)), "tiles": int(match.group(2)),
            "tile": float(match.group(3)), "stopped": float(stopped[2])}


# DROP
def read_drops(log, grade, tile, top):
    text = read_text(log)
    if not re.search(rf"^ir-summary-{grade}: 3 passed, 0 failed$", text, re.M):
        raise FigureError(f"{log}: the summed drop at {grade} did not pass")
    for run in (tile, top):
        if not re.search(rf"^{run['label']}\s+{re.escape(run['folder'])}, grade {grade} ", text, re.M):
            raise FigureError(f"{log} is not of the run {run['folder']}")
    rows = {}
    for line in text.splitlines():
        match = DROP_ROW.match(line)
        if match:
            rows[match.group(1)] = match.groups()[1:6]
    if sorted(rows) != sorted(NETS):
        raise FigureError(f"{log}: drop rows for {', '.join(sorted(rows)) or 'no net'}")
    return rows


def worst_points(run):
    points = {}
    for item in run["report"].get("checks", {}).get("ir", {}).get("items", []):
        match = DROP_ITEM.match(item.get("text", ""))
        if not item.get("name", "").startswith("drop/") or not match:
            raise FigureError(f"{run['path']}: unread ir item {item!r}")
        percent, limit, millivolts, where, x, y = match.groups()
        points[item["name"][5:]] = (float(percent), float(limit), f"{float(millivolts):.2f} mV at ``{where}``, "
                                                                  f"{float(x):.1f}, {float(y):.1f} um")
    return points


# CLOCKS AT THE PORT REGISTERS
def read_targets(log, grade, runs, missed):
    text = read_text(log)
    verdict = re.search(rf"^measure-targets-{grade}: [1-9]\d* passed, (\d+) failed$", text, re.M)
    if not verdict:
        raise FigureError(f"{log}: no verdict of the own targets at {grade}")

    # MISSED TARGETS
    # A target that is not met is written into the figures only where --missed names it, and a name that matches
    # no failing row stops the figures, so that it cannot outlive the miss.
    failing = []
    for line in text.splitlines():
        if re.search(r"\sFAIL$", line):
            columns = re.split(r"\s{2,}", line.strip())
            if len(columns) != 5:
                raise FigureError(f"{log}: unread row {line.strip()!r}")
            failing.append(columns)
    if len(failing) != int(verdict.group(1)):
        raise FigureError(f"{log}: {verdict.group(1)} failed, {len(failing)} rows marked FAIL")
    for columns in failing:
        if not any(name == columns[1] or columns[1].startswith(name + ",") for name in missed):
            raise FigureError(f"{log}: the own target {columns[1]!r} of {columns[0]} at {grade} did not pass")
    for name in missed:
        if not any(name == columns[1] or columns[1].startswith(name + ",") for columns in failing):
            raise FigureError(f"{log}: --missed {name!r} names no failing target at {grade}")
    for run in runs:
        if not re.search(rf"^{run['label']}\s+{re.escape(run['folder'])}, grade {grade} .*layout as built$", text,
                         re.M):
            raise FigureError(f"{log} is not of the run {run['folder']} as built")
    clocks = {}
    for line in text.splitlines():
        match = TARGET_ROW.match(line)
        if match:
            level, kind, clock, corner, value, limit, _ = match.groups()
            entry = clocks.setdefault((level, clock, corner), {})
            entry["skew" if kind == "port-register skew" else "mean"] = float(value)
            if kind == "port-register skew":
                entry["limit"] = limit
    if not clocks or any(set(entry) != {"skew", "mean", "limit"} for entry in clocks.values()):
        raise FigureError(f"{log}: no complete port-register skew and insertion delay rows")
    return clocks, failing


# SAMPLE HOLD
def key_values(path):
    values = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = re.match(r"^(\w+)(?: (.*))?$", line)
        if not match:
            raise FigureError(f"{path}:{number}: unread line {line!r}")
        values[match.group(1)] = (match.group(2) or "").strip()
    return values


def need(values, path, *names):
    missing = [name for name in names if name not in values]
    if missing:
        raise FigureError(f"{path} has no {', '.join(missing)}")
    return [values[name] for name in names]


def read_sample_hold(folder, tile, top):
    corners = {}
    for corner, _ in CORNERS:
        path = os.path.join(folder, f"{corner}.txt")
        values = key_values(path)
        need(values, path, "stage", "registers", "cells", "cells_by_master", "area_um2", "slack_with_cells_ps",
             "slack_without_cells_ps", "least_min_delay_ps", "slack_at_least_ps", "registers_failing_1ps_below")
        corners[corner] = values
    path = os.path.join(folder, "typical.txt")
    power = key_values(path)
    activity, clock_ghz = need(power, path, "activity", "workload_clock_ghz")
    need(power, path, "total_uw", "internal_uw", "switching_uw", "leakage_uw", "cells")

    # The activity must be the tile run's at the same grade, and the layout the top run's.
    if os.path.normpath(os.path.dirname(os.path.dirname(activity))) != os.path.normpath(tile["folder"]):
        raise FigureError(f"{path}: activity {activity} is not of the run {tile['folder']}")
    # The workload's clock is counted from its toggles over the window, so it differs from the period by a little.
    if abs(1000.0 / float(clock_ghz) / tile["period_ps"] - 1) > 0.005:
        raise FigureError(f"{path}: a workload clock of {clock_ghz} GHz, not the {tile['period_ps']:.2f} ps of "
                          f"{tile['folder']}")
    layouts = [name for name in top["report"].get("inputs", {}) if name.endswith("/6_final.def")]
    for corner, values in list(corners.items()) + [("typical", power)]:
        stage = values.get("stage", "")
        if not any(os.path.dirname(stage) == os.path.dirname(name) for name in layouts):
            raise FigureError(f"{folder}/{corner}.txt reads {stage}, not the layout of {top['folder']}")
    if len({values["cells"] for values in corners.values()} | {power["cells"]}) != 1:
        raise FigureError(f"{folder}: the corners count different hold cells")

    stages = {}
    for name in sorted(os.listdir(folder)):
        match = re.match(r"^clock_stage_(\d+)\.txt$", name)
        if match:
            values = key_values(os.path.join(folder, name))
            stages[int(match.group(1))] = need(values, os.path.join(folder, name), "cells", "area_um2",
                                               "design_cells_named_hold")
    wanted = {0} | {int(values["least_min_delay_ps"]) for values in corners.values()}
    if not wanted <= set(stages):
        missing = ", ".join(str(delay) for delay in sorted(wanted - set(stages)))
        raise FigureError(f"{folder} has no clock stage at {missing} ps")
    return corners, power, stages


# LOW-POWER STATE
def read_lowpower(log, folder, grades):
    if not os.path.isdir(folder) or not os.listdir(folder):
        raise FigureError(f"no output of the low-power simulation in {folder}")
    figures = {}
    for line in read_text(log).splitlines():
        match = LOWPOWER_FIGURE.match(line.strip())
        if match:
            if match.group(1) in figures:
                raise FigureError(f"{log}: two low-power figures at {match.group(1)}")
            figures[match.group(1)] = float(match.group(2))
    missing = [grade for grade in grades if grade not in figures]
    if missing:
        raise FigureError(f"{log}: no FIGURE lowpower_mw line at {', '.join(missing)}")
    return figures


# OUTPUT
def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return lines + [""]


def part(name):
    return [f".. part: {name}", ""]


def grade_title(grade):
    if grade not in GRADE_NAMES:
        raise FigureError(f"no name for the grade {grade}")
    return GRADE_NAMES[grade]


def main():
    parser = argparse.ArgumentParser(description="The figure tables of the integration notes at every grade.")
    parser.add_argument("--grade", nargs=3, action="append", required=True, metavar=("GRADE", "TOP_RUN", "TILE_RUN"))
    parser.add_argument("--figures", required=True, help="folder of the boundary, drop, target and sample runs")
    parser.add_argument("--lowpower", required=True, help="output folder of the low-power simulation")
    parser.add_argument("--missed", action="append", default=[],
                        help="an own target that is not met, as measure-targets names it")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    logs = os.path.join(args.figures, "logs")

    try:
        if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
            raise FigureError(f"{args.commit!r} is not a commit")
        grades = [grade for grade, _, _ in args.grade]
        lowpower = read_lowpower(os.path.join(logs, "lowpower-power.log"), args.lowpower, grades)
        figures = {}
        for grade, top_folder, tile_folder in args.grade:
            top = read_run(top_folder, "top", grade)
            tile = read_run(tile_folder, "tile", grade)
            for run in (top, tile):
                if run["changed"]:
                    raise FigureError(f"the layout changed since the run {run['folder']}: {', '.join(run['changed'])}")
            fragment = os.path.join(args.figures, "boundary", grade, "boundary.rst")
            tables = boundary_tables(fragment, grade, [top, tile])
            figures[grade] = {
                "top": top, "tile": tile, "tables": tables,
                "power": boundary_power(tables["power"], fragment),
                "drops": read_drops(os.path.join(logs, f"ir-summary-{grade}.log"), grade, tile, top),
                "points": {"tile": worst_points(tile), "top": worst_points(top)},
                "targets": read_targets(os.path.join(logs, f"measure-targets-{grade}.log"), grade, [tile, top],
                                        args.missed),
                "sample": read_sample_hold(os.path.join(args.figures, "sample_hold", grade), tile, top),
            }
            figures[grade]["clocks"], figures[grade]["missed"] = figures[grade]["targets"]
            power = figures[grade]["power"]
            if abs(power["tile"] - tile["report"]["figures"]["power_mw"]) > 0.01:
                raise FigureError(f"{fragment}: a tile of {power['tile']} mW, its run {tile['path']} another")

        lines = ["Integration figures", "===================", "",
                 ".. Generated file. Change scripts/integration_figures.py and run make integration-figures.", ""]

        # RUNS
        lines += part("runs")
        lines += [f"The figures are generated by ``make integration-figures`` (``scripts/integration_figures.py``) "
                  f"at commit ``{args.commit}``, from these sign-off runs.", ""]
        rows = []
        for grade, item in figures.items():
            for run in (item["tile"], item["top"]):
                rows.append([grade_title(grade), f"``{run['report']['top']}``",
                             f"``{run['path']}``", run["date"], f"``{sha256(run['path'])[:12]}``"])
        lines += list_table("Sign-off runs that the figures come from",
                            ["grade", "level", "run", "written", "sha256"], rows)
        lines += [f"The boundary sessions, the summed drop and the sample hold stage were run on these runs into "
                  f"``{args.figures}``, and the low-power state was simulated into ``{args.lowpower}``.", ""]

        # BOUNDARY TIMING
        for key in ("budgets", "slack", "insertion"):
            lines += part(key)
            for grade, item in figures.items():
                table = item["tables"][key]
                title = table["title"].replace(f" at {grade} (``clk`` ", f" at {grade_title(grade)} (``clk`` ")
                lines += list_table(title, table["rows"][0], table["rows"][1:])
                if key == "budgets":
                    for note in table["notes"]:
                        lines += [note, ""]
        lines += part("port-skew")
        rows = []
        first = next(iter(figures.values()))["clocks"]
        for level, clock, corner in first:
            row = [f"``{level}``", f"``{clock}``", corner]
            for grade, item in figures.items():
                entry = item["clocks"].get((level, clock, corner))
                if entry is None:
                    raise FigureError(f"no port-register skew of {level} {clock} {corner} at {grade}")
                row += [f"{entry['mean']:.1f}", f"{entry['skew']:.1f}"]
            row.append(first[(level, clock, corner)]["limit"].replace(" ps", ""))
            rows.append(row)
        header = ["level", "clock", "corner"]
        for grade in figures:
            header += [f"mean {grade_title(grade)}", f"skew {grade_title(grade)}"]
        lines += list_table("Clock arrival at the registers and skew at the port registers, as sign-off's clocks "
                            "check measured them, in ps", header + ["skew limit"], rows)

        # POWER
        lines += part("power")
        rows = [["workload, one tile"], ["workload, the top's own logic"], ["workload, the cluster with its tiles"],
                ["low-power state, ``clk`` and ``apb_clk`` running, simulated"],
                ["low-power state, both clocks stopped (leakage)"]]
        for grade, item in figures.items():
            power = item["power"]
            if power["tiles"] != 8:
                raise FigureError(f"the top run at {grade} counts {power['tiles']} tiles")
            for row, value in zip(rows, (power["tile"], power["top"], power["cluster"], lowpower[grade],
                                         power["stopped"])):
                row.append(f"{value:.4f}" if value < 0.01 else f"{value:.2f}")
        lines += list_table("Power at the typical corner, in mW",
                            ["case"] + [grade_title(grade) for grade in figures], rows)
        lines += ["The workload rows come from the two levels' sign-off power checks. The low-power state with both "
                  "clocks running is the simulation's figure, and the leakage comes from a timing session on the "
                  "top's run with the tiles off.", ""]
        misses = [f"{columns[1]} of ``{columns[0]}`` at {grade_title(grade)}: {columns[2]} against {columns[3]}"
                  for grade, item in figures.items() for columns in item["missed"]]
        if misses:
            lines += ["Not met at this commit: " + "; ".join(misses) + ".", ""]

        # DROP
        lines += part("drop")
        rows = []
        for net in NETS:
            for grade, item in figures.items():
                tile_pct, top_pct, summed, scaled, limit = item["drops"][net]
                tile_point = item["points"]["tile"].get(net)
                top_point = item["points"]["top"].get(net)
                if top_point is None or (net in SHARED_NETS) != (tile_point is not None):
                    raise FigureError(f"no worst point of {net} at {grade}")
                if abs(top_point[0] - float(top_pct)) > 0.001 or (tile_point and abs(tile_point[0] - float(tile_pct))
                                                                  > 0.001):
                    raise FigureError(f"the summed drop of {net} at {grade} is not of the runs' ir checks")
                rows.append([net, grade_title(grade),
                             f"{tile_pct} ({tile_point[2]})" if tile_point else "",
                             f"{top_pct} ({top_point[2]})", summed, scaled, limit])
        lines += list_table("Static drop, in percent of 0.7 V, at the workload's power and summed at 1.25 times it",
                            ["net", "grade", "tile (worst point)", "top with the tiles (worst point)", "levels summed",
                             "summed at 1.25x", "limit"], rows)

        # SAMPLE HOLD
        lines += part("sample-hold")
        rows = []
        for corner, name in CORNERS:
            for grade, item in figures.items():
                values = item["sample"][0][corner]
                rows.append([name, grade_title(grade), f"{float(values['slack_with_cells_ps']):+.1f}",
                             f"{float(values['slack_without_cells_ps']):+.1f}", values["least_min_delay_ps"],
                             f"{float(values['slack_at_least_ps']):+.1f}", values["registers_failing_1ps_below"]])
        registers = next(iter(figures.values()))["sample"][0]["slow"]["registers"]
        lines += list_table(f"Hold at the {int(registers):,} first sample registers, in ps",
                            ["corner", "grade", "worst slack with the hold cells", "worst slack without them at "
                             "``-min 0``", "least input delay", "worst slack at it", "registers failing 1 ps below it"],
                            rows)
        rows = []
        for grade, item in figures.items():
            corners, power, _ = item["sample"]
            masters = corners["slow"]["cells_by_master"].split()
            by_master = ", ".join(f"{int(count):,} {master.split('_')[0]}"
                                  for master, count in zip(masters[::2], masters[1::2]))
            rows.append([grade_title(grade), f"{int(power['cells']):,} ({by_master})",
                         f"{float(corners['slow']['area_um2']):.1f} um2",
                         f"{float(power['total_uw']) / 1000:.2f} mW ({float(power['internal_uw']) / 1000:.2f} "
                         f"internal, {float(power['switching_uw']) / 1000:.2f} switching)",
                         f"{float(power['leakage_uw']):.2f} uW"])
        lines += list_table("Hold cells on the sample paths, power at TT over the workload",
                            ["grade", "cells", "area", "power", "leakage"], rows)
        rows = []
        for grade, item in figures.items():
            for delay, (cells, area, named) in sorted(item["sample"][2].items()):
                rows.append([grade_title(grade), f"{delay} ps", f"{int(cells):,}", f"{float(area):.1f} um2",
                             f"{int(named):,}"])
        lines += list_table("Hold cells that the clock stage adds, by least input delay on the samples",
                            ["grade", "least input delay", "on the sample paths", "their area", "hold repair cells elsewhere"],
                            rows)
        lines += part("end")

        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        partial = args.out + ".partial"
        with open(partial, "w") as handle:
            handle.write("\n".join(lines))
        os.replace(partial, args.out)
    except (FigureError, RunError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"integration figures cannot be written: {type(error).__name__}: {error}")
        return 1

    print(f"integration figures: {args.out} from {len(figures)} grades, commit {args.commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
