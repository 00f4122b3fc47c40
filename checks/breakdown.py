#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import subprocess
import sys

from cell_shares import CELL, PHYSICAL, NetlistError, read_netlist

TOLERANCE = 0.001
GROUPS = ("Sequential", "Combinational", "Clock")
REPORT_ROWS = {"registers": "Sequential", "logic": "Combinational", "clock tree": "Clock", "standard cells": "standard"}
NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"

# Names that the flow gives the cells it adds, by prefix
FLOW_PREFIXES = {
    "hold": "hold repair",
    "rebuffer": "setup repair",
    "split": "setup repair",
    "clone": "setup repair",
    "gate_clone": "setup repair",
    "remap": "setup repair",
    "clkbuf": "clock tree buffers",
    "clkbuf_leaf": "clock tree buffers",
    "clkload": "clock tree buffers",
    "input": "port buffers",
    "output": "port buffers",
    "reset_delay": "other flow cells",
    "scan_out_buffer": "other flow cells",
    "load_slew": "other flow cells",
    "wire": "other flow cells",
    "max_cap": "other flow cells",
    "max_length": "other flow cells",
}
ORIGINS = ("synthesized logic", "clock gates", "hold repair", "setup repair", "clock tree buffers", "port buffers",
           "ties", "spares", "other flow cells", "unmatched")
ENDPOINT_KINDS = ("D", "SI", "SE", "clock pin", "clock gate", "SRAM input", "output port", "other register pin")
HOLD_KIND_ORDER = ("D", "SI", "SRAM input", "output port", "other")

SIZE = re.compile(r"x[0-9p]+[A-Za-z]*$")
LANE = re.compile(r"g_lane\[(\d+)\]$")
SCOPE = re.compile(r"(?:[^.\[]|\[[^\]]*\])+")


class BreakdownError(Exception):
    pass


# INPUTS
def read_power(prefix):
    """Per-instance power and the timer's group totals of one run, in mW."""
    instances, groups, notes = {}, {}, {}
    for path, rows in ((prefix + ".power.tsv", instances), (prefix + ".groups.tsv", groups)):
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise BreakdownError(str(error))
        if len(lines) < 2:
            raise BreakdownError(f"{path} is empty")
        for number, line in enumerate(lines, 1):
            if line.startswith("#"):
                key, _, value = line[1:].strip().partition(" ")
                notes[key] = value
                continue
            if line.startswith(("instance\t", "group\t")):
                continue
            words = line.split("\t")
            try:
                figures = [1000 * float(word) for word in words[-4:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: cannot read '{line}'")
            if rows is instances and len(words) == 7:
                instances[words[0]] = (words[1], words[2], figures)
            elif rows is groups and len(words) == 5:
                groups[words[0]] = figures
            else:
                raise BreakdownError(f"{path}:{number}: cannot read '{line}'")
    missing = [group for group in GROUPS + ("Macro", "Pad", "Total") if group not in groups]
    if missing:
        raise BreakdownError(f"{prefix}.groups.tsv gives no {', '.join(missing)} row")
    return instances, groups, notes


def read_masters(path):
    masters = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise BreakdownError(str(error))
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != 5:
            raise BreakdownError(f"{path}:{number}: cannot read '{line}'")
        outputs = {re.sub(r"\[\d+\]$", "", pin) for pin in words[4].split(",") if pin}
        masters[words[0]] = {"area": float(words[1]), "memory": words[2] == "1", "sequential": words[3] == "1",
                             "outputs": outputs}
    return masters


def read_report(path):
    """The group rows of a power report's summary, in mW."""
    rows = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise BreakdownError(str(error))
    for line in text.splitlines():
        found = re.match(rf"^({'|'.join(REPORT_ROWS)})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*$", line)
        if found and REPORT_ROWS[found.group(1)] not in rows:
            rows[REPORT_ROWS[found.group(1)]] = [float(found.group(index)) for index in range(2, 6)]
    if len(rows) != len(REPORT_ROWS):
        raise BreakdownError(f"{path}: no summary rows for {', '.join(sorted(set(REPORT_ROWS.values()) - set(rows)))}")
    return rows


def output_ports(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.S)
    bits = set()
    for found in re.finditer(r"\boutput\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        names = [name.strip().lstrip("\\") for name in found.group(3).split(",")]
        for name in names:
            if found.group(1) is None:
                bits.add(name)
                continue
            high, low = int(found.group(1)), int(found.group(2))
            bits.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
    return bits


def counted_cells(netlist, spares):
    """The routed standard-cell count as the cell-share check gives it."""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cell_shares.py")
    result = subprocess.run([sys.executable, script, netlist, "--exempt", spares], capture_output=True, text=True)
    found = re.search(r"^FIGURE cells (\d+)$", result.stdout, flags=re.M)
    if not found:
        raise BreakdownError(f"the cell-share check gives no cell count for {netlist}: {result.stdout.strip()[-300:]}")
    return int(found.group(1))


# ORIGIN
def family(master):
    return master.split("_ASAP7_")[0]


def function(master):
    return SIZE.sub("", family(master))


def threshold(master):
    return master.rsplit("_", 1)[-1]


def flow_prefix(name):
    return re.sub(r"_*\d.*$", "", name)


def origin(name, master, synthesized, spares):
    """Origin line and sub-line of one routed standard cell."""
    if fnmatch.fnmatchcase(name, spares):
        return "spares", ""
    if function(master).startswith("TIE"):
        return "ties", "named in synthesis" if name in synthesized else "added by the flow"
    if name in synthesized:
        before = synthesized[name]
        line = "clock gates" if function(master).startswith("ICG") else "synthesized logic"
        if before == master:
            return line, "unchanged"
        if family(before) == family(master):
            return line, "Vt swap only"
        if function(before) == function(master):
            return line, "resized"
        if function(before).startswith("DFF") and function(master).startswith("SDF"):
            return line, "scan flop swap"
        return line, f"other function ({function(before)} to {function(master)})"
    if function(master).startswith("ICG"):
        return "clock gates", "added by the flow"
    prefix = flow_prefix(name)
    for known in sorted(FLOW_PREFIXES, key=len, reverse=True):
        if re.match(rf"{known}(_|\d)", name):
            return FLOW_PREFIXES[known], prefix + "*"
    return "unmatched", (prefix + "*") if prefix else "generated name"


# MODULES
def module_of(name, gate=False):
    """Module of a named register, clock gate or SRAM, per lane.

    A clock gate sits in a wrapper of its own, which counts to the module around it."""
    scopes = SCOPE.findall(name)[:-2 if gate else -1]
    if not scopes:
        return "top"
    lane = LANE.match(scopes[0])
    if lane:
        unit = "." + scopes[2] if len(scopes) > 2 and scopes[2].startswith("u_") else ""
        return f"lane[{lane.group(1)}]{unit}"
    if len(scopes) > 1 and LANE.match(scopes[1]):
        return f"{scopes[0]}.lane[{LANE.match(scopes[1]).group(1)}]"
    return scopes[0]


def attribute(instances, aliases, masters, ports, spares):
    """Modules and endpoint kinds that each cell feeds through combinational logic.

    Registers, clock gates and SRAMs end a cone and belong to the module of their own name; output ports
    end it as a module of their own."""
    parent = {}

    def root(bit):
        while parent.get(bit, bit) != bit:
            parent[bit] = parent.get(parent[bit], parent[bit])
            bit = parent[bit]
        return bit

    for left, right in aliases:
        parent[root(left)] = root(right)

    names = [name for _, name, _ in instances]
    modules, module_bits = [], {}

    def bit_of(module):
        if module not in module_bits:
            module_bits[module] = 1 << len(modules)
            modules.append(module)
        return module_bits[module]

    ending = {}
    loads = collections.defaultdict(list)
    drives = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(instances):
        view = masters.get(master)
        if view is None:
            raise BreakdownError(f"no view of master {master} ({name})")
        if fnmatch.fnmatchcase(name, spares):
            ending[index] = bit_of("spares")
        elif view["sequential"] or view["memory"]:
            ending[index] = bit_of(module_of(name, function(master).startswith("ICG")))
        for pin, bits in pins.items():
            for bit in bits:
                if bit == "const":
                    continue
                if pin in view["outputs"]:
                    drives[index].append(root(bit))
                else:
                    loads[root(bit)].append((index, pin))
    port_roots = {root(bit) for bit in ports}
    port_bit = bit_of("output ports")
    kind_bits = {kind: 1 << number for number, kind in enumerate(ENDPOINT_KINDS)}

    def endpoint(index, pin):
        master = instances[index][0]
        if masters[master]["memory"]:
            return kind_bits["SRAM input"]
        if function(master).startswith("ICG"):
            return kind_bits["clock gate"]
        if pin in ("D", "SI", "SE"):
            return kind_bits[pin]
        if pin == "CLK":
            return kind_bits["clock pin"]
        return kind_bits["other register pin"]

    # Cones are followed depth first without recursion; a cell met again on the stack adds nothing.
    cone = {}
    kinds = {}
    for start in range(len(instances)):
        if start in cone or start in ending:
            continue
        stack = [(start, False)]
        busy = set()
        while stack:
            index, expanded = stack.pop()
            if index in cone:
                continue
            followers = [load for net in drives[index] for load in loads[net]]
            if not expanded:
                busy.add(index)
                stack.append((index, True))
                for follower, _ in followers:
                    if follower not in ending and follower not in cone and follower not in busy:
                        stack.append((follower, False))
                continue
            reached, seen = 0, 0
            for follower, pin in followers:
                if follower in ending:
                    reached |= ending[follower]
                    seen |= endpoint(follower, pin)
                elif follower in cone:
                    reached |= cone[follower]
                    seen |= kinds[follower]
            if any(net in port_roots for net in drives[index]):
                reached |= port_bit
                seen |= kind_bits["output port"]
            cone[index], kinds[index] = reached, seen
            busy.discard(index)

    result = {}
    for index, name in enumerate(names):
        if index in ending:
            module = modules[ending[index].bit_length() - 1]
            result[name] = (fold(module), module, "")
            continue
        lanes = [module for number, module in enumerate(modules) if cone[index] >> number & 1]
        found = [kind for number, kind in enumerate(ENDPOINT_KINDS) if kinds[index] >> number & 1]
        result[name] = (shared(sorted({fold(module) for module in lanes})), shared(lanes), "+".join(found))
    return result


def fold(module):
    return re.sub(r"lane\[\d+\]", "lane", module)


def shared(modules):
    if not modules:
        return "no load"
    if len(modules) == 1:
        return modules[0]
    if len(modules) > 3:
        return "shared: several"
    return "shared: " + "+".join(sorted(modules))


def hold_kind(kinds):
    if not kinds:
        return "other"
    kinds = kinds.split("+")
    if len(kinds) > 1:
        return "other"
    return kinds[0] if kinds[0] in HOLD_KIND_ORDER else "other"


# TABLES
class Table:
    def __init__(self, title, columns, formats):
        self.title, self.columns, self.formats, self.rows = title, columns, formats, []

    def add(self, label, *values):
        self.rows.append((label, values))

    def rule(self):
        self.rows.append(None)

    def text(self):
        width = max([len(self.columns[0])] + [len(row[0]) for row in self.rows if row]) + 2
        cells = [[form.format(value) if value is not None else "" for form, value in zip(self.formats, row[1])]
                 if row else None for row in self.rows]
        widths = [max([len(column)] + [len(line[number]) for line in cells if line]) + 2
                  for number, column in enumerate(self.columns[1:])]
        total = width + sum(widths)
        lines = [self.title, "", self.columns[0].ljust(width) + "".join(
            column.rjust(size) for column, size in zip(self.columns[1:], widths)), "-" * total]
        for row, line in zip(self.rows, cells):
            if row is None:
                lines.append("-" * total)
                continue
            lines.append(row[0].ljust(width) + "".join(value.rjust(size) for value, size in zip(line, widths)))
        lines.append("-" * total)
        return "\n".join(lines) + "\n"


def summed(rows, key):
    totals = collections.defaultdict(lambda: [0, 0.0, [0.0] * 4, collections.Counter(), 0.0])
    for row in rows:
        for label in key(row):
            entry = totals[label]
            entry[0] += 1
            entry[1] += row["area"]
            entry[2] = [old + new for old, new in zip(entry[2], row["power"])]
            entry[3][row["group"]] += row["power"][3]
            entry[4] += row["idle"]
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed netlist of the layout")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--masters", required=True)
    parser.add_argument("--workload", required=True, help="prefix of the full-load power tables")
    parser.add_argument("--workload-report", required=True)
    parser.add_argument("--idle", help="prefix of the idle power tables")
    parser.add_argument("--idle-report")
    parser.add_argument("--spares", default="spare_*")
    parser.add_argument("--out", required=True, help="folder for breakdown.txt and instances.tsv")
    args = parser.parse_args()

    try:
        masters = read_masters(args.masters)
        runs = {"workload": read_power(args.workload)}
        reports = {"workload": read_report(args.workload_report)}
        if args.idle:
            runs["idle"] = read_power(args.idle)
            reports["idle"] = read_report(args.idle_report) if args.idle_report else None
        instances, aliases = read_netlist(args.netlist)
        synthesized = {name: master for master, name, _ in read_netlist(args.synth)[0]}
        ports = output_ports(args.netlist)
        counted = counted_cells(args.netlist, args.spares)
    except (BreakdownError, NetlistError, OSError) as error:
        print(f"error: {error}")
        return 1

    failures = []

    # POWER SUMS
    # The instances of each timer group must add up to the group, and the groups to the power report's.
    for run, (power, groups, _) in runs.items():
        sums = collections.defaultdict(lambda: [0.0] * 4)
        for master, group, figures in power.values():
            for name in (group, "Total"):
                sums[name] = [old + new for old, new in zip(sums[name], figures)]
        for group in GROUPS + ("Macro", "Pad", "Total"):
            for key, expected, found in zip(("internal", "switching", "leakage", "total"), groups[group], sums[group]):
                if abs(found - expected) > TOLERANCE * abs(expected) + 1e-9:
                    failures.append(f"{run}: {group} {key} of the instances adds up to {found:.6f} mW, "
                                    f"the timer gives {expected:.6f} mW")
        print(f"FIGURE {run}_instance_sum_mw {sums['Total'][3]:.4f}")
        report = reports.get(run)
        if report is None:
            print(f"NOTE {run}: no power report given, groups not compared with one")
            continue
        standard = [sum(groups[group][key] for group in GROUPS) for key in range(4)]
        for group in GROUPS + ("standard",):
            mine = standard if group == "standard" else groups[group]
            for key, expected, found in zip(("internal", "switching", "leakage", "total"), report[group], mine):
                if abs(found - expected) > TOLERANCE * abs(expected) + 0.00006:
                    failures.append(f"{run}: {group} {key} is {found:.4f} mW here, {expected:.4f} mW in the power report")

    # CELLS
    power, _, _ = runs["workload"]
    layout = {name: master for master, name, _ in instances if not PHYSICAL.match(master)}
    timed = {name: master for name, (master, group, _) in power.items() if group != "none"}
    if layout != timed:
        only_layout = sorted(set(layout) - set(timed))
        only_power = sorted(set(timed) - set(layout))
        other = sorted(name for name in set(layout) & set(timed) if layout[name] != timed[name])
        failures.append(f"the power run's layout is not {args.netlist}: {len(only_layout)} cells only in the netlist "
                        f"({', '.join(only_layout[:3])}), {len(only_power)} only in the power run "
                        f"({', '.join(only_power[:3])}), {len(other)} of other masters ({', '.join(other[:3])})")
    if "idle" in runs and {name: row[0] for name, row in runs["idle"][0].items()} != {
            name: row[0] for name, row in power.items()}:
        failures.append("the idle run's layout is not the full-load run's")

    attribution = attribute(instances, aliases, masters, ports, args.spares)
    idle = runs["idle"][0] if "idle" in runs else {}
    rows = []
    for name, (master, group, figures) in power.items():
        if group == "none" or not CELL.match(master):
            continue
        line, detail = origin(name, master, synthesized, args.spares)
        module, lane_module, kinds = attribution.get(name, ("not in netlist", "not in netlist", ""))
        rows.append({"name": name, "master": master, "area": masters[master]["area"], "group": group,
                     "origin": line, "detail": detail, "module": module, "lane_module": lane_module,
                     "endpoints": kinds, "power": figures, "idle": idle.get(name, (None, None, [0.0] * 4))[2][3]})
    standard = [row for row in rows if not masters[row["master"]]["memory"]]
    if len(standard) != counted:
        failures.append(f"{len(standard)} standard cells in the power run, {counted} counted by the cell-share check")
    removed = collections.Counter(family(master) for name, master in synthesized.items()
                                  if name not in layout and CELL.match(master))

    # TABLE 1
    origins = summed(standard, lambda row: [(row["origin"], "")] + ([(row["origin"], row["detail"])] if row["detail"] else []))
    order = [line for line in ORIGINS if (line, "") in origins or line == "unmatched"]
    unknown = sorted({line for line, _ in origins} - set(ORIGINS))
    if unknown:
        failures.append(f"origin lines outside the table: {', '.join(unknown)}")
    total_area = sum(row["area"] for row in standard)
    table = Table(f"Routed standard cells by origin ({args.netlist})", ["Origin", "Cells", "Area (um2)", "Cells %"],
                  ["{:,}", "{:,.1f}", "{:.1f}"])

    def details(line):
        return sorted((detail for origin_line, detail in origins if origin_line == line and detail),
                      key=lambda detail: -origins[(line, detail)][0])

    for line in order:
        count, area = origins[(line, "")][:2]
        table.add(line, count, area, 100 * count / len(standard))
        for detail in details(line):
            count, area = origins[(line, detail)][:2]
            table.add("  " + detail, count, area, 100 * count / len(standard))
    table.rule()
    table.add("total", len(standard), total_area, 100.0)
    table.add("cell-share count", counted, None, None)
    text = [table.text()]
    if removed:
        text.append(f"Synthesized cells that the flow removed: {sum(removed.values()):,} "
                    f"({', '.join(f'{name} {count}' for name, count in removed.most_common(6))}, ...).\n")

    holds = summed([row for row in standard if row["origin"] == "hold repair"],
                   lambda row: [f"{family(row['master'])} {threshold(row['master'])}"])
    table = Table("Hold repair cells by master", ["Master", "Cells", "Area (um2)"], ["{:,}", "{:,.1f}"])
    for label, entry in sorted(holds.items(), key=lambda item: -item[1][0]):
        table.add(label, entry[0], entry[1])
    text.append(table.text())

    # TABLE 2
    def power_table(title, run):
        _, groups, notes = runs[run]
        table = Table(title, ["Group", "Internal", "Switching", "Leakage", "Total (mW)"], ["{:.4f}"] * 4)
        for group, label in zip(GROUPS, ("sequential", "combinational", "clock")):
            table.add(label, *groups[group])
        table.rule()
        table.add("standard cells", *[sum(groups[group][key] for group in GROUPS) for key in range(4)])
        table.add("SRAMs, estimate", *groups["Macro"])
        table.add("block", *groups["Total"])
        activity = notes.get("activity", "?")
        return table.text() + f"Activity from {activity}, {notes.get('annotated_pins_pct', '?')}% of pins annotated.\n"

    text.append(power_table("Full-load power by timer group", "workload"))
    full = sum(row["power"][3] for row in standard)
    table = Table("Full-load power by origin", ["Origin", "Cells", "Internal", "Switching", "Leakage", "Total (mW)",
                                                 "Share %", "Sequential", "Combin.", "Clock"],
                  ["{:,}"] + ["{:.4f}"] * 4 + ["{:.1f}"] + ["{:.4f}"] * 3)
    for line in order:
        for detail in [""] + details(line):
            entry = origins[(line, detail)]
            table.add(("  " + detail) if detail else line, entry[0], *entry[2], 100 * entry[2][3] / full,
                      *[entry[3][group] for group in GROUPS])
    table.rule()
    table.add("standard cells", len(standard), *[sum(row["power"][key] for row in standard) for key in range(4)],
              100.0, *[sum(row["power"][3] for row in standard if row["group"] == group) for group in GROUPS])
    text.append(table.text())

    # TABLE 3
    # Shared cones of under 0.1% of the power and 50 cells each are gathered on one line.
    def module_table(title, key):
        lines = summed(standard, lambda row: [row[key]])
        minor = {label for label, entry in lines.items() if label.startswith("shared: ") and label != "shared: several"
                 and entry[2][3] < 0.001 * full and entry[0] < 50}

        def label(row):
            return "shared: other combinations" if row[key] in minor else row[key]

        modules = summed(standard, lambda row: [label(row)])
        holds = summed([row for row in standard if row["origin"] == "hold repair"], lambda row: [label(row)])
        registers = collections.Counter(label(row) for row in standard if masters[row["master"]]["sequential"]
                                        and not function(row["master"]).startswith("ICG"))
        columns = ["Module", "Registers", "Cells", "Hold", "Area (um2)", "Full load (mW)", "Share %", "Sequential",
                   "Combin.", "Clock"]
        formats = ["{:,}", "{:,}", "{:,}", "{:,.1f}", "{:.4f}", "{:.1f}", "{:.4f}", "{:.4f}", "{:.4f}"]
        if idle:
            columns.append("Idle (mW)")
            formats.append("{:.4f}")
        table = Table(title, columns, formats)

        def rank(item):
            name = item[0]
            return (name.startswith("shared"), name in ("no load", "spares", "output ports"),
                    name == "shared: other combinations", -item[1][2][3])

        for label, entry in sorted(modules.items(), key=rank):
            values = [registers[label], entry[0], holds[label][0] if label in holds else 0, entry[1], entry[2][3],
                      100 * entry[2][3] / full, *[entry[3][group] for group in GROUPS]]
            table.add(label, *(values + ([entry[4]] if idle else [])))
        table.rule()
        values = [sum(registers.values()), len(standard), sum(entry[0] for entry in holds.values()), total_area, full,
                  100.0, *[sum(row["power"][3] for row in standard if row["group"] == group) for group in GROUPS]]
        table.add("standard cells", *(values + ([sum(row["idle"] for row in standard)] if idle else [])))
        note = f"The line 'shared: other combinations' gathers {len(minor)} such combinations.\n" if minor else ""
        return table.text() + note

    text.append(module_table("Standard cells and full-load power by module, lanes folded", "module"))
    text.append(module_table("Standard cells and full-load power by module, per lane", "lane_module"))
    kinds = summed([row for row in standard if row["origin"] == "hold repair"], lambda row: [hold_kind(row["endpoints"])])
    table = Table("Hold repair cells by the endpoint pin that they feed", ["Endpoint", "Cells", "Area (um2)", "Full load (mW)"],
                  ["{:,}", "{:,.1f}", "{:.4f}"])
    for label in HOLD_KIND_ORDER:
        entry = kinds.get(label, [0, 0.0, [0.0] * 4])
        table.add(label, entry[0], entry[1], entry[2][3])
    text.append(table.text() + "A cell that feeds pins of more than one kind, or a scan enable, clock or clock-gate pin, "
                "counts as other.\n")

    # TABLE 4
    if idle:
        text.append(power_table("Idle power by timer group", "idle"))
        idle_total = sum(row["idle"] for row in standard)
        table = Table("Idle power by origin", ["Origin", "Cells", "Idle (mW)", "Share %", "Of full load %"],
                      ["{:,}", "{:.4f}", "{:.1f}", "{:.1f}"])
        for line in order:
            for detail in [""] + details(line):
                entry = origins[(line, detail)]
                table.add(("  " + detail) if detail else line, entry[0], entry[4], 100 * entry[4] / idle_total,
                          100 * entry[4] / entry[2][3] if entry[2][3] else 0.0)
        table.rule()
        table.add("standard cells", len(standard), idle_total, 100.0, 100 * idle_total / full)
        text.append(table.text())

    # RAW TABLE
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "instances.tsv"), "w") as stream:
        stream.write("\t".join(["instance", "master", "area_um2", "group", "origin", "detail", "module", "module_per_lane",
                                "endpoints", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "idle_total_mw"]) + "\n")
        for row in sorted(rows, key=lambda row: row["name"]):
            stream.write("\t".join([row["name"], row["master"], f"{row['area']:.4f}", row["group"], row["origin"],
                                    row["detail"], row["module"], row["lane_module"], row["endpoints"]]
                                   + [f"{value:.6e}" for value in row["power"] + [row["idle"]]]) + "\n")
    report = "\n".join(text)
    with open(os.path.join(args.out, "breakdown.txt"), "w") as stream:
        stream.write(report)
    print(report)

    print(f"FIGURE cells {len(standard)}")
    print(f"FIGURE stdcell_power_workload_mw {full:.4f}")
    for text in failures:
        print(f"error: {text}")
    print("breakdown: failed" if failures else "breakdown: complete")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
