#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

IDLE_MAX_PCT = 15.0
PARTIAL_MAX_PCT = 45.0
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
STANDARD_CELL_GROUPS = ("Sequential", "Combinational", "Clock")

NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
GROUP_ROW = re.compile(rf"^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%$")
INSTANCE_ROW = re.compile(rf"^({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)$")
HEADER = re.compile(r"^(Group\s+)?Internal\s+Switching\s+Leakage\s+Total$|^Power\s+Power\s+Power\s+Power \(Watts\)$")
SHARES = re.compile(rf"^({NUMBER}%\s*)+$")


class ReportError(Exception):
    pass


SUMMARY_ROWS = {"clock tree": "Clock", "registers": "Sequential", "logic": "Combinational",
                "SRAMs, estimate": "Macro", "block": "Total"}
SUMMARY_LINES = (
    re.compile(r"^Power of \S+ in the \S+ run$"),
    re.compile(r"^Corner \S+, .+, routed layout with extracted parasitics$"),
    re.compile(r"^Activity from \S+, [\d.]+% of pins annotated$"),
    re.compile(r"^Group\s+Internal\s+Switching\s+Leakage\s+Total \(mW\)$"),
    re.compile(r"^SRAM, estimate\s+Master\s+Total \(mW\)\s+Budget \(mW\)$"),
    re.compile(r"^The SRAM figures are estimates\b.*$"),
)
SUMMARY_ROW = re.compile(rf"^({'|'.join(SUMMARY_ROWS)}|standard cells)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})$")
SRAM_ROW = re.compile(rf"^(\S+)\s+(\S+)\s+({NUMBER})\s+({NUMBER})$")


def close(first, second):
    return abs(first - second) <= 0.001 * max(abs(first), abs(second)) + 1e-8


def read_report(path, budgets):
    """Return the group totals and, for each macro master, its instances' totals, in watts.

    A report may open with a summary, above a 'Detail' line, that gives the groups and each SRAM in
    mW. It must then agree with the timer's own report below that line, and each SRAM's budget with
    the limits."""
    groups, instances = {}, {}
    summary, srams = {}, {}
    master = None
    with open(path) as text:
        lines = text.read().splitlines()
    has_summary = "Detail" in (line.strip() for line in lines)
    detail = not has_summary
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or set(line) == {"-"}:
            continue
        if not detail:
            if line == "Detail":
                detail = True
                continue
            if any(pattern.match(line) for pattern in SUMMARY_LINES):
                continue
            found = SUMMARY_ROW.match(line)
            if found:
                summary[found.group(1)] = float(found.group(5)) / 1000
                continue
            found = SRAM_ROW.match(line)
            if found:
                srams[found.group(1)] = (found.group(2), float(found.group(3)) / 1000, float(found.group(4)))
                continue
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        if HEADER.match(line) or SHARES.match(line) or line.startswith("#"):
            continue
        found = re.match(r"^Instances of (\S+)$", line)
        if found:
            master = found.group(1)
            instances[master] = {}
            continue
        found = GROUP_ROW.match(line)
        if found and found.group(1) in GROUPS and master is None:
            groups[found.group(1)] = float(found.group(5))
            continue
        found = INSTANCE_ROW.match(line)
        if found and master is not None:
            instances[master][found.group(5).replace("\\", "")] = float(found.group(4))
            continue
        raise ReportError(f"{path}:{number}: cannot read '{line}'")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)} row")
    listed = sum(sum(rows.values()) for rows in instances.values())
    if abs(listed - groups["Macro"]) > 0.01 * groups["Macro"] + 1e-6:
        raise ReportError(f"{path}: instances listed add up to {listed:.4g} W, the Macro group to {groups['Macro']:.4g} W")

    # SUMMARY AGAINST THE DETAIL
    if not has_summary:
        return groups, instances
    for row, group in SUMMARY_ROWS.items():
        if row not in summary or not close(summary[row], groups[group]):
            raise ReportError(f"{path}: summary row '{row}' does not match the {group} group")
    standard = sum(groups[group] for group in STANDARD_CELL_GROUPS)
    if "standard cells" not in summary or not close(summary["standard cells"], standard):
        raise ReportError(f"{path}: summary row 'standard cells' does not match the three standard-cell groups")
    detailed = {(name, master): watts for master, rows in instances.items() for name, watts in rows.items()}
    if {(name, master) for name, (master, watts, budget) in srams.items()} != set(detailed):
        raise ReportError(f"{path}: the SRAMs of the summary are not those of the detail")
    for name, (master, watts, budget) in srams.items():
        if not close(watts, detailed[(name, master)]):
            raise ReportError(f"{path}: {name} takes {watts:.6g} W in the summary, {detailed[(name, master)]:.6g} W in the detail")
        if master not in budgets or budget != budgets[master]:
            raise ReportError(f"{path}: {name} has a budget of {budget} mW in the summary, {budgets.get(master)} mW in the limits")
    return groups, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("workload")
    parser.add_argument("partial")
    parser.add_argument("idle")
    parser.add_argument("--limits", default="signoff/bsc.limits.toml")
    args = parser.parse_args()

    try:
        with open(args.limits, "rb") as limits:
            budgets = tomllib.load(limits)["power"]["macro_mw"]
        reports = {run: read_report(getattr(args, run), budgets) for run in ("workload", "partial", "idle")}
    except (OSError, KeyError, tomllib.TOMLDecodeError, ReportError) as error:
        print(f"error: {error}")
        return 1

    misses = []
    standard = {}
    for run, (groups, instances) in reports.items():
        standard[run] = sum(groups[group] for group in STANDARD_CELL_GROUPS)
        print(f"FIGURE stdcell_power_{run}_mw {1000 * standard[run]:.4f}")
        for master, budget in sorted(budgets.items()):
            rows = instances.get(master, {})
            if not rows:
                misses.append(f"{run}: no {master} instance in the report")
                continue
            worst = max(rows, key=rows.get)
            print(f"FIGURE sram_{master}_{run}_max_mw {1000 * rows[worst]:.4f}")
            for name, watts in sorted(rows.items()):
                if 1000 * watts > budget:
                    misses.append(f"{run}: {name} ({master}) takes {1000 * watts:.3f} mW, over its {budget} mW")

    if standard["workload"] <= 0:
        print("error: the workload report gives no standard-cell power")
        return 1
    for run, limit in (("idle", IDLE_MAX_PCT), ("partial", PARTIAL_MAX_PCT)):
        ratio = 100 * standard[run] / standard["workload"]
        print(f"FIGURE {run}_power_ratio_pct {ratio:.1f}")
        if ratio > limit:
            misses.append(f"standard-cell power at {run} is {ratio:.1f}% of full load, over {limit:.0f}%")

    for text in misses:
        print(f"MISS {text}")
    print("power ratios: missed" if misses else "power ratios: met")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
