#!/usr/bin/env python3
"""A small spare case for the spare scripts' checks in CI, written into a folder:

- case.v: a cclk clock mux named as release 1.3's controller mux, two functional scan flops on one chain, and one
  spare cluster (the architecture's mix and a spare clock gate) wired as the base wires it;
- chains.txt: the chain map;
- case.def: the same cells placed in one row pair, a routed wire between the two flops, and no wire over a spare pin;
- case_short.def: case.def without the cluster's xor2 (a cluster that is not the mix);
- floorplan.def: the case's floorplan without any spare.
"""

import argparse
import os
import re

LEF_SIZES = re.compile(r"^MACRO (\S+)|^\s*SIZE ([\d.]+) BY ([\d.]+)")
STEM = "spare_x00y00"
MIX = [("sdfrbp_1", 2), ("slgcp_1", 1), ("tielo", 1), ("nand2_1", 2), ("nor2_1", 2), ("inv_1", 2), ("a21oi_1", 1),
       ("o21ai_1", 1), ("mux2_1", 1), ("xor2_1", 1), ("buf_4", 1), ("dlygate4sd3_1", 1), ("tiehi", 1)]
LOW = {"sdfrbp_1": ["D", "SCD"], "slgcp_1": ["GATE", "SCE"], "nand2_1": ["A", "B"], "nor2_1": ["A", "B"], "inv_1": ["A"]}
HIGH = {"a21oi_1": ["A1", "A2", "B1"], "o21ai_1": ["A1", "A2", "B1"], "mux2_1": ["A0", "A1", "S"], "xor2_1": ["A", "B"],
        "buf_4": ["A"], "dlygate4sd3_1": ["A"]}


def cells():
    insts = [
        ("sg13g2_mux2_2", "u_occ_cclk.u_mux.u_cell", {"A0": "cclk", "A1": "tclk", "S": "test_mode", "X": "clock_root"}),
        ("sg13g2_sdfrbp_1", "f0", {"CLK": "clock_root", "D": "data_in", "SCD": "scan_in", "SCE": "scan_en",
                                   "RESET_B": "rst_n", "Q": "f0_q"}),
        ("sg13g2_sdfrbp_1", "f1", {"CLK": "clock_root", "D": "f0_q", "SCD": "f0_q", "SCE": "scan_en",
                                   "RESET_B": "rst_n", "Q": "data_out"}),
    ]
    for cell, count in MIX:
        for index in range(count):
            name = f"{STEM}_{cell}_{index}"
            pins = {}
            for pin in LOW.get(cell, []):
                pins[pin] = f"{STEM}_lo"
            for pin in HIGH.get(cell, []):
                pins[pin] = f"{STEM}_hi"
            if cell == "tielo":
                pins["L_LO"] = f"{STEM}_lo"
            if cell == "tiehi":
                pins["L_HI"] = f"{STEM}_hi"
            if cell == "slgcp_1":
                pins["CLK"] = "clock_root"
                pins["GCLK"] = f"{STEM}_gclk"
            if cell == "sdfrbp_1":
                pins.update({"CLK": f"{STEM}_gclk", "SCE": "scan_en", "RESET_B": "rst_n"})
            insts.append((f"sg13g2_{cell}", name, pins))
    return insts


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True, help="the cell LEF")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    sizes = {}
    macro = None
    for line in open(arguments.lef):
        match = LEF_SIZES.match(line)
        if match and match.group(1):
            macro = match.group(1)
        elif match and macro:
            sizes[macro] = (float(match.group(2)), float(match.group(3)))
    insts = cells()
    ports = ["cclk", "tclk", "test_mode", "data_in", "scan_in", "scan_en", "rst_n", "data_out"]
    nets = {}
    for master, name, pins in insts:
        for pin, net in pins.items():
            nets.setdefault(net, []).append((name, pin))

    with open(os.path.join(arguments.out, "case.v"), "w") as verilog:
        verilog.write("// written by scripts/spare_case.py\n")
        verilog.write(f"module spare_case ({', '.join(ports)});\n")
        for port in ports:
            verilog.write(f"  {'output' if port == 'data_out' else 'input'} {port};\n")
        for net in sorted(nets):
            if net not in ports:
                verilog.write(f"  wire {net};\n")
        for master, name, pins in insts:
            escaped = f"\\{name} " if "." in name else name
            verilog.write(f"  {master} {escaped} ({', '.join(f'.{pin}({net})' for pin, net in pins.items())});\n")
        verilog.write("endmodule\n")
    with open(os.path.join(arguments.out, "chains.txt"), "w") as chains:
        chains.write("chain 0 cclk 2\n  f0 flop rising 1\n  f1 flop rising 1\n")

    # placement: the row at y = 3.78 um (N) and the row above it (FS), one free site between cells
    units = 1000
    row_height = 3780
    site = 480
    places = {}
    x = [site, site]
    for master, name, pins in insts:
        width = round(sizes[master][0] * units)
        row = 1 if name.startswith(STEM) and master not in ("sg13g2_sdfrbp_1", "sg13g2_slgcp_1") else 0
        places[name] = (x[row], row_height * (1 + row), "N" if row == 0 else "FS")
        x[row] += width + site
    die_x = max(x) + 10 * site

    def write_def(path, skip=(), spares=True, wire=True):
        keep = [(m, n, p) for m, n, p in insts if n not in skip and (spares or not n.startswith(STEM))]
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_case ;",
                 f"UNITS DISTANCE MICRONS {units} ;", f"DIEAREA ( 0 0 ) ( {die_x} {4 * row_height} ) ;",
                 f"ROW ROW_0 CoreSite 0 {row_height} N DO {die_x // site} BY 1 STEP {site} 0 ;",
                 f"ROW ROW_1 CoreSite 0 {2 * row_height} FS DO {die_x // site} BY 1 STEP {site} 0 ;",
                 f"TRACKS X 480 DO {die_x // 480} STEP 480 LAYER Metal1 ;",
                 f"TRACKS Y 420 DO {4 * row_height // 420} STEP 420 LAYER Metal1 ;",
                 f"TRACKS X 480 DO {die_x // 480} STEP 480 LAYER Metal2 ;",
                 f"TRACKS Y 420 DO {4 * row_height // 420} STEP 420 LAYER Metal2 ;",
                 f"COMPONENTS {len(keep)} ;"]
        for master, name, pins in keep:
            px, py, orient = places[name]
            lines.append(f"    - {name} {master} + FIXED ( {px} {py} ) {orient} ;")
        lines += ["END COMPONENTS", "SPECIALNETS 0 ;", "END SPECIALNETS"]
        kept = {n for _, n, _ in keep}
        net_lines = []
        for net, conns in sorted(nets.items()):
            conns = [(n, p) for n, p in conns if n in kept]
            if not conns:
                continue
            text = f"    - {net} " + " ".join(f"( {n} {p} )" for n, p in conns)
            if net == "f0_q" and wire:
                # a Metal2 wire from f0 towards f1, at the bottom row's height, clear of every spare cell
                fx = places["f0"][0] + 3 * site
                text += f"\n      + ROUTED Metal2 ( {fx} {row_height + 600} ) ( {fx + 4 * site} * )"
            net_lines.append(text + " ;")
        lines += [f"NETS {len(net_lines)} ;"] + net_lines + ["END NETS", "END DESIGN", ""]
        with open(path, "w") as out:
            out.write("\n".join(lines))

    write_def(os.path.join(arguments.out, "case.def"))
    write_def(os.path.join(arguments.out, "case_short.def"), skip={f"{STEM}_xor2_1_0"})
    write_def(os.path.join(arguments.out, "floorplan.def"), spares=False, wire=False)
    print(f"spare case: {len(insts)} cells in {arguments.out}")


if __name__ == "__main__":
    main()
