"""Gate-level logic of a mapped netlist: the cells' functions from Liberty, nets evaluated over register outputs.

A net's function is taken through combinational cells back to cut points: register and latch outputs, input ports,
macro outputs and tie cells (constants). Truth tables are Python integers, one bit a row, so that a whole table over
all values of a net's support evaluates at once; a table over the whole support is a proof, not a sample.
"""

import re

INSTANCE = re.compile(r"^ *(\w+) +(\\\S+ |\w+) *\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.MULTILINE)


def read_liberty(path):
    """cell -> {"outputs": {pin: python expression or None for state}, "inputs": [pins], "sequential": bool}"""
    cells = {}
    cell = pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell \(\"?([\w]+)\"?\)", line)
            if match:
                cell = match.group(1)
                cells[cell] = {"outputs": {}, "inputs": [], "sequential": False}
                continue
            if cell is None:
                continue
            match = re.match(r"\s*pin \(\"?([\w]+)\"?\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction : \"?(\w+)\"?;", line)
            if match and pin:
                if match.group(1) == "input":
                    cells[cell]["inputs"].append(pin)
                elif match.group(1) == "output":
                    cells[cell]["outputs"].setdefault(pin, None)
                continue
            match = re.match(r"\s*function : \"(.*)\";", line)
            if match and pin:
                cells[cell]["outputs"][pin] = match.group(1)
                continue
            if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                cells[cell]["sequential"] = True
    return cells


def to_python(expression):
    """A Liberty function over bit-parallel integers: ! ~, * &, + |, ^ ^; the caller masks the result."""
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(text, expression, "eval")


class Netlist:
    def __init__(self, path, liberty):
        self.cells = liberty
        with open(path) as netlist:
            text = netlist.read()
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.strip().replace("\\", "")
            pins = {pin: net.strip().replace("\\", "").strip() for pin, net in PIN.findall(body)}
            self.instances[name] = (master, pins)
            outputs = liberty.get(master, {}).get("outputs", {})
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.inputs = set()
        for kind, high, low, names in PORT.findall(text):
            for name in names.split(","):
                name = name.strip()
                if kind == "input":
                    if high:
                        for bit in range(int(low), int(high) + 1):
                            self.inputs.add(f"{name}[{bit}]")
                    else:
                        self.inputs.add(name)
        self._support = {}
        self._code = {}

    def is_cut(self, net):
        if net in self.inputs or net not in self.driver:
            return True
        name, pin = self.driver[net]
        master = self.instances[name][0]
        cell = self.cells.get(master)
        if cell is None or cell["sequential"]:
            return True
        return cell["outputs"].get(pin) is None

    def constant(self, net):
        if net in self.driver:
            master = self.instances[self.driver[net][0]][0]
            function = self.cells.get(master, {}).get("outputs", {}).get(self.driver[net][1])
            if function in ("0", "1"):
                return int(function)
        return None

    def support(self, net, limit=64):
        """Cut-point nets that the net depends on, or None beyond the limit."""
        if net in self._support:
            return self._support[net]
        if self.constant(net) is not None:
            result = frozenset()
        elif self.is_cut(net):
            result = frozenset([net])
        else:
            name, _ = self.driver[net]
            master, pins = self.instances[name]
            result = set()
            for pin in self.cells[master]["inputs"]:
                if pin not in pins:
                    continue
                part = self.support(pins[pin], limit)
                if part is None:
                    result = None
                    break
                result |= part
                if len(result) > limit:
                    result = None
                    break
            result = frozenset(result) if result is not None else None
        self._support[net] = result
        return result

    @staticmethod
    def columns(variables):
        """The variables' own columns, the start of a cache that table() fills"""
        rows = 1 << len(variables)
        cache = {}
        for index, variable in enumerate(variables):
            column = 0
            for row in range(rows):
                if row >> index & 1:
                    column |= 1 << row
            cache[variable] = column
        return cache

    def table(self, net, variables, cache=None):
        """The net's truth table over the variables (cut-point nets), one bit a row; row r gives variable k the value
        of bit k of r."""
        rows = 1 << len(variables)
        mask = (1 << rows) - 1
        if cache is None:
            cache = self.columns(variables)
        if net in cache:
            return cache[net]
        value = self.constant(net)
        if value is not None:
            result = mask if value else 0
        elif self.is_cut(net):
            raise ValueError(f"{net} is a cut point outside the variables")
        else:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            function = self.cells[master]["outputs"][pin]
            code = self._code.get(function)
            if code is None:
                code = self._code[function] = to_python(function)
            scope = {input_pin: self.table(pins[input_pin], variables, cache) for input_pin in self.cells[master]["inputs"]
                     if input_pin in pins}
            result = eval(code, {}, scope) & mask
        cache[net] = result
        return result


def variable_table(variables, expression):
    """A truth table of a Python expression over named variables (0 or 1 each)."""
    result = 0
    for row in range(1 << len(variables)):
        scope = {f"v{index}": row >> index & 1 for index in range(len(variables))}
        if eval(expression, {}, scope) & 1:
            result |= 1 << row
    return result
