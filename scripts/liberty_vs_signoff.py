#!/usr/bin/env python3
"""Compare a level's hand-off Liberty with its own sign-off timing on the worst port paths of each port group.

Sign-off's worst input-to-register and register-to-output paths (sta.tsv of each mode and corner) give the figure
that the Liberty stands for, counted from the clock edge at the block's clock port, after the port's driving cell:
  input setup  = capture edge - setup uncertainty - port arrival - slack + clock driver delay
  input hold   = port arrival - capture edge - hold uncertainty - slack - clock driver delay
  output late  = period + reference latency - output delay - setup uncertainty - slack - clock driver delay
  output early = slack + reference latency - output delay + hold uncertainty - clock driver delay
with port arrival = input delay + reference latency + data driver delay.
The reference latency is sign-off's own figure for the pin, midway between early and late.
Driver delays and transitions are the '(in)' rows of sign-off's reports; a data port that no reported path shows takes
the clock port's. The Liberty's figure is its table at those transitions and the SDC's output load, the worst of rise
and fall.
"""

import argparse
import bisect
import os
import re
import sys


def read_liberty(path):
    """{pin: [(related_pin, timing_type, early, {table: (index_1, index_2, values, variables)})]}"""
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.DOTALL):
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        indexes = {key: [float(v) for v in value.split(",")] for key, value in re.findall(r'(index_\d)\("([^"]*)"\)', body)}
        templates[name] = (variables, indexes)
    pins = {}
    cell = text[text.index("cell ("):]
    for match in re.finditer(r'\n    pin\("([^"]+)"\)\s*\{', cell):
        start = match.end()
        depth, position = 1, start
        while depth:
            position = cell.index("}", position) if cell.find("{", position) < 0 or cell.index("}", position) < cell.find("{", position) else cell.find("{", position)
            depth += 1 if cell[position] == "{" else -1
            position += 1
        body = cell[start:position]
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.DOTALL):
            group = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            tables = {}
            for table, template, table_body in re.findall(r"(\w+)\((\w+)\)\s*\{(.*?)\}", group, re.DOTALL):
                variables, indexes = templates.get(template, ({}, {}))
                local = {key: [float(v) for v in value.split(",")] for key, value in re.findall(r'(index_\d)\("([^"]*)"\)', table_body)}
                rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', table_body.split("values", 1)[1])]
                tables[table] = (local.get("index_1", indexes.get("index_1")), local.get("index_2", indexes.get("index_2")), rows, variables)
            arcs.append((related.group(1) if related else None, kind.group(1) if kind else None, "sdf_cond" in group, tables))
        pins[match.group(1)] = arcs
    if not pins:
        raise ValueError(f"no pin in {path}")
    return pins


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    i = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return i, i + 1, (value - axis[i]) / (axis[i + 1] - axis[i])


def lookup(table, values):
    index_1, index_2, rows, variables = table
    x = values[variables.get("variable_1")]
    i0, i1, fx = interpolate(index_1, x)
    if len(rows) == 1 or index_2 is None:
        row = rows[0] if len(rows) == 1 else [r[0] for r in rows]
        return row[i0] + fx * (row[i1] - row[i0])
    y = values[variables.get("variable_2")]
    j0, j1, fy = interpolate(index_2, y)
    low = rows[i0][j0] + fy * (rows[i0][j1] - rows[i0][j0])
    high = rows[i1][j0] + fy * (rows[i1][j1] - rows[i1][j0])
    return low + fx * (high - low)


def read_signoff(folder):
    """Facts of one mode and corner: periods, uncertainties, port delays, reference latencies, slacks, slews."""
    facts = {"period": {}, "setup_u": {}, "hold_u": {}, "delays": {}, "reference": {}, "load": {}, "rows": [], "slews": {}}
    path = os.path.join(folder, "sta.tsv")
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "clock" and len(fields) >= 3:
            facts["period"][fields[1]] = float(fields[2])
        elif fields[:2] == ["sdc", "set_clock_uncertainty"]:
            facts["setup_u" if fields[2] == "-setup" else "hold_u"][fields[4]] = float(fields[3])
        elif fields[:2] == ["sdc", "set_input_delay"] or fields[:2] == ["sdc", "set_output_delay"]:
            port = fields[-1].split(":", 1)[1]
            clock = fields[fields.index("-clock") + 1].split(":", 1)[1]
            side = "max" if "-max" in fields else "min"
            referenced = "-reference_pin" in fields
            facts["delays"][(port, side)] = (float(fields[2]), clock, referenced)
        elif fields[0] == "reference":
            facts["reference"][fields[1]] = float(fields[3])
        elif fields[:2] == ["sdc", "set_load"]:
            facts["load"][fields[-1].split(":", 1)[1]] = float(fields[3]) / 1000.0
        elif fields[0] == "slack":
            facts["rows"].append(fields)
    for report in ("setup.rpt", "hold.rpt"):
        report_path = os.path.join(folder, report)
        if os.path.isfile(report_path):
            for match in re.finditer(r"^\s+(?:\d+\s+[\d.]+\s+)?([\d.]+)\s+([\d.]+)\s+[\d.]+\s+[v^] (\S+) \(in\)", open(report_path).read(), re.MULTILINE):
                slew, delay = facts["slews"].get(match.group(3), (0.0, 0.0))
                facts["slews"][match.group(3)] = (max(slew, float(match.group(1))), max(delay, float(match.group(2))))
    if not facts["rows"] or not facts["period"]:
        raise ValueError(f"{path}: no slack or clock rows")
    return facts


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def worst_ports(facts, kind, inputs):
    """{group: (port, slack)} of the worst path per port group, for setup or hold."""
    worst = {}
    side = "max" if kind == "setup" else "min"
    for fields in facts["rows"]:
        if fields[1] != side:
            continue
        if inputs and fields[2] == kind and (fields[6], side) in facts["delays"]:
            port = fields[6]
        elif not inputs and fields[2] == f"output {kind}" and (fields[5], side) in facts["delays"]:
            port = fields[5]
        else:
            continue
        slack = float(fields[4])
        group = group_of(port)
        if group not in worst or slack < worst[group][1]:
            worst[group] = (port, slack)
    return worst


def compare(level, mode, corner, kind, facts, pins, clock_port):
    rows = []
    side = "max" if kind == "setup" else "min"
    for inputs in (True, False):
        for group, (port, slack) in sorted(worst_ports(facts, kind, inputs).items()):
            delay, clock, referenced = facts["delays"][(port, side)]
            latency = facts["reference"].get(clock, 0.0) if referenced else 0.0
            period = facts["period"][clock]
            if clock_port[clock] not in facts["slews"]:
                raise ValueError(f"no path through the clock port {clock_port[clock]} in the reports of {mode} {corner}")
            clock_slew, clock_driver = facts["slews"][clock_port[clock]]
            data_slew, data_driver = facts["slews"].get(port, (clock_slew, clock_driver))
            values = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew,
                      "input_net_transition": clock_slew, "total_output_net_capacitance": facts["load"].get(port, 0.0)}
            if inputs:
                # a falling-edge capture register checks against the falling edge: half a period later for setup,
                # half a period earlier for hold
                arrival = delay + latency + data_driver
                falling = any(arc[1] == f"{kind}_falling" for arc in pins.get(port, []))
                wanted = f"{kind}_{'falling' if falling else 'rising'}"
                tables = ("rise_constraint", "fall_constraint")
                if kind == "setup":
                    edge = period / 2 if falling else period
                    figure = edge - facts["setup_u"][clock] - arrival - slack + clock_driver
                else:
                    edge = -period / 2 if falling else 0.0
                    figure = arrival - edge - facts["hold_u"][clock] - slack - clock_driver
                arcs = [arc for arc in pins.get(port, []) if arc[1] == wanted]
                what = f"{kind}{' (falling edge)' if falling else ''} at {port}"
            else:
                if kind == "setup":
                    figure = period + latency - delay - facts["setup_u"][clock] - slack - clock_driver
                else:
                    figure = slack + latency - delay + facts["hold_u"][clock] - clock_driver
                arcs = [arc for arc in pins.get(port, []) if arc[1] == "rising_edge" and arc[2] == (kind == "hold")]
                tables = ("cell_rise", "cell_fall")
                what = f"clock to {port}, {'late' if kind == 'setup' else 'early'}"
            found = [lookup(arc[3][name], values) for arc in arcs for name in tables if name in arc[3]]
            liberty = max(found) if (found and (inputs or kind == "setup")) else (min(found) if found else None)
            rows.append((level, mode, corner, group, what + ("" if port in facts["slews"] else " *"), slack, figure, liberty))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off output folder")
    parser.add_argument("--liberty", required=True, help="hand-off Liberty with {corner} in its name")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--clock-port", action="append", required=True, help="CLOCK=PORT")
    args = parser.parse_args()
    clock_port = dict(item.split("=") for item in args.clock_port)
    rows = []
    for corner, kind, name in (("slow", "setup", "slow_1p08V_125C"), ("fast", "hold", "fast_1p32V_m40C")):
        facts = read_signoff(os.path.join(args.signoff, "timing", args.mode, name))
        pins = read_liberty(args.liberty.format(corner=corner))
        rows += compare(args.level, args.mode, corner, kind, facts, pins, clock_port)
    if not rows:
        raise ValueError("no port path in the sign-off facts")
    print("| level | mode | corner | port group | figure (worst port) | sign-off slack (ns) | sign-off figure (ns) | Liberty (ns) | Liberty - sign-off (ns) |")
    print("|---|---|---|---|---|---|---|---|---|")
    missing = 0
    for level, mode, corner, group, what, slack, figure, liberty in rows:
        if liberty is None:
            missing += 1
            print(f"| {level} | {mode} | {corner} | {group} | {what} | {slack:.3f} | {figure:.3f} | no arc | - |")
        else:
            print(f"| {level} | {mode} | {corner} | {group} | {what} | {slack:.3f} | {figure:.3f} | {liberty:.3f} | {liberty - figure:+.3f} |")
    print("\n* no reported path shows this port: its driver delay and transition are taken as the clock port's")
    return 1 if missing else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"liberty_vs_signoff: could not run: {error!r}")
        sys.exit(1)
