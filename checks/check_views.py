#!/usr/bin/env python3
import argparse
import fnmatch
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_ratio  # noqa: E402

CORNERS = {"SS": "slow", "FF": "fast"}
SRAM_MASTERS = ("fakeram_256x128", "fakeram7_256x32")
POWER_RUNS = ("workload", "partial", "idle")
TOP = "bsc_top"
INSTANCE = "u_bsc"

# Port checks whose model slack may fall short of the flat slack by more than the tolerance, with the
# reason. A listed check that agrees within the tolerance at every corner is a miss too, so the list
# cannot go stale. Only the model's pessimism can be listed: a model that gives more slack than flat
# timing by more than the tolerance is a miss, listed or not.
KNOWN_DIFFERENCES = {
    ("reg_wdata[0]", "setup"): "the model counts the delay of the port net's 14.8 fF of wire from an ideal edge "
                               "on the pin, on top of the driver's delay into that wire as pin capacitance, "
                               "where flat timing counts the wire once in the driver's delay",
    ("reg_wdata[17]", "setup"): "as for reg_wdata[0], on the layout of release 2.1",
    ("reg_wdata[17]", "hold"): "on the layout of release 2.1 the hold arc, raised by the delay of the port "
                               "net's wire so that it is never optimistic, comes out up to 5.4 ps above flat "
                               "timing at FF",
}
# A port name of the list may hold a '*', which matches any run of characters in the port's name.
# The differences that apply to the layout under check, each named by --known: a layout names its own,
# so that a difference listed for one layout cannot stand unlisted, or stale, on another.
known = {}


def known_entry(port, check):
    """The listed entry that covers a port's check, or None."""
    for (pattern, listed_check) in known:
        if listed_check == check and fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")):
            return (pattern, listed_check)
    return None


class ViewError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")


# DEF
def read_def(path):
    """Die box and pins of a DEF, in database units, pin shapes moved to their placement."""
    units = die = None
    pins = {}
    count = None
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = tuple(numbers[:4])
            elif words[0] == "PINS":
                count = int(words[1])
            elif count is not None and words[:2] == ["END", "PINS"]:
                break
            elif count is not None and words[0] == "-":
                pin = {"name": words[1], "shapes": [], "placed": None}
                pin["direction"] = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
                pin["use"] = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                pins.setdefault(words[1], []).append(pin)
            elif count is not None and pin is not None and words[:2] == ["+", "LAYER"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                pin["shapes"].append((words[2], tuple(numbers[:4])))
            elif count is not None and pin is not None and words[0] == "+" and words[1] in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[3]), int(words[4]), words[6]
                if orientation != "N":
                    raise ViewError(f"{path}: pin {pin['name']} has orientation {orientation}, only N is read")
                pin["placed"] = (x, y)
    if units is None or die is None or count is None:
        raise ViewError(f"{path}: no UNITS, DIEAREA or PINS section")
    result = {}
    for name, ports in pins.items():
        shapes = set()
        for port in ports:
            if port["placed"] is None:
                raise ViewError(f"{path}: pin {name} is not placed")
            x, y = port["placed"]
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                shapes.add((layer, (x + x1, y + y1, x + x2, y + y2)))
        result[name] = {"direction": ports[0]["direction"], "use": ports[0]["use"], "shapes": shapes}
    if sum(len(ports) for ports in pins.values()) != count:
        raise ViewError(f"{path}: PINS gives {count} pins, {sum(len(p) for p in pins.values())} were read")
    return units, die, result


# LEF
def read_lef(path, units):
    """Size, pins and obstructions of the one macro of an abstract, in database units."""
    text = read_text(path)
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise ViewError(f"{path}: {len(macros)} macros, one expected")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ViewError(f"{path}: no SIZE")
    scale = lambda value: round(float(value) * units)
    pins, obstructions = {}, set()
    section = name = layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "PIN":
            section, name = "pin", words[1]
            pins[name] = {"direction": None, "use": "SIGNAL", "shapes": set()}
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == name:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif section == "pin" and words[0] == "DIRECTION":
            pins[name]["direction"] = words[1]
        elif section == "pin" and words[0] == "USE":
            pins[name]["use"] = words[1]
        elif section in ("pin", "obs") and words[0] == "LAYER":
            layer = words[1]
            if section == "obs":
                obstructions.add((layer, None))
        elif section in ("pin", "obs") and words[0] == "RECT":
            box = tuple(scale(value) for value in words[-4:])
            if section == "pin":
                pins[name]["shapes"].add((layer, box))
            else:
                obstructions.add((layer, box))
        elif section in ("pin", "obs") and words[0] in ("POLYGON", "PATH", "VIA"):
            raise ViewError(f"{path}:{number}: {words[0]} shapes are not read")
    width, height = scale(size.group(1)), scale(size.group(2))
    return (width, height), pins, {layer for layer, box in obstructions}, obstructions


# NETLIST
def read_netlist(path):
    """Ports of the netlist's top module and the count of instances of each master."""
    text = read_text(path)
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports += [(f"{name}[{bit}]", direction) for bit in range(low, high + 1)]
            else:
                ports.append((name, direction))
    masters = {}
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(", text, re.M):
        masters[master] = masters.get(master, 0) + 1
    return dict(ports), masters


def write_top(ports, path):
    """A top with one instance of the block, each port wired to a top port of the same name."""
    buses = {}
    for name, direction in ports.items():
        base, bit = (re.match(r"(.*)\[(\d+)\]$", name).groups() if name.endswith("]") else (name, None))
        buses.setdefault(base, [direction, []])
        if bit is not None:
            buses[base][1].append(int(bit))
    declarations = []
    for base, (direction, bits) in sorted(buses.items()):
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        declarations.append(f"  {direction} {width}{base};")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(buses))
    with open(path, "w") as stream:
        stream.write(f"module {TOP} ({', '.join(sorted(buses))});\n")
        stream.write("\n".join(declarations) + "\n\n")
        stream.write(f"  bsc {INSTANCE} (\n{connections}\n  );\nendmodule\n")


# LIBERTY
def read_liberty(path):
    """Library attributes, pins with direction and capacitance, and pg_pins of the one cell."""
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    text = text.replace("\\\n", " ")
    library = {}
    for key in ("nom_voltage", "nom_temperature", "time_unit"):
        found = re.search(rf"^\s*{key}\s*:\s*\"?([^\";]+)\"?\s*;", text, re.M)
        library[key] = found.group(1).strip() if found else None
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, one expected")
    pins, pg_pins = {}, []
    stack = []
    for line in text.splitlines():
        line = line.strip()
        opened = re.match(r"^(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{$", line)
        if opened:
            kind, name = opened.groups()
            stack.append((kind, name))
            if kind == "pin" and len(stack) >= 2 and stack[-2][0] in ("cell", "bus"):
                pins[name] = {"direction": None, "capacitance": None, "arcs": []}
            elif kind == "pg_pin":
                pg_pins.append(name)
            continue
        if line.endswith("{"):
            raise ViewError(f"{path}: cannot read '{line}'")
        if line == "}":
            if not stack:
                raise ViewError(f"{path}: unbalanced braces")
            stack.pop()
            continue
        attribute = re.match(r"^(\w+)\s*:\s*\"?([^\";]*)\"?\s*;$", line)
        if not attribute or not stack:
            continue
        key, value = attribute.groups()
        kinds = [kind for kind, name in stack]
        if kinds[-1] == "pin" and kinds[-2] in ("cell", "bus"):
            pin = pins[stack[-1][1]]
            if key == "direction":
                pin["direction"] = value
            elif key == "capacitance":
                pin["capacitance"] = float(value)
        elif kinds[-1] == "timing" and kinds[-2] == "pin":
            pin = pins[stack[-2][1]]
            if key == "timing_type":
                pin["arcs"].append(value)
    if stack:
        raise ViewError(f"{path}: unbalanced braces")
    return library, cells[0], pins, pg_pins


# GDS
def read_gds(path):
    """The SRAM masters that the top references, with their instance and shape counts."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["bsc"]:
        raise ViewError(f"{path}: top cells {tops}, bsc expected")
    top = layout.cell("bsc")
    found = {}
    for master in SRAM_MASTERS:
        cell = layout.cell(master)
        if cell is None:
            found[master] = None
            continue
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        instances = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        found[master] = {"instances": instances, "shapes": shapes, "children": cell.child_cells()}
    return found


# TIMING
def run_openroad(script, environment, log, timeout):
    with open(log, "w") as stream:
        try:
            done = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", script],
                                  env={**os.environ, **environment}, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ViewError(f"timing session timed out after {timeout} s, see {log}")
    if done.returncode:
        raise ViewError(f"timing session exited with {done.returncode}, see {log}")


def read_slack_table(path):
    ports, references = {}, {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if words[0] == "port" and len(words) == 5:
            ports[words[1]] = (words[2], slack_value(words[3]), slack_value(words[4]))
        elif words[0] == "reference" and len(words) == 6:
            early_rise, late_rise = float(words[2]), float(words[3])
            references[words[1]] = {"min": early_rise, "max": late_rise}
        else:
            raise ViewError(f"{path}:{number}: cannot read '{line}'")
    return ports, references


def slack_value(word):
    return math.inf if word.upper() in ("INF", "1E+30", "1.0E+30") or float(word) > 1e20 else float(word)


DELAY_LINE = re.compile(
    r"^set_(input|output)_delay\s+(-?[\d.]+)\s+-clock \[get_clocks \{(\S+)\}\]\s+-(min|max)(?:\s+-add_delay)?"
    r"(?:\s+-reference_pin \[get_pins \{([^}]+)\}\])?\s+\[get_ports \{([^}]+)\}\]$")


def model_port_delays(sdc_path, references, out_path):
    """The flat port delays, each moved by the arrival at its reference pin."""
    lines = []
    for number, line in enumerate(read_text(sdc_path).splitlines(), 1):
        if not re.match(r"^set_(input|output)_delay\b", line):
            continue
        found = DELAY_LINE.match(line)
        if not found:
            raise ViewError(f"{sdc_path}:{number}: cannot read '{line}'")
        direction, delay, clock, side, pin, port = found.groups()
        delay = float(delay)
        if pin:
            if pin not in references:
                raise ViewError(f"{sdc_path}:{number}: no arrival for {pin}")
            arrival = references[pin][ARRIVAL_SIDE[(direction, side)]]
            delay = delay + arrival if direction == "input" else delay - arrival
        lines.append(f"{direction} {port} {clock} {side} {delay:.4f}")
    with open(out_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return len(lines)


# The flat timer takes the reference pin's late arrival for every setup check and its early arrival
# for every hold check, at inputs and outputs alike.
ARRIVAL_SIDE = {("input", "max"): "max", ("input", "min"): "min",
                ("output", "max"): "max", ("output", "min"): "min"}


def timing_sessions(args, ports, misses):
    os.makedirs(args.out, exist_ok=True)
    top_netlist = os.path.join(args.out, "top.v")
    write_top(ports, top_netlist)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_timing.tcl")

    def flat(corner):
        table = os.path.join(args.out, f"flat_{CORNERS[corner]}.txt")
        run_openroad(script, {"VIEW": "flat", "CORNER": CORNERS[corner], "TABLE": table, "DEF": args.def_file,
                              "SPEF": os.path.join(args.views, f"bsc_{CORNERS[corner]}.spef"), "SDC": args.sdc},
                     table.replace(".txt", ".log"), args.timeout)
        return table

    def model(corner, delays):
        table = os.path.join(args.out, f"model_{CORNERS[corner]}.txt")
        run_openroad(script, {"VIEW": "model", "CORNER": CORNERS[corner], "TABLE": table, "SDC": args.sdc,
                              "LIBERTY": os.path.join(args.views, f"bsc_{CORNERS[corner]}.lib"),
                              "LEF": os.path.join(args.views, "bsc.lef"), "NETLIST": top_netlist, "TOP": TOP,
                              "INSTANCE": INSTANCE, "PORT_DELAYS": delays},
                     table.replace(".txt", ".log"), args.timeout)
        return table

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        flat_tables = dict(zip(CORNERS, pool.map(flat, CORNERS)))
    flat_results, delay_files = {}, {}
    for corner, table in flat_tables.items():
        flat_results[corner], references = read_slack_table(table)
        delay_files[corner] = os.path.join(args.out, f"model_{CORNERS[corner]}.delays")
        model_port_delays(table + ".sdc", references, delay_files[corner])
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        model_tables = dict(zip(CORNERS, pool.map(lambda corner: model(corner, delay_files[corner]), CORNERS)))

    rows = []
    listed_apart = set()
    for corner in CORNERS:
        model_result, _ = read_slack_table(model_tables[corner])
        worst = (0.0, None)
        worst_unlisted = (0.0, None)
        most_optimistic = (0.0, None)
        for port, (direction, flat_setup, flat_hold) in sorted(flat_results[corner].items()):
            if direction not in ("input", "output") or port in args.clock_ports:
                continue
            if port not in model_result:
                misses.append(f"timing {corner}: {port} is not a port of the model's top")
                continue
            _, model_setup, model_hold = model_result[port]
            for check, flat_slack, model_slack in (("setup", flat_setup, model_setup), ("hold", flat_hold, model_hold)):
                if math.isinf(flat_slack) and math.isinf(model_slack):
                    rows.append((corner, port, check, None, None, None))
                    continue
                if math.isinf(flat_slack) != math.isinf(model_slack):
                    misses.append(f"timing {corner}: {port} {check} slack is {flat_slack:g} ps flat "
                                  f"and {model_slack:g} ps on the model")
                    continue
                difference = model_slack - flat_slack
                rows.append((corner, port, check, flat_slack, model_slack, difference))
                if abs(difference) > abs(worst[0]):
                    worst = (difference, f"{port} {check}")
                entry = known_entry(port, check)
                if entry is None and abs(difference) > abs(worst_unlisted[0]):
                    worst_unlisted = (difference, f"{port} {check}")
                if difference > most_optimistic[0]:
                    most_optimistic = (difference, f"{port} {check}")
                if abs(difference) <= args.tolerance:
                    continue
                reason = known.get(entry) if entry else None
                if reason:
                    listed_apart.add(entry)
                if difference > args.tolerance:
                    misses.append(f"timing {corner}: {port} {check} slack {model_slack:.1f} ps on the model, "
                                  f"{flat_slack:.1f} ps flat, the model is {difference:.1f} ps optimistic"
                                  + (" (listed, but only a pessimistic difference can be)" if reason else ""))
                elif reason:
                    print(f"listed {corner}: {port} {check} {difference:+.1f} ps apart, {reason}")
                else:
                    misses.append(f"timing {corner}: {port} {check} slack {model_slack:.1f} ps on the model, "
                                  f"{flat_slack:.1f} ps flat, {difference:+.1f} ps apart")
        print(f"FIGURE slack_difference_{corner}_max_ps {abs(worst[0]):.1f}")
        print(f"FIGURE slack_difference_{corner}_unlisted_max_ps {abs(worst_unlisted[0]):.1f}")
        print(f"FIGURE slack_optimism_{corner}_max_ps {most_optimistic[0]:.1f}")
        for label, (difference, where) in (("largest", worst), ("largest unlisted", worst_unlisted),
                                           ("most optimistic", most_optimistic)):
            if where:
                print(f"{label} {corner} difference: {where} {difference:+.1f} ps")
    for port, check in sorted(set(known) - listed_apart):
        misses.append(f"timing: {port} {check} is listed as a known difference but agrees within "
                      f"{args.tolerance:g} ps at every corner")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/pnr/views")
    parser.add_argument("--def", dest="def_file", default="build/pnr/6_final.def")
    parser.add_argument("--sdc", default="constraints/bsc_func.sdc")
    parser.add_argument("--limits", default="signoff/bsc.limits.toml")
    parser.add_argument("--out", default="build/checks/views")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--timeout", type=int, default=900, help="s for each timing session")
    parser.add_argument("--clock-ports", nargs="*", default=["clk", "cfg_clk"])
    parser.add_argument("--no-timing", action="store_true")
    parser.add_argument("--known", action="append", metavar="PORT:CHECK", default=[],
                        help="a listed difference that applies to this layout, once for each")
    parser.add_argument("--none-known", action="store_true", help="no listed difference applies to this layout")
    args = parser.parse_args()
    if bool(args.known) == args.none_known:
        sys.exit("name the listed differences of this layout with --known, or give --none-known")
    for entry in args.known:
        port, _, check = entry.rpartition(":")
        if (port, check) not in KNOWN_DIFFERENCES:
            sys.exit(f"--known {entry}: no such listed difference")
        known[(port, check)] = KNOWN_DIFFERENCES[(port, check)]

    misses = []
    try:
        with open(args.limits, "rb") as stream:
            limits = tomllib.load(stream)
        top_layer = limits["routing"]["top_layer"]
        units, die, def_pins = read_def(args.def_file)
        lef_size, lef_pins, obstruction_layers, _ = read_lef(os.path.join(args.views, "bsc.lef"), units)
        ports, masters = read_netlist(os.path.join(args.views, "bsc.v"))
        libraries = {corner: read_liberty(os.path.join(args.views, f"bsc_{corner}.lib"))
                     for corner in ("slow", "fast", "typical")}
        srams = read_gds(os.path.join(args.views, "bsc.gds"))
    except (OSError, KeyError, tomllib.TOMLDecodeError, ViewError) as error:
        print(f"error: {error}")
        return 1

    # ABSTRACT AGAINST THE LAYOUT
    layers = [f"M{index}" for index in range(1, 10)]
    if top_layer not in layers:
        print(f"error: top layer {top_layer} is not one of {layers}")
        return 1
    allowed = layers[:layers.index(top_layer) + 1]
    die_size = (die[2] - die[0], die[3] - die[1])
    print(f"FIGURE lef_width_um {lef_size[0] / units:.3f}")
    print(f"FIGURE lef_height_um {lef_size[1] / units:.3f}")
    if lef_size != die_size or die[:2] != (0, 0):
        misses.append(f"LEF size {lef_size[0] / units} x {lef_size[1] / units} um, DEF die {die}")
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins or name not in def_pins:
            misses.append(f"pin {name} is {'only in the DEF' if name in def_pins else 'only in the LEF'}")
            continue
        lef, layout = lef_pins[name], def_pins[name]
        if lef["direction"] != layout["direction"] or lef["use"] != layout["use"]:
            misses.append(f"pin {name} is {lef['direction']} {lef['use']} in the LEF, "
                          f"{layout['direction']} {layout['use']} in the DEF")
        if lef["shapes"] != layout["shapes"]:
            extra = sorted(lef["shapes"] - layout["shapes"])[:2]
            missing = sorted(layout["shapes"] - lef["shapes"])[:2]
            misses.append(f"pin {name} shapes differ: LEF only {extra}, DEF only {missing}")
    for name, pin in lef_pins.items():
        for layer, box in pin["shapes"]:
            if layer not in allowed:
                misses.append(f"pin {name} has a shape on {layer}, above {top_layer}")
    for layer in sorted(obstruction_layers - set(allowed)):
        misses.append(f"obstruction on {layer}, which is not a signal layer of the block")
    for layer in allowed:
        if layer not in obstruction_layers:
            misses.append(f"no obstruction on {layer}")
    print(f"FIGURE lef_pins {len(lef_pins)}")

    # PORTS OF THE NETLIST, ABSTRACT AND TIMING MODELS
    supplies = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    signal_pins = set(lef_pins) - supplies
    if set(ports) != signal_pins:
        for name in sorted(set(ports) - signal_pins):
            misses.append(f"netlist port {name} is not a LEF pin")
        for name in sorted(signal_pins - set(ports)):
            misses.append(f"LEF pin {name} is not a netlist port")
    for corner, (library, cell, pins, pg_pins) in libraries.items():
        print(f"Liberty {corner}: cell {cell}, {library['nom_voltage']} V, {library['nom_temperature']} C, "
              f"{len(pins)} pins, supplies {' '.join(pg_pins)}")
        if cell != "bsc":
            misses.append(f"Liberty {corner}: cell {cell}, bsc expected")
        if set(pg_pins) != supplies:
            misses.append(f"Liberty {corner}: supplies {sorted(pg_pins)}, LEF {sorted(supplies)}")
        for name in sorted(set(ports) - set(pins)):
            misses.append(f"Liberty {corner}: netlist port {name} is not a pin")
        for name in sorted(set(pins) - set(ports)):
            misses.append(f"Liberty {corner}: pin {name} is not a netlist port")
        for name, pin in sorted(pins.items()):
            if name in ports and pin["direction"] != ports[name]:
                misses.append(f"Liberty {corner}: {name} is {pin['direction']}, the netlist says {ports[name]}")
            if pin["capacitance"] is None:
                misses.append(f"Liberty {corner}: {name} has no capacitance")

    # NETLIST AND GDS CONTENTS
    for master in SRAM_MASTERS:
        print(f"FIGURE netlist_{master}_instances {masters.get(master, 0)}")
        if not masters.get(master):
            misses.append(f"netlist has no {master} instance")
        found = srams[master]
        if found is None:
            misses.append(f"GDS has no cell {master}")
            continue
        print(f"GDS cell {master}: {found['instances']} references, {found['shapes']} shapes, "
              f"{found['children']} child cells")
        if found["instances"] != masters.get(master, 0):
            misses.append(f"GDS references {master} {found['instances']} times, the netlist has "
                          f"{masters.get(master, 0)} instances")
        if found["shapes"] or found["children"]:
            misses.append(f"GDS cell {master} has layout of its own")
    # POWER REPORTS
    for run in POWER_RUNS:
        path = os.path.join(args.views, f"power_{run}.rpt")
        try:
            first = read_text(path).splitlines()[:1]
            groups, _ = power_ratio.read_report(path, limits["power"]["macro_mw"])
        except (ViewError, power_ratio.ReportError, KeyError) as error:
            misses.append(f"power report {run}: {error}")
            continue
        if first != [f"Power of bsc in the {run} run"] or "Detail" not in read_text(path).splitlines():
            misses.append(f"power report {run}: no summary by group")
        print(f"FIGURE power_{run}_total_mw {1000 * groups['Total']:.4f}")

    scan_flops = sum(count for master, count in masters.items() if master.startswith("SDFH"))
    print(f"FIGURE netlist_scan_flops {scan_flops}")
    if not scan_flops:
        misses.append("netlist has no scan flop")

    # TIMING MODELS AGAINST FLAT TIMING
    if args.no_timing:
        print("note: timing not compared (--no-timing)")
    else:
        try:
            rows = timing_sessions(args, ports, misses)
        except ViewError as error:
            print(f"error: {error}")
            return 1
        table = os.path.join(args.out, "port_slack.txt")
        with open(table, "w") as stream:
            stream.write("corner port check flat_ps model_ps difference_ps\n")
            for corner, port, check, flat_slack, model_slack, difference in rows:
                if difference is None:
                    stream.write(f"{corner} {port} {check} none none -\n")
                else:
                    stream.write(f"{corner} {port} {check} {flat_slack:.1f} {model_slack:.1f} {difference:+.1f}\n")
        print(f"port slack table written to {table}")

    for text in misses:
        print(f"MISS {text}")
    print("views: missed" if misses else "views: match the layout")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
