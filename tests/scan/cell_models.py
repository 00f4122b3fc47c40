#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

FLAVORS = ("R", "L", "SL")
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.S | re.M)
MODULE = re.compile(r"^module\s+(\w+).*?^endmodule\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(
        description="Write one simulation library of the ASAP7 cells in every threshold flavour, "
        "made from the kit's RVT models at run time.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--output", "-o", required=True)
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_TT_*.v")))
    sources.append(os.path.join(args.kit, "empty.v"))
    if len(sources) < 6 or not all(os.path.exists(path) for path in sources):
        print(f"error: the kit's cell models are not complete in {args.kit}", file=sys.stderr)
        return 1

    # Each model file repeats the same primitives, so only the first copy of each is kept.
    primitives = {}
    modules = {}
    for path in sources:
        with open(path) as source:
            text = source.read()
        for found in PRIMITIVE.finditer(text):
            primitives.setdefault(found.group(1), found.group(0))
        for found in MODULE.finditer(text):
            if not found.group(1).endswith("_ASAP7_75t_R"):
                print(f"error: {path}: {found.group(1)} is not an RVT cell", file=sys.stderr)
                return 1
            modules.setdefault(found.group(1), found.group(0))

    with open(args.output, "w") as output:
        output.write("`timescale 1ns/1ps\n\n")
        for text in primitives.values():
            output.write(text + "\n\n")
        for flavor in FLAVORS:
            for text in modules.values():
                output.write("`celldefine\n")
                output.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
                output.write("\n`endcelldefine\n\n")
    print(f"{args.output}: {len(modules)} cells in {len(FLAVORS)} flavours, {len(primitives)} primitives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
