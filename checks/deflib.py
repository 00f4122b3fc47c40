import glob
import os
import re


class Rect:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.x1 = min(x0, x1), max(x0, x1)
        self.y0, self.y1 = min(y0, y1), max(y0, y1)

    @property
    def width(self):
        return self.x1 - self.x0

    @property
    def height(self):
        return self.y1 - self.y0

    def union(self, other):
        return Rect(min(self.x0, other.x0), min(self.y0, other.y0),
                    max(self.x1, other.x1), max(self.y1, other.y1))


def clean(name):
    return name.replace("\\", "")


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}  # pin name -> direction

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]


def read_lefs(lef_dir):
    masters, sites = {}, {}
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise SystemExit(f"error: no LEF files in {lef_dir}")
    for path in paths:
        with open(path) as lef:
            master = site = pin = None
            for line in lef:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if key == "MACRO":
                    master = masters[words[1]] = Master(words[1])
                elif key == "SITE" and master is None and len(words) == 2:
                    site = words[1]
                elif key == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if master is not None and pin is None:
                        master.width, master.height = size
                    elif site is not None:
                        sites[site] = size
                elif key == "CLASS" and master is not None and pin is None:
                    master.cls = " ".join(w for w in words[1:] if w != ";")
                elif key == "PIN" and master is not None:
                    pin = words[1]
                    master.pins[pin] = ""
                elif key == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif master is not None and words[1] == master.name:
                        master = None
                    elif site is not None and words[1] == site:
                        site = None
    return masters, sites


# DEF

ORIENT_ALIASES = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S", "R90": "W", "R270": "E"}


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = 0
        self.orient = "N"
        self.halo = None  # (left, bottom, right, top) in DEF units
        self.halo_soft = False


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ""
        self.use = "SIGNAL"
        self.special = False
        self.ports = []  # [(status, x, y, orient, [(layer, Rect)])]


class Def:
    def __init__(self):
        self.units = 0
        self.die = None
        self.rows = []  # (site, x, y, orient, nx, ny, step x, step y)
        self.components = {}
        self.pins = {}
        self.nets = {}  # net -> [(instance or "PIN", pin)]
        self.special_nets = {}  # net -> {"use": str, "wires": [(layer, width, points)], "rects": [(layer, Rect)]}
        self.blockages = []  # (kind, flags, [Rect])

    def um(self, value):
        return value / self.units


def statements(path):
    """Yield (section, words) for each statement, ';' removed."""
    section = None
    words = []
    routing = False
    with open(path) as text:
        for line in text:
            if line.lstrip().startswith("#"):
                continue
            parts = re.findall(r'"[^"]*"|\S+', line) if '"' in line else line.split()
            for word in parts:
                end = word == ";" or (word.endswith(";") and not word.startswith('"'))
                if word != ";":
                    word = word[:-1] if end else word
                    # routing in NETS is of no use here and can be large
                    if word == "+" and section == "NETS":
                        routing = True
                    if not routing:
                        words.append(word)
                if not end or not words:
                    continue
                head = words[0]
                if section is None and head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = head
                else:
                    yield section, words
                words = []
                routing = False
            # section ends carry no semicolon
            if len(words) == 2 and words[0] == "END":
                if words[1] == section:
                    section = None
                words = []


def points(words, start):
    """Read '( x y )' groups from words[start:], with '*' for a repeated coordinate."""
    result = []
    index = start
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        coords = words[index + 1:close]
        previous = result[-1] if result else (0, 0)
        x = previous[0] if coords[0] == "*" else int(float(coords[0]))
        y = previous[1] if coords[1] == "*" else int(float(coords[1]))
        result.append((x, y))
        index = close + 1
    return result, index


def read_def(path):
    if not os.path.exists(path):
        raise SystemExit(f"error: {path} does not exist")
    design = Def()
    for section, words in statements(path):
        head = words[0]
        if section is None:
            if head == "UNITS":
                design.units = int(words[3])
            elif head == "DIEAREA":
                corners, _ = points(words, 1)
                box = Rect(*corners[0], *corners[0])
                for corner in corners[1:]:
                    box = box.union(Rect(*corner, *corner))
                design.die = box
            elif head == "ROW":
                nx = ny = 1
                step = (0, 0)
                if "DO" in words:
                    at = words.index("DO")
                    nx, ny = int(words[at + 1]), int(words[at + 3])
                if "STEP" in words:
                    at = words.index("STEP")
                    step = (int(words[at + 1]), int(words[at + 2]))
                design.rows.append((words[2], int(words[3]), int(words[4]), words[5], nx, ny) + step)
        elif section == "COMPONENTS":
            read_component(design, words)
        elif section == "PINS":
            read_pin(design, words)
        elif section == "NETS":
            read_net(design, words)
        elif section == "SPECIALNETS":
            read_special_net(design, words)
        elif section == "BLOCKAGES":
            read_blockage(design, words)
    if not design.units or design.die is None:
        raise SystemExit(f"error: {path} has no UNITS or DIEAREA")
    return design


def read_component(design, words):
    if words[0] != "-":
        raise SystemExit(f"error: cannot read component: {' '.join(words[:6])}")
    component = Component(clean(words[1]), words[2])
    index = 3
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                component.status = key
                component.x, component.y = int(words[index + 3]), int(words[index + 4])
                component.orient = ORIENT_ALIASES.get(words[index + 6], words[index + 6])
                index += 7
                continue
            if key == "HALO":
                values = words[index + 2:index + 6]
                if values[0] == "SOFT":
                    component.halo_soft = True
                    values = words[index + 3:index + 7]
                component.halo = tuple(int(value) for value in values)
        index += 1
    design.components[component.name] = component


def read_pin(design, words):
    pin = Pin(clean(words[1]))
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            index += 1
            continue
        key = words[index + 1]
        if key == "NET":
            pin.net = clean(words[index + 2])
        elif key == "DIRECTION":
            pin.direction = words[index + 2]
        elif key == "USE":
            pin.use = words[index + 2]
        elif key == "SPECIAL":
            pin.special = True
        elif key == "LAYER":
            at = index + 3
            while words[at] != "(":
                at += 1
            corners, _ = points(words, at)
            shapes.append((words[index + 2], Rect(*corners[0], *corners[1])))
        elif key in ("PLACED", "FIXED", "COVER"):
            orient = ORIENT_ALIASES.get(words[index + 6], words[index + 6])
            pin.ports.append((key, int(words[index + 3]), int(words[index + 4]), orient, shapes))
            shapes = []
        index += 2
    design.pins[pin.name] = pin


def read_net(design, words):
    name = clean(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((clean(words[index + 1]), clean(words[index + 2])))
        index += 4
    design.nets[name] = connections


def read_special_net(design, words):
    name = clean(words[1])
    net = design.special_nets.setdefault(name, {"use": "", "wires": [], "rects": []})
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] == "USE":
            net["use"] = words[index + 2]
            index += 3
        elif word == "+" and words[index + 1] == "RECT":
            layer = words[index + 2]
            corners, index = points(words, index + 3)
            net["rects"].append((layer, Rect(*corners[0], *corners[1])))
        elif (word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD")) or word == "NEW":
            at = index + (1 if word == "NEW" else 2)
            if words[at - 1] == "SHIELD":
                at += 1
            layer, width = words[at], int(float(words[at + 1]))
            at += 2
            while at < len(words) and words[at] == "+":
                at += 3 if words[at + 1] in ("SHAPE", "STYLE", "MASK") else 2
            wire, at = points(words, at)
            net["wires"].append((layer, width, wire))
            index = at
        else:
            index += 1


def read_blockage(design, words):
    kind = words[1]
    flags = []
    rects = []
    index = 2
    while index < len(words):
        if words[index] == "RECT":
            corners, index = points(words, index + 1)
            rects.append(Rect(*corners[0], *corners[1]))
            continue
        if words[index] == "+":
            flags.append(words[index + 1])
        index += 1
    design.blockages.append((kind, flags, rects))


def component_box(component, master, units):
    width, height = master.width * units, master.height * units
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return Rect(component.x, component.y, component.x + width, component.y + height)


def row_boxes(design, sites):
    boxes = []
    for site, x, y, orient, nx, ny, step_x, step_y in design.rows:
        site_width, site_height = sites.get(site, (0.0, 0.0))
        width = step_x * (nx - 1) + site_width * design.units if nx > 1 else site_width * design.units
        height = step_y * (ny - 1) + site_height * design.units if ny > 1 else site_height * design.units
        boxes.append(Rect(x, y, x + round(width), y + round(height)))
    return boxes
