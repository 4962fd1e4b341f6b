# ==========================================================================
# chains.py : scan chains traced through the netlist
# ==========================================================================

import os
import re

from kit import SPARE_PREFIX, CheckError, base_cell, cell_class, is_spare, plain, read_spare_use

SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
FIRST_STAGE = re.compile(r"(^|\.)meta_q(\[\d+\])*(\$|$)")
CHAINS = 16
PCLK_CHAIN = 15
BALANCE = 1.05

# The layout checks that trace the chains take the record of used spares
# from the environment, which checks.mk sets from CHECK_SPARE_USE.
SPARE_USE_VARIABLE = "CHECK_SPARE_USE"


class Tracer:
    def __init__(self, graph):
        self.graph = graph
        self.pins_of = {}
        for (inst, pin), net in graph.pin_net.items():
            self.pins_of.setdefault(inst, {})[pin] = net

    def input_net(self, inst):
        """Data input of a buffer or inverter."""
        master = self.graph.masters[inst]
        pins = self.pins_of.get(inst, {})
        if "A" not in pins:
            raise CheckError("%s (%s) has no input A" % (inst, master))
        return pins["A"]

    def output_net(self, inst, pin):
        return self.pins_of.get(inst, {}).get(pin)

    def clock_of(self, inst):
        """Clock port that reaches a register's CLK through buffers and clock gates."""
        net = self.pins_of.get(inst, {}).get("CLK")
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.graph.driver.get(net)
            if driver is None:
                raise CheckError("clock of %s: net %s has no driver" % (inst, net))
            name, pin = driver
            if name == "PORT":
                return pin
            kind = cell_class(self.graph.masters[name])
            if kind in ("buffer", "inverter"):
                net = self.input_net(name)
            elif kind == "clock_gate":
                net = self.pins_of[name].get("CLK")
            else:
                raise CheckError("clock of %s passes through %s (%s)" % (inst, name, self.graph.masters[name]))
        raise CheckError("clock of %s: no port found" % inst)

    def scan_targets(self, net):
        """SI pins and scan outputs reached from a net through buffers and inverters."""
        targets = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.graph.output_ports.get(net, []):
                if SCAN_OUT.match(port):
                    targets.append(("PORT", port, inversions))
            for inst, pin in self.graph.sinks.get(net, []):
                kind = cell_class(self.graph.masters[inst])
                if pin == "SI":
                    targets.append((inst, pin, inversions))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = self.output_net(inst, "Y")
                    if output is not None:
                        stack.append((output, inversions + (kind == "inverter")))
        return targets

    def trace(self, chain):
        """Registers of one chain from scan_in, with the chain's end port and inversions."""
        port = "scan_in[%d]" % chain
        net = self.graph.port_net.get(port)
        if net is None:
            raise CheckError("port %s not found" % port)
        registers = []
        inversions = 0
        seen = set()
        while True:
            targets = self.scan_targets(net)
            if len(targets) != 1:
                where = registers[-1] if registers else port
                names = ", ".join("%s/%s" % (name, pin) for name, pin, _ in targets[:4]) or "nothing"
                raise CheckError("chain %d: %s reaches %s" % (chain, where, names))
            name, pin, path_inversions = targets[0]
            inversions += path_inversions
            if name == "PORT":
                return registers, pin, inversions
            if name in seen:
                raise CheckError("chain %d loops at %s" % (chain, name))
            seen.add(name)
            registers.append(name)
            master = self.graph.masters[name]
            if not base_cell(master).startswith("SDF"):
                raise CheckError("chain %d: %s is a %s" % (chain, name, master))
            output = "QN" if "QN" in self.pins_of[name] else "Q"
            inversions += output == "QN"
            net = self.output_net(name, output)
            if net is None:
                raise CheckError("chain %d: %s has no %s net" % (chain, name, output))


def trace_all(graph):
    """Every chain as {chain: (registers, clocks, end port, inversions)}."""
    tracer = Tracer(graph)
    chains = {}
    for chain in range(CHAINS):
        registers, end, inversions = tracer.trace(chain)
        clocks = [tracer.clock_of(name) for name in registers]
        chains[chain] = (registers, clocks, end, inversions)
    return chains, tracer


def registers_of(graph):
    """Registers of the design; the spare groups' flops are left out."""
    return sorted(name for name, master in graph.masters.items()
                  if cell_class(master) == "register" and not is_spare(name))


def spare_registers_of(graph):
    return sorted(name for name, master in graph.masters.items()
                  if cell_class(master) == "register" and is_spare(name))


def used_registers(graph, use_path, findings):
    """Spare flops that the record of used spares wires as registers."""
    if not use_path:
        return set()
    spares = set(spare_registers_of(graph))
    used = set()
    for number, instance, _, _, use, _ in read_spare_use(use_path):
        if use != "register":
            continue
        if instance not in spares:
            findings.append("%s:%d: %s is not a spare register of the layout" % (use_path, number, instance))
            continue
        used.add(instance)
    return used


# --------------------------------------------------------------------------
# Scan description
# --------------------------------------------------------------------------
def read_description(path):
    """Rows of chain, order, instance and clock as {chain: [(instance, clock)]}."""
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError("cannot read scan description %s (%s)" % (path, error.strerror))
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if not line.strip() or line.startswith("#") or (number == 1 and fields[0] == "chain"):
            continue
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError("%s:%d: unparsed line %r" % (path, number, line[:60]))
        chain, position = int(fields[0]), int(fields[1])
        rows = chains.setdefault(chain, [])
        if position != len(rows):
            raise CheckError("%s:%d: chain %d position %d out of order" % (path, number, chain, position))
        rows.append((plain(fields[2]), fields[3].strip()))
    if not chains:
        raise CheckError("scan description %s is empty" % path)
    return chains


def check(graph, description_path, use_path=None):
    """Findings on the chains, and figures for the report line."""
    findings = []
    if use_path is None:
        use_path = os.environ.get(SPARE_USE_VARIABLE) or None
    used = used_registers(graph, use_path, findings)
    described = read_description(description_path)
    chains, _ = trace_all(graph)
    membership = {}
    for chain, (registers, clocks, end, inversions) in sorted(chains.items()):
        if end != "scan_out[%d]" % chain:
            findings.append("chain %d ends at %s" % (chain, end))
        if not registers:
            findings.append("chain %d is empty" % chain)
            continue
        expected = "pclk" if chain == PCLK_CHAIN else "clk_core"
        wrong = [name for name, clock in zip(registers, clocks) if clock != expected]
        if wrong:
            findings.append("chain %d has %d registers not on %s, such as %s (%s)"
                            % (chain, len(wrong), expected, wrong[0], clocks[registers.index(wrong[0])]))
        if FIRST_STAGE.search(registers[-1]):
            findings.append("chain %d ends on synchronizer first stage %s" % (chain, registers[-1]))
        rows = described.get(chain, [])
        if [name for name, _ in rows] != registers:
            first = next((index for index, (a, b) in enumerate(zip(rows, registers)) if a[0] != b),
                         min(len(rows), len(registers)))
            findings.append("chain %d differs from its description at position %d (%d described, %d traced)"
                            % (chain, first, len(rows), len(registers)))
        described_clocks = {clock for _, clock in rows}
        if rows and described_clocks != {expected}:
            findings.append("chain %d is described on %s" % (chain, " ".join(sorted(described_clocks))))
        for name in registers:
            membership.setdefault(name, []).append(chain)
    extra = sorted(set(described) - set(chains))
    if extra:
        findings.append("description has chains beyond %d: %s" % (CHAINS - 1, extra))
    registers = sorted(registers_of(graph) + list(used))
    spares = [name for name in spare_registers_of(graph) if name not in used]
    chained = [name for name in spares if name in membership]
    if chained:
        findings.append("%d unused spare registers on a chain, such as %s" % (len(chained), chained[0]))
    if use_path:
        print("chains: spares: {} used as registers in {}, {} of them on a chain and counted here".format(
            len(used), use_path, sum(1 for name in used if name in membership)))
    print("chains: spares: {:,} unused registers named {}* are not counted here, {} of them on a chain".format(
        len(spares), SPARE_PREFIX, len(chained)))
    missing = [name for name in registers if name not in membership and name not in used]
    if missing:
        findings.append("%d registers in no chain, such as %s" % (len(missing), missing[0]))
    unchained = sorted(name for name in used if name not in membership)
    if unchained:
        findings.append("%d used spare registers in no chain, such as %s" % (len(unchained), unchained[0]))
    twice = [name for name, found in membership.items() if len(found) > 1]
    if twice:
        findings.append("%d registers in more than one chain, such as %s" % (len(twice), twice[0]))
    lengths = [len(chains[chain][0]) for chain in sorted(chains)]
    core = [length for chain, length in enumerate(lengths) if chain != PCLK_CHAIN]
    if core and max(core) > BALANCE * min(core):
        findings.append("clk_core chains of %d to %d registers, more than %.0f%% apart"
                        % (min(core), max(core), 100 * (BALANCE - 1)))
    return findings, chains, lengths, len(registers)
