#!/usr/bin/env python3
"""Bad cases of the spare scan check: a copy of a netlist with one spare flop clocked.

open-gate: the first spare clock gate's SCE moves from its tie to scan_en, so that its flops shift in test mode.
clock-flop: the first spare flop behind a gate takes the gate's input clock instead of its output.
Each copy holds a clocked scan flop on no chain, which the check must find.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^( *)(\w+) +(\\\S+ |\w+) *\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=["open-gate", "clock-flop"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
    arguments = parser.parse_args()
    with open(arguments.netlist) as netlist:
        text = netlist.read()
    instances = [(match, match.group(2), match.group(3).strip(), dict(PIN.findall(match.group(4))))
                 for match in INSTANCE.finditer(text)]
    gates = [(match, name, pins) for match, master, name, pins in instances
             if master == arguments.gate_cell and name.startswith("spare_")]
    if not gates:
        sys.exit("spare fault: no spare clock gate in the netlist")
    match, name, pins = gates[0]
    if arguments.mode == "open-gate":
        body = match.group(4).replace(f".SCE({pins['SCE']})", ".SCE(scan_en)")
        target = match
        print(f"open gate: {name} takes SCE from scan_en")
    else:
        flops = [(m, n, p) for m, master, n, p in instances if p.get("CLK", "").strip() == pins["GCLK"].strip()
                 and master.startswith("sg13g2_sdfrbp")]
        if not flops:
            sys.exit(f"spare fault: no flop behind {name}")
        target, flop, flop_pins = flops[0]
        body = target.group(4).replace(f".CLK({flop_pins['CLK']})", f".CLK({pins['CLK']})")
        print(f"clock flop: {flop} takes the clock of {name}'s input")
    if body == target.group(4):
        sys.exit("spare fault: the netlist did not change")
    text = text[:target.start(4)] + body + text[target.end(4):]
    with open(arguments.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
