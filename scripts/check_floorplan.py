#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import (ReadError, component_box, kit_lef_files, matches, netlist_masters, read_def,
                           read_lef, read_settings, unescape)

# TARGETS
# Sides list port patterns in order; the first match decides. Ordered buses run north to south in bit order.
TARGETS = {
    "sdm_tile": {
        "utilization": 0.58,
        "sides": [("west", ["smp[*]", "smp_valid", "dec[*]"]),
                  ("east", ["llr[*]", "llr_valid"]),
                  ("north", ["*"])],
        "pin_layers": {"smp[*]": {"M4", "M6"}, "dec[*]": {"M4", "M6"}, "llr[*]": {"M4", "M6"}},
        "ordered": ["smp", "dec", "llr"],
        "chains": {"clk": 4},
        "excluded": {"spare_g*_dff*": "spare flop, tied off"},
    },
    "sdm_cluster": {
        "sides": [("west", ["eq_*", "clk", "rst_n"]),
                  ("east", ["fec_*"]),
                  ("south", ["apb_*", "pm_*", "scan_*"])],
        "pin_layers": {"eq_smp[*]": {"M4", "M6"}, "eq_dec[*]": {"M4", "M6"}, "fec_llr[*]": {"M4", "M6"}},
        "ordered": ["eq_smp", "eq_dec", "fec_llr"],
        "facing": {"eq_smp": 7, "eq_dec": 2, "fec_llr": 8},    # bits a symbol; 100 symbols a lane, 25 a tile
        "chains": {"clk": 4, "apb_clk": 1},
        "tiles": {"master": "sdm_tile", "count": 8, "chains": 4, "channel_max": 12.0,
                  "clamp": "u_clamp_scan_*"},
        # These keep an asynchronous reset, which no scan flop of the kit has.
        "excluded": {"u_reset_sync_*": "reset synchronizer",
                     "u_power_seq.supply_good*": "supply fault flop, cleared by pm_pwr_good",
                     "u_apb_regs.supply_fault_q*": "supply_fault flag, cleared by the APB reset",
                     "spare_g*_dff*": "spare flop, tied off"},
    },
}

BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")


class Checker:
    def __init__(self):
        self.results = []

    def check(self, name, passed, detail):
        self.results.append((name, bool(passed), detail))
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")

    def failed(self):
        return sum(1 for _, passed, _ in self.results if not passed)


# NET TRACING
class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.pins_of = {}
        for (owner, pin), net in design.terminals.items():
            self.pins_of.setdefault(owner, {})[pin] = net

    def master(self, owner):
        return self.library.masters[self.design.components[owner].master]

    def direction(self, owner, pin):
        if owner == "PIN":
            return self.design.pins[pin].direction
        return self.master(owner).pins.get(pin, ["", ""])[0]

    def net(self, owner, pin):
        return self.pins_of.get(owner, {}).get(pin)

    def sinks(self, net, through=(), depth=0):
        """Readers of a net, seen through buffers, inverters and the named pass gates, with the inversion."""
        if net is None or depth > 200:
            return []
        found = []
        for owner, pin in self.design.nets.get(net, []):
            if owner == "PIN":
                if self.design.pins[pin].direction == "OUTPUT":
                    found.append((owner, pin, 0))
                continue
            if self.direction(owner, pin) != "INPUT":
                continue
            master = self.design.components[owner].master
            if BUFFER.match(master) and pin == "A":
                inverted = 1 if INVERTER.match(master) else 0
                found += [(o, p, i ^ inverted) for o, p, i in self.sinks(self.net(owner, "Y"), through, depth + 1)]
            elif through and matches(owner, through):
                found += self.sinks(self.net(owner, "Y"), through, depth + 1)
            else:
                found.append((owner, pin, 0))
        return found

    def source(self, net, through_gates=False):
        """The port behind a net, back through buffers and inverters (and clock gates), with the inversion
        and the number of cells passed."""
        inverted = 0
        for depth in range(5000):
            if net is None:
                return None, 0, depth
            driver = None
            for owner, pin in self.design.nets.get(net, []):
                if owner == "PIN":
                    if self.design.pins[pin].direction == "INPUT":
                        return pin, inverted, depth
                elif self.direction(owner, pin) == "OUTPUT":
                    driver = owner
            if driver is None:
                return None, 0, depth
            master = self.design.components[driver].master
            if BUFFER.match(master):
                inverted ^= 1 if INVERTER.match(master) else 0
                net = self.net(driver, "A")
            elif through_gates and master.startswith("ICG"):
                net = self.net(driver, "CLK")
            else:
                return None, 0, depth
        return None, 0, 5000


def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def bus_index(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else None


def pin_box(pin):
    return (min(s[1] for s in pin.shapes), min(s[2] for s in pin.shapes),
            max(s[3] for s in pin.shapes), max(s[4] for s in pin.shapes))


def pin_side(design, pin):
    x0, y0, x1, y1 = pin_box(pin)
    die = design.die
    sides = [side for side, touch in (("west", x0 <= die[0]), ("east", x1 >= die[2]),
                                      ("south", y0 <= die[1]), ("north", y1 >= die[3])) if touch]
    return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# CHECKS
def check_settings(checker, target, settings, limits):
    top_layer = limits.get("routing", {}).get("top_layer")
    checker.check("settings.top_layer", settings.get("design_max_layer") == top_layer,
                  f"design_max_layer {settings.get('design_max_layer')}, limit {top_layer}")
    if "utilization" in target:
        value = float(settings.get("utilization", "nan"))
        checker.check("settings.utilization", abs(value - target["utilization"]) < 1e-9,
                      f"floorplan sets {value}, target {target['utilization']}")
    chains = scan_groups(settings)
    checker.check("settings.chains", chains == target["chains"],
                  f"flow stitches {chains}, target {target['chains']}")
    if "tiles" in target:
        channel = float(settings.get("channel_height", "nan"))
        checker.check("settings.channel", channel <= target["tiles"]["channel_max"],
                      f"channel_height {channel} um, at most {target['tiles']['channel_max']} um")


def scan_groups(settings):
    if "design_scan_groups" in settings:
        words = settings["design_scan_groups"].split()
        return {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
    if "design_scan_chains" in settings:
        return {settings.get("design_scan_clock", "clk"): int(settings["design_scan_chains"])}
    return {}


def check_utilization(checker, target, design, library, synthesized):
    masters = netlist_masters(synthesized)
    unknown = sorted({m for m in masters if m not in library.masters})
    if unknown:
        raise ReadError(f"{synthesized}: masters in no LEF: {', '.join(unknown[:5])}")
    cell_area = sum(library.masters[m].area for m in masters)
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / design.units ** 2
    utilization = cell_area / core_area
    # The flow rounds the core up to whole rows and sites, so one row or one column less must not hold the cells.
    site_width, row_height = library.sites[design.row_site]
    step = max(site_width * (core[3] - core[1]), row_height * (core[2] - core[0])) / design.units
    tight = cell_area / (core_area - step) > target["utilization"] >= utilization
    checker.check("utilization.start", tight,
                  f"{cell_area:.1f} um2 synthesized in {core_area:.1f} um2 of core: {100 * utilization:.2f}%, "
                  f"target {100 * target['utilization']:.0f}% rounded up to whole rows")
    placed = sum(library.masters[c.master].area for c in design.components.values()
                 if not re.match(r"^(FILLER|DECAP)", c.master))
    print(f"      utilization.placed   {100 * placed / core_area:.1f}% with scan flops, taps and repair")


def core_box(design):
    if not design.rows:
        raise ReadError("the DEF has no rows")
    return (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[3] for r in design.rows))


def check_keepouts(checker, target, design, library, settings):
    core = core_box(design)
    cells = [c for c in design.components.values() if not library.masters[c.master].kind.startswith("BLOCK")]
    outside = [c.name for c in cells if c.status != "UNPLACED" and not inside(component_box(design, library, c), core)]
    unplaced = [c.name for c in design.components.values() if c.status == "UNPLACED"]
    checker.check("placement.core", not outside and not unplaced,
                  f"{len(cells)} cells inside the core; {len(outside)} outside, {len(unplaced)} unplaced "
                  + " ".join(unescape(n) for n in (outside + unplaced)[:3]))
    if "tiles" not in target:
        blocks = [c.name for c in design.components.values() if library.masters[c.master].kind.startswith("BLOCK")]
        checker.check("placement.macros", not blocks, f"{len(blocks)} blocks in a level that has none")
        return
    halo = [float(v) * design.units for v in settings.get("tile_halo", "0 0").split()]
    checker.check("settings.halo", min(halo) > 0, f"tile halo {settings.get('tile_halo')} um")
    tiles = [c for c in design.components.values() if c.master == target["tiles"]["master"]]
    crowded = []
    for tile in tiles:
        box = component_box(design, library, tile)
        keepout = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1])
        crowded += [c.name for c in cells if overlaps(component_box(design, library, c), keepout)]
        crowded += [f"row at {r[1] / design.units:.2f}" for r in design.rows if overlaps(r, keepout)]
    checker.check("placement.halo", not crowded,
                  f"{len(crowded)} cells or rows inside the {settings.get('tile_halo')} um halo of the tiles "
                  + " ".join(unescape(n) for n in crowded[:3]))


def inside(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


def check_tiles(checker, target, design, library):
    wanted = target["tiles"]
    tiles = []
    for index in range(wanted["count"]):
        tile = design.components.get(f"u_tile_{index}")
        if tile is None or tile.master != wanted["master"]:
            checker.check("tiles.present", False, f"u_tile_{index} missing or not a {wanted['master']}")
            return
        tiles.append(tile)
    boxes = [component_box(design, library, tile) for tile in tiles]
    same_x = len({box[0] for box in boxes}) == 1
    descending = all(boxes[i][1] > boxes[i + 1][1] for i in range(len(boxes) - 1))
    checker.check("tiles.column", same_x and descending,
                  f"{len(tiles)} tiles at x = {sorted({b[0] / design.units for b in boxes})} um, "
                  f"{'north to south in index order' if descending else 'out of order'}")
    orients = {tile.orient for tile in tiles}
    checker.check("tiles.orientation", orients == {"N"}, f"orientations {sorted(orients)}, R0 wanted")
    fixed = {tile.status for tile in tiles}
    checker.check("tiles.fixed", fixed <= {"FIXED", "FIRM"}, f"placement status {sorted(fixed)}")
    gaps = [(boxes[i][1] - boxes[i + 1][3]) / design.units for i in range(len(boxes) - 1)]
    checker.check("tiles.channels", gaps and max(gaps) <= wanted["channel_max"] and min(gaps) > 0,
                  f"channels {min(gaps):.2f} to {max(gaps):.2f} um, at most {wanted['channel_max']} um")
    overlap = [(a.name, b.name) for i, a in enumerate(tiles) for b in tiles[i + 1:]
               if overlaps(component_box(design, library, a), component_box(design, library, b))]
    checker.check("tiles.overlap", not overlap, f"{len(overlap)} overlapping pairs")


def check_pins(checker, target, design, library):
    signal = {name: pin for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")}
    wrong, unplaced, layers = [], [], []
    for name, pin in signal.items():
        port = unescape(name)
        side = next((s for s, patterns in target["sides"] if matches(port, patterns)), None)
        if not pin.shapes:
            unplaced.append(port)
            continue
        actual = pin_side(design, pin)
        if side != actual:
            wrong.append(f"{port} {actual} (wanted {side})")
        for pattern, allowed in target["pin_layers"].items():
            if matches(port, [pattern]) and not {s[0] for s in pin.shapes} <= allowed:
                layers.append(f"{port} on {sorted({s[0] for s in pin.shapes})}")
    checker.check("pins.sides", not wrong and not unplaced,
                  f"{len(signal)} signal pins; {len(wrong)} on the wrong side, {len(unplaced)} unplaced "
                  + "; ".join((wrong + unplaced)[:3]))
    checker.check("pins.layers", not layers, f"{len(layers)} data pins off their layers " + "; ".join(layers[:3]))
    # Pins alternate between layers, so bit order is held on each layer.
    for bus in target["ordered"]:
        bits = sorted((bus_index(unescape(n)), pin) for n, pin in signal.items()
                      if bus_name(unescape(n)) == bus and bus_index(unescape(n)) is not None and pin.shapes)
        breaks = []
        for layer in sorted({pin.shapes[0][0] for _, pin in bits}):
            run = [(index, (pin_box(pin)[1] + pin_box(pin)[3]) / 2 / design.units) for index, pin in bits
                   if pin.shapes[0][0] == layer]
            breaks += [(layer, run[i], run[i + 1]) for i in range(len(run) - 1) if run[i + 1][1] >= run[i][1]]
        first = (f", first {bus}[{breaks[0][2][0]}] at {breaks[0][2][1]:.3f} um after [{breaks[0][1][0]}] at "
                 f"{breaks[0][1][1]:.3f} um on {breaks[0][0]}") if breaks else ""
        checker.check(f"pins.order.{bus}", bits and not breaks,
                      f"{len(bits)} bits north to south in bit order on each layer; {len(breaks)} out of order{first}")

    # Every bit level with the tile that it feeds or comes from.
    for bus, width in target.get("facing", {}).items():
        spans = {}
        for index in range(target["tiles"]["count"]):
            tile = design.components.get(f"u_tile_{index}")
            if tile is not None:
                box = component_box(design, library, tile)
                spans[index] = (box[1], box[3])
        astray = []
        count = 0
        for name, pin in signal.items():
            port = unescape(name)
            if bus_name(port) != bus or bus_index(port) is None or not pin.shapes:
                continue
            symbol = bus_index(port) // width
            tile = 4 * (symbol // 100) + symbol % 100 // 25
            middle = (pin_box(pin)[1] + pin_box(pin)[3]) / 2
            count += 1
            if tile not in spans or not spans[tile][0] <= middle <= spans[tile][1]:
                astray.append(f"{port} at {middle / design.units:.2f} um")
        checker.check(f"pins.facing.{bus}", count and not astray,
                      f"{count} bits level with their tile; {len(astray)} not " + "; ".join(astray[:3]))


def check_layers(checker, design, library, limits, routed):
    top = limits["routing"]["top_layer"]
    supply_top = limits["routing"].get("top_supply_layer", top)
    ceiling = library.layer_index(top)
    high = sorted({s[0] for pin in design.pins.values() if pin.use not in ("POWER", "GROUND") for s in pin.shapes
                   if library.layer_index(s[0]) > ceiling})
    checker.check("layers.pins", not high, f"signal pins at most on {top}" + (f"; found {high}" if high else ""))
    supply = sorted(layer for layer in design.special_layers if layer in library.routing_layers)
    supply_high = [layer for layer in supply if library.layer_index(layer) > library.layer_index(supply_top)]
    checker.check("layers.supply", not supply_high, f"supply wires on {supply}, at most {supply_top}")
    if routed is None:
        print("      layers.signal         not checked: no routed DEF given")
        return
    above = {net: layers for net, layers in routed.net_layers.items()
             if any(library.layer_index(layer) > ceiling for layer in layers if layer in library.routing_layers)}
    wired = sum(1 for layers in routed.net_layers.values() if layers)
    checker.check("layers.signal", wired and not above,
                  f"{wired} routed nets at most on {top}; {len(above)} above "
                  + " ".join(unescape(n) for n in list(above)[:3]))


def check_chains(checker, target, design, library, settings):
    netlist = Netlist(design, library)
    scan_cell = settings.get("design_scan_cell", "SDFHx1")
    scan_in = settings.get("design_scan_in", "scan_in")
    scan_out = settings.get("design_scan_out", "scan_out")
    first = int(settings.get("design_scan_first_chain", 0))
    flops = {name for name, c in design.components.items() if FLOP.match(c.master)}
    scan_flops = {name for name in flops if design.components[name].master.startswith(scan_cell[:4])}
    tiles = target.get("tiles")
    tile_chains = tiles["count"] * tiles["chains"] if tiles else 0
    own = sum(target["chains"].values())
    ports_in = sorted(bus_index(unescape(p)) for p in design.pins if bus_name(unescape(p)) == scan_in)
    ports_out = sorted(bus_index(unescape(p)) for p in design.pins if bus_name(unescape(p)) == scan_out)
    expected_ports = list(range(first + own)) if tiles else list(range(first, first + own))
    checker.check("scan.ports", ports_in == expected_ports and ports_out == expected_ports,
                  f"{len(ports_in)} {scan_in} and {len(ports_out)} {scan_out} bits, {len(expected_ports)} wanted")

    # OWN CHAINS
    clocks = [clock for clock, count in target["chains"].items() for _ in range(count)]
    members = {}
    report = []
    for offset, clock in enumerate(clocks):
        chain = first + offset
        order, fault = walk_chain(netlist, design, chain, scan_in, scan_out, scan_flops)
        on_clock = {netlist.source(netlist.net(f, "CLK"), through_gates=True)[0] for f in order}
        if fault is None and on_clock != {clock}:
            fault = f"flops on clocks {sorted(str(c) for c in on_clock)}, {clock} wanted"
        twice = [f for f in order if f in members]
        if fault is None and twice:
            fault = f"{unescape(twice[0])} is on chain {members[twice[0]]} too"
        for flop in order:
            members.setdefault(flop, chain)
        checker.check(f"scan.chain.{chain}", fault is None,
                      f"{scan_in}[{chain}] to {scan_out}[{chain}] on {clock}: {len(order)} flops"
                      + (f"; {fault}" if fault else ""))
        report.append({"chain": chain, "clock": clock, "length": len(order),
                       "first": unescape(order[0]) if order else None, "last": unescape(order[-1]) if order else None})

    # COVERAGE
    excluded = target["excluded"]
    missing = sorted(f for f in flops - set(members) if not matches(f, excluded))
    left = sorted(f for f in flops - set(members) if matches(f, excluded))
    not_scan = sorted(f for f in set(members) if f not in scan_flops)
    reasons = {}
    for flop in left:
        reason = next(excluded[pattern] for pattern in excluded if matches(flop, [pattern]))
        reasons[reason] = reasons.get(reason, 0) + 1
    checker.check("scan.coverage", not missing and not not_scan,
                  f"{len(members)} of {len(flops)} flops on chains, {len(left)} excluded "
                  f"({'; '.join(f'{count} {reason}' for reason, count in sorted(reasons.items())) or 'none'}); "
                  f"{len(missing)} left off " + " ".join(unescape(n) for n in missing[:3]))
    # Clock gates must pass the clock while the scan enable is high, so their test enable is held to it as well.
    enable = settings.get("design_scan_enable", "scan_en")
    gates = {name for name, c in design.components.items() if c.master.startswith("ICG")}
    sources = {f: netlist.source(netlist.net(f, "SE")) for f in sorted(scan_flops | gates)}
    wrong_enable = [f for f, (port, inverted, _) in sources.items() if (port, inverted) != (enable, 0)]
    deepest = max((depth for _, _, depth in sources.values()), default=0)
    checker.check("scan.enable", not wrong_enable,
                  f"{len(scan_flops)} scan flops and {len(gates)} clock gates, {len(sources) - len(wrong_enable)} "
                  f"enabled by {enable}, through up to {deepest} buffers; {len(wrong_enable)} not "
                  + " ".join(unescape(n) for n in wrong_enable[:3]))

    # TILE CHAINS
    if tiles:
        faults = []
        for chain in range(tile_chains):
            tile, local = f"u_tile_{chain // tiles['chains']}", chain % tiles["chains"]
            start = netlist.net("PIN", pin_key(design, scan_in, chain))
            reached = [(owner, unescape(pin)) for owner, pin, _ in netlist.sinks(start)]
            if reached != [(tile, f"{scan_in}[{local}]")]:
                faults.append(f"{scan_in}[{chain}] reaches {[unescape(o) + '/' + p for o, p in reached][:3]}")
                continue
            outputs = netlist.sinks(netlist.net(tile, terminal_pin(netlist, tile, f"{scan_out}[{local}]")),
                                    through=[tiles["clamp"]])
            if [(o, unescape(p), i) for o, p, i in outputs] != [("PIN", f"{scan_out}[{chain}]", 0)]:
                faults.append(f"{tile}/{scan_out}[{local}] reaches {[unescape(p) for _, p, _ in outputs][:3]}")
        checker.check("scan.tile_chains", not faults,
                      f"{tile_chains} tile chains from {scan_in} through the tiles and clamps to {scan_out}; "
                      f"{len(faults)} wrong " + "; ".join(faults[:2]))
    return report


def pin_key(design, bus, index):
    for key in (f"{bus}\\[{index}\\]", f"{bus}[{index}]"):
        if key in design.pins:
            return key
    return f"{bus}[{index}]"


def terminal_pin(netlist, owner, name):
    for pin in netlist.pins_of.get(owner, {}):
        if unescape(pin) == name:
            return pin
    return name


def walk_chain(netlist, design, chain, scan_in, scan_out, scan_flops):
    """Flops from scan_in[chain] to scan_out[chain], with the first fault met."""
    order = []
    seen = set()
    net = netlist.net("PIN", pin_key(design, scan_in, chain))
    if net is None:
        return order, f"{scan_in}[{chain}] has no net"
    while True:
        steps = [(owner, pin, inverted) for owner, pin, inverted in netlist.sinks(net)
                 if (owner != "PIN" and pin == "SI" and owner in scan_flops)
                 or (owner == "PIN" and bus_name(unescape(pin)) == scan_out)]
        if len(steps) != 1:
            where = unescape(order[-1]) if order else f"{scan_in}[{chain}]"
            return order, f"after {where} the chain reaches {len(steps)} scan inputs or outputs"
        owner, pin, inverted = steps[0]
        if inverted:
            return order, f"an odd number of inverters before {unescape(owner)}/{pin}"
        if owner == "PIN":
            if bus_index(unescape(pin)) != chain:
                return order, f"ends on {unescape(pin)}"
            return order, None
        if owner in seen:
            return order, f"loops at {unescape(owner)}"
        seen.add(owner)
        order.append(owner)
        net = netlist.net(owner, "QN")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--build", help="build folder of the level (default build/LEVEL)")
    parser.add_argument("--def", dest="def_file", help="placed DEF (default BUILD/3_place.def)")
    parser.add_argument("--routed", help="routed DEF whose signal wires are held to the top layer")
    parser.add_argument("--report", help="JSON report (default BUILD/reports/floorplan_check.json)")
    parser.add_argument("--settings", help="folder of the level's setup.tcl and floorplan.tcl (default flow/LEVEL)")
    args = parser.parse_args()

    level = args.level
    target = TARGETS[level]
    build = args.build or f"build/{level}"
    checker = Checker()
    chains = []
    try:
        folder = args.settings or f"flow/{level}"
        settings = read_settings(f"{folder}/setup.tcl", f"{folder}/floorplan.tcl")
        with open(f"signoff/{level}.limits.toml", "rb") as handle:
            limits = tomllib.load(handle)
        library = read_lef(kit_lef_files(level))
        design = read_def(args.def_file or f"{build}/3_place.def", library)
        if design.name != level:
            raise ReadError(f"the DEF holds {design.name}, not {level}")
        unknown = sorted({c.master for c in design.components.values() if c.master not in library.masters})
        if unknown:
            raise ReadError(f"masters in no LEF: {', '.join(unknown[:5])}")
        routed = read_def(args.routed, library, wires=True) if args.routed else None

        check_settings(checker, target, settings, limits)
        if "utilization" in target:
            check_utilization(checker, target, design, library, f"{build}/1_synth.v")
        check_keepouts(checker, target, design, library, settings)
        if "tiles" in target:
            check_tiles(checker, target, design, library)
        check_pins(checker, target, design, library)
        check_layers(checker, design, library, limits, routed)
        chains = check_chains(checker, target, design, library, settings)
    except (ReadError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        checker.check("read", False, f"{type(error).__name__}: {error}")

    report = args.report or f"{build}/reports/floorplan_check.json"
    os.makedirs(os.path.dirname(report), exist_ok=True)
    with open(report, "w") as handle:
        json.dump({"level": level, "chains": chains,
                   "checks": [{"name": n, "passed": p, "detail": d} for n, p, d in checker.results]}, handle, indent=1)
    failed = checker.failed()
    print(f"floorplan-{level}: {len(checker.results) - failed} passed, {failed} failed")
    return 1 if failed or not checker.results else 0


if __name__ == "__main__":
    sys.exit(main())
