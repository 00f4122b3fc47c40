#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edits", help="the metal ECO script's edit list")
    args = parser.parse_args()

    # NETS OF THE EDIT LIST
    # net NAME, split FROM TO PINS..., move CELL/PIN FROM TO (a dash for a pin that had no net)
    nets = set()
    for number, line in enumerate(open(args.edits), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "net" and len(words) == 2:
            nets.add(words[1])
        elif words[0] == "split" and len(words) >= 4:
            nets.update(words[1:3])
        elif words[0] == "move" and len(words) == 4:
            nets.update(name for name in words[2:4] if name != "-")
        else:
            sys.exit(f"{args.edits}:{number}: cannot read '{line.strip()}'")
    if not nets:
        sys.exit(f"{args.edits}: no edits")

    print("[[goal]]")
    print('figure = "nets_rerouted"')
    print(f"max = {len(nets)}")


if __name__ == "__main__":
    main()
