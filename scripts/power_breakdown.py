#!/usr/bin/env python3
"""Power of a top and its hardened columns by unit and by kind, from sign-off's power check of one build."""

import argparse
import fnmatch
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
    ("clock tree buffers and delays",
     re.compile(r"(clkbuf_.*|clone_\d+__\d+_|capture_clock_delay_\d+|tap_bank_clock_\d+|eco_clock_leaf_\d+|clock_gate_buffer_\w+)$")),
    ("repair buffers", re.compile(r"(load_slew|fanout|rebuffer|max_length|max_cap|wire)\d+$|eco_join_buf_\d+$")),
    ("port buffers", re.compile(r"(input|output)\d+$|\w+_port_buffer\d+$")),
    ("hold buffers", re.compile(r"hold\d+$|u_occ_\w+_clock_delay\d+$")),
    ("timing repair, remapped logic", re.compile(r"remap\d+$")),
    ("scan output gates", re.compile(r"scan_out_gate_\d+$")),
    ("antenna diodes", re.compile(r"(antenna_\w+|ANTENNA_\d+)$")),
    ("fill", re.compile(r"FILLER_\d+_\d+$")),
]
# synthesis cells, and the cone cells of release 1.1's ECO
SYNTH_CELL = re.compile(r"(eco_)?_\d+_$")
GLUE = "top glue, no unit reached"
# release 1.3's register clock gates; the controllers' sg13g2_lgcp_1 stays in its controller's row
GATE_CELL = "sg13g2_slgcp_1"
GATES = f"clock gates ({GATE_CELL})"
# the plan's figures: a gate drives at most six clock pins, and takes about 2.9 uW at typical while closed
GATE_PINS = 6
GATE_CLOSED_UW = 2.9
# a register idle below this change rate gives its domain's clock pin power per bit
IDLE_RATE = 0.01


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


def read_clocks(path):
    """Period in s of each clock that the power check ran, from the CLOCK lines of its clocks.log."""
    clocks = {}
    for line in open(need(path)):
        fields = line.split()
        if len(fields) == 4 and fields[0] == "CLOCK":
            clocks[fields[1]] = float(fields[2])
    if not clocks:
        raise Fault(f"{path}: no CLOCK line")
    return clocks


def read_window(path):
    """The activity window that the power check states in its notes, in ns, or None for the whole run."""
    try:
        notes = json.loads(need(path).read_text())["checks"]["power"].get("notes", [])
    except (KeyError, TypeError, ValueError) as error:
        raise Fault(f"{path}: no power check {error}")
    for note in notes:
        match = re.match(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)$", note)
        if match:
            return tuple(float(value) for value in match.groups())
    return None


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


def group_of(name):
    """A register group: the instance name without its bit indices and synthesis suffix."""
    return re.sub(r"\[\d+\]", "", re.sub(r"\$.*$", "", name))


def clock_walk(pins, groups, clocks):
    """The clock of a register whose clock pin runs below every clock's rate: the clock ports that its clock pin
    reaches backwards through clock cells (tree buffers, gates, muxes)."""
    drivers = {}
    for name, (ins, outs) in pins.items():
        for net in outs:
            drivers[net] = name

    def walk(name):
        found, seen, frontier = set(), {name}, [name]
        while frontier:
            following = []
            for instance in frontier:
                for net in pins[instance][0]:
                    if net in clocks:
                        found.add(net)
                    driver = drivers.get(net)
                    if driver and groups.get(driver) == "clock" and driver not in seen:
                        seen.add(driver)
                        following.append(driver)
            frontier = following
        return found
    return walk


def load_rows(rows, groups, activity, clocks, unit, netlist, where):
    """Register groups by unit and clock: bits, mW, and the fraction of its clock's cycles in which each bit changes
    (Q toggle rate over the clock's frequency), a lower bound on the group's load rate."""
    rates = {name: 2 / period for name, period in clocks.items()}
    walk = None
    table = defaultdict(lambda: {"bits": 0, "mw": 0.0, "changes": [], "high": []})
    for row in rows:
        name = row["instance"]
        if groups.get(name) != "sequential" or not row["cell"].startswith("sg13g2_"):
            continue
        pin = pin_rate(activity, name + ".CLK", where)[0]
        clock = [clock for clock, rate in rates.items() if abs(pin - rate) <= 0.01 * rate]
        if not clock:
            if walk is None:
                walk = clock_walk(netlist(), groups, clocks)
            clock = sorted(walk(name))
        # a clock that the mode holds still, such as tclk in func
        if not clock and pin == 0.0:
            entry = table[(unit(name), "held", group_of(name))]
            entry["bits"] += 1
            entry["mw"] += row["total"]
            entry["changes"].append(pin_rate(activity, name + ".Q", where)[0])
            entry["high"].append(pin_rate(activity, name + ".Q", where)[1])
            continue
        if len(clock) != 1:
            raise Fault(f"{where}: register {name} runs at {pin / 2e6:.3f} MHz and reaches clocks {clock}, one expected")
        change = pin_rate(activity, name + ".Q", where)[0] / (rates[clock[0]] / 2)
        if change > 1.0 + 1e-6:
            raise Fault(f"{where}: register {name} changes {change:.3f} times a cycle of {clock[0]}, at most once")
        entry = table[(unit(name), clock[0], group_of(name))]
        entry["bits"] += 1
        entry["mw"] += row["total"]
        entry["changes"].append(change)
        entry["high"].append(pin_rate(activity, name + ".Q", where)[1])
    return table


def idle_bit_uw(table):
    """Power of a register bit whose data stays put, by clock: its clock pin's share, which a closed gate saves."""
    power, count = defaultdict(float), defaultdict(int)
    for (unit, clock, group), entry in table.items():
        if max(entry["changes"]) < IDLE_RATE:
            power[clock] += entry["mw"] * 1e3
            count[clock] += entry["bits"]
    return {clock: power[clock] / count[clock] for clock in count}


def read_plan(path):
    """Rows of the gating plan: level, register groups (patterns), words with an enable each, planned load rate in
    the window, enable, gate (instantiated, inferred or none)."""
    plan = []
    with open(need(path)) as table:
        lines = [(number, line) for number, line in enumerate(table, 1) if not line.startswith("#") and line.strip()]
    if not lines or lines[0][1].rstrip("\n").split("\t") != ["level", "registers", "words", "load_rate", "enable",
                                                              "gate"]:
        raise Fault(f"{path}: no header line level, registers, words, load_rate, enable, gate")
    for number, line in lines[1:]:
        fields = line.rstrip("\n").split("\t")
        try:
            level, registers, words, load, enable, gate = fields
            entry = {"level": level, "registers": registers.split(), "words": int(words), "load": float(load),
                     "enable": enable, "gate": gate, "line": f"{path}:{number}"}
        except ValueError:
            raise Fault(f"{path}:{number}: unparsed line: {line.strip()}")
        if (level not in ("top", "column") or not 0.0 <= entry["load"] <= 1.0 or entry["words"] < 1
                or gate not in ("instantiated", "inferred", "none") or not entry["registers"]):
            raise Fault(f"{path}:{number}: unparsed line: {line.strip()}")
        plan.append(entry)
    if not plan:
        raise Fault(f"{path}: no rows")
    return plan


def plan_savings(plan, tables, bit_uw, copies):
    """Each plan row against the measured groups: the change rate may not exceed the planned load rate. A gated bit
    saves its clock pin power in the cycles it does not load, and each gate takes its own closed power."""
    rows, claimed = [], {}
    for entry in plan:
        level = entry["level"]
        found = []
        for pattern in entry["registers"]:
            matched = [(key, value) for key, value in tables[level].items() if fnmatch.fnmatchcase(key[2], pattern)]
            if not matched:
                raise Fault(f"{entry['line']}: {pattern} matches no register group of the {level}")
            found += matched
        entry["registers"] = " ".join(entry["registers"])
        for key, value in found:
            if (level, key) in claimed:
                raise Fault(f"{entry['line']}: {key[2]} is in the plan's rows {claimed[(level, key)]} too")
            claimed[(level, key)] = entry["line"]
        bits = sum(value["bits"] for key, value in found)
        clocks = {key[1] for key, value in found}
        units = {key[0] for key, value in found}
        if len(clocks) != 1 or len(units) != 1:
            raise Fault(f"{entry['line']}: {entry['registers']} spans units {sorted(units)} and clocks {sorted(clocks)}")
        clock, unit = clocks.pop(), units.pop()
        change = max(max(value["changes"]) for key, value in found)
        if change > entry["load"] + 1e-3:
            raise Fault(f"{entry['line']}: {entry['registers']} changes in {change:.4f} of the cycles, above its "
                        f"planned load rate {entry['load']:.4f}")
        if bits % entry["words"]:
            raise Fault(f"{entry['line']}: {bits} bits do not make {entry['words']} equal words")
        if clock not in bit_uw[level]:
            raise Fault(f"{entry['line']}: no idle register of {clock} in the {level} prices a clock pin")
        gates = entry["words"] * -(-(bits // entry["words"]) // GATE_PINS)
        saving = (bits * bit_uw[level][clock] * (1 - entry["load"]) - gates * GATE_CLOSED_UW) / 1e3
        rows.append({"level": level, "unit": unit, "clock": clock, "registers": entry["registers"], "bits": bits,
                     "mw": sum(value["mw"] for key, value in found), "change": change, "load": entry["load"],
                     "enable": entry["enable"], "gate": entry["gate"], "gates": gates, "saving": saving,
                     "copies": copies[level]})
    return rows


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


def breakdown(signoff, top, load_rates=False, plan=None):
    folder = signoff / top
    rows = read_instances(folder / "power" / "instances.tsv")
    groups = read_groups(folder / "power" / "clocks.log")
    figures = read_figures(folder / "report.json")
    window = read_window(folder / "report.json")
    # a run of the power check alone has no bench folder; the activity run is the same workload
    workload_log = folder / "bench" / "run.test=workload.log"
    records, turns, windows = read_records(folder / "activity" / "run.log")
    if workload_log.exists() and read_records(workload_log) != (records, turns, windows):
        raise Fault(f"{top}: the bench's workload run and the activity run differ: {read_records(workload_log)} "
                    f"against {(records, turns, windows)}")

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
        row_name = GATES if row["cell"] == GATE_CELL else unit_of(name) or flow_row(name)
        if row_name is None and SYNTH_CELL.match(name):
            synthesis.add(name)
        elif row_name is None:
            raise Fault(f"{top}: instance {name} ({row['cell']}) falls in no row")
        else:
            unit_rows[name] = row_name
    netlists = {}

    def netlist(level):
        if level not in netlists:
            liberty = liberty_paths(signoff / level / "power" / "power.tcl")
            netlists[level] = read_netlist(signoff / level / "layout" / "final.v", read_liberty_outputs(liberty))
        return netlists[level]

    if synthesis:
        pins = netlist(top)
        missing = synthesis - set(pins)
        if missing:
            raise Fault(f"{top}: {len(missing)} instances not in the netlist, such as {sorted(missing)[0]}")
        owner = {name: unit for name, unit in unit_rows.items() if unit in UNITS}
        transparent = synthesis | {name for name, unit in unit_rows.items() if unit in
                                   ("repair buffers", "port buffers", "hold buffers", "timing repair, remapped logic")}
        found = attribute(pins, owner, transparent)
        for name in synthesis:
            unit_rows[name] = found[name]

    by_unit = defaultdict(float, {GATES: 0.0})
    synth_share = defaultdict(float)
    for row in rows:
        if row["instance"] in COLUMNS:
            by_unit[row["instance"]] += column_figures["power_mw"]
            continue
        by_unit[unit_rows[row["instance"]]] += row["total"]
        if row["instance"] in synthesis:
            synth_share[unit_rows[row["instance"]]] += row["total"]

    # kinds: dynamic power of each kind, leakage apart; the columns count as copies of their own run
    by_kind = defaultdict(float, {GATES: 0.0})

    def kind_of(row, group):
        if row["cell"] == GATE_CELL:
            return GATES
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
    slot_cycles = read_slot_cycles(folder / "activity" / "run.log")
    registers = register_rows(rows, groups, activity, lambda name: unit_rows[name], top)
    registers.update({f"{column} (one copy)": entry for entry in
                      register_rows(column_rows, column_groups, column_activity, lambda name: "", column).values()})
    srams = sram_rows(rows, activity, slot_cycles, top)
    srams.update({f"{column}: {name}": value for name, value in sram_rows(column_rows, column_activity, slot_cycles,
                                                                           column).items()})
    result = {"top": top, "column": column, "registers": registers, "srams": srams, "sclk_mhz": sclk / 1e6,
              "total": total, "figures": figures, "records": records, "turns": turns, "windows": windows,
              "by_unit": by_unit, "by_kind": by_kind, "synth_share": synth_share,
              "column_mw": column_figures["power_mw"], "window": window, "slot_cycles": slot_cycles,
              # a window of steady acquisition holds one record a slot period
              "window_records": records if window is None else
              (window[1] - window[0]) * 1e-9 * sclk / slot_cycles,
              "gate_count": {level: sum(row["cell"] == GATE_CELL for row in level_rows)
                             for level, level_rows in (("top", rows), ("column", column_rows))}}
    if load_rates:
        clocks = read_clocks(folder / "power" / "clocks.log")
        column_clocks = read_clocks(signoff / column / "power" / "clocks.log")
        tables = {"top": load_rows(rows, groups, activity, clocks, lambda name: unit_rows[name],
                                   lambda: netlist(top), top),
                  "column": load_rows(column_rows, column_groups, column_activity, column_clocks,
                                      lambda name: column, lambda: netlist(column), column)}
        bit_uw = {level: idle_bit_uw(table) for level, table in tables.items()}
        result.update({"loads": tables, "bit_uw": bit_uw})
        if plan:
            result["plan"] = plan_savings(plan, tables, bit_uw, {"top": 1, "column": len(COLUMNS)})
    return result


def label(name, result):
    if name in UNITS:
        return f"{name} ({UNITS[name]})"
    if name in COLUMNS:
        return f"{name} ({result['column']}, own run)"
    return name


def print_table(result, name, title):
    table = result[name]
    per_record_pj = result["figures"]["workload_energy_nj"] * 1e3 / result["window_records"] / result["total"]
    width = max(len(label(key, result)) for key in table) + 2
    print(f"{result['top']}: {title}")
    print(f"  {'row':<{width}}{'mW':>9}{'pJ/record':>12}{'share':>9}")
    for key, value in sorted(table.items(), key=lambda item: -item[1]):
        print(f"  {label(key, result):<{width}}{value:9.3f}{value * per_record_pj:12.1f}"
              f"{value / result['total'] * 100:8.1f}%")
    print(f"  {'total (report)':<{width}}{result['total']:9.3f}{result['total'] * per_record_pj:12.1f}{100:8.1f}%")
    print()


def print_load_rates(result):
    """Register groups by unit and clock, with each group's change rate in the run or window."""
    print(f"{result['top']}: register groups by unit and clock, change rate per cycle of the clock "
          f"(fraction of cycles in which a bit changes; at least the group's load rate)")
    for level, name in (("top", result["top"]), ("column", f"{result['column']} (one copy)")):
        table = result["loads"][level]
        price = ", ".join(f"{clock} {uw:.2f} uW" for clock, uw in sorted(result["bit_uw"][level].items()))
        print(f"  {name}: idle bit (below {IDLE_RATE} changes a cycle) {price}")
        print(f"  {'unit':<16}{'clock':<6}{'group':<48}{'bits':>6}{'mW':>8}{'mean':>8}{'max':>8}{'high':>8}")
        order = list(UNITS) + COLUMNS
        for (unit, clock, group), entry in sorted(
                table.items(), key=lambda item: (order.index(item[0][0]) if item[0][0] in order else len(order),
                                                 item[0][0], item[0][1], -item[1]["mw"])):
            changes = entry["changes"]
            print(f"  {unit:<16}{clock:<6}{group:<48}{entry['bits']:6d}{entry['mw']:8.3f}"
                  f"{sum(changes) / len(changes):8.4f}{max(changes):8.4f}{sum(entry['high']) / len(changes):8.4f}")
        print()
    print(f"  clock gate cells ({GATE_CELL}): {result['gate_count']['top']} at the top, "
          f"{result['gate_count']['column']} in each column")
    print()


def print_plan(result):
    print(f"{result['top']}: gating plan against the change rates; saving = bits x idle bit power x (1 - load rate) "
          f"- gates x {GATE_CLOSED_UW} uW, at most {GATE_PINS} pins a gate")
    print(f"  {'level':<7}{'unit':<14}{'clock':<6}{'bits':>6}{'gates':>6}{'change':>8}{'load':>8}{'mW':>8}"
          f"{'saving':>9}  gate, registers, enable")
    for row in result["plan"]:
        print(f"  {row['level']:<7}{row['unit']:<14}{row['clock']:<6}{row['bits']:6d}{row['gates']:6d}"
              f"{row['change']:8.4f}{row['load']:8.4f}{row['mw']:8.3f}{row['saving']:9.3f}  "
              f"{row['gate']}: {row['registers']}: {row['enable']}")
    print()
    print(f"{result['top']}: expected saving by unit in the window, registers' clock pins less the gates' own power "
          f"(the clock tree behind the gates is not counted); rows without a gate in this release stand apart")
    units = defaultdict(lambda: [0, 0, 0.0, 0, 0.0])
    for row in result["plan"]:
        key = f"{result['column']} x {row['copies']}" if row["level"] == "column" else row["unit"]
        entry = units[key]
        copies = row["copies"]
        if row["gate"] == "none":
            entry[3] += row["bits"] * copies
            entry[4] += row["saving"] * copies
        else:
            entry[0] += row["bits"] * copies
            entry[1] += row["gates"] * copies
            entry[2] += row["saving"] * copies
    print(f"  {'unit':<24}{'gated bits':>11}{'gates':>7}{'saving mW':>11}{'left bits':>11}{'left mW':>9}")
    for key, (bits, gates, saving, left, left_mw) in sorted(units.items(), key=lambda item: -item[1][2]):
        print(f"  {key:<24}{bits:11d}{gates:7d}{saving:11.3f}{left:11d}{left_mw:9.3f}")
    total = [sum(entry[index] for entry in units.values()) for index in range(5)]
    print(f"  {'total':<24}{total[0]:11d}{total[1]:7d}{total[2]:11.3f}{total[3]:11d}{total[4]:9.3f}")
    print(f"  against {result['total']:.3f} mW: {total[2] / result['total'] * 100:.1f} % saved by the gated rows")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=Path, nargs="?", help="build folder that holds signoff/")
    parser.add_argument("--signoff", type=Path, help="folder of the levels' sign-off runs, in place of BUILD/signoff")
    parser.add_argument("--tops", nargs="+", default=["bpr_top", "bpr_top_s150"])
    parser.add_argument("--load-rates", action="store_true",
                        help="register groups by unit and clock with their change rates")
    parser.add_argument("--plan", type=Path, help="gating plan to price against the change rates (with --load-rates)")
    arguments = parser.parse_args()
    if (arguments.build is None) == (arguments.signoff is None):
        parser.error("give a build folder or --signoff")
    signoff = arguments.signoff or arguments.build / "signoff"
    try:
        plan = read_plan(arguments.plan) if arguments.plan else None
        results = [breakdown(signoff, top, arguments.load_rates or plan is not None, plan) for top in arguments.tops]
    except Fault as fault:
        print(f"FAIL power breakdown: {fault}")
        return 1
    for result in results:
        figures = result["figures"]
        print(f"{result['top']}: {result['total']:.3f} mW, mode func, corner typ_1p20V_25C, run test=workload")
        if result["window"] is None:
            print(f"  window {figures['workload_ns'] / 1e3:.3f} us, energy {figures['workload_energy_nj']:.1f} nJ, "
                  f"{result['records']} records ({result['turns']} turns, {result['windows']} windows), "
                  f"{figures['workload_energy_nj'] / result['records']:.3f} nJ/record")
        else:
            start, end, run = result["window"]
            print(f"  window {start / 1e3:.3f} to {end / 1e3:.3f} us of the run's {run / 1e3:.3f} us, energy "
                  f"{figures['workload_energy_nj']:.1f} nJ, {result['window_records']:.0f} records at one a slot "
                  f"period ({result['slot_cycles']:.3f} sclk cycles), "
                  f"{figures['workload_energy_nj'] / result['window_records']:.3f} nJ/record")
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
        print(f"{result['top']}: SRAM macros, accesses per slot over the workload run"
              + ("" if result["window"] is None else "'s window"))
        print(f"  {'macro':<40}{'mW':>8}{'reads':>8}{'writes':>8}")
        for key, (power, reads, writes) in result["srams"].items():
            print(f"  {key:<40}{power:8.3f}{reads:8.3f}{writes:8.3f}")
        print()
        if "loads" in result:
            print_load_rates(result)
        if "plan" in result:
            print_plan(result)
    print("PASS power breakdown: " + ", ".join(f"{result['top']} rows add up within 0.5 %" for result in results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
