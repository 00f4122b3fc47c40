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


# The checked part of a window is cut with whole shapes around it, so the window is found from the
# median of its small shapes (vias and cell pins), which lie evenly over it.
def window_of(path, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    xs, ys = [], []
    for layer in layout.layer_indexes():
        shapes = layout.top_cell().begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            if box.width() * layout.dbu < 1.0 and box.height() * layout.dbu < 1.0:
                xs.append(box.center().x * layout.dbu)
                ys.append(box.center().y * layout.dbu)
            shapes.next()
    if not xs:
        sys.exit(f"error: no shapes in {path}")
    xs.sort()
    ys.sort()
    return int(xs[len(xs) // 2] // pitch_x), int(ys[len(ys) // 2] // pitch_y)


# Every marker that the sign-off runs saw lies in a rule that stock blocks break too (their drc
# check passed), so a rule of the whole-die report outside that set needs a look.
def full_die(report_path, runs):
    stock = set()
    for run in runs:
        with open(os.path.join(run, "drc", "violations.txt")) as handle:
            stock |= {line.split()[0] for line in handle if line.strip()}
    with open(report_path) as handle:
        text = handle.read()
    if "<report-database>" not in text:
        sys.exit(f"error: {report_path} is not a KLayout report")
    items = text.split("<items>", 1)[1] if "<items>" in text else ""
    counts = collections.Counter(re.findall(r"<item>\s*(?:<tags/>\s*)?<category>'?([^<']+)'?</category>", items))
    if items.count("<item>") != sum(counts.values()):
        sys.exit(f"error: read {sum(counts.values())} of {items.count('<item>')} markers in {report_path}")
    print(f"{'rule':<20} {'markers':>8}  in sign-off windows")
    for rule, count in sorted(counts.items()):
        print(f"{rule:<20} {count:>8}  {'yes' if rule in stock else 'NO'}")
    print(f"FIGURE drc_full_markers {sum(counts.values())}")
    new = sorted(set(counts) - stock)
    for rule in new:
        print(f"MISS rule {rule} has {counts[rule]} markers over the die and none in the sign-off windows")
    return bool(new)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="routed DEF, for the die size")
    parser.add_argument("runs", nargs="+", help="output folders of 'signoff run --only drc'")
    parser.add_argument("--cache", help="JSON file that keeps the windows of runs already read")
    parser.add_argument("--full", help="KLayout report of the flow's deck over the whole die")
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
    for run in args.runs:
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
            windows = {window_of(path, pitch_x, pitch_y) for path in files}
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
    if args.full:
        failed |= full_die(args.full, args.runs)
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
