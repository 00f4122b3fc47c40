#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

SLVT_MAX_PCT = 32.0
GATED_MIN_PCT = 90.0

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CELL = re.compile(r".+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"(BUF|INV|HB|CKINVDC)")
FLOP = re.compile(r"(DFF|SDF)")
TIE = re.compile(r"TIE(LO|HI)")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [word[1:] if word.startswith("\\") else word for word in TOKEN.findall(text)]


class Parser:
    def __init__(self, words):
        self.words = words
        self.at = 0
        self.ranges = {}

    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            raise NetlistError(f"expected {expected or 'more'} near '{' '.join(self.words[self.at - 5:self.at + 5])}'")
        self.at += 1
        return word

    def until(self, stop):
        words = []
        while self.peek() != stop:
            words.append(self.take())
        self.take(stop)
        return words

    def number(self):
        word = self.take()
        if not word.isdigit():
            raise NetlistError(f"expected a number, found '{word}'")
        return int(word)

    def bit_range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self):
        """Return the bits of a connection, most significant first."""
        word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if word == ")":
            return []
        word = self.take()
        if "'" in word:
            width = int(word.split("'")[0] or 1)
            return ["const"] * width
        if self.peek() == "[":
            self.take()
            high = self.number()
            if self.peek() == ":":
                self.take()
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        if word in self.ranges:
            high, low = self.ranges[word]
            step = -1 if high >= low else 1
            return [f"{word}[{index}]" for index in range(high, low + step, step)]
        return [word]


def read_netlist(path):
    with open(path) as text:
        parser = Parser(tokens(text.read()))
    instances = []  # (master, name, {pin: [bits]})
    aliases = []
    modules = 0
    while parser.peek() is not None:
        word = parser.take()
        if word == "module":
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module: the netlist is not flat")
            parser.take()
            parser.until(";")
        elif word == "endmodule":
            continue
        elif word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            if parser.peek() == "wire":
                parser.take()
            bit_range = parser.bit_range() if parser.peek() == "[" else None
            names = [name for name in parser.until(";") if name != ","]
            if bit_range:
                parser.ranges.update((name, bit_range) for name in names)
        elif word == "assign":
            left = parser.expression()
            parser.take("=")
            right = parser.expression()
            parser.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
            aliases += zip(left, right)
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", word) and modules == 1:
            master = word
            if parser.peek() == "#":
                raise NetlistError(f"parameters on instance of {master}")
            name = parser.take()
            parser.take("(")
            pins = {}
            while parser.peek() != ")":
                parser.take(".")
                pin = parser.take()
                parser.take("(")
                pins[pin] = parser.expression()
                parser.take(")")
                if parser.peek() == ",":
                    parser.take()
            parser.take(")")
            parser.take(";")
            instances.append((master, name, pins))
        else:
            raise NetlistError(f"cannot read '{word}' near '{' '.join(parser.words[parser.at - 3:parser.at + 5])}'")
    if modules != 1:
        raise NetlistError("no module")
    return instances, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--exempt", action="append", default=[], metavar="PATTERN",
                        help="instances on no clock, held out of the clock-gate share")
    args = parser.parse_args()
    try:
        instances, aliases = read_netlist(args.netlist)
    except (NetlistError, OSError) as error:
        print(f"error: {args.netlist}: {error}")
        return 1

    # NETS
    parent = {}

    def root(bit):
        while parent.get(bit, bit) != bit:
            bit = parent[bit]
        return bit

    for left, right in aliases:
        parent[root(left)] = root(right)
    driver = {}
    for master, name, pins in instances:
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS and len(bits) == 1:
                driver[root(bits[0])] = (master, name, pins)

    # CELL SHARES
    cells = [i for i in instances if CELL.match(i[0]) and not PHYSICAL.match(i[0])]
    others = sorted({i[0] for i in instances if not CELL.match(i[0]) and not i[0].startswith("fake")})
    if others:
        print(f"error: cells that are not ASAP7 cells or SRAMs: {', '.join(others[:10])}")
        return 1
    if not cells:
        print("error: no standard cells found")
        return 1
    slvt = sum(1 for master, _, _ in cells if master.endswith("_SL"))
    slvt_pct = 100.0 * slvt / len(cells)

    # EXEMPT INSTANCES
    # An exempt flop is held out of the clock-gate share only while its clock pin is tied.
    misses = []
    exempt = set()
    for pattern in args.exempt:
        found = {name for _, name, _ in cells if fnmatch.fnmatchcase(name, pattern)}
        if not found:
            misses.append(f"exemption {pattern} matches no instance")
        exempt |= found
    exempt_flops = [i for i in cells if FLOP.match(i[0]) and i[1] in exempt]
    for master, name, pins in exempt_flops:
        clock = pins.get("CLK", [None])[0]
        source = driver.get(root(clock)) if clock else None
        if clock != "const" and not (source and TIE.match(source[0])):
            misses.append(f"exempt flop {name} has a clock pin that is not tied")

    # The clock of a gated flop reaches an ICG's GCLK through buffers and inverters alone.
    flops = [i for i in cells if FLOP.match(i[0]) and i[1] not in exempt]
    gated = 0
    for master, name, pins in flops:
        if "CLK" not in pins or len(pins["CLK"]) != 1:
            print(f"error: flop {name} ({master}) has no single clock connection")
            return 1
        net = root(pins["CLK"][0])
        for _ in range(100):
            source = driver.get(net)
            if source is None:
                break
            if source[0].startswith("ICG"):
                gated += 1
                break
            if not PASS_THROUGH.match(source[0]) or "A" not in source[2]:
                break
            net = root(source[2]["A"][0])
    gated_pct = 100.0 * gated / len(flops) if flops else 0.0

    print(f"FIGURE cells {len(cells)}")
    print(f"FIGURE slvt_cells {slvt}")
    print(f"FIGURE slvt_pct {slvt_pct:.1f}")
    print(f"FIGURE flops {len(flops)}")
    print(f"FIGURE gated_flops {gated}")
    print(f"FIGURE gated_flops_pct {gated_pct:.1f}")
    if args.exempt:
        print(f"FIGURE exempt_instances {len(exempt)}")
        print(f"FIGURE exempt_flops {len(exempt_flops)}")
    for text in misses:
        print(f"MISS {text}")
    failed = bool(misses)
    if slvt_pct > SLVT_MAX_PCT:
        print(f"MISS SLVT cells are {slvt_pct:.1f}% of {len(cells)}, above {SLVT_MAX_PCT:.0f}%")
        failed = True
    if not flops or gated_pct < GATED_MIN_PCT:
        print(f"MISS {gated} of {len(flops)} flops ({gated_pct:.1f}%) are behind clock gates, below {GATED_MIN_PCT:.0f}%")
        failed = True
    print("cell shares: missed" if failed else "cell shares: met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
