#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import read_map  # noqa: E402


def escaped(name):
    name = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def find_instance(text, name):
    pattern = re.compile(r"^ *\S+ +" + re.escape(escaped(name)) + r" *\(", re.MULTILINE)
    match = pattern.search(text)
    # a writer may escape a plain name too
    if not match:
        plain = name.replace("\\", "")
        match = re.compile(r"^ *\S+ +" + re.escape("\\" + plain + " ") + r" *\(", re.MULTILINE).search(text)
    if not match:
        sys.exit(f"instance {name} not found")
    end = text.index(");", match.end()) + 2
    return match.start(), end


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if not match:
        sys.exit(f"pin {pin} not found in {statement[:80]!r}")
    return match


def set_pin(text, name, pin, net):
    start, end = find_instance(text, name)
    statement = text[start:end]
    match = pin_net(statement, pin)
    old = match.group(1).strip()
    # an escaped identifier ends at white space
    if net.startswith("\\"):
        net += " "
    statement = statement[:match.start(1)] + net + statement[match.end(1):]
    return text[:start] + statement + text[end:], old


def chain_flop(arguments, position):
    chains = read_map(arguments.chains)
    members = chains[arguments.chain]["members"]
    if not 0 <= position < len(members):
        sys.exit(f"chain {arguments.chain} has {len(members)} entries, no position {position}")
    name, kind, _, _ = members[position]
    if kind != "flop":
        sys.exit(f"chain {arguments.chain} position {position} is a {kind}, not a flop")
    return name


def cut_link(text, arguments):
    name = chain_flop(arguments, arguments.position)
    text, old = set_pin(text, name, "SCD", "1'b0")
    print(f"cut: {name} SCD {old} -> 1'b0")
    return text


def swap_links(text, arguments):
    first = chain_flop(arguments, arguments.position)
    second = chain_flop(arguments, arguments.position + arguments.distance)
    _, first_net = set_pin(text, first, "SCD", "1'b0")
    _, second_net = set_pin(text, second, "SCD", "1'b0")
    text, _ = set_pin(text, first, "SCD", second_net)
    text, _ = set_pin(text, second, "SCD", first_net)
    print(f"swap: {first} SCD {first_net} <-> {second} SCD {second_net}")
    return text


def raw_select(text, arguments):
    text, old = set_pin(text, arguments.instance, "S", arguments.net)
    print(f"select: {arguments.instance} S {old} -> {arguments.net}")
    return text


def drop_flop(text, arguments):
    start, end = find_instance(text, arguments.instance)
    output = pin_net(text[start:end], "Q").group(1).strip()
    text = text[:start] + f" assign {output} = 1'b0;" + text[end:]
    print(f"drop: {arguments.instance}, {output} tied to 0")
    return text


def swap_pins(text, arguments):
    first, second = arguments.pins
    start, end = find_instance(text, arguments.instance)
    statement = text[start:end]
    first_net = pin_net(statement, first).group(1).strip()
    second_net = pin_net(statement, second).group(1).strip()
    text, _ = set_pin(text, arguments.instance, first, second_net)
    text, _ = set_pin(text, arguments.instance, second, first_net)
    print(f"swap: {arguments.instance} {first} {first_net} <-> {second} {second_net}")
    return text


INSTANCE = re.compile(r"^ *(\w+) +(\\\S+ |\w+) *\((.*?)\);", re.MULTILINE | re.DOTALL)


# the first gate of a cell, in the netlist's order, whose output reaches flops of the chain map through buffers
def chained_gate(text, cell, chained):
    instances = {}
    loads = {}
    gates = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        name = name.strip().replace("\\", "")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
        if master == cell:
            gates.append(name)
    for gate in gates:
        flops = []
        pending = [instances[gate][1].get("GCLK")]
        while pending:
            for name, pin in loads.get(pending.pop(), []):
                master, pins = instances[name]
                if pin == "CLK" and name in chained:
                    flops.append(name)
                elif pin == "A" and re.match(r"sg13g2_(buf|inv)_", master):
                    pending.append(pins.get("X", pins.get("Y")))
        if flops:
            return gate, flops
    sys.exit(f"no {cell} drives a flop of the chain map")


def tie_gate_test(text, arguments):
    chained = {}
    for index, chain in enumerate(read_map(arguments.chains)):
        for name, kind, _, _ in chain["members"]:
            if kind == "flop":
                chained[name.replace("\\", "")] = index
    gate, flops = chained_gate(text, arguments.cell, chained)
    text, old = set_pin(text, gate, arguments.pin, "1'b0")
    found = " ".join(str(index) for index in sorted({chained[flop] for flop in flops}))
    print(f"tie: {gate} {arguments.pin} {old} -> 1'b0, {len(flops)} flops behind it on chain {found}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    faults = parser.add_subparsers(dest="fault", required=True)

    cut = faults.add_parser("cut-link", help="tie one chain flop's scan input to 0")
    swap = faults.add_parser("swap-links", help="swap the scan inputs of two flops of one chain")
    for command in (cut, swap):
        command.add_argument("--chains", required=True)
        command.add_argument("--chain", type=int, required=True)
        command.add_argument("--position", type=int, required=True)
    swap.add_argument("--distance", type=int, default=5)

    select = faults.add_parser("raw-select", help="drive a clock mux's select from another net")
    select.add_argument("--instance", required=True)
    select.add_argument("--net", required=True)

    drop = faults.add_parser("drop-flop", help="remove a flop and tie its output to 0")
    drop.add_argument("--instance", required=True)

    swap = faults.add_parser("swap-pins", help="swap the nets of two pins of one instance")
    swap.add_argument("--instance", required=True)
    swap.add_argument("--pins", required=True, nargs=2)

    tie = faults.add_parser("tie-gate-test", help="tie a pin of the first clock gate whose flops are on a chain to 0")
    tie.add_argument("--chains", required=True)
    tie.add_argument("--cell", required=True)
    tie.add_argument("--pin", required=True)

    arguments = parser.parse_args()
    with open(arguments.netlist) as source:
        text = source.read()
    edit = {"cut-link": cut_link, "swap-links": swap_links, "raw-select": raw_select, "drop-flop": drop_flop,
            "swap-pins": swap_pins, "tie-gate-test": tie_gate_test}
    text = edit[arguments.fault](text, arguments)
    with open(arguments.out, "w") as result:
        result.write(text)


if __name__ == "__main__":
    main()
