#!/usr/bin/env python3
"""Worst slack by path class of two layouts side by side, from the CLASS lines of make timing-classes."""
import argparse
import glob
import os
import sys


def read(folder):
    rows = {}
    paths = sorted(glob.glob(os.path.join(folder, "*_*.txt")))
    if not paths:
        sys.exit(f"{folder}: no class reports")
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words or words[0] != "CLASS":
                continue
            if len(words) < 7:
                sys.exit(f"{path}: cannot read '{line.strip()}'")
            mode, corner, check, kind, slack, count = words[1:7]
            rows[(mode, corner, check, kind)] = (float(slack), int(count), " ".join(words[7:]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    args = parser.parse_args()

    before, after = read(args.before), read(args.after)
    first, second = args.names
    print(f"# mode corner check class {first}_ps {second}_ps endpoints_{first} endpoints_{second} {second}_worst_endpoint")
    for key in sorted(set(before) | set(after)):
        old = before.get(key, (float("nan"), 0, "-"))
        new = after.get(key, (float("nan"), 0, "-"))
        mode, corner, check, kind = key
        print(f"{mode:5} {corner} {check:5} {kind:12} {old[0]:8.1f} {new[0]:8.1f} {old[1]:6d} {new[1]:6d}  {new[2]}")


if __name__ == "__main__":
    main()
