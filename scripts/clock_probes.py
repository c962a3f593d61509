#!/usr/bin/env python3

import argparse
import re
import sys

DOMAINS = ("sclk", "cclk")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*|inv)_")
INSTANCE = re.compile(r"^ *(\w+) +(\\\S+ |\w+) *\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_instances(path):
    instances = {}
    with open(path) as netlist:
        text = netlist.read()
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name.strip()] = (cell, pins)
    return instances


def reference(name, pin):
    if name.startswith("\\"):
        return f"dut.{name} .{pin}"
    return f"dut.{name}.{pin}"


# walk the tree from the controller through buffers and inverters to the deepest rising-edge flop clock pin
# The walk stops at clock gates, so the leaf is a free sink. After reset and four shift cycles every valid is 0 and
# every gate is closed in capture, so a leaf behind a gate would see no capture pulse (design review R25).
def deepest_leaf(instances, loads, net):
    best = None
    gates = 0
    frontier = [(net, 0, 0)]
    seen = {net}
    while frontier:
        net, depth, inversions = frontier.pop(0)
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if pin == "CLK" and "GCLK" in pins:
                gates += 1
            elif pin == "CLK" and "Q" in pins and inversions % 2 == 0:
                if best is None or depth > best[0]:
                    best = (depth, name)
            elif pin == "A" and BUFFER.match(cell):
                output = pins.get("X", pins.get("Y"))
                if output and output not in seen:
                    seen.add(output)
                    frontier.append((output, depth + 1, inversions + cell.startswith("sg13g2_inv_")))
    return best, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--include", required=True)
    arguments = parser.parse_args()

    instances = read_instances(arguments.netlist)
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))

    lines = []
    for domain in DOMAINS:
        mux = f"\\u_occ_{domain}.u_mux.u_cell"
        if mux not in instances:
            sys.exit(f"{arguments.netlist}: no clock mux {mux}")
        output = instances[mux][1].get("X")
        if not output:
            sys.exit(f"{arguments.netlist}: {mux} has no output X")
        leaf, gates = deepest_leaf(instances, loads, output)
        if leaf is None:
            sys.exit(f"{arguments.netlist}: no rising-edge flop on the tree of {mux} ahead of its clock gates")
        depth, flop = leaf
        print(f"{domain}: controller {mux}/X, leaf {flop}/CLK after {depth} buffers, a free sink;"
              f" {gates} clock gates on the tree not followed")
        lines.append(f"`define {domain.upper()}_CONTROLLER {reference(mux, 'X')}")
        lines.append(f"`define {domain.upper()}_LEAF {reference(flop, 'CLK')}")
        lines.append(f"`define {domain.upper()}_LEAF_DEPTH {depth}")
    with open(arguments.include, "w") as include:
        include.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
