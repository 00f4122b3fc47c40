#!/usr/bin/env python3
"""Compare the FIGURE lines of two checks/sdc_readback.tcl logs: the project's SDC and the hand-off SDC.

Clocks, register and endpoint counts and failing counts must be equal; worst and total slack may
differ by TOLERANCE_PS, since the project's SDC picks its reference register afresh in each session.
A log without its figures fails.
"""
import sys

TOLERANCE_PS = 1.0
EXPECTED = {"registers timed", "registers unclocked", "setup endpoints", "setup worst", "setup failing",
            "hold endpoints", "hold worst", "hold failing"}


def figures(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("error"):
                sys.exit(f"error: {path}: {line.strip()}")
            if not line.startswith("FIGURE "):
                continue
            words = line.split()[1:]
            if words[0] == "clock" and len(words) == 4:
                found[f"clock {words[1]} period"] = float(words[3])
            elif words[1] == "failing" and len(words) == 5:
                found[f"{words[0]} failing"] = int(words[2])
                found[f"{words[0]} total"] = float(words[4])
            elif len(words) == 3:
                found[f"{words[0]} {words[1]}"] = float(words[2])
            else:
                sys.exit(f"error: {path}: unparsed line: {line.strip()}")
    missing = EXPECTED - set(found)
    if missing:
        sys.exit(f"error: {path} lacks {', '.join(sorted(missing))}")
    return found


def main(label, source_log, handoff_log):
    source, handoff = figures(source_log), figures(handoff_log)
    misses = 0
    for key in sorted(set(source) | set(handoff)):
        a, b = source.get(key), handoff.get(key)
        loose = key.endswith(("worst", "total"))
        same = a is not None and b is not None and (abs(a - b) <= TOLERANCE_PS if loose else a == b)
        print(f"{'    ' if same else 'MISS'} {label} {key}: project {a}, hand-off {b}")
        misses += not same
    if misses:
        print(f"MISS {label}: the hand-off SDC times the netlist otherwise than the project's SDC")
        return 1
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: sdc_compare.py LABEL PROJECT_LOG HANDOFF_LOG")
    sys.exit(main(*sys.argv[1:]))
