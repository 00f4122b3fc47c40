#!/usr/bin/env python3
"""Rewrite one module's gated clocks as clock enables, for the equivalence proof of a mutant.

Each 'bsc_clock_gate NAME (.clk (C), .enable (E), .test_enable (T), .gated_clk (G));' becomes
'wire G_en = (E) | (T);', and each 'always_ff @(posedge G) begin' becomes
'always_ff @(posedge C) if (G_en) begin'. C must be a clock input of the module. The kit's clock
gate latches its enable while the clock is low and passes the next rising edge only when the
latched value is 1, so with enables that settle within the cycle a gated register loads exactly
when its enable is 1 at that edge. The rewrite is applied alike to the original and to the mutant,
and it stops with an error when a clock gate, a gated register or a register on a clock that is no
input is left over.

With --functional, test_enable is read as 0 everywhere in the module body, so the proof covers
functional mode only. The port stays, unused.
"""
import argparse
import re
import sys

GATE = re.compile(
    r"bsc_clock_gate\s+(\w+)\s*\(\s*"
    r"\.clk\s*\(\s*(?P<clk>\w+)\s*\)\s*,\s*"
    r"\.enable\s*\((?P<enable>.*?)\)\s*,\s*"
    r"\.test_enable\s*\(\s*(?P<test>[\w']+)\s*\)\s*,\s*"
    r"\.gated_clk\s*\(\s*(?P<gclk>\w+)\s*\)\s*\)\s*;",
    re.S)


def hold_test_enable(text):
    header = re.search(r"\bmodule\b.*?\)\s*;", text, re.S)
    if not header or "test_enable" not in header.group(0):
        sys.exit("error: no test_enable port to hold")
    body = text[header.end():]
    body, count = re.subn(r"(?<!\.)\btest_enable\b", "1'b0", body)
    if count == 0:
        sys.exit("error: test_enable is not read in the module body")
    return text[:header.end()] + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--functional", action="store_true")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    if args.functional:
        text = hold_test_enable(text)
    header = re.search(r"\bmodule\b.*?\)\s*;", text, re.S).group(0)
    inputs = set(re.findall(r"\binput\s+logic\s+(\w+)", header))
    clocks = {}

    def gate(match):
        if match.group("clk") not in inputs:
            sys.exit(f"error: clock gate {match.group(1)} is not on a clock input")
        clocks[match.group("gclk")] = match.group("clk")
        enable = " ".join(match.group("enable").split())
        return f"wire {match.group('gclk')}_en = ({enable}) | ({match.group('test')});"

    text = GATE.sub(gate, text)
    if "bsc_clock_gate" in text:
        sys.exit("error: a clock gate instance was not rewritten")
    for clock, source in clocks.items():
        text, count = re.subn(rf"always_ff\s*@\(\s*posedge\s+{clock}\s*\)\s*begin",
                              f"always_ff @(posedge {source}) if ({clock}_en) begin", text)
        if count == 0:
            sys.exit(f"error: no register on the gated clock {clock}")
    for clock in re.findall(r"always_ff\s*@\(\s*posedge\s+(\w+)", text):
        if clock not in inputs:
            sys.exit(f"error: a register on {clock}, which is no clock input, is left")
    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"{len(clocks)} clock gates rewritten as enables")


if __name__ == "__main__":
    main()
