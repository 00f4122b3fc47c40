#!/usr/bin/env python3
"""Functional patch of a routed netlist from two synthesized netlists."""
import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|fakeram)")
BUFFER = re.compile(r"^(BUF|HB)[0-9]*x")
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
NAME_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


# LIBERTY
def output_pins(library_dir):
    """Output pin (or bus) names of every cell in the kit's slow libraries and the SRAMs."""
    outputs = defaultdict(set)
    files = glob.glob(os.path.join(library_dir, "asap7sc7p5t_*_SS_nldm_*.lib*"))
    files += glob.glob(os.path.join(library_dir, "fakeram*.lib"))
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


# NETLIST
class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}            # name -> (master, {pin: net})
        self.driver = {}           # net -> (cell, pin) or ("port", name)
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.read(path, outputs)

    @staticmethod
    def bits(text):
        text = text.strip()
        if text.startswith("{"):
            return [part.strip() for part in re.findall(r"\\\S+|[^,\s{}]+(?:\s*\[\d+\])?", text[1:-1])]
        return [text]

    def read(self, path, outputs):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "wire"):
                match = re.match(r"(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\S+)", statement)
                kind, high, low, name = match.groups()
                names = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
                if kind == "input":
                    self.inputs.update(names)
                elif kind == "output":
                    self.outputs.update(names)
                continue
            match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"{path}: cannot read '{statement[:80]}'")
            master, name, connections = match.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
                nets = self.bits(expression)
                if len(nets) == 1 and not expression.strip().startswith("{"):
                    pins[pin] = self.clean(nets[0])
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = self.clean(net)
            outs = outputs.get(master)
            if outs is None and PHYSICAL.match(master):
                continue
            if outs is None:
                raise SystemExit(f"{path}: no library cell {master}")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin.split("[")[0] in outs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("port", port)

    @staticmethod
    def clean(net):
        net = net.strip()
        if not net or re.match(r"^\d+'b[01]$", net):
            return net or None
        return re.sub(r"\s+", "", net.lstrip("\\"))


def base_name(master):
    return re.match(r"^([A-Z0-9]+?)x", master).group(1) if not master.startswith("fakeram") else master


def plain_register(name):
    return NAME_SUFFIX.sub("", name)


class Signatures:
    """A structural key for every net: registers, ports, macros and clock gates by name, and gates by
    their function and inputs. Buffers pass their input's key on."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        if net is None:
            return ("open",)
        if net in ("1'b0", "1'b1"):
            return ("const", net)
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = ("loop", net)
        driver = self.netlist.driver.get(net)
        if driver is None:
            key = ("undriven", net)
        elif driver[0] == "port":
            key = ("port", net)
        else:
            cell, pin = driver
            master, pins = self.netlist.cells[cell]
            if SEQUENTIAL.match(master):
                key = ("seq", plain_register(cell), pin)
            elif master.startswith("TIE"):
                key = ("const", master[:5])
            elif BUFFER.match(master):
                key = self.of(pins.get("A"))
            else:
                inputs = tuple(sorted((name, self.of(value)) for name, value in pins.items()
                                      if self.netlist.driver.get(value) != (cell, name)))
                key = hash((base_name(master), pin, inputs))
        self.memo[net] = key
        return key


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="synthesized netlist of the frozen RTL")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("routed", help="netlist of the routed database")
    parser.add_argument("--libraries", required=True)
    parser.add_argument("--tcl", required=True, help="edit script for the routed database")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = output_pins(args.libraries)
    base = Netlist(args.base, outputs)
    patched = Netlist(args.patched, outputs)
    routed = Netlist(args.routed, outputs)
    base_keys = Signatures(base)
    patched_keys = Signatures(patched)

    # CHANGED REGISTERS
    # Synthesis of the patched RTL gives many unchanged cones another structure. A register input
    # counts as changed when its structure differs and its cone reads a register, clock gate or
    # macro that only the patch has. The equivalence check of the result against the patched
    # synthesis shows that nothing else changed.
    patched_new = {name for name, (master, _) in patched.cells.items()
                   if SEQUENTIAL.match(master) and plain_register(name) not in
                   {plain_register(other) for other, (kind, _) in base.cells.items() if SEQUENTIAL.match(kind)}}
    reach_memo = {}

    def reaches_new(net):
        if net in reach_memo:
            return reach_memo[net]
        reach_memo[net] = False
        driver = patched.driver.get(net)
        found = False
        if driver is not None and driver[0] != "port":
            cell, pin = driver
            master, pins = patched.cells[cell]
            if SEQUENTIAL.match(master):
                found = cell in patched_new
            else:
                found = any(reaches_new(value) for name, value in pins.items()
                            if value is not None and patched.driver.get(value) != (cell, name))
        reach_memo[net] = found
        return found

    base_registers = {plain_register(name): name for name, (master, _) in base.cells.items()
                      if SEQUENTIAL.match(master)}
    routed_names = {plain_register(name): name for name in routed.cells}
    new_cells, changed = [], []
    for name, (master, pins) in sorted(patched.cells.items()):
        if not SEQUENTIAL.match(master):
            continue
        plain = plain_register(name)
        if plain not in base_registers:
            new_cells.append(name)
            continue
        if plain not in routed_names:
            raise SystemExit(f"register {plain} is in both syntheses but not in the routed netlist")
        old_master, old_pins = base.cells[base_registers[plain]]
        for pin, net in pins.items():
            if patched_keys.of(net) != base_keys.of(old_pins.get(pin)) and reaches_new(net):
                changed.append((name, pin))
    missing = sorted(set(base_registers) - {plain_register(name) for name in patched.cells})
    for port in sorted(patched.outputs):
        if patched_keys.of(port) != base_keys.of(port):
            raise SystemExit(f"output {port} changes, which the patch does not handle")

    # ANCHORS
    # A net of the patched netlist whose key some net of the base has is taken from the routed
    # database at that net's driver, where the driver is still there.
    anchors = {}
    for net, driver in base.driver.items():
        if driver[0] == "port":
            continue
        cell, pin = driver
        master = base.cells[cell][0]
        if BUFFER.match(master) or master.startswith("TIE"):
            continue
        name = routed_names.get(plain_register(cell)) if SEQUENTIAL.match(master) else (cell if cell in routed.cells else None)
        if name is None:
            continue
        anchors.setdefault(base_keys.of(net), (name, pin))

    edits = []
    copied = {}
    clock_pins = {"CLK", "clk"}

    def clock_sibling(net, cell):
        """A load of the same clock net that the routed database has, nearest by name."""
        best, best_length = None, -1
        kind = patched.cells[cell][0][:3]
        for load, pin in patched.loads.get(net, []):
            plain = plain_register(load)
            if load == cell or plain not in routed_names or pin not in clock_pins:
                continue
            length = len(os.path.commonprefix([load, cell])) + (1000 if patched.cells[load][0][:3] == kind else 0)
            if length > best_length:
                best, best_length = (routed_names[plain], pin), length
        return best

    def reference(net, cell, pin):
        """Tcl words naming the routed database's net for a net of the patched netlist."""
        if net is None:
            return None
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f"constant on {cell}/{pin}")
        if net in patched.inputs and pin in clock_pins:
            sibling = clock_sibling(net, cell)
            if sibling is None:
                raise SystemExit(f"no routed sink beside {cell} on {net}")
            return f"at {{{sibling[0]}}} {sibling[1]}"
        if net in patched.inputs:
            return f"port {{{net}}}"
        driver = patched.driver.get(net)
        if driver is None:
            raise SystemExit(f"{net} has no driver")
        driver_cell, driver_pin = driver
        master = patched.cells[driver_cell][0]
        if pin in clock_pins and master.startswith("ICG") and plain_register(driver_cell) in base_registers:
            sibling = clock_sibling(net, cell)
            if sibling is None:
                raise SystemExit(f"no routed sink beside {cell} on {net}")
            return f"at {{{sibling[0]}}} {sibling[1]}"
        key = patched_keys.of(net)
        if driver_cell in copied or driver_cell in new_set:
            return f"new {{{net}}}"
        if key in anchors:
            name, anchor_pin = anchors[key]
            return f"at {{{name}}} {anchor_pin}"
        if pin in clock_pins and master.startswith("ICG"):
            raise SystemExit(f"clock of {cell} from {driver_cell}, which is neither new nor routed")
        copy(driver_cell)
        return f"new {{{net}}}"

    new_set = set(new_cells)

    def copy(cell):
        copied[cell] = True
        master, pins = patched.cells[cell]
        for pin, net in sorted(pins.items()):
            is_output = pin.split("[")[0] in outputs[master]
            if is_output:
                continue
            reference(net, cell, pin)

    for cell in new_cells:
        copy(cell)
    for cell, pin in changed:
        reference(patched.cells[cell][1][pin], cell, pin)

    # EDIT SCRIPT
    order = new_cells + sorted(cell for cell in copied if cell not in new_set)
    with open(args.tcl, "w") as stream:
        stream.write("# generated by flow/eco_patch.py\n")
        for cell in order:
            stream.write(f"eco_cell {patched.cells[cell][0]} {{{cell}}}\n")
        for cell in order:
            master, pins = patched.cells[cell]
            for pin, net in sorted(pins.items()):
                if net is None:
                    continue
                if pin.split("[")[0] in outputs[master]:
                    stream.write(f"eco_drive {{{cell}}} {pin} {{{net}}}\n")
        for cell in order:
            master, pins = patched.cells[cell]
            for pin, net in sorted(pins.items()):
                if net is None or pin.split("[")[0] in outputs[master]:
                    continue
                stream.write(f"eco_connect {{{cell}}} {pin} {reference(net, cell, pin)}\n")
        for cell, pin in changed:
            net = patched.cells[cell][1][pin]
            stream.write(f"eco_reconnect {{{routed_names[plain_register(cell)]}}} {pin} "
                         f"{reference(net, cell, pin)}\n")

    with open(args.report, "w") as stream:
        stream.write(f"new registers, clock gates and macros: {len(new_cells)}\n")
        stream.write(f"changed register pins: {len(changed)}\n")
        stream.write(f"registers of the base that the patch drops: {len(missing)}\n")
        stream.write(f"gates copied: {len(order) - len(new_cells)}\n")
        for cell in new_cells:
            stream.write(f"new {cell}\n")
        for cell, pin in changed:
            stream.write(f"changed {cell} {pin}\n")
        for name in missing:
            stream.write(f"dropped {name}\n")
    print(open(args.report).read().split("new ", 1)[0].strip())
    if missing:
        raise SystemExit("the patched synthesis drops registers of the base")


if __name__ == "__main__":
    main()
