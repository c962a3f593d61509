#!/usr/bin/env python3
"""Plant a fault at a clock mux in a copy of a routed netlist and its parasitics: a delay cell on one input, an input
moved onto the net of another pin, or a clock gate from behind the muxes moved onto the net of a mux's input."""

import argparse
import re
import sys
from pathlib import Path

DELAY_INSTANCE = "select_fault_delay"
DELAY_NET = "select_fault_delayed"
# the new net is short: the delay cell sits where the pin was, so its wire is a stub of the pin's own
STUB_CAP = 0.0005
STUB_RES = 5.0


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def plant_netlist(text, instance, pin, cell, cell_input, cell_output):
    pattern = re.compile(r"^ *\S+ +" + re.escape(escaped(instance)) + r" *\(", re.MULTILINE)
    match = pattern.search(text)
    if not match:
        sys.exit(f"FAIL select fault: instance {instance} not found in the netlist")
    end = text.index(");", match.end()) + 2
    statement = text[match.start():end]
    connection = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if not connection:
        sys.exit(f"FAIL select fault: pin {pin} not found on {instance}")
    net = connection.group(1).strip()
    statement = statement[:connection.start(1)] + DELAY_NET + statement[connection.end(1):]
    delay = f" {cell} {DELAY_INSTANCE} (.{cell_input}({net}{' ' if net.startswith(chr(92)) else ''}),\n    .{cell_output}({DELAY_NET}));\n"
    text = text[:match.start()] + delay + statement + text[end:]
    header = re.search(r"^module +\S+ *\([^;]*\);\n", text, re.MULTILINE)
    if not header:
        sys.exit("FAIL select fault: no module header in the netlist")
    return text[:header.end()] + f" wire {DELAY_NET};\n" + text[header.end():], net


def rewire_netlist(text, instance, pin, other_instance, other_pin):
    nets = []
    for name, port in ((other_instance, other_pin), (instance, pin)):
        pattern = re.compile(r"^ *\S+ +" + re.escape(escaped(name)) + r" *\(", re.MULTILINE)
        match = pattern.search(text)
        if not match:
            sys.exit(f"FAIL select fault: instance {name} not found in the netlist")
        end = text.index(");", match.end()) + 2
        connection = re.search(r"\." + port + r"\(([^()]*)\)", text[match.start():end])
        if not connection:
            sys.exit(f"FAIL select fault: pin {port} not found on {name}")
        nets.append((match.start() + connection.start(1), match.start() + connection.end(1), connection.group(1).strip()))
    (_, _, net), (start, end, old) = nets
    return text[:start] + net + (" " if net.startswith("\\") else "") + text[end:], old, net


def first_instance(text, cell):
    match = re.search(r"^ *" + re.escape(cell) + r" +(\\\S+ |\w+) *\(", text, re.MULTILINE)
    if not match:
        sys.exit(f"FAIL select fault: no instance of {cell} in the netlist")
    return match.group(1).strip().lstrip("\\")


def spef_name(name):
    return name.replace(".", "\\.").replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")


def plant_spef(text, instance, pin, cell, cell_input, cell_output):
    names = dict((name, index) for index, name in re.findall(r"^\*(\d+) (\S+)$", text[:text.index("*PORTS")], re.MULTILINE))
    key = spef_name(instance)
    if key not in names:
        sys.exit(f"FAIL select fault: instance {instance} not in the parasitics' name map")
    if f"*{names[key]}:{pin} " not in text:
        sys.exit(f"FAIL select fault: pin {instance}/{pin} not in the parasitics")
    connection = re.search(rf"^\*I \*{names[key]}:{pin} I \*D (\S+)", text, re.MULTILINE)
    if not connection:
        sys.exit(f"FAIL select fault: no connection of {instance}/{pin} in the parasitics")
    last = max(int(index) for index in names.values())
    delay, stub = last + 1, last + 2
    # the delay cell's input takes the pin's place on the old net, couplings included
    text = re.sub(rf"\*{names[key]}:{pin}(?=\s)", f"*{delay}:{cell_input}", text)
    mapping = f"*{delay} {DELAY_INSTANCE}\n*{stub} {DELAY_NET}\n"
    ports = text.index("\n*PORTS")
    text = text[:ports].rstrip("\n") + "\n" + mapping + text[ports:]
    net = (f"\n*D_NET *{stub} {2 * STUB_CAP}\n*CONN\n*I *{delay}:{cell_output} O *D {cell}\n"
           f"*I *{names[key]}:{pin} I *D {connection.group(1)}\n*CAP\n1 *{delay}:{cell_output} {STUB_CAP}\n2 *{names[key]}:{pin} {STUB_CAP}\n"
           f"*RES\n1 *{delay}:{cell_output} *{names[key]}:{pin} {STUB_RES}\n*END\n")
    return text.rstrip("\n") + "\n" + net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--netlist-out", required=True, type=Path)
    parser.add_argument("--spef", action="append", default=[], type=Path)
    parser.add_argument("--spef-out", action="append", default=[], type=Path)
    faults = parser.add_subparsers(dest="fault", required=True)
    delay = faults.add_parser("delay", help="a delay cell between the pin and its net")
    delay.add_argument("--cell", required=True)
    delay.add_argument("--cell-input", required=True)
    delay.add_argument("--cell-output", required=True)
    rewire = faults.add_parser("rewire", help="the pin moved onto the net of another instance's pin")
    rewire.add_argument("--to", required=True, help="INSTANCE/PIN whose net the pin takes")
    ahead = faults.add_parser("gate-ahead", help="the clock pin of the netlist's first gate of a cell moved onto the net of the pin")
    ahead.add_argument("--cell", required=True)
    ahead.add_argument("--clock-pin", required=True)
    arguments = parser.parse_args()
    if len(arguments.spef) != len(arguments.spef_out) or not arguments.spef:
        sys.exit("FAIL select fault: give each --spef a --spef-out")
    for path in [arguments.netlist, *arguments.spef]:
        if not path.is_file():
            sys.exit(f"FAIL select fault: missing input {path}")
    text = arguments.netlist.read_text()
    if arguments.fault == "delay":
        cell = (arguments.instance, arguments.pin, arguments.cell, arguments.cell_input, arguments.cell_output)
        text, net = plant_netlist(text, *cell)
        spefs = [plant_spef(source.read_text(), *cell) for source in arguments.spef]
        done = f"{arguments.cell} {DELAY_INSTANCE} between net {net} and {arguments.instance}/{arguments.pin}"
    elif arguments.fault == "gate-ahead":
        gate = first_instance(text, arguments.cell)
        text, old, net = rewire_netlist(text, gate, arguments.clock_pin, arguments.instance, arguments.pin)
        # as for rewire, the check's search of the clock network fails before it reads the parasitics
        spefs = [source.read_text() for source in arguments.spef]
        done = f"{arguments.cell} {gate}, {arguments.clock_pin} moved from net {old} to {net}, the net of {arguments.instance}/{arguments.pin}"
    else:
        other_instance, _, other_pin = arguments.to.rpartition("/")
        text, old, net = rewire_netlist(text, arguments.instance, arguments.pin, other_instance, other_pin)
        # the parasitics stay those of the layout; the check's search of the clock network fails before it reads them
        spefs = [source.read_text() for source in arguments.spef]
        done = f"{arguments.instance}/{arguments.pin} moved from net {old} to {net}"
    arguments.netlist_out.write_text(text)
    for target, spef in zip(arguments.spef_out, spefs):
        target.write_text(spef)
    print(f"select fault: {done}, in {arguments.netlist_out} and {len(spefs)} parasitics files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
