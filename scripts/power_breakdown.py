#!/usr/bin/env python3
"""Power of a top and its hardened columns by unit and by kind, from sign-off's power check of one build."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TOLERANCE = 0.005

# the top's units, as bpr_top.sv instantiates them
UNITS = {
    "u_front": "ADC front end",
    "u_fir": "per-slot FIR",
    "u_lms": "sign-sign LMS",
    "u_tap_ctrl": "tap bank control",
    "u_tap_even": "tap bank, even slots",
    "u_tap_odd": "tap bank, odd slots",
    "u_acc_feed": "accumulator column feed",
    "u_moments": "moment unit",
    "u_record": "record builder",
    "u_cclk_side": "cclk side: FIFO, AXI4-Stream, register port",
    "u_occ_sclk": "sclk controller",
    "u_occ_cclk": "cclk controller",
    "u_rst_sclk": "sclk reset synchronizer",
    "u_rst_cclk": "cclk reset synchronizer",
}
COLUMNS = ["u_acc_col0", "u_acc_col1", "u_acc_col2", "u_acc_col3"]

# cells that the flow adds, by the names it gives them
FLOW_ROWS = [
    ("clock tree buffers and delays", re.compile(r"(clkbuf_.*|clone_\d+__\d+_|capture_clock_delay_\d+|tap_bank_clock_\d+)$")),
    ("repair buffers", re.compile(r"(load_slew|fanout|rebuffer|max_length|max_cap|wire)\d+$")),
    ("port buffers", re.compile(r"(input|output)\d+$|\w+_port_buffer\d+$")),
    ("hold buffers", re.compile(r"hold\d+$|u_occ_\w+_clock_delay\d+$")),
    ("timing repair, remapped logic", re.compile(r"remap\d+$")),
    ("scan output gates", re.compile(r"scan_out_gate_\d+$")),
    ("antenna diodes", re.compile(r"(antenna_\w+|ANTENNA_\d+)$")),
    ("fill", re.compile(r"FILLER_\d+_\d+$")),
]
SYNTH_CELL = re.compile(r"_\d+_$")
GLUE = "top glue, no unit reached"


class Fault(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Fault(f"missing file: {path}")
    return path


def read_instances(path):
    rows = []
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Fault(f"{path}:1: unexpected columns {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Fault(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Fault(f"{path}:{number}: unparsed line: {line.strip()}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Fault(f"{path}:{number}: total is not internal + switching + leakage")
            rows.append({"instance": fields[0], "cell": fields[1], "dynamic": (internal + switching) * 1e3,
                         "leakage": leakage * 1e3, "total": total * 1e3})
    if not rows:
        raise Fault(f"{path}: no instances")
    return rows


def read_groups(path):
    groups, finished = {}, False
    with open(need(path)) as log:
        for number, line in enumerate(log, 1):
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in ("clock", "sequential"):
                groups.setdefault(fields[2], fields[1])
            elif len(fields) == 4 and fields[0] == "CLOCK":
                continue
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
            else:
                raise Fault(f"{path}:{number}: unparsed line: {line.strip()}")
    if not finished:
        raise Fault(f"{path}: no SCRIPT FINISHED")
    return groups


def read_figures(path):
    try:
        figures = json.loads(need(path).read_text())["checks"]["power"]["figures"]
        return {name: float(figures[name]["value"]) for name in ("power_mw", "workload_ns", "workload_energy_nj")}
    except (KeyError, TypeError, ValueError) as error:
        raise Fault(f"{path}: no power figure {error}")


def read_records(path):
    counts = re.findall(r"^records matched (\d+) .*turns (\d+), errors \d+, windows (\d+)$", need(path).read_text(), re.M)
    if len(counts) != 1:
        raise Fault(f"{path}: {len(counts)} 'records matched' lines, 1 expected")
    records, turns, windows = (int(value) for value in counts[0])
    if records == 0:
        raise Fault(f"{path}: the workload made no records")
    return records, turns, windows


def read_activity(path):
    """Toggle rate (1/s) and time high of each pin, as the workload run gave them to the power check."""
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity, applied = {}, False
    for number, line in enumerate(open(need(path)), 1):
        match = entry.match(line.rstrip("\n"))
        # the loop that hands the rates to the timer closes the file
        if line.startswith("foreach {objects setter}"):
            applied = True
            break
        if not match:
            raise Fault(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not applied or not activity:
        raise Fault(f"{path}: cut off before the loop that applies the rates")
    return activity


def read_slot_cycles(path):
    found = re.findall(r"^FIGURE slot_period_cycles (\S+)$", need(path).read_text(), re.M)
    if len(found) != 1:
        raise Fault(f"{path}: {len(found)} slot_period_cycles figures, 1 expected")
    return float(found[0])


def pin_rate(activity, pin, where):
    if pin not in activity:
        raise Fault(f"{where}: no activity for {pin}")
    return activity[pin]


def register_rows(rows, groups, activity, unit, where):
    """Registers of each unit: count, mW, Q toggles per cycle of their own clock, share below 0.01 toggles."""
    table = defaultdict(lambda: [0, 0.0, 0.0, 0])
    for row in rows:
        name = row["instance"]
        if groups.get(name) != "sequential" or not row["cell"].startswith("sg13g2_"):
            continue
        clock = pin_rate(activity, name + ".CLK", where)[0] / 2
        toggles = pin_rate(activity, name + ".Q", where)[0] / clock if clock else 0.0
        entry = table[unit(name)]
        entry[0] += 1
        entry[1] += row["total"]
        entry[2] += toggles
        entry[3] += toggles < 0.01
    return table


def sram_rows(rows, activity, slot_cycles, where):
    """Accesses of each SRAM macro per slot: cycles with its enable high, and with its write enable high, which the
    RTL raises only with the enable; both change on the clock edge."""
    table = {}
    for row in rows:
        if row["cell"].startswith("RM_IHPSG13"):
            name = row["instance"]
            enabled = pin_rate(activity, name + ".A_MEN", where)[1] * slot_cycles
            writes = pin_rate(activity, name + ".A_WEN", where)[1] * slot_cycles
            table[name] = (row["total"], enabled - writes, writes)
    return table


def read_liberty_outputs(paths):
    """Output pins of each cell, from the Liberty files that sign-off's power script reads."""
    outputs = {}
    group = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
    for path in paths:
        stack, cell = [], None
        for line in open(need(path)):
            match = group.match(line)
            if match:
                kind, name = match.groups()
                if kind == "cell":
                    cell = name
                    outputs.setdefault(cell, set())
                stack.append((kind, name))
            elif "{" in line:
                stack.append(("", ""))
            elif re.match(r'^\s*direction\s*:\s*"?output', line) and stack and stack[-1][0] in ("pin", "bus"):
                outputs[cell].add(stack[-1][1])
            if "}" in line and stack and not match:
                stack.pop()
            elif "}" in line and match:
                stack.pop()
    return outputs


def liberty_paths(power_tcl):
    match = re.search(r"^set ::so::libs \[list (.*)\]$", need(power_tcl).read_text(), re.M)
    if not match:
        raise Fault(f"{power_tcl}: no Liberty list")
    return [Path(path) for path in re.findall(r'"([^"]+)"', match.group(1))]


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+:\d+\]|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[().,;{}=]|\S")


def read_netlist(path, outputs):
    """Drivers and loads of each net of a flat netlist: {instance: (inputs, outputs)}."""
    text = re.sub(r"//.*|/\*.*?\*/", "", need(path).read_text(), flags=re.S)
    tokens = [token.rstrip() for token in TOKEN.findall(text)]
    pins, statement = {}, []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        words, statement = statement, []
        head = words[0] if words else ""
        if head in ("module", "input", "output", "inout", "wire", "endmodule") or not words:
            if "endmodule" in words[1:]:
                words = words[words.index("endmodule") + 1:]
                head = words[0] if words else ""
            if head in ("module", "input", "output", "inout", "wire") or not words:
                continue
        if head == "assign":
            raise Fault(f"{path}: assign statements are not read: {' '.join(words)}")
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            raise Fault(f"{path}: unparsed statement: {' '.join(words[:12])}")
        cell, name = words[0], words[1].lstrip("\\")
        if cell not in outputs:
            raise Fault(f"{path}: cell {cell} of {name} is in no Liberty file")
        ins, outs, index = set(), set(), 3
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                raise Fault(f"{path}: unparsed connection of {name}: {' '.join(words[index:index + 6])}")
            pin, depth, nets, index = words[index + 1], 1, [], index + 3
            while depth:
                word = words[index]
                depth += word == "("
                depth -= word == ")"
                if depth and word not in ("{", "}", ","):
                    nets.append(word.lstrip("\\"))
                index += 1
            (outs if pin in outputs[cell] else ins).update(nets)
        pins[name] = (ins, outs)
    if not pins:
        raise Fault(f"{path}: no instances")
    return pins


def unit_of(name):
    head = name.split(".")[0]
    if head in UNITS:
        return head
    return None


def flow_row(name):
    for row, pattern in FLOW_ROWS:
        if pattern.match(name):
            return row
    return None


def attribute(pins, owner, transparent):
    """A unit for each synthesis cell: the unit whose register or macro inputs its fan-out reaches first
    (through other synthesis cells and flow buffers); failing that, the unit whose outputs its fan-in reaches first."""
    drivers, loads = defaultdict(set), defaultdict(set)
    for name, (ins, outs) in pins.items():
        for net in outs:
            drivers[net].add(name)
        for net in ins:
            loads[net].add(name)

    def spread(start, step):
        found, frontier = {}, {}
        for name, unit in start.items():
            frontier[name] = {unit: 1}
        seen = set(frontier)
        while frontier:
            following = defaultdict(lambda: defaultdict(int))
            for name, votes in frontier.items():
                unit = max(sorted(votes), key=lambda key: votes[key])
                if name in transparent and name not in found:
                    found[name] = unit
                for other in step(name):
                    if other in transparent and other not in seen:
                        following[other][unit] += 1
            seen.update(following)
            frontier = following
        return found

    def upstream(name):
        return (driver for net in pins[name][0] for driver in drivers[net])

    def downstream(name):
        return (load for net in pins[name][1] for load in loads[net])

    owned = {name: unit for name, unit in owner.items() if name in pins}
    forward = spread(owned, upstream)
    backward = spread(owned, downstream)
    return {name: forward.get(name) or backward.get(name) or GLUE for name in transparent}


def breakdown(build, top):
    signoff = build / "signoff"
    folder = signoff / top
    rows = read_instances(folder / "power" / "instances.tsv")
    groups = read_groups(folder / "power" / "clocks.log")
    figures = read_figures(folder / "report.json")
    records, turns, windows = read_records(folder / "bench" / "run.test=workload.log")
    activity_records = read_records(folder / "activity" / "run.log")
    if activity_records != (records, turns, windows):
        raise Fault(f"{top}: the bench's workload run and the activity run differ: {(records, turns, windows)} "
                    f"against {activity_records}")

    column_cells = {row["cell"] for row in rows if row["instance"] in COLUMNS}
    copies = [row["instance"] for row in rows if row["instance"] in COLUMNS]
    if len(column_cells) != 1 or sorted(copies) != COLUMNS:
        raise Fault(f"{top}: columns {sorted(copies)} of cells {sorted(column_cells)}, {COLUMNS} of one cell expected")
    column = column_cells.pop()
    column_rows = read_instances(signoff / column / "power" / "instances.tsv")
    column_groups = read_groups(signoff / column / "power" / "clocks.log")
    column_figures = read_figures(signoff / column / "report.json")
    column_sum = sum(row["total"] for row in column_rows)
    if abs(column_sum - column_figures["power_mw"]) > TOLERANCE * column_figures["power_mw"]:
        raise Fault(f"{column}: instances add up to {column_sum:.4f} mW, the report gives "
                    f"{column_figures['power_mw']:.4f} mW")

    # each instance's unit row
    unit_rows, synthesis = {}, set()
    for row in rows:
        name = row["instance"]
        if name in COLUMNS:
            continue
        row_name = unit_of(name) or flow_row(name)
        if row_name is None and SYNTH_CELL.match(name):
            synthesis.add(name)
        elif row_name is None:
            raise Fault(f"{top}: instance {name} ({row['cell']}) falls in no row")
        else:
            unit_rows[name] = row_name
    if synthesis:
        liberty = liberty_paths(folder / "power" / "power.tcl")
        pins = read_netlist(folder / "layout" / "final.v", read_liberty_outputs(liberty))
        missing = synthesis - set(pins)
        if missing:
            raise Fault(f"{top}: {len(missing)} instances not in the netlist, such as {sorted(missing)[0]}")
        owner = {name: unit for name, unit in unit_rows.items() if unit in UNITS}
        transparent = synthesis | {name for name, unit in unit_rows.items() if unit in
                                   ("repair buffers", "port buffers", "hold buffers", "timing repair, remapped logic")}
        found = attribute(pins, owner, transparent)
        for name in synthesis:
            unit_rows[name] = found[name]

    by_unit = defaultdict(float)
    synth_share = defaultdict(float)
    for row in rows:
        if row["instance"] in COLUMNS:
            by_unit[row["instance"]] += column_figures["power_mw"]
            continue
        by_unit[unit_rows[row["instance"]]] += row["total"]
        if row["instance"] in synthesis:
            synth_share[unit_rows[row["instance"]]] += row["total"]

    # kinds: dynamic power of each kind, leakage apart; the columns count as copies of their own run
    by_kind = defaultdict(float)

    def kind_of(row, group):
        if row["cell"].startswith("RM_IHPSG13"):
            return "SRAM, tap banks" if row["instance"].startswith("u_tap_") else "SRAM, accumulator banks"
        if group == "clock":
            return "clock network: tree buffers, gates, muxes"
        if group == "sequential":
            return "registers"
        if flow_row(row["instance"]) in ("repair buffers", "port buffers", "hold buffers"):
            return "repair, port and hold buffers"
        return "combinational logic"

    for row in rows:
        if row["instance"] in COLUMNS:
            continue
        by_kind[kind_of(row, groups.get(row["instance"]))] += row["dynamic"]
        by_kind["leakage"] += row["leakage"]
    for row in column_rows:
        by_kind[kind_of(row, column_groups.get(row["instance"]))] += row["dynamic"] * len(COLUMNS)
        by_kind["leakage"] += row["leakage"] * len(COLUMNS)

    total = figures["power_mw"]
    for name, table in (("units", by_unit), ("kinds", by_kind)):
        added = sum(table.values())
        if abs(added - total) > TOLERANCE * total:
            raise Fault(f"{top}: the {name} add up to {added:.4f} mW, the report gives {total:.4f} mW "
                        f"({(added - total) / total * 100:+.2f} %, at most 0.5 %)")
    activity = read_activity(folder / "activity" / "activity.tcl")
    column_activity = read_activity(signoff / column / "activity" / "activity.tcl")
    sclk = pin_rate(activity, "sclk", top)[0] / 2
    slot_cycles = read_slot_cycles(folder / "bench" / "run.test=workload.log")
    registers = register_rows(rows, groups, activity, lambda name: unit_rows[name], top)
    registers.update({f"{column} (one copy)": entry for entry in
                      register_rows(column_rows, column_groups, column_activity, lambda name: "", column).values()})
    srams = sram_rows(rows, activity, slot_cycles, top)
    srams.update({f"{column}: {name}": value for name, value in sram_rows(column_rows, column_activity, slot_cycles,
                                                                           column).items()})
    return {"top": top, "column": column, "registers": registers, "srams": srams, "sclk_mhz": sclk / 1e6, "total": total, "figures": figures, "records": records, "turns": turns,
            "windows": windows, "by_unit": by_unit, "by_kind": by_kind, "synth_share": synth_share,
            "column_mw": column_figures["power_mw"]}


def label(name, result):
    if name in UNITS:
        return f"{name} ({UNITS[name]})"
    if name in COLUMNS:
        return f"{name} ({result['column']}, own run)"
    return name


def print_table(result, name, title):
    table = result[name]
    per_record_pj = result["figures"]["workload_energy_nj"] * 1e3 / result["records"] / result["total"]
    width = max(len(label(key, result)) for key in table) + 2
    print(f"{result['top']}: {title}")
    print(f"  {'row':<{width}}{'mW':>9}{'pJ/record':>12}{'share':>9}")
    for key, value in sorted(table.items(), key=lambda item: -item[1]):
        print(f"  {label(key, result):<{width}}{value:9.3f}{value * per_record_pj:12.1f}"
              f"{value / result['total'] * 100:8.1f}%")
    print(f"  {'total (report)':<{width}}{result['total']:9.3f}{result['total'] * per_record_pj:12.1f}{100:8.1f}%")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=Path, help="build folder that holds signoff/")
    parser.add_argument("--tops", nargs="+", default=["bpr_top", "bpr_top_s150"])
    arguments = parser.parse_args()
    try:
        results = [breakdown(arguments.build, top) for top in arguments.tops]
    except Fault as fault:
        print(f"FAIL power breakdown: {fault}")
        return 1
    for result in results:
        figures = result["figures"]
        print(f"{result['top']}: {result['total']:.3f} mW, mode func, corner typ_1p20V_25C, run test=workload")
        print(f"  window {figures['workload_ns'] / 1e3:.3f} us, energy {figures['workload_energy_nj']:.1f} nJ, "
              f"{result['records']} records ({result['turns']} turns, {result['windows']} windows), "
              f"{figures['workload_energy_nj'] / result['records']:.3f} nJ/record")
        print(f"  each {result['column']} copy counts with {result['column_mw']:.3f} mW of its own run")
        synth = sum(result["synth_share"].values())
        print(f"  synthesis cells ({synth:.3f} mW) go to the unit whose registers their fan-out reaches first")
        print("  clock network: cells whose outputs carry a clock; the registers' clock-pin internal power stays in")
        print("  registers, since the report gives power per instance, not per pin")
        print()
        print_table(result, "by_unit", "by unit")
        print_table(result, "by_kind", "by kind (dynamic power; leakage in a row of its own)")
        print(f"{result['top']}: registers by unit, Q toggles per cycle of their own clock "
              f"(sclk {result['sclk_mhz']:.1f} MHz)")
        print(f"  {'unit':<34}{'count':>7}{'mW':>9}{'uW each':>9}{'toggles':>9}{'idle':>8}")
        for key, (count, power, toggles, idle) in sorted(result["registers"].items(), key=lambda item: -item[1][1]):
            print(f"  {key:<34}{count:7d}{power:9.3f}{power / count * 1e3:9.2f}{toggles / count:9.3f}"
                  f"{idle / count * 100:7.1f}%")
        print("  idle: below 0.01 toggles per cycle")
        print()
        print(f"{result['top']}: SRAM macros, accesses per slot over the workload run")
        print(f"  {'macro':<40}{'mW':>8}{'reads':>8}{'writes':>8}")
        for key, (power, reads, writes) in result["srams"].items():
            print(f"  {key:<40}{power:8.3f}{reads:8.3f}{writes:8.3f}")
        print()
    print("PASS power breakdown: " + ", ".join(f"{result['top']} rows add up within 0.5 %" for result in results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
