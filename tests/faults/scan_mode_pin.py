#!/usr/bin/env python3
import os
import re
import sys

if len(sys.argv) != 5 or sys.argv[4] not in ("0", "1"):
    sys.exit("usage: scan_mode_pin.py NETLIST INSTANCE PIN 0|1")
NETLIST, INSTANCE, PIN, VALUE = sys.argv[1:]


def main():
    with open(NETLIST) as text:
        netlist = text.read()

    # PIN HELD IN SCAN_MODE
    # The pin keeps its net outside scan_mode and is held at VALUE in scan_mode, through an AND with
    # scan_mode inverted (0) or an OR with scan_mode (1). Functional mode is unchanged.
    start = re.search(r"\n \S+ " + re.escape(INSTANCE) + r"\s+\(", netlist)
    if not start:
        print(f"error: {NETLIST} has no instance {INSTANCE}")
        return 1
    end = netlist.find(";", start.end())
    found = re.compile(r"\." + re.escape(PIN) + r"\(([^()]+)\)").search(netlist, start.end(), end)
    if not found:
        print(f"error: {INSTANCE} in {NETLIST} has no connected pin {PIN}")
        return 1
    net = found.group(1)
    netlist = netlist[:found.start()] + f".{PIN}(fault_pin)" + netlist[found.end():]

    first = netlist.find("\n wire ")
    if first < 0:
        print(f"error: {NETLIST} declares no wire")
        return 1
    netlist = netlist[:first + 1] + " wire fault_mode_n;\n wire fault_pin;\n" + netlist[first + 1:]

    if VALUE == "0":
        cells = (" INVx1_ASAP7_75t_R fault_mode_invert (.A(scan_mode),\n    .Y(fault_mode_n));\n"
                 f" AND2x2_ASAP7_75t_R fault_hold (.A({net}),\n    .B(fault_mode_n),\n    .Y(fault_pin));\n")
    else:
        cells = f" OR2x2_ASAP7_75t_R fault_hold (.A({net}),\n    .B(scan_mode),\n    .Y(fault_pin));\n"
    last = netlist.rfind("endmodule")
    netlist = netlist[:last] + cells + netlist[last:]

    with open(NETLIST + ".fault", "w") as damaged:
        damaged.write(netlist)
    os.replace(NETLIST + ".fault", NETLIST)
    print(f"{INSTANCE}/{PIN} held at {VALUE} in scan_mode (net {net.strip()}) in {NETLIST}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
