# deliberate test bug: one pending setting of the register block loses its reset, so it keeps its
# value, or starts unknown, through a core reset. The settings reset testbench must fail on it.
# Usage: settings_reset_cut.py BSC_REGS_SV SETTING, SETTING one of the names below. The reset
# assignment is replaced by an empty statement.
import re
import sys

RESETS = {
    "map_valid": r"pend_map_valid <= '0;",
    "map_ru": r"pend_map_ru <= '0;",
    "map_beam": r"pend_map_beam <= '0;",
    "lane_streams": r"pend_lane_streams\[k\] <= 8'd0;",
    "lane_shift": r"pend_lane_shift\[k\] <= 5'd0;",
    "lane_beam": r"pend_lane_beam\[k\] <= 15'd0;",
}

if len(sys.argv) != 3 or sys.argv[2] not in RESETS:
    sys.exit(f"usage: {sys.argv[0]} BSC_REGS_SV {{{','.join(RESETS)}}}")
path, setting = sys.argv[1], sys.argv[2]
with open(path) as stream:
    text = stream.read()
pattern = re.compile(r"^(\s*)" + RESETS[setting] + r"$", re.MULTILINE)
found = pattern.findall(text)
if len(found) != 1:
    sys.exit(f"{path}: {len(found)} reset assignments of {setting}, expected 1")
with open(path, "w") as stream:
    stream.write(pattern.sub(lambda match: match.group(1) + ";", text))
print(f"{path}: the reset of the pending {setting} setting removed")
