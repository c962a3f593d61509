#!/usr/bin/env python3
"""Hold a hand-off GDS to its level: one top cell of the level's name, the kit's layers up to TopMetal1, none above,
the block's outline, and the macros it must hold."""

import argparse
import re
import sys

import klayout.db as db

# layers that every level draws, by the names of the kit's stream map
REQUIRED = ["Activ", "GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
            "TopVia1", "TopMetal1"]
# TopMetal2 stays free for the chip above the block (integration notes, Power)
FORBIDDEN = ["TopVia2", "TopMetal2"]
OUTLINE_TOLERANCE_UM = 1.0


def read_layers(path):
    """{(layer, datatype): name} of every layer that the kit's layer properties name."""
    with open(path) as handle:
        text = handle.read()
    pairs = re.findall(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)(?:@\d+)?</source>", text)
    if not pairs:
        raise ValueError(f"no layer in {path}")
    return {(int(layer), int(datatype)): name for name, layer, datatype in pairs}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--lef", required=True, help="the level's abstract, whose SIZE is the block's outline")
    parser.add_argument("--holds", action="append", default=[], help="CELL=COUNT: instances of a cell in the whole tree")
    args = parser.parse_args()

    failures = []
    summary = ""
    try:
        names = read_layers(args.layers)
        numbers = {name.split(".")[0]: layer for (layer, datatype), name in names.items() if name.endswith(".drawing")}
        for name in REQUIRED + FORBIDDEN:
            if name not in numbers:
                raise ValueError(f"no layer {name}.drawing in {args.layers}")
        layout = db.Layout()
        layout.read(args.gds)
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [args.level]:
            failures.append(f"top cells {' '.join(tops) or 'none'}, expected {args.level} alone")
        top = layout.cell(args.level)
        if top is None:
            raise ValueError(f"no cell {args.level}")

        present = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if not top.bbox_per_layer(index).empty():
                present.setdefault(info.layer, []).append(info.datatype)
                if (info.layer, info.datatype) not in names:
                    failures.append(f"shapes on {info.layer}/{info.datatype}, which the kit does not name")
        for name in REQUIRED:
            if numbers[name] not in present:
                failures.append(f"no shape on {name} ({numbers[name]})")
        for name in FORBIDDEN:
            if numbers[name] in present:
                failures.append(f"shapes on {name} ({numbers[name]}), which stays free for the chip")

        with open(args.lef) as handle:
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.MULTILINE)
        if size is None:
            raise ValueError(f"no SIZE in {args.lef}")
        width, height = float(size.group(1)), float(size.group(2))
        box = top.dbbox()
        for label, got, want in (("left", box.left, 0.0), ("bottom", box.bottom, 0.0), ("right", box.right, width),
                                 ("top", box.top, height)):
            if abs(got - want) > OUTLINE_TOLERANCE_UM:
                failures.append(f"outline {label} at {got:.2f} um, the block's at {want:.2f} um")

        # the merge keeps the column's own copies of the kit's cells under names ending in $1
        counts = {}
        renamed = 0
        for instance in top.begin_instances_rec():
            name = instance.inst_cell().name
            base = re.sub(r"\$\d+$", "", name)
            renamed += base != name
            counts[base] = counts.get(base, 0) + 1
        for item in args.holds:
            name, want = item.split("=")
            if counts.get(name, 0) != int(want):
                failures.append(f"{counts.get(name, 0)} instances of {name}, expected {want}")
        summary = (f"{sum(len(kinds) for kinds in present.values())} layers and datatypes, all the kit's, outline {box.width():.2f} x {box.height():.2f} um, "
                   + ", ".join(f"{item.replace('=', ' x ')}" for item in args.holds)
                   + f", {renamed} instances of renamed copies")
    except (OSError, RuntimeError, ValueError) as error:
        failures.append(f"check could not run: {error}")

    for message in failures:
        print(f"FAIL gds {args.level}: {message}")
    if failures:
        print(f"FAIL gds {args.level}: {len(failures)} problems")
        return 1
    print(f"PASS gds {args.level}: top cell {args.level}, {summary}; nothing on TopVia2 or TopMetal2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
