#!/usr/bin/env python3
"""Placement picture of an ECO layout: base cells grey, new cells and used spares red, free spares blue."""
import argparse
import re
import struct
import zlib

BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
MACRO = (200, 200, 200)
BASE = (150, 150, 150)
NEW = (220, 30, 30)
SPARE = (30, 70, 230)


def read_def(path):
    units, die, cells = 1000, None, []
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and line.lstrip().startswith("- "):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name, master, x, y = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x), int(y)))
    return units, die, cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("changes", help="the ECO record: lines 'added NAME' or 'used NAME'")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--macro-size", nargs=3, action="append", default=[],
                        metavar=("MASTER", "WIDTH_UM", "HEIGHT_UM"))
    args = parser.parse_args()

    units, die, cells = read_def(args.def_file)
    added = {line.split()[1] for line in open(args.changes) if line.startswith("added ")}
    used = {line.split()[1] for line in open(args.changes) if line.startswith("used ")}
    sizes = {master: (float(width), float(height)) for master, width, height in args.macro_size}
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def box(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width - 1, int((x1 - die[0]) * scale))
        top = max(0, int((die[3] - y1) * scale))
        bottom = min(height - 1, int((die[3] - y0) * scale))
        for row in range(top, bottom + 1):
            start = (row * width + left) * 3
            pixels[start:(row * width + right + 1) * 3] = bytes(colour) * (right - left + 1)

    new = spares = 0
    layers = {"base": [], "new": [], "spare": []}
    for name, master, x, y in cells:
        if master in sizes:
            box(x, y, x + sizes[master][0] * units, y + sizes[master][1] * units, MACRO)
        elif re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        elif name in used:
            layers["new"].append((x, y))
        elif name.startswith("spare_"):
            layers["spare"].append((x, y))
        elif name in added:
            layers["new"].append((x, y))
        else:
            layers["base"].append((x, y))
    # A cell is drawn as a dot; marked cells are drawn larger and last, so they stay visible.
    for kind, colour, size in (("base", BASE, 0.3), ("spare", SPARE, 1.8), ("new", NEW, 2.4)):
        for x, y in layers[kind]:
            box(x, y, x + size * units, y + size * units, colour)
    for edge in ((die[0], die[1], die[2], die[1] + units * 0.4), (die[0], die[3] - units * 0.4, die[2], die[3]),
                 (die[0], die[1], die[0] + units * 0.4, die[3]), (die[2] - units * 0.4, die[1], die[2], die[3])):
        box(*edge, OUTLINE)
    write_png(args.png, width, height, pixels)
    print(f"picture: {len(layers['base'])} base cells, {len(layers['new'])} new cells, {len(layers['spare'])} spare cells")


if __name__ == "__main__":
    main()
