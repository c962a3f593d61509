#!/usr/bin/env python3
"""Layout picture of a spare level from its GDS, with the spare clusters and, for a metal-only change, its routed
nets marked. Run with the Python that has the klayout module.

  spare_picture.py --gds G --def D --top bpr_top --out P.png [--nets N.txt]

Every layer of the GDS is drawn dim; each spare cluster's box is drawn in red on a marker layer, and the wires of the
listed nets in yellow, widened so that they show at the picture's scale.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

CLUSTER = re.compile(r"^(spare_x\d+y\d+)_")
MARK_CLUSTER = (1000, 0)
MARK_NETS = (1001, 0)


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL).group(1)
    places = {}
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
        places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL).group(1)
    wires = {}
    for entry in re.split(r"\n\s*- ", nets)[1:]:
        name = entry.split()[0]
        segments = []
        for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points = []
            x = y = None
            for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part.split("RECT")[0]):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x, y))
            segments.extend(zip(points, points[1:]))
        wires[name] = segments
    return units, places, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--nets", help="nets to mark, one a line")
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    units, places, wires = read_def(arguments.def_path)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"spare picture: no cell {arguments.top} in {arguments.gds}")
    scale = layout.dbu * units
    clusters = {}
    for name, (x, y) in places.items():
        match = CLUSTER.match(name)
        if match:
            box = clusters.get(match.group(1))
            point = db.Box(round(x / scale), round(y / scale), round(x / scale) + 1, round(y / scale) + 1)
            clusters[match.group(1)] = point if box is None else box + point
    if not clusters:
        sys.exit(f"spare picture: no spare cluster in {arguments.def_path}")
    margin = round(6.0 / layout.dbu)
    cluster_layer = layout.layer(*MARK_CLUSTER)
    for box in clusters.values():
        top.shapes(cluster_layer).insert(box.enlarged(margin, margin))
    marked = 0
    if arguments.nets:
        net_layer = layout.layer(*MARK_NETS)
        half = round(1.5 / layout.dbu)
        names = [line.strip() for line in open(arguments.nets) if line.strip()]
        for name in names:
            for (x0, y0), (x1, y1) in wires.get(name, []):
                box = db.Box(round(min(x0, x1) / scale), round(min(y0, y1) / scale),
                             round(max(x0, x1) / scale), round(max(y0, y1) / scale))
                top.shapes(net_layer).insert(box.enlarged(half, half))
                marked += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell(arguments.top).cell_index(), index)
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        if (properties.source_layer, properties.source_datatype) == MARK_CLUSTER:
            properties.fill_color = properties.frame_color = 0xd00000
            properties.dither_pattern = 0
        elif (properties.source_layer, properties.source_datatype) == MARK_NETS:
            properties.fill_color = properties.frame_color = 0xe0a000
            properties.dither_pattern = 0
        else:
            properties.fill_color = properties.frame_color = 0xc8c8c8
            properties.dither_pattern = 1
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.max_hier()
    view.zoom_fit()
    box = top.bbox()
    height = round(arguments.width * box.height() / box.width())
    view.save_image(arguments.out, arguments.width, height)
    print(f"spare picture: {len(clusters)} clusters marked, {marked} wire segments of listed nets marked, {arguments.out}")


if __name__ == "__main__":
    main()
