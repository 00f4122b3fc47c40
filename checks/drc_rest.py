#!/usr/bin/env python3
"""The flow's DRC deck, unchanged, on each die window that no sign-off DRC draw has checked.

Each window is cut out of the final GDS flat, with every shape that reaches into the window or a
margin around it kept whole, and the deck runs on the cut. A marker counts when it touches the
window itself; those in the margin belong to the cut's edge and to the neighbouring windows. The
rules of the counted markers are then held to the rules that the sign-off runs found in the
windows that they checked, which sign-off takes as broken by stock blocks too.

This is the project's own check, standing in for sign-off on the windows that its draws leave out.
It fails on any marker in another rule, on a deck that stops or leaves no report, and on a window
list that it cannot read.
"""
import argparse
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The cut reaches MARGIN_UM beyond the window. The deck's widest rule, ACTIVE.LUP.1, looks 30 um
# for a well or substrate tap, so a cut that narrow can leave devices with no tap near them. A window
# with a marker in such a rule is cut again with WIDE_MARGIN_UM, and that run stands for the window.
MARGIN_UM = 2.0
WIDE_MARGIN_UM = 31.0
WIDE_RULES = {"ACTIVE.LUP.1"}


def die_size(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = map(int, match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    sys.exit(f"error: no UNITS or DIEAREA in {def_path}")


def stock_rules(runs):
    """Rules of the markers that the sign-off runs reported and passed as stock."""
    rules = set()
    for run in runs:
        path = os.path.join(run, "drc", "violations.txt")
        if not os.path.exists(path):
            sys.exit(f"error: {path} is missing")
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 5:
                    sys.exit(f"error: unparsed line in {path}: {line.rstrip()}")
                rules.add(fields[0])
    return rules


def cut_window(layout, box_um, path, plant):
    """Write the shapes that reach into box_um, flat and whole, as the top cell of a new GDS."""
    top = layout.top_cell()
    out = db.Layout()
    out.dbu = layout.dbu
    cell = out.create_cell(top.name)
    search = db.DBox(*box_um).to_itype(layout.dbu)
    count = 0
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        target = out.layer(info)
        shapes = top.begin_shapes_rec_overlapping(layer, search)
        while not shapes.at_end():
            cell.shapes(target).insert(shapes.shape(), shapes.trans())
            count += 1
            shapes.next()
    if plant:
        # A bad input for the check itself: an M2 bar 10 nm wide (M2.W.1 asks for 18 nm) in the
        # middle of the window, and one in the margin, where no marker may count.
        m2 = out.layer(20, 0)
        cx = (box_um[0] + box_um[2]) / 2
        cy = (box_um[1] + box_um[3]) / 2
        cell.shapes(m2).insert(db.DBox(cx, cy, cx + 1.0, cy + 0.010))
        cell.shapes(m2).insert(db.DBox(cx, box_um[1] + 0.5, cx + 1.0, box_um[1] + 0.51))
    out.write(path)
    return count


def rule_name(text):
    """A few rules of the deck are named by two adjacent strings, the rule and then the rule with its
    description, which the report joins ("R" "R : text" gives "RR : text")."""
    head = text.split(" : ")[0].strip()
    half = len(head) // 2
    if len(head) % 2 == 0 and head[:half] == head[half:]:
        return head[:half]
    return head


def markers(report_path):
    """(rule, box in um) for each marker item of a KLayout report database."""
    tree = ElementTree.parse(report_path)
    # One rule of the deck has a blank category name; its description starts with the rule.
    names = {}
    for category in tree.getroot().iter("category"):
        name = category.findtext("name")
        if name is None:
            continue
        description = (category.findtext("description") or "").split()
        names[name] = rule_name(name) if name.strip() else (description[0] if description else "")
    found = []
    for item in tree.getroot().iter("item"):
        key = item.findtext("category", "").strip("'")
        if key not in names or not names[key]:
            sys.exit(f"error: a marker of {report_path} has no rule name ({key!r})")
        category = names[key]
        for value in item.iter("value"):
            numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
            if len(numbers) < 2:
                sys.exit(f"error: unparsed marker in {report_path}: {value.text}")
            xs, ys = numbers[0::2], numbers[1::2]
            found.append((category, (min(xs), min(ys), max(xs), max(ys))))
    return found


def run_deck(deck, gds, report, log, seconds):
    # The deck takes the report path from the folder of the GDS: give both whole.
    command = ["klayout", "-b", "-r", os.path.abspath(deck), "-rd", f"in_gds={os.path.abspath(gds)}",
               "-rd", f"report_file={os.path.abspath(report)}"]
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=seconds).returncode
    except subprocess.TimeoutExpired:
        return f"time-out after {seconds} s", time.time() - start
    if status != 0:
        return f"deck exit {status}", time.time() - start
    if not os.path.exists(report):
        return "no report", time.time() - start
    return None, time.time() - start


def touches(marker, box):
    return marker[0] <= box[2] and marker[2] >= box[0] and marker[1] <= box[3] and marker[3] >= box[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="routed DEF, for the die size")
    parser.add_argument("gds", help="final GDS, as sign-off reads it")
    parser.add_argument("deck", help="the flow's KLayout DRC deck")
    parser.add_argument("runs", nargs="+", help="output folders of 'signoff run --only drc'")
    parser.add_argument("--cache", required=True, help="windows of each run (make drc-windows)")
    parser.add_argument("--out", required=True, help="folder for cuts, reports and logs")
    parser.add_argument("--jobs", type=int, default=2, help="deck runs side by side")
    parser.add_argument("--seconds", type=int, default=1200, help="time-out of one deck run")
    parser.add_argument("--wide-seconds", type=int, default=3600,
                        help="time-out of one deck run on a wide cut, which holds about 30 times the shapes")
    parser.add_argument("--windows", help="only these windows, as 'column,line column,line'")
    parser.add_argument("--plant", action="store_true",
                        help="add an M2 width fault to every cut (the check must then fail)")
    args = parser.parse_args()

    width, height = die_size(args.def_path)
    columns, lines = math.ceil(width / 10), math.ceil(height / 10)
    pitch_x, pitch_y = width / columns, height / lines
    with open(args.cache) as handle:
        cache = json.load(handle)
    checked = set()
    for run in args.runs:
        if run not in cache:
            sys.exit(f"error: {run} is not in {args.cache}: run make drc-windows first")
        checked |= {tuple(window) for window in cache[run]}
    rules = stock_rules(args.runs)
    if args.windows:
        todo = sorted(tuple(int(n) for n in pair.split(",")) for pair in args.windows.split())
    else:
        todo = sorted(set((x, y) for x in range(columns) for y in range(lines)) - checked)
    print(f"{len(checked)} of {columns * lines} windows checked by {len(args.runs)} sign-off runs; "
          f"{len(todo)} to check here")
    print("stock rules from those runs:", " ".join(sorted(rules)))
    if not todo:
        print("FIGURE drc_rest_windows 0")
        return 0

    os.makedirs(args.out, exist_ok=True)
    layout = db.Layout()
    layout.read(args.gds)
    jobs = {}
    for column, line in todo:
        core = (column * pitch_x, line * pitch_y, (column + 1) * pitch_x, (line + 1) * pitch_y)
        cut = (core[0] - MARGIN_UM, core[1] - MARGIN_UM, core[2] + MARGIN_UM, core[3] + MARGIN_UM)
        name = os.path.join(args.out, f"w{column}_{line}")
        shapes = cut_window(layout, cut, name + ".gds", args.plant)
        jobs[(column, line)] = (core, name, shapes)

    def run_all(work, seconds):
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {pool.submit(run_deck, args.deck, name + ".gds", name + ".lyrdb", name + ".log",
                                   seconds): window for window, (_, name, _) in work.items()}
            return {futures[future]: future.result()
                    for future in concurrent.futures.as_completed(futures)}

    results = run_all(jobs, args.seconds)
    wide = {}
    for window, (core, name, _) in jobs.items():
        if results[window][0] is None and any(
                rule in WIDE_RULES and touches(box, core) for rule, box in markers(name + ".lyrdb")):
            cut = (core[0] - WIDE_MARGIN_UM, core[1] - WIDE_MARGIN_UM,
                   core[2] + WIDE_MARGIN_UM, core[3] + WIDE_MARGIN_UM)
            wide_name = name + "_wide"
            wide[window] = (core, wide_name, cut_window(layout, cut, wide_name + ".gds", args.plant))
    if wide:
        print(f"cut again with a {WIDE_MARGIN_UM:g} um margin for {' '.join(sorted(WIDE_RULES))}: "
              + " ".join(f"{x},{y}" for x, y in sorted(wide)))
        results.update(run_all(wide, args.wide_seconds))
        jobs.update(wide)

    failed = False
    counted = {}
    print(f"{'window':<8} {'shapes':>7} {'seconds':>7} {'markers':>7} {'in window':>9} {'non-stock':>9}")
    for window in sorted(jobs):
        core, name, shapes = jobs[window]
        error, seconds = results[window]
        label = f"{window[0]},{window[1]}"
        if error:
            print(f"{label:<8} {shapes:>7} {seconds:>7.0f} MISS {error} ({name}.log)")
            failed = True
            continue
        found = markers(name + ".lyrdb")
        inside = [m for m in found if touches(m[1], core)]
        other = [m for m in inside if m[0] not in rules]
        for rule, box in inside:
            counted[rule] = counted.get(rule, 0) + 1
        print(f"{label:<8} {shapes:>7} {seconds:>7.0f} {len(found):>7} {len(inside):>9} {len(other):>9}")
        for rule, box in other:
            print(f"  MISS {rule} at {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}")
            failed = True
        if shapes == 0:
            print(f"  MISS no shapes in the cut of window {label}")
            failed = True

    print("markers in the windows by rule:",
          " ".join(f"{rule}={count}" for rule, count in sorted(counted.items())) or "none")
    print(f"FIGURE drc_rest_windows {len(jobs)}")
    print(f"FIGURE drc_rest_nonstock_markers {sum(c for r, c in counted.items() if r not in rules)}")
    if failed:
        print("MISS a window's deck run failed or found markers outside the stock rules")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
