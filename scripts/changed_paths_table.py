#!/usr/bin/env python3
"""The worst setup and hold slack through each net that a metal-only change routed, over every mode at slow and fast,
from the changed-paths reports (MODE_CORNER.rpt of make changed-paths), as an RST table. A report that is missing,
fails or lists a net without a parsed line fails."""

import argparse
import os
import re
import sys

LINE = re.compile(r"^net (\S+)((?: (?:setup|hold) (?:untimed|[+-][\d.]+ from \S+ to \S+))+)$")
PART = re.compile(r"(setup|hold) (untimed|([+-][\d.]+) from (\S+) to (\S+))")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="the folder of the changed-paths reports")
    parser.add_argument("--title", required=True)
    arguments = parser.parse_args()
    worst = {}
    reports = 0
    for mode in ("func", "shift", "capture"):
        for corner in ("slow", "fast"):
            path = os.path.join(arguments.reports, f"{mode}_{corner}.rpt")
            if not os.path.isfile(path):
                sys.exit(f"changed paths table: missing report {path}")
            text = open(path).read()
            if not re.search(r"^PASS changed paths", text, re.MULTILINE):
                sys.exit(f"changed paths table: {path} does not pass")
            reports += 1
            for line in text.splitlines():
                if not line.startswith("net "):
                    continue
                match = LINE.match(line)
                if not match:
                    sys.exit(f"changed paths table: unparsed line in {path}: {line}")
                net = match.group(1)
                for check, _, slack, start, end in PART.findall(match.group(2)):
                    if not slack:
                        continue
                    key = (net, check)
                    if key not in worst or float(slack) < worst[key][0]:
                        worst[key] = (float(slack), f"{mode} {corner}", start, end)
    nets = sorted({net for net, _ in worst})
    print(f"{arguments.title}\n\n.. list-table::\n   :header-rows: 1\n")
    print("   * - net\n     - worst setup (ns), where\n     - worst hold (ns), where")
    for net in nets:
        cells = []
        for check in ("setup", "hold"):
            if (net, check) in worst:
                slack, where, start, end = worst[(net, check)]
                cells.append(f"{slack:+.3f}, {where}, ``{start}`` to ``{end}``")
            else:
                cells.append("untimed")
        print(f"   * - ``{net}``\n     - {cells[0]}\n     - {cells[1]}")
    print(f"\n{reports} reports; nets with no timed path in any mode are left out.")


if __name__ == "__main__":
    main()
