#!/usr/bin/env python3
"""The ECO route's DEF work: cells new to the release, the splice of routed nets, the check of held wiring.

  def_splice.py cells --release R.def --layout L.def --out CELLS
  def_splice.py splice --base B.def --routed S.def --nets N.txt [--nets M.txt] --cells C.txt --out O.def
  def_splice.py held --release R.def --layout L.def --nets N.txt [--nets M.txt] --report F
"""
import argparse
import re
import sys

FILL_MASTER = re.compile(r"sg13g2_fill_\d+$")
ENTRY_NAME = re.compile(r"\s*- (\S+)")


def fail(message):
    print(f"def_splice: {message}", file=sys.stderr)
    sys.exit(1)


class Def:
    """a DEF file as lines, with the entries of COMPONENTS, SPECIALNETS and NETS by name"""

    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.lines = handle.read().split("\n")
        except OSError as error:
            fail(f"can't read {path}: {error}")
        self.sections = {}
        for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
            self.sections[name] = self._section(name)

    def _section(self, name):
        start = None
        for index, line in enumerate(self.lines):
            if start is None and re.match(rf"{name} \d+ ;$", line):
                start = index
            elif start is not None and line == f"END {name}":
                return start, index, self._entries(start + 1, index)
        fail(f"{self.path}: no {name} section")

    def _entries(self, first, end):
        entries = {}
        index = first
        while index < end:
            match = ENTRY_NAME.match(self.lines[index])
            if not match:
                fail(f"{self.path}:{index + 1}: unparsed line {self.lines[index][:80]!r}")
            last = index
            while not self.lines[last].rstrip().endswith(";"):
                last += 1
                if last >= end:
                    fail(f"{self.path}:{index + 1}: entry {match.group(1)} has no end")
            if match.group(1) in entries:
                fail(f"{self.path}:{index + 1}: entry {match.group(1)} twice")
            entries[match.group(1)] = (index, last + 1)
            index = last + 1
        return entries

    def entry(self, section, name):
        first, end = self.sections[section][2][name]
        return self.lines[first:end]

    def names(self, section):
        return self.sections[section][2]


def read_names(paths):
    names = set()
    for path in paths:
        try:
            with open(path) as handle:
                names.update(line.strip() for line in handle if line.strip())
        except OSError as error:
            fail(f"can't read {path}: {error}")
    return names


def component_key(lines):
    # master, status, place and orientation; the source field doesn't count
    text = " ".join(lines)
    fields = text.split()
    master = fields[2]
    place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)( \( -?\d+ -?\d+ \) \S+)?", text)
    return master, place.group(0) if place else ""


def connections(lines):
    # name and pins: the entry up to its first attribute
    return re.split(r"\s\+\s", "\n".join(lines), maxsplit=1)[0]


def wiring(lines):
    # a supply net's pins follow the cells, so only its attributes and wiring count
    return re.split(r"\s\+\s", "\n".join(lines), maxsplit=1)[-1]


def command_cells(args):
    release = Def(args.release)
    layout = Def(args.layout)
    released = release.names("COMPONENTS")
    changed = []
    for name in layout.names("COMPONENTS"):
        now = component_key(layout.entry("COMPONENTS", name))
        if FILL_MASTER.match(now[0]):
            continue
        if name not in released or component_key(release.entry("COMPONENTS", name)) != now:
            changed.append(name)
    with open(args.out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(changed)))
    print(f"def_splice: {len(changed)} cells new to the release or moved, of {len(layout.names('COMPONENTS'))}")


def command_splice(args):
    base = Def(args.base)
    routed = Def(args.routed)
    nets = read_names(args.nets)
    cells = read_names([args.cells]) if args.cells else set()
    replace = {}
    for name in sorted(nets):
        if name not in base.names("NETS"):
            fail(f"net {name} is not in the base {args.base}")
        if name not in routed.names("NETS"):
            fail(f"net {name} is not among the routed nets of {args.routed}")
        new = routed.entry("NETS", name)
        if connections(new) != connections(base.entry("NETS", name)):
            fail(f"net {name} has other pins in the routed layout")
        replace[base.names("NETS")[name]] = new
    for name in sorted(cells):
        if name not in base.names("COMPONENTS") or name not in routed.names("COMPONENTS"):
            fail(f"cell {name} is missing from the base or the routed layout")
        new = routed.entry("COMPONENTS", name)
        if component_key(new)[0] != component_key(base.entry("COMPONENTS", name))[0]:
            fail(f"cell {name} has another master in the routed layout")
        replace[base.names("COMPONENTS")[name]] = new
    out = []
    index = 0
    for (first, end), new in sorted(replace.items()):
        out.extend(base.lines[index:first])
        out.extend(new)
        index = end
    out.extend(base.lines[index:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"def_splice: {len(nets)} nets and {len(cells)} cells spliced into {args.out}")


def command_held(args):
    release = Def(args.release)
    layout = Def(args.layout)
    routed = read_names(args.nets)
    lines = []
    moved = []
    counts = {"held": 0, "rerouted": 0, "routed_unchanged": 0, "removed": 0, "new": 0}
    for section in ("SPECIALNETS", "NETS"):
        before = release.names(section)
        after = layout.names(section)
        for name in sorted(before):
            if name not in after:
                counts["removed"] += 1
                continue
            if section == "SPECIALNETS":
                same = wiring(release.entry(section, name)) == wiring(layout.entry(section, name))
            else:
                same = release.entry(section, name) == layout.entry(section, name)
            if name in routed and section == "NETS":
                counts["rerouted" if not same else "routed_unchanged"] += 1
            elif same:
                counts["held"] += 1
            else:
                moved.append(f"{section.lower()} {name}")
        for name in sorted(after):
            if name in before:
                continue
            counts["new"] += 1
            if name not in routed and len(layout.entry(section, name)) > 1:
                moved.append(f"{section.lower()} {name} (new, wired, not listed)")
    lines.append(f"release {args.release}")
    lines.append(f"layout {args.layout}")
    lines.append(f"nets held byte for byte {counts['held']}")
    lines.append(f"nets routed again {counts['rerouted']}")
    lines.append(f"listed nets with the release's wiring {counts['routed_unchanged']}")
    lines.append(f"release nets removed {counts['removed']}")
    lines.append(f"nets new to the release {counts['new']}")
    lines.append(f"held nets changed {len(moved)}")
    lines.extend(f"changed {entry}" for entry in moved)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:9]))
    if moved:
        fail(f"{len(moved)} held nets changed, first {moved[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells")
    cells.add_argument("--release", required=True)
    cells.add_argument("--layout", required=True)
    cells.add_argument("--out", required=True)
    splice = commands.add_parser("splice")
    splice.add_argument("--base", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--nets", required=True, action="append")
    splice.add_argument("--cells")
    splice.add_argument("--out", required=True)
    held = commands.add_parser("held")
    held.add_argument("--release", required=True)
    held.add_argument("--layout", required=True)
    held.add_argument("--nets", required=True, action="append")
    held.add_argument("--report", required=True)
    args = parser.parse_args()
    {"cells": command_cells, "splice": command_splice, "held": command_held}[args.command](args)


if __name__ == "__main__":
    main()
