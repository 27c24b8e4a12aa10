#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

CHECKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_spares.py")


# DEF EDITS
def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M).end()
    return start, text.index(f"END {name}", start)


def component(text, name):
    match = re.search(r"^    - " + re.escape(name) + r" (\S+) \+ (\w+) \( (-?\d+) (-?\d+) \) (\w+)(.*?);\n",
                      text, re.M | re.S)
    if not match:
        raise SystemExit(f"mutants: no component {name}")
    return match


def drop_component(text, name):
    match = component(text, name)
    text = text[:match.start()] + text[match.end():]
    start, end = section(text, "NETS")
    nets = re.sub(r" \( " + re.escape(name) + r" \w+ \)", "", text[start:end])
    return text[:start] + nets + text[end:]


def set_master(text, name, master):
    match = component(text, name)
    return text[:match.start(1)] + master + text[match.end(1):]


def set_status(text, name, status):
    match = component(text, name)
    return text[:match.start(2)] + status + text[match.end(2):]


def move(text, name, dx, dy):
    match = component(text, name)
    x, y = int(match.group(3)) + dx, int(match.group(4)) + dy
    return text[:match.start(3)] + f"{x} {y}" + text[match.end(4):]


def move_to(text, name, x, y):
    match = component(text, name)
    return text[:match.start(3)] + f"{x} {y}" + text[match.end(4):]


def net_statement(nets, name):
    match = re.search(r"^    - " + re.escape(name) + r" .*?;", nets, re.M | re.S)
    if not match:
        raise SystemExit(f"mutants: no net {name}")
    return match


def functional_net(nets):
    """A net of the design's own logic, with its statement."""
    for match in re.finditer(r"^    - (\S+) \( (\S+) \w+ \)", nets, re.M):
        if not match.group(1).startswith("spare_") and not match.group(2).startswith("spare_") \
                and match.group(2) != "PIN":
            return match.group(1)
    raise SystemExit("mutants: no functional net")


def add_terminal(text, net, owner, pin):
    start, end = section(text, "NETS")
    nets = text[start:end]
    match = net_statement(nets, net)
    head = re.match(r"    - \S+ ", match.group(0)).end()
    insert = match.start() + head
    nets = nets[:insert] + f"( {owner} {pin} ) " + nets[insert:]
    return text[:start] + nets + text[end:]


def drop_terminal(text, owner, pin):
    start, end = section(text, "NETS")
    nets = text[start:end]
    terminal = f" ( {owner} {pin} )"
    if terminal not in nets:
        raise SystemExit(f"mutants: no terminal {owner}/{pin}")
    return text[:start] + nets.replace(terminal, "", 1) + text[end:]


def load_output(text, owner, pin):
    start, end = section(text, "NETS")
    return add_terminal(text, functional_net(text[start:end]), owner, pin)


def untie_to_logic(text, owner, pin):
    text = drop_terminal(text, owner, pin)
    start, end = section(text, "NETS")
    return add_terminal(text, functional_net(text[start:end]), owner, pin)


def foreign_load(text, net):
    """Puts an input of the design's own logic on a spare tie net as well."""
    start, end = section(text, "NETS")
    nets = text[start:end]
    match = re.search(r"\( (_\S+|u_\S+) (A|A1|B) \)", nets)
    if not match:
        raise SystemExit("mutants: no logic input to move")
    text = drop_terminal(text, match.group(1), match.group(2))
    return add_terminal(text, net, match.group(1), match.group(2))


def into_halo(text, name):
    tile = re.search(r"^    - u_tile_4 \S+ \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M)
    return move_to(text, name, int(tile.group(1)) + 20016, int(tile.group(2)) - 1080)


# REPORT EDITS
def report_line(text, name, edit):
    match = re.search(r"^  " + re.escape(name) + r" .*$", text, re.M)
    if not match:
        raise SystemExit(f"mutants: {name} is not in the report")
    return text[:match.start()] + edit(match.group(0)) + text[match.end():]


# CASES
# Each case names the checks that must fail on its input: what it damages, the checks, and the edit of the DEF
# or of the report.
COMMON = [
    ("spare removed from the layout", {"spares.present"}, "def", lambda t: drop_component(t, "spare_g03_nand2")),
    ("group short of a kind", {"spares.present"}, "both",
     (lambda t: drop_component(t, "spare_g02_xor2"),
      lambda r: re.sub(r"^  spare_g02_xor2 .*\n", "", r, flags=re.M))),
    ("output loaded", {"spares.unloaded"}, "def", lambda t: load_output(t, "spare_g05_nor2", "Y")),
    ("input left open", {"spares.tied"}, "def", lambda t: drop_terminal(t, "spare_g07_xor2", "B")),
    ("input on a logic net", {"spares.tied"}, "def", lambda t: untie_to_logic(t, "spare_g07_ao21", "A1")),
    ("tie net reaching the logic", {"spares.tied"}, "def", lambda t: foreign_load(t, "spare_g02_lo")),
    ("spare resized", {"spares.masters"}, "def", lambda t: set_master(t, "spare_g04_nand2", "NAND2x2_ASAP7_75t_R")),
    ("spare in another Vt", {"spares.masters"}, "def", lambda t: set_master(t, "spare_g04_inv0", "INVx1_ASAP7_75t_L")),
    ("spare moved off its group", {"spares.place"}, "def", lambda t: move(t, "spare_g06_dff", 21600, 0)),
    ("spare not fixed", {"spares.place"}, "def", lambda t: set_status(t, "spare_g08_inv0", "PLACED")),
    ("spare off its row", {"spares.rows"}, "def", lambda t: move(t, "spare_g09_buf", 0, 135)),
    ("spare on another spare", {"spares.rows"}, "def", lambda t: move_to(
        t, "spare_g10_inv1", *component(t, "spare_g10_inv0").group(3, 4))),
    ("spare without dont_touch", {"spares.hold"}, "report",
     lambda r: report_line(r, "spare_g11_mux", lambda line: line.replace(" yes ", " no  ", 1))),
    ("report missing", {"read"}, "missing", None),
    ("unparsed report line", {"read"}, "report", lambda r: r.replace("\nGroup 03 ", "\nspare group 03\nGroup 03 ", 1)),
]
CLUSTER = [
    ("spare in a tile's halo", {"spares.rows"}, "def", lambda t: into_halo(t, "spare_g20_nand2")),
]


def run(level, build, extra, workdir, name):
    path = os.path.join(workdir, f"{name}.json")
    result = subprocess.run([sys.executable, CHECKER, level, "--build", build, "--json", path, *extra],
                            capture_output=True, text=True)
    if not os.path.exists(path):
        return result.returncode, set(), result.stdout + result.stderr
    with open(path) as handle:
        failed = {check["name"] for check in json.load(handle)["checks"] if not check["passed"]}
    return result.returncode, failed, result.stdout


def main():
    parser = argparse.ArgumentParser(description="Runs the spare-cell check on damaged copies of a routed level.")
    parser.add_argument("level", choices=["sdm_tile", "sdm_cluster"])
    parser.add_argument("--build", help="build folder of the level (default build/LEVEL)")
    args = parser.parse_args()
    build = args.build or f"build/{args.level}"
    layout = os.path.join(build, "6_final.def")
    spares = os.path.join(build, "reports", "spares.rpt")
    cases = COMMON + (CLUSTER if args.level == "sdm_cluster" else [])
    passed = failed = 0

    with tempfile.TemporaryDirectory(prefix="spares_mutants_") as workdir:
        code, failing, output = run(args.level, build, [], workdir, "clean")
        if code or failing:
            print(output)
            print(f"mutants: the undamaged {args.level} fails {sorted(failing)}; fix that first")
            print("spares-mutants: 0 passed, 1 failed")
            return 1
        with open(layout) as handle:
            text = handle.read()
        with open(spares) as handle:
            table = handle.read()

        for index, (title, expected, kind, edit) in enumerate(cases):
            def_edit, report_edit = {"def": (edit, None), "report": (None, edit), "both": edit,
                                     "missing": (None, None)}[kind]
            extra = []
            if def_edit:
                path = os.path.join(workdir, f"case{index}.def")
                with open(path, "w") as handle:
                    handle.write(def_edit(text))
                extra += ["--def", path]
            if report_edit:
                path = os.path.join(workdir, f"case{index}.rpt")
                with open(path, "w") as handle:
                    handle.write(report_edit(table))
                extra += ["--spares", path]
            if kind == "missing":
                extra += ["--spares", os.path.join(workdir, "absent.rpt")]
            code, failing, output = run(args.level, build, extra, workdir, f"case{index}")
            caught = code != 0 and expected <= failing
            passed += caught
            failed += not caught
            print(f"{'PASS' if caught else 'FAIL'}  {title}: check fails {sorted(failing)}, expected {sorted(expected)}")
    print(f"spares-mutants: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
