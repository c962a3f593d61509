#!/usr/bin/env python3
"""Bad cases of the spare levels' scan checks: a copy of a netlist with one fault.

open-gate: the first spare clock gate's SCE moves from its tie to scan_en, so that its flops shift in test mode.
clock-flop: the first spare flop behind a gate takes the gate's input clock instead of its output.
Each of these holds a clocked scan flop on no chain, which the spare scan check must find.
tie-sce: the first clock gate, in the netlist's order, whose SCE is on no tie cell and whose output reaches flops of the
chain map has SCE tied to 0, so that its flops shift only where the functional enable opens it; the scan flush must
fail on that chain. A spare gate's SCE sits on a tie already, so release 1.3's choice (the first gate with chained
flops) can fall on an opened spare gate, which no SCE fault closes.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^( *)(\w+) +(\\\S+ |\w+) *\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def tie_sce(text, instances, arguments):
    chained = {}
    chain = -1
    for line in open(arguments.chains):
        words = line.split()
        if words and words[0] == "chain":
            chain = int(words[1])
        elif len(words) == 4 and words[1] == "flop":
            chained[words[0].replace("\\", "")] = chain
    masters = {name.replace("\\", ""): master for _, master, name, _ in instances}
    drivers = {}
    loads = {}
    for _, master, name, pins in instances:
        for pin, net in pins.items():
            net = net.strip()
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_LO", "L_HI"):
                drivers[net] = name.replace("\\", "")
            else:
                loads.setdefault(net, []).append((name.replace("\\", ""), pin))
    for match, master, name, pins in instances:
        if master != arguments.gate_cell:
            continue
        sce = pins.get("SCE", "").strip()
        if masters.get(drivers.get(sce, ""), "").startswith("sg13g2_tie"):
            continue
        flops = set()
        pending = [pins.get("GCLK", "").strip()]
        while pending:
            for load, pin in loads.get(pending.pop(), []):
                load_master = masters[load]
                if pin == "CLK" and load in chained:
                    flops.add(load)
                elif pin == "A" and re.match(r"sg13g2_(buf|inv)_", load_master):
                    load_pins = [p for _, m, n, p in instances if n.replace("\\", "") == load][0]
                    pending.append(load_pins.get("X", load_pins.get("Y", "")).strip())
        if not flops:
            continue
        body = match.group(4).replace(f".SCE({pins['SCE']})", ".SCE(1'b0)")
        with open(arguments.out, "w") as out:
            out.write(text[:match.start(4)] + body + text[match.end(4):])
        found = " ".join(str(index) for index in sorted({chained[flop] for flop in flops}))
        print(f"tie: {name} SCE {sce} -> 1'b0, {len(flops)} flops behind it on chain {found}")
        return
    sys.exit("spare fault: no gate with chained flops and an SCE off the ties")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=["open-gate", "clock-flop", "tie-sce"])
    parser.add_argument("--chains", help="tie-sce: the chain map")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
    arguments = parser.parse_args()
    with open(arguments.netlist) as netlist:
        text = netlist.read()
    instances = [(match, match.group(2), match.group(3).strip(), dict(PIN.findall(match.group(4))))
                 for match in INSTANCE.finditer(text)]
    if arguments.mode == "tie-sce":
        tie_sce(text, instances, arguments)
        return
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
