#!/usr/bin/env python3
"""Verdict on the drops_clear runs of the sclk-stop sweep, one log a period and seed.

Each log must end on BENCH PASS, give the sweep's range once, as the specification's bound on the clear's cycle at
the run's sclk period (5 cclk cycles of 10 ns and 7 sclk edges), and show the sweep reaching both outcomes: at least
one stop that timed out and one that was answered. A log without any of these lines fails.
"""
import argparse
import math
import re
import sys

RANGE = re.compile(r"drops_clear: the sweep stops sclk after 1 to (\d+) edges$")
OUTCOMES = re.compile(r"drops_clear: sclk stopped around the clear's cycle: (\d+) timed out, (\d+) answered$")
EDGES = re.compile(r"drops_clear: the last stop that timed out came after (\d+) edges, the first that was answered after (\d+)$")


def judge(path, period_ns):
    faults = []
    found = {"range": [], "outcomes": [], "edges": []}
    last_bench = None
    try:
        lines = open(path, encoding="utf-8", errors="replace").read().splitlines()
    except OSError as error:
        return None, [f"unreadable: {error}"]
    for line in lines:
        for key, pattern in (("range", RANGE), ("outcomes", OUTCOMES), ("edges", EDGES)):
            match = pattern.search(line)
            if match:
                found[key].append(tuple(int(group) for group in match.groups()))
        if line.startswith("BENCH "):
            last_bench = line.strip()
    if last_bench != "BENCH PASS":
        faults.append(f"last bench verdict {last_bench or 'missing'}")
    for key, lines_found in found.items():
        if len(lines_found) != 1:
            faults.append(f"{len(lines_found)} {key} lines")
    if len(faults) > (last_bench != "BENCH PASS"):
        return None, faults
    (upper,), (timed_out, answered), (last_timed_out, first_answered) = (found[key][0] for key in found)
    bound = math.ceil(5 * 10.0 / period_ns) + 7
    if upper != bound:
        faults.append(f"range 1 to {upper} edges, the bound at {period_ns} ns is {bound}")
    if timed_out == 0:
        faults.append("no stop timed out")
    if answered == 0:
        faults.append("no stop was answered")
    if timed_out + answered != upper:
        faults.append(f"{timed_out + answered} outcomes for {upper} stops")
    return (upper, timed_out, last_timed_out, answered, first_answered), faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="PERIOD_NS:SEED:LOG for each run")
    args = parser.parse_args()
    failed = 0
    print("period_ns seed stops timed_out last_timed_out answered first_answered verdict")
    for item in args.logs:
        period, seed, path = item.split(":", 2)
        figures, faults = judge(path, float(period))
        verdict = "PASS" if not faults else "FAIL " + "; ".join(faults)
        failed += bool(faults)
        columns = " ".join(str(value) for value in figures) if figures else "- - - - -"
        print(f"{period} {seed} {columns} {verdict}")
    print(f"{'FAIL' if failed else 'PASS'} drops_clear sweep: {len(args.logs) - failed} of {len(args.logs)} runs reach both outcomes")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
