#!/usr/bin/env python3
import argparse
import sys

import deflib

STRAP_LAYER = "M7"


def vertical_straps(design, net):
    straps = []
    for layer, _, wire in net["wires"]:
        if layer != STRAP_LAYER:
            continue
        for (x0, y0), (x1, y1) in zip(wire, wire[1:]):
            if x0 == x1 and y0 != y1:
                straps.append((x0, min(y0, y1), max(y0, y1)))
    for layer, rect in net["rects"]:
        if layer == STRAP_LAYER and rect.height > rect.width:
            straps.append(((rect.x0 + rect.x1) // 2, rect.y0, rect.y1))
    return sorted(set(straps))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=20.0, help="pitch of one net's M8 straps, um")
    parser.add_argument("--offset", type=float, help="height of the first VDD strap over the die's lower edge, um")
    parser.add_argument("--no-table", action="store_true", help="leave out the [power] line, to paste under it")
    args = parser.parse_args()
    offset = args.pitch / 4 if args.offset is None else args.offset

    design = deflib.read_def(args.def_file)
    supplies = {name: net for name, net in design.special_nets.items() if net["use"] in ("POWER", "GROUND")}
    if not supplies:
        print(f"error: {args.def_file} has no supply nets")
        return 1

    # The chip's M8 straps alternate, with VSS half a pitch above VDD.
    lines = [] if args.no_table else ["[power]"]
    for name, net in sorted(supplies.items(), key=lambda item: item[1]["use"], reverse=True):
        start = offset + (args.pitch / 2 if net["use"] == "GROUND" else 0.0)
        heights = []
        y = design.um(design.die.y0) + start
        while y <= design.um(design.die.y1):
            heights.append(y)
            y += args.pitch
        points = []
        for x, y0, y1 in vertical_straps(design, net):
            points += [(design.um(x), y) for y in heights if design.um(y0) <= y <= design.um(y1)]
        if not points:
            print(f"error: no {STRAP_LAYER} strap of {name} crosses an M8 strap")
            return 1
        entries = ",\n".join(f'  ["{STRAP_LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{name} = [\n{entries},\n]")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
