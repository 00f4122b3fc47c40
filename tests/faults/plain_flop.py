#!/usr/bin/env python3
import os
import re
import sys

LAYOUT = sys.argv[1] if len(sys.argv) > 1 else "build/eco/pnr"
DEF = os.path.join(LAYOUT, "6_final.def")
FLOP = "u_regs.plain_flop"
MASTER = "DFFHQNx1_ASAP7_75t_R"


def main():
    with open(DEF) as text:
        lines = text.readlines()

    # ANCHOR
    # The first scan flop of the register block lends its place, clock and data to the new flop,
    # so that only the chain rule can tell the two apart.
    anchor = None
    for number, line in enumerate(lines):
        found = re.match(r"\s*- (u_regs\.\S+) (SDF\S+) \+ (?:PLACED|FIXED) (\( -?\d+ -?\d+ \) \S+)", line)
        if found:
            anchor = found.group(1)
            component = f"    - {FLOP} {MASTER} + PLACED {found.group(3)} ;\n"
            lines.insert(number + 1, component)
            break
    if anchor is None:
        print(f"error: {DEF} has no scan flop under u_regs")
        return 1

    # COMPONENT COUNT AND NETS
    section = None
    start = None
    joined = {}
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            lines[number] = f"COMPONENTS {int(words[1]) + 1} ;\n"
        elif words[:1] == ["NETS"]:
            section = "NETS"
        elif words[:2] == ["END", "NETS"]:
            section = None
        elif section == "NETS":
            if words[:1] == ["-"]:
                start = number
            for pin in ("CLK", "D"):
                if f"( {anchor} {pin} )" in line:
                    joined[pin] = start
    if sorted(joined) != ["CLK", "D"]:
        print(f"error: {DEF} has no clock and data net at {anchor}")
        return 1
    for pin, number in joined.items():
        lines[number] = re.sub(r"^(\s*- \S+)", lambda head: f"{head.group(1)} ( {FLOP} {pin} )", lines[number], count=1)

    with open(DEF + ".fault", "w") as damaged:
        damaged.writelines(lines)
    os.replace(DEF + ".fault", DEF)
    print(f"{FLOP} ({MASTER}) added beside {anchor} on its clock and data nets in {DEF}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
