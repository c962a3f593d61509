#!/usr/bin/env python3
"""Release 1.4.1's metal-only change as a plan of pin connections on the spare base (the specification's release 1.4
page, metal-only ECO flow).

The delta is STATUS[6] addr_error and ID revision 0x03, built from:
- base nets that already carry a needed function, each found and proved by its truth table over its whole support
  (the register port's flops), which is exhaustive and so a proof;
- spare cells, the nearest unused one of each type to the register port's flops;
- one cclk spare flop, whose cluster's clock gate opens by moving GATE to the cluster's tie-high, joined to the cclk
  scan chain by rewiring its SCD and the next member's SCD. The cluster's other flop moves its clock pin to the
  cluster's tie-low, so that it stays out of every clock and chain by its structure.

Writes the plan (one line a pin: connect INSTANCE PIN NET; newnet NAME), the delta report and the new chain map.
"""

import argparse
import math
import re
import sys
from collections import Counter, OrderedDict

import netlist_logic

PORT = "u_cclk_side.u_reg_port."
GATE_CELL = "sg13g2_slgcp_1"

# The RTL's signals that the delta reads, as functions of the register port's flops (the patched RTL's register
# port, release 1.4.1): variable names a0..a7 (addr_q), s0 s1 (state), req (req_q), we (we_q), w6 (wdata_q[6]).
ADDRESS = "(a0|a1<<1|a2<<2|a3<<3|a4<<4|a5<<5|a6<<6|a7<<7)"
REUSED = OrderedDict([
    ("not_accept", "1-((1-s0)&(1-s1)&req)"),
    ("read_load", "(1-s0)&(1-s1)&req&(1-we)"),
    ("status_decode", f"int({ADDRESS}==0x0C)"),
    ("status_clear", f"(1-s0)&(1-s1)&req&we&int({ADDRESS}==0x0C)"),
    ("read_id", f"(1-s0)&(1-s1)&req&(1-we)&int({ADDRESS}==0x00)"),
    ("a01_zero", "1-(a0|a1)"),
    ("a67_zero", "1-(a6|a7)"),
])
REGISTERS = [("a%d" % bit, f"addr_q[{bit}]") for bit in range(8)] + [
    ("s0", "state[0]"), ("s1", "state[1]"), ("req", "req_q"), ("we", "we_q"), ("w6", "wdata_q[6]")]

# The delta: name, spare cell, {pin: source}; a source is a reused signal, a register variable, a delta gate's name,
# the new flop's Q or Q_N (ae, ae_n), or a read data flop's present D net (old6, old8).
#   listed = ~a0 & ~a1 & ~a6 & ~a7 & ~(a5 & (a4 | a3 & a2)); set = accept & ~listed
#   next = set | (ae & ~(status_clear & wdata_q[6]))
#   reg_rdata[6].D gets | (read_load & status_decode & ae); reg_rdata[8].D gets | read_id
DELTA = [
    ("low_hi", "a21oi_1", {"A1": "a3", "A2": "a2", "B1": "a4"}),            # ~(a3 & a2 | a4)
    ("upper_ok", "mux2_1", {"S": "a5", "A1": "low_hi", "A0": "tie_hi"}),    # ~a5 | low_hi
    ("outer_nz", "nand2_1", {"A": "a01_zero", "B": "a67_zero"}),            # a0 | a1 | a6 | a7
    ("outer_zero", "inv_1", {"A": "outer_nz"}),
    ("set", "a21oi_1", {"A1": "outer_zero", "A2": "upper_ok", "B1": "not_accept"}),  # accept & ~listed
    ("keep_n", "nand2_1", {"A": "status_clear", "B": "w6"}),               # ~(clear of bit 6)
    ("next_n", "a21oi_1", {"A1": "ae", "A2": "keep_n", "B1": "set"}),
    ("next", "inv_1", {"A": "next_n"}),
    ("status_read_n", "nand2_1", {"A": "read_load", "B": "status_decode"}),
    ("bit6_term", "nor2_1", {"A": "status_read_n", "B": "ae_n"}),
    ("bit6_n", "nor2_1", {"A": "old6", "B": "bit6_term"}),
    ("bit6", "inv_1", {"A": "bit6_n"}),
    ("bit8_n", "nor2_1", {"A": "old8", "B": "read_id"}),
    ("bit8", "inv_1", {"A": "bit8_n"}),
]
OUTPUT_PIN = {"a21oi_1": "Y", "mux2_1": "X", "nand2_1": "Y", "inv_1": "Y", "nor2_1": "Y"}
FANOUT_LIMIT = 8
NAME = re.compile(r"^(spare_x(\d+)y(\d+))_(\w+?)_(\d+)$")


def read_places(path):
    with open(path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL).group(1)
    places = {}
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def flop(netlist, register):
    found = [name for name in netlist.instances if name.startswith(PORT + register + "$")]
    if len(found) != 1:
        sys.exit(f"meco delta: {len(found)} flops named {PORT}{register}")
    return found[0]


def table_of(variables, names, expression):
    for name in sorted(names, key=len, reverse=True):
        expression = re.sub(rf"\b{name}\b", f"v{names.index(name)}", expression)
    return netlist_logic.variable_table(variables, expression)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="the base's routed netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the base's routed DEF")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--chains", required=True, help="the base's chain map")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--miswire", action="store_true", help="bad case: the set gate's B1 on the STATUS decode instead of not-accept")
    arguments = parser.parse_args()

    netlist = netlist_logic.Netlist(arguments.netlist, netlist_logic.read_liberty(arguments.liberty))
    places = read_places(arguments.def_path)
    report = []

    # the register port's flops and their outputs, the variables of every proof
    names = [name for name, _ in REGISTERS]
    flops = {name: flop(netlist, register) for name, register in REGISTERS}
    variables = [netlist.instances[flops[name]][1]["Q"] for name in names]
    columns = netlist.columns(variables)
    allowed = set(variables)

    def fanout(net):
        return len(netlist.loads.get(net, []))

    # reused nets: every net whose table over the register port's flops equals the signal's, the one with most room
    reused = {}
    report.append("Reused base nets (each proved by its truth table over its whole support):")
    for signal, expression in REUSED.items():
        wanted = table_of(variables, names, expression)
        matches = []
        for net in netlist.driver:
            if netlist.is_cut(net):
                continue
            support = netlist.support(net, limit=len(variables))
            if not support or not support <= allowed:
                continue
            if netlist.table(net, variables, columns) == wanted:
                matches.append(net)
        usable = sorted((fanout(net), net) for net in matches if fanout(net) < FANOUT_LIMIT)
        if not usable:
            sys.exit(f"meco delta: no base net carries {signal} with room for a load ({len(matches)} found)")
        net = usable[0][1]
        reused[signal] = net
        driver = netlist.driver[net][0]
        support = sorted(names[variables.index(v)] for v in netlist.support(net))
        report.append(f"  {signal}: {net}, driven by {driver} ({netlist.instances[driver][0]}), "
                      f"{fanout(net)} loads, support {' '.join(support)}; {len(matches)} nets carry it")

    # the register port's centre, where the delta's spares are taken from
    port_flops = [name for name in netlist.instances if name.startswith(PORT) and name in places
                  and re.match(r"sg13g2_sdfrbp", netlist.instances[name][0])]
    centre = (sum(places[name][0] for name in port_flops) / len(port_flops),
              sum(places[name][1] for name in port_flops) / len(port_flops))

    # spares by type, unused in the base: an output on no net
    spares = {}
    for name, (master, pins) in netlist.instances.items():
        match = NAME.match(name)
        if not match:
            continue
        cell = match.group(4)
        outputs = [pin for pin in netlist.cells[master]["outputs"]]
        if cell == "slgcp_1" or any(pins.get(pin) for pin in outputs if cell not in ("tiehi", "tielo")):
            continue
        spares.setdefault(cell, []).append(name)

    def nearest(cell, point, domain=None):
        candidates = [name for name in spares.get(cell, []) if domain is None or domain(name)]
        if not candidates:
            sys.exit(f"meco delta: no unused spare {cell}")
        best = min(candidates, key=lambda name: (math.dist(places[name], point), name))
        spares[cell].remove(best)
        return best

    def cluster_of(name):
        return NAME.match(name).group(1)

    def cluster_net(name, pin_cell, pin):
        stem = cluster_of(name)
        tie = netlist.instances[f"{stem}_{pin_cell}_0"][1]
        return tie[pin]

    # the new flop: the cclk spare flop nearest the port; its gate's clock domain is traced to the cclk controller
    def gate_domain(name):
        stem = cluster_of(name)
        gate = f"{stem}_slgcp_1_0"
        net = netlist.instances[gate][1]["CLK"]
        for _ in range(64):
            if net not in netlist.driver:
                return None
            inst, _pin = netlist.driver[net]
            if inst == "u_occ_cclk.u_mux.u_cell":
                return "cclk"
            if inst == "u_occ_sclk.u_mux.u_cell":
                return "sclk"
            master = netlist.instances[inst][0]
            if re.match(r"sg13g2_(buf|inv)_", master):
                net = netlist.instances[inst][1]["A"]
            elif master == GATE_CELL:
                net = netlist.instances[inst][1]["CLK"]
            else:
                return None
        return None

    new_flop = nearest("sdfrbp_1", centre, lambda name: gate_domain(name) == "cclk")
    stem = cluster_of(new_flop)
    sibling = [name for name in netlist.instances if name.startswith(stem + "_sdfrbp_1_") and name != new_flop][0]
    spares["sdfrbp_1"].remove(sibling) if sibling in spares["sdfrbp_1"] else None
    gate = f"{stem}_slgcp_1_0"

    plan = []
    new_nets = []

    def connect(inst, pin, net):
        plan.append(f"connect {inst} {pin} {net}")

    def new_net(name):
        net = f"meco_{name}"
        new_nets.append(net)
        return net

    ae = new_net("addr_error")
    ae_n = new_net("addr_error_n")
    connect(new_flop, "Q", ae)
    connect(new_flop, "Q_N", ae_n)
    connect(gate, "GATE", cluster_net(new_flop, "tiehi", "L_HI"))
    connect(sibling, "CLK", cluster_net(new_flop, "tielo", "L_LO"))

    old6 = netlist.instances[flop(netlist, "reg_rdata[6]")][1]["D"]
    old8 = netlist.instances[flop(netlist, "reg_rdata[8]")][1]["D"]
    sources = dict(reused)
    sources.update({name: netlist.instances[flops[name]][1]["Q"] for name in names})
    sources.update({"ae": ae, "ae_n": ae_n, "old6": old6, "old8": old8})
    if arguments.miswire:
        sources["not_accept"] = reused["status_decode"]

    # Each gate takes the nearest unused spare of its type to the middle of its inputs' drivers and, for a gate whose
    # output goes to a flop's D pin, that flop; gates are taken in the delta's order, so that a gate's delta inputs
    # are placed before it. A reused net's driver may sit far from the port's centre (addr_q[7:6] and their decode sit
    # at the north pins), so the middle of the port's flops would leave long wires on weak drivers.
    sinks = {"next": new_flop, "bit6": flop(netlist, "reg_rdata[6]"), "bit8": flop(netlist, "reg_rdata[8]")}
    placed_at = {"ae": places[new_flop], "ae_n": places[new_flop]}

    def source_place(source):
        if source in placed_at:
            return placed_at[source]
        net = sources[source]
        if net in netlist.driver and netlist.driver[net][0] in places:
            return places[netlist.driver[net][0]]
        return None

    delta_cells = []
    targets = {}
    for name, cell, inputs in DELTA:
        points = [source_place(source) for source in inputs.values() if source != "tie_hi"]
        points = [point for point in points if point is not None]
        if name in sinks:
            points.append(places[sinks[name]])
        target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) if points else centre
        inst = nearest(cell, target)
        targets[name] = target
        placed_at[name] = places[inst]
        out = new_net(name)
        sources[name] = out
        for pin, source in inputs.items():
            if source == "tie_hi":
                net = cluster_net(inst, "tiehi", "L_HI")
                if netlist.instances[inst][1].get(pin) != net:
                    connect(inst, pin, net)
                continue
            connect(inst, pin, sources[source])
        connect(inst, OUTPUT_PIN[cell], out)
        delta_cells.append((name, cell, inst))
    connect(new_flop, "D", sources["next"])
    connect(flop(netlist, "reg_rdata[6]"), "D", sources["bit6"])
    connect(flop(netlist, "reg_rdata[8]"), "D", sources["bit8"])

    # scan: the new flop joins the cclk chain before the member nearest it
    chains = open(arguments.chains).read().split("\n")
    cclk_header = [index for index, line in enumerate(chains) if re.match(r"^chain \d+ cclk \d+$", line)]
    if len(cclk_header) != 1:
        sys.exit("meco delta: the chain map has not one cclk chain")
    head = cclk_header[0]
    members = []
    for index in range(head + 1, len(chains)):
        if chains[index].startswith("chain") or not chains[index].strip():
            break
        members.append((index, chains[index].split()[0].replace("\\", "")))
    candidates = [(math.dist(places[name], places[new_flop]), index, name) for index, name in members[1:]
                  if name in places and name in netlist.instances]
    _, next_index, next_member = min(candidates)
    scan_in = netlist.instances[next_member][1]["SCD"]
    connect(new_flop, "SCD", scan_in)
    connect(next_member, "SCD", ae)
    words = chains[head].split()
    chains[head] = f"{words[0]} {words[1]} {words[2]} {int(words[3]) + 1}"
    chains.insert(next_index, f"  {new_flop} flop rising 1")
    with open(arguments.chains_out, "w") as out:
        out.write("\n".join(chains))

    # every net that takes loads keeps the fanout limit
    added = Counter()
    for line in plan:
        _, inst, pin, net = line.split()
        master = netlist.instances[inst][0]
        if pin in netlist.cells[master]["inputs"]:
            added[net] += 1
    # tie nets are constants, which the timer's fanout check leaves out
    for net, count in added.items():
        if net in new_nets or netlist.constant(net) is not None:
            continue
        if fanout(net) + count > FANOUT_LIMIT:
            sys.exit(f"meco delta: {net} would drive {fanout(net) + count} pins, over {FANOUT_LIMIT}")

    with open(arguments.plan, "w") as out:
        out.write("# release 1.4.1's metal-only change: written by scripts/meco_delta.py\n")
        for net in new_nets:
            out.write(f"newnet {net}\n")
        out.write("\n".join(plan) + "\n")

    counts = Counter(cell for _, cell, _ in delta_cells)
    report.append("")
    report.append(f"Delta before mapping: 1 flop and {len(DELTA)} gates "
                  f"({', '.join(f'{count} {cell}' for cell, count in sorted(counts.items()))}).")
    report.append(f"New flop: {new_flop} (cclk), its gate {gate} opened by GATE on the cluster's tie-high; "
                  f"{sibling} takes its clock pin on the cluster's tie-low.")
    report.append(f"Scan: {new_flop} joins the cclk chain before {next_member}.")
    report.append(f"Register port centre: ({centre[0]:.1f}, {centre[1]:.1f}) um.")
    report.append("")
    report.append("Delta cell by cell (function, spare, tile, distance from the middle of its inputs and sink):")
    for name, cell, inst in delta_cells:
        match = NAME.match(inst)
        report.append(f"  {name}: {cell} {inst} tile ({int(match.group(2))}, {int(match.group(3))}), "
                      f"{math.dist(places[inst], targets[name]):.1f} um")
    match = NAME.match(new_flop)
    report.append(f"  addr_error: sdfrbp_1 {new_flop} tile ({int(match.group(2))}, {int(match.group(3))}), "
                  f"{math.dist(places[new_flop], centre):.1f} um from the register port's centre")
    report.append("")
    report.append(f"Pins rewired: {len(plan)}; new nets: {len(new_nets)}.")
    left = Counter({cell: len(names_left) for cell, names_left in spares.items()})
    report.append("Spares left unused by type: " + ", ".join(f"{cell} {count}" for cell, count in sorted(left.items())))
    with open(arguments.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
