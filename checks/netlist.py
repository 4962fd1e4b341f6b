# ==========================================================================
# netlist.py : flat Verilog netlist and connectivity graph
# ==========================================================================

import re

from kit import CheckError, plain

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=\#])
""", re.VERBOSE)
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.DOTALL)
DECLARATION = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


# --------------------------------------------------------------------------
# Pin directions
# --------------------------------------------------------------------------
def read_lef_pins(paths):
    """Pin directions by cell from LEF files: {cell: {pin: INPUT|OUTPUT|INOUT}}."""
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    cells[cell] = {}
                elif words[0] == "PIN" and cell:
                    pin = words[1]
                elif words[0] == "DIRECTION" and cell and pin:
                    cells[cell][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                    cell = pin = None
    return cells


# --------------------------------------------------------------------------
# Parser
# --------------------------------------------------------------------------
def tokens(text):
    text = COMMENT.sub(" ", text)
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise CheckError("unparsed netlist text at line %d: %r" % (line, text[position:position + 40]))
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        result.append((kind, value))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise CheckError("netlist ends early")
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise CheckError("netlist: expected %r, found %r near token %d" % (expected, value, self.index))
        self.index += 1
        return value

    def modules(self):
        modules = []
        while self.peek() is not None:
            self.take("module")
            modules.append(self.module())
        return modules

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.take()
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in DECLARATION:
                self.declaration(module)
            elif word == "assign":
                self.take()
                lhs = self.expression(module)
                self.take("=")
                rhs = self.expression(module)
                self.take(";")
                module.assigns.append((lhs, rhs))
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def declaration(self, module):
        kind = self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if bounds:
                module.ranges[name] = bounds
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        master = self.take()
        if self.peek() == "#":
            raise CheckError("netlist: parameterized instance of %s" % master)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        """Bits of an expression, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value = self.items[self.index]
        self.index += 1
        if kind == "number":
            return constant_bits(value)
        if kind not in ("name", "escaped"):
            raise CheckError("netlist: unexpected %r in an expression" % value)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (value, high)]
        if value in module.ranges:
            high, low = module.ranges[value]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)]
        return [plain(value)]


def constant_bits(text):
    if "'" not in text:
        raise CheckError("netlist: unsized constant %s" % text)
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    if base != "b":
        number = int(digits.replace("_", ""), {"h": 16, "d": 10, "o": 8}[base])
        digits = format(number, "b")
    digits = digits.replace("_", "").rjust(int(width), "0")[-int(width):]
    return ["const%s" % bit for bit in digits]


def read_verilog(path, top):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        raise CheckError("cannot read netlist %s (%s)" % (path, error.strerror))
    modules = {module.name: module for module in Parser(text).modules()}
    if top not in modules:
        raise CheckError("netlist %s has no module %s" % (path, top))
    if len(modules) > 1:
        raise CheckError("netlist %s is not flat: %s" % (path, " ".join(sorted(modules))))
    return modules[top]


# --------------------------------------------------------------------------
# Connectivity
# --------------------------------------------------------------------------
class Graph:
    """Flat connectivity: instances, their pins' nets, and the block's ports."""

    def __init__(self):
        self.masters = {}
        self.pin_net = {}
        self.sinks = {}
        self.driver = {}
        self.output_ports = {}
        self.port_net = {}

    def add_pin(self, inst, pin, net, direction):
        self.pin_net[(inst, pin)] = net
        if direction == "OUTPUT":
            self.driver[net] = (inst, pin)
        else:
            self.sinks.setdefault(net, []).append((inst, pin))

    def add_port(self, port, net, direction):
        self.port_net[port] = net
        if direction == "INPUT":
            self.driver[net] = ("PORT", port)
        else:
            self.output_ports.setdefault(net, []).append(port)

    @classmethod
    def from_verilog(cls, module, pins):
        graph = cls()
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for lhs, rhs in module.assigns:
            if len(lhs) != len(rhs):
                raise CheckError("netlist: assign of %d bits to %d" % (len(rhs), len(lhs)))
            for left, right in zip(lhs, rhs):
                left, right = find(left), find(right)
                if left != right:
                    if left.startswith("const"):
                        left, right = right, left
                    alias[left] = right
        for port, direction in module.ports.items():
            if port in module.ranges:
                high, low = module.ranges[port]
                bits = ["%s[%d]" % (port, bit) for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [port]
            for bit in bits:
                graph.add_port(bit, find(bit), direction.upper())
        for master, name, connections in module.instances:
            name = plain(name)
            if master not in pins:
                raise CheckError("netlist: cell %s of %s has no LEF view" % (master, name))
            graph.masters[name] = master
            for pin, bits in connections.items():
                if len(bits) == 1 and pin in pins[master]:
                    graph.add_pin(name, pin, find(bits[0]), pins[master][pin])
                    continue
                for offset, bit in enumerate(bits):
                    pin_bit = "%s[%d]" % (pin, len(bits) - 1 - offset)
                    if pin_bit not in pins[master]:
                        raise CheckError("netlist: %s has no pin %s" % (master, pin_bit))
                    graph.add_pin(name, pin_bit, find(bit), pins[master][pin_bit])
        return graph

    @classmethod
    def from_block(cls, block):
        graph = cls()
        for inst in block.getInsts():
            graph.masters[plain(inst.getName())] = inst.getMaster().getName()
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            name = plain(net.getName())
            for iterm in net.getITerms():
                graph.add_pin(plain(iterm.getInst().getName()), iterm.getMTerm().getName(),
                              name, iterm.getIoType())
            for bterm in net.getBTerms():
                graph.add_port(plain(bterm.getName()), name, bterm.getIoType())
        return graph
