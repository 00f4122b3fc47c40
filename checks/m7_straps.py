#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict

LAYER = "M7"
SUPPLY_NETS = ("VDD", "VSS")
SHOWN = 3  # differences printed in each direction
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_OPTIONS = {"VOLTAGE", "SOURCE", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY"}


class DefError(Exception):
    pass


# READING

def tokens(lines):
    for number, line in lines:
        if line.lstrip().startswith("#"):
            continue
        for word in line.split():
            if len(word) > 1 and word.endswith(";"):
                yield word[:-1], number
                yield ";", number
            else:
                yield word, number


def statements(lines):
    statement = []
    for word, number in tokens(lines):
        if word == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append((word, number))
    if statement:
        raise DefError(f"line {statement[0][1]}: statement without ';'")


def read_sections(path):
    units = 0
    routing_layers = set()
    vias, special = [], []
    section = None
    with open(path, errors="replace") as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if section is not None:
                if words[:2] == ["END", section]:
                    if section == "SPECIALNETS":
                        return units, routing_layers, vias, special
                    section = None
                else:
                    (vias if section == "VIAS" else special).append((number, line))
            elif words[0] == "UNITS" and len(words) >= 4:
                units = int(words[3])
            elif words[0] == "TRACKS" and "LAYER" in words:
                at = words.index("LAYER") + 1
                routing_layers.update(word for word in words[at:] if word != ";")
            elif words[0] in ("VIAS", "SPECIALNETS"):
                section = words[0]
    if section == "SPECIALNETS":
        raise DefError("SPECIALNETS has no END")
    raise DefError("no SPECIALNETS section")


def number(word, line):
    try:
        return int(word)
    except ValueError:
        try:
            value = float(word)
        except ValueError:
            raise DefError(f"line {line}: '{word}' is not a number") from None
        if value != int(value):
            raise DefError(f"line {line}: '{word}' is not a whole number of database units")
        return int(value)


def point(words, index, previous):
    if words[index][0] != "(":
        raise DefError(f"line {words[index][1]}: expected '(' at '{words[index][0]}'")
    close = index + 1
    while close < len(words) and words[close][0] != ")":
        close += 1
    values = [word for word, _ in words[index + 1:close]]
    line = words[index][1]
    if close == len(words) or len(values) not in (2, 3):
        raise DefError(f"line {line}: cannot read point ( {' '.join(values)} )")
    x = previous[0] if values[0] == "*" and previous else number(values[0], line)
    y = previous[1] if values[1] == "*" and previous else number(values[1], line)
    extension = number(values[2], line) if len(values) == 3 else 0
    return (x, y, extension), close + 1


# Coordinates are kept doubled from here on, so that half a wire width stays a whole number.

def transform(rect, orient, line):
    x0, y0, x1, y1 = rect
    if orient == "N":
        return rect
    if orient == "S":
        return (-x1, -y1, -x0, -y0)
    if orient == "W":
        return (-y1, x0, -y0, x1)
    if orient == "E":
        return (y0, -x1, y1, -x0)
    if orient == "FN":
        return (-x1, y0, -x0, y1)
    if orient == "FS":
        return (x0, -y1, x1, -y0)
    raise DefError(f"line {line}: via orientation {orient} is not handled")


def bounding(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


def read_vias(lines, routing_layers):
    vias = {}  # name -> (routing layers, M7 rect or None)
    for statement in statements(lines):
        words = [word for word, _ in statement]
        line = statement[0][1]
        if words[0] != "-" or len(words) < 2:
            raise DefError(f"line {line}: cannot read via '{' '.join(words[:4])}'")
        options = {}
        shapes = defaultdict(list)
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise DefError(f"line {line}: unexpected '{words[index]}' in via {words[1]}")
            key = words[index + 1]
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            values = words[index + 2:end]
            if key in ("RECT", "POLYGON"):
                layer = values[0]
                coords = [number(word, line) * 2 for word in values if word not in ("(", ")", layer)]
                if len(coords) < 4 or len(coords) % 2:
                    raise DefError(f"line {line}: cannot read {key} of via {words[1]}")
                xs, ys = coords[0::2], coords[1::2]
                shapes[layer].append((min(xs), min(ys), max(xs), max(ys)))
            else:
                options[key] = values
            index = end
        if "LAYERS" in options:
            bottom, _, top = options["LAYERS"]
            metals = {bottom, top}
            rect = None
            if LAYER in metals:
                rect = generated_rect(options, top == LAYER, line)
        else:
            metals = {layer for layer in shapes if layer in routing_layers}
            rect = bounding(shapes[LAYER]) if shapes.get(LAYER) else None
        if len(metals) != 2:
            raise DefError(f"line {line}: via {words[1]} does not join two routing layers")
        vias[words[1]] = (metals, rect)
    return vias


def generated_rect(options, top, line):
    try:
        cut_x, cut_y = (number(word, line) for word in options["CUTSIZE"])
        space_x, space_y = (number(word, line) for word in options["CUTSPACING"])
        enclosure = [number(word, line) for word in options["ENCLOSURE"]]
        rows, columns = (number(word, line) for word in options.get("ROWCOL", ["1", "1"]))
        origin = [number(word, line) for word in options.get("ORIGIN", ["0", "0"])]
        offset = [number(word, line) for word in options.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError):
        raise DefError(f"line {line}: cannot read a generated via") from None
    side = 2 if top else 0
    span_x = columns * cut_x + (columns - 1) * space_x + 2 * enclosure[side]
    span_y = rows * cut_y + (rows - 1) * space_y + 2 * enclosure[side + 1]
    centre_x = 2 * (origin[0] + offset[side])
    centre_y = 2 * (origin[1] + offset[side + 1])
    return (centre_x - span_x, centre_y - span_y, centre_x + span_x, centre_y + span_y)


class Net:
    def __init__(self, name):
        self.name = name
        self.use = ""
        self.shapes = []  # M7 rects
        self.vias = []  # (via name, M7 rect, line)


def segment_rect(start, end, width, line):
    (x0, y0, e0), (x1, y1, e1) = start, end
    if x0 != x1 and y0 != y1:
        raise DefError(f"line {line}: diagonal {LAYER} segment ( {x0} {y0} ) ( {x1} {y1} )")
    if (x0, y0) > (x1, y1):
        (x0, y0, e0), (x1, y1, e1) = (x1, y1, e1), (x0, y0, e0)
    if x0 == x1 and y0 != y1:
        return (2 * x0 - width, 2 * (y0 - e0), 2 * x0 + width, 2 * (y1 + e1))
    return (2 * (x0 - e0), 2 * y0 - width, 2 * (x1 + e1), 2 * y0 + width)


def read_routing(net, words, index, vias):
    while True:
        layer, line = words[index]
        width = number(words[index + 1][0], line)
        index += 2
        while index + 1 < len(words) and words[index][0] == "+" and words[index + 1][0] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        if index >= len(words) or words[index][0] != "(":
            raise DefError(f"line {line}: {layer} wire without a point")
        previous = None
        while index < len(words):
            word, line = words[index]
            if word == "(":
                current, index = point(words, index, previous)
                if previous is not None and layer == LAYER:
                    net.shapes.append(segment_rect(previous, current, width, line))
                previous = current
            elif word == "MASK":
                index += 2
            elif word in ("NEW", "+"):
                break
            else:
                if word not in vias:
                    raise DefError(f"line {line}: via {word} is not defined in VIAS")
                if previous is None:
                    raise DefError(f"line {line}: via {word} without a point")
                index += 1
                orient = "N"
                if index < len(words) and words[index][0] in ORIENTS:
                    orient = words[index][0]
                    index += 1
                places = [(0, 0)]
                if index < len(words) and words[index][0] == "DO":
                    try:
                        columns, rows = number(words[index + 1][0], line), number(words[index + 3][0], line)
                        step_x, step_y = number(words[index + 5][0], line), number(words[index + 6][0], line)
                    except IndexError:
                        raise DefError(f"line {line}: cannot read via array of {word}") from None
                    places = [(c * step_x, r * step_y) for c in range(columns) for r in range(rows)]
                    index += 7
                metals, rect = vias[word]
                if rect is not None:
                    rect = transform(rect, orient, line)
                    for dx, dy in places:
                        x, y = 2 * (previous[0] + dx), 2 * (previous[1] + dy)
                        net.vias.append((word, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), line))
                if layer not in metals:
                    raise DefError(f"line {line}: via {word} does not reach {layer}")
                layer = (metals - {layer}).pop()
        if index >= len(words) or words[index][0] == "+":
            return index
        index += 1


def read_special_net(words, vias):
    if words[0][0] != "-" or len(words) < 2:
        raise DefError(f"line {words[0][1]}: cannot read special net '{words[0][0]}'")
    net = Net(words[1][0].replace("\\", ""))
    index = 2
    while index < len(words) and words[index][0] == "(":
        while words[index][0] != ")":
            index += 1
        index += 1
    while index < len(words):
        word, line = words[index]
        key = words[index + 1][0] if index + 1 < len(words) else ""
        if word != "+":
            raise DefError(f"line {line}: unexpected '{word}' in special net {net.name}")
        if key in ("ROUTED", "FIXED", "COVER"):
            index = read_routing(net, words, index + 2, vias)
        elif key == "SHIELD":
            index = read_routing(net, words, index + 3, vias)
        elif key == "USE":
            net.use = words[index + 2][0]
            index += 3
        elif key == "RECT":
            layer = words[index + 2][0]
            index += 3
            if words[index][0] == "+" and words[index + 1][0] == "MASK":
                index += 3
            first, index = point(words, index, None)
            second, index = point(words, index, first)
            if layer == LAYER:
                xs, ys = (2 * first[0], 2 * second[0]), (2 * first[1], 2 * second[1])
                net.shapes.append((min(xs), min(ys), max(xs), max(ys)))
        elif key == "POLYGON" and words[index + 2][0] == LAYER:
            raise DefError(f"line {line}: {LAYER} polygon in {net.name} is not handled")
        elif key == "VIA":
            name = words[index + 2][0]
            if name not in vias:
                raise DefError(f"line {line}: via {name} is not defined in VIAS")
            index += 3
            orient = "N"
            if words[index][0] in ORIENTS:
                orient = words[index][0]
                index += 1
            metals, rect = vias[name]
            while index < len(words) and words[index][0] == "(":
                place, index = point(words, index, None)
                if rect is not None:
                    moved = transform(rect, orient, line)
                    x, y = 2 * place[0], 2 * place[1]
                    net.vias.append((name, (moved[0] + x, moved[1] + y, moved[2] + x, moved[3] + y), line))
        elif key in NET_OPTIONS or key == "POLYGON":
            index += 2
            while index < len(words) and words[index][0] != "+":
                index += 1
        else:
            raise DefError(f"line {line}: unknown option '+ {key}' in special net {net.name}")
    return net


def read_def(path):
    try:
        units, routing_layers, via_lines, special_lines = read_sections(path)
        if not units:
            raise DefError("no UNITS DISTANCE MICRONS")
        vias = read_vias(via_lines, routing_layers)
        nets = {}
        for statement in statements(special_lines):
            net = read_special_net(statement, vias)
            if net.name in SUPPLY_NETS or net.use in ("POWER", "GROUND"):
                nets[net.name] = net
    except OSError as error:
        raise SystemExit(f"error: cannot read {path}: {error.strerror}")
    except DefError as error:
        raise SystemExit(f"error: {path}: {error}")
    for name in SUPPLY_NETS:
        if name not in nets:
            raise SystemExit(f"error: {path}: SPECIALNETS has no {name}")
    return units, nets


# STRAPS

def merge(rects):
    """Join touching pieces of one strap, so that a strap written in several segments compares as one."""
    groups = defaultdict(list)
    for x0, y0, x1, y1 in rects:
        if y1 - y0 >= x1 - x0:
            groups[("x", x0, x1)].append((y0, y1))
        else:
            groups[("y", y0, y1)].append((x0, x1))
    straps = set()
    for (axis, low, high), spans in groups.items():
        spans.sort()
        start, end = spans[0]
        for span_start, span_end in spans[1:] + [(None, None)]:
            if span_start is not None and span_start <= end:
                end = max(end, span_end)
                continue
            straps.add((low, start, high, end) if axis == "x" else (start, low, end, high))
            start, end = span_start, span_end
    return straps


def inside(rect, straps):
    return any(s[0] <= rect[0] and s[1] <= rect[1] and rect[2] <= s[2] and rect[3] <= s[3] for s in straps)


def describe(rect, units):
    x0, y0, x1, y1 = (value / 2 / units for value in rect)
    if y1 - y0 >= x1 - x0:
        return f"x {(x0 + x1) / 2:.3f} um, y {y0:.3f} to {y1:.3f} um, {x1 - x0:.3f} um wide"
    return f"y {(y0 + y1) / 2:.3f} um, x {x0:.3f} to {x1:.3f} um, {y1 - y0:.3f} um wide"


def nearest(rect, straps, units):
    vertical = rect[3] - rect[1] >= rect[2] - rect[0]
    same = [s for s in straps if (s[3] - s[1] >= s[2] - s[0]) == vertical]
    if not same:
        return ""
    axis = (0, 2) if vertical else (1, 3)
    centre = rect[axis[0]] + rect[axis[1]]
    closest = min(same, key=lambda s: abs(s[axis[0]] + s[axis[1]] - centre))
    return f" (nearest: {describe(closest, units)})"


def main():
    parser = argparse.ArgumentParser(description=f"{LAYER} supply straps of a DEF against a reference DEF")
    parser.add_argument("reference")
    parser.add_argument("checked")
    args = parser.parse_args()

    reference_units, reference = read_def(args.reference)
    checked_units, checked = read_def(args.checked)
    if reference_units != checked_units:
        raise SystemExit(f"error: database units differ ({reference_units} and {checked_units})")
    units = reference_units

    straps = {}
    for label, path, nets in (("reference", args.reference, reference), ("checked", args.checked, checked)):
        straps[label] = {name: merge(net.shapes) for name, net in nets.items()}
        if not any(straps[label].values()):
            raise SystemExit(f"error: {path}: no {LAYER} shape on any supply net")

    missing, extra, loose = [], [], []
    for name in sorted(set(reference) | set(checked)):
        old = straps["reference"].get(name, set())
        new = straps["checked"].get(name, set())
        old_vias = len(reference[name].vias) if name in reference else 0
        new_vias = checked[name].vias if name in checked else []
        print(f"{name}: reference {len(old)} {LAYER} straps, {old_vias} vias on {LAYER}; "
              f"checked {len(new)} {LAYER} straps, {len(new_vias)} vias on {LAYER}")
        missing += [(name, rect, nearest(rect, new, units)) for rect in sorted(old - new)]
        extra += [(name, rect, nearest(rect, old, units)) for rect in sorted(new - old)]

        # A via row follows the M6 straps, which the grade may redraw, so only its M7 cover is held.
        for via, rect, line in new_vias:
            if not inside(rect, new):
                loose.append((name, via, rect, line))

    if not (missing or extra or loose):
        print(f"{LAYER} STRAPS MATCH")
        return 0
    for name, rect, hint in missing[:SHOWN]:
        print(f"MISS {name} {LAYER} strap at {describe(rect, units)} is not in the checked DEF{hint}")
    for name, rect, hint in extra[:SHOWN]:
        print(f"MISS {name} {LAYER} strap at {describe(rect, units)} is not in the reference{hint}")
    for name, via, rect, line in loose[:SHOWN]:
        x, y = (rect[0] + rect[2]) / 4 / units, (rect[1] + rect[3]) / 4 / units
        print(f"MISS {name} via {via} at {x:.3f} {y:.3f} um (line {line}) reaches beyond the {LAYER} straps of {name}")
    print(f"MISS {LAYER} straps: {len(missing)} missing from the checked DEF, {len(extra)} not in the reference, "
          f"{len(loose)} vias off the straps")
    return 1


if __name__ == "__main__":
    sys.exit(main())
