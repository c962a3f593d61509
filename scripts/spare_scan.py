#!/usr/bin/env python3
"""Scan check of a top with spare cells: every scan flop is on a chain, or takes no clock edge by its structure.

A scan flop is left out only where the netlist's wiring shows that it takes no clock edge:
- its clock pin is on a tie cell's output, or
- it lies behind a clock gate whose GATE and SCE are both on tie-low outputs (a closed spare gate).
Names play no part. Every other scan flop, gated or not, must be on the chain map.
"""

import argparse
import re
import sys

from scan_chains import read_map

INSTANCE = re.compile(r"^ *(\w+) +(\\\S+ |\w+) *\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
TIE_LOW = "sg13g2_tielo"
TIE_CELLS = {"sg13g2_tielo", "sg13g2_tiehi"}


def read_netlist(path):
    instances = {}
    drivers = {}
    loads = {}
    with open(path) as netlist:
        text = netlist.read()
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        name = name.strip().replace("\\", "")
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_LO", "L_HI"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return instances, drivers, loads


def driver_master(instances, drivers, net):
    if net not in drivers:
        return None
    return instances[drivers[net][0]][0]


def left_out(instances, drivers, loads, gate_cell):
    """Scan flops that take no clock edge, by structure: name -> reason."""
    out = {}
    for name, (master, pins) in instances.items():
        if SCAN_FLOP.match(master) and driver_master(instances, drivers, pins.get("CLK")) in TIE_CELLS:
            out[name] = "clock pin tied"
    for name, (master, pins) in instances.items():
        if master != gate_cell:
            continue
        closed = all(driver_master(instances, drivers, pins.get(pin)) == TIE_LOW for pin in ("GATE", "SCE"))
        if not closed:
            continue
        pending = [pins.get("GCLK")]
        while pending:
            for load, pin in loads.get(pending.pop(), []):
                load_master, load_pins = instances[load]
                if pin == "CLK" and SCAN_FLOP.match(load_master):
                    out[load] = f"behind closed gate {name}"
                elif pin == "A" and re.match(r"sg13g2_(buf|inv)_", load_master):
                    pending.append(load_pins.get("X", load_pins.get("Y")))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--chains", required=True, help="the top's chain map")
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--gate-cell", required=True, help="the clock gate cell")
    arguments = parser.parse_args()

    chained = {member[0].replace("\\", "") for chain in read_map(arguments.chains)
               for member in chain["members"] if member[1] == "flop"}
    instances, drivers, loads = read_netlist(arguments.netlist)
    scan_flops = sorted(name for name, (master, _) in instances.items() if SCAN_FLOP.match(master))
    if not scan_flops:
        sys.exit("FAIL spare scan: no scan flop in the netlist")
    out = left_out(instances, drivers, loads, arguments.gate_cell)
    missing_map = sorted(chained - set(scan_flops))
    if missing_map:
        sys.exit(f"FAIL spare scan: {len(missing_map)} chain map members are not scan flops of the netlist, first {missing_map[0]}")
    on_chain = [name for name in scan_flops if name in chained]
    off_chain = [name for name in scan_flops if name not in chained]
    unexplained = [name for name in off_chain if name not in out]
    chained_but_dead = [name for name in on_chain if name in out]
    tied = sum(1 for name in off_chain if out.get(name) == "clock pin tied")
    gated = len(off_chain) - len(unexplained) - tied
    print(f"top: {len(scan_flops)} scan flops, {len(on_chain)} on a chain, {len(off_chain) - len(unexplained)} left out by "
          f"structure ({gated} behind closed gates, {tied} with the clock pin tied)")
    for name in off_chain:
        if name in out:
            print(f"  left out: {name}: {out[name]}")
    if chained_but_dead:
        sys.exit(f"FAIL spare scan: {len(chained_but_dead)} chained flops take no clock edge, first {chained_but_dead[0]}")
    if unexplained:
        count = "1 clocked scan flop is" if len(unexplained) == 1 else f"{len(unexplained)} clocked scan flops are"
        sys.exit(f"FAIL spare scan: {count} on no chain, first {unexplained[0]}")
    print("PASS spare scan")


if __name__ == "__main__":
    main()
