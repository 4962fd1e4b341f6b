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
        for (inst, pin), net in self.graph.pin_net.items():
            if pins[self.graph.masters[inst]].get(pin) == "INPUT":
                self.inputs.setdefault(inst, {})[pin] = net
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


def write_blif(netlist, path, inputs, nets):
    """The netlist's logic between its boundary and the nets given, which
    become the outputs in order, with the shared names of the inputs."""
    names = {}

    def local(net):
        if net not in names:
            names[net] = "n%d" % len(names)
        return names[net]

    outputs = ["o%07d" % index for index in range(len(nets))]
    lines = [".model cones", ".inputs " + " ".join(inputs.values()), ".outputs " + " ".join(outputs)]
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
            lines.append(".names %s %s" % (" ".join(local(netlist.inputs[inst][name]) for name in pins), local(net)))
            rows = truth_rows(code, pins)
            lines.extend("%s 1" % row if pins else "1" for row in rows)
            needed.extend(netlist.inputs[inst][name] for name in pins)
    for output, net in zip(outputs, nets):
        lines.append(".names %s %s\n1 1" % (local(net), output))
    lines.append(".end")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def proved_equal(old, new, pairs, work):
    """For each pair of an old and a new net, whether the miter proves them equal."""
    if not pairs:
        return []
    inputs = {}
    for netlist in (old, new):
        for net in netlist.graph.driver:
            kind, inst, pin = netlist.driver(net)
            key = ("port", inst) if kind == "port" else (inst, pin) if kind == "boundary" else None
            if key is not None and key not in inputs:
                inputs[key] = "i%07d" % len(inputs)
    os.makedirs(work, exist_ok=True)
    write_blif(old, os.path.join(work, "old.blif"), inputs, [pair[0] for pair in pairs])
    write_blif(new, os.path.join(work, "new.blif"), inputs, [pair[1] for pair in pairs])
    command = ["yosys-abc", "-c", "miter -m old.blif new.blif; strash; &get -n; &fraig -x; &put; write_aiger -s miter.aig"]
    result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=3600)
    with open(os.path.join(work, "abc.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(os.path.join(work, "miter.aig")):
        raise CheckError("the miter did not run (exit %d), see %s/abc.log" % (result.returncode, work))
    literals = aiger_outputs(os.path.join(work, "miter.aig"))
    os.remove(os.path.join(work, "miter.aig"))
    if len(literals) != len(pairs):
        raise CheckError("the miter has %d outputs for %d pairs" % (len(literals), len(pairs)))
    return [literal == 0 for literal in literals]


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


def derive(old, new, layout, work):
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

    roots = [item["net"] for item in changed + outputs]
    for register in registers:
        for pin, net in register["connections"].items():
            if new.pins[register["master"]][pin] != "OUTPUT":
                roots.append(net)
    candidates, proven = patch.prove_candidates(roots, os.path.join(work, "cones"))
    print("cones: %d nets match a layout net in simulation, %d of them proved equal" % (candidates, proven))

    rewire = []
    for item in changed:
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

    return {
        "new_registers": new_registers,
        "removed_registers": removed,
        "gates": patch.gates,
        "rewire": rewire,
        "reused_gates": len(patch.reused),
    }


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
    parser.add_argument("--tcl", required=True, help="patch as layout script data")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    try:
        pins = read_lef_pins(CELL_LEFS)
        functions = read_functions(args.lib)
        old = Netlist(args.old, pins, functions)
        new = Netlist(args.new, pins, functions)
        layout = Netlist(args.layout, pins, functions)
        patch = derive(old, new, layout, args.work)
    except CheckError as error:
        print("ERROR: %s" % error)
        return 1
    with open(args.out, "w") as out:
        json.dump(patch, out, indent=1, sort_keys=True)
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
