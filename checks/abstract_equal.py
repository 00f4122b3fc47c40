import re
import sys


class AbstractError(Exception):
    pass


def read_macro(path):
    """Header lines, pin blocks by name and the obstruction block of the one macro of a LEF."""
    try:
        with open(path) as stream:
            lines = [line.rstrip() for line in stream]
    except OSError as error:
        raise AbstractError(f"cannot read {path}: {error.strerror}")
    lines = [line for line in lines if line.strip() and not line.lstrip().startswith("#")]
    starts = [number for number, line in enumerate(lines) if re.match(r"^MACRO \S+$", line)]
    if len(starts) != 1:
        raise AbstractError(f"{path}: {len(starts)} macros, expected one")
    name = lines[starts[0]].split()[1]
    ends = [number for number, line in enumerate(lines) if line.strip() == f"END {name}"]
    if not ends:
        raise AbstractError(f"{path}: macro {name} has no END")
    header, pins, obstruction = lines[:starts[0] + 1], {}, None
    number = starts[0] + 1
    while number < ends[-1]:
        line = lines[number].strip()
        pin = re.match(r"^PIN (\S+)$", line)
        if pin:
            close = next((end for end in range(number + 1, ends[-1]) if lines[end].strip() == f"END {pin.group(1)}"), None)
            if close is None:
                raise AbstractError(f"{path}: pin {pin.group(1)} has no END")
            if pin.group(1) in pins:
                raise AbstractError(f"{path}: pin {pin.group(1)} is given twice")
            pins[pin.group(1)] = [text.strip() for text in lines[number + 1:close]]
            number = close + 1
        elif line == "OBS":
            close = next((end for end in range(number + 1, ends[-1]) if lines[end].strip() == "END"), None)
            if close is None or obstruction is not None:
                raise AbstractError(f"{path}: cannot read the obstructions")
            obstruction = sorted(text.strip() for text in lines[number + 1:close])
            number = close + 1
        else:
            header.append(line)
            number += 1
    if not pins:
        raise AbstractError(f"{path}: no pins")
    return header, pins, obstruction


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: abstract_equal.py REFERENCE.lef CHECKED.lef")
    try:
        reference = read_macro(sys.argv[1])
        checked = read_macro(sys.argv[2])
    except AbstractError as error:
        print(f"error: {error}")
        sys.exit(2)

    misses = []
    if reference[0] != checked[0]:
        misses.append("MISS the macro's header lines differ (name, class, size or units)")
    for name in sorted(set(reference[1]) | set(checked[1])):
        if name not in checked[1]:
            misses.append(f"MISS pin {name} is missing")
        elif name not in reference[1]:
            misses.append(f"MISS pin {name} is not in the reference")
        elif reference[1][name] != checked[1][name]:
            misses.append(f"MISS pin {name} differs")
    if reference[2] != checked[2]:
        misses.append("MISS the obstructions differ")
    print(f"FIGURE abstract_pins {len(checked[1])}")
    print(f"FIGURE abstract_obstruction_shapes {len(checked[2] or [])}")
    for miss in misses[:20]:
        print(miss)
    if misses:
        print(f"abstract: {len(misses)} differences")
        sys.exit(1)
    print("ABSTRACT EQUAL")


main()
