#!/usr/bin/env python3
import os
import subprocess
import sys

CASES = "build/checks/cases"
FLOORPLAN = "python3 checks/floorplan_targets.py {0}/layout.def --chains {0}/scan_chains.txt --settings {0}/settings.tcl"
POWER = "python3 checks/power_ratio.py {0}/workload.rpt {0}/partial.rpt {0}/idle.rpt"

# case, command, exit code, text that each expected miss or error must contain
RUNS = [
    ("floorplan_good", FLOORPLAN, 0, []),
    ("floorplan_bad", FLOORPLAN, 1, [
        "pin ing_smp_valid is on the north edge, not the west",
        "pin egr_data[0] is on M5, not M4 or M6",
        "gen_lane_1_u_psum_u_ram (fakeram_256x128, lane 1 from the west) is MY, not R0",
        "gen_lane_2_u_weight_u_ram is 10.0 um above the south edge",
        "gen_lane_3_u_psum_u_ram has no keep-out of 1.0 um on its west side",
        "chain 14 ends on u_core_sync_s0, the first stage of a synchronizer",
        "chain 15: u_core_q0_0 is clocked from clk, not cfg_clk",
        "scan flop u_core_q5_1 is on no chain",
        "flop u_core_plain (DFFHQNx1_ASAP7_75t_R) is not a scan flop",
        "u_cfg_reset.stage1 matches u_cfg_reset.stage* but its reset comes from rst_n, not cfg_rst_n",
        "u_cfg_reset.stage2 matches u_cfg_reset.stage* but its reset comes from rst_n, not cfg_rst_n",
        "flop u_cfg_reset.stage1 (DFFASRHQNx1_ASAP7_75t_R) is not a scan flop",
        "flop u_cfg_reset.stage2 (DFFASRHQNx1_ASAP7_75t_R) is not a scan flop",
        "settings.tcl:2 uses M8",
        "signals may route up to M8, above M7",
    ]),
    ("floorplan_outline",
     "python3 checks/floorplan_targets.py {0}/layout.def --chains {1}/floorplan_good/scan_chains.txt "
     "--settings {1}/floorplan_good/settings.tcl", 1, ["core aspect 1.353"]),
    ("cells_good", "python3 checks/cell_shares.py {0}/netlist.v", 0, []),
    ("cells_bad", "python3 checks/cell_shares.py {0}/netlist.v", 1, [
        "SLVT cells are 34.8% of 92, above 32%",
        "51 of 64 flops (79.7%) are behind clock gates, below 90%",
    ]),
    ("cells_hierarchy", "python3 checks/cell_shares.py {0}/netlist.v", 1, ["error: "]),
    ("spares_good", FLOORPLAN + " --exempt spare_*", 0, []),
    ("spares_good", "python3 checks/cell_shares.py {0}/netlist.v --exempt spare_*", 0, []),
    ("spares_bad", FLOORPLAN + " --exempt spare_* --exempt spare_9*", 1, [
        "exemption spare_9* matches no instance",
        "exempt flop spare_1_0_flop is clocked from clk",
        "chain 3: spare_0_0_flop is exempt, so it must be on no chain",
        "chain 3: spare_0_0_flop is clocked from an untraced source, not clk",
        "scan flop u_core_q5_1 is on no chain",
    ]),
    ("spares_bad", "python3 checks/cell_shares.py {0}/netlist.v --exempt spare_* --exempt spare_9*", 1, [
        "exemption spare_9* matches no instance",
        "exempt flop spare_1_0_flop has a clock pin that is not tied",
    ]),
    ("power_good", POWER, 0, []),
    ("power_bad", POWER, 1, [
        "workload: gen_lane_1_u_psum_u_ram (fakeram_256x128) takes 4.300 mW, over its 4.0 mW",
        "standard-cell power at idle is 17.0% of full load, over 15%",
    ]),
    ("power_broken", POWER, 1, ["error: "]),
    ("ir_good", "python3 checks/ir_sources.py {1}/floorplan_good/layout.def", 0, []),
    ("ir_no_straps", "python3 checks/ir_sources.py {0}/layout.def", 1, ["error: no M7 strap of VSS"]),
]


def main():
    subprocess.run([sys.executable, "tests/cases/checks/gen_cases.py", CASES], check=True)
    passed = failed = 0
    for case, command, code, expected in RUNS:
        command = command.format(os.path.join(CASES, case), CASES)
        result = subprocess.run(command.split(), capture_output=True, text=True)
        reported = [line for line in result.stdout.splitlines() if line.startswith(("MISS ", "error: "))]
        problems = []
        if result.returncode != code:
            problems.append(f"exit {result.returncode}, expected {code}")
        for text in expected:
            if not any(text in line for line in reported):
                problems.append(f"no line with '{text}'")
        if len(reported) != len(expected):
            problems.append(f"{len(reported)} misses or errors, expected {len(expected)}")
        if problems:
            failed += 1
            print(f"FAIL {case}: {'; '.join(problems)}")
            print("\n".join("    " + line for line in (result.stdout + result.stderr).splitlines()))
        else:
            passed += 1
            print(f"ok   {case}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
