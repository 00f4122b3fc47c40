# deliberate test bug: moves every signal pin of the hand-off abstract 16 nm east, off the block's
# routing tracks. make check-abstract must report that the router finds no access to a pin.
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/pnr/views/bsc.lef"
with open(path) as stream:
    text = stream.read()


def shift(block):
    if re.search(r"USE (POWER|GROUND)", block.group(0)):
        return block.group(0)

    def moved(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        return f"RECT  {x1 + 0.016:.3f} {y1:g} {x2 + 0.016:.3f} {y2:g} ;"
    return re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", moved, block.group(0))


damaged, count = re.subn(r"^  PIN (\S+)\n.*?^  END \1\n", shift, text, flags=re.S | re.M)
if count < 300:
    sys.exit(f"{path}: only {count} pins found")
with open(path, "w") as stream:
    stream.write(damaged)
print(f"{path}: signal pins moved 0.016 um east")
