#!/usr/bin/env python3
import os
import re
import sys

LAYOUT = sys.argv[1] if len(sys.argv) > 1 else "build/pnr"
NETLIST = os.path.join(LAYOUT, "6_finish.v")
CHAINS = os.path.join(LAYOUT, "scan_chains.txt")
CHAIN, POSITION = 7, 300


def main():
    # FLOP TO CUT
    flop = None
    with open(CHAINS) as chains:
        for line in chains:
            words = line.split()
            if len(words) == 3 and words[0] == str(CHAIN) and words[1] == str(POSITION):
                flop = words[2]
    if flop is None:
        print(f"error: {CHAINS} has no flop {POSITION} on chain {CHAIN}")
        return 1

    # SCAN INPUT TIED LOW
    with open(NETLIST) as netlist:
        text = netlist.read()
    instance = re.escape("\\" + flop + " ")
    cell = re.compile(rf"(\s{instance}\s*\((?:[^;]*?))\.SI\([^)]*\)", re.S)
    text, count = cell.subn(r"\1.SI(1'b0)", text, count=1)
    if count != 1:
        print(f"error: {NETLIST} has no SI connection of {flop}")
        return 1
    with open(NETLIST + ".fault", "w") as damaged:
        damaged.write(text)
    os.replace(NETLIST + ".fault", NETLIST)
    print(f"chain {CHAIN} cut at flop {POSITION} ({flop})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
