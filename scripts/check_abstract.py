#!/usr/bin/env python3
"""Hold a hand-off LEF abstract to the floorplan: pin sides and layers, obstructions, supply straps."""

import argparse
import re
import sys

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
STRAP_WIDTH_UM = 2.2
STRAP_PITCH_UM = 76.8
VSS_OFFSET_UM = 12.0
FULL_SPAN = 0.95
TOLERANCE_UM = 0.01

# the core's west edge, from which the straps count: 16 sites at the top, the die's edge in the column
CORE_X_UM = {"bpr_top": 7.68, "bpr_acc_col": 0.0}

# level: (port pattern, edge, layers, lowest and highest coordinate along the edge in um), from the specification's
# Floorplan section (port edges, column geometry); the spine of the top spans x = 808.32 to 1304.64 um
PIN_RULES = {
    "bpr_top": [
        (r"^sclk$", "west", {"Metal3"}, 19.0, 20.0),
        (r"^(adc_data\[\d+\]|adc_rev)$", "west", {"Metal3"}, 30.0, 110.0),
        (r"^(tclk|test_mode|scan_en|test_dom|scan_in\[\d+\]|scan_out\[\d+\])$", "west", {"Metal3"}, 115.0, 195.0),
        (r"^cclk$", "north", {"Metal2", "Metal4"}, 1054.0, 1059.0),
        (r"^(m_axis_\w+(\[\d+\])?|reg_\w+(\[\d+\])?|rst_n)$", "north", {"Metal2", "Metal4"}, 808.32, 1304.64),
    ],
    "bpr_acc_col": [
        (r"^clk$", "east", {"Metal3"}, 164.0, 168.5),
        (r".*", "east", {"Metal3", "Metal5"}, 96.34, 236.34),
    ],
}


def read_lef(path):
    """The macro's size, its pins (direction, use, shapes by layer) and its obstructions by layer."""
    macro = {"size": None, "pins": {}, "obs": {}}
    section = None
    pin = None
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, start=1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif key == "OBS":
                section = "obs"
            elif key == "END" and section == "pin" and len(words) > 1 and pin and words[1] == pin["name"]:
                section = None
            elif key == "END" and section == "obs" and len(words) == 1:
                section = None
            elif section == "pin" and key == "DIRECTION":
                pin["direction"] = words[1]
            elif section == "pin" and key == "USE":
                pin["use"] = words[1]
            elif section in ("pin", "obs") and key == "LAYER":
                layer = words[1]
            elif section in ("pin", "obs") and key == "RECT":
                if len(words) != 5:
                    raise ValueError(f"{path}:{number}: unparsed RECT '{line}'")
                rect = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, rect))
                else:
                    macro["obs"].setdefault(layer, []).append(rect)
            elif section == "pin" and key in ("PORT", "END", "SHAPE", "CLASS") or key.startswith("ANTENNA"):
                continue
            elif section in ("pin", "obs") and key not in ("PORT", "END"):
                raise ValueError(f"{path}:{number}: unparsed line '{line}'")
    if macro["size"] is None:
        raise ValueError(f"{path}: no SIZE")
    return macro


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    touching = []
    if x0 <= TOLERANCE_UM:
        touching.append(("west", (y0 + y1) / 2))
    if x1 >= width - TOLERANCE_UM:
        touching.append(("east", (y0 + y1) / 2))
    if y0 <= TOLERANCE_UM:
        touching.append(("south", (x0 + x1) / 2))
    if y1 >= height - TOLERANCE_UM:
        touching.append(("north", (x0 + x1) / 2))
    return touching


def check(level, macro, failures):
    width, height = macro["size"]
    if macro.get("name") != level:
        failures.append(f"macro is {macro.get('name')}, expected {level}")
    signals = 0
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signals += 1
        if not pin["shapes"]:
            failures.append(f"pin {name}: no shape")
            continue
        rule = next((r for r in PIN_RULES[level] if re.match(r[0], name)), None)
        if rule is None:
            failures.append(f"pin {name}: no side is set for it")
            continue
        _, want, layers, low, high = rule
        for layer, rect in pin["shapes"]:
            if layer not in layers:
                failures.append(f"pin {name}: shape on {layer}, expected {' or '.join(sorted(layers))}")
        sides = [side for layer, rect in pin["shapes"] for side in edge_of(rect, width, height)]
        if not sides:
            failures.append(f"pin {name}: no shape on the block's edge")
            continue
        for edge, along in sides:
            if edge != want:
                failures.append(f"pin {name}: on the {edge} edge, expected {want}")
            elif not low - TOLERANCE_UM <= along <= high + TOLERANCE_UM:
                failures.append(f"pin {name}: at {along:.2f} um along the {edge} edge, outside {low} to {high} um")
    if signals == 0:
        failures.append("no signal pin")

    # obstructions close the routing layers over the whole block and nothing above them
    for layer in ROUTING_LAYERS:
        rects = macro["obs"].get(layer, [])
        if not any(x0 <= TOLERANCE_UM and y0 <= TOLERANCE_UM and x1 >= width - TOLERANCE_UM and y1 >= height - TOLERANCE_UM
                   for x0, y0, x1, y1 in rects):
            failures.append(f"obstruction: {layer} does not cover the block {width} x {height} um")
    for layer in macro["obs"]:
        if layer not in ROUTING_LAYERS:
            failures.append(f"obstruction on {layer}, which stays open for the level above")

    # supply pins are vertical TopMetal1 straps alone; those across the block lie on the grid's pitch, VSS 12.0 um
    # from the core's edge and VDD half a pitch later (the specification's Floorplan section, Power grid)
    full = {}
    for net, use, offset in (("VSS", "GROUND", VSS_OFFSET_UM), ("VDD", "POWER", VSS_OFFSET_UM + STRAP_PITCH_UM / 2)):
        pin = macro["pins"].get(net)
        if pin is None:
            failures.append(f"supply pin {net}: missing")
            continue
        if pin["use"] != use:
            failures.append(f"supply pin {net}: USE {pin['use']}, expected {use}")
        straps = {}
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            if layer != SUPPLY_LAYER:
                failures.append(f"supply pin {net}: shape on {layer}, expected {SUPPLY_LAYER}")
                continue
            if abs((x1 - x0) - STRAP_WIDTH_UM) > TOLERANCE_UM or (y1 - y0) <= (x1 - x0):
                failures.append(f"supply pin {net}: shape {x1 - x0:.2f} x {y1 - y0:.2f} um, not a vertical strap of {STRAP_WIDTH_UM} um")
                continue
            if x0 < -TOLERANCE_UM or x1 > width + TOLERANCE_UM:
                failures.append(f"supply pin {net}: strap at x = {x0} um outside the block")
            low, high = straps.get(x0, (y0, y1))
            straps[x0] = (min(low, y0), max(high, y1))
        across = [x0 for x0, (low, high) in straps.items() if high - low >= FULL_SPAN * height]
        steps = [(x0 + STRAP_WIDTH_UM / 2 - CORE_X_UM[level] - offset) / STRAP_PITCH_UM for x0 in across]
        on_pitch = sorted(round(step) for step in steps if abs(step - round(step)) * STRAP_PITCH_UM <= TOLERANCE_UM)
        full[net] = (len(on_pitch), len(straps) - len(on_pitch))
        if not on_pitch:
            failures.append(f"supply pin {net}: no strap across the block's height on the {STRAP_PITCH_UM} um pitch")
        elif on_pitch != list(range(on_pitch[0], on_pitch[-1] + 1)):
            missing = sorted(set(range(on_pitch[0], on_pitch[-1] + 1)) - set(on_pitch))
            failures.append(f"supply pin {net}: no strap at pitch positions {missing}")
    macro["straps"] = full
    return signals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(PIN_RULES))
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()
    failures = []
    signals = 0
    try:
        macro = read_lef(args.lef)
        signals = check(args.level, macro, failures)
    except (OSError, ValueError, KeyError, IndexError) as error:
        failures.append(f"check could not run: {error}")
    for message in failures:
        print(f"FAIL abstract {args.level}: {message}")
    if failures:
        print(f"FAIL abstract {args.level}: {len(failures)} problems")
        return 1
    print(f"PASS abstract {args.level}: {signals} signal pins on their sides and layers, Metal1 to Metal5 closed, "
          f"supply pins on {SUPPLY_LAYER} straps: "
          + "; ".join(f"{net} {on} on the {STRAP_PITCH_UM} um pitch and {off} more" for net, (on, off) in macro["straps"].items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
