#!/usr/bin/env python3
"""Pin access of every spare cell on a routed DEF (design review R29).

A spare pin keeps an access point where a Via1 could land on its Metal1 shape with no other net's Metal1, Via1 or
Metal2 within the kit's spacing of the via's pads. Candidate points are the Metal2 tracks and the shape's centre across,
and the Metal1 tracks and the shape's centre along. The pin's own net does not block it: an ECO that rewires the pin
routes that net again. Supply pins are not checked.

check: fails on a spare pin with no free access point, or on a DEF with no spare cell.
cover: writes a copy of the DEF with a Metal2 patch of another net over one spare pin (the check's bad case).
"""

import argparse
import re
import sys
from collections import defaultdict

# the kit's figures in um: Via1 pads and cut, and the spacing held to them
VIA1_M1_HALF = (0.145, 0.145)
VIA1_M2_HALF = (0.145, 0.145)
VIA1_CUT_HALF = 0.095
SPACING = {"Metal1": 0.18, "Metal2": 0.21, "Via1": 0.22}
WIRE_WIDTH = {"Metal1": 0.16, "Metal2": 0.20, "Metal3": 0.20, "Metal4": 0.20, "Metal5": 0.20}
CHECKED_LAYERS = ("Metal1", "Via1", "Metal2")
SUPPLY_PINS = {"VDD", "VSS"}


def read_lef(paths):
    """Macro sizes and pin shapes on Metal1, via shapes by layer."""
    macros = {}
    vias = {}
    for path in paths:
        macro = via = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "pins": defaultdict(list)}
                elif words[0] == "SIZE" and macro:
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif words[0].lower() == "via" and len(words) > 1 and not macro:
                    via = words[1]
                    vias[via] = []
                elif words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    box = tuple(float(value) for value in words[1:5])
                    if macro and pin and layer == "Metal1":
                        macros[macro]["pins"][pin].append(box)
                    elif via and not macro:
                        vias[via].append((layer, box))
    return macros, vias


def transform(box, orient, origin, size):
    x0, y0, x1, y1 = box
    width, height = size
    if orient == "N":
        pass
    elif orient == "FS":
        y0, y1 = height - y1, height - y0
    elif orient == "FN":
        x0, x1 = width - x1, width - x0
    elif orient == "S":
        x0, x1, y0, y1 = width - x1, width - x0, height - y1, height - y0
    else:
        raise ValueError(f"orientation {orient} not handled")
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit(f"FAIL spare access: the DEF has no {name} section")
    return match.group(1)


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def def_vias(text, units):
    """Vias that the DEF defines by rule: layer shapes from cut size, spacing, enclosure and rows and columns."""
    vias = {}
    match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.MULTILINE | re.DOTALL)
    if not match:
        return vias
    for entry in match.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        fields = " ".join(words[2:])
        cut = re.search(r"CUTSIZE (\d+) (\d+)", fields)
        layers = re.search(r"LAYERS (\S+) (\S+) (\S+)", fields)
        spacing = re.search(r"CUTSPACING (\d+) (\d+)", fields)
        enclosure = re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", fields)
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", fields)
        if not (cut and layers and spacing and enclosure):
            continue
        rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        cut_x, cut_y = int(cut.group(1)), int(cut.group(2))
        space_x, space_y = int(spacing.group(1)), int(spacing.group(2))
        width = cols * cut_x + (cols - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        bottom_x, bottom_y, top_x, top_y = (int(enclosure.group(k)) for k in range(1, 5))
        shapes = [
            (layers.group(1), (-width / 2 - bottom_x, -height / 2 - bottom_y, width / 2 + bottom_x, height / 2 + bottom_y)),
            (layers.group(2), (-width / 2, -height / 2, width / 2, height / 2)),
            (layers.group(3), (-width / 2 - top_x, -height / 2 - top_y, width / 2 + top_x, height / 2 + top_y)),
        ]
        vias[name] = [(layer, tuple(value / units for value in box)) for layer, box in shapes]
    return vias


def net_shapes(body, units, vias, special):
    """Every wire, patch and via shape of one net on the checked layers, in um."""
    shapes = []
    for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", body)[1:]:
        part = part.split("+ USE")[0].split("+ SHAPE")[0]
        words = part.split()
        if not words:
            continue
        layer = words[0]
        width = None
        rest = " ".join(words[1:])
        if special and words[1].isdigit():
            width = int(words[1]) / units
            rest = " ".join(words[2:])
        rest = re.sub(r"\+ SHAPE \S+", "", rest)
        rect = re.search(r"RECT \(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
        points = []
        x = y = None
        for match in POINT.finditer(rest.split("RECT")[0]):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
        if not points:
            continue
        if rect:
            dx0, dy0, dx1, dy1 = (int(value) for value in rect.groups())
            px, py = points[0]
            shapes.append((layer, ((px + dx0) / units, (py + dy0) / units, (px + dx1) / units, (py + dy1) / units)))
            continue
        half = (width if width else WIRE_WIDTH.get(layer, 0.2)) / 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            shapes.append((layer, (min(x0, x1) / units - half, min(y0, y1) / units - half,
                                   max(x0, x1) / units + half, max(y0, y1) / units + half)))
        tail = POINT.sub("", rest.split("RECT")[0]).split()
        via_names = [word for word in tail if word in vias]
        if via_names:
            vx, vy = points[-1]
            for via_layer, (a, b, c, d) in vias[via_names[0]]:
                shapes.append((via_layer, (vx / units + a, vy / units + b, vx / units + c, vy / units + d)))
        elif len(points) == 1 and not width:
            # a lone point is a via whose name the reader does not know
            unknown = [word for word in tail if not word.startswith("(")]
            if unknown:
                sys.exit(f"FAIL spare access: unknown via {unknown[0]}")
    return [(layer, box) for layer, box in shapes if layer in CHECKED_LAYERS]


def read_def(path, lef_vias, prefix):
    with open(path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = dict(lef_vias)
    vias.update(def_vias(text, units))
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        tracks[(layer, axis)] = (int(start) / units, int(count), int(step) / units)
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.MULTILINE | re.DOTALL):
        name, master, fields = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", fields)
        if place:
            components[name] = (master, (int(place.group(1)) / units, int(place.group(2)) / units), place.group(3))
    pin_nets = {}
    shapes = []
    for special, name in ((False, "NETS"), (True, "SPECIALNETS")):
        for entry in re.split(r"\n\s*- ", section(text, name))[1:]:
            entry = entry.rsplit(";", 1)[0]
            net = entry.split()[0]
            head = re.split(r"\+ ", entry, 1)[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if inst.startswith(prefix):
                    pin_nets[(inst, pin)] = net
            for layer, box in net_shapes(entry, units, vias, special):
                shapes.append((net, layer, box))
    return units, tracks, components, pin_nets, shapes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def candidates(box, tracks):
    x0, y0, x1, y1 = box
    xs = {round((x0 + x1) / 2, 3)}
    ys = {round((y0 + y1) / 2, 3)}
    start, count, step = tracks[("Metal2", "X")]
    first = max(0, int((x0 - start) / step))
    for k in range(first, min(count, first + int((x1 - x0) / step) + 2)):
        xs.add(round(start + k * step, 3))
    start, count, step = tracks[("Metal1", "Y")]
    first = max(0, int((y0 - start) / step))
    for k in range(first, min(count, first + int((y1 - y0) / step) + 2)):
        ys.add(round(start + k * step, 3))
    # the cut lies on the pin shape
    return [(x, y) for x in xs for y in ys
            if x0 + VIA1_CUT_HALF - 1e-6 <= x <= x1 - VIA1_CUT_HALF + 1e-6
            and y0 + VIA1_CUT_HALF - 1e-6 <= y <= y1 - VIA1_CUT_HALF + 1e-6]


def keep_out(x, y):
    return {
        "Metal1": (x - VIA1_M1_HALF[0] - SPACING["Metal1"], y - VIA1_M1_HALF[1] - SPACING["Metal1"],
                   x + VIA1_M1_HALF[0] + SPACING["Metal1"], y + VIA1_M1_HALF[1] + SPACING["Metal1"]),
        "Via1": (x - VIA1_CUT_HALF - SPACING["Via1"], y - VIA1_CUT_HALF - SPACING["Via1"],
                 x + VIA1_CUT_HALF + SPACING["Via1"], y + VIA1_CUT_HALF + SPACING["Via1"]),
        "Metal2": (x - VIA1_M2_HALF[0] - SPACING["Metal2"], y - VIA1_M2_HALF[1] - SPACING["Metal2"],
                   x + VIA1_M2_HALF[0] + SPACING["Metal2"], y + VIA1_M2_HALF[1] + SPACING["Metal2"]),
    }


def spare_pins(components, macros, prefix):
    for name, (master, origin, orient) in sorted(components.items()):
        if not name.startswith(prefix):
            continue
        if master not in macros:
            sys.exit(f"FAIL spare access: no LEF macro {master} for {name}")
        for pin, boxes in sorted(macros[master]["pins"].items()):
            if pin in SUPPLY_PINS:
                continue
            yield name, pin, [transform(box, orient, origin, macros[master]["size"]) for box in boxes]


def check(arguments):
    macros, lef_vias = read_lef(arguments.lef)
    units, tracks, components, pin_nets, shapes = read_def(arguments.def_path, lef_vias, arguments.prefix)
    # shapes by coarse bins, so that each pin looks only near itself
    bins = defaultdict(list)
    for net, layer, box in shapes:
        for bx in range(int(box[0] // 10), int(box[2] // 10) + 1):
            for by in range(int(box[1] // 10), int(box[3] // 10) + 1):
                bins[(bx, by)].append((net, layer, box))
    pins = 0
    blocked = []
    cells = set()
    for inst, pin, boxes in spare_pins(components, macros, arguments.prefix):
        cells.add(inst)
        pins += 1
        own = pin_nets.get((inst, pin))
        free = 0
        for box in boxes:
            for x, y in candidates(box, tracks):
                zones = keep_out(x, y)
                near = bins.get((int(x // 10), int(y // 10)), [])
                if not any(net != own and overlaps(zones[layer], other) for net, layer, other in near if layer in zones):
                    free += 1
        if not free:
            blocked.append(f"{inst}/{pin}")
    if not cells:
        sys.exit(f"FAIL spare access: no instance named {arguments.prefix}* in {arguments.def_path}")
    print(f"spare access: {len(cells)} spare cells, {pins} signal pins, {pins - len(blocked)} with a free access point")
    for name in blocked:
        print(f"  blocked: {name}")
    if blocked:
        sys.exit(f"FAIL spare access: {len(blocked)} spare pins have no free access point, first {blocked[0]}")
    print("PASS spare access")


def cover(arguments):
    """A Metal2 patch of the first routed net over one spare pin's whole shape."""
    macros, lef_vias = read_lef(arguments.lef)
    with open(arguments.def_path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    inst, pin = arguments.pin.split("/")
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.MULTILINE | re.DOTALL):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
        if place:
            components[match.group(1)] = (match.group(2), (int(place.group(1)) / units, int(place.group(2)) / units), place.group(3))
    master, origin, orient = components[inst]
    boxes = [transform(box, orient, origin, macros[master]["size"]) for box in macros[master]["pins"][pin]]
    x0 = min(box[0] for box in boxes) - 0.5
    y0 = min(box[1] for box in boxes) - 0.5
    x1 = max(box[2] for box in boxes) + 0.5
    y1 = max(box[3] for box in boxes) + 0.5
    nets = section(text, "NETS")
    match = re.search(r"\n\s*- (\S+) [^;]*?\+ ROUTED ", nets)
    if not match:
        sys.exit("cover: no routed net")
    at = (round(x0 * units), round(y0 * units))
    patch = (f"+ ROUTED Metal2 ( {at[0]} {at[1]} ) RECT ( 0 0 {round((x1 - x0) * units)} {round((y1 - y0) * units)} )\n      NEW ")
    start = text.index(nets)
    position = start + match.end() - len("+ ROUTED ")
    text = text[:position] + patch + text[position + len("+ ROUTED "):]
    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"cover: net {match.group(1)} takes a Metal2 patch over {arguments.pin}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=["check", "cover"])
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF files")
    parser.add_argument("--prefix", default="spare_", help="the spare cells' name prefix")
    parser.add_argument("--pin", help="cover: INSTANCE/PIN")
    parser.add_argument("--out", help="cover: the DEF to write")
    arguments = parser.parse_args()
    if arguments.mode == "check":
        check(arguments)
    else:
        cover(arguments)


if __name__ == "__main__":
    main()
