#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of module bsc turned into inner wires."""

import re
import sys


def drop_ports(text, ports):
    header = re.search(r"\bmodule\s+bsc\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit("drop_ports: no module bsc in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: bsc has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    body_end = text.index("endmodule", header.start())
    body = text[header.start():body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        if not declaration.search(body):
            sys.exit(f"drop_ports: no output declaration of {port}")
        body = declaration.sub(lambda found: f"{found.group(1)}wire{found.group(2).replace('wire', '', 1)}{port};", body)
    return text[:header.start()] + body + text[body_end:]


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST OUTPUT PORT...")
    with open(sys.argv[1]) as source:
        text = drop_ports(source.read(), sys.argv[3:])
    with open(sys.argv[2], "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
