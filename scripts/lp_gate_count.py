#!/usr/bin/env python3
"""Clock gates and gated register bits of a flat netlist, by unit, with cells by unit from a count run.

usage: lp_gate_count.py --netlist SYNTH.v [--count-log COUNT.log --top-rtl bpr_top.sv] [--by-register]

A register is gated when its clock pin hangs on the output of a clock gate cell. A unit is the first part of a
register's or gate's name, or with --by-register the register's name without its index.
Cells by unit come from a synthesis with the hierarchy kept (the count run), rolled up to the top's instances.
The script fails on a netlist without registers and on a count log that it can't read.
"""
import argparse
import collections
import re
import sys

GATE_CELLS = ("sg13g2_slgcp_1",)
REGISTER = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def unit_of(name, by_register):
    name = name.lstrip("\\")
    if by_register:
        return re.split(r"[\[$]", name)[0]
    return name.split(".")[0] if "." in name else "(top)"


def read_netlist(path, by_register):
    text = open(path).read()
    gate_outputs = {}
    registers = []
    for cell, name, pins in INSTANCE.findall(text):
        connections = dict((pin, net.strip()) for pin, net in PIN.findall(pins))
        if cell in GATE_CELLS:
            gate_outputs[connections["GCLK"]] = name
        elif REGISTER.match(cell):
            registers.append((name, connections.get("CLK")))
    if not registers:
        sys.exit(f"FAIL gate count: no register in {path}")
    units = collections.defaultdict(lambda: {"registers": 0, "gated": 0, "gates": set()})
    for name, clock in registers:
        unit = units[unit_of(name, by_register)]
        unit["registers"] += 1
        if clock in gate_outputs:
            unit["gated"] += 1
            unit["gates"].add(gate_outputs[clock])
    return units, len(gate_outputs)


def read_count(path, top_rtl):
    modules = {}
    current = None
    for line in open(path):
        head = re.match(r"^=== (\S+) ===", line)
        if head:
            current = head.group(1)
            modules[current] = {"cells": None, "subs": []}
            continue
        if current is None or current == "design":
            continue
        cells = re.match(r"^\s+(\d+)\s+[\d.]+\s+cells$", line)
        if cells and modules[current]["cells"] is None:
            modules[current]["cells"] = int(cells.group(1))
        sub = re.match(r"^\s+(\d+)\s+-\s+(bpr_\S+)$", line)
        if sub:
            modules[current]["subs"].append((int(sub.group(1)), sub.group(2)))
    if "bpr_top" not in modules or any(m["cells"] is None for m in modules.values()):
        sys.exit(f"FAIL gate count: {path} holds no cell count of bpr_top and each module")
    instances = {}
    for module, instance in re.findall(r"^\s*(bpr_\w+)\s+(?:#\(.*?\)\s*)?(u_\w+)\s*\(", open(top_rtl).read(), re.S | re.M):
        instances.setdefault(module, []).append(instance)
    cells = collections.Counter()

    def add(module, unit, copies):
        # boxes and cells of the level's own library are not modules of the count
        if module not in modules:
            return
        own = modules[module]["cells"] - sum(count for count, _ in modules[module]["subs"])
        cells[unit] += copies * own
        for count, sub in modules[module]["subs"]:
            add(sub, unit, copies * count)

    top = modules["bpr_top"]
    cells["(top)"] += top["cells"] - sum(count for count, _ in top["subs"])
    for count, sub in top["subs"]:
        names = instances.get(sub.split("$")[0], [])
        if sub.endswith("$v1") and len(names) > 1:
            names = names[1:]
        unit = names[0] if len(names) == 1 else sub
        if sub.split("$")[0] == "bpr_occ":
            unit = "u_occ_sclk, u_occ_cclk"
        if sub == "bpr_sram_256x64":
            unit = "u_tap_even, u_tap_odd"
        add(sub, unit, count)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--count-log")
    parser.add_argument("--top-rtl")
    parser.add_argument("--by-register", action="store_true")
    args = parser.parse_args()
    units, gate_count = read_netlist(args.netlist, args.by_register)
    cells = read_count(args.count_log, args.top_rtl) if args.count_log else {}
    occ = units.pop("u_occ_sclk", None), units.pop("u_occ_cclk", None)
    if any(occ):
        merged = {"registers": 0, "gated": 0, "gates": set()}
        for part in occ:
            if part:
                merged["registers"] += part["registers"]
                merged["gated"] += part["gated"]
                merged["gates"] |= part["gates"]
        units["u_occ_sclk, u_occ_cclk"] = merged
    names = sorted(set(units) | set(cells), key=lambda name: -units.get(name, {"registers": 0})["registers"])
    rows = [("unit", "cells", "registers", "clock gates", "gated bits", "share")]
    for name in names:
        unit = units.get(name, {"registers": 0, "gated": 0, "gates": set()})
        share = f"{100.0 * unit['gated'] / unit['registers']:.1f}%" if unit["registers"] else "-"
        rows.append((f"``{name}``", f"{cells[name]:,}" if name in cells else "-", f"{unit['registers']:,}",
                     f"{len(unit['gates']):,}", f"{unit['gated']:,}", share))
    registers = sum(unit["registers"] for unit in units.values())
    gated = sum(unit["gated"] for unit in units.values())
    rows.append(("all", f"{sum(cells.values()):,}" if cells else "-", f"{registers:,}", f"{gate_count:,}", f"{gated:,}",
                 f"{100.0 * gated / registers:.1f}%"))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in rows:
        print(f"   * - {row[0]}")
        for field in row[1:]:
            print(f"     - {field}")


if __name__ == "__main__":
    main()
