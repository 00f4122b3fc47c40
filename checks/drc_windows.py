#!/usr/bin/env python3
"""Which DRC windows of the die each sign-off run checked, and how many each added."""
import argparse
import collections
import glob
import json
import math
import os
import re
import sys

import klayout.db as db


def die_size(def_path):
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = map(int, match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    sys.exit(f"error: no DIEAREA in {def_path}")


# A window is cut with every shape near it whole, so its small shapes (vias and cell pins) lie in the
# window and a margin of about a micron around it, and those of the cells across its edge a little
# further out. Of the windows around the median shape, the one whose box with that margin holds the
# most small shapes is taken.
MARGIN_UM = 1.1


def window_of(path, pitch_x, pitch_y, columns, lines):
    layout = db.Layout()
    layout.read(path)
    centers = []
    for layer in layout.layer_indexes():
        shapes = layout.top_cell().begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            if box.width() * layout.dbu < 1.0 and box.height() * layout.dbu < 1.0:
                centers.append((box.center().x * layout.dbu, box.center().y * layout.dbu))
            shapes.next()
    if not centers:
        sys.exit(f"error: no shapes in {path}")
    xs = sorted(x for x, _ in centers)
    ys = sorted(y for _, y in centers)
    column, line = int(xs[len(xs) // 2] // pitch_x), int(ys[len(ys) // 2] // pitch_y)

    def held(x, y):
        left, bottom = x * pitch_x - MARGIN_UM, y * pitch_y - MARGIN_UM
        right, top = (x + 1) * pitch_x + MARGIN_UM, (y + 1) * pitch_y + MARGIN_UM
        return sum(left <= cx <= right and bottom <= cy <= top for cx, cy in centers)

    candidates = [(x, y) for x in range(column - 1, column + 2) for y in range(line - 1, line + 2)
                  if 0 <= x < columns and 0 <= y < lines]
    return max(candidates, key=lambda window: held(*window))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="routed DEF, for the die size")
    parser.add_argument("runs", nargs="+", help="output folders of 'signoff run --only drc'")
    parser.add_argument("--cache", help="JSON file that keeps the windows of runs already read")
    args = parser.parse_args()

    width, height = die_size(args.def_path)
    columns, lines = math.ceil(width / 10), math.ceil(height / 10)
    pitch_x, pitch_y = width / columns, height / lines
    cache = {}
    if args.cache and os.path.exists(args.cache):
        with open(args.cache) as handle:
            cache = json.load(handle)

    checked = set()
    failed = False
    print(f"{'run':<24} {'verdict':<8} {'markers':>7} {'windows':>7} {'added':>5} {'total':>5}")
    def order(run):
        # The default draw first, then the seeds in their numeric order.
        match = re.search(r"seed(\d+)$", run.rstrip("/"))
        return (1, int(match.group(1))) if match else (0, 0)

    for run in sorted(args.runs, key=order):
        with open(os.path.join(run, "report.json")) as handle:
            report = json.load(handle)
        drc = report["checks"].get("drc")
        if drc is None:
            sys.exit(f"error: {run} has no drc check")
        markers = drc["figures"]["drc_violations"]["value"]
        if run not in cache:
            files = glob.glob(os.path.join(run, "drc", "window*.gds"))
            if not files:
                sys.exit(f"error: no window files in {run}/drc")
            windows = {window_of(path, pitch_x, pitch_y, columns, lines) for path in files}
            if len(windows) != len(files):
                sys.exit(f"error: {len(files)} window files of {run} map to {len(windows)} windows")
            cache[run] = sorted(windows)
        windows = {tuple(window) for window in cache[run]}
        added = len(windows - checked)
        checked |= windows
        failed |= drc["status"] != "pass" or markers != 0
        print(f"{os.path.basename(run.rstrip('/')):<24} {drc['status']:<8} {markers:>7} {len(windows):>7} {added:>5} {len(checked):>5}")

    if args.cache:
        with open(args.cache, "w") as handle:
            json.dump(cache, handle)
    missing = sorted(set((x, y) for x in range(columns) for y in range(lines)) - checked)
    print(f"FIGURE drc_windows_checked {len(checked)}")
    print(f"FIGURE drc_windows_total {columns * lines}")
    if missing:
        print("unchecked windows (column, line):", " ".join(f"{x},{y}" for x, y in missing))
    if failed:
        print("MISS a run failed its DRC check or found markers outside the stock rules")
        sys.exit(1)
    sys.exit(0 if not missing else 2)


if __name__ == "__main__":
    main()
