import datetime
import hashlib
import json
import os


class RunError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_run(folder, label):
    """report.json of a whole sign-off run, its date, and the layouts that changed since the run."""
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
    return {"label": label, "folder": folder, "path": path, "date": date, "report": report, "changed": changed}


def check(run, name):
    """A check of the run that ended with a verdict; open is a failure that the pending list names."""
    result = run["report"].get("checks", {}).get(name)
    if result is None:
        raise RunError(f"{run['label']}: {run['path']} has no {name} check")
    if result.get("status") not in ("pass", "fail", "open"):
        raise RunError(f"{run['label']}: the {name} check of {run['path']} ended as '{result.get('status')}'")
    return result


def describe(run):
    state = f"layout changed since the run: {', '.join(run['changed'])}" if run["changed"] else "layout as built"
    return f"{run['label']:<5}{run['folder']}, report.json of {run['date']}, {state}"
