# ==========================================================================
# views_scan.py : scan chain DEF against the chains of the netlist
# ==========================================================================

import argparse
import re

import chains
import netlist
from kit import CELL_LEFS, CheckError, plain, run

ROW = re.compile(r"^#\s+(\d+)\s+(\w+)\s+(\d+)\s+(\d+)\s+(even|odd, inverting)\s*$")


def read_scan_def(path, top):
    """Chains of a DEF SCANCHAINS section and the table in its comments."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError("cannot read %s (%s)" % (path, error.strerror))
    table = {}
    for line in text.splitlines():
        match = ROW.match(line)
        if match:
            table[int(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    words = " ".join(line.split("#", 1)[0] for line in text.splitlines()).split()
    if "DESIGN" not in words or words[words.index("DESIGN") + 1] != top:
        raise CheckError("%s names no DESIGN %s" % (path, top))
    if "SCANCHAINS" not in words or "END" not in words:
        raise CheckError("%s has no SCANCHAINS section" % path)
    start = words.index("SCANCHAINS")
    declared = int(words[start + 1])
    if words[start + 2] != ";":
        raise CheckError("%s: SCANCHAINS count is not followed by ';'" % path)
    found = {}
    index = start + 3
    while words[index] != "END":
        if words[index] != "-":
            raise CheckError("%s: expected '-' before a chain, found %r" % (path, words[index]))
        name = words[index + 1]
        chain = {"registers": []}
        index += 2
        while words[index] != ";":
            if words[index] != "+":
                raise CheckError("%s: chain %s: expected '+', found %r" % (path, name, words[index]))
            keyword = words[index + 1]
            index += 2
            fields = []
            while words[index] not in ("+", ";"):
                fields.append(words[index])
                index += 1
            if keyword == "ORDERED":
                chain["registers"] += [plain(field) for field in fields]
            else:
                chain[keyword] = fields
        found[name] = chain
        index += 1
    if words[index:index + 2] != ["END", "SCANCHAINS"]:
        raise CheckError("%s: the SCANCHAINS section does not end" % path)
    if len(found) != declared:
        raise CheckError("%s declares %d chains, %d read" % (path, declared, len(found)))
    return found, table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scan-def", required=True)
    parser.add_argument("--netlist", required=True, help="delivered netlist")
    parser.add_argument("--chains", required=True, help="scan description")
    parser.add_argument("--top", required=True, help="design of the scan DEF and top module of the netlist")
    args = parser.parse_args()

    written, table = read_scan_def(args.scan_def, args.top)
    module = netlist.read_verilog(args.netlist, args.top)
    graph = netlist.Graph.from_verilog(module, netlist.read_lef_pins(CELL_LEFS))
    findings, traced, lengths, registers = chains.check(graph, args.chains)
    tracer = chains.Tracer(graph)

    for chain in range(chains.CHAINS):
        name = "chain_%d" % chain
        if name not in written:
            findings.append("%s missing" % name)
            continue
        entry = written[name]
        names, clocks, end, inversions = traced[chain]
        clock = clocks[0] if len(set(clocks)) == 1 else "mixed"
        wanted = {
            "START": ["PIN", "scan_in[%d]" % chain],
            "STOP": ["PIN", end],
            "COMMONSCANPINS": ["(", "IN", "SI", ")", "(", "OUT", "QN", ")"],
            "PARTITION": [clock, "MAXBITS", str(len(names))],
        }
        for keyword, fields in wanted.items():
            if entry.get(keyword) != fields:
                findings.append("%s %s is %s, the netlist gives %s" % (name, keyword, " ".join(entry.get(keyword, ["nothing"])), " ".join(fields)))
        if entry["registers"] != names:
            first = next((index for index, (a, b) in enumerate(zip(entry["registers"], names)) if a != b),
                         min(len(entry["registers"]), len(names)))
            findings.append("%s differs from the netlist's chain at position %d (%d written, %d traced)"
                            % (name, first, len(entry["registers"]), len(names)))
        lacking = [register for register in names if not {"SI", "QN"} <= set(tracer.pins_of.get(register, {}))]
        if lacking:
            findings.append("%s holds %d registers without SI and QN wired, such as %s" % (name, len(lacking), lacking[0]))
        parity = "odd, inverting" if inversions % 2 else "even"
        if table.get(chain) != (clock, len(names), inversions, parity):
            findings.append("%s table row %s, the netlist gives %s" % (name, table.get(chain), (clock, len(names), inversions, parity)))
    extra = sorted(set(written) - {"chain_%d" % chain for chain in range(chains.CHAINS)})
    if extra:
        findings.append("chains beyond the netlist's: %s" % ", ".join(extra))

    inverting = [chain for chain in range(chains.CHAINS) if traced[chain][3] % 2]
    figures = "%d chains of %d to %d registers, %d registers in all, chains %s inverting" % (
        len(written), min(lengths), max(lengths), registers, " ".join(map(str, inverting)) or "none")
    print("views_scan: %s" % figures)
    if findings:
        for finding in findings[:30]:
            print("  - " + finding)
        print("FAIL views_scan: %d findings; %s" % (len(findings), figures))
        return 1
    print("PASS views_scan: start, stop, order, clock, length and inversions as traced in the netlist; %s" % figures)
    return 0


if __name__ == "__main__":
    run("views_scan", main)
