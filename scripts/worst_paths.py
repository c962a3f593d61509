#!/usr/bin/env python3
"""The worst setup and hold path of every mode at every corner, read from a sign-off folder's timing reports
(timing/MODE/CORNER/setup.rpt and hold.rpt): start, end and slack, as an RST table.
A missing or unparsed report fails."""

import argparse
import os
import re
import sys

PATH = re.compile(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", re.MULTILINE | re.DOTALL)


def worst(path):
    if not os.path.isfile(path):
        sys.exit(f"worst paths: missing report {path}")
    paths = [(float(slack), start, end) for start, end, slack, _ in PATH.findall(open(path).read())]
    if not paths:
        sys.exit(f"worst paths: no path in {path}")
    return min(paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="a sign-off folder")
    parser.add_argument("--title", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C"])
    arguments = parser.parse_args()
    timing = os.path.join(arguments.signoff, "timing")
    modes = sorted(os.listdir(timing)) if os.path.isdir(timing) else []
    if not modes:
        sys.exit(f"worst paths: no timing folder in {arguments.signoff}")
    order = {"func": 0, "shift": 1, "capture": 2}
    print(f"{arguments.title}\n\n.. list-table::\n   :header-rows: 1\n")
    print("   * - mode\n     - corner\n     - check\n     - slack (ns)\n     - start\n     - end")
    for mode in sorted(modes, key=lambda mode: order.get(mode, 9)):
        for corner in arguments.corners:
            for check in ("setup", "hold"):
                slack, start, end = worst(os.path.join(timing, mode, corner, f"{check}.rpt"))
                print(f"   * - ``{mode}``\n     - {corner.split('_')[0]}\n     - {check}\n     - {slack:+.3f}\n"
                      f"     - ``{start}``\n     - ``{end}``")


if __name__ == "__main__":
    main()
