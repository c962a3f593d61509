#!/usr/bin/env python3
"""The clock report's closed-gate cases, written into a folder: a spare flop behind a clock gate whose GATE and SCE
are on a tie-low cell (good: the report lists it apart and passes), and the same gate with SCE on scan_en, which the
case's constraints hold at 0 (bad: the flop is unclocked and not closed by ties, so the report must fail)."""

import argparse
import os

OUTPUTS = {"X", "Q", "Q_N", "L_LO", "GCLK"}


def netlist(sce):
    return [
        ("sg13g2_buf_4", "root", {"A": "clk", "X": "clock_root"}),
        ("sg13g2_dfrbpq_1", "launch", {"CLK": "clock_root", "D": "data_in", "RESET_B": "rst_n", "Q": "launch_q"}),
        ("sg13g2_dfrbpq_1", "capture", {"CLK": "clock_root", "D": "launch_q", "RESET_B": "rst_n", "Q": "data_out"}),
        ("sg13g2_tielo", "tie", {"L_LO": "low"}),
        ("sg13g2_slgcp_1", "u_spare_gate", {"CLK": "clock_root", "GATE": "low", "SCE": sce, "GCLK": "gated"}),
        ("sg13g2_sdfrbp_1", "spare", {"CLK": "gated", "D": "low", "SCD": "low", "SCE": "scan_en", "RESET_B": "rst_n"}),
    ]


def write(folder, name, sce, hold_scan):
    cells = netlist(sce)
    ports = [("clk", "I"), ("rst_n", "I"), ("data_in", "I"), ("scan_en", "I"), ("data_out", "O")]
    nets = {}
    for master, inst, pins in cells:
        for pin, net in pins.items():
            nets.setdefault(net, []).append((inst, pin, "O" if pin in OUTPUTS else "I"))
    with open(os.path.join(folder, f"{name}.v"), "w") as verilog:
        verilog.write(f"// written by scripts/closed_gate_case.py\nmodule closed_gates ({', '.join(p for p, _ in ports)});\n")
        for port, direction in ports:
            verilog.write(f"  {'input' if direction == 'I' else 'output'} {port};\n")
        for net in sorted(nets):
            if net not in dict(ports):
                verilog.write(f"  wire {net};\n")
        for master, inst, pins in cells:
            verilog.write(f"  {master} {inst} ({', '.join(f'.{pin}({net})' for pin, net in pins.items())});\n")
        verilog.write("endmodule\n")
    with open(os.path.join(folder, f"{name}.spef"), "w") as spef:
        spef.write('*SPEF "IEEE 1481-1998"\n*DESIGN "closed_gates"\n*DATE "1"\n*VENDOR "none"\n*PROGRAM "none"\n'
                   '*VERSION "1"\n*DESIGN_FLOW "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n'
                   '*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*PORTS\n')
        for port, direction in ports:
            spef.write(f"{port} {direction}\n")
        for net, conns in sorted(nets.items()):
            port = dict(ports).get(net)
            nodes = ([net] if port else []) + [f"{inst}:{pin}" for inst, pin, _ in conns]
            spef.write(f"\n*D_NET {net} {0.004 * len(nodes):.3f}\n*CONN\n")
            if port:
                spef.write(f"*P {net} {port}\n")
            for inst, pin, direction in conns:
                spef.write(f"*I {inst}:{pin} {direction}\n")
            spef.write("*CAP\n")
            for index, node in enumerate(nodes, 1):
                spef.write(f"{index} {node} 0.004\n")
            spef.write("*RES\n")
            for index, node in enumerate(nodes[1:], 1):
                spef.write(f"{index} {nodes[0]} {node} 20.0\n")
            spef.write("*END\n")
    with open(os.path.join(folder, f"{name}.sdc"), "w") as sdc:
        sdc.write("create_clock -name sclk -period 7.5 [get_ports clk]\n"
                  "set_clock_uncertainty -setup 0.22 [get_clocks sclk]\nset_clock_uncertainty -hold 0.05 [get_clocks sclk]\n"
                  "set_timing_derate -early 0.95\nset_timing_derate -late 1.05\n"
                  "set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]\nset_load 0.020 [all_outputs]\n"
                  "set_input_delay -clock sclk 0.0 [get_ports {rst_n data_in scan_en}]\n"
                  "set_output_delay -clock sclk 0.0 [get_ports data_out]\n")
        if hold_scan:
            sdc.write("set_case_analysis 0 [get_ports scan_en]\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    write(arguments.out, "tied", "low", True)
    write(arguments.out, "held", "scan_en", True)


if __name__ == "__main__":
    main()
