#!/usr/bin/env python3
"""Find the registers whose fan-in cones changed between a routed netlist and a new synthesis, and plan the ECO.

Both netlists are cut at their registers, latches, macros and ports. Every cut point and every endpoint (a
register's or macro's input pin, an output port) is named alike in both, so that one and-inverter graph holds
the two. An endpoint whose two nodes are one node is unchanged. Otherwise random words look for a difference,
and where none shows, a SAT proof in yosys decides.
"""

import argparse
import itertools
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

FANOUT_LIMIT = 8
SIM_ROUNDS = 8
SIM_WIDTH = 256


# Liberty: pin directions, output functions, and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        for line in open(path):
            line = re.sub(r"/\*.*?\*/", "", line)
            head = re.match(r"\s*(\w+)\s*\(\s*\"?([^)\"]*?)\"?\s*\)\s*\{", line)
            if head:
                kind, name = head.group(1), head.group(2).strip()
                stack.append((kind, name))
                if kind == "cell":
                    cell = {"pins": {}, "functions": {}, "sequential": False, "clock_pins": set()}
                    cells[name] = cell
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell["sequential"] = True
                rest = line[head.end():]
                for _ in range(rest.count("{")):
                    stack.append(("", ""))
                for _ in range(rest.count("}")):
                    stack.pop()
                continue
            kinds = [kind for kind, _ in stack]
            if cell is not None and kinds[-1:] and kinds[-1] in ("pin", "bus") and kinds.count("pin") + kinds.count("bus") == 1:
                pin = stack[-1][1]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", line)
                if direction:
                    cell["pins"][pin] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", line)
                if function:
                    cell["functions"][pin] = function.group(1)
                if re.search(r"\bclock\s*:\s*\"?true", line):
                    cell["clock_pins"].add(pin)
            if cell is not None and "clock_gating_integrated_cell" in line:
                cell["sequential"] = True
            for _ in range(line.count("{")):
                stack.append(("", ""))
            for _ in range(line.count("}")):
                kind, _ = stack.pop()
                if kind == "cell":
                    cell = None
    for cell in cells.values():
        for function in cell["functions"].values():
            if re.search(r"\bI?QN?\b|\bint_", function):
                cell["sequential"] = True
    return cells


# flat gate-level Verilog: ports, and instances with their pin connections bit by bit
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:]")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    width, _, value = token.partition("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


def read_verilog(path):
    words = tokens_of(open(path).read())
    position = 0
    ports = {}
    widths = {}
    instances = {}
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}

    def name_at(index):
        word = words[index]
        return word[1:] if word.startswith("\\") else word

    def expression(index):
        """Bits of an expression, MSB first, and the index after it."""
        word = words[index]
        if word == "{":
            bits = []
            index += 1
            while words[index] != "}":
                part, index = expression(index)
                bits += part
                if words[index] == ",":
                    index += 1
            return bits, index + 1
        if "'" in word:
            return constant_bits(word), index + 1
        name = name_at(index)
        index += 1
        if index < len(words) and words[index] == "[":
            if words[index + 2] == "]":
                return [f"{name}[{words[index + 1]}]"], index + 3
            high, low = int(words[index + 1]), int(words[index + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index + 5
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
        return [name], index

    while position < len(words):
        word = words[position]
        if word in ("input", "output", "inout", "wire"):
            position += 1
            bounds = None
            if words[position] == "[":
                bounds = (int(words[position + 1]), int(words[position + 3]))
                position += 5
            while words[position] != ";":
                if words[position] != ",":
                    name = name_at(position)
                    if bounds:
                        widths[name] = bounds
                    if word != "wire":
                        ports[name] = (word, bounds)
                position += 1
            position += 1
        elif word == "module":
            while words[position] != ";":
                position += 1
            position += 1
        elif word == "endmodule":
            position += 1
        elif word not in keywords and position + 2 < len(words) and words[position + 2] == "(":
            master = word
            name = name_at(position + 1)
            position += 3
            pins = {}
            while words[position] != ")":
                if words[position] == ".":
                    pin = words[position + 1]
                    position += 3
                    if words[position] == ")":
                        bits = []
                    else:
                        bits, position = expression(position)
                    pins[pin] = bits
                    position += 1
                else:
                    position += 1
            position += 2
            instances[name] = (master, pins)
        else:
            position += 1
    port_bits = {}
    for name, (direction, bounds) in ports.items():
        if bounds:
            high, low = bounds
            step = -1 if high >= low else 1
            for bit in range(high, low + step, step):
                port_bits[f"{name}[{bit}]"] = direction
        else:
            port_bits[name] = direction
    return port_bits, instances


# and-inverter graph with structural hashing; literal = 2 * node + complement, node 0 is constant false
class Graph:
    def __init__(self):
        self.fanins = [None]
        self.inputs = {}
        self.input_names = {}
        self.table = {}

    def input(self, name):
        if name not in self.inputs:
            self.inputs[name] = 2 * len(self.fanins)
            self.input_names[len(self.fanins)] = name
            self.fanins.append(None)
        return self.inputs[name]

    def conj(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0:
            return 0
        if a == 1:
            return b
        if a == b:
            return a
        if a ^ 1 == b:
            return 0
        key = (a, b)
        if key not in self.table:
            self.table[key] = 2 * len(self.fanins)
            self.fanins.append(key)
        return self.table[key]

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))


def compile_function(text):
    """A Liberty function as a procedure of (graph, pin literals)."""
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&|+^]", text)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def atom():
        word = take()
        if word == "!":
            inner = atom()
            node = ("not", inner)
        elif word == "(":
            node = disjunction()
            take()
        elif word in ("0", "1"):
            node = ("const", int(word))
        else:
            node = ("pin", word)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = atom()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, atom())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()

    def evaluate(graph, pins, node=tree):
        kind = node[0]
        if kind == "pin":
            return pins[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return evaluate(graph, pins, node[1]) ^ 1
        a = evaluate(graph, pins, node[1])
        b = evaluate(graph, pins, node[2])
        return {"and": graph.conj, "or": graph.disj, "xor": graph.xor}[kind](a, b)

    return evaluate


class Netlist:
    """One flat netlist over the shared graph: drivers, loads and the literal of every net."""

    def __init__(self, path, cells, graph, side):
        self.side = side
        self.ports, self.instances = read_verilog(path)
        self.cells = cells
        self.graph = graph
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads[port].append(("PORT", port))
        for name, (master, pins) in self.instances.items():
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    if net.startswith("1'b"):
                        continue
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if self.direction(master, pin) == "output":
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
        self.literal = {}

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            sys.exit(f"no Liberty cell {master}")
        found = cell["pins"].get(pin)
        if found is None:
            sys.exit(f"no direction for {master}/{pin}")
        return found

    def is_cut(self, master):
        cell = self.cells[master]
        return cell["sequential"] or not cell["functions"]

    def pin_net(self, inst, pin_bit):
        master, pins = self.instances[inst]
        match = re.match(r"^(\w+)\[(\d+)\]$", pin_bit)
        if pin_bit in pins:
            bits = pins[pin_bit]
            return bits[0] if bits else None
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            return bits[len(bits) - 1 - int(match.group(2))]
        return None

    def net_literal(self, net):
        """The net's literal, built without recursion, since cones run hundreds of gates deep."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.literal:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.literal[current] = int(current[-1])
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.literal[current] = self.graph.input(f"undriven:{self.side}:{current}")
                stack.pop()
                continue
            inst, pin = driver
            if inst == "PORT":
                self.literal[current] = self.graph.input(f"port:{pin}")
                stack.pop()
                continue
            master, pins = self.instances[inst]
            if self.is_cut(master):
                self.literal[current] = self.graph.input(f"cut:{inst}/{pin}")
                stack.pop()
                continue
            function = self.cells[master]["compiled"][pin]
            inputs = {name: (bits[0] if bits else "1'b0") for name, bits in pins.items()
                      if self.direction(master, name) != "output"}
            missing = [n for n in inputs.values() if n not in self.literal]
            if missing:
                stack.extend(missing)
                continue
            self.literal[current] = function(self.graph, {name: self.literal[n] for name, n in inputs.items()})
            stack.pop()
        return self.literal[net]

    def endpoints(self, skip):
        """Endpoint name -> net: input pins of cut cells, and output ports."""
        found = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_cut(master) or "output" not in self.cells[master]["pins"].values():
                continue
            for pin, bits in pins.items():
                if self.direction(master, pin) == "output":
                    continue
                for index, net in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    key = f"{name}/{pin_bit}"
                    if not skip(master, pin_bit, key):
                        found[key] = net
        for port, direction in self.ports.items():
            if direction == "output" and not skip(None, port, f"port:{port}"):
                found[f"port:{port}"] = port
        return found


def simulate(graph, rounds, width, seed):
    """Random words on every input; the value of every node, as integers of width bits, for each round."""
    generator = random.Random(seed)
    mask = (1 << width) - 1
    results = []
    for _ in range(rounds):
        values = [0] * len(graph.fanins)
        for node in range(1, len(graph.fanins)):
            fanins = graph.fanins[node]
            if fanins is None:
                values[node] = generator.getrandbits(width)
            else:
                a, b = fanins
                va = values[a >> 1] ^ (mask if a & 1 else 0)
                vb = values[b >> 1] ^ (mask if b & 1 else 0)
                values[node] = va & vb
        results.append(values)
    return results, mask


def value_of(values, mask, literal):
    return values[literal >> 1] ^ (mask if literal & 1 else 0)


def prove_equal(graph, pairs, work):
    """Prove each (key, a, b) equal with ABC: one miter, fraiged, then a SAT call on each output left."""
    if not pairs:
        return set(), set()
    needed = set()
    stack = [lit >> 1 for _, a, b in pairs for lit in (a, b)]
    while stack:
        node = stack.pop()
        if node in needed or node == 0:
            continue
        needed.add(node)
        if graph.fanins[node] is not None:
            stack.extend(lit >> 1 for lit in graph.fanins[node])
    inputs = sorted(node for node in needed if graph.fanins[node] is None)
    ands = sorted(node for node in needed if graph.fanins[node] is not None)
    index = {0: 0}
    for k, node in enumerate(inputs + ands, 1):
        index[node] = k

    def renumber(literal):
        return 2 * index[literal >> 1] + (literal & 1)

    lines = []
    next_var = len(inputs) + len(ands) + 1
    outputs = []
    xors = []
    # each output is a ^ b, as three and gates
    for _, a, b in pairs:
        ra, rb = renumber(a), renumber(b)
        x, y, z = next_var, next_var + 1, next_var + 2
        next_var += 3
        xors += [(2 * x, ra, rb ^ 1), (2 * y, ra ^ 1, rb), (2 * z, 2 * x + 1, 2 * y + 1)]
        outputs.append(2 * z + 1)
    # binary AIGER: inputs first, then the and gates in order, each as two deltas
    body = bytearray()

    def varint(value):
        while value >= 0x80:
            body.append((value & 0x7F) | 0x80)
            value >>= 7
        body.append(value)

    gates = [(2 * index[node], renumber(graph.fanins[node][0]), renumber(graph.fanins[node][1])) for node in ands] + xors
    for lhs, a, b in gates:
        high, low = max(a, b), min(a, b)
        varint(lhs - high)
        varint(high - low)
    total = next_var - 1
    header = f"aig {total} {len(inputs)} 0 {len(outputs)} {len(gates)}\n" + "".join(f"{o}\n" for o in outputs)
    source = Path(work) / "miter.aig"
    source.write_bytes(header.encode() + bytes(body))
    reduced = Path(work) / "reduced.aig"
    script = f"read_aiger {source}; strash; fraig -C 100000; write_aiger -s {reduced}"
    result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
    if result.returncode != 0 or not reduced.exists():
        sys.exit(f"ABC failed on the miter: {result.stdout[-400:]} {result.stderr[-400:]}")
    with open(reduced, "rb") as aig:
        header = aig.readline().split()
        latches, count = int(header[3]), int(header[4])
        for _ in range(latches):
            aig.readline()
        reduced_outputs = [int(aig.readline()) for _ in range(count)]
    if count != len(pairs):
        sys.exit(f"ABC gave {count} outputs for {len(pairs)}")
    proven, failed = set(), set()
    for k, (key, _, _) in enumerate(pairs):
        if reduced_outputs[k] == 0:
            proven.add(key)
            continue
        script = f"read_aiger {reduced}; cone -O {k}; strash; sat -C 0"
        result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
        if "UNSATISFIABLE" in result.stdout:
            proven.add(key)
        elif "SATISFIABLE" in result.stdout:
            failed.add(key)
        else:
            sys.exit(f"proof of {key} undecided: {result.stdout[-400:]}")
    return proven, failed


# placement views of the release: component places and cell sizes
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def_places(path):
    places = {}
    units = 1000
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "COMPONENTS":
            section = "COMPONENTS"
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            break
        elif section and words[0] == "-":
            match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                places[words[1].replace("\\", "")] = (words[2], int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "domain": words[2], "length": int(words[3]), "members": []})
        else:
            chains[-1]["members"].append([words[0].replace("\\", ""), words[1], words[2], int(words[3]), line.rstrip("\n")])
    return chains


def read_scan_settings(path):
    text = open(path).read()
    body = re.search(r"set scan_twin \[dict create(.*?)\]", text, re.S).group(1)
    words = body.replace("\\", " ").split()
    twins = dict(zip(words[0::2], words[1::2]))
    unscanned = re.search(r"set unscanned_pattern \{([^}]*)\}", text).group(1)
    return twins, unscanned


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="the release's routed netlist")
    parser.add_argument("--release-def", help="the release's routed DEF")
    parser.add_argument("--release-chains", help="the release's chain map")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--reach", type=float, default=None, help="clock leaf reach in um, default from the tree")
    parser.add_argument("--plan", help="edit plan for the layout stage")
    parser.add_argument("--chains", help="the ECO's chain map")
    parser.add_argument("--changes-only", action="store_true", help="report the changed registers and stop")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    for cell in cells.values():
        cell["compiled"] = {pin: compile_function(text) for pin, text in cell["functions"].items()}
    twins, unscanned = read_scan_settings(args.settings)
    prefix = args.prefix
    report = []

    graph = Graph()
    old = Netlist(args.release, cells, graph, "release")
    new = Netlist(args.new, cells, graph, "new")

    # scan pins and scan ports carry the chains, which the stitch below owns
    def skip(master, pin, key):
        if master is not None and master.startswith("sg13g2_sdf") and pin in ("SCD", "SCE"):
            return True
        if master == "bpr_acc_col" and pin == "scan_in":
            return True
        return key.startswith("port:scan_out")

    old_ends = old.endpoints(skip)
    new_ends = new.endpoints(skip)
    old_lits = {key: old.net_literal(net) for key, net in old_ends.items()}
    new_lits = {key: new.net_literal(net) for key, net in new_ends.items()}
    for net in list(old.driver) + list(old.loads):
        old.net_literal(net)

    old_regs = {name for name, (master, _) in old.instances.items() if old.is_cut(master) and cells[master]["functions"]}
    new_regs = {name for name, (master, _) in new.instances.items() if new.is_cut(master) and cells[master]["functions"]}
    added_regs = sorted(new_regs - old_regs)
    removed_regs = sorted(old_regs - new_regs)
    for inst in new.instances:
        if inst not in old.instances and inst not in new_regs and new.is_cut(new.instances[inst][0]):
            sys.exit(f"new macro {inst}: an ECO adds no macro")

    # endpoints of both whose nodes differ, judged by simulation and then by proof
    common = sorted(set(old_ends) & set(new_ends))
    candidates = [key for key in common if old_lits[key] != new_lits[key]]
    values, mask = simulate(graph, SIM_ROUNDS, SIM_WIDTH, 1)
    differs = {}
    for key in candidates:
        for round_values in values:
            a = value_of(round_values, mask, old_lits[key])
            b = value_of(round_values, mask, new_lits[key])
            if a != b:
                differs[key] = "differs in function (random simulation found an input that tells them apart)"
                break
    to_prove = [(key, old_lits[key], new_lits[key]) for key in candidates if key not in differs]
    print(f"endpoints: {len(candidates)} differ in structure, {len(differs)} of them in simulation", file=sys.stderr)
    with tempfile.TemporaryDirectory() as work:
        proven, failed = prove_equal(graph, to_prove, work)
    for key in failed:
        differs[key] = "differs in function (SAT found an input that tells them apart)"
    report.append(f"endpoints: {len(old_ends)} in the release, {len(new_ends)} in the new netlist, {len(common)} in both")
    report.append(f"endpoints: {len(common) - len(candidates)} equal by structure, {len(proven)} proven equal by SAT, "
                  f"{len(differs)} differ")
    for key in sorted(set(old_ends) - set(new_ends)):
        inst = key.split("/")[0]
        if inst not in removed_regs:
            sys.exit(f"endpoint {key} is gone from the new netlist while its cell stays")
    for key in sorted(set(new_ends) - set(old_ends)):
        inst = key.split("/")[0]
        if inst not in added_regs:
            sys.exit(f"endpoint {key} is new while its cell is not")

    changed = defaultdict(list)
    for key, reason in differs.items():
        inst, pin = key.split("/", 1) if not key.startswith("port:") else (key, "")
        changed[inst].append((pin, reason))
    report.append("changed:")
    for inst in added_regs:
        report.append(f"  {inst}: new register ({new.instances[inst][0]})")
    for inst in sorted(changed):
        pins = ", ".join(f"{pin}" for pin, _ in changed[inst])
        report.append(f"  {inst}: {pins} {changed[inst][0][1]}")
    for inst in removed_regs:
        report.append(f"  {inst}: removed by the patch")

    if args.changes_only:
        Path(args.report).write_text("\n".join(report) + "\n")
        print("\n".join(report))
        return

    # endpoints to drive from new cones: every input of an added register, and every changed endpoint
    targets = []
    for inst in added_regs:
        for key in sorted(new_ends):
            if key.startswith(inst + "/"):
                targets.append(key)
    targets += sorted(differs)

    # nets of the release by literal, for the joins
    nets_of_literal = defaultdict(list)
    for net, literal in old.literal.items():
        if net in old.driver and not net.startswith("1'b"):
            nets_of_literal[literal].append(net)

    new_fanout = {net: len(loads) for net, loads in new.loads.items()}

    def is_clock_pin(master, pin):
        return pin in cells[master]["clock_pins"] or pin in ("CLK", "GATE_CLK")

    # a net is joined rather than copied where the release carries its function and it fans out past the
    # limit, so that the release has a tree for it (clock, reset, scan enable); cut points are always joined
    def joined(net, clock):
        literal = new.net_literal(net)
        driver = new.driver.get(net)
        if driver is not None and driver[0] != "PORT" and driver[0] in added_regs:
            return False
        if driver is None or driver[0] == "PORT" or new.is_cut(new.instances[driver[0]][0]):
            return True
        if literal in nets_of_literal and (clock or new_fanout.get(net, 0) > FANOUT_LIMIT):
            return True
        return False

    cone_cells = set()
    cone_nets = set()
    joins = []
    stack = []
    for key in targets:
        if key.startswith("port:"):
            sys.exit(f"{key}: an output port's cone changed; the ECO takes register and macro cones only")
        inst, pin = key.split("/", 1)
        net = new.pin_net(inst, pin)
        master = new.instances[inst][0]
        clock = is_clock_pin(master, pin)
        if joined(net, clock):
            joins.append((inst, pin, net, clock))
        else:
            cone_nets.add(net)
            stack.append(net)
    while stack:
        net = stack.pop()
        inst, pin = new.driver[net]
        if inst in cone_cells or inst in added_regs:
            continue
        cone_cells.add(inst)
        master, pins = new.instances[inst]
        for name, bits in pins.items():
            if new.direction(master, name) == "output":
                for bit in bits:
                    cone_nets.add(bit)
                continue
            for bit in bits:
                if bit.startswith("1'b"):
                    sys.exit(f"{inst}/{name}: a constant pin in a cone")
                if joined(bit, False):
                    joins.append((inst, name, bit, False))
                elif bit not in cone_nets:
                    cone_nets.add(bit)
                    stack.append(bit)
    # the added registers' outputs are new nets too
    for inst in added_regs:
        master, pins = new.instances[inst]
        for name, bits in pins.items():
            if new.direction(master, name) == "output":
                cone_nets.update(bits)

    # release places, for targets and joins
    places = read_def_places(args.release_def)
    sizes = read_lef_sizes(args.lef)

    def center(inst):
        master, x, y = places[inst]
        width, height = sizes.get(master, (0.0, 0.0))
        return (x + width / 2, y + height / 2)

    port_places = {}
    section = None
    for line in open(args.release_def):
        words = line.split()
        if words[:1] == ["PINS"]:
            section = "PINS"
            pin = None
        elif words[:2] == ["END", "PINS"]:
            break
        elif section == "PINS":
            if words[:1] == ["-"]:
                pin = words[1].replace("\\", "")
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and pin:
                port_places[pin] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)

    def old_pin_place(inst):
        if inst == "PORT":
            return None
        return center(inst) if inst in places else None

    # placement targets of the new cells: each moves to the mean of its nets' other pins, fixed pins held
    new_cells = sorted(cone_cells) + added_regs
    net_members = defaultdict(list)
    fixed_points = defaultdict(list)
    for inst in new_cells:
        master, pins = new.instances[inst]
        for name, bits in pins.items():
            for bit in bits:
                if bit in cone_nets:
                    net_members[bit].append(inst)
    for inst, pin, net, clock in joins:
        if clock or new_fanout.get(net, 0) > FANOUT_LIMIT:
            continue
        driver = new.driver.get(net)
        if driver and driver[0] in old.instances and driver[0] in places:
            fixed_points[inst].append(center(driver[0]))
        elif driver and driver[0] == "PORT" and driver[1] in port_places:
            fixed_points[inst].append(port_places[driver[1]])
    for key in targets:
        inst, pin = key.split("/", 1)
        if inst in old.instances and inst in places:
            net = new.pin_net(inst, pin)
            if net in cone_nets:
                fixed_points[new.driver[net][0]].append(center(inst))
    # loads of added registers' outputs among the release's cells
    for inst in added_regs:
        q_nets = [bit for name, bits in new.instances[inst][1].items()
                  if new.direction(new.instances[inst][0], name) == "output" for bit in bits]
        for net in q_nets:
            for load, _ in new.loads.get(net, []):
                if load in old.instances and load in places and load not in new_cells:
                    fixed_points[inst].append(center(load))
    spine = [center(inst) for inst in places if inst in old_regs]
    mean_all = (sum(p[0] for p in spine) / len(spine), sum(p[1] for p in spine) / len(spine))
    position = {}
    for inst in new_cells:
        points = fixed_points[inst]
        position[inst] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) if points else None
    for inst in new_cells:
        if position[inst] is None:
            position[inst] = mean_all
    for _ in range(200):
        moved = {}
        for inst in new_cells:
            points = list(fixed_points[inst])
            master, pins = new.instances[inst]
            for name, bits in pins.items():
                for bit in bits:
                    for other in net_members.get(bit, []):
                        if other != inst:
                            points.append(position[other])
            if points:
                moved[inst] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            else:
                moved[inst] = position[inst]
        position = moved

    # sweep: cells of the release whose outputs nothing live reads once the endpoints have moved
    rewired = [(inst, pin, old.pin_net(inst, pin)) for inst, pin in (key.split("/", 1) for key in sorted(differs))]
    removed = set(removed_regs)
    moved_pins = {(inst, pin) for inst, pin, _ in rewired}
    pending = [net for _, _, net in rewired]
    for inst in removed_regs:
        master, pins = old.instances[inst]
        for name, bits in pins.items():
            pending += [bit for bit in bits if not bit.startswith("1'b")]

    def live_loads(net):
        count = 0
        for load, pin in old.loads.get(net, []):
            if load == "PORT":
                count += 1
            elif load in removed or (load, pin) in moved_pins:
                continue
            elif old.instances[load][0].startswith("sg13g2_antenna"):
                continue
            else:
                count += 1
        return count

    swept = []
    while pending:
        net = pending.pop()
        driver = old.driver.get(net)
        if driver is None or driver[0] == "PORT" or driver[0] in removed:
            continue
        inst = driver[0]
        master, pins = old.instances[inst]
        if old.is_cut(master):
            continue
        outputs = [bit for name, bits in pins.items() if old.direction(master, name) == "output" for bit in bits]
        if any(live_loads(bit) for bit in outputs):
            continue
        removed.add(inst)
        swept.append(inst)
        for name, bits in pins.items():
            if old.direction(master, name) != "output":
                pending += [bit for bit in bits if not bit.startswith("1'b")]
    # antenna diodes on nets that lost every other pin go with them
    dead_nets = set()
    for inst in swept + removed_regs:
        master, pins = old.instances[inst]
        for name, bits in pins.items():
            for bit in bits:
                if bit.startswith("1'b"):
                    continue
                if old.direction(master, name) == "output" and live_loads(bit) == 0:
                    dead_nets.add(bit)
    for net in sorted(dead_nets):
        for load, pin in old.loads.get(net, []):
            if load != "PORT" and old.instances[load][0].startswith("sg13g2_antenna") and load not in removed:
                removed.add(load)
                swept.append(load)
    # joins: the nearest net of the release with the same literal and room under the fanout limit
    old_load_count = {net: sum(1 for load, pin in loads if load not in removed and (load, pin) not in moved_pins)
                      for net, loads in old.loads.items()}

    def net_points(net):
        points = []
        driver = old.driver.get(net)
        if driver and driver[0] != "PORT" and driver[0] in places:
            points.append(center(driver[0]))
        for load, _ in old.loads.get(net, []):
            if load != "PORT" and load in places:
                points.append(center(load))
        return points

    def is_leaf(net):
        for load, pin in old.loads.get(net, []):
            if load == "PORT":
                return False
            master = old.instances[load][0]
            if not old.is_cut(master) and not master.startswith("sg13g2_antenna"):
                return False
        return True

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # the reach of a leaf: the tree's own widest leaf span, from driver to its farthest sink, at the 90th percentile
    leaf_spans = defaultdict(list)
    for net, literal in old.literal.items():
        driver = old.driver.get(net)
        if not driver or driver[0] == "PORT":
            continue
        loads = old.loads.get(net, [])
        if not loads or not all(l != "PORT" and is_clock_pin(old.instances[l][0], p) for l, p in loads):
            continue
        if driver[0] in places:
            origin = center(driver[0])
            leaf_spans[literal].append(max(distance(origin, center(l)) for l, _ in loads if l in places))

    def reach_of(literal):
        if args.reach is not None:
            return args.reach
        spans = sorted(leaf_spans.get(literal, []))
        return spans[int(0.9 * (len(spans) - 1))] if spans else 0.0

    added_loads = defaultdict(int)
    join_nets = {}
    join_cells = []
    plan_connects = []
    exceptions = []
    join_lines = []

    def room_of(candidate):
        return FANOUT_LIMIT - old_load_count.get(candidate, 0) - added_loads[candidate]

    # a signal whose copies lack room for all its new loads feeds them through new buffers, a buffer for each 8
    data_groups = defaultdict(list)
    for inst, pin, net, clock in joins:
        driver = new.driver.get(net)
        if clock or (driver and driver[0] in added_regs):
            continue
        data_groups[new.net_literal(net)].append((inst, pin, net))
    for literal, loads in sorted(data_groups.items()):
        copies = [c for c in nets_of_literal.get(literal, []) if not c.startswith("1'b") and net_points(c)]
        if sum(max(room_of(c), 0) for c in copies) >= len(loads):
            continue
        wanted = -(-len(loads) // FANOUT_LIMIT)
        for group in range(wanted):
            members = loads[group::wanted]
            points = [position[i] if i in position else center(i) for i, _, _ in members]
            here = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            choices = [(min(distance(here, p) for p in net_points(c)), c) for c in copies if room_of(c) > 0]
            if not choices:
                print("\n".join(report), file=sys.stderr)
                sys.exit(f"{members[0][2]}: no copy in the release has room for a buffer")
            gap, source = min(choices)
            added_loads[source] += 1
            name = f"{prefix}join_buf_{len(join_cells)}"
            join_cells.append((name, here, source))
            join_nets.setdefault(literal, []).append((name + "_net", here))
            join_lines.append(f"  {members[0][2]}: every copy is near its fanout limit; buffer {name} from {source} "
                              f"serves {len(members)} new pins")

    for inst, pin, net, clock in joins:
        literal = new.net_literal(net)
        driver = new.driver.get(net)
        here = position[inst] if inst in position else center(inst)
        if driver and driver[0] in added_regs:
            continue
        choices = []
        for candidate in ([] if literal in join_nets else nets_of_literal.get(literal, [])):
            if candidate.startswith("1'b"):
                continue
            if clock and not is_leaf(candidate):
                continue
            count = old_load_count.get(candidate, 0) + added_loads[candidate]
            if count >= FANOUT_LIMIT:
                continue
            points = net_points(candidate)
            if not points:
                continue
            choices.append((min(distance(here, p) for p in points), candidate, count))
        for candidate, point in join_nets.get(literal, []):
            count = added_loads[candidate]
            if count < FANOUT_LIMIT:
                choices.append((distance(here, point), candidate, count))
        if not choices:
            print("\n".join(report), file=sys.stderr)
            sys.exit(f"{inst}/{pin}: no net of the release carries {net} with room under the fanout limit")
        choices.sort()
        gap, chosen, count = choices[0]
        if clock:
            reach = reach_of(literal)
            if gap > reach:
                exceptions.append((inst, pin, chosen, gap, reach))
                continue
            join_lines.append(f"  {inst}/{pin}: clock leaf {chosen}, {count} pins before, {count + 1} after, "
                              f"{gap:.1f} um from its nearest pin (reach {reach:.1f} um)")
            plan_connects.append(("clock", inst, pin, chosen))
        else:
            if count >= FANOUT_LIMIT:
                sys.exit(f"{inst}/{pin}: {chosen} already drives {count} pins")
            plan_connects.append(("join", inst, pin, chosen))
            if new_fanout.get(net, 0) > FANOUT_LIMIT:
                join_lines.append(f"  {inst}/{pin}: tree leaf {chosen}, {count} pins before, {count + 1} after, {gap:.1f} um")
        added_loads[chosen] += 1
    # flops with no leaf in reach share one new leaf buffer for each clock, on a net that feeds the tree's leaf buffers
    leaf_groups = defaultdict(list)
    for item in exceptions:
        leaf_groups[new.net_literal(new.pin_net(item[0], item[1]))].append(item)
    leaf_drivers = {}
    for net, literal in old.literal.items():
        driver = old.driver.get(net)
        if driver and driver[0] != "PORT" and is_leaf(net) and old.loads.get(net):
            leaf_drivers[driver[0]] = net
    for k, (literal, items) in enumerate(sorted(leaf_groups.items())):
        if len(items) > FANOUT_LIMIT:
            sys.exit(f"{len(items)} flops out of reach of a leaf on one clock; one leaf buffer drives {FANOUT_LIMIT}")
        points = [position[inst] for inst, _, _, _, _ in items]
        here = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        choices = []
        for candidate in nets_of_literal.get(literal, []):
            feeds_leaves = any(load in leaf_drivers for load, _ in old.loads.get(candidate, []))
            count = old_load_count.get(candidate, 0) + added_loads[candidate]
            points = net_points(candidate)
            if feeds_leaves and count < FANOUT_LIMIT and points:
                choices.append((min(distance(here, p) for p in points), candidate, count))
        if not choices:
            sys.exit("no net of the tree that feeds its leaf buffers has room for a new leaf buffer")
        gap, source, count = min(choices)
        sample = next(load for load, _ in old.loads[source] if load in leaf_drivers)
        master = old.instances[sample][0]
        name = f"{prefix}clock_leaf_{k}"
        added_loads[source] += 1
        plan_leaf = (name, master, here, source, [(inst, pin) for inst, pin, _, _, _ in items])
        join_cells.append(plan_leaf)
        nearest = min(items, key=lambda item: item[3])
        report.append(f"exception: clock leaf buffer {name} ({master}) on {source} ({count} pins before, {count + 1} after, "
                      f"{gap:.1f} um off), for {len(items)} flops; reason: no leaf of their clock with fewer than "
                      f"{FANOUT_LIMIT} pins lies within {nearest[4]:.1f} um (the tree's 90th percentile leaf span), the "
                      f"nearest with room, {nearest[2]}, lies {nearest[3]:.1f} um off")
        for inst, pin, _, _, _ in items:
            join_lines.append(f"  {inst}/{pin}: new leaf {name}_net, 0 pins before, {len(items)} after")

    # cone nets and cells get the prefix; added registers keep their names, as every synthesis keeps them
    def new_net_name(net):
        return prefix + net

    def new_cell_name(inst):
        return inst if inst in added_regs else prefix + inst

    plan = []
    for inst in removed_regs:
        plan.append(f"remove {escape(inst)} sweep")
    for net in sorted(cone_nets):
        plan.append(f"net {escape(new_net_name(net))}")
    for inst in new_cells:
        master, pins = new.instances[inst]
        kind = "cone"
        if inst in added_regs:
            if master in twins and not re.fullmatch(unscanned.replace("*", ".*"), inst):
                master = twins[master]
                kind = "scan"
        x, y = position[inst]
        plan.append(f"cell {escape(new_cell_name(inst))} {master} {kind} {x:.3f} {y:.3f}")
        for name, bits in pins.items():
            for index, bit in enumerate(bits):
                if bit in cone_nets:
                    pin_bit = name if len(bits) == 1 else f"{name}[{len(bits) - 1 - index}]"
                    plan.append(f"connect {escape(new_cell_name(inst))} {pin_bit} {escape(new_net_name(bit))}")
    for item in join_cells:
        if len(item) == 3:
            name, (x, y), source = item
            plan.append(f"net {name}_net")
            plan.append(f"cell {name} sg13g2_buf_1 cone {x:.3f} {y:.3f}")
            plan.append(f"connect {name} A {escape(source)}")
            plan.append(f"connect {name} X {name}_net")
        else:
            name, master, (x, y), source, pins = item
            plan.append(f"net {name}_net")
            plan.append(f"cell {name} {master} clock_leaf {x:.3f} {y:.3f}")
            plan.append(f"connect {name} A {escape(source)}")
            plan.append(f"connect {name} X {name}_net")
            for inst, pin in pins:
                plan.append(f"connect {escape(new_cell_name(inst))} {pin} {name}_net")
    for kind, inst, pin, chosen in plan_connects:
        plan.append(f"connect {escape(new_cell_name(inst))} {pin} {escape(chosen)}")
    # changed endpoints of kept cells move to the new cones
    for key in sorted(differs):
        inst, pin = key.split("/", 1)
        net = new.pin_net(inst, pin)
        if net in cone_nets:
            plan.append(f"connect {escape(inst)} {pin} {escape(new_net_name(net))}")

    for inst in swept:
        plan.append(f"remove {escape(inst)} sweep")

    # scan: each added scan flop goes into a chain of its own domain, one flop a chain, shortest chains first
    chains = read_chains(args.release_chains)
    chain_of_clock = {}
    for chain in chains:
        for name, kind, edge, size, _ in chain["members"]:
            if kind == "flop" and name in old.instances:
                literal = old.net_literal(old.pin_net(name, "CLK"))
                chain_of_clock.setdefault((literal, edge), set()).add(chain["domain"])
    scan_lines = []
    taken = set()

    def insertion_cost(inst, chain, edge):
        here = position[inst]
        best = None
        members = chain["members"]
        for k in range(len(members) - 1):
            a, b = members[k], members[k + 1]
            if a[1] != "flop" or b[1] != "flop" or a[0] in removed or b[0] in removed:
                continue
            if edge == "rising" and (a[2], b[2]) != ("rising", "rising"):
                continue
            if edge == "falling" and a[2] != "falling":
                continue
            pa = position[a[0]] if a[0] in position else center(a[0])
            pb = position[b[0]] if b[0] in position else center(b[0])
            cost = distance(pa, here) + distance(here, pb) - distance(pa, pb)
            if best is None or cost < best[0]:
                best = (cost, k)
        return best

    def domain_of(inst):
        literal = new.net_literal(new.pin_net(inst, "CLK"))
        edge = "rising" if (literal, "rising") in chain_of_clock else "falling"
        domains = chain_of_clock.get((literal, edge))
        if not domains or len(domains) != 1:
            sys.exit(f"{inst}: its clock matches no single chain domain")
        return next(iter(domains)), edge

    # where a domain's shortest chains are as many as its new flops or more, the flops take the assignment of
    # one flop a chain with the least added chain wire
    preferred = {}
    scanned = [inst for inst in added_regs
               if new.instances[inst][0] in twins and not re.fullmatch(unscanned.replace("*", ".*"), inst)]
    for domain in sorted({chain["domain"] for chain in chains}):
        flops = [inst for inst in scanned if domain_of(inst)[0] == domain]
        domain_chains = [chain for chain in chains if chain["domain"] == domain]
        shortest = min(chain["length"] for chain in domain_chains)
        eligible = [chain["index"] for chain in domain_chains if chain["length"] == shortest]
        if not flops or len(eligible) < len(flops) or len(eligible) > 8:
            continue
        costs = {(inst, index): insertion_cost(inst, chains[index], domain_of(inst)[1]) for inst in flops for index in eligible}
        best = None
        for assignment in itertools.permutations(eligible, len(flops)):
            if any(costs[(inst, index)] is None for inst, index in zip(flops, assignment)):
                continue
            total = sum(costs[(inst, index)][0] for inst, index in zip(flops, assignment))
            if best is None or total < best[0]:
                best = (total, assignment)
        if best:
            preferred.update(zip(flops, best[1]))

    for inst in added_regs:
        master = new.instances[inst][0]
        if master not in twins or re.fullmatch(unscanned.replace("*", ".*"), inst):
            continue
        literal = new.net_literal(new.pin_net(inst, "CLK"))
        edge = "rising" if (literal, "rising") in chain_of_clock else "falling"
        domains = chain_of_clock.get((literal, edge))
        if not domains or len(domains) != 1:
            sys.exit(f"{inst}: its clock matches no single chain domain")
        domain = next(iter(domains))
        here = position[inst]
        options = []
        for chain in chains:
            if chain["domain"] != domain:
                continue
            members = chain["members"]
            best = None
            for k in range(len(members) - 1):
                a, b = members[k], members[k + 1]
                if a[1] != "flop" or b[1] != "flop" or a[0] in removed or b[0] in removed:
                    continue
                if edge == "rising" and (a[2], b[2]) != ("rising", "rising"):
                    continue
                if edge == "falling" and a[2] != "falling":
                    continue
                pa, pb = (position[a[0]] if a[0] in position else center(a[0])), (position[b[0]] if b[0] in position else center(b[0]))
                cost = distance(pa, here) + distance(here, pb) - distance(pa, pb)
                if best is None or cost < best[0]:
                    best = (cost, k)
            if best and (inst not in preferred or preferred[inst] == chain["index"]):
                options.append((chain["length"], chain["index"] in taken, best[0], chain["index"], best[1]))
        if not options:
            sys.exit(f"{inst}: no place in a {domain} chain")
        options.sort()
        length, _, cost, index, k = options[0]
        chain = chains[index]
        taken.add(index)
        successor = chain["members"][k + 1][0]
        scd_net = old.pin_net(successor, "SCD")
        q_net = new_net_name(new.pin_net(inst, "Q"))
        plan.append(f"connect {escape(inst)} SCD {escape(scd_net)}")
        plan.append(f"connect {escape(successor)} SCD {escape(q_net)}")
        chain["members"].insert(k + 1, [inst, "flop", edge, 1, f"  {escape(inst)} flop {edge} 1"])
        scan_lines.append(f"  {inst}: chain {index} ({domain}), {length} flops before, {length + 1} after, "
                          f"between {chain['members'][k][0]} and {successor}, {cost:.1f} um more chain wire")
        chain["length"] += 1
        # the scan enable joins its tree like any other wide net
        enable_literal = old.net_literal(old.pin_net(successor, "SCE"))
        choices = []
        for candidate in nets_of_literal.get(enable_literal, []):
            count = old_load_count.get(candidate, 0) + added_loads[candidate]
            points = net_points(candidate)
            if count < FANOUT_LIMIT and points:
                choices.append((min(distance(here, p) for p in points), candidate, count))
        if not choices:
            sys.exit(f"{inst}: no scan enable net with room under the fanout limit")
        choices.sort()
        gap, chosen, count = choices[0]
        added_loads[chosen] += 1
        plan.append(f"connect {escape(inst)} SCE {escape(chosen)}")
        scan_lines.append(f"  {inst}: scan enable {chosen}, {count} pins before, {count + 1} after, {gap:.1f} um")
    # a removed register leaves its chain: its predecessor drives its successor
    for chain in chains:
        for k, member in enumerate(list(chain["members"])):
            if member[0] in removed_regs:
                sys.exit(f"{member[0]}: a removed register in chain {chain['index']}; the stage does not re-stitch")

    with open(args.chains, "w") as out:
        for chain in chains:
            out.write(f"chain {chain['index']} {chain['domain']} {chain['length']}\n")
            for member in chain["members"]:
                out.write(member[4] + "\n")

    Path(args.plan).write_text("\n".join(plan) + "\n")
    report.append(f"cone: {len(cone_cells)} cells, {sum(1 for c in join_cells if len(c) == 3)} join buffers, {sum(1 for c in join_cells if len(c) == 5)} clock leaf buffers and {len(added_regs)} registers added, {len(swept)} cells swept, "
                  f"{len(removed_regs)} registers removed")
    report.append("joins:")
    report += join_lines
    report.append("scan:")
    report += scan_lines
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
