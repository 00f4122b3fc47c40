#!/usr/bin/env python3
"""Run every bench run of a design file on two source copies and compare what the bench prints.

Each run's FIGURE lines and its verdict must agree line for line. A run that does not end with
BENCH PASS on either copy, or prints no FIGURE line, fails the comparison.
"""
import argparse
import concurrent.futures
import json
import pathlib
import shlex
import subprocess
import sys


def bench_lines(log):
    return [line.strip() for line in log.splitlines() if line.startswith(("FIGURE ", "BENCH "))]


def run(command, source, plusargs, extra, log_path):
    words = [part.format(rtl=f"{source}/files.f", bench=f"{source}/bench.f",
                         models=" ".join(sorted(str(path) for path in pathlib.Path(source, "sim").glob("*.sv"))))
             for part in shlex.split(command)]
    words = [word for part in words for word in part.split()] + shlex.split(plusargs) + shlex.split(extra)
    result = subprocess.run(words, capture_output=True, text=True)
    log_path.write_text(" ".join(words) + "\n" + result.stdout + result.stderr)
    return bench_lines(result.stdout + result.stderr)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", required=True, help="simulator command with {rtl}, {bench} and {models}")
    parser.add_argument("--design", required=True, help="design file whose bench plusargs are run")
    parser.add_argument("--before", required=True, help="source copy with files.f, bench.f and sim/")
    parser.add_argument("--after", required=True)
    parser.add_argument("--args", default="", help="added to every run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    runs = json.load(open(args.design))["bench"]["plusargs"]
    if not runs:
        sys.exit(f"error: {args.design} lists no bench runs")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for number, plusargs in enumerate(runs):
            for side, source in (("before", args.before), ("after", args.after)):
                jobs[number, side] = pool.submit(run, args.command, source, plusargs, args.args,
                                                 out / f"run{number}_{side}.log")
    misses = 0
    for number, plusargs in enumerate(runs):
        before, after = jobs[number, "before"].result(), jobs[number, "after"].result()
        passed = all("BENCH PASS" in lines and any(line.startswith("FIGURE") for line in lines)
                     for lines in (before, after))
        same = before == after
        cycles = next((line.split()[-1] for line in after if line.startswith("FIGURE cycles")), "?")
        print(f"{'    ' if passed and same else 'MISS'} {plusargs}: {len(after)} lines, {cycles} cycles"
              + ("" if passed else ", no BENCH PASS or no figures") + ("" if same else ", the copies differ"))
        if not same:
            for line in sorted(set(before) ^ set(after))[:6]:
                print(f"       {'before' if line in before else 'after '}: {line}")
        misses += not (passed and same)
    if misses:
        print(f"MISS {misses} of {len(runs)} bench runs differ or fail")
        return 1
    print(f"bench: {len(runs)} runs equal on both copies")
    return 0


if __name__ == "__main__":
    sys.exit(main())
