#!/usr/bin/env python3
"""The starting floorplan DEF of a spare level: release 1.3's floorplan DEF with the spare components of the placed
base added, so that the floorplan check counts the spares in the starting utilization."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="release 1.3's floorplan DEF")
    parser.add_argument("--placed", required=True, help="the spare level's placed DEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="spare_")
    arguments = parser.parse_args()
    with open(arguments.placed) as placed:
        spares = [line for line in placed.read().split("\n") if re.match(rf"\s*- {arguments.prefix}\S+ sg13g2_", line)]
    if not spares:
        sys.exit(f"spare start: no {arguments.prefix} component in {arguments.placed}")
    with open(arguments.floorplan) as floorplan:
        text = floorplan.read()
    head = re.search(r"^COMPONENTS (\d+) ;", text, re.MULTILINE)
    if not head:
        sys.exit(f"spare start: no COMPONENTS section in {arguments.floorplan}")
    count = int(head.group(1)) + len(spares)
    end = text.index("END COMPONENTS")
    text = text[:end] + "\n".join(spares) + "\n" + text[end:]
    text = text[:head.start()] + f"COMPONENTS {count} ;" + text[head.end():]
    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"spare start: {len(spares)} spare components added to {arguments.floorplan}")


if __name__ == "__main__":
    main()
