#!/usr/bin/env python3

import argparse
import math
import re
import sys

CHAINS = 8
# scan_in changes 16 ns after tclk rises, so 0.8 of a 20 ns half period
INPUT_HALF_PERIODS = 0.8

CHAIN_LINE = re.compile(r"^chain (\d+) (sclk|cclk) (\d+)$")
MEMBER_LINE = re.compile(r"^  (\S+) (flop|column) (rising|falling) (\d+)$")


def read_map(path):
    chains = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            head = CHAIN_LINE.match(line)
            member = MEMBER_LINE.match(line)
            if head:
                index, domain, length = int(head.group(1)), head.group(2), int(head.group(3))
                if index != len(chains):
                    sys.exit(f"{path}:{number}: chain {index} out of order")
                chains.append({"domain": domain, "length": length, "members": []})
            elif member and chains:
                name, kind, edge, size = member.groups()
                chains[-1]["members"].append((name, kind, edge, int(size)))
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line!r}")
    for index, chain in enumerate(chains):
        total = sum(member[3] for member in chain["members"])
        if total != chain["length"]:
            sys.exit(f"{path}: chain {index} lists {total} flops, its header says {chain['length']}")
    return chains


def edges_of(chain, column_edges):
    edges = []
    for name, kind, edge, size in chain["members"]:
        if kind == "flop":
            edges.append(edge)
        else:
            if size != len(column_edges):
                sys.exit(f"column {name}: size {size}, the column's chain has {len(column_edges)}")
            edges.extend(column_edges)
    return edges


# tclk rising edges from the one after scan_in changes to the one after which scan_out shows the bit
def rising_edges(edges):
    time = INPUT_HALF_PERIODS
    for edge in edges:
        parity = 0 if edge == "rising" else 1
        time = math.floor(time) + 1
        if time % 2 != parity:
            time += 1
    return time // 2


INSTANCE = re.compile(r"^ *(\w+) +(\\\S+ |\w+) *\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


# flops behind each clock gate of a cell, through buffers and inverters, by the netlist's wiring
def gated_flops(path, cell):
    instances = {}
    loads = {}
    with open(path) as netlist:
        for match in INSTANCE.finditer(netlist.read()):
            master, name, body = match.groups()
            name = name.strip().replace("\\", "")
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            instances[name] = (master, pins)
            for pin, net in pins.items():
                loads.setdefault(net, []).append((name, pin))
    gates = [name for name, (master, _) in instances.items() if master == cell]
    flops = set()
    for gate in gates:
        pending = [instances[gate][1].get("GCLK")]
        while pending:
            for name, pin in loads.get(pending.pop(), []):
                master, pins = instances[name]
                if pin == "CLK" and "Q" in pins:
                    flops.add(name)
                elif pin == "A" and re.match(r"sg13g2_(buf|inv)_", master):
                    pending.append(pins.get("X", pins.get("Y")))
    return len(gates), flops


def check_gated(label, path, cell, chain_map):
    chained = {member[0].replace("\\", "") for chain in chain_map for member in chain["members"] if member[1] == "flop"}
    gates, flops = gated_flops(path, cell)
    missing = sorted(flops - chained)
    print(f"{label}: {len(flops)} flops behind {gates} gates of {cell}, {len(flops) - len(missing)} of them on a chain")
    if not flops:
        sys.exit(f"FAIL scan chains: {label}: no flop behind a gate of {cell}")
    if missing:
        count = "1 flop behind a clock gate is" if len(missing) == 1 else f"{len(missing)} flops behind a clock gate are"
        sys.exit(f"FAIL scan chains: {label}: {count} on no chain, first {missing[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="the top's chain map")
    parser.add_argument("--column-chains", required=True, help="the column's chain map")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("--netlist", help="the top's netlist, whose gated flops must all be on a chain")
    parser.add_argument("--column-netlist", help="the column's netlist, likewise")
    parser.add_argument("--gate-cell", help="the clock gate cell whose flops are counted")
    arguments = parser.parse_args()

    top = read_map(arguments.chains)
    column = read_map(arguments.column_chains)
    if len(top) != CHAINS:
        sys.exit(f"{arguments.chains}: {len(top)} chains, expected {CHAINS}")
    if len(column) != 1:
        sys.exit(f"{arguments.column_chains}: {len(column)} chains, expected 1")
    column_edges = edges_of(column[0], [])
    if arguments.gate_cell:
        check_gated("top", arguments.netlist, arguments.gate_cell, top)
        check_gated("column", arguments.column_netlist, arguments.gate_cell, column)

    lengths = []
    latencies = []
    for index, chain in enumerate(top):
        edges = edges_of(chain, column_edges)
        lengths.append(len(edges))
        latencies.append(rising_edges(edges))
        falling = edges.count("falling")
        place = ""
        if falling:
            place = " at the head" if edges[:falling] == ["falling"] * falling else " not at the head"
        print(f"chain {index} {chain['domain']} length {len(edges)} falling-edge flops {falling}{place} "
              f"tclk edges {latencies[-1]}")

    with open(arguments.include, "w") as include:
        include.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        include.write(f"localparam int CHAIN_EDGES [{CHAINS}] = '{{{', '.join(map(str, latencies))}}};\n")


if __name__ == "__main__":
    main()
