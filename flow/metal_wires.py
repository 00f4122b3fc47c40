#!/usr/bin/env python3
"""Wire edits of the metal-only ECO on the routed DEF of release 1.1."""
import argparse
import json
import re
import sys
from collections import defaultdict, deque

# Only these layers and cuts may be written or removed. Shapes on M1, V5, M6, V6 and M7 stay.
EDITABLE_LAYERS = {"M2", "M3", "M4", "M5"}
EDITABLE_VIAS = {("M1", "M2"), ("M2", "M3"), ("M3", "M4"), ("M4", "M5")}


# TECHNOLOGY
def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*WIDTH\s+([\d.]+)", line)
        if match and layer and layer not in widths:
            widths[layer] = float(match.group(1))
    return widths


def layer_areas(tech_lef):
    areas = {}
    layer = None
    for line in open(tech_lef):
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*AREA\s+([\d.]+)", line)
        if match and layer and layer not in areas:
            areas[layer] = float(match.group(1))
    return areas


def lef_vias(tech_lef, units):
    """Metal shapes of each fixed via of the technology, in database units."""
    vias = {}
    name = layer = None
    for line in open(tech_lef):
        match = re.match(r"\s*VIA\s+(\S+)", line)
        if match:
            name, layer = match.group(1), None
            vias[name] = {}
            continue
        if name is None:
            continue
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match and layer and layer.startswith("M"):
            vias[name][layer] = tuple(int(round(float(value) * units)) for value in match.groups())
        if re.match(r"\s*END\s+" + re.escape(name) + r"\b", line):
            name = None
    return vias


def def_vias(head):
    vias = {}
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", head, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if not match:
                continue
            rects = re.findall(r"\+ RECT (M\d) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if rects:
                vias[match.group(1)] = {layer: tuple(int(v) for v in values) for layer, *values in rects}
    return vias


def via_layers(name):
    match = re.match(r"VIA(\d)(\d)", name)
    if not match:
        raise SystemExit(f"cannot tell the layers of via {name}")
    return f"M{match.group(1)}", f"M{match.group(2)}"


# DEF TEXT
class Def:
    def __init__(self, path):
        text = open(path).read()
        start = re.search(r"^NETS \d+ ;\n", text, re.M)
        end = text.index("END NETS", start.end())
        self.head = text[:start.start()]
        self.tail = text[end:]
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.order = []
        self.nets = {}
        for entry in re.split(r"\n(?=\s*- )", text[start.end():end].strip("\n")):
            if not entry.strip():
                continue
            net = Net(entry)
            self.order.append(net.name)
            self.nets[net.name] = net

    def write(self, path):
        with open(path, "w") as stream:
            stream.write(self.head)
            stream.write(f"NETS {len(self.order)} ;\n")
            for name in self.order:
                stream.write(self.nets[name].text() + "\n")
            stream.write(self.tail)


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class Net:
    def __init__(self, entry):
        self.raw = entry
        self.entry = entry.strip().rstrip(";").rstrip()
        match = re.match(r"-\s+(\S+)", self.entry)
        self.raw_name = match.group(1)
        self.name = unescape(self.raw_name)
        position = self.entry.find("+ ROUTED")
        header = self.entry if position < 0 else self.entry[:position]
        self.options = re.findall(r"\+ (?!ROUTED)(\w+ \S+)", header)
        self.connections = [(unescape(inst), pin) for inst, pin in
                            re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header.split("+")[0])]
        self.routing = "" if position < 0 else self.entry[position + len("+ ROUTED"):]
        self.elements = None
        self.changed = False

    def parse(self):
        if self.elements is None:
            self.elements = parse_routing(self.routing)
        return self.elements

    def text(self):
        if not self.changed:
            return self.raw
        connections = " ".join(f"( {escape(inst) if inst != 'PIN' else inst} {pin} )" for inst, pin in self.connections)
        lines = [f"    - {escape(self.name)} {connections}".rstrip()]
        options = " ".join(f"+ {option}" for option in self.options)
        lines[0] += f" {options}" if options else ""
        for index, element in enumerate(self.parse()):
            lines.append(("      + ROUTED " if index == 0 else "      NEW ") + element.text())
        return "\n".join(lines) + " ;"


class Element:
    """One segment, via or patch of a routed net."""

    def __init__(self, kind, layer, points, via=None, rect=None, taper=False):
        self.kind = kind
        self.layer = layer
        self.points = points
        self.via = via
        self.rect = rect
        self.taper = taper

    def key(self):
        layer = None if self.kind == "via" else self.layer
        return (self.kind, layer, tuple(self.points), self.via, self.rect)

    def layers(self):
        return via_layers(self.via) if self.kind == "via" else (self.layer,)

    def editable(self):
        if self.kind == "via":
            return via_layers(self.via) in EDITABLE_VIAS
        return self.layer in EDITABLE_LAYERS

    def text(self):
        taper = " TAPER" if self.taper else ""
        (x, y) = self.points[0]
        if self.kind == "seg":
            (x2, y2) = self.points[1]
            return f"{self.layer}{taper} ( {x} {y} ) ( {x2} {y2} )"
        if self.kind == "via":
            return f"{self.layer}{taper} ( {x} {y} ) {self.via}"
        return f"{self.layer}{taper} ( {x} {y} ) RECT ( {' '.join(str(v) for v in self.rect)} )"


def parse_routing(text):
    elements = []
    for path in re.split(r"\bNEW\b", text):
        tokens = re.findall(r"\([^)]*\)|\S+", path)
        if not tokens:
            continue
        layer = tokens[0]
        taper = False
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "TAPER":
                taper = True
            elif token.startswith("("):
                values = token.strip("()").split()
                if len(values) != 2:
                    raise SystemExit(f"unexpected point {token}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and (x, y) != last:
                    elements.append(Element("seg", layer, [last, (x, y)], taper=taper))
                last = (x, y)
            elif token == "RECT":
                index += 1
                rect = tuple(int(v) for v in tokens[index].strip("()").split())
                elements.append(Element("patch", layer, [last], rect=rect, taper=taper))
            elif re.match(r"^[A-Za-z_]\w*$", token):
                bottom, top = via_layers(token)
                elements.append(Element("via", layer, [last], via=token, taper=taper))
                layer = top if layer == bottom else bottom
            else:
                raise SystemExit(f"unexpected routing token {token}")
            index += 1
    return elements


# GEOMETRY
class Geometry:
    def __init__(self, tech_lef, design):
        self.half = {layer: int(round(width * design.units)) // 2 for layer, width in layer_widths(tech_lef).items()}
        self.vias = lef_vias(tech_lef, design.units)
        self.area = {layer: area * design.units ** 2 for layer, area in layer_areas(tech_lef).items()}
        self.vias.update(def_vias(design.head))

    def boxes(self, element):
        """(layer, box) pairs of an element; a via is a point on each of its layers."""
        (x, y) = element.points[0]
        if element.kind == "seg":
            (x2, y2) = element.points[1]
            half = self.half[element.layer]
            return [(element.layer, (min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half))]
        if element.kind == "patch":
            (a, b, c, d) = element.rect
            return [(element.layer, (x + a, y + b, x + c, y + d))]
        if element.via not in self.vias:
            raise SystemExit(f"no shapes for via {element.via}")
        return [(layer, (x + a, y + b, x + c, y + d)) for layer, (a, b, c, d) in self.vias[element.via].items()]


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def graph(elements, geometry):
    shapes = [geometry.boxes(element) for element in elements]
    edges = defaultdict(set)
    for i in range(len(elements)):
        for j in range(i + 1, len(elements)):
            if any(la == lb and touch(ba, bb) for la, ba in shapes[i] for lb, bb in shapes[j]):
                edges[i].add(j)
                edges[j].add(i)
    return edges


def terminals(elements, pins, geometry):
    """Elements on each pin: a cell pin is reached by a V1 via over its M1 shape."""
    found = defaultdict(set)
    for index, element in enumerate(elements):
        if element.kind != "via" or via_layers(element.via) != ("M1", "M2"):
            continue
        (x, y) = element.points[0]
        for pin, box in pins.items():
            if touch((x, y, x, y), box):
                found[pin].add(index)
    return found


def reach(edges, starts, removed):
    seen = set(starts) - removed
    queue = deque(seen)
    while queue:
        node = queue.popleft()
        for other in edges[node]:
            if other not in seen and other not in removed:
                seen.add(other)
                queue.append(other)
    return seen


# EDITS
class Surgery:
    def __init__(self, design, geometry, pins):
        self.design = design
        self.geometry = geometry
        self.pins = pins
        self.removed = defaultdict(list)
        self.added_pins = defaultdict(list)
        self.split_into = {}
        self.cuts = defaultdict(list)
        self.left = defaultdict(list)
        self.added_shapes = defaultdict(list)
        self.edited = set()
        self.notes = []

    def pin_boxes(self, net):
        boxes = {}
        for connection in net.connections:
            key = f"{connection[0]}/{connection[1]}"
            if connection[0] == "PIN":
                raise SystemExit(f"net {net.name} reaches a port, which the ECO does not edit")
            if key not in self.pins:
                raise SystemExit(f"no pin box for {key} on net {net.name}")
            boxes[key] = self.pins[key]
        return boxes

    def new_net(self, name):
        if name in self.design.nets:
            raise SystemExit(f"net {name} exists already")
        net = Net(f"- {name} + USE SIGNAL")
        net.elements = []
        net.changed = True
        self.design.nets[name] = net
        self.design.order.append(name)
        self.edited.add(name)

    def move(self, inst, pin, source, target):
        """A pin leaves its net, or no net ("-"), for another."""
        nets = [self.design.nets[target]]
        if source != "-":
            nets.append(self.design.nets[source])
            if (inst, pin) not in nets[1].connections:
                raise SystemExit(f"{inst}/{pin} is not on net {source}")
            nets[1].connections.remove((inst, pin))
            self.left[source].append(f"{inst}/{pin}")
        if any(option.startswith("NONDEFAULTRULE") for net in nets for option in net.options):
            raise SystemExit(f"the ECO does not edit nets with a rule: {source} {target}")
        nets[0].connections.append((inst, pin))
        self.added_pins[target].append(f"{inst}/{pin}")
        for net in nets:
            net.parse()
            net.changed = True
            self.edited.add(net.name)

    def split(self, source, target, moving):
        """Moves loads to a new net with the part of the wire that serves only them, cut on M2 to M5."""
        source_net = self.design.nets[source]
        target_net = self.design.nets[target]
        elements = source_net.parse()
        edges = graph(elements, self.geometry)
        on_pin = terminals(elements, self.pin_boxes(source_net), self.geometry)
        staying = set().union(*[on_pin[key] for key in on_pin if key not in moving])
        leaving = set().union(*[on_pin[key] for key in moving if key in on_pin])
        missing = [key for key in moving if key not in on_pin]
        if missing:
            raise SystemExit(f"no wire reaches {missing} on net {source}")
        cut = set()
        while True:
            seen = reach(edges, staying, cut)
            if not seen & leaving:
                break
            path = self.path(edges, staying, leaving, cut)
            choice = None
            for node in path:
                element = elements[node]
                if element.kind != "seg" or not element.editable():
                    continue
                if self.joined(edges, on_pin, moving, cut | {node}):
                    choice = node
                    break
            if choice is None:
                raise SystemExit(f"no M2 to M5 segment of net {source} parts the moved loads from the others")
            cut.add(choice)
        kept = reach(edges, staying, cut)
        moved = reach(edges, leaving, cut) - kept
        floating = set(range(len(elements))) - kept - moved - cut
        for node in cut:
            self.removed[source].append(elements[node])
            for name in (source, target):
                self.cuts[name].extend(self.geometry.boxes(elements[node]))
        stubs = {source: [], target: []}
        for node in cut:
            for owner, nodes in ((source, kept | floating), (target, moved)):
                stubs[owner].extend(self.cut_stubs(elements, node, nodes))
        target_net.elements = target_net.parse() + [elements[node] for node in sorted(moved)] + stubs[target]
        source_net.elements = [elements[node] for node in sorted(kept | floating)] + stubs[source]
        self.added_shapes[source].extend(stubs[source])
        self.added_shapes[target].extend(stubs[target])
        if floating:
            self.notes.append(f"{source}: {len(floating)} shapes joined to neither part stay on it")
        for key in moving:
            inst, pin = key.split("/")
            source_net.connections.remove((inst, pin))
            target_net.connections.append((inst, pin))
        self.split_into[target] = source
        for net in (source_net, target_net):
            net.changed = True
            self.edited.add(net.name)
        points = [elements[node].points[0] for node in cut]
        self.notes.append(f"{source}: cut at {points}, {len(moved)} shapes move to {target}")
        return points

    def cut_stubs(self, elements, node, nodes):
        """A via on a held layer at an end of a cut segment keeps a short segment of the cut's layer,
        long enough for the layer's minimum area, pointing away from the cut."""
        segment = elements[node]
        layer = segment.layer
        stubs = []
        half = self.geometry.half[layer]
        length = max(0, int(-(-self.geometry.area.get(layer, 0) // (2 * half))) - 2 * half) + 2 * half
        for end, other in ((segment.points[0], segment.points[1]), (segment.points[1], segment.points[0])):
            for index in nodes:
                element = elements[index]
                if element.kind != "via" or element.editable() or element.points[0] != end or layer not in element.layers():
                    continue
                step_x = (end[0] > other[0]) - (end[0] < other[0])
                step_y = (end[1] > other[1]) - (end[1] < other[1])
                tip = (end[0] + step_x * length, end[1] + step_y * length)
                stubs.append(Element("seg", layer, [end, tip]))
        return stubs

    @staticmethod
    def path(edges, starts, goals, removed):
        parent = {node: None for node in starts if node not in removed}
        queue = deque(parent)
        while queue:
            node = queue.popleft()
            if node in goals:
                route = []
                while node is not None:
                    route.append(node)
                    node = parent[node]
                return list(reversed(route))
            for other in edges[node]:
                if other not in parent and other not in removed:
                    parent[other] = node
                    queue.append(other)
        return []

    @staticmethod
    def joined(edges, on_pin, moving, removed):
        groups = [nodes for key, nodes in on_pin.items() if key not in moving]
        if not groups:
            return True
        seen = reach(edges, groups[0], removed)
        return all(nodes & seen for nodes in groups[1:])

    def prune(self, name):
        """Removes the V1 vias of pins that left the net, then each shape that the removal leaves
        dangling: a via without a shape on one of its layers, a segment joined at one end only, and a
        patch on nothing. Only shapes next to a removed one are looked at again."""
        net = self.design.nets[name]
        elements = net.parse()
        geometry = self.geometry
        on_pin = terminals(elements, self.pin_boxes(net), geometry)
        held = set().union(*on_pin.values()) if on_pin else set()
        shapes = [geometry.boxes(element) for element in elements]
        neighbours = defaultdict(lambda: defaultdict(set))
        for i in range(len(elements)):
            for j in range(i + 1, len(elements)):
                for la, ba in shapes[i]:
                    for lb, bb in shapes[j]:
                        if la == lb and touch(ba, bb):
                            neighbours[i][la].add(j)
                            neighbours[j][la].add(i)
        alive = set(range(len(elements)))
        queue = deque()
        # A pin that left the net may lie under the net's M2 where the wire only passes over it; that
        # M2 goes too, so that the pin's new net can reach it, and the wire is joined again around it.
        left_boxes = [self.pins[key] for key in self.left[name]]
        for index, element in enumerate(elements):
            over_left_pin = element.editable() and any(
                layer == "M2" and touch(box, pin_box) for layer, box in shapes[index] for pin_box in left_boxes)
            stray_via = element.kind == "via" and via_layers(element.via) == ("M1", "M2") and index not in held
            if over_left_pin or stray_via:
                alive.discard(index)
                queue.extend(other for layer in neighbours[index].values() for other in layer)

        # A patch on a via joins it to nothing by itself. A via whose metal on one layer is only its
        # own patch is a dead end, and left in place it stays below the layer's minimum area.
        def served(index, other, layer):
            if elements[other].kind != "patch":
                return True
            return any(elements[third].kind != "patch" for third in neighbours[other][layer] & alive - {index})

        def dangling(index):
            element = elements[index]
            if element.kind == "via":
                bottom, top = via_layers(element.via)
                layers = [top] if index in held else [bottom, top]
                return any(not any(served(index, other, layer) for other in neighbours[index][layer] & alive)
                           for layer in layers)
            links = {other for layer in neighbours[index].values() for other in layer & alive
                     if elements[other].kind != "patch"}
            if element.kind == "patch":
                return not links
            # A segment whose links all meet it at the same end leads nowhere past that end.
            ends = [(point[0], point[1], point[0], point[1]) for point in element.points]
            met = [any(layer == element.layer and touch(box, end) for other in links
                       for layer, box in shapes[other]) for end in ends]
            return len(links) <= 1 or met.count(True) == 1 and all(
                any(layer == element.layer and touch(box, end) for layer, box in shapes[other])
                for other in links for end in [ends[met.index(True)]])

        for index in range(len(elements)):
            if any(la == lb and touch(ba, bb) for la, ba in shapes[index] for lb, bb in self.cuts[name]):
                queue.append(index)
        while queue:
            index = queue.popleft()
            # A segment or patch that touches a held shape stays, so that no held via is left with a
            # bare enclosure. A dangling via goes all the same, or its other metal is left below the
            # layer's minimum area.
            if (index not in alive or not elements[index].editable() or not dangling(index)
                    or any(elements[index] is stub for stub in self.added_shapes[name])
                    or (elements[index].kind != "via" and any(not elements[other].editable() and other in alive
                                                             for layer in neighbours[index].values() for other in layer))):
                continue
            alive.discard(index)
            queue.extend(other for layer in neighbours[index].values() for other in layer)
        for index in sorted(set(range(len(elements))) - alive):
            if not elements[index].editable():
                raise SystemExit(f"{name}: a shape on a held layer would be removed")
            self.removed[name].append(elements[index])
        net.elements = [elements[index] for index in sorted(alive)]

    def group_segments(self, name, group):
        """M2 to M5 segments of the part of the net's wire that joins the pins of a group."""
        net = self.design.nets[name]
        elements = net.parse()
        on_pin = terminals(elements, self.pin_boxes(net), self.geometry)
        seen = reach(graph(elements, self.geometry), on_pin[group[0]], set())
        return [self.geometry.boxes(elements[index])[0] for index in sorted(seen)
                if elements[index].kind == "seg" and elements[index].editable()]

    def held(self, name):
        return any(not element.editable() for element in self.design.nets[name].parse())

    def strip(self, name):
        """Takes the whole wire off a net that has none on a held layer, for the router to redo."""
        net = self.design.nets[name]
        self.removed[name].extend(net.parse())
        net.elements = []

    def components(self, name):
        """Groups of the net's pins that its wire joins, and pins that no wire reaches."""
        net = self.design.nets[name]
        elements = net.parse()
        boxes = self.pin_boxes(net)
        on_pin = terminals(elements, boxes, self.geometry)
        edges = graph(elements, self.geometry)
        groups = []
        done = set()
        for key in boxes:
            if key in done or key not in on_pin:
                continue
            seen = reach(edges, on_pin[key], set())
            group = [other for other in boxes if other in on_pin and on_pin[other] & seen]
            done.update(group)
            groups.append(group)
        bare = [key for key in boxes if key not in on_pin]
        return groups, bare


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def read_pins(path):
    pins = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 5:
            pins[unescape(fields[0])] = tuple(int(value) for value in fields[1:])
    return pins


def edit(args):
    design = Def(args.def_in)
    geometry = Geometry(args.tech_lef, design)
    surgery = Surgery(design, geometry, read_pins(args.pins))
    losing = set()
    for line in open(args.edits):
        fields = [unescape(field) for field in line.split()]
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "net":
            surgery.new_net(fields[1])
        elif fields[0] == "split":
            surgery.split(fields[1], fields[2], fields[3:])
            losing.update([fields[1], fields[2]])
        elif fields[0] == "move":
            inst, pin = fields[1].rsplit("/", 1)
            surgery.move(inst, pin, fields[2], fields[3])
            if fields[2] != "-":
                losing.add(fields[2])
        else:
            raise SystemExit(f"unknown edit '{line.strip()}'")
    # A net with wire on a held layer is edited in place. Any other edited net is routed again whole.
    stripped = set()
    for name in sorted(surgery.edited):
        if surgery.held(name):
            if name in losing or surgery.cuts[name]:
                surgery.prune(name)
        else:
            surgery.strip(name)
            stripped.add(name)
    plan = {}
    for name in sorted(surgery.edited):
        if name in stripped:
            pins = [f"{inst}/{pin}" for inst, pin in design.nets[name].connections]
            if len(pins) > 1:
                plan[name] = sorted(pins)
            continue
        groups, bare = surgery.components(name)
        if len(groups) + len(bare) <= 1:
            continue
        # Each part of the old wire is joined by its M2 to M5 segment nearest the new pins.
        targets = [centre(surgery.pins[key]) for key in bare] or [centre(surgery.pins[groups[0][0]])]
        point = (sum(x for x, _ in targets) / len(targets), sum(y for _, y in targets) / len(targets))
        anchors = []
        for group in groups:
            segments = surgery.group_segments(name, group)
            if not segments:
                raise SystemExit(f"net {name}: a part of its wire has no M2 to M5 segment to join")
            layer, box = min(segments, key=lambda item: distance(centre(item[1]), point))
            anchors.append(f"anchor:{layer}:{box[0]}:{box[1]}:{box[2]}:{box[3]}")
        plan[name] = sorted(bare) + anchors
    design.write(args.def_out)
    with open(args.plan.replace(".json", ".txt"), "w") as stream:
        for name, pins in sorted(plan.items()):
            stream.write(" ".join([name] + pins) + "\n")
    removed = {name: [element.text() for element in elements] for name, elements in surgery.removed.items()}
    json.dump({"route": plan, "removed": removed, "edited": sorted(surgery.edited), "notes": surgery.notes},
              open(args.plan, "w"), indent=1, sort_keys=True)
    for note in surgery.notes:
        print(note)
    print(f"edited nets {len(surgery.edited)}, nets to route {len(plan)}, "
          f"shapes removed {sum(len(value) for value in surgery.removed.values())}")


def cut(args):
    design = Def(args.def_in)
    geometry = Geometry(args.tech_lef, design)
    surgery = Surgery(design, geometry, read_pins(args.pins))
    surgery.new_net("cut_trial")
    for x, y in surgery.split(unescape(args.net), "cut_trial", [unescape(key) for key in args.moving]):
        print(f"cut {x} {y}")


# JOINS
# The database joins the paths of a net only where a path starts on a point of another. A new
# piece that runs along an old segment, or ends or lands a via inside one, is left floating and
# the net extracts in parts, so such pieces are trimmed and the old segments split at the joins.
def span(element):
    (x1, y1), (x2, y2) = element.points
    if x1 == x2:
        return "v", x1, min(y1, y2), max(y1, y2)
    if y1 == y2:
        return "h", y1, min(x1, x2), max(x1, x2)
    return None


def segment(layer, kind, fixed, low, high, taper):
    points = [(fixed, low), (fixed, high)] if kind == "v" else [(low, fixed), (high, fixed)]
    return Element("seg", layer, points, taper=taper)


def trim(piece, olds):
    """Parts of a new segment that no old segment of its layer and line already covers."""
    shape = span(piece)
    if shape is None:
        return [piece]
    kind, fixed, low, high = shape
    parts = [(low, high)]
    for old in olds:
        other = span(old) if old.kind == "seg" and old.layer == piece.layer and old.taper == piece.taper else None
        if not other or other[0] != kind or other[1] != fixed:
            continue
        parts = [part for start, end in parts
                 for part in ((start, min(end, other[2])), (max(start, other[3]), end)) if part[1] > part[0]]
    if parts == [(low, high)]:
        return [piece]
    return [segment(piece.layer, kind, fixed, start, end, piece.taper) for start, end in parts]


def split_at_joins(elements):
    points = defaultdict(set)
    for element in elements:
        if element.kind == "seg":
            for point in element.points:
                points[element.layer].add(point)
        elif element.kind == "via":
            for layer in via_layers(element.via):
                points[layer].add(element.points[0])
    result, splits = [], 0
    for element in elements:
        shape = span(element) if element.kind == "seg" and element.layer in EDITABLE_LAYERS else None
        if shape is None:
            result.append(element)
            continue
        kind, fixed, low, high = shape
        cuts = sorted({(x if kind == "h" else y) for x, y in points[element.layer]
                       if (y if kind == "h" else x) == fixed and low < (x if kind == "h" else y) < high})
        bounds = [low] + cuts + [high]
        result += [segment(element.layer, kind, fixed, start, end, element.taper)
                   for start, end in zip(bounds, bounds[1:])]
        splits += len(cuts)
    return result, splits


def splice(args):
    design = Def(args.def_in)
    routed = Def(args.routed)
    plan = json.load(open(args.plan))
    added = trimmed = splits = 0
    for name in plan["route"]:
        pieces = routed.nets[name].parse()
        if not pieces:
            raise SystemExit(f"the router left net {name} without wire")
        for element in pieces:
            if not element.editable():
                raise SystemExit(f"net {name}: the router used {element.layers()}")
        net = design.nets[name]
        olds = net.parse()
        kept = []
        for piece in pieces:
            parts = trim(piece, olds) if piece.kind == "seg" else [piece]
            trimmed += len(parts) != 1 or parts[0] is not piece
            kept += parts
        net.elements, count = split_at_joins(olds + kept)
        net.changed = True
        added += len(kept)
        splits += count
    design.write(args.def_out)
    print(f"spliced {added} shapes into {len(plan['route'])} nets, {trimmed} trimmed where they ran along "
          f"old wire, old and new segments split at {splits} joins")


def compare(args):
    """Shapes of each layer that the edit removed or added, over the whole layout, and the shapes on
    held layers that now belong to another net."""
    before = Def(args.before)
    after = Def(args.after)
    old_shapes = defaultdict(int)
    new_shapes = defaultdict(int)
    old_owner = {}
    nets = 0
    for name in sorted(set(before.nets) | set(after.nets)):
        old = before.nets.get(name)
        new = after.nets.get(name)
        if old and new and old.routing == new.routing:
            continue
        old_keys = [element.key() for element in old.parse()] if old else []
        new_keys = [element.key() for element in new.parse()] if new else []
        if sorted(old_keys) != sorted(new_keys):
            nets += 1
        for key in old_keys:
            old_shapes[key] += 1
            old_owner[key] = name
        for key in new_keys:
            new_shapes[key] += 1
    counts = defaultdict(lambda: [0, 0])
    for key in set(old_shapes) | set(new_shapes):
        difference = new_shapes[key] - old_shapes[key]
        counts[layer_name(key)][0 if difference < 0 else 1] += abs(difference)
    moved = defaultdict(int)
    for name in sorted(set(after.nets)):
        new = after.nets[name]
        old = before.nets.get(name)
        if old and old.routing == new.routing:
            continue
        for element in new.parse():
            key = element.key()
            if layer_name(key) in args.held and old_owner.get(key, name) != name:
                moved[layer_name(key)] += 1
    print(f"{'layer':8} {'removed':>8} {'added':>8} {'other net':>10}")
    for layer in sorted(set(counts) | set(moved)):
        print(f"{layer:8} {counts[layer][0]:8d} {counts[layer][1]:8d} {moved[layer]:10d}")
    print(f"nets with changed wires {nets}")
    held = [layer for layer in args.held if sum(counts[layer])]
    if held:
        print(f"MISS shapes changed on held layers {held}")
        return 1
    return 0


def layer_name(key):
    kind, layer, points, via, rect = key
    if kind == "via":
        bottom, _ = via_layers(via)
        return f"V{bottom[1:]}"
    return layer


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("edit")
    command.add_argument("def_in")
    command.add_argument("edits")
    command.add_argument("pins")
    command.add_argument("def_out")
    command.add_argument("plan")
    command.add_argument("--tech-lef", required=True)
    command = commands.add_parser("cut")
    command.add_argument("def_in")
    command.add_argument("net")
    command.add_argument("pins")
    command.add_argument("moving", nargs="+")
    command.add_argument("--tech-lef", required=True)
    command = commands.add_parser("splice")
    command.add_argument("def_in")
    command.add_argument("routed")
    command.add_argument("plan")
    command.add_argument("def_out")
    command = commands.add_parser("compare")
    command.add_argument("before")
    command.add_argument("after")
    command.add_argument("--held", nargs="*", default=["M1", "V5", "M6", "V6", "M7"])
    args = parser.parse_args()
    if args.command == "edit":
        edit(args)
    elif args.command == "cut":
        cut(args)
    elif args.command == "splice":
        splice(args)
    else:
        sys.exit(compare(args))


if __name__ == "__main__":
    main()
