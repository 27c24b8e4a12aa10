#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

CHECKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_floorplan.py")


# DEF EDITS
def nets_section(text):
    start = re.search(r"^NETS \d+ ;", text, re.M).end()
    end = text.index("END NETS", start)
    return start, end


def pin_statement(text, name):
    match = re.search(r"^    - " + re.escape(name) + r" \+ NET .*?;", text, re.M | re.S)
    if not match:
        raise SystemExit(f"mutants: no pin {name} in the DEF")
    return match


def move_pin(text, name, onto):
    """Puts pin NAME where pin ONTO stands, so that it lands on ONTO's edge."""
    target = re.search(r"\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) \w+", pin_statement(text, onto).group(0)).group(0)
    match = pin_statement(text, name)
    moved = re.sub(r"\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) \w+", target, match.group(0))
    return text[:match.start()] + moved + text[match.end():]


def pin_layer(text, name, layer):
    match = pin_statement(text, name)
    return text[:match.start()] + re.sub(r"LAYER \w+", f"LAYER {layer}", match.group(0)) + text[match.end():]


def extra_row(text):
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$", text, re.M)
    site, x, y, orient, count, step = rows[-1]
    extra = "".join(f"ROW ROW_EXTRA_{i} {site} {x} {int(y) + 270 * (i + 1)} {orient} DO {count} BY 1 STEP {step} 0 ;\n"
                    for i in range(4))
    last = list(re.finditer(r"^ROW .*\n", text, re.M))[-1]
    return text[:last.end()] + extra + text[last.end():]


def drop_terminal(text, pattern):
    start, end = nets_section(text)
    nets = text[start:end]
    match = re.search(pattern, nets)
    if not match:
        raise SystemExit(f"mutants: nothing matches {pattern}")
    return text[:start] + nets[:match.start()] + nets[match.end():] + text[end:]


def swap_ports(text, first, second):
    start, end = nets_section(text)
    nets = text[start:end]
    a, b = f"( PIN {first} )", f"( PIN {second} )"
    if a not in nets or b not in nets:
        raise SystemExit(f"mutants: no nets on {first} and {second}")
    nets = nets.replace(a, "( PIN @@ )").replace(b, a).replace("( PIN @@ )", b)
    return text[:start] + nets + text[end:]


def move_second_enable(text):
    """Moves one SE pin from the scan enable tree onto a functional net."""
    start, end = nets_section(text)
    nets = text[start:end]
    match = re.search(r" \( (\S+) SE \)", nets)
    owner = match.group(1)
    nets = nets[:match.start()] + nets[match.end():]
    functional = re.search(r"^    - (_\d+_) \(", nets, re.M)
    insert = functional.end() - 1
    nets = nets[:insert] + f"( {owner} SE ) " + nets[insert:]
    return text[:start] + nets + text[end:]


def move_component(text, name, dx, dy):
    match = re.search(r"^    - " + re.escape(name) + r" (\S+) \+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)",
                      text, re.M)
    if not match:
        raise SystemExit(f"mutants: no component {name}")
    master, status, x, y, orient = match.groups()
    moved = f"    - {name} {master} + {status} ( {int(x) + dx} {int(y) + dy} ) {orient}"
    return text[:match.start()] + moved + text[match.end():]


def into_halo(text):
    """Moves the first placed buffer to just above u_tile_4, inside its halo."""
    tile = re.search(r"^    - u_tile_4 \S+ \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M)
    buffer = re.search(r"^    - (\S+) BUFx\w+ \+ PLACED \( (-?\d+) (-?\d+) \)", text, re.M)
    name, x, y = buffer.groups()
    return move_component(text, name, int(tile.group(1)) + 20000 - int(x), int(tile.group(2)) - 1000 - int(y))


def corrupt_component(text):
    match = re.search(r"^    - (\S+) (\S+_ASAP7_75t_R) \+", text, re.M)
    return text[:match.start(2)] + "NO_SUCH_CELL" + text[match.end(2):]


def routed_above(text):
    start, end = nets_section(text)
    nets = text[start:end]
    match = re.search(r"NEW M4 ", nets)
    return text[:start] + nets[:match.start()] + "NEW M8 " + nets[match.end():] + text[end:]


# CASES
# Each case names the checks that must fail on its input.
TILE = [
    ("utilization", {"utilization.start"}, "def", extra_row),
    ("pin on the wrong edge", {"pins.sides"}, "def", lambda t: move_pin(t, "llr[0]", "smp[0]")),
    ("pin above the top layer", {"layers.pins", "pins.layers"}, "def", lambda t: pin_layer(t, "llr[1]", "M7")),
    ("pins out of order", {"pins.order.llr"}, "def", lambda t: move_pin(t, "llr[7]", "llr[199]")),
    ("flop left off its chain", {"scan.coverage"}, "def", lambda t: drop_terminal(t, r" \( \S+ SI \)")),
    ("chains ending on each other's ports", {"scan.chain.0", "scan.chain.1"}, "def",
     lambda t: swap_ports(t, "scan_out[0]", "scan_out[1]")),
    ("scan enable on a functional net", {"scan.enable"}, "def", move_second_enable),
    ("unknown cell", {"read"}, "def", corrupt_component),
    ("missing DEF", {"read"}, "missing", None),
    ("top layer setting", {"settings.top_layer"}, "settings",
     lambda s: s.replace("set design_max_layer M6", "set design_max_layer M7")),
    ("utilization setting", {"settings.utilization"}, "settings",
     lambda s: s.replace("set utilization 0.58", "set utilization 0.62")),
    ("chain count setting", {"settings.chains"}, "settings",
     lambda s: s.replace("set design_scan_chains 4", "set design_scan_chains 3")),
    ("signal wire above the top layer", {"layers.signal"}, "routed", routed_above),
]

CLUSTER = [
    ("tile out of its column", {"tiles.column"}, "def", lambda t: move_component(t, "u_tile_3", 540, 0)),
    ("wide channel", {"tiles.channels"}, "def", lambda t: move_component(t, "u_tile_7", 0, -10000)),
    ("cell in a tile halo", {"placement.halo"}, "def", into_halo),
    ("pin on the wrong edge", {"pins.sides"}, "def", lambda t: move_pin(t, "fec_llr[0]", "apb_psel")),
    ("pin away from its tile", {"pins.facing.eq_smp"}, "def", lambda t: move_pin(t, "eq_smp[0]", "eq_smp[1399]")),
    ("tile chain cut at the top", {"scan.tile_chains"}, "def",
     lambda t: drop_terminal(t, r" \( u_tile_2 scan_in\\?\[1\\?\] \)")),
    ("top flop left off its chain", {"scan.coverage"}, "def", lambda t: drop_terminal(t, r" \( u_apb_regs\S* SI \)")),
    ("channel setting", {"settings.channel"}, "settings",
     lambda s: s.replace("set channel_height 7.56", "set channel_height 12.6")),
]


def run(level, build, extra, workdir, name):
    report = os.path.join(workdir, f"{name}.json")
    result = subprocess.run([sys.executable, CHECKER, level, "--build", build, "--report", report, *extra],
                            capture_output=True, text=True)
    if not os.path.exists(report):
        return result.returncode, set(), result.stdout + result.stderr
    with open(report) as handle:
        failed = {check["name"] for check in json.load(handle)["checks"] if not check["passed"]}
    return result.returncode, failed, result.stdout


def main():
    parser = argparse.ArgumentParser(description="Runs the floorplan check on damaged copies of a placed level.")
    parser.add_argument("level", choices=["sdm_tile", "sdm_cluster"])
    parser.add_argument("--build", help="build folder of the level (default build/LEVEL)")
    parser.add_argument("--placed-only", action="store_true", help="leave out the cases that damage a routed DEF")
    args = parser.parse_args()
    build = args.build or f"build/{args.level}"
    placed = os.path.join(build, "3_place.def")
    routed = os.path.join(build, "6_final.def")
    cases = TILE if args.level == "sdm_tile" else CLUSTER
    passed = failed = 0

    with tempfile.TemporaryDirectory(prefix="floorplan_mutants_") as workdir:
        code, failing, output = run(args.level, build, [], workdir, "clean")
        if code or failing:
            print(output)
            print(f"mutants: the undamaged {args.level} fails {sorted(failing)}; fix that first")
            print("floorplan-mutants: 0 passed, 1 failed")
            return 1
        with open(placed) as handle:
            text = handle.read()

        for index, (title, expected, kind, edit) in enumerate(cases):
            extra = []
            if kind == "def":
                path = os.path.join(workdir, f"case{index}.def")
                with open(path, "w") as handle:
                    handle.write(edit(text))
                extra = ["--def", path]
            elif kind == "missing":
                extra = ["--def", os.path.join(workdir, "absent.def")]
            elif kind == "settings":
                folder = os.path.join(workdir, f"settings{index}")
                os.makedirs(folder)
                for name in ("setup.tcl", "floorplan.tcl"):
                    with open(os.path.join("flow", args.level, name)) as source:
                        content = source.read()
                    with open(os.path.join(folder, name), "w") as handle:
                        handle.write(edit(content))
                extra = ["--settings", folder]
            elif kind == "routed":
                if args.placed_only:
                    print(f"----  {title}: not run, placed level only")
                    continue
                if not os.path.exists(routed):
                    print(f"FAIL  {title}: no routed DEF {routed} to damage")
                    failed += 1
                    continue
                with open(routed) as handle:
                    damaged = edit(handle.read())
                path = os.path.join(workdir, f"case{index}.def")
                with open(path, "w") as handle:
                    handle.write(damaged)
                extra = ["--routed", path]
            code, failing, output = run(args.level, build, extra, workdir, f"case{index}")
            caught = code != 0 and expected <= failing
            passed += caught
            failed += not caught
            print(f"{'PASS' if caught else 'FAIL'}  {title}: check fails {sorted(failing)}, "
                  f"expected {sorted(expected)}")
    print(f"floorplan-mutants: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
