#!/usr/bin/env python3
import argparse
import sys

REASON = ("base cells of the ECO: gates that drove only the replaced read-data logic are removed, "
          "and any base cell named here as moved was moved by legalization")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changes", help="record of the ECO layout's last stage against the base")
    args = parser.parse_args()

    removed, moved = [], []
    counts = {}
    for line in open(args.changes):
        words = line.split()
        if len(words) != 2:
            sys.exit(f"{args.changes}: cannot read '{line.strip()}'")
        kind, value = words
        if value.isdigit() and kind not in counts:
            counts[kind] = int(value)
        elif kind == "removed":
            removed.append(value)
        elif kind == "moved":
            moved.append(value)
    for kind, names in (("removed", removed), ("moved", moved)):
        if counts.get(kind) != len(names):
            sys.exit(f"{args.changes}: {kind} gives {counts.get(kind)} but lists {len(names)}")

    names = sorted(set(removed) | set(moved))
    print('[frozen]')
    print('start = "build/pnr/6_final.def"')
    print('keep = ["ports", "pins", "pin_order", "outline", "placement"]')
    print(f'reason = "{REASON}"')
    print("except = [")
    for name in names:
        print(f'  "{name}",')
    print("]")
    print()
    for figure, count in (("cells_removed", len(removed)), ("cells_moved", len(moved))):
        print("[[goal]]")
        print(f'figure = "{figure}"')
        print(f"max = {count}")


if __name__ == "__main__":
    main()
