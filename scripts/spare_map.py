#!/usr/bin/env python3
"""The spare map of a routed level: every cluster with its tile, place, domain and cells, used and free.

Read from the routed DEF and the cell LEF alone:
- a cluster is the set of components named spare_xIIyJJ_*, whose tile is column II and row JJ of the plan's grid;
- its place is the box of its cells;
- its domain is the clock controller reached from its spare clock gate's CLK net, back through buffers and gates;
- a cell is used when its output drives a net (a clock gate when its GATE left the cluster's tie-low net); tie cells
  are listed as ties.
Writes an RST table (a generated file that says so) and a TSV, and fails on a cluster whose cells are not the
architecture's mix, or whose domain can't be traced.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

MIX = Counter({"sdfrbp_1": 2, "nand2_1": 2, "nor2_1": 2, "inv_1": 2, "a21oi_1": 1, "o21ai_1": 1, "mux2_1": 1,
               "xor2_1": 1, "buf_4": 1, "dlygate4sd3_1": 1, "tiehi": 1, "tielo": 1, "slgcp_1": 1})
CONTROLLERS = {"u_occ_sclk.u_mux.u_cell": "sclk", "u_occ_cclk.u_mux.u_cell": "cclk"}
NAME = re.compile(r"^(spare_x(\d+)y(\d+))_(\w+?)_(\d+)$")


def read_lef_directions(path):
    directions = defaultdict(dict)
    sizes = {}
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions, sizes


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL).group(1)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.MULTILINE | re.DOTALL):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        xy = (int(place.group(1)) / units, int(place.group(2)) / units) if place else None
        components[match.group(1).replace("\\", "")] = (match.group(2), xy)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL).group(1)
    for entry in re.split(r"\n\s*- ", section)[1:]:
        name = entry.split()[0].replace("\\", "")
        head = re.split(r"\+ ", entry, 1)[0]
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the cell LEF")
    parser.add_argument("--title", required=True, help="the table's title line")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--tsv", required=True)
    arguments = parser.parse_args()

    directions, sizes = read_lef_directions(arguments.lef)
    components, nets = read_def(arguments.def_path)
    pin_net = {}
    driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            master = components.get(inst, (None,))[0]
            if master and directions.get(master, {}).get(pin) == "OUTPUT":
                driver[net] = (inst, pin)

    clusters = defaultdict(list)
    for name, (master, xy) in components.items():
        match = NAME.match(name)
        if name.startswith("spare_") and not match:
            sys.exit(f"FAIL spare map: {name} does not name its tile and cell")
        if match:
            clusters[match.group(1)].append((name, master, xy, match.group(4)))
    if not clusters:
        sys.exit(f"FAIL spare map: no spare cluster in {arguments.def_path}")

    def domain_of(net):
        for _ in range(64):
            if net not in driver:
                return None
            inst, _pin = driver[net]
            if inst in CONTROLLERS:
                return CONTROLLERS[inst]
            master = components[inst][0]
            if re.match(r"sg13g2_(buf|inv)_", master):
                net = pin_net.get((inst, "A"))
            elif re.match(r"sg13g2_(slgcp|lgcp)_", master):
                net = pin_net.get((inst, "CLK"))
            else:
                return None
        return None

    rows = []
    used_by_type = Counter()
    free_by_type = Counter()
    for stem in sorted(clusters):
        cells = clusters[stem]
        mix = Counter(cell for _, _, _, cell in cells)
        if mix != MIX:
            sys.exit(f"FAIL spare map: {stem} holds {dict(mix)}, not the cluster mix")
        gate = [name for name, _, _, cell in cells if cell == "slgcp_1"][0]
        domain = domain_of(pin_net.get((gate, "CLK")))
        if domain is None:
            sys.exit(f"FAIL spare map: the clock of {gate} traces to no controller")
        low = pin_net.get(([name for name, _, _, cell in cells if cell == "tielo"][0], "L_LO"))
        x0 = min(xy[0] for _, _, xy, _ in cells)
        y0 = min(xy[1] for _, _, xy, _ in cells)
        x1 = max(xy[0] + sizes[master][0] for _, master, xy, _ in cells)
        y1 = max(xy[1] + sizes[master][1] for _, master, xy, _ in cells)
        used = []
        free = []
        for name, master, _, cell in sorted(cells):
            if cell in ("tiehi", "tielo"):
                continue
            if cell == "slgcp_1":
                in_use = pin_net.get((name, "GATE")) != low
            else:
                outputs = [pin for pin, direction in directions[master].items() if direction == "OUTPUT"]
                in_use = any(pin_net.get((name, pin)) for pin in outputs)
            (used if in_use else free).append(name[len(stem) + 1:])
            (used_by_type if in_use else free_by_type)[cell] += 1
        match = NAME.match(cells[0][0])
        rows.append((stem, int(match.group(2)), int(match.group(3)), domain, x0, y0, x1, y1, used, free))

    with open(arguments.tsv, "w") as tsv:
        tsv.write("cluster\ttile_column\ttile_row\tdomain\tx0_um\ty0_um\tx1_um\ty1_um\tused\tfree\n")
        for stem, i, j, domain, x0, y0, x1, y1, used, free in rows:
            tsv.write(f"{stem}\t{i}\t{j}\t{domain}\t{x0:.2f}\t{y0:.2f}\t{x1:.2f}\t{y1:.2f}\t{','.join(used)}\t{','.join(free)}\n")
    with open(arguments.rst, "w") as rst:
        rst.write(f".. generated by scripts/spare_map.py from {arguments.def_path}; do not edit\n\n")
        # the table is included under a section of the integration notes, so it carries no title of its own
        rst.write(f"**{arguments.title}**\n\n")
        rst.write(f"{len(rows)} clusters of {sum(MIX.values())} cells.\n")
        rst.write(f"Used: {sum(used_by_type.values())} cells; free: {sum(free_by_type.values())} cells (tie cells not counted).\n\n")
        rst.write(".. list-table::\n   :header-rows: 1\n\n")
        rst.write("   * - cluster\n     - tile (column, row)\n     - domain\n     - place (um)\n     - used\n     - free\n")
        for stem, i, j, domain, x0, y0, x1, y1, used, free in rows:
            rst.write(f"   * - ``{stem}``\n     - {i}, {j}\n     - ``{domain}``\n     - ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})\n")
            rst.write(f"     - {', '.join(used) if used else 'none'}\n     - {len(free)} cells\n")
        rst.write("\nUsed and free by cell type:\n\n.. list-table::\n   :header-rows: 1\n\n   * - cell\n     - used\n     - free\n")
        for cell in sorted(MIX):
            if cell in ("tiehi", "tielo"):
                continue
            rst.write(f"   * - ``{cell}``\n     - {used_by_type[cell]}\n     - {free_by_type[cell]}\n")
    print(f"spare map: {len(rows)} clusters, {sum(used_by_type.values())} cells used, {sum(free_by_type.values())} free")


if __name__ == "__main__":
    main()
