#!/usr/bin/env python3
import os
import re
import sys

NET = "VDD"
LAYER = "M7"
WIRE = r"^(\s*(?:\+ ROUTED|NEW) {} \d+ (?:\+ SHAPE \w+ )?)\( (-?\d+) (-?\d+) \) "
STRAP = re.compile(WIRE.format(LAYER) + r"\( (-?\d+) (-?\d+) \)(.*)$")
VIA = re.compile(WIRE.format(r"\w+") + r"(\S+)(.*)$")


def supply_lines(lines):
    section = net = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["SPECIALNETS"]:
            section = True
        elif words[:2] == ["END", "SPECIALNETS"]:
            return
        elif section and words[:1] == ["-"]:
            net = words[1]
        if section and net == NET:
            yield number, line


def main():
    if len(sys.argv) != 2:
        print("usage: moved_m7_strap.py DEF")
        return 1
    path = sys.argv[1]
    try:
        with open(path) as stream:
            lines = stream.readlines()
    except OSError as error:
        print(f"error: cannot read {path}: {error.strerror}")
        return 1

    # M7 TRACK STEP AND VIAS
    units = step = None
    m7_vias = set()
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:2] == ["TRACKS", "X"] and words[-2:] == [LAYER, ";"]:
            step = int(words[words.index("STEP") + 1])
        elif words[:1] == ["-"] and re.search(rf"\+ (LAYERS {LAYER} |LAYERS \S+ \S+ {LAYER} |RECT {LAYER} )", line):
            m7_vias.add(words[1])
        elif words[:1] == ["COMPONENTS"]:
            break
    if units is None or step is None:
        print(f"error: {path} has no UNITS or no TRACKS X for {LAYER}")
        return 1

    # FIRST VERTICAL VDD STRAP
    # The strap moves one track east with its via rows, so that only its place differs from the reference.
    strap = None
    for number, line in supply_lines(lines):
        match = STRAP.match(line.rstrip("\n"))
        if match and match.group(2) == match.group(4):
            strap = number, int(match.group(2))
            break
    if strap is None:
        print(f"error: {path} has no vertical {LAYER} strap of {NET}")
        return 1
    number, x = strap
    match = STRAP.match(lines[number].rstrip("\n"))
    head, _, y0, _, y1, tail = match.groups()
    lines[number] = f"{head}( {x + step} {y0} ) ( {x + step} {y1} ){tail}\n"

    vias = 0
    for number, line in supply_lines(lines):
        match = VIA.match(line.rstrip("\n"))
        if match and match.group(4) in m7_vias and int(match.group(2)) == x:
            head, _, y, via, tail = match.groups()
            lines[number] = f"{head}( {x + step} {y} ) {via}{tail}\n"
            vias += 1

    temporary = path + ".moving"
    with open(temporary, "w") as stream:
        stream.writelines(lines)
    os.replace(temporary, path)
    print(f"{NET} {LAYER} strap at x {x / units:.3f} um, y {int(y0) / units:.3f} to {int(y1) / units:.3f} um "
          f"moved {step / units:.3f} um east to x {(x + step) / units:.3f} um, with its {vias} vias")
    return 0


if __name__ == "__main__":
    sys.exit(main())
