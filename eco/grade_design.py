import json
import re
import sys

# With --pattern PERIOD_SDC the offered patterns of the workload and partial runs are printed alone.
pattern_only = sys.argv[1] == "--pattern"
if pattern_only:
    period_sdc = sys.argv[2]
else:
    design_path, period_sdc, settings, func_sdc = sys.argv[1:5]

# CORE PERIOD
text = open(period_sdc).read()
found = re.search(r"^set core_period (\d+(?:\.\d+)?)\s*$", text, re.M)
if not found:
    raise SystemExit(f"{period_sdc}: no 'set core_period' line")
period_ns = float(found.group(1)) / 1000.0

# OFFERED PATTERN
# Offer N of every M cycles, M the smallest multiple of 20 for which N = round(s M) is within 0.5% of
# the share s of cycles that the rated load of 733.8 Msamples/s takes. The partial run offers N of 2M.
share = 733.8e6 * period_ns * 1e-9
cycles = 20
while abs(round(share * cycles) / cycles - share) > 0.005 * share:
    cycles += 20
offered = round(share * cycles)
if pattern_only:
    print(f"{offered}/{cycles} {offered}/{2 * cycles}")
    sys.exit(0)

# The cfg_clk period of run 54: at 4.0 ns it is five core periods at 800 ps, so the two clocks keep
# one phase for a whole run.
cfg_period = "+cfg_period_ns=4.013"

design = json.load(open(design_path))
design["clocks"][0]["period_ns"] = period_ns
design["clocks"][0]["target_ns"] = period_ns
runs = []
for run in design["bench"]["plusargs"]:
    if run == "+test=workload":
        run += f" +offered={offered}/{cycles}"
    elif run == "+test=partial":
        run += f" +offered={offered}/{2 * cycles}"
    runs.append(f"{run} {cfg_period}")
design["bench"]["plusargs"] = runs
design["flow"] = {"config": settings, "sdc": [func_sdc]}
with open(design_path, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"design: clk {period_ns} ns, offered {offered} of {cycles} cycles, {cfg_period}")
