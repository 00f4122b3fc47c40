#!/usr/bin/env python3
import argparse
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+")
HEADER = {"SAIFVERSION", "DIRECTION", "DESIGN", "DATE", "VENDOR", "PROGRAM_NAME", "VERSION", "DIVIDER",
          "TIMESCALE", "DURATION"}


class InputError(Exception):
    pass


def plain(name):
    """Net or instance name without Verilog's escape."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\s+", "", name)


def read_netlist(path):
    """Return {instance: [(pin, net)]} for every cell and macro of a flat netlist."""
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise InputError(f"{path}: expected one flat module, found {len(modules)}")
    cells = {}
    for statement in text.split(";"):
        found = INSTANCE.match(statement)
        if not found or found.group(1) in KEYWORDS:
            continue
        pins = []
        for pin, connection in CONNECTION.findall(found.group(3)):
            if connection.startswith("{"):
                bits = NET.findall(connection[1:-1])
                for index, net in enumerate(reversed(bits)):
                    pins.append((f"{pin}[{index}]", plain(net)))
            elif connection:
                pins.append((pin, plain(connection)))
        cells[plain(found.group(2))] = pins
    if not cells:
        raise InputError(f"{path}: no instances")
    return cells


def tokens(text):
    for found in re.finditer(r"\(|\)|\"[^\"]*\"|[^\s()]+", text):
        yield found.group(0)


def read_saif(path, scope):
    """Return the header, the records of the scope's nets and the records of pins one instance below."""
    with open(path) as source:
        stream = tokens(source.read())
    header = {}
    nets = {}
    inner = {}
    instances = []
    depth = 0
    target = scope.split("/")
    for token in stream:
        if token == ")":
            depth -= 1
            if instances and depth < instances[-1][1]:
                instances.pop()
            continue
        if token != "(":
            continue
        keyword = next(stream)
        depth += 1
        if keyword in ("SAIFILE", "NET"):
            continue
        if keyword == "INSTANCE":
            instances.append((next(stream), depth))
            continue
        if keyword in HEADER:
            values = []
            for value in stream:
                if value == ")":
                    break
                values.append(value)
            header[keyword] = values
            depth -= 1
            continue

        # a record: (NAME (T0 n) (T1 n) (TX n) (TC n) ...)
        record = []
        for item in stream:
            if item == ")":
                break
            if item != "(":
                raise InputError(f"{path}: malformed record of {keyword}")
            record.append((next(stream), next(stream)))
            if next(stream) != ")":
                raise InputError(f"{path}: malformed record of {keyword}")
        depth -= 1
        names = [name for name, _ in instances]
        if names == target:
            nets[keyword.replace("\\", "")] = record
        elif names[:-1] == target:
            inner[(names[-1].replace("\\", ""), keyword.replace("\\", ""))] = record
    return header, nets, inner


def escaped(name):
    """Instance or pin name as the timer stores it: brackets of a plain name are escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def record_text(name, record):
    return f"({escaped(name)} {' '.join(f'({state} {value})' for state, value in record)})"


def main():
    parser = argparse.ArgumentParser(
        description="Copy the net activity of a flat gate-level simulation onto the pins of every "
        "cell, because the timer reads SAIF activity by pin.")
    parser.add_argument("netlist")
    parser.add_argument("activity", help="SAIF with the nets of the netlist's top")
    parser.add_argument("--scope", default="bsc_tb/dut", help="instance path of the netlist's top in the SAIF")
    parser.add_argument("--duration", type=int, help="window length in ps that the SAIF must cover")
    parser.add_argument("--output", "-o", required=True)
    args = parser.parse_args()

    try:
        cells = read_netlist(args.netlist)
        header, nets, inner = read_saif(args.activity, args.scope)
        if header.get("TIMESCALE") not in (["1", "ps"], ["1ps"]):
            raise InputError(f"{args.activity}: timescale {header.get('TIMESCALE')}, expected 1 ps")
        duration = int(header.get("DURATION", ["0"])[0])
        if args.duration is not None and duration != args.duration:
            raise InputError(f"{args.activity}: covers {duration} ps, the window is {args.duration} ps")
        if not nets:
            raise InputError(f"{args.activity}: no nets under {args.scope}")
    except (OSError, InputError, StopIteration, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    pins = 0
    found = 0
    missing = []
    with open(args.output, "w") as output:
        output.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n")
        output.write(f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        names = args.scope.split("/")
        for name in names:
            output.write(f"(INSTANCE {name}\n")
        output.write("(NET\n")
        for net, record in nets.items():
            output.write(record_text(net, record) + "\n")
        output.write(")\n")
        for cell, connections in cells.items():
            lines = []
            for pin, net in connections:
                pins += 1
                record = nets.get(net) or inner.get((cell, pin))
                if record is None:
                    missing.append(f"{cell}/{pin} ({net})")
                    continue
                found += 1
                lines.append(record_text(pin, record))
            if lines:
                output.write(f"(INSTANCE {escaped(cell)}\n(NET\n" + "\n".join(lines) + "\n)\n)\n")
        output.write(")\n" * len(names))
        output.write(")\n")

    share = 100.0 * found / pins if pins else 0.0
    print(f"{args.output}: {len(cells)} instances, {found} of {pins} connected pins given activity ({share:.2f}%)")
    for text in missing[:10]:
        print(f"no activity for {text}")
    return 0 if pins and not missing else 1


if __name__ == "__main__":
    sys.exit(main())
