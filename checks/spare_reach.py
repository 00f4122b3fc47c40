#!/usr/bin/env python3
"""Largest distance from a point of the core, outside the SRAMs, to the nearest spare cell of each kind."""
import argparse
import re
import sys

import numpy


def read_def(path):
    units = 1000
    core = None
    cells = {}
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y = int(words[3]), int(words[4])
                count, step = int(words[7]), int(words[11])
                box = (x, y, x + count * step, y)
                core = box if core is None else (min(core[0], box[0]), min(core[1], box[1]),
                                                  max(core[2], box[2]), max(core[3], box[3]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name, master, x, y = match.groups()
                    cells[name] = (master, int(x) / units, int(y) / units)
    if core is None:
        sys.exit(f"{path}: no rows")
    return units, [value / units for value in core], cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spares", help="the ECO stage's list of spare cells")
    parser.add_argument("--step", type=float, default=1.0, help="um between the points")
    parser.add_argument("--macro", nargs=3, action="append", default=[], metavar=("MASTER", "WIDTH", "HEIGHT"))
    args = parser.parse_args()

    units, core, cells = read_def(args.def_file)
    core[3] += 0.27
    sizes = {master: (float(width), float(height)) for master, width, height in args.macro}
    macros = [(x, y, x + sizes[master][0], y + sizes[master][1]) for master, x, y in cells.values() if master in sizes]
    if len(macros) == 0:
        sys.exit("no SRAM of the given masters is placed")
    kinds = {}
    for line in open(args.spares).read().splitlines()[1:]:
        name, master = line.split()
        kind = name.rsplit("_", 1)[1]
        if name not in cells:
            sys.exit(f"spare {name} is not in {args.def_file}")
        kinds.setdefault(kind, []).append(cells[name][1:])
    if not kinds:
        sys.exit(f"{args.spares}: no spare cells")

    xs = numpy.arange(core[0], core[2], args.step)
    ys = numpy.arange(core[1], core[3], args.step)
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    free = numpy.ones(grid_x.shape, dtype=bool)
    for x0, y0, x1, y1 in macros:
        free &= ~((grid_x >= x0) & (grid_x <= x1) & (grid_y >= y0) & (grid_y <= y1))
    points_x, points_y = grid_x[free], grid_y[free]
    print(f"points: {points_x.size} at {args.step} um outside {len(macros)} SRAMs")
    for kind in sorted(kinds):
        spots = numpy.array(kinds[kind])
        nearest = numpy.full(points_x.shape, numpy.inf)
        for x, y in spots:
            nearest = numpy.minimum(nearest, numpy.abs(points_x - x) + numpy.abs(points_y - y))
        print(f"FIGURE spare_reach_{kind}_um {nearest.max():.1f}  ({len(spots)} cells, Manhattan distance)")


if __name__ == "__main__":
    main()
