import os
import re
import shlex
import subprocess
from dataclasses import dataclass, field


class ReadError(Exception):
    pass


# FLOW SETTINGS
# Literal assignments at the top level of a flow script; anything computed is left out.
SETTING = re.compile(r'^set\s+(\w+)\s+(\{[^{}]*\}|"[^"]*"|[^\s;\[$]+)\s*(?:;.*)?$')


def read_settings(*paths):
    settings = {}
    for path in paths:
        if not os.path.exists(path):
            raise ReadError(f"no settings file {path}")
        with open(path) as handle:
            for line in handle:
                match = SETTING.match(line.rstrip("\n"))
                if match:
                    settings[match.group(1)] = match.group(2).strip('{}"')
    return settings


def kit_lef_files(level, environment=None):
    """The technology, cell and macro LEFs of a level, as the flow's GDS merge takes them."""
    result = subprocess.run(["tclsh", "flow/lib/kit_files.tcl"], capture_output=True, text=True,
                            env=dict(os.environ, FLOW_LEVEL=level, **(environment or {})))
    if result.returncode:
        raise ReadError(f"kit files of {level}: {result.stderr.strip()}")
    match = re.search(r"^lefs='([^']*)'$", result.stdout, re.M)
    if not match:
        raise ReadError(f"kit files of {level}: no LEF list in {result.stdout!r}")
    return shlex.split(match.group(1))


# LEF
@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)    # name -> (direction, use)

    @property
    def area(self):
        return self.width * self.height


@dataclass
class Library:
    masters: dict = field(default_factory=dict)
    sites: dict = field(default_factory=dict)
    routing_layers: list = field(default_factory=list)

    def layer_index(self, name):
        if name not in self.routing_layers:
            raise ReadError(f"layer {name} is not a routing layer of the technology")
        return self.routing_layers.index(name)


def read_lef(paths):
    library = Library()
    for path in paths:
        if not os.path.exists(path):
            raise ReadError(f"no LEF {path}")
        with open(path) as handle:
            lines = handle.read().splitlines()
        block = []    # (kind, name) of the open statements
        master = None
        pin = None
        for raw in lines:
            words = raw.split("#", 1)[0].split()
            if not words:
                continue
            head = words[0]
            if head == "END" and len(words) > 1 and block and block[-1][1] == words[1]:
                kind, _ = block.pop()
                if kind == "MACRO":
                    master = None
                elif kind == "PIN":
                    pin = None
                continue
            if head == "MACRO" and len(words) > 1:
                master = Master(words[1])
                library.masters[master.name] = master
                block.append(("MACRO", words[1]))
            elif head == "SITE" and len(words) == 2 and master is None:
                block.append(("SITE", words[1]))
                library.sites[words[1]] = None
            elif head == "LAYER" and len(words) == 2 and master is None and not block:
                block.append(("LAYER", words[1]))
            elif head == "PIN" and master is not None and len(words) > 1:
                pin = words[1]
                master.pins[pin] = ["", "SIGNAL"]
                block.append(("PIN", pin))
            elif head == "TYPE" and block and block[-1][0] == "LAYER" and words[1] == "ROUTING":
                library.routing_layers.append(block[-1][1])
            elif head == "SIZE" and len(words) >= 4:
                if block and block[-1][0] == "SITE":
                    library.sites[block[-1][1]] = (float(words[1]), float(words[3]))
                elif master is not None and pin is None:
                    master.width, master.height = float(words[1]), float(words[3])
            elif head == "CLASS" and master is not None and pin is None and len(block) == 1:
                master.kind = " ".join(w for w in words[1:] if w != ";")
            elif head == "DIRECTION" and pin is not None:
                master.pins[pin][0] = words[1]
            elif head == "USE" and pin is not None:
                master.pins[pin][1] = words[1]
    return library


# DEF
@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str
    direction: str = ""
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)    # (layer, x0, y0, x1, y1) in die coordinates


@dataclass
class Design:
    name: str = ""
    units: int = 1000
    die: tuple = (0, 0, 0, 0)
    rows: list = field(default_factory=list)      # (x0, y0, x1, y1)
    row_site: str = ""
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)      # name -> [(component or "PIN", pin)]
    net_layers: dict = field(default_factory=dict)
    special_layers: set = field(default_factory=set)
    blockages: list = field(default_factory=list)
    terminals: dict = field(default_factory=dict)  # (component, pin) -> net

    def microns(self, value):
        return value / self.units


def orient_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def section(text, name):
    match = re.search(rf"^{name}\b[^;]*;(.*?)^END {name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    for item in body.split(";"):
        item = item.strip()
        if item.startswith("-"):
            yield item[1:].strip()


def read_def(path, library, wires=False):
    if not os.path.exists(path):
        raise ReadError(f"no DEF {path}")
    with open(path) as handle:
        text = handle.read()
    design = Design()
    match = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not match:
        raise ReadError(f"{path}: no DESIGN statement")
    design.name = match.group(1)
    match = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M)
    design.units = int(match.group(1)) if match else 1000
    match = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not match:
        raise ReadError(f"{path}: no rectangular DIEAREA")
    design.die = tuple(int(v) for v in match.groups())

    # ROWS
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        size = library.sites.get(site)
        if not size:
            raise ReadError(f"{path}: row on unknown site {site}")
        width = int(round(size[0] * design.units))
        height = int(round(size[1] * design.units))
        design.row_site = site
        x, y, across, up = int(x), int(y), int(across), int(up)
        step_x = int(step_x) if step_x and int(step_x) else width
        step_y = int(step_y) if step_y and int(step_y) else height
        design.rows.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))

    # COMPONENTS
    place = re.compile(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for item in statements(section(text, "COMPONENTS")):
        words = item.split()
        if len(words) < 2:
            raise ReadError(f"{path}: unreadable component '{item[:80]}'")
        component = Component(words[0], words[1])
        match = place.search(item)
        if match:
            component.status = match.group(1)
            component.x, component.y = int(match.group(2)), int(match.group(3))
            component.orient = match.group(4)
        design.components[component.name] = component

    # PINS
    layer_rect = re.compile(r"\+\s*LAYER\s+(\w+)(?:\s+\S+\s+\d+)?"
                            r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for item in statements(section(text, "PINS")):
        match = re.match(r"(\S+)\s+\+\s*NET\s+(\S+)", item)
        if not match:
            raise ReadError(f"{path}: unreadable pin '{item[:80]}'")
        pin = Pin(match.group(1), match.group(2))
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", item)
        use = re.search(r"\+\s*USE\s+(\w+)", item)
        pin.direction = direction.group(1) if direction else ""
        pin.use = use.group(1) if use else "SIGNAL"
        # Each PORT carries its shapes and then its own placement.
        for port in re.split(r"\+\s*PORT\b", item)[1:] or [item]:
            where = place.search(port)
            if not where:
                continue
            origin_x, origin_y, orient = int(where.group(2)), int(where.group(3)), where.group(4)
            for shape in layer_rect.finditer(port):
                layer = shape.group(1)
                a = orient_point(int(shape.group(2)), int(shape.group(3)), orient)
                b = orient_point(int(shape.group(4)), int(shape.group(5)), orient)
                pin.shapes.append((layer, origin_x + min(a[0], b[0]), origin_y + min(a[1], b[1]),
                                   origin_x + max(a[0], b[0]), origin_y + max(a[1], b[1])))
        design.pins[pin.name] = pin

    # NETS
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    routed = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(\w+)")
    for item in statements(section(text, "NETS")):
        head, _, rest = item.partition(" + ")
        name, _, links = head.strip().partition(" ")
        terminals = [(owner, pin) for owner, pin in connection.findall(links)]
        design.nets[name] = terminals
        for owner, pin in terminals:
            design.terminals[(owner, pin)] = name
        if wires and rest:
            design.net_layers[name] = set(routed.findall(rest))
    for item in statements(section(text, "SPECIALNETS")):
        design.special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\w+)\s+\d+", item))

    # BLOCKAGES
    for item in statements(section(text, "BLOCKAGES")):
        for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            design.blockages.append((item.split()[0], *(int(v) for v in rect.groups())))
    return design


def component_box(design, library, component):
    master = library.masters.get(component.master)
    if master is None:
        raise ReadError(f"component {component.name}: master {component.master} is in no LEF")
    width = int(round(master.width * design.units))
    height = int(round(master.height * design.units))
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


# NETLIST
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def netlist_masters(path):
    """Master of every instance in a flat gate-level netlist."""
    if not os.path.exists(path):
        raise ReadError(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise ReadError(f"{path}: expected one flat module, found {len(modules)}")
    return [master for master, _ in INSTANCE.findall(text) if master not in KEYWORDS]


def unescape(name):
    return name.replace("\\", "")


def pattern_regex(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def matches(name, patterns):
    """Glob match in which only * and ? are wild, so that bus brackets stand for themselves."""
    plain = unescape(name)
    return any(pattern_regex(pattern).match(plain) for pattern in patterns)
