#!/usr/bin/env python3
import re
import sys

DEF = sys.argv[1] if len(sys.argv) > 1 else "build/metal/pnr/6_final.def"
NET = "metal_hold_write"
SHIFT = 60


def main():
    # V1 VIA MOVED OFF ITS PIN
    # The first V1 via of a net that the ECO made moves 60 nm along x, past the edge of the pin.
    text = open(DEF).read()
    start = re.search(rf"^\s*- {NET}\b", text, re.M)
    if not start:
        print(f"error: {DEF} has no net {NET}")
        return 1
    end = text.index(";", start.end())
    entry = text[start.start():end]
    match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(VIA12|via1_\w+)", entry)
    if not match:
        print(f"error: net {NET} has no V1 via")
        return 1
    moved = f"( {int(match.group(1)) + SHIFT} {match.group(2)} ) {match.group(3)}"
    entry = entry[:match.start()] + moved + entry[match.end():]
    with open(DEF, "w") as stream:
        stream.write(text[:start.start()] + entry + text[end:])
    print(f"{match.group(3)} of {NET} moved from x = {match.group(1)} by {SHIFT}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
