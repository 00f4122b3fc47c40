# deliberate test bug: moves the clk pin of the hand-off abstract one M5 track (144 nm) east, so that
# the abstract no longer matches the routed layout. make check-views must report the pin.
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/pnr/views/bsc.lef"
with open(path) as stream:
    text = stream.read()


def shift(block):
    def moved(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        return f"RECT  {x1 + 0.144:.3f} {y1:g} {x2 + 0.144:.3f} {y2:g} ;"
    return re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", moved, block.group(0))


damaged, count = re.subn(r"^  PIN clk\n.*?^  END clk\n", shift, text, flags=re.S | re.M)
if count != 1:
    sys.exit(f"{path}: no clk pin")
with open(path, "w") as stream:
    stream.write(damaged)
print(f"{path}: clk pin moved 0.144 um east")
