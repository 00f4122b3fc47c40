#!/usr/bin/env python3
import os
import sys

CHAINS = sys.argv[1] if len(sys.argv) > 1 else "build/eco/pnr/scan_chains.txt"
FLOP = "u_regs.g_sat[1].count[0]$_SDFF_PP0_"


def main():
    # FLOP TAKEN OFF ITS CHAIN
    # The flops behind it move up one place, so the list stays well formed.
    with open(CHAINS) as text:
        entries = [line.split() for line in text if line.strip()]
    found = [words for words in entries if len(words) == 3 and words[2] == FLOP]
    if len(found) != 1:
        print(f"error: {CHAINS} does not list {FLOP} once")
        return 1
    chain, position = found[0][0], int(found[0][1])
    lines = []
    for words in entries:
        if words is found[0]:
            continue
        if words[0] == chain and int(words[1]) > position:
            words = [words[0], str(int(words[1]) - 1), words[2]]
        lines.append(" ".join(words))

    with open(CHAINS + ".fault", "w") as damaged:
        damaged.write("\n".join(lines) + "\n")
    os.replace(CHAINS + ".fault", CHAINS)
    print(f"{FLOP} taken off chain {chain} at position {position}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
