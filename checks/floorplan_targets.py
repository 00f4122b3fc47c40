#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

import deflib

PIN_SIDES = [
    ("ing_*", "west"), ("egr_*", "east"),
    ("reg_*", "north"), ("cfg_clk", "north"), ("cfg_rst_n", "north"),
    ("clk", "south"), ("rst_n", "south"), ("scan_*", "south"),
]
SIDE_LAYERS = {"west": ("M4", "M6"), "east": ("M4", "M6"), "north": ("M5", "M7"), "south": ("M5", "M7")}
TOP_SIGNAL_LAYER = 7
PSUM_RAM = "fakeram_256x128"
WEIGHT_RAM = "fakeram7_256x32"
ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}
CHAINS = 16
CFG_CHAIN = 15

# Flops that stay off the chains by design, each with the reset port that its asynchronous reset
# must come from and the reason. Tie cells take their flop's name, so only flops are matched. An
# entry that matches no flop is a miss, and so is a matched flop without an asynchronous reset from
# that port.
SYNCHRONIZER = ("reset synchronizer: it asserts asynchronously, the kit has no scan flop with an asynchronous "
                "reset, and scan_mode bypasses it so that the tester drives the reset itself")
UNSCANNED = [
    ("u_core_reset.stage*", "rst_n", SYNCHRONIZER),
    ("u_cfg_reset.stage*", "cfg_rst_n", SYNCHRONIZER),
]

misses = {}  # kind -> texts


def miss(text, kind=None):
    misses.setdefault(kind or text, []).append(text)


def figure(name, value):
    print(f"FIGURE {name} {value}")


# CONNECTIVITY

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
        self.inputs = {pin.name for pin in design.pins.values() if pin.direction == "INPUT"}
        self.drivers = {}

    def master(self, instance):
        return self.masters[self.design.components[instance].master]

    def driver(self, net):
        if net not in self.drivers:
            self.drivers[net] = None
            for instance, pin in self.design.nets.get(net, []):
                if instance == "PIN" and pin in self.inputs:
                    self.drivers[net] = ("PIN", pin)
                elif instance != "PIN" and self.master(instance).pins.get(pin) == "OUTPUT":
                    self.drivers[net] = (instance, pin)
        return self.drivers[net]

    def source(self, net, through_gates=False):
        """Follow buffers and inverters (and clock gates if asked) back from a net."""
        for _ in range(100):
            found = self.driver(net)
            if found is None or found[0] == "PIN":
                return found
            instance = found[0]
            name = self.design.components[instance].master
            if through_gates and name.startswith("ICG"):
                net = self.net_of.get((instance, "CLK"))
            elif re.match(r"(BUF|INV|HB|CKINVDC)", name) and len(self.master(instance).inputs()) == 1:
                net = self.net_of.get((instance, self.master(instance).inputs()[0]))
            else:
                return found
            if net is None:
                return None
        return None

    def clock_domain(self, instance):
        net = self.net_of.get((instance, "CLK"))
        found = self.source(net, through_gates=True) if net else None
        return found[1] if found and found[0] == "PIN" else None


# Every flop and latch of the kit has a CLK pin. A clock gate has one too, with a gated clock out.
def is_flop(master):
    return not master.cls.startswith("BLOCK") and "CLK" in master.pins and "GCLK" not in master.pins


def is_scan_flop(master):
    return is_flop(master) and "SI" in master.pins and "SE" in master.pins


# CHECKS

def check_outline(design, sites):
    core = None
    for box in deflib.row_boxes(design, sites):
        core = box if core is None else core.union(box)
    if core is None:
        miss("DEF has no rows, so the core is unknown")
        return None
    width, height = design.um(core.width), design.um(core.height)
    aspect = width / height
    figure("die_width_um", f"{design.um(design.die.width):.3f}")
    figure("die_height_um", f"{design.um(design.die.height):.3f}")
    figure("core_width_um", f"{width:.3f}")
    figure("core_height_um", f"{height:.3f}")
    figure("core_aspect", f"{aspect:.4f}")
    if abs(aspect / 1.5 - 1) > 0.02:
        miss(f"core aspect {aspect:.3f} (width over height) is not 3:2 within 2%")
    return core


def check_utilization(design, masters, core, args):
    cell_area = macro_area = 0.0
    for component in design.components.values():
        master = masters[component.master]
        if master.cls.startswith("BLOCK"):
            macro_area += master.width * master.height
        elif not master.cls.endswith("SPACER"):
            cell_area += master.width * master.height
    core_area = design.um(core.width) * design.um(core.height)
    utilization = 100 * (cell_area + macro_area) / core_area
    figure("cell_area_um2", f"{cell_area:.1f}")
    figure("macro_area_um2", f"{macro_area:.1f}")
    figure("utilization_pct", f"{utilization:.1f}")
    if abs(utilization - args.utilization) > args.utilization_band:
        miss(f"utilization {utilization:.1f}% is more than {args.utilization_band} points from {args.utilization}%")


def check_pins(design):
    die = design.die
    tolerance = design.units  # 1 um
    for pin in sorted(design.pins.values(), key=lambda p: p.name):
        if pin.special or pin.use in ("POWER", "GROUND"):
            continue
        wanted = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(pin.name, pattern)), None)
        if wanted is None:
            miss(f"pin {pin.name} has no side in the pin plan")
            continue
        if not pin.ports:
            miss(f"pin {pin.name} is not placed")
            continue
        for _, x, y, _, shapes in pin.ports:
            distance = {"west": x - die.x0, "east": die.x1 - x, "south": y - die.y0, "north": die.y1 - y}
            side = min(distance, key=distance.get)
            if distance[side] > tolerance:
                miss(f"pin {pin.name} lies {design.um(distance[side]):.3f} um inside the die edge")
            elif side != wanted:
                miss(f"pin {pin.name} is on the {side} edge, not the {wanted}")
            layers = {layer for layer, _ in shapes}
            if not layers or not layers <= set(SIDE_LAYERS[wanted]):
                miss(f"pin {pin.name} is on {'/'.join(sorted(layers)) or 'no layer'}, not {' or '.join(SIDE_LAYERS[wanted])}")


def check_macros(design, masters, core, args):
    tolerance = args.edge * design.units
    found = {}
    for component in design.components.values():
        if component.master in (PSUM_RAM, WEIGHT_RAM):
            box = deflib.component_box(component, masters[component.master], design.units)
            found.setdefault(component.master, []).append((box.x0, component, box))
    psum = sorted(found.get(PSUM_RAM, []), key=lambda item: item[0])
    weight = sorted(found.get(WEIGHT_RAM, []), key=lambda item: item[0])
    if not psum or len(psum) != len(weight):
        miss(f"found {len(psum)} {PSUM_RAM} and {len(weight)} {WEIGHT_RAM}, expected one of each per lane")
    figure("lanes", len(psum))

    # Lane k is the k-th from the west, and its pair faces one channel: MY, R0, MY, ...
    for index, (_, component, box) in enumerate(psum):
        wanted = "FN" if index % 2 == 0 else "N"
        if component.orient != wanted:
            miss(f"{component.name} ({PSUM_RAM}, lane {index} from the west) is {ORIENT_NAMES[component.orient]}, "
                 f"not {ORIENT_NAMES[wanted]}")
        if core.y1 - box.y1 > tolerance:
            miss(f"{component.name} is {design.um(core.y1 - box.y1):.1f} um below the north edge of the core")
    for index, (_, component, box) in enumerate(weight):
        wanted = "FN" if index % 2 == 0 else "N"
        if component.orient != wanted:
            miss(f"{component.name} ({WEIGHT_RAM}, lane {index} from the west) is {ORIENT_NAMES[component.orient]}, "
                 f"not {ORIENT_NAMES[wanted]}")
        if box.y0 - core.y0 > tolerance:
            miss(f"{component.name} is {design.um(box.y0 - core.y0):.1f} um above the south edge of the core")


def side_bands(box, width):
    return {
        "west": deflib.Rect(box.x0 - width, box.y0, box.x0, box.y1),
        "east": deflib.Rect(box.x1, box.y0, box.x1 + width, box.y1),
        "south": deflib.Rect(box.x0, box.y0 - width, box.x1, box.y0),
        "north": deflib.Rect(box.x0, box.y1, box.x1, box.y1 + width),
    }


def overlaps(a, b):
    return a.x0 < b.x1 and b.x0 < a.x1 and a.y0 < b.y1 and b.y0 < a.y1


def covered(band, rects):
    """Whether the union of rects covers band, tested on a grid of cell corners."""
    xs = sorted({band.x0, band.x1} | {r.x0 for r in rects} | {r.x1 for r in rects})
    ys = sorted({band.y0, band.y1} | {r.y0 for r in rects} | {r.y1 for r in rects})
    xs = [x for x in xs if band.x0 <= x <= band.x1]
    ys = [y for y in ys if band.y0 <= y <= band.y1]
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(r.x0 <= cx <= r.x1 and r.y0 <= cy <= r.y1 for r in rects):
                return False
    return True


def check_keepouts(design, masters, sites, core, args):
    width = round(args.keepout * design.units)
    macros, cells = [], []
    for component in design.components.values():
        master = masters[component.master]
        box = deflib.component_box(component, master, design.units)
        if master.cls.startswith("BLOCK"):
            macros.append((component, box))
        elif component.status != "UNPLACED" and not master.cls.endswith("SPACER"):
            cells.append(box)
    rows = deflib.row_boxes(design, sites)
    blocked = [rect for kind, flags, rects in design.blockages
               if kind == "PLACEMENT" and not {"SOFT", "PARTIAL"} & set(flags) for rect in rects]
    halo_sides = ("west", "south", "east", "north")

    # A side passes on a halo, hard blockages, a neighbouring macro or rows cut back,
    # or else, once cells are placed, on the cells' own distance.
    for component, box in macros:
        for side, band in side_bands(box, width).items():
            band = deflib.Rect(max(band.x0, core.x0), max(band.y0, core.y0), min(band.x1, core.x1), min(band.y1, core.y1))
            if min(band.width, band.height) < width / 2:
                continue
            if component.halo and not component.halo_soft and component.halo[halo_sides.index(side)] >= width:
                continue
            others = [other for other_component, other in macros if other_component is not component]
            if covered(band, blocked + others):
                continue
            if not any(overlaps(band, row) for row in rows):
                continue
            if cells and not any(overlaps(band, cell) for cell in cells):
                continue
            miss(f"{component.name} has no keep-out of {args.keepout} um on its {side} side")


def check_settings(paths):
    top = None
    for path in paths:
        if not os.path.exists(path):
            miss(f"settings file {path} is missing")
            continue
        with open(path) as settings:
            for number, line in enumerate(settings, 1):
                code = line.split("#", 1)[0] if not line.lstrip().startswith("#") else ""
                if not code.strip():
                    continue
                for layer in sorted(set(re.findall(r"\bM(8|9)\b", code))):
                    miss(f"{path}:{number} uses M{layer}, which is left to the chip's grid")
                # a layer range on a line about layers, or a top routing layer variable
                span = re.search(r"\bM\d+\s*-\s*M(\d+)\b", code) if "layer" in code.lower() else None
                variable = re.search(r"(?i)\bset\s+\S*max_routing_layer\S*\s+\{?\"?M(\d+)", code)
                for found in (span, variable):
                    if found:
                        top = max(top or 0, int(found.group(1)))
    if top is None:
        miss("the settings name no routing layer range (such as M2-M7) and no MAX_ROUTING_LAYER")
    else:
        figure("top_routing_layer", f"M{top}")
        if top > TOP_SIGNAL_LAYER:
            miss(f"signals may route up to M{top}, above M{TOP_SIGNAL_LAYER}")


def read_chains(path):
    """Read 'CHAIN POSITION FLOP' lines, or 'CHAIN FLOP ...' with the flops in shift order."""
    entries = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].replace(":", " ").split()
            if not words:
                continue
            if not words[0].isdigit() or len(words) < 2:
                raise SystemExit(f"error: {path}:{number}: cannot read '{line.strip()}'")
            chain = entries.setdefault(int(words[0]), [])
            if len(words) == 3 and words[1].isdigit():
                chain.append((int(words[1]), deflib.clean(words[2])))
                continue
            for word in words[1:]:
                if not re.fullmatch(r"scan_(in|out)\[\d+\]", word):
                    chain.append((len(chain), deflib.clean(word)))
    return {chain: [flop for _, flop in sorted(flops, key=lambda entry: entry[0])] for chain, flops in entries.items()}


def exempt_instances(design, masters, patterns):
    names = set()
    for pattern in patterns:
        found = {name for name in design.components if fnmatch.fnmatchcase(name, pattern)}
        if not found:
            miss(f"exemption {pattern} matches no instance")
        names |= found
    if patterns:
        figure("exempt_instances", len(names))
        figure("exempt_flops", sum(1 for name in names if is_flop(masters[design.components[name].master])))
    return names


def unscanned_instances(design, netlist):
    names = set()
    for pattern, port, reason in UNSCANNED:
        found = sorted(name for name in design.components
                       if fnmatch.fnmatchcase(name, pattern) and is_flop(netlist.master(name)))
        if not found:
            miss(f"unscanned entry {pattern} matches no flop", "unscanned")
        print(f"UNSCANNED {pattern} ({len(found)} flops): {reason}")
        for name in found:
            master = netlist.master(name)
            reset = netlist.net_of.get((name, "RESETN"))
            origin = netlist.source(reset) if reset else None
            if "RESETN" not in master.pins:
                miss(f"{name} ({master.name}) matches {pattern} but has no asynchronous reset", "unscanned")
            elif origin != ("PIN", port):
                where = "no driver" if origin is None else origin[1] if origin[0] == "PIN" else origin[0]
                miss(f"{name} matches {pattern} but its reset comes from {where}, not {port}", "unscanned")
            else:
                names.add(name)
    figure("unscanned_flops", len(names))
    return names


def check_chains(design, masters, path, args):
    exempt = exempt_instances(design, masters, args.exempt)
    if not os.path.exists(path):
        miss(f"scan chain list {path} is missing")
        return
    chains = read_chains(path)
    netlist = Netlist(design, masters)
    unscanned = unscanned_instances(design, netlist)

    # An exempt instance is held out of the rules below only while it is on no chain and no clock.
    for name in sorted(exempt):
        domain = netlist.clock_domain(name) if is_flop(netlist.master(name)) else None
        if domain:
            miss(f"exempt flop {name} is clocked from {domain}", "exempt")
    figure("scan_chains", len(chains))
    if sorted(chains) != list(range(CHAINS)):
        miss(f"chains are numbered {sorted(chains)}, expected 0 to {CHAINS - 1}")

    seen = {}
    for chain, flops in sorted(chains.items()):
        wanted = args.cfg_clock if chain == CFG_CHAIN else args.core_clock
        for flop in flops:
            if flop not in design.components:
                miss(f"chain {chain}: {flop} is not in the DEF", "absent")
                continue
            if flop in seen:
                miss(f"{flop} is on chains {seen[flop]} and {chain}", "twice")
            if flop in exempt:
                miss(f"chain {chain}: {flop} is exempt, so it must be on no chain", "exempt")
            elif not is_scan_flop(netlist.master(flop)):
                miss(f"chain {chain}: {flop} ({design.components[flop].master}) is not a scan flop", "plain")
            seen[flop] = chain
            domain = netlist.clock_domain(flop)
            if domain != wanted:
                miss(f"chain {chain}: {flop} is clocked from {domain or 'an untraced source'}, not {wanted}", "domain")
    # Every other flop or latch must be a scan flop on a chain.
    flops = {name: component.master for name, component in design.components.items()
             if is_flop(masters[component.master]) and name not in exempt}
    scan_flops = [name for name, master in flops.items() if is_scan_flop(masters[master])]
    figure("flops", len(flops))
    figure("scan_flops", len(scan_flops))
    figure("chained_flops", len(seen))
    for name in sorted(set(flops) - set(scan_flops) - unscanned):
        miss(f"flop {name} ({flops[name]}) is not a scan flop", "plain")
    for name in sorted(set(scan_flops) - set(seen)):
        miss(f"scan flop {name} is on no chain", "unchained")

    # The chain's last flop is whatever drives scan_out, whatever the list says.
    for chain in range(CHAINS):
        port = f"scan_out[{chain}]"
        net = design.pins[port].net if port in design.pins else None
        found = netlist.source(net) if net else None
        if not found or found[0] == "PIN" or not is_flop(netlist.master(found[0])):
            miss(f"{port} is not driven by a flop, so chain {chain} is not stitched")
            continue
        last = found[0]
        if last not in chains.get(chain, []):
            miss(f"{port} is driven by {last}, which is not on chain {chain} in {path}")
        data = netlist.net_of.get((last, "D"))
        origin = netlist.source(data) if data else None
        if origin is None:
            continue
        if origin[0] == "PIN":
            first_stage = origin[1] in args.async_ports
        else:
            first_stage = (is_flop(netlist.master(origin[0]))
                           and netlist.clock_domain(origin[0]) != netlist.clock_domain(last))
        if first_stage:
            miss(f"chain {chain} ends on {last}, the first stage of a synchronizer")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", action="append", default=[])
    parser.add_argument("--chains", default="build/pnr/scan_chains.txt")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--utilization", type=float, default=53.0, help="floorplan utilization, percent")
    parser.add_argument("--utilization-band", type=float, default=3.0, help="allowed distance, points")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan stage, for the starting utilization")
    parser.add_argument("--keepout", type=float, default=1.0, help="least macro keep-out, um")
    parser.add_argument("--edge", type=float, default=5.0, help="largest gap from a macro to its core edge, um")
    parser.add_argument("--core-clock", default="clk")
    parser.add_argument("--cfg-clock", default="cfg_clk")
    parser.add_argument("--async-ports", nargs="*", default=["rst_n", "cfg_rst_n"])
    parser.add_argument("--exempt", action="append", default=[], metavar="PATTERN",
                        help="instances on no chain and no clock, held out of the chain rules")
    parser.add_argument("--synchronizer", action="append", default=[], metavar="PATTERN=PORT",
                        help="one more reset synchronizer, off the chains like the two above")
    args = parser.parse_args()
    for entry in args.synchronizer:
        pattern, _, port = entry.partition("=")
        if not pattern or not port:
            raise SystemExit(f"error: --synchronizer {entry} is not PATTERN=PORT")
        UNSCANNED.append((pattern, port, SYNCHRONIZER))

    masters, sites = deflib.read_lefs(args.lef_dir)
    design = deflib.read_def(args.def_file)
    unknown = sorted({c.master for c in design.components.values()} - set(masters))
    if unknown:
        raise SystemExit(f"error: no LEF for {', '.join(unknown)}")

    core = check_outline(design, sites)
    if core is not None:
        # Scan flops and repair buffers come later, so the starting figure is the floorplan's.
        start = deflib.read_def(args.floorplan_def) if args.floorplan_def else design
        check_utilization(start, masters, core, args)
        check_macros(design, masters, core, args)
        check_keepouts(design, masters, sites, core, args)
    check_pins(design)
    check_settings(args.settings or ["flow/settings.tcl"])
    check_chains(design, masters, args.chains, args)

    count = 0
    for texts in misses.values():
        for text in texts[:10]:
            print(f"MISS {text}")
        if len(texts) > 10:
            print(f"MISS ... and {len(texts) - 10} more like the last")
        count += len(texts)
    print(f"floorplan targets: {count} missed" if count else "floorplan targets: all met")
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
