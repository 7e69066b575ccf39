#!/usr/bin/env python3
import argparse
import collections
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys

REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|HB)")
MACRO = re.compile(r"^fake")
TIE = re.compile(r"^TIE(HI|LO)")
# gates whose pins of one letter are interchangeable, and so are groups of one size
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|AO|OA|AOI|OAI|MAJ)\d")


class PatchError(Exception):
    pass


def function_of(master):
    name = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)
    return re.sub(r"x(p?\d+)(p\d+)?f?$", "", name)


def register_name(instance):
    return instance.split("$_")[0]


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    return pins


def read_functions(paths):
    """{master without its threshold voltage: {output pin: Python expression over the input pins}}."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell, pin = re.sub(r"_(L|R|SL)$", "", match.group(1)), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if not re.fullmatch(r"[A-Za-z0-9_~&|^() ]+", text):
                        raise PatchError(f"cannot read the function of {cell}/{pin}: {match.group(1)}")
                    functions.setdefault(cell, {})[pin] = text
    return functions


TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)) |
    (?P<escaped>\\\S+) |
    (?P<number>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+) |
    (?P<name>[A-Za-z_$][A-Za-z0-9_$]*) |
    (?P<symbol>[()\[\]{}:;,.=#])
""", re.S | re.X)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise PatchError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value
    if position != len(text):
        raise PatchError(f"unreadable text at offset {position}")


def constant_bits(text):
    if "'" not in text:
        value, width = int(text), 32
        return [f"$const{(value >> bit) & 1}" for bit in reversed(range(width))]
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    per = {"b": 1, "h": 4}.get(base)
    if per is None:
        bits = bin(int(digits))[2:]
    else:
        bits = "".join(d * per if d in "xz" else format(int(d, 16), f"0{per}b") for d in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"$const{b}" for b in bits]


class Netlist:
    def __init__(self, path, lef_pins):
        self.path = path
        self.lef_pins = lef_pins
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.alias = {}
        self.parse(open(path).read())
        self.index()

    # parsing
    def parse(self, text):
        stream = list(tokens(text))
        self.stream, self.at = stream, 0
        while self.at < len(stream) and stream[self.at] != ("name", "module"):
            self.at += 1
        self.expect("name", "module")
        self.top = self.take()[1]
        while self.take() != ("symbol", ";"):
            pass
        modules = 0
        while self.at < len(stream):
            kind, value = self.take()
            if value == "endmodule":
                modules += 1
                if self.at < len(stream):
                    raise PatchError(f"{self.path} holds more than one module; a flat netlist is needed")
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif value == "assign":
                left = self.expression()
                self.expect("symbol", "=")
                right = self.expression()
                self.expect("symbol", ";")
                if len(left) != len(right):
                    raise PatchError(f"assign of {len(right)} bits to {len(left)} in {self.path}")
                for a, b in zip(left, right):
                    self.union(a, b)
            elif kind == "name":
                self.instance(value)
            else:
                raise PatchError(f"unexpected {value!r} in {self.path}")
        if not modules:
            raise PatchError(f"{self.path} ends without endmodule")

    def take(self):
        token = self.stream[self.at]
        self.at += 1
        return token

    def peek(self):
        return self.stream[self.at]

    def expect(self, kind, value):
        token = self.take()
        if token != (kind, value):
            raise PatchError(f"expected {value!r}, found {token[1]!r} in {self.path}")

    def declaration(self, kind):
        msb = lsb = None
        if self.peek() == ("symbol", "["):
            self.take()
            msb = int(self.take()[1])
            self.expect("symbol", ":")
            lsb = int(self.take()[1])
            self.expect("symbol", "]")
        while True:
            name = self.take()[1]
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if kind in ("input", "output", "inout"):
                for bit in self.bits_of(name):
                    self.ports[bit] = kind
            token = self.take()
            if token == ("symbol", ";"):
                return
            if token != ("symbol", ","):
                raise PatchError(f"bad declaration of {name} in {self.path}")

    def bits_of(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def expression(self):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.expression()
                token = self.take()
                if token == ("symbol", "}"):
                    return bits
                if token != ("symbol", ","):
                    raise PatchError(f"bad concatenation in {self.path}")
        if kind == "number":
            return constant_bits(value)
        if kind != "name":
            raise PatchError(f"unexpected {value!r} in an expression in {self.path}")
        if self.peek() == ("symbol", "["):
            self.take()
            msb = int(self.take()[1])
            lsb = msb
            if self.peek() == ("symbol", ":"):
                self.take()
                lsb = int(self.take()[1])
            self.expect("symbol", "]")
            step = -1 if msb >= lsb else 1
            return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
        return self.bits_of(value)

    def instance(self, master):
        name = self.take()[1]
        if master not in self.lef_pins:
            raise PatchError(f"{self.path}: cell {name} is a {master}, which no LEF describes")
        directions = self.lef_pins[master]
        self.expect("symbol", "(")
        pins = {}
        while self.peek() != ("symbol", ")"):
            self.expect("symbol", ".")
            pin = self.take()[1]
            self.expect("symbol", "(")
            bits = [] if self.peek() == ("symbol", ")") else self.expression()
            self.expect("symbol", ")")
            if len(bits) == 1 and pin in directions:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    key = f"{pin}[{index}]"
                    if key not in directions:
                        raise PatchError(f"{self.path}: {master} has no pin {key} ({name})")
                    pins[key] = bit
            if self.peek() == ("symbol", ","):
                self.take()
        self.take()
        self.expect("symbol", ";")
        for pin in pins:
            if pin not in directions:
                raise PatchError(f"{self.path}: {master} has no pin {pin} ({name})")
        self.cells[name] = (master, pins)

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if b.startswith("$const") or b in self.ports:
                a, b = b, a
            self.alias[b] = a

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    # connectivity
    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[self.find(port)] = ("port", port)
        for name, (master, pins) in self.cells.items():
            directions = self.lef_pins[master]
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                if directions[pin] == "output":
                    if net in self.driver:
                        raise PatchError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.outputs = {port: self.find(port) for port, d in self.ports.items() if d == "output"}

    def kind(self, name):
        master = self.cells[name][0]
        for kind, pattern in (("register", REGISTER), ("clock_gate", CLOCK_GATE), ("repeater", REPEATER),
                              ("macro", MACRO)):
            if pattern.match(master):
                return kind
        return "gate"

    def inputs(self, name):
        master, pins = self.cells[name]
        directions = self.lef_pins[master]
        return {pin: net for pin, net in pins.items() if directions[pin] != "output"}

    def registers(self):
        found = {}
        for name in self.cells:
            if self.kind(name) == "register":
                base = register_name(name)
                if base in found:
                    raise PatchError(f"{self.path}: two registers are named {base}")
                found[base] = name
        return found


def leaf_key(netlist, net):
    """The key of a net that ends a cone, or None for a gate output."""
    if net.startswith("$const"):
        return ("const", net[-1])
    source = netlist.driver.get(net)
    if source is None:
        return ("undriven", netlist.path, net)
    if source[0] == "port":
        return ("port", source[1])
    _, name, pin = source
    kind = netlist.kind(name)
    if kind == "register":
        return ("register", register_name(name), pin)
    if kind == "macro":
        return ("macro", name, pin)
    if kind == "clock_gate":
        return ("clock_gate", name, pin)
    return None


def propagate(netlist, memo, leaf, gate, net):
    """Values of net and its cone, from leaf(key) at the cone's ends and gate(name, pin, inputs) inside."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        key = leaf_key(netlist, current)
        if key is not None:
            memo[current] = leaf(key)
            stack.pop()
            continue
        _, name, pin = netlist.driver[current]
        inputs = netlist.inputs(name)
        missing = [n for n in inputs.values() if n not in memo]
        if missing:
            if len(stack) > 200000:
                raise PatchError(f"{netlist.path}: a combinational loop through {name}")
            stack.extend(missing)
            continue
        stack.pop()
        memo[current] = gate(name, pin, {p: memo[n] for p, n in inputs.items()})
    return memo[net]


class Signatures:
    """Numbers for fan-in cones, shared between netlists, so that equal numbers mean equal structure."""

    def __init__(self):
        self.numbers = {}

    def number(self, key):
        return self.numbers.setdefault(key, len(self.numbers))

    def of(self, netlist):
        memo = {}
        for net in list(netlist.driver) + list(netlist.outputs.values()):
            self.net(netlist, net, memo)
        return memo

    def net(self, netlist, net, memo):
        def gate(name, pin, inputs):
            if netlist.kind(name) == "repeater":
                return next(iter(inputs.values()))
            return self.number(self.gate_key(netlist.cells[name][0], pin, inputs))
        return propagate(netlist, memo, self.number, gate, net)

    @staticmethod
    def gate_key(master, pin, inputs):
        function = function_of(master)
        if SYMMETRIC.match(function):
            groups = collections.defaultdict(list)
            for name, number in inputs.items():
                groups[name.rstrip("0123456789")].append(number)
            canonical = tuple(sorted(tuple(sorted(group)) for group in groups.values()))
        else:
            canonical = tuple(sorted(inputs.items()))
        return ("gate", function, pin, canonical)


class Simulation:
    """Values of every net over random patterns, equal between netlists for equal leaves. A quarter
    of the patterns is biased towards 0 and a quarter towards 1, to reach wide AND and OR terms."""

    def __init__(self, functions, width=8192):
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.leaves = {}
        self.compiled = {}

    def leaf(self, key):
        if key not in self.leaves:
            if key[0] == "const":
                self.leaves[key] = self.mask if key[1] == "1" else 0
            else:
                generator = random.Random(hashlib.sha256(repr(key).encode()).digest())
                quarter = self.width // 4
                words = [generator.getrandbits(quarter) for _ in range(8)]
                self.leaves[key] = (words[0] | words[1] << quarter | (words[2] & words[3] & words[4]) << 2 * quarter
                                    | (words[5] | words[6] | words[7]) << 3 * quarter)
        return self.leaves[key]

    def code(self, master, pin):
        cell = re.sub(r"_(L|R|SL)$", "", master)
        if (cell, pin) not in self.compiled:
            text = self.functions.get(cell, {}).get(pin)
            if text is None:
                raise PatchError(f"the Liberty files give no function for {master}/{pin}")
            self.compiled[(cell, pin)] = compile(text, cell, "eval")
        return self.compiled[(cell, pin)]

    def of(self, netlist):
        memo = {}

        def gate(name, pin, inputs):
            return eval(self.code(netlist.cells[name][0], pin), {}, inputs) & self.mask
        for net in list(netlist.driver) + list(netlist.outputs.values()):
            propagate(netlist, memo, self.leaf, gate, net)
        return memo

    def informative(self, value):
        ones = bin(value).count("1")
        return 64 <= ones <= self.width - 64

    def table(self, master, pin, names):
        """Rows of the on-set of master's pin over names, for BLIF."""
        size = 1 << len(names)
        mask = (1 << size) - 1
        patterns = {}
        for index, name in enumerate(names):
            patterns[name] = sum(1 << row for row in range(size) if row >> index & 1)
        value = eval(self.code(master, pin), {}, patterns) & mask
        return ["".join(str(row >> index & 1) for index in range(len(names)))
                for row in range(size) if value >> row & 1]


def write_blif(path, netlist, simulation, inputs, outputs, ends_of):
    """The netlist's logic between its leaves (inputs, a list of keys) and its endpoints (outputs)."""
    names = {}
    position = {key: index for index, key in enumerate(inputs)}
    lines = [".model logic", ".inputs " + " ".join(f"i{i}" for i in range(len(inputs))),
             ".outputs " + " ".join(f"o{i}" for i in range(len(outputs))), ".names c0", ".names c1", "1"]

    def name(net):
        if net not in names:
            key = leaf_key(netlist, net)
            if key is None:
                names[net] = f"n{len(names)}"
            elif key[0] == "const":
                names[net] = f"c{key[1]}"
            else:
                names[net] = f"i{position[key]}"
        return names[net]

    for cell, (master, pins) in netlist.cells.items():
        if netlist.kind(cell) not in ("gate", "repeater"):
            continue
        inputs_of = sorted(netlist.inputs(cell).items())
        for pin, net in pins.items():
            if netlist.lef_pins[master][pin] != "output":
                continue
            rows = simulation.table(master, pin, [p for p, _ in inputs_of])
            lines.append(".names " + " ".join(name(n) for _, n in inputs_of) + " " + name(net))
            lines += [row + " 1" for row in rows]
    for index, end in enumerate(outputs):
        net = ends_of(end)
        lines += [f".names {name(net)} o{index}", "1 1"]
    lines.append(".end")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def endpoint_nets(netlist):
    """{endpoint: net}, with the same keys as endpoints()."""
    nets = {}
    for name in netlist.cells:
        kind = netlist.kind(name)
        if kind not in ("register", "clock_gate", "macro"):
            continue
        label = register_name(name) if kind == "register" else name
        for pin, net in netlist.inputs(name).items():
            nets[(kind, label, pin)] = net
    for port, net in netlist.outputs.items():
        nets[("output", port, "")] = net
    return nets


def endpoints(netlist, sigs):
    """{endpoint: cone number} for register inputs, clock gates, macro inputs and output ports."""
    ends = {}
    for name, (master, pins) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind not in ("register", "clock_gate", "macro"):
            continue
        label = register_name(name) if kind == "register" else name
        for pin, net in netlist.inputs(name).items():
            ends[(kind, label, pin)] = sigs[net]
    for port, net in netlist.outputs.items():
        ends[("output", port, "")] = sigs.get(net, -1)
    return ends


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.:/=+-]+", text):
        return text
    if re.search(r"[{}\\]", text):
        raise PatchError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def tcl_list(items):
    return " ".join("{" + tcl_list(i) + "}" if isinstance(i, (list, tuple)) else tcl_word(str(i)) for i in items)


class Patch:
    def __init__(self, base, new, simulation, prefix, inverter):
        self.base, self.new = base, new
        self.simulation = simulation
        self.prefix = prefix
        self.inverter = inverter
        self.signatures = Signatures()
        self.base_sigs = self.signatures.of(base)
        self.new_sigs = self.signatures.of(new)
        self.base_values = simulation.of(base)
        self.new_values = simulation.of(new)
        self.added = {}        # cell of the patch: (master, {pin: reference}), in order
        self.made = {}         # cell of the patched netlist: {output pin: net of the patch}
        self.references = {}   # net of the patched netlist: reference
        self.reconnect = []
        self.removed = []
        self.matches = collections.Counter()
        self.pending = []
        self.count = 0
        self.by_structure, self.by_value = self.reusable()

    def reusable(self):
        """Base nets that the routed database can name by their drivers, by cone number and by value."""
        structure, value = {}, {}
        rank = {"register": 0, "port": 1, "macro": 2, "gate": 3}
        for net, number in self.base_sigs.items():
            if net.startswith("$const"):
                continue
            source = self.base.driver.get(net)
            if source is None:
                continue
            if source[0] == "port":
                kind, reference = "port", ("port", source[1])
            else:
                _, name, pin = source
                kind = self.base.kind(name)
                if kind in ("repeater", "clock_gate"):
                    continue
                if kind == "gate" and TIE.match(self.base.cells[name][0]):
                    continue
                reference = ("pin", name, pin)
            entry = (rank[kind], reference)
            if number not in structure or entry < structure[number]:
                structure[number] = entry
            bits = self.base_values[net]
            if self.simulation.informative(bits) and (bits not in value or entry < value[bits]):
                value[bits] = entry
        return ({k: r for k, (_, r) in structure.items()}, {k: r for k, (_, r) in value.items()})

    def fresh(self, what):
        self.count += 1
        return f"{self.prefix}{what}{self.count}"

    # A net of the patched netlist is named by a base net of the same structure, else of the same
    # value over the random patterns, else of the opposite value through a new inverter. Only
    # then is its driver copied. ABC maps the whole flat design afresh, so most unchanged cones
    # come out in another structure, and matching by structure alone copied 11,211 cells for a
    # change of 13. Matches by value are proven by verify().
    def reference(self, net):
        if net in self.references:
            return self.references[net]
        bits = self.new_values.get(net)
        inverse = None if bits is None else bits ^ self.simulation.mask
        if net.startswith("$const"):
            if net[-1] not in "01":
                raise PatchError(f"the patched netlist drives {net[-1]} onto a net")
            reference = ("const", net[-1])
        elif self.new_sigs.get(net) in self.by_structure:
            reference = self.by_structure[self.new_sigs[net]]
            self.matches["structure"] += 1
        elif bits in self.by_value and self.simulation.informative(bits):
            reference = self.by_value[bits]
            self.matches["value"] += 1
        elif inverse in self.by_value and self.simulation.informative(bits):
            output = self.fresh("net_")
            self.added[self.fresh("cell_")] = (self.inverter, {"A": self.by_value[inverse], "Y": ("net", output)})
            reference = ("net", output)
            self.matches["inverted value"] += 1
        else:
            source = self.new.driver.get(net)
            if source is None:
                raise PatchError(f"net {net} of the patched netlist has no driver")
            if source[0] == "port":
                raise PatchError(f"input port {source[1]} is new; the pins are frozen")
            _, name, pin = source
            kind = self.new.kind(name)
            if kind == "repeater":
                reference = self.reference(next(iter(self.new.inputs(name).values())))
            elif kind == "macro":
                raise PatchError(f"macro {name} drives a new cone; the SRAMs are frozen")
            elif kind == "clock_gate":
                raise PatchError(f"clock gate {name} is new or changed; the clock tree is frozen")
            else:
                reference = ("net", self.cell(name)[pin])
        self.references[net] = reference
        return reference

    def cell(self, name):
        """{output pin: net of the patch} of a cell of the patched netlist, copied into the patch."""
        if name in self.made:
            return self.made[name]
        master, pins = self.new.cells[name]
        directions = self.new.lef_pins[master]
        kind = self.new.kind(name)
        if kind == "register":
            cell_name = name
            master = scan_twin(master)
        else:
            cell_name = self.fresh("cell_")
        outputs = {pin: self.fresh("net_") for pin in pins if directions[pin] == "output"}
        self.made[name] = outputs
        connections = {pin: ("net", net) for pin, net in outputs.items()}
        self.added[cell_name] = (master, connections)
        if kind == "register":
            self.pending.append((cell_name, name))
        else:
            for pin, net in self.new.inputs(name).items():
                connections[pin] = self.reference(net)
        return outputs

    def register_inputs(self, cell_name, name):
        _, connections = self.added[cell_name]
        for pin, net in self.new.inputs(name).items():
            source = self.new.driver.get(net)
            if pin != "CLK":
                connections[pin] = self.reference(net)
            elif source is not None and source[0] == "port":
                connections[pin] = ("clock", "port", source[1])
            elif source is not None and self.new.kind(source[1]) == "clock_gate":
                connections[pin] = ("clock", "gate", source[1])
            else:
                raise PatchError(f"register {name} takes its clock from neither a port nor a clock gate")

    def compute(self):
        base_ends = endpoints(self.base, self.base_sigs)
        new_ends = endpoints(self.new, self.new_sigs)
        base_nets, new_nets = endpoint_nets(self.base), endpoint_nets(self.new)
        base_registers = self.base.registers()
        new_registers = self.new.registers()

        # frozen parts
        if set(self.base.ports.items()) != set(self.new.ports.items()):
            gone = sorted(set(self.base.ports) - set(self.new.ports))
            extra = sorted(set(self.new.ports) - set(self.base.ports))
            raise PatchError(f"the ports differ (only in the base: {gone[:5]}, only in the patched netlist: "
                             f"{extra[:5]}); the pins are frozen")
        for kind in ("macro", "clock_gate"):
            old = {n: self.base.cells[n][0] for n in self.base.cells if self.base.kind(n) == kind}
            now = {n: self.new.cells[n][0] for n in self.new.cells if self.new.kind(n) == kind}
            if old != now:
                differ = sorted(set(old.items()) ^ set(now.items()))
                raise PatchError(f"the {kind.replace('_', ' ')}s differ ({differ[:4]}); the SRAMs and the "
                                 "clock tree are frozen")
        for base_name in sorted(new_registers.keys() & base_registers.keys()):
            key = ("register", base_name, "CLK")
            if base_ends[key] != new_ends[key]:
                raise PatchError(f"register {base_name} changes its clock; the clock tree is frozen")

        # registers removed and added
        self.removed = sorted(base_registers[n] for n in base_registers.keys() - new_registers.keys())
        for base_name in sorted(new_registers.keys() - base_registers.keys()):
            self.cell(new_registers[base_name])

        # endpoints whose cone changed, by structure and by value
        self.changed = []
        for end in sorted(new_ends, key=str):
            kind, label, pin = end
            if end not in base_ends or base_ends[end] == new_ends[end]:
                continue
            if self.base_values.get(base_nets[end]) == self.new_values.get(new_nets[end]):
                self.matches["endpoint by value"] += 1
                continue
            self.changed.append(end)
            reference = self.reference(new_nets[end])
            if kind == "output":
                self.reconnect.append(("output", label, reference))
            else:
                instance = base_registers[label] if kind == "register" else label
                self.reconnect.append(("input", instance, pin, reference))
        while self.pending:
            self.register_inputs(*self.pending.pop(0))

    def patched_base(self):
        """The base netlist with the patch applied, as the database will hold it but for scan."""
        patched = Netlist.__new__(Netlist)
        patched.path = "the patched base"
        patched.lef_pins = self.base.lef_pins
        patched.ports = dict(self.base.ports)
        patched.widths, patched.alias = {}, {}
        patched.cells = {name: (master, dict(pins)) for name, (master, pins) in self.base.cells.items()}
        for name in self.removed:
            del patched.cells[name]

        def resolve(reference):
            kind = reference[0]
            if kind == "net":
                return reference[1]
            if kind == "const":
                return f"$const{reference[1]}"
            if kind == "port":
                return self.base.find(reference[1])
            if kind == "pin":
                return self.base.cells[reference[1]][1][reference[2]]
            if reference[1] == "port":
                return self.base.find(reference[2])
            return self.base.cells[reference[2]][1]["GCLK"]

        for name, (master, connections) in self.added.items():
            patched.cells[name] = (master, {pin: resolve(reference) for pin, reference in connections.items()})
        outputs = {}
        for item in self.reconnect:
            if item[0] == "output":
                outputs[item[1]] = resolve(item[2])
            else:
                patched.cells[item[1]][1][item[2]] = resolve(item[3])
        patched.index()
        patched.outputs.update(outputs)
        return patched

    # The patched base must give every endpoint of the patched netlist its logic: over the
    # random patterns first, then by ABC's combinational equivalence check, with registers,
    # macro outputs and ports as the common inputs.
    def verify(self, abc, folder):
        patched = self.patched_base()
        values = self.simulation.of(patched)
        nets = {end: net for end, net in endpoint_nets(patched).items()
                if not (end[0] == "register" and end[2] in ("SI", "SE"))}
        wanted = endpoint_nets(self.new)
        if nets.keys() != wanted.keys():
            raise PatchError(f"the patched base has other endpoints than the patched netlist: "
                             f"{sorted(map(str, nets.keys() ^ wanted.keys()))[:4]}")
        wrong = sorted(str(end) for end in wanted
                       if propagate(patched, values, self.simulation.leaf, None, nets[end]) != self.new_values[wanted[end]])
        if wrong:
            raise PatchError(f"the patched base differs from the patched netlist at {len(wrong)} endpoints "
                             f"over the random patterns, among them {wrong[:4]}")

        inputs = sorted(self.simulation.leaves, key=repr)
        outputs = sorted(wanted, key=str)
        first, second = os.path.join(folder, "patched_base.blif"), os.path.join(folder, "patched.blif")
        write_blif(first, patched, self.simulation, inputs, outputs, nets.get)
        write_blif(second, self.new, self.simulation, inputs, outputs, wanted.get)
        try:
            result = subprocess.run([abc, "-c", f"cec {first} {second}"], capture_output=True, text=True,
                                    timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise PatchError(f"cannot run: the equivalence check did not end ({error})")
        with open(os.path.join(folder, "cec.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        if "NOT EQUIVALENT" in result.stdout:
            raise PatchError("ABC finds the patched base unequal to the patched netlist (see cec.log)")
        if "Networks are equivalent" not in result.stdout:
            raise PatchError(f"cannot run: ABC gave no verdict (see {folder}/cec.log)")
        return len(inputs), len(outputs)


def scan_twin(master):
    match = re.match(r"^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$", master)
    if not match:
        raise PatchError(f"register master {master} has no scan twin")
    edge, drive, suffix = match.groups()
    return f"SDF{edge}x{drive}_{suffix}"


def main():
    parser = argparse.ArgumentParser(description="Finds the cells that carry a changed netlist into its base.")
    parser.add_argument("--base", required=True, help="netlist that the routed database was built from")
    parser.add_argument("--patched", required=True, help="netlist of the changed RTL, from the same synthesis")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="one threshold voltage is enough")
    parser.add_argument("--out", required=True, help="folder for the patch, its report and the proof")
    parser.add_argument("--max-added", type=int, default=150)
    parser.add_argument("--prefix", default="late_eco_")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--abc", default="yosys-abc")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name in ("patch.txt", "report.txt"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))
    try:
        lef_pins = read_lef_pins(args.lef)
        base = Netlist(args.base, lef_pins)
        new = Netlist(args.patched, lef_pins)
        patch = Patch(base, new, Simulation(read_functions(args.liberty)), args.prefix, args.inverter)
        patch.compute()
        leaves, ends = patch.verify(args.abc, args.out)
    except PatchError as error:
        print(f"FAIL netlist-patch: {error}")
        return 1
    except OSError as error:
        print(f"FAIL netlist-patch: cannot run: {error}")
        return 1

    masters = collections.Counter(master for master, _ in patch.added.values())
    registers = [name for name, (master, _) in patch.added.items() if REGISTER.match(master)]
    lines = [
        f"base {args.base}: {len(base.cells)} cells",
        f"patched {args.patched}: {len(new.cells)} cells",
        f"cells added {len(patch.added)}, registers among them {len(registers)}",
        f"registers removed {len(patch.removed)}",
        f"endpoints changed {len(patch.changed)}",
        f"endpoints of another structure but the same value {patch.matches['endpoint by value']}",
        f"nets matched by structure {patch.matches['structure']}, by value {patch.matches['value']}, "
        f"by inverted value {patch.matches['inverted value']}",
        f"proof: ABC cec of the patched base against the patched netlist, {leaves} inputs, {ends} endpoints, "
        "equivalent",
    ]
    lines += [f"master {master} {count}" for master, count in sorted(masters.items())]
    lines += [f"removed {name}" for name in patch.removed]
    lines += [f"added register {name}" for name in registers]
    lines += ["changed " + " ".join(part for part in end if part) for end in patch.changed]
    with open(os.path.join(args.out, "report.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))
    if len(patch.added) > args.max_added:
        print(f"FAIL netlist-patch: {len(patch.added)} cells added, over the budget of {args.max_added}")
        return 1

    with open(os.path.join(args.out, "patch.txt"), "w") as out:
        for name in patch.removed:
            out.write(tcl_list(["remove", name]) + "\n")
        for name, (master, connections) in patch.added.items():
            pins = [word for pin in sorted(connections) for word in (pin, connections[pin])]
            out.write(tcl_list(["add", name, master, pins]) + "\n")
        for item in patch.reconnect:
            out.write(tcl_list(["reconnect", *item]) + "\n")
    print("PASS netlist-patch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
