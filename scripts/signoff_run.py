import datetime
import hashlib
import json
import os
import re
import tomllib


class RunError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# SPEED GRADES
# Each level's SDC maps the grade in SDM_GRADE to the clk period in ps, and a run's grade is the one whose period it
# timed in its main mode.
GRADE_TABLE = re.compile(r"^set grade_period \[dict get \{([^}]*)\} \$sdc_grade\]$", re.M)
PERIOD_TOLERANCE_NS = 1e-6


def grade_periods(sdc):
    """{grade: clk period in ns} as the SDC sets them."""
    if not os.path.isfile(sdc):
        raise RunError(f"no file {sdc}")
    with open(sdc) as handle:
        match = GRADE_TABLE.search(handle.read())
    words = match.group(1).split() if match else []
    if not words or len(words) % 2:
        raise RunError(f"{sdc} has no table of speed grades")
    return {grade: float(period) / 1000.0 for grade, period in zip(words[::2], words[1::2])}


def run_grade(report, path, label):
    """The grade of a run, by the table of the SDC that it read, or None when its period is none of them."""
    sdcs = sorted(name for name in report.get("inputs", {}) if name.endswith(".sdc"))
    if len(sdcs) != 1:
        raise RunError(f"{label}: {path} lists {len(sdcs)} SDC files among its inputs, not one")
    period = report.get("figures", {}).get("period_clk_ns")
    if not isinstance(period, (int, float)):
        raise RunError(f"{label}: {path} has no figure period_clk_ns")
    grades = [grade for grade, ns in grade_periods(sdcs[0]).items() if abs(ns - period) < PERIOD_TOLERANCE_NS]
    return (grades[0] if grades else None), period


def read_run(folder, label, grade=None):
    """report.json of a whole sign-off run, its date, its grade, and the layouts that changed since the run. With
    grade given, a run at another grade is an error."""
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        raise RunError(f"{label}: no {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise RunError(f"{label}: {path} is not JSON: {error}")
    date = datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M")

    # Input paths are relative to the project's root, from where the scripts run.
    layouts = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    if not layouts:
        raise RunError(f"{label}: {path} names no layout among its inputs")
    changed = [name for name, digest in layouts.items() if not os.path.exists(name) or sha256(name) != digest]

    found, period = run_grade(report, path, label)
    if grade is not None and found != grade:
        raise RunError(f"{label}: {path} timed clk at {1000 * period:.2f} ps, which is "
                       f"{f'the grade {found}' if found else 'no grade'}, not {grade}")
    return {"label": label, "folder": folder, "path": path, "date": date, "report": report, "changed": changed,
            "grade": found, "period_ps": 1000 * period}


def check(run, name):
    """A check of the run that ended with a verdict; open is a failure that the pending list names."""
    result = run["report"].get("checks", {}).get(name)
    if result is None:
        raise RunError(f"{run['label']}: {run['path']} has no {name} check")
    if result.get("status") not in ("pass", "fail", "open"):
        raise RunError(f"{run['label']}: the {name} check of {run['path']} ended as '{result.get('status')}'")
    return result


def grade_text(run):
    return f"grade {run['grade'] or 'none'} (clk {run['period_ps']:.2f} ps)"


def describe(run):
    state = f"layout changed since the run: {', '.join(run['changed'])}" if run["changed"] else "layout as built"
    return f"{run['label']:<5}{run['folder']}, {grade_text(run)}, report.json of {run['date']}, {state}"


# CONFIGURATIONS
def read_config(path):
    """A sign-off configuration with the files that it includes, whose arrays of tables add up as the command's
    do."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.pop("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for key, value in read_config(include).items():
            if isinstance(value, list) and isinstance(config.get(key, []), list):
                config[key] = config.get(key, []) + value
            else:
                config.setdefault(key, value)
    return config
