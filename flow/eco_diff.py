# ==========================================================================
# eco_diff.py : functional patch from two synthesized netlists
# ==========================================================================

import argparse
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))

from kit import CELL_LEFS, CheckError, plain  # noqa: E402
from netlist import Graph, read_lef_pins, read_verilog  # noqa: E402

BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
TRANSPARENT = re.compile(r"^(BUF|HB)\d*x")
TIE = {"TIEHIx1": "const1", "TIELOx1": "const0"}


# --------------------------------------------------------------------------
# Cell functions
# --------------------------------------------------------------------------
# Each input gets blocks of patterns at several densities of ones, so that
# wide comparisons and decodes also see both values.
BLOCK = 2048
DENSITIES = ((1, 1), (1, 4), (15, 4), (1, 8), (255, 8))
PATTERNS = BLOCK * len(DENSITIES)
MASK = (1 << PATTERNS) - 1


def read_functions(paths):
    """Output functions of the combinational cells: {cell: {pin: code}}."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as library:
            for line in library:
                words = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", words)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", words)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"(.*)\"\s*;", words)
                if match and cell and pin:
                    text = match.group(1)
                    if not re.fullmatch(r"[A-Za-z0-9_!*+^() ]+", text):
                        raise CheckError("cannot read the function '%s' of %s/%s" % (text, cell, pin))
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile("(%s) & MASK" % expression, cell, "eval")
    return functions


def short_name(master):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "", master)


def function_of(master):
    """A cell's logic function: its name without drive strength and threshold."""
    return re.sub(r"x(\d*p)?\d+$", "", short_name(master))


def pattern(name):
    """Random input patterns of a register output or port, the same in both netlists."""
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "big")
    source = random.Random(seed)
    value = 0
    block_mask = (1 << BLOCK) - 1
    for offset, (ones, draws) in enumerate(DENSITIES):
        block = block_mask
        for _ in range(draws):
            block &= source.getrandbits(BLOCK)
        if ones > 1:
            block = block_mask & ~block
        value |= block << (offset * BLOCK)
    return value


class Netlist:
    """A flat netlist with the value of every net over random patterns of its
    registers, macros and ports."""

    def __init__(self, path, pins, functions):
        self.graph = Graph.from_verilog(read_verilog(path, "cid"), pins)
        self.pins = pins
        self.functions = functions
        self.inputs = {}
        self.loads = {}
        for (inst, pin), net in self.graph.pin_net.items():
            if pins[self.graph.masters[inst]].get(pin) == "INPUT":
                self.inputs.setdefault(inst, {})[pin] = net
                self.loads[net] = self.loads.get(net, 0) + 1
        for ports in self.graph.output_ports.values():
            for port in ports:
                net = self.graph.port_net[port]
                self.loads[net] = self.loads.get(net, 0) + 1
        self.values = {}
        for net in list(self.graph.driver):
            self.value(net)

    def is_boundary(self, inst):
        return bool(BOUNDARY.match(self.graph.masters[inst]))

    def boundary_cells(self):
        return sorted(inst for inst in self.graph.masters if self.is_boundary(inst))

    def driver(self, net):
        """(kind, inst, pin) of a net: port, constant, boundary or gate."""
        if net.startswith("const"):
            return ("const", net, None)
        driver = self.graph.driver.get(net)
        if driver is None:
            raise CheckError("net %s has no driver" % net)
        inst, pin = driver
        if inst == "PORT":
            return ("port", pin, None)
        master = self.graph.masters[inst]
        if short_name(master) in TIE:
            return ("const", TIE[short_name(master)], None)
        if self.is_boundary(inst):
            return ("boundary", inst, pin)
        return ("gate", inst, pin)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            kind, inst, pin = self.driver(current)
            if kind == "const":
                self.values[current] = MASK if inst == "const1" else 0
            elif kind == "port":
                self.values[current] = pattern("port " + inst)
            elif kind == "boundary":
                self.values[current] = pattern("%s/%s" % (inst, pin))
            else:
                inputs = self.inputs.get(inst, {})
                missing = [n for n in inputs.values() if n not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                master = short_name(self.graph.masters[inst])
                code = self.functions.get(self.graph.masters[inst], {}).get(pin)
                if code is None:
                    raise CheckError("no function for %s/%s" % (master, pin))
                scope = {name: self.values[inputs[name]] for name in inputs}
                scope["MASK"] = MASK
                self.values[current] = eval(code, {"__builtins__": {}}, scope)
            stack.pop()
        return self.values[net]


# --------------------------------------------------------------------------
# Exact comparison of the cones
# --------------------------------------------------------------------------
# Random patterns can miss a difference that one address alone shows, so
# every input of a kept register, macro or port is compared exactly: both
# netlists go to ABC as one miter with an output for each input pin, and
# SAT sweeping leaves constant 0 only where the two cones are proved equal.
def truth_rows(code, names):
    rows = []
    for index in range(1 << len(names)):
        scope = {name: (index >> bit) & 1 for bit, name in enumerate(names)}
        scope["MASK"] = 1
        if eval(code, {"__builtins__": {}}, scope):
            rows.append("".join(str((index >> bit) & 1) for bit in range(len(names))))
    return rows


def blif_cone(netlist, inputs, nets, prefix, overrides=None):
    """BLIF lines of the netlist's logic between its boundary and the nets
    given, with the shared names of the inputs and local names that start
    with the prefix; returns the lines and the local name of each net."""
    names = {}

    def local(net):
        if net not in names:
            names[net] = "%s%d" % (prefix, len(names))
        return names[net]

    lines = []
    needed = list(nets)
    seen = set()
    while needed:
        net = needed.pop()
        if net in seen:
            continue
        seen.add(net)
        kind, inst, pin = netlist.driver(net)
        if kind == "const":
            lines.append(".names %s" % local(net))
            if inst == "const1":
                lines.append("1")
        elif kind == "port":
            lines.append(".names %s %s\n1 1" % (inputs[("port", inst)], local(net)))
        elif kind == "boundary":
            lines.append(".names %s %s\n1 1" % (inputs[(inst, pin)], local(net)))
        else:
            pins = sorted(netlist.inputs.get(inst, {}))
            code = netlist.functions[netlist.graph.masters[inst]][pin]
            overrides = overrides or {}
            lines.append(".names %s %s" % (" ".join(overrides.get((inst, name)) or local(netlist.inputs[inst][name])
                                                    for name in pins), local(net)))
            rows = truth_rows(code, pins)
            lines.extend("%s 1" % row if pins else "1" for row in rows)
            needed.extend(netlist.inputs[inst][name] for name in pins)
    return lines, {net: local(net) for net in nets}


def write_blif(netlist, path, inputs, nets):
    """The netlist's logic between its boundary and the nets given, which
    become the outputs in order, with the shared names of the inputs."""
    outputs = ["o%07d" % index for index in range(len(nets))]
    lines = [".model cones", ".inputs " + " ".join(inputs.values()), ".outputs " + " ".join(outputs)]
    body, local = blif_cone(netlist, inputs, nets, "n")
    lines.extend(body)
    for output, net in zip(outputs, nets):
        lines.append(".names %s %s\n1 1" % (local[net], output))
    lines.append(".end")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def shared_inputs(*netlists):
    """One input name for each register output, macro output and port of
    the netlists, the same in all of them."""
    inputs = {}
    for netlist in netlists:
        for net in netlist.graph.driver:
            kind, inst, pin = netlist.driver(net)
            key = ("port", inst) if kind == "port" else (inst, pin) if kind == "boundary" else None
            if key is not None and key not in inputs:
                inputs[key] = "i%07d" % len(inputs)
    return inputs


def run_abc(work, script, output):
    result = subprocess.run(["yosys-abc", "-c", script], cwd=work, capture_output=True, text=True, timeout=3600)
    with open(os.path.join(work, "abc.log"), "a") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(os.path.join(work, output)):
        raise CheckError("ABC did not run (exit %d), see %s/abc.log" % (result.returncode, work))


def miter_outputs(work, left, right, settle=False):
    """Outputs of the miter of two BLIF files that are proved constant 0:
    by SAT sweeping, and with settle, each output that sweeping leaves open
    by a SAT run of its own."""
    run_abc(work, "miter -m %s %s; strash; &get -n; &fraig -x; &put; write_aiger -s miter.aig" % (left, right), "miter.aig")
    literals = aiger_outputs(os.path.join(work, "miter.aig"))
    os.remove(os.path.join(work, "miter.aig"))
    proved = [literal == 0 for literal in literals]
    if settle:
        for index, literal in enumerate(literals):
            if literal in (0, 1):
                continue
            result = subprocess.run(["yosys-abc", "-c", "miter -m %s %s; strash; cone -O %d -R 1; sat -C 2000000" % (left, right, index)],
                                    cwd=work, capture_output=True, text=True, timeout=600)
            with open(os.path.join(work, "abc.log"), "a") as log:
                log.write(result.stdout + result.stderr)
            proved[index] = result.returncode == 0 and "UNSATISFIABLE" in result.stdout
    return proved


def proved_equal(old, new, pairs, work):
    """For each pair of an old and a new net, whether the miter proves them equal."""
    if not pairs:
        return []
    inputs = shared_inputs(old, new)
    os.makedirs(work, exist_ok=True)
    write_blif(old, os.path.join(work, "old.blif"), inputs, [pair[0] for pair in pairs])
    write_blif(new, os.path.join(work, "new.blif"), inputs, [pair[1] for pair in pairs])
    proofs = miter_outputs(work, "old.blif", "new.blif")
    if len(proofs) != len(pairs):
        raise CheckError("the miter has %d outputs for %d pairs" % (len(proofs), len(pairs)))
    return proofs


def aiger_outputs(path):
    with open(path, "rb") as aiger:
        header = aiger.readline().split()
        if header[0] not in (b"aig", b"aag"):
            raise CheckError("%s is not an AIGER file" % path)
        inputs, latches, outputs = int(header[2]), int(header[3]), int(header[4])
        if header[0] == b"aag":
            for _ in range(inputs):
                aiger.readline()
        for _ in range(latches):
            aiger.readline()
        return [int(aiger.readline().split()[0]) for _ in range(outputs)]


# --------------------------------------------------------------------------
# Corrections
# --------------------------------------------------------------------------
# A changed input whose new function is its old one with one condition
# added keeps its old logic: N = O | d, N = O & ~d or N = O ^ d, and the
# patch holds only d and one gate. d is the miter of the two cones,
# collapsed and rebuilt over the registers and ports, and each use of it is
# proved before it is taken.
OPERATIONS = {"or": ["1- 1", "-1 1"], "andnot": ["10 1"], "xor": ["10 1", "01 1"]}


def read_blif_model(path):
    """Inputs, outputs and the logic lines of a BLIF file that ABC wrote."""
    inputs, outputs, body = [], [], []
    pending = ""
    with open(path) as blif:
        for line in blif:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            line, pending = pending + line, ""
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if words[0] == ".inputs":
                inputs.extend(words[1:])
            elif words[0] == ".outputs":
                outputs.extend(words[1:])
            elif words[0] in (".model", ".end"):
                continue
            elif words[0] == ".names" or not line.startswith("."):
                body.append(line)
            else:
                raise CheckError("%s: cannot read '%s'" % (path, line))
    return inputs, outputs, body


def renamed(body, keep, prefix):
    """BLIF lines with every node name outside keep given the prefix."""
    lines = []
    for line in body:
        if line.startswith(".names"):
            words = line.split()
            lines.append(" ".join([".names"] + [word if word in keep else prefix + word for word in words[1:]]))
        else:
            lines.append(line)
    return lines


def node_count(body):
    return sum(1 for line in body if line.startswith(".names") and len(line.split()) > 2)


def evaluate(netlist, nets, assignment, mask):
    """Values of nets over patterns given for their registers and ports."""
    values = {}
    stack = list(nets)
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        kind, inst, pin = netlist.driver(current)
        if kind == "const":
            values[current] = mask if inst == "const1" else 0
        elif kind in ("port", "boundary"):
            values[current] = assignment[input_key(kind, inst, pin)]
        else:
            inputs = netlist.inputs.get(inst, {})
            missing = [net for net in inputs.values() if net not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {name: values[inputs[name]] for name in inputs}
            scope["MASK"] = mask
            values[current] = eval(netlist.functions[netlist.graph.masters[inst]][pin], {"__builtins__": {}}, scope)
        stack.pop()
    return values


def input_key(kind, inst, pin):
    return "port " + inst if kind == "port" else "%s/%s" % (inst, pin)


def cone_inputs(netlist, roots):
    keys = set()
    for net in cone_nets(netlist, roots):
        kind, inst, pin = netlist.driver(net)
        if kind in ("port", "boundary"):
            keys.add(input_key(kind, inst, pin))
    return keys


# Patterns next to the condition: a few random patterns where the condition
# holds, each with one register or port flipped. A product of nets that
# misses one literal of a wide AND differs from it exactly there.
NEIGHBOURS = 8


def neighbour_patterns(difference, keys):
    """Assignment of each input over the neighbour patterns, and the width."""
    hits = []
    bit = 0
    value = difference
    while value and len(hits) < NEIGHBOURS:
        if value & 1:
            hits.append(bit)
        value >>= 1
        bit += 1
    keys = sorted(keys)
    base = {key: pattern(key) for key in keys}
    assignment = {key: 0 for key in keys}
    width = 0
    for hit in hits:
        for flipped in [None] + keys:
            for key in keys:
                one = (base[key] >> hit) & 1
                if key == flipped:
                    one ^= 1
                assignment[key] |= one << width
            width += 1
    return assignment, width


def cone_nets(netlist, roots):
    """Nets of the logic cones of the roots, down to registers and ports."""
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        kind, inst, _ = netlist.driver(net)
        if kind == "gate":
            stack.extend(netlist.inputs.get(inst, {}).values())
    return seen


def logic_depth(netlist, net, depths):
    """Gates between a net and the registers and ports that drive it."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in depths:
            stack.pop()
            continue
        kind, inst, _ = netlist.driver(current)
        if kind != "gate":
            depths[current] = 0
            stack.pop()
            continue
        inputs = list(netlist.inputs.get(inst, {}).values())
        missing = [item for item in inputs if item not in depths]
        if missing:
            stack.extend(missing)
            continue
        depths[current] = 1 + max((depths[item] for item in inputs), default=0)
        stack.pop()
    return depths[net]


def divisors(layout, new, nets):
    """Nets that a correction may read: the nets given, clocks aside, and
    the outputs of the new registers, each with its value and its
    complement. Random patterns alone cannot tell two wide AND terms of
    unrelated counters apart, so the nets come from the old input's cone."""
    clocks = {layout.value(layout.graph.port_net[port]) for port in ("clk_core", "pclk")}
    depths = {}
    pool = {}
    for net in sorted(nets, key=lambda item: (logic_depth(layout, item, depths), item)):
        if logic_depth(layout, net, depths) > MAX_DIVISOR_DEPTH:
            continue
        kind, inst, pin = layout.driver(net)
        if kind == "const":
            continue
        if kind == "gate" and TRANSPARENT.match(layout.graph.masters[inst]):
            continue
        value = layout.value(net)
        if value in (0, MASK) or value in clocks:
            continue
        if kind == "boundary" and layout.graph.masters[inst].startswith("ICG"):
            continue
        reference = {"port": inst} if kind == "port" else {"pin": [inst, pin]}
        pool.setdefault(value, (reference, net, False))
        pool.setdefault(MASK & ~value, (reference, net, True))
    for inst in set(new.boundary_cells()) - set(layout.boundary_cells()):
        for (cell, pin), net in new.graph.pin_net.items():
            if cell == inst and new.pins[new.graph.masters[inst]].get(pin) == "OUTPUT":
                value = new.value(net)
                pool.setdefault(value, ({"pin": [inst, pin]}, None, False))
                pool.setdefault(MASK & ~value, ({"pin": [inst, pin]}, None, True))
    return pool


# A correction reads nets close to the registers, so that it arrives early:
# the deep nets of a wide carry chain would put it at the end of the chain.
MAX_DIVISOR_DEPTH = 3
MAX_TERMS = 40


def decompose(target, pool, terms=MAX_TERMS, mask=MASK):
    """A product of nets of the pool equal to the target in simulation,
    each the tightest that the target implies."""
    implied = [value for value in pool if target & ~value == 0]
    chosen = []
    current = mask
    for _ in range(terms):
        best = min(implied, key=lambda value: bin(current & value).count("1"), default=None)
        if best is None or current & best == current:
            return None
        chosen.append(best)
        current &= best
        if current == target:
            return chosen
    return None


# A correction can also go on an input of the last gates ahead of the
# changed input, where that input's own net arrives early: the old logic's
# late paths then keep their length. Only gates whose output reaches the
# changed input alone are taken.
PIN_DEPTH = 2


def correction_pins(layout, sink_net, depths):
    """(gate, pin, net, depth) of the inputs near a changed input, earliest first."""
    pins = []
    frontier = [sink_net]
    for _ in range(PIN_DEPTH):
        following = []
        for net in frontier:
            kind, inst, _ = layout.driver(net)
            if kind != "gate" or layout.loads.get(net, 0) != 1:
                continue
            for pin, source in sorted(layout.inputs.get(inst, {}).items()):
                pins.append((inst, pin, source, logic_depth(layout, source, depths)))
                following.append(source)
        frontier = following
    return sorted(pins, key=lambda item: (item[3], item[0], item[1]))


def overridden_value(layout, sink_net, gate, pin, value):
    """The changed input's value with one gate input given another value."""
    path = []
    net = sink_net
    while True:
        kind, inst, output = layout.driver(net)
        path.append((inst, output, net))
        if inst == gate:
            break
        inputs = layout.inputs[inst]
        (net,) = [source for source in inputs.values() if gate in cone_gates(layout, source)]
    replaced = {}
    for inst, output, net in reversed(path):
        scope = {name: replaced.get(source, layout.value(source)) for name, source in layout.inputs[inst].items()}
        if inst == gate:
            scope[pin] = value
        scope["MASK"] = MASK
        replaced[net] = eval(layout.functions[layout.graph.masters[inst]][output], {"__builtins__": {}}, scope)
    return replaced[sink_net]


def cone_gates(netlist, net):
    gates = set()
    for item in cone_nets(netlist, [net]):
        kind, inst, _ = netlist.driver(item)
        if kind == "gate":
            gates.add(inst)
    return gates


# One place can serve a changed input through the gates behind it, with a
# new register's output as the condition: a held flag let into a mux's
# data input, say. Such a place is kept only where every changed input that
# it reaches takes its new function in simulation, no other logic reads
# the gates that it changes, and its own net is within two gates of the
# registers; the SAT proof then decides, and a refused place and condition
# are not offered again.
SHARED_NET_DEPTH = 2


def shared_plan(layout, olds, targets, conditions, depths, banned=()):
    """[(gate, pin, net, operation, indices)] that correct the changed inputs given."""
    cone = cone_nets(layout, olds)
    gates = {}
    for net in cone:
        kind, inst, pin = layout.driver(net)
        if kind == "gate":
            gates[inst] = (pin, net)
    sink_of = {net: index for index, net in enumerate(olds)}
    readers = {}
    for inst, inputs in layout.inputs.items():
        for pin, net in inputs.items():
            if net in cone:
                readers.setdefault(net, []).append(inst)

    levels = {}
    closed = {}

    def reach(net):
        """Levels of gates behind a net up to the changed inputs, or None
        where its value also leaves for other logic or an output port."""
        if net in levels:
            return levels[net]
        levels[net] = None
        if net in layout.graph.output_ports:
            return None
        result = 0 if net in sink_of else -1
        for reader in readers.get(net, []):
            if reader not in gates:
                if net not in sink_of:
                    return None
                continue
            below = reach(gates[reader][1])
            if below is None:
                return None
            if below >= 0:
                result = max(result, below + 1)
        if net in sink_of and len(readers.get(net, [])) > 1:
            return None
        levels[net] = result
        return result

    def fanout(inst):
        found = [inst]
        stack = [gates[inst][1]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for reader in readers.get(net, []):
                if reader in gates:
                    found.append(reader)
                    stack.append(gates[reader][1])
        return found

    order = sorted(gates, key=lambda inst: logic_depth(layout, gates[inst][1], depths))
    candidates = []
    for inst in order:
        output_pin, output = gates[inst]
        behind = reach(output)
        if behind is None or behind < 0:
            continue
        affected = set(fanout(inst))
        for pin, source in sorted(layout.inputs[inst].items()):
            depth = logic_depth(layout, source, depths)
            if depth > SHARED_NET_DEPTH:
                continue
            value = layout.value(source)
            options = [(operation, changed_value, condition) for condition in conditions
                       for operation, changed_value in (("or", value | condition), ("andnot", value & ~condition & MASK))]
            for operation, changed_value, condition in options:
                if (inst, pin, condition) in banned:
                    continue
                values = {}
                for gate in order:
                    if gate not in affected:
                        continue
                    master_pin, net = gates[gate]
                    scope = {name: values.get(item, layout.value(item)) for name, item in layout.inputs[gate].items()}
                    if gate == inst:
                        scope[pin] = changed_value
                    scope["MASK"] = MASK
                    values[net] = eval(layout.functions[layout.graph.masters[gate]][master_pin], {"__builtins__": {}}, scope)
                reached = [sink_of[net] for net in values if net in sink_of]
                if reached and all(values[olds[index]] == targets[index] for index in reached):
                    candidates.append((inst, pin, source, operation, frozenset(reached), behind, condition))
                    break
    plan = []
    covered = set()
    while True:
        best = max((candidate for candidate in candidates if not candidate[4] & covered),
                   key=lambda candidate: (len(candidate[4]), -candidate[5], candidate[0], candidate[1]), default=None)
        if best is None:
            break
        plan.append(best[:5] + (best[6],))
        covered |= best[4]
    return plan


def rectify(layout, new, changed, work, banned=(), shared=True):
    """Corrections for the changed inputs that take one; and the shared
    places whose proof failed."""
    os.makedirs(work, exist_ok=True)
    inputs = shared_inputs(layout, new)
    olds = [layout.inputs[item["inst"]][item["pin"]] for item in changed]
    news = [item["net"] for item in changed]
    kinds = []
    differences = []
    for old_net, new_net in zip(olds, news):
        old_value, new_value = layout.value(old_net), new.value(new_net)
        difference = old_value ^ new_value
        differences.append(difference)
        if difference == 0:
            kinds.append(None)
        elif old_value & difference == 0:
            kinds.append("or")
        elif new_value & difference == 0:
            kinds.append("andnot")
        else:
            kinds.append("xor")

    # Products of existing nets first, since they keep the patch short
    groups = {}
    for old_net, difference, kind in zip(olds, differences, kinds):
        if kind is not None:
            groups.setdefault(difference, []).append(old_net)
    products = {}
    pools = {}
    new_of = dict(zip(olds, news))
    for difference, roots in groups.items():
        cone = cone_nets(layout, roots)
        pool = divisors(layout, new, cone)
        keys = cone_inputs(layout, roots) | cone_inputs(new, [new_of[root] for root in roots])
        keys |= {input_key("boundary", *reference["pin"]) for reference, _, _ in pool.values() if "pin" in reference}
        assignment, width = neighbour_patterns(difference, keys)
        mask = (1 << width) - 1
        layout_values = evaluate(layout, list(cone) + roots, assignment, mask)
        new_values = evaluate(new, [new_of[root] for root in roots], assignment, mask)
        near = layout_values[roots[0]] ^ new_values[new_of[roots[0]]]
        extended = {}
        for value, (reference, net, inverted) in pool.items():
            if net is not None:
                extra = layout_values[net]
            else:
                extra = assignment[input_key("boundary", *reference["pin"])]
            if inverted:
                extra = mask & ~extra
            extended[(extra << PATTERNS) | value] = (reference, net, inverted)
        pools[difference] = extended
        terms = decompose((near << PATTERNS) | difference, extended, mask=(mask << PATTERNS) | MASK)
        products[difference] = terms
    found = sum(1 for terms in products.values() if terms)
    print("corrections: %d of %d distinct conditions are products of existing nets" % (found, len(products)))

    # The rest from the miter of the two cones
    write_blif(layout, os.path.join(work, "old.blif"), inputs, olds)
    write_blif(new, os.path.join(work, "new.blif"), inputs, news)
    run_abc(work, "miter -m old.blif new.blif; strash; fraig; collapse; strash; dc2; fraig; dc2; write_blif diff.blif",
            "diff.blif")
    diff_inputs, diff_outputs, diff_body = read_blif_model(os.path.join(work, "diff.blif"))
    if len(diff_outputs) != len(changed):
        raise CheckError("the difference has %d outputs for %d inputs" % (len(diff_outputs), len(changed)))
    diff_names = set(diff_inputs)
    diff_lines = renamed(diff_body, diff_names, "d_")
    references = {name: ({"port": key[1]} if key[0] == "port" else {"pin": list(key)})
                  for key, name in inputs.items() if name in diff_names}

    term_names = {}
    term_nets = []
    product_lines = []
    product_of = {}
    for number, (difference, terms) in enumerate(products.items()):
        if not terms:
            continue
        names = []
        pool = pools[difference]
        for value in terms:
            reference, net, inverted = pool[value]
            key = json.dumps(reference, sort_keys=True)
            if key not in term_names:
                term_names[key] = "t%d" % len(term_names)
                references[term_names[key]] = reference
                term_nets.append((term_names[key], reference, net))
            names.append((term_names[key], inverted))
        product_of[difference] = "p%d" % number
        print("  product p%d: %s" % (number, " & ".join(("~" if inverted else "") + json.dumps(pool[value][0]) for value, (_, inverted) in zip(terms, names))))
        product_lines.append(".names %s p%d" % (" ".join(name for name, _ in names), number))
        product_lines.append("".join("0" if inverted else "1" for _, inverted in names) + " 1")

    # Proof: the old cones with their corrections against the new cones
    lines = [".model fixed", ".inputs " + " ".join(inputs.values()),
             ".outputs " + " ".join("o%07d" % index for index in range(len(changed)))]
    layout_terms = [net for _, _, net in term_nets if net is not None]
    body, local = blif_cone(layout, inputs, olds + layout_terms, "n")
    lines += body + diff_lines + product_lines
    for name, reference, net in term_nets:
        source = local[net] if net is not None else inputs[tuple(reference["pin"])]
        lines.append(".names %s %s\n1 1" % (source, name))
    # Shared corrections: one place for many changed inputs, with either
    # their common condition or a new register's output as the condition
    depths = {}
    plans = []
    literals = {}
    for inst in set(new.boundary_cells()) - set(layout.boundary_cells()):
        for (cell, pin), net in new.graph.pin_net.items():
            if cell == inst and new.pins[new.graph.masters[inst]].get(pin) == "OUTPUT":
                value = new.value(net)
                literals[value] = (inputs[(inst, pin)], False)
                literals[MASK & ~value] = (inputs[(inst, pin)], True)
    members = list(range(len(changed)))
    support = cone_inputs(new, news)
    literals = {value: item for value, item in literals.items()
                if input_key("boundary", *next(key for key, name in inputs.items() if name == item[0])) in support}
    conditions = sorted(literals) + sorted(set(differences[index] for index in members if kinds[index] is not None))
    plan = []
    if shared:
        plan = shared_plan(layout, [olds[index] for index in members], [new.value(news[index]) for index in members],
                           conditions, depths, banned)
    if plan:
        plans.append((None, members, plan))
        print("corrections: %d places in shared cones serve %d of %d inputs"
              % (len(plan), sum(len(item[4]) for item in plan), len(members)))

    # Each input with each condition, first on the earliest gate input ahead
    # of it that takes the correction in simulation, then on itself
    outputs = []
    for index, (old_net, kind, difference) in enumerate(zip(olds, kinds, differences)):
        if kind is None:
            continue
        conditions = ([product_of[difference]] if difference in product_of else []) + ["d_" + diff_outputs[index]]
        target = new.value(news[index])
        places = []
        for gate, pin, source, depth in correction_pins(layout, old_net, depths):
            if depth >= logic_depth(layout, old_net, depths):
                break
            value = layout.value(source)
            for operation, changed_value in (("or", value | difference), ("andnot", value & ~difference & MASK),
                                             ("xor", value ^ difference)):
                if overridden_value(layout, old_net, gate, pin, changed_value) == target:
                    places.append(((gate, pin, source), operation))
                    break
            if places:
                break
        places.append((None, kind))
        for place, operation in places:
            for condition in conditions:
                outputs.append((index, place, operation, condition))

    for number, (index, place, operation, condition) in enumerate(outputs):
        if place is None:
            lines.append(".names %s %s o%07d" % (local[olds[index]], condition, number))
            lines.extend(OPERATIONS[operation])
            continue
        gate, pin, source = place
        patched = "w%d" % number
        body, cone_local = blif_cone(layout, inputs, [olds[index], source], "c%d_" % number, {(gate, pin): patched})
        lines.extend(body)
        lines.append(".names %s %s %s" % (cone_local[source], condition, patched))
        lines.extend(OPERATIONS[operation])
        lines.append(".names %s o%07d\n1 1" % (cone_local[olds[index]], number))
    # A condition is a product of existing nets where there is one, the
    # miter's condition otherwise, or a new register's output
    def condition_names(value):
        if value in literals:
            name, inverted = literals[value]
            node = "lit_%s%s" % ("n" if inverted else "p", name)
            if node not in literal_nodes:
                literal_nodes[node] = (name, inverted)
                references[node] = {"pin": list(next(key for key, item in inputs.items() if item == name))}
            return [node]
        first = differences.index(value)
        return ([product_of[value]] if value in product_of else []) + ["d_" + diff_outputs[first]]

    literal_nodes = {}
    literal_lines = []
    shared_outputs = []
    for number, (_, members, plan) in enumerate(plans):
        options = [condition_names(item[5]) for item in plan]
        for choice in range(max(len(option) for option in options)):
            chosen = [option[min(choice, len(option) - 1)] for option in options]
            overrides = {}
            prefix = "s%d_%d_" % (number, choice)
            group_olds = [olds[members[item]] for item in range(len(members))]
            sources = [place[2] for place in plan]
            for rank, (gate, pin, source, operation, reached, _) in enumerate(plan):
                overrides[(gate, pin)] = "%sw%d" % (prefix, rank)
            body, cone_local = blif_cone(layout, inputs, group_olds + sources, prefix, overrides)
            lines.extend(body)
            for rank, (gate, pin, source, operation, reached, _) in enumerate(plan):
                lines.append(".names %s %s %sw%d" % (cone_local[source], chosen[rank], prefix, rank))
                lines.extend(OPERATIONS[operation])
            condition = ",".join(chosen)
            covered = set().union(*(item[4] for item in plan))
            for item in sorted(covered):
                shared_outputs.append((members[item], number, condition))
                lines.append(".names %s o%07d\n1 1" % (cone_local[olds[members[item]]], len(outputs) + len(shared_outputs) - 1))
    for node, (name, inverted) in literal_nodes.items():
        lines.append(".names %s %s\n%s 1" % (name, node, "0" if inverted else "1"))
        literal_lines.append(".names t_%s %s\n%s 1" % (node, node, "0" if inverted else "1"))
        references["t_" + node] = references.pop(node)
    lines[2] = ".outputs " + " ".join("o%07d" % number for number in range(len(outputs) + len(shared_outputs)))
    lines.append(".end")
    write_blif(new, os.path.join(work, "new.blif"), inputs,
               [news[index] for index, _, _, _ in outputs] + [news[index] for index, _, _ in shared_outputs])
    with open(os.path.join(work, "fixed.blif"), "w") as out:
        out.write("\n".join(lines) + "\n")
    proofs = miter_outputs(work, "fixed.blif", "new.blif", settle=True)
    corrections = {}
    shared_proofs = proofs[len(outputs):]
    proofs = proofs[:len(outputs)]
    for number, (_, members, plan) in enumerate(plans):
        for condition in sorted({item[2] for item in shared_outputs if item[1] == number}):
            results = [proved for (index, plan_number, item_condition), proved in zip(shared_outputs, shared_proofs)
                       if plan_number == number and item_condition == condition]
            if results and all(results):
                for (gate, pin, source, operation, reached, _), name in zip(plan, condition.split(",")):
                    for item in reached:
                        corrections[members[item]] = (operation, name, (gate, pin, source))
                print("corrections: the shared places for %d inputs are proved with %s" % (len(results), condition))
                break
        else:
            failed = {index for (index, plan_number, _), proved in zip(shared_outputs, shared_proofs)
                      if plan_number == number and not proved}
            refused = [(gate, pin, condition) for gate, pin, _, _, reached, condition in plan
                       if {members[item] for item in reached} & failed]
            print("corrections: the shared places are not proved for %d inputs; refused: %s"
                  % (len(failed), ", ".join("%s/%s" % place[:2] for place in refused)))
            return None, refused
    for (index, place, operation, condition), proved in zip(outputs, proofs):
        if proved and index not in corrections:
            corrections[index] = (operation, condition, place)
    for (index, place, operation, condition), proved in zip(outputs, proofs):
        if place is not None and not proved:
            print("  %s/%s: the correction on %s/%s with %s is not proved"
                  % (changed[index]["inst"], changed[index]["pin"], place[0], place[1], condition))
    products_used = sum(1 for _, condition, _ in corrections.values() if condition.startswith("p"))
    registers_used = sum(1 for _, condition, _ in corrections.values() if condition.startswith("lit_"))
    inner = sum(1 for _, _, place in corrections.values() if place is not None)
    print("corrections: %d inputs take a new register's output, %d a product of existing nets, %d the miter's "
          "condition; %d on a gate input ahead" % (registers_used, products_used,
                                                   len(corrections) - products_used - registers_used, inner))
    return (corrections, references, diff_lines + product_lines + literal_lines, None), []


# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------
class Patch:
    """Gates of the new netlist, each taken from the layout where the miter
    proves a layout net equal to it, and copied otherwise. The layout's own
    netlist is searched, not the old synthesized one, because repair has
    moved inverters across some of the synthesized gates."""

    def __init__(self, layout, new):
        self.layout = layout
        self.new = new
        self.old_index = {}
        for net in layout.graph.driver:
            value = layout.value(net)
            kind, inst, pin = layout.driver(net)
            if value in (0, MASK) or kind == "const":
                continue
            if kind == "gate" and TRANSPARENT.match(layout.graph.masters[inst]):
                continue
            self.old_index.setdefault(value, (net, kind, inst, pin))
        self.proven = {}
        self.gates = []
        self.copied = {}
        self.reused = set()

    def prove_candidates(self, roots, work):
        """Nets of the new cones that equal a net of the layout in simulation,
        kept for reuse only where the miter proves them equal."""
        candidates = []
        seen = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            kind, inst, pin = self.new.driver(net)
            if kind != "gate":
                continue
            found = self.old_index.get(self.new.value(net))
            if found is not None:
                candidates.append((found, net))
            stack.extend(self.new.inputs.get(inst, {}).values())
        proofs = proved_equal(self.layout, self.new, [(found[0], net) for found, net in candidates], work)
        for (found, net), proved in zip(candidates, proofs):
            if proved:
                self.proven[net] = found[1:]
        return len(candidates), len(self.proven)

    def reference(self, net):
        """Where the value of a net of the new netlist comes from in the patched layout."""
        kind, inst, pin = self.new.driver(net)
        if kind == "const":
            return {"const": inst[-1]}
        if kind == "port":
            return {"port": inst}
        if kind == "boundary":
            return {"pin": [inst, pin]}
        found = self.proven.get(net)
        if found is not None:
            self.reused.add(found[1])
            if found[0] == "port":
                return {"port": found[1]}
            if found[0] == "const":
                return {"const": found[1][-1]}
            return {"pin": [found[1], found[2]]}
        master = self.new.graph.masters[inst]
        if TRANSPARENT.match(master):
            (only,) = self.new.inputs[inst].values()
            return self.reference(only)
        if net not in self.copied:
            name = "eco_%d" % len(self.gates)
            output = "eco_net_%d" % len(self.gates)
            self.copied[net] = {"patch": output}
            gate = {"name": name, "master": master, "source": inst, "output": [pin, output], "inputs": {}}
            self.gates.append(gate)
            for input_pin, input_net in sorted(self.new.inputs.get(inst, {}).items()):
                gate["inputs"][input_pin] = self.reference(input_net)
        return self.copied[net]


def derive(old, new, layout, work, correct=False):
    """The patch that turns the layout of the old netlist into the new one."""
    old_cells = set(old.boundary_cells())
    new_cells = set(new.boundary_cells())
    added = sorted(new_cells - old_cells)
    removed = sorted(old_cells - new_cells)
    patch = Patch(layout, new)

    sinks = []
    for inst in sorted(new_cells & old_cells):
        if function_of(new.graph.masters[inst]) != function_of(old.graph.masters[inst]):
            raise CheckError("%s changes cell from %s to %s" % (inst, old.graph.masters[inst], new.graph.masters[inst]))
        for pin in sorted(new.inputs.get(inst, {})):
            if pin not in old.inputs.get(inst, {}):
                raise CheckError("%s pin %s is new" % (inst, pin))
            sinks.append((inst, pin))
    for ports in new.graph.output_ports.values():
        for port in ports:
            if port not in old.graph.port_net:
                raise CheckError("output port %s is new" % port)
            sinks.append(("PORT", port))
    sinks.sort()

    def net_of(netlist, sink):
        inst, pin = sink
        return netlist.graph.port_net[pin] if inst == "PORT" else netlist.inputs[inst][pin]

    proofs = proved_equal(old, new, [(net_of(old, sink), net_of(new, sink)) for sink in sinks], os.path.join(work, "sinks"))
    unproved = {sink for sink, proved in zip(sinks, proofs) if not proved}
    hidden = [sink for sink in unproved if new.value(net_of(new, sink)) == old.value(net_of(old, sink))]
    print("sinks: %d compared, %d changed, %d of these equal in simulation" % (len(sinks), len(unproved), len(hidden)))
    for sink in sinks:
        if new.value(net_of(new, sink)) != old.value(net_of(old, sink)) and sink not in unproved:
            raise CheckError("%s/%s differs in simulation but the miter calls it equal" % sink)
    changed = [{"inst": inst, "pin": pin, "net": net_of(new, (inst, pin))} for inst, pin in sorted(unproved) if inst != "PORT"]
    outputs = [{"port": pin, "net": net_of(new, (inst, pin))} for inst, pin in sorted(unproved) if inst == "PORT"]

    registers = []
    for inst in added:
        master = new.graph.masters[inst]
        connections = {}
        for (cell, pin), net in new.graph.pin_net.items():
            if cell == inst:
                connections[pin] = net
        registers.append({"name": inst, "master": master, "connections": connections})

    corrections = {}
    if correct and changed:
        banned = set()
        for _ in range(12):
            result, refused = rectify(layout, new, changed, os.path.join(work, "corrections"), banned)
            if result is not None:
                break
            banned.update(refused)
        else:
            print("corrections: shared places refused twelve times, none taken")
            result, _ = rectify(layout, new, changed, os.path.join(work, "corrections"), banned, shared=False)
        corrections, diff_references, diff_lines, diff_used = result
        print("corrections: %d of %d changed inputs keep their logic with one added condition" % (len(corrections), len(changed)))

    roots = [item["net"] for index, item in enumerate(changed) if index not in corrections]
    roots += [item["net"] for item in outputs]
    for register in registers:
        for pin, net in register["connections"].items():
            if new.pins[register["master"]][pin] != "OUTPUT":
                roots.append(net)
    candidates, proven = patch.prove_candidates(roots, os.path.join(work, "cones"))
    print("cones: %d nets match a layout net in simulation, %d of them proved equal" % (candidates, proven))

    rewire = []
    for index, item in enumerate(changed):
        if index in corrections:
            kind, output, place = corrections[index]
            if place is None:
                inst, pin, old_net = item["inst"], item["pin"], layout.inputs[item["inst"]][item["pin"]]
            else:
                inst, pin, old_net = place
            same = [entry for entry in rewire if entry["inst"] == inst and entry["pin"] == pin]
            if same and same[0].get("correct") != {"kind": kind, "old": layout_reference(layout, old_net), "d": output}:
                raise CheckError("%s/%s takes two different corrections" % (inst, pin))
            if same:
                continue
            rewire.append({"inst": inst, "pin": pin,
                           "correct": {"kind": kind, "old": layout_reference(layout, old_net), "d": output}})
        else:
            rewire.append({"inst": item["inst"], "pin": item["pin"], "from": patch.reference(item["net"])})
    for item in outputs:
        rewire.append({"port": item["port"], "from": patch.reference(item["net"])})
    new_registers = []
    for register in registers:
        pins = {}
        for pin, net in sorted(register["connections"].items()):
            direction = new.pins[register["master"]][pin]
            if direction == "OUTPUT":
                pins[pin] = {"output": True}
            elif pin == "CLK":
                pins[pin] = {"clock": patch.reference(net)}
            else:
                pins[pin] = patch.reference(net)
        new_registers.append({"name": register["name"], "master": register["master"], "pins": pins})

    result = {
        "new_registers": new_registers,
        "removed_registers": removed,
        "gates": patch.gates,
        "rewire": rewire,
        "reused_gates": len(patch.reused),
    }
    if corrections:
        used = {word for line in diff_lines if line.startswith(".names") for word in line.split()[1:]}
        result["difference"] = {"lines": diff_lines,
                                "inputs": {name: reference for name, reference in diff_references.items() if name in used}}
    return result


def layout_reference(layout, net):
    """Where a net of the layout comes from, as a patch reference."""
    kind, inst, pin = layout.driver(net)
    if kind == "const":
        return {"const": inst[-1]}
    if kind == "port":
        return {"port": inst}
    return {"pin": [inst, pin]}


# --------------------------------------------------------------------------
# Patch as logic for the spare cells
# --------------------------------------------------------------------------
# The whole patch becomes one combinational network: its inputs are the
# layout's pins and ports that it reads, its outputs the changed inputs and
# the new registers' pins. Mapping onto the spare cells comes after.
def write_logic(patch, new, functions, path):
    references = {}

    def reference_name(reference):
        if "patch" in reference:
            return reference["patch"]
        if "const" in reference:
            return "const%s" % reference["const"]
        key = json.dumps(reference, sort_keys=True)
        if key not in references:
            references[key] = ("x%d" % len(references), reference)
        return references[key][0]

    lines = [".names const0", ".names const1", "1"]
    for gate in patch["gates"]:
        pins = sorted(gate["inputs"])
        code = functions[gate["master"]][gate["output"][0]]
        lines.append(".names %s %s" % (" ".join(reference_name(gate["inputs"][pin]) for pin in pins), gate["output"][1]))
        rows = truth_rows(code, pins)
        lines.extend("%s 1" % row if pins else "1" for row in rows)
    if "difference" in patch:
        for name, reference in patch["difference"]["inputs"].items():
            lines.append(".names %s %s\n1 1" % (reference_name(reference), name))
        lines.extend(patch["difference"]["lines"])
    outputs = {}
    for index, item in enumerate(patch["rewire"]):
        if "port" in item:
            raise CheckError("output port %s changes; a port's driver is a base cell" % item["port"])
        name = "s%d" % index
        outputs[name] = {"sink": [item["inst"], item["pin"]]}
        if "correct" in item:
            correct = item["correct"]
            lines.append(".names %s %s %s" % (reference_name(correct["old"]), correct["d"], name))
            lines.extend(OPERATIONS[correct["kind"]])
        else:
            lines.append(".names %s %s\n1 1" % (reference_name(item["from"]), name))
    for register in patch["new_registers"]:
        for pin, reference in sorted(register["pins"].items()):
            if reference.get("output") or "clock" in reference:
                continue
            name = "r%d" % len(outputs)
            outputs[name] = {"register": register["name"], "pin": pin}
            lines.append(".names %s %s\n1 1" % (reference_name(reference), name))
    inputs = {name: reference for name, reference in references.values()}
    with open(path, "w") as out:
        out.write("# Generated by flow/eco_diff.py from the synthesized netlists; do not edit.\n")
        out.write(".model patch\n.inputs %s\n.outputs %s\n" % (" ".join(inputs), " ".join(outputs)))
        out.write("\n".join(lines) + "\n.end\n")
    return inputs, outputs


# --------------------------------------------------------------------------
# Patch as layout script data
# --------------------------------------------------------------------------
def tcl_word(text):
    return "{%s}" % text


def tcl_reference(reference):
    if "pin" in reference:
        return "{pin %s %s}" % (tcl_word(reference["pin"][0]), reference["pin"][1])
    if "patch" in reference:
        return "{patch %s}" % reference["patch"]
    if "port" in reference:
        return "{port %s}" % tcl_word(reference["port"])
    if "const" in reference:
        return "{const %s}" % reference["const"]
    raise CheckError("unknown reference %r" % reference)


def write_tcl(patch, path):
    with open(path, "w") as out:
        out.write("# Generated by flow/eco_diff.py from the synthesized netlists; do not edit.\n")
        for register in patch["new_registers"]:
            pins = []
            for pin, reference in sorted(register["pins"].items()):
                if reference.get("output"):
                    pins.append("%s {output}" % pin)
                elif "clock" in reference:
                    pins.append("%s {clock %s}" % (pin, tcl_reference(reference["clock"])))
                else:
                    pins.append("%s %s" % (pin, tcl_reference(reference)))
            out.write("eco_register %s %s {%s}\n" % (tcl_word(register["name"]), register["master"], " ".join(pins)))
        for gate in patch["gates"]:
            inputs = " ".join("%s %s" % (pin, tcl_reference(reference)) for pin, reference in sorted(gate["inputs"].items()))
            out.write("eco_gate %s %s %s %s {%s}\n" % (gate["name"], gate["master"], gate["output"][0], gate["output"][1], inputs))
        for item in patch["rewire"]:
            if "port" in item:
                out.write("eco_rewire_port %s %s\n" % (tcl_word(item["port"]), tcl_reference(item["from"])))
            else:
                out.write("eco_rewire_pin %s %s %s\n" % (tcl_word(item["inst"]), item["pin"], tcl_reference(item["from"])))
        for name in patch["removed_registers"]:
            out.write("eco_remove %s\n" % tcl_word(name))


def main():
    parser = argparse.ArgumentParser(description="Functional patch of a routed layout from two synthesized netlists")
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the layout to be patched")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--work", required=True, help="folder for the miter")
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--tcl", help="patch as layout script data, with the gates of the new netlist")
    parser.add_argument("--logic", help="patch as one network in BLIF, for mapping onto spare cells")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    try:
        pins = read_lef_pins(CELL_LEFS)
        functions = read_functions(args.lib)
        old = Netlist(args.old, pins, functions)
        new = Netlist(args.new, pins, functions)
        layout = Netlist(args.layout, pins, functions)
        patch = derive(old, new, layout, args.work, correct=bool(args.logic))
        if args.logic:
            patch["logic_inputs"], patch["logic_outputs"] = write_logic(patch, new, functions, args.logic)
    except CheckError as error:
        print("ERROR: %s" % error)
        return 1
    with open(args.out, "w") as out:
        json.dump(patch, out, indent=1, sort_keys=True)
    if args.tcl:
        write_tcl(patch, args.tcl)
    print("patch: %d new registers, %d removed registers, %d copied gates, %d rewired pins, %d layout gates reused"
          % (len(patch["new_registers"]), len(patch["removed_registers"]), len(patch["gates"]),
             len(patch["rewire"]), patch["reused_gates"]))
    for item in patch["rewire"]:
        print("  rewire %s" % (item.get("port") or "%s/%s" % (item["inst"], item["pin"])))
    for register in patch["new_registers"]:
        print("  new %s" % register["name"])
    for name in patch["removed_registers"]:
        print("  removed %s" % name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
