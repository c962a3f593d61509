#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
CHANNEL_UM = 80.0
TOP_LAYER = "Metal5"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
DEF_ORIENT = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}

# level: (instance pattern, orientation) for every macro
ORIENTATION = {
    "bpr_top": [
        (r"u_tap_even", "MX"),
        (r"u_tap_odd", "R0"),
        (r"u_acc_col0", "R0"),
        (r"u_acc_col1", "R0"),
        (r"u_acc_col2", "MY"),
        (r"u_acc_col3", "MY"),
    ],
    "bpr_acc_col": [
        (r"u_acc_even", "MX"),
        (r"u_acc_odd", "R0"),
    ],
}

# SRAM pairs whose pins face one channel: (lower, upper)
PAIRS = {
    "bpr_top": [("u_tap_even", "u_tap_odd")],
    "bpr_acc_col": [("u_acc_even", "u_acc_odd")],
}

# level: (port pattern, edge, lowest and highest coordinate along the edge in um or None)
PIN_SIDES = {
    "bpr_top": [
        (r"^(adc_data\[\d+\]|adc_rev|sclk)$", "west", 0.0, 200.0),
        (r"^(tclk|test_mode|scan_en|test_dom|scan_in\[\d+\]|scan_out\[\d+\])$", "west", 0.0, None),
        (r"^(m_axis_\w+(\[\d+\])?|reg_\w+(\[\d+\])?|cclk|rst_n)$", "north", None, None),
    ],
    "bpr_acc_col": [
        (r".*", "east", None, None),
    ],
}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, message):
        if not ok:
            self.items.append(message)
        return ok


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "die": None, "units": 1000}
    section = None
    pin = None
    net = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") :
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                place = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
                design["components"][unescape(words[1])] = (words[2], place)
            elif section == "PINS":
                if words[0] == "-":
                    pin = unescape(words[1])
                    design["pins"][pin] = {"use": "SIGNAL", "layer": None, "place": None}
                    net = None
                if pin is None:
                    continue
                match = re.search(r"\+ USE (\w+)", line)
                if match:
                    design["pins"][pin]["use"] = match.group(1)
                match = re.search(r"\+ LAYER (\w+)", line)
                if match and design["pins"][pin]["layer"] is None:
                    design["pins"][pin]["layer"] = match.group(1)
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    design["pins"][pin]["place"] = (int(match.group(2)), int(match.group(3)))
            elif section == "NETS":
                if words[0] == "-":
                    net = unescape(words[1])
                    design["nets"][net] = []
                if net is not None:
                    design["nets"][net] += [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", line)]
    return design


def read_settings(path):
    settings = {}
    with open(path) as tcl:
        for line in tcl:
            match = re.match(r"\s*set (\w+) (\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def component_box(design, sizes, name):
    master, place = design["components"][name]
    width, height = sizes[master]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = design["units"]
    return (x / units, y / units, x / units + width, y / units + height)


def find_component(design, pattern, blocks):
    # macros only: repair buffers may carry an instance's name in theirs
    found = [name for name, (master, place) in design["components"].items()
             if master in blocks and re.search(r"(^|[./])" + pattern + r"($|[./])", name)]
    return sorted(found)


# the column's cell name at the top, which the speed grade names otherwise
COLUMN_CELL = ["bpr_acc_col"]


def placed_area(design, sizes, blocks, column_area):
    cells = 0.0
    macros = 0.0
    for name, (master, place) in design["components"].items():
        if master == COLUMN_CELL[0]:
            cells += column_area[0]
            macros += column_area[1]
            continue
        width, height = sizes[master]
        if master in blocks:
            macros += width * height
        else:
            cells += width * height
    return cells, macros


def check_outline(level, design, start, sizes, blocks, column_start, failures):
    units = design["units"]
    x0, y0, x1, y1 = [value / units for value in design["die"]]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    if level == "bpr_top":
        failures.check(abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE,
                       f"outline: aspect {aspect:.4f}, the target is {ASPECT} within {ASPECT_TOLERANCE:.0%}")
        failures.check(width > height, "outline: the long side must run east-west")
        column_area = (0.0, 0.0)
        if column_start is not None:
            column_area = placed_area(column_start, sizes, blocks, (0.0, 0.0))
        cells, macros = placed_area(start, sizes, blocks, column_area)
        rows = start["rows"]
        core_x0 = min(x for x, y in rows) / units
        core_y0 = min(y for x, y in rows) / units
        core_x1, core_y1 = x1 - core_x0, y1 - core_y0
        core = (core_x1 - core_x0) * (core_y1 - core_y0)
        utilization = (cells + macros) / core
        failures.check(column_start is not None, "utilization: the column's floorplan DEF is needed for the start utilization")
        failures.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                       f"utilization: {utilization:.3f} at start ({100.0 * utilization:.2f}%), the target is {UTILIZATION} "
                       f"within {UTILIZATION_TOLERANCE}")
        print(f"outline: {width:.2f} x {height:.2f} um, aspect {aspect:.4f}, start utilization {utilization:.4f}")
    else:
        failures.check(abs(width - 800.0) <= 20.0 and abs(height - 330.0) <= 10.0,
                       f"outline: tile {width:.2f} x {height:.2f} um, the tile is about 800 x 330 um")
        print(f"outline: tile {width:.2f} x {height:.2f} um")


def check_macros(level, design, sizes, blocks, failures):
    for pattern, orientation in ORIENTATION[level]:
        names = find_component(design, pattern, blocks)
        if not failures.check(len(names) == 1, f"macro {pattern}: {len(names)} instances found, expected 1"):
            continue
        master, place = design["components"][names[0]]
        if not failures.check(place is not None, f"macro {names[0]}: not placed"):
            continue
        found = DEF_ORIENT.get(place[2], place[2])
        failures.check(found == orientation, f"macro {names[0]}: orientation {found}, expected {orientation}")
    for lower, upper in PAIRS[level]:
        lower_names = find_component(design, lower, blocks)
        upper_names = find_component(design, upper, blocks)
        if len(lower_names) != 1 or len(upper_names) != 1:
            continue
        low_box = component_box(design, sizes, lower_names[0])
        high_box = component_box(design, sizes, upper_names[0])
        channel = high_box[1] - low_box[3]
        failures.check(abs(channel - CHANNEL_UM) <= 0.5,
                       f"macro pair {lower}/{upper}: channel {channel:.2f} um, expected {CHANNEL_UM} um")
        failures.check(abs(high_box[0] - low_box[0]) < 0.01,
                       f"macro pair {lower}/{upper}: bit columns do not line up ({low_box[0]:.2f} and {high_box[0]:.2f} um)")


def check_keepouts(design, sizes, blocks, failures):
    macro_boxes = [component_box(design, sizes, name) for name, (master, place) in design["components"].items()
                   if master in blocks and place is not None]
    inside = []
    for name, (master, place) in design["components"].items():
        if master in blocks or place is None:
            continue
        width, height = sizes[master]
        x = place[0] / design["units"] + width / 2.0
        y = place[1] / design["units"] + height / 2.0
        for box in macro_boxes:
            if box[0] < x < box[2] and box[1] < y < box[3]:
                inside.append(name)
                break
    failures.check(not inside, f"keep-out: {len(inside)} cells sit on a macro, such as {inside[:3]}")


def check_pins(level, design, failures):
    units = design["units"]
    x0, y0, x1, y1 = [value / units for value in design["die"]]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            failures.check(pin["layer"] == "TopMetal1", f"pin {name}: supply pin on {pin['layer']}, expected TopMetal1")
            continue
        layer = pin["layer"]
        failures.check(layer in LAYER_ORDER and LAYER_ORDER.index(layer) <= LAYER_ORDER.index(TOP_LAYER),
                       f"pin {name}: on {layer}, above {TOP_LAYER}")
        if not failures.check(pin["place"] is not None, f"pin {name}: not placed"):
            continue
        x, y = pin["place"][0] / units, pin["place"][1] / units
        edge = min((abs(x - x0), "west"), (abs(x - x1), "east"), (abs(y - y0), "south"), (abs(y - y1), "north"))[1]
        for pattern, want, low, high in PIN_SIDES[level]:
            if re.match(pattern, name):
                along = y if want in ("west", "east") else x
                failures.check(edge == want, f"pin {name}: on the {edge} edge, expected {want}")
                if low is not None:
                    failures.check(along >= low, f"pin {name}: at {along:.1f} um, below {low} um")
                if high is not None:
                    failures.check(along <= high, f"pin {name}: at {along:.1f} um, beyond {high} um")
                break
        else:
            failures.check(False, f"pin {name}: no side is set for it")


def check_layers(settings, failures):
    layers = settings.get("signal_layers", "")
    match = re.match(r"(\w+)-(\w+)$", layers)
    if failures.check(match is not None, f"layers: signal_layers '{layers}' is not a range"):
        low, high = match.groups()
        failures.check(low in LAYER_ORDER and LAYER_ORDER.index(low) >= 0, f"layers: lowest signal layer {low}")
        failures.check(high == TOP_LAYER, f"layers: highest signal layer {high}, expected {TOP_LAYER}")


def trace_chain(design, start_net, end_pins):
    """Members from a scan input net to one of end_pins, through buffers, as the netlist wires them."""
    loads = {}
    output_net = {}
    for net_name, terms in design["nets"].items():
        for inst, pin in terms:
            if pin in ("Q", "X", "scan_out"):
                output_net[(inst, pin)] = net_name
            loads.setdefault(net_name, []).append((inst, pin))
    members = []
    net_name = start_net
    while net_name is not None and len(members) < 200000:
        # the scan load may sit behind buffers that repair shares with functional loads
        found = []
        pending = [net_name]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                master = design["components"].get(inst, ("",))[0]
                if (inst, pin) in end_pins:
                    return members, True
                if pin == "SCD" or (pin == "scan_in" and master == COLUMN_CELL[0]):
                    found.append((inst, pin))
                elif pin == "A" and master.startswith("sg13g2_buf_") and (inst, "X") in output_net:
                    pending.append(output_net[(inst, "X")])
        if len(found) != 1:
            return members, False
        inst, pin = found[0]
        members.append(inst)
        net_name = output_net.get((inst, "scan_out" if pin == "scan_in" else "Q"))
    return members, False


def check_chains(level, design, chains_path, column_chain_path, failures):
    chains = []
    with open(chains_path) as chain_file:
        for line in chain_file:
            words = line.split()
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "domain": words[2], "length": int(words[3]), "members": []})
            else:
                chains[-1]["members"].append((unescape(words[0]), words[1], words[2], int(words[3])))
    if level == "bpr_top":
        domains = ["sclk"] * 7 + ["cclk"]
        column_length = 0
        with open(column_chain_path) as column_file:
            for line in column_file:
                if line.startswith("chain"):
                    column_length = int(line.split()[3])
    else:
        domains = ["sclk"]
        column_length = 0
    found = [chain["domain"] for chain in chains]
    failures.check(found == domains, f"chains: domains {found}, expected {domains}")
    sclk = [chain["length"] for chain in chains if chain["domain"] == "sclk"]
    if len(sclk) > 1:
        spread = max(sclk) - min(sclk)
        failures.check(spread <= 1, f"chains: sclk lengths {sclk} spread by {spread} flops, more than 1")
    for chain in chains:
        members = chain["members"]
        failures.check(sum(member[3] for member in members) == chain["length"],
                       f"chain {chain['index']}: members do not add up to {chain['length']}")
        edges = [member[2] for member in members]
        if "falling" in edges:
            first_rising = edges.index("rising") if "rising" in edges else len(edges)
            failures.check("falling" not in edges[first_rising:],
                           f"chain {chain['index']}: a falling-edge flop follows a rising-edge one")
        failures.check(not re.search(r"stage1", members[-1][0]),
                       f"chain {chain['index']}: ends on a synchronizer's first stage ({members[-1][0]})")
        for name, kind, edge, size in members:
            failures.check(not re.search(r"u_occ_", name), f"chain {chain['index']}: holds controller flop {name}")
            if kind == "column":
                failures.check(size == column_length,
                               f"chain {chain['index']}: {name} counts {size} flops, its own chain map {column_length}")
    falling_chains = [chain["index"] for chain in chains if any(member[2] == "falling" for member in chain["members"])]
    failures.check(len(falling_chains) <= 1, f"chains: falling-edge flops spread over chains {falling_chains}")
    if level == "bpr_top":
        input_net = {}
        for net_name, terms in design["nets"].items():
            for inst, pin in terms:
                if pin == "A":
                    input_net[inst] = net_name
        for index in range(8):
            # repair may have buffered the port, so walk back through buffers to the gate
            net_name = f"scan_out[{index}]"
            master = ""
            for _ in range(16):
                drivers = [inst for inst, pin in design["nets"].get(net_name, []) if inst != "PIN" and pin == "X"]
                if len(drivers) != 1:
                    break
                master = design["components"].get(drivers[0], ("",))[0]
                if not master.startswith("sg13g2_buf_") or drivers[0] not in input_net:
                    break
                net_name = input_net[drivers[0]]
            failures.check(master.startswith("sg13g2_and2"),
                           f"chain {index}: scan_out[{index}] is not driven by an AND with scan_en")
    # the netlist itself must wire each chain from its scan input to its scan output in the map's order
    for chain in chains:
        if level == "bpr_top":
            start = design["pins"].get(f"scan_in[{chain['index']}]") and f"scan_in[{chain['index']}]"
            end = {(f"scan_out_gate_{chain['index']}", "B")}
        else:
            start = "scan_in"
            end = {("PIN", "scan_out")}
        if start not in design["nets"]:
            failures.check(False, f"chain {chain['index']}: no net on its scan input")
            continue
        traced, complete = trace_chain(design, start, end)
        expected = [member[0] for member in chain["members"]]
        failures.check(complete, f"chain {chain['index']}: the netlist's chain breaks after {len(traced)} members")
        failures.check(traced == expected or not complete,
                       f"chain {chain['index']}: the netlist's order differs from the chain map")
    print("chains: " + ", ".join(f"{chain['index']}:{chain['domain']}:{chain['length']}" for chain in chains))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(ORIENTATION))
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--start-def", help="floorplan DEF, for the start utilization")
    parser.add_argument("--column-start-def", help="the column's floorplan DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with every master")
    parser.add_argument("--chains", help="chain map")
    parser.add_argument("--column-chains", help="the column's chain map")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--column-cell", default="bpr_acc_col", help="the column's cell name in the top")
    parser.add_argument("--pending", help="the pending list: a row under --key lists this level's utilization miss")
    parser.add_argument("--key", help="this check's key in the pending list")
    args = parser.parse_args()
    if (args.pending is None) != (args.key is None):
        parser.error("--pending and --key go together")
    COLUMN_CELL[0] = args.column_cell

    failures = Failures()
    try:
        sizes, blocks = read_lef_sizes(args.lef)
        design = read_def(args.placed)
        start = read_def(args.start_def) if args.start_def else design
        column_start = read_def(args.column_start_def) if args.column_start_def else None
        settings = read_settings(args.settings)
    except (OSError, ValueError) as error:
        failures.check(False, f"check could not run: {error!r}")
        design = None

    # each part runs on its own, so that one missing input does not hide the others
    if design is not None:
        parts = [
            ("outline", lambda: check_outline(args.level, design, start, sizes, blocks, column_start, failures)),
            ("macros", lambda: check_macros(args.level, design, sizes, blocks, failures)),
            ("keep-out", lambda: check_keepouts(design, sizes, blocks, failures)),
            ("pins", lambda: check_pins(args.level, design, failures)),
            ("layers", lambda: check_layers(settings, failures)),
            ("chains", lambda: check_chains(args.level, design, args.chains, args.column_chains, failures)),
        ]
        for name, part in parts:
            try:
                part()
            except (OSError, KeyError, ValueError, TypeError, IndexError) as error:
                failures.check(False, f"{name}: check could not run: {error!r}")

    # A utilization miss listed in the pending list under this check's key, with this run's figure, is open: printed,
    # and not a failure. A row under which this run has no utilization miss, or whose figure is not this run's, fails.
    listed = []
    if args.pending is not None:
        rows = {}
        try:
            for number, line in enumerate(open(args.pending), 1):
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                fields = text.split(None, 1)
                if len(fields) != 2:
                    failures.check(False, f"pending: line {number} of {args.pending} has a key and no reason")
                    continue
                rows[fields[0]] = fields[1]
        except OSError as error:
            failures.check(False, f"pending: check could not run: {error!r}")
        row = rows.get(args.key)
        misses = [m for m in failures.items if m.startswith("utilization: ") and " at start (" in m]
        if row is not None:
            if not misses:
                failures.check(False, f"pending: the row under {args.key} lists a utilization miss that this run does not "
                                      f"have; the row must go")
            for message in misses:
                figure = re.search(r"\(([\d.]+%)\)", message).group(1)
                if figure in row:
                    failures.items.remove(message)
                    listed.append(f"{message}; listed in {args.pending} under {args.key}: {row}")
                else:
                    failures.check(False, f"pending: the row under {args.key} does not give this run's figure {figure}")

    for message in listed:
        print("OPEN " + message)
    for message in failures.items:
        print("FAIL " + message)
    if not failures.items and listed:
        print(f"check_floorplan {args.level}: OPEN ({len(listed)} listed miss)")
        return 0
    if failures.items:
        print(f"check_floorplan {args.level}: FAIL ({len(failures.items)})")
        return 1
    print(f"check_floorplan {args.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
