#!/usr/bin/env python3
"""M1 of a metal-only ECO: no M1 wire changes, and every V1 via added or removed has its M1 enclosure
inside the M1 shapes of a pin of its own net, so that the M1 mask stays as it was."""
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from metal_wires import Def, Geometry, via_layers  # noqa: E402


# CELL PINS
def read_macros(paths, units):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None and layer == "M1":
                values = [round(float(value) * units) for value in words[1:5]]
                macro["pins"][pin].append(tuple(values))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def read_components(head):
    section = head[head.index("\nCOMPONENTS"):head.index("END COMPONENTS")]
    cells = {}
    pattern = r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for name, master, x, y, orientation in re.findall(pattern, section):
        cells[name.replace("\\", "")] = (master, int(x), int(y), orientation)
    return cells


def place(rect, size, x, y, orientation):
    (a, b, c, d), (width, height) = rect, size
    if orientation == "N":
        box = (a, b, c, d)
    elif orientation == "S":
        box = (width - c, height - d, width - a, height - b)
    elif orientation == "FN":
        box = (width - c, b, width - a, d)
    elif orientation == "FS":
        box = (a, height - d, c, height - b)
    else:
        raise SystemExit(f"orientation {orientation} is not handled")
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def pin_shapes(design, cells, macros, net):
    shapes = []
    for inst, pin in net.connections:
        if inst == "PIN":
            continue
        master, x, y, orientation = cells[inst]
        macro = macros.get(master)
        if macro is None:
            continue
        shapes += [place(rect, macro["size"], x, y, orientation) for rect in macro["pins"].get(pin, [])]
    return shapes


# CONTAINMENT
def subtract(box, cutter):
    (a, b, c, d), (e, f, g, h) = box, cutter
    if e >= c or g <= a or f >= d or h <= b:
        return [box]
    pieces = []
    if f > b:
        pieces.append((a, b, c, f))
    if h < d:
        pieces.append((a, h, c, d))
    top, bottom = min(d, h), max(b, f)
    if e > a:
        pieces.append((a, bottom, e, top))
    if g < c:
        pieces.append((g, bottom, c, top))
    return pieces


def inside(box, shapes):
    rest = [box]
    for shape in shapes:
        rest = [piece for part in rest for piece in subtract(part, shape)]
        if not rest:
            return True
    return False


def m1_keys(net):
    wires, vias = [], []
    for element in net.parse():
        if element.kind == "via":
            if "M1" in via_layers(element.via):
                vias.append(element)
        elif element.layer == "M1":
            wires.append(element.key())
    return wires, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", required=True, help="a glob of cell LEFs")
    args = parser.parse_args()

    before, after = Def(args.before), Def(args.after)
    geometry = Geometry(args.tech_lef, after)
    cell_lefs = sorted({path for pattern in args.cell_lef for path in glob.glob(pattern)})
    if not cell_lefs:
        sys.exit(f"MISS no cell LEF matches {args.cell_lef}")
    macros = read_macros(cell_lefs, after.units)
    designs = {"removed": (before, read_components(before.head)), "added": (after, read_components(after.head))}

    misses = []
    counts = {"removed": 0, "added": 0}
    places = {"removed": 0, "added": 0}
    everywhere = {}
    wires_changed = 0
    for name in sorted(set(before.nets) | set(after.nets)):
        old, new = before.nets.get(name), after.nets.get(name)
        if old and new and old.routing == new.routing:
            continue
        old_wires, old_vias = m1_keys(old) if old else ([], [])
        new_wires, new_vias = m1_keys(new) if new else ([], [])
        if sorted(old_wires) != sorted(new_wires):
            wires_changed += 1
            misses.append(f"M1 wires of net {name} changed")
        for via in old_vias:
            everywhere[via.key()] = everywhere.get(via.key(), 0) - 1
        for via in new_vias:
            everywhere[via.key()] = everywhere.get(via.key(), 0) + 1
        old_keys = [via.key() for via in old_vias]
        new_keys = [via.key() for via in new_vias]
        changed = {"removed": [via for via in old_vias if old_keys.count(via.key()) > new_keys.count(via.key())],
                   "added": [via for via in new_vias if new_keys.count(via.key()) > old_keys.count(via.key())]}
        for kind, vias in changed.items():
            if not vias:
                continue
            design, cells = designs[kind]
            net = new if kind == "added" else old
            shapes = pin_shapes(design, cells, macros, net)
            for via in vias:
                counts[kind] += 1
                boxes = [box for layer, box in geometry.boxes(via) if layer == "M1"]
                if not boxes:
                    misses.append(f"via {via.via} of net {name} has no M1 shape")
                for box in boxes:
                    if not inside(box, shapes):
                        x, y = via.points[0]
                        misses.append(f"{kind} via {via.via} of net {name} at {x / after.units:.3f} "
                                      f"{y / after.units:.3f} reaches beyond its pins' M1")

    for difference in everywhere.values():
        places["added" if difference > 0 else "removed"] += abs(difference)
    print(f"FIGURE m1_vias_added {counts['added']} on their nets, {places['added']} at new places")
    print(f"FIGURE m1_vias_removed {counts['removed']} from their nets, {places['removed']} from their places")
    print(f"FIGURE m1_nets_with_wire_changes {wires_changed}")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        return 1
    print("held M1: no wire changed, and every V1 via added or removed lies inside its pins' M1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
