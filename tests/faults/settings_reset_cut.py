# deliberate test bug: one setting of the register block loses its core reset, so it keeps its
# value, or starts unknown, through a core reset. The settings reset testbench must fail on it.
# Usage: settings_reset_cut.py BSC_REGS_SV SETTING, SETTING one of the names below (the pending
# settings, and act_map_valid, the active map's valid bits). The reset assignment is replaced by an
# empty statement.
import re
import sys

RESETS = {
    "map_valid": ("pending map valid bits", r"pend_map_valid <= '0;"),
    "map_ru": ("pending map RU IDs", r"pend_map_ru <= '0;"),
    "map_beam": ("pending map beam IDs", r"pend_map_beam <= '0;"),
    "lane_streams": ("pending LANE_STREAMS", r"pend_lane_streams\[k\] <= 8'd0;"),
    "lane_shift": ("pending LANE_SHIFT", r"pend_lane_shift\[k\] <= 5'd0;"),
    "lane_beam": ("pending LANE_BEAM", r"pend_lane_beam\[k\] <= 15'd0;"),
    "act_map_valid": ("active map valid bits", r"act_map_valid <= '0;"),
}

if len(sys.argv) != 3 or sys.argv[2] not in RESETS:
    sys.exit(f"usage: {sys.argv[0]} BSC_REGS_SV {{{','.join(RESETS)}}}")
path, setting = sys.argv[1], sys.argv[2]
name, assignment = RESETS[setting]
with open(path) as stream:
    text = stream.read()
pattern = re.compile(r"^(\s*)" + assignment + r"$", re.MULTILINE)
found = pattern.findall(text)
if len(found) != 1:
    sys.exit(f"{path}: {len(found)} reset assignments of {setting}, expected 1")
with open(path, "w") as stream:
    stream.write(pattern.sub(lambda match: match.group(1) + ";", text))
print(f"{path}: the reset of the {name} removed")
