#!/usr/bin/env python3
"""Writes the ECO route's summary from its logs and reports, and fails on a figure it can't read."""
import argparse
import re
import sys


def fail(message):
    print(f"eco_route_report: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"can't read {path}: {error}")


def figure(text, pattern, path):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        fail(f"{path}: no line matches {pattern!r}")
    return match.group(1)


def timing(path):
    text = read(path)
    rows = re.findall(r"^(\S+) (setup|hold) worst_slack (-?\d+\.\d+)$", text, re.MULTILINE)
    if not rows:
        fail(f"{path}: no worst slack")
    return {(scene, side): float(slack) for scene, side, slack in rows}


def skews(path):
    # the largest skew over the edge pairs of each clock, corner and derate
    text = read(path)
    result = {}
    for header, body in re.findall(r"^== (\S+ \S+ \S+)\n(.*?)(?=^== |\Z)", text, re.MULTILINE | re.DOTALL):
        values = [float(value) for value in re.findall(r"^\s+(-?\d+\.\d+) skew$", body, re.MULTILINE)]
        if not values:
            fail(f"{path}: no skew for {header}")
        result[header] = max(values)
    if not result:
        fail(f"{path}: no clock figures")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--held", required=True, help="held check of the final DEF")
    parser.add_argument("--route-log", required=True, action="append", help="scratch logs, one a round")
    parser.add_argument("--repair-log", required=True)
    parser.add_argument("--counts", required=True)
    parser.add_argument("--timing", required=True, nargs=2, action="append", metavar=("LABEL", "REPORT"))
    parser.add_argument("--clocks", required=True, nargs=2, action="append", metavar=("LABEL", "REPORT"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    held = read(args.held)
    lines = ["ECO route of bpr_top: nets routed with every other net held, then repair, fill and checks", ""]
    lines.append("nets")
    for label in ("nets held byte for byte", "nets routed again", "nets new to the release", "release nets removed",
                  "held nets changed"):
        value = figure(held, "^" + label + r" (\d+)$", args.held)
        lines.append(f"  {label}: {value}")
    lines.append("")
    lines.append("held routes, one a round")
    for path in args.route_log:
        text = read(path)
        if "eco route: no nets to route" in text:
            lines.append(f"  {path}: no nets to route")
            continue
        nets = figure(text, r"^eco route: (\d+) nets to route", path)
        held_count = figure(text, r"^eco route: \d+ nets to route, (\d+) nets held", path)
        rounds = figure(text, r"^eco route: routed in round (\d+)", path)
        moved = figure(text, r"^eco route: routed in round \d+, (\d+) cells moved", path)
        violations = re.findall(r"Number of violations = (\d+)", text)
        if not violations:
            fail(f"{path}: no violation count")
        lines.append(f"  {path}: {nets} nets routed, {held_count} held, routed clean in round {rounds}, "
                     f"{moved} new cells moved off shut-in pins, {violations[-1]} router violations")
    lines.append("")
    repair = read(args.repair_log)
    lines.append("repair")
    diodes = figure(repair, r"^eco repair: (\d+) column edge diodes added", args.repair_log)
    changed = figure(repair, r"^eco repair: (\d+) cells new, resized or moved", args.repair_log)
    changed_nets = figure(repair, r"^eco repair: \d+ cells new, resized or moved, (\d+) nets", args.repair_log)
    lines.append(f"  column edge diodes added: {diodes}")
    lines.append(f"  cells new, resized or moved by repair: {changed}")
    lines.append(f"  nets on them, routed again held: {changed_nets}")
    lines.append("")
    counts = read(args.counts)
    lines.append("checks of the final layout")
    antennas = figure(counts, r"^antenna_violations (\d+)$", args.counts)
    drc = figure(counts, r"^drc_violations (\d+)$", args.counts)
    lines.append(f"  antenna violations (check_antennas): {antennas}")
    faults = figure(counts, r"^wiring_faults (\d+)$", args.counts)
    lines.append(f"  DRC violations (detailed_route -check_only): {drc}")
    lines.append(f"  opens, dead ends and rings (check_wiring): {faults}")
    lines.append("")

    tables = [(label, timing(path)) for label, path in args.timing]
    scenes = [key for key in tables[0][1]]
    lines.append("worst slack (ns), extracted, by mode and corner (func: slow, fast; shift: shift_slow, shift_fast)")
    lines.append(f"  {'':18}" + "".join(f"{label:>22}" for label, _ in tables))
    for scene, side in scenes:
        row = f"  {scene + ' ' + side:18}"
        for label, table in tables:
            if (scene, side) not in table:
                fail(f"{label}: no {scene} {side}")
            row += f"{table[(scene, side)]:>22.3f}"
        lines.append(row)
    for label, path in args.timing:
        lines.append(f"  {label}: {path}")
    lines.append("")

    clock_tables = [(label, skews(path)) for label, path in args.clocks]
    lines.append("largest clock skew (ns), func mode, report_clock_tree_figures")
    lines.append(f"  {'':22}" + "".join(f"{label:>22}" for label, _ in clock_tables))
    for header in clock_tables[0][1]:
        row = f"  {header:22}"
        for label, table in clock_tables:
            if header not in table:
                fail(f"{label}: no skew for {header}")
            row += f"{table[header]:>22.3f}"
        lines.append(row)
    for label, path in args.clocks:
        lines.append(f"  {label}: {path}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
