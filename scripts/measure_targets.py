#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import TARGETS, core_box
from layout_reader import ReadError, component_box, kit_lef_files, netlist_masters, read_def, read_lef, section, \
    statements
from signoff_run import RunError, check, describe, read_run

SLVT_SHARE_MAX = 0.28
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PORT_SKEW = re.compile(r"^(\d+(?:\.\d+)?) ns \(at most (\d+(?:\.\d+)?)\), \S+ at -?\d+(?:\.\d+)?, "
                       r"mean (-?\d+(?:\.\d+)?);")


class Table:
    def __init__(self):
        self.rows = []

    def add(self, level, target, measured, limit, passed):
        """passed is True, False or None for a figure that the specification gives no limit."""
        self.rows.append((level, target, measured, limit, passed))

    def print(self):
        print(f"{'level':<12} {'target':<36} {'measured':<38} {'limit':<16} result")
        for level, target, measured, limit, passed in self.rows:
            result = "reported" if passed is None else "PASS" if passed else "FAIL"
            print(f"{level:<12} {target:<36} {measured:<38} {limit:<16} {result}")

    def counts(self):
        judged = [passed for *_, passed in self.rows if passed is not None]
        return sum(judged), len(judged) - sum(judged)


def is_logic(master):
    return master.kind.startswith("CORE") and master.kind not in ("CORE SPACER", "CORE WELLTAP") \
        and not master.name.startswith(("DECAP", "FILLER"))


# CELLS
def measure_slvt(table, level, design, library):
    cells = [c for c in design.components.values() if is_logic(library.masters[c.master])]
    flavours = {}
    for cell in cells:
        match = VT_SUFFIX.search(cell.master)
        if not match:
            raise ReadError(f"{level}: cell {cell.name} of {cell.master} has no Vt suffix")
        flavours[match.group(1)] = flavours.get(match.group(1), 0) + 1
    if not cells:
        raise ReadError(f"{level}: the layout has no logic cells")
    share = flavours.get("SL", 0) / len(cells)
    table.add(level, "SLVT share of cells", f"{100 * share:.1f}% ({flavours.get('SL', 0)} of {len(cells)})",
              f"{100 * SLVT_SHARE_MAX:.0f}%", share <= SLVT_SHARE_MAX)


def measure_utilization(table, level, design, library, synthesized):
    target = TARGETS[level]["utilization"]
    masters = netlist_masters(synthesized)
    unknown = sorted({m for m in masters if m not in library.masters})
    if unknown:
        raise ReadError(f"{synthesized}: masters in no LEF: {', '.join(unknown[:5])}")
    synthesized_area = sum(library.masters[m].area for m in masters)
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / design.units ** 2
    start = synthesized_area / core_area
    # The outline is rounded up to whole rows and sites, so one row or column less must not hold the cells.
    site_width, row_height = library.sites[design.row_site]
    step = max(site_width * (core[3] - core[1]), row_height * (core[2] - core[0])) / design.units
    table.add(level, "starting utilization", f"{100 * start:.2f}% ({synthesized_area:.0f} of {core_area:.0f} um2)",
              f"{100 * target:.0f}%, whole rows", synthesized_area / (core_area - step) > target >= start)
    placed = sum(library.masters[c.master].area for c in design.components.values()
                 if not c.master.startswith(("DECAP", "FILLER")))
    table.add(level, "final utilization", f"{100 * placed / core_area:.1f}% with taps, scan and repair", "-", None)


# CLOCKS
def measure_clocks(table, level, run):
    items = [item for item in check(run, "clocks").get("items", [])
             if item.get("name", "").startswith("port_skew/func/")]
    if not items:
        raise RunError(f"{run['label']}: the clocks check of {run['path']} has no port skew in mode func")
    for item in items:
        _, _, corner, clock = item["name"].split("/", 3)
        match = PORT_SKEW.match(item.get("text", ""))
        if not match:
            raise RunError(f"{run['label']}: unparsed clocks item {item['name']}: {item.get('text')!r}")
        skew, limit, mean = (1000 * float(value) for value in match.groups())
        stale = bool(run["changed"])
        table.add(level, f"port-register skew, {clock} {corner}", f"{skew:.1f} ps" + (" (old layout)" if stale else ""),
                  f"{limit:.1f} ps", skew <= limit and not stale)
        table.add(level, f"insertion delay, {clock} {corner}", f"{mean:.1f} ps, mean at registers", "-", None)


# POWER
# At TT over the workload's full-load window, against release 1.3 (18.22 / 19.44 mW a tile, 160.35 / 170.99 mW for
# the cluster, 14.57 / 15.46 mW of it the top's own), and the low-power state from its simulation.
POWER_TARGETS_MW = {
    "106gbd": {"tile": 17.13, "cluster": 152.3, "top": 14.57, "lowpower": 0.5},
    "113gbd": {"tile": 18.27, "cluster": 162.4, "top": 15.46, "lowpower": 0.5},
}
TILES = 8
LOWPOWER_FIGURE = re.compile(r"^FIGURE lowpower_mw (\S+) (\d+(?:\.\d+)?)$", re.M)


def run_power(run):
    power = run["report"].get("figures", {}).get("power_mw")
    if power is None:
        raise RunError(f"{run['label']}: {run['path']} has no power_mw")
    return float(power)


def measure_power(table, grade, tile_run, top_run, lowpower_path):
    targets = POWER_TARGETS_MW[grade]
    tile = run_power(tile_run)
    cluster = run_power(top_run)
    top = cluster - TILES * tile
    table.add("sdm_tile", "power, workload at TT", f"{tile:.2f} mW", f"{targets['tile']} mW", tile <= targets["tile"])
    table.add("sdm_cluster", "power with the tiles, workload at TT", f"{cluster:.2f} mW", f"{targets['cluster']} mW",
              cluster <= targets["cluster"])
    table.add("sdm_cluster", "power of the top's own logic", f"{top:.2f} mW", f"{targets['top']} mW",
              top <= targets["top"])
    with open(lowpower_path) as handle:
        found = {match[0]: float(match[1]) for match in LOWPOWER_FIGURE.findall(handle.read())}
    if grade not in found:
        raise RunError(f"{lowpower_path} has no low-power figure at {grade}")
    table.add("sdm_cluster", "low-power state, both clocks, TT", f"{found[grade]:.3f} mW (simulated)",
              f"{targets['lowpower']} mW", found[grade] <= targets["lowpower"])


# FLOORPLAN
def measure_channels(table, level, design, library):
    tiles = TARGETS[level]["tiles"]
    boxes = sorted((component_box(design, library, c) for c in design.components.values()
                    if c.master == tiles["master"]), key=lambda box: -box[1])
    if len(boxes) != tiles["count"]:
        raise ReadError(f"{level}: {len(boxes)} instances of {tiles['master']}, {tiles['count']} planned")
    gaps = [(boxes[i][1] - boxes[i + 1][3]) / design.units for i in range(len(boxes) - 1)]
    table.add(level, "channels between tiles", f"{min(gaps):.2f} to {max(gaps):.2f} um ({len(gaps)} channels)",
              f"{tiles['channel_max']:g} um", 0 < min(gaps) and max(gaps) <= tiles["channel_max"])


# ROUTING LAYERS
def special_nets(path):
    with open(path) as handle:
        body = section(handle.read(), "SPECIALNETS")
    nets = {}
    for item in statements(body):
        name = item.split()[0]
        use = re.search(r"\+\s*USE\s+(\w+)", item)
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\w+)\s+\d+", item))
        nets[name] = (use.group(1) if use else "", layers)
    if not nets:
        raise ReadError(f"{path} has no special nets")
    return nets


def layer_span(order, layers):
    ordered = sorted(layers, key=order.index)
    return f"{ordered[0]}-{ordered[-1]}" if ordered else "none"


def measure_layers(table, level, design, library, def_path, limits):
    with open(limits, "rb") as handle:
        routing = tomllib.load(handle).get("routing", {})
    if "top_layer" not in routing:
        raise ReadError(f"{limits} sets no [routing] top_layer")
    # The kit's technology LEF states TYPE ROUTING twice for M7, so each layer is kept once.
    order = list(dict.fromkeys(library.routing_layers))
    top = order.index(routing["top_layer"])
    supply_top = order.index(routing.get("top_supply_layer", routing["top_layer"]))
    routing_layers = set(order)

    signal = {layer for layers in design.net_layers.values() for layer in layers if layer in routing_layers}
    signal |= {shape[0] for pin in design.pins.values() if pin.use not in ("POWER", "GROUND") for shape in pin.shapes}
    if not signal:
        raise ReadError(f"{def_path} has no routed signal nets")
    high = sorted((layer for layer in signal if order.index(layer) > top), key=order.index)
    table.add(level, "signal layers", layer_span(order, signal) + (f", above: {' '.join(high)}" if high else ""),
              f"up to {routing['top_layer']}", not high)

    supply = {}
    for name, (use, layers) in special_nets(def_path).items():
        for layer in layers & routing_layers:
            supply.setdefault(layer, set()).add(use)
    not_supply = sorted(layer for layer, uses in supply.items() if uses - {"POWER", "GROUND"})
    over = sorted((layer for layer in supply if order.index(layer) > supply_top), key=order.index)
    table.add(level, "supply layers", layer_span(order, supply) + (f", above: {' '.join(over)}" if over else "")
              + (f", special signal nets on {' '.join(not_supply)}" if not_supply else ""),
              f"up to {order[supply_top]}", not over and not not_supply)

    # Layers above the signals carry supply alone, and every one of them carries it.
    reserved = order[top + 1:supply_top + 1]
    if reserved:
        wired = [layer for layer in reserved if layer in signal]
        bare = [layer for layer in reserved if layer not in supply]
        table.add(level, f"{' and '.join(reserved)} supply only",
                  (f"signal wires on {' '.join(wired)}" if wired else "no signal wire")
                  + (f", no supply on {' '.join(bare)}" if bare else ", supply on each"),
                  "supply only", not bare and not wired)

def main():
    parser = argparse.ArgumentParser(description="The targets that the sign-off command does not measure.")
    parser.add_argument("--grade", required=True, help="speed grade of both runs, such as 106gbd")
    parser.add_argument("--tile-build", default="build/sdm_tile")
    parser.add_argument("--top-build", default="build/sdm_cluster")
    parser.add_argument("--tile-run", required=True, help="sign-off output folder of the tile at the grade")
    parser.add_argument("--top-run", required=True, help="sign-off output folder of the top at the grade")
    parser.add_argument("--tile-limits", default="signoff/sdm_tile.limits.toml", help="the tile's limits at the grade")
    parser.add_argument("--top-limits", default="signoff/sdm_cluster.limits.toml", help="the top's limits at the grade")
    parser.add_argument("--lowpower", required=True, help="the output of the low-power measurement (lowpower.txt)")
    args = parser.parse_args()
    check_name = f"measure-targets-{args.grade}"

    table = Table()
    runs = []
    try:
        for level, build, run_folder, label, limits in (
                ("sdm_tile", args.tile_build, args.tile_run, "tile", args.tile_limits),
                ("sdm_cluster", args.top_build, args.top_run, "top", args.top_limits)):
            library = read_lef(kit_lef_files(level))
            def_path = f"{build}/6_final.def"
            design = read_def(def_path, library, wires=True)
            if design.name != level:
                raise ReadError(f"{def_path} holds {design.name}, not {level}")
            unknown = sorted({c.master for c in design.components.values() if c.master not in library.masters})
            if unknown:
                raise ReadError(f"{def_path}: masters in no LEF: {', '.join(unknown[:5])}")
            run = read_run(run_folder, label, args.grade)
            runs.append(run)

            measure_slvt(table, level, design, library)
            if "utilization" in TARGETS[level]:
                measure_utilization(table, level, design, library, f"{build}/1_synth.v")
            if "tiles" in TARGETS[level]:
                measure_channels(table, level, design, library)
            measure_clocks(table, level, run)
            measure_layers(table, level, design, library, def_path, limits)
        measure_power(table, args.grade, runs[0], runs[1], args.lowpower)
    except (ReadError, RunError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        table.print()
        print(f"{check_name} cannot run: {type(error).__name__}: {error}")
        passed, failed = table.counts()
        print(f"{check_name}: {passed} passed, {failed + 1} failed")
        return 1

    print(f"Targets at the {args.grade} grade that the sign-off command does not measure")
    table.print()
    print()
    for run in runs:
        print(describe(run))
    passed, failed = table.counts()
    print(f"{check_name}: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
