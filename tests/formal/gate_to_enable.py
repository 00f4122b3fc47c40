#!/usr/bin/env python3
"""Rewrite bsc_window's gated clocks as clock enables, for the invariant proof of a mutant.

Each 'bsc_clock_gate NAME (.clk (clk), .enable (E), .test_enable (T), .gated_clk (G));' becomes
'wire G_en = (E) | (T);', and each 'always_ff @(posedge G) begin' becomes
'always_ff @(posedge clk) if (G_en) begin'. The kit's clock gate latches its enable while the
clock is low and passes the next rising edge only when the latched value is 1, so with one clock
and enables that settle within the cycle a gated register loads exactly when its enable is 1 at
that edge. The rewrite is applied alike to the original and to the mutant, and it stops with an
error when a clock gate or a gated register is left over.
"""
import re
import sys

GATE = re.compile(
    r"bsc_clock_gate\s+(\w+)\s*\(\s*"
    r"\.clk\s*\(\s*clk\s*\)\s*,\s*"
    r"\.enable\s*\((?P<enable>.*?)\)\s*,\s*"
    r"\.test_enable\s*\(\s*(?P<test>\w+)\s*\)\s*,\s*"
    r"\.gated_clk\s*\(\s*(?P<gclk>\w+)\s*\)\s*\)\s*;",
    re.S)


def main(source, target):
    with open(source) as handle:
        text = handle.read()
    clocks = []

    def gate(match):
        clocks.append(match.group("gclk"))
        enable = " ".join(match.group("enable").split())
        return f"wire {match.group('gclk')}_en = ({enable}) | ({match.group('test')});"

    text = GATE.sub(gate, text)
    if "bsc_clock_gate" in text:
        sys.exit("error: a clock gate instance was not rewritten")
    for clock in set(clocks):
        text, count = re.subn(rf"always_ff\s*@\(\s*posedge\s+{clock}\s*\)\s*begin",
                              f"always_ff @(posedge clk) if ({clock}_en) begin", text)
        if count == 0:
            sys.exit(f"error: no register on the gated clock {clock}")
    if re.search(r"always_ff\s*@\(\s*posedge\s+(?!clk\b)\w+", text):
        sys.exit("error: a register on another clock is left")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"{len(clocks)} clock gates rewritten as enables")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gate_to_enable.py SOURCE TARGET")
    main(*sys.argv[1:])
