# ==========================================================================
# spare_map.py : patch logic mapped and assigned onto spare cells
# ==========================================================================

import argparse
import gzip
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))

from kit import CELL_LEFS, CheckError, plain  # noqa: E402

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
MEMBER = re.compile(r"^spare_(g\d{2,})_([a-z][a-z0-9]*)_(\d+)$")
ROUNDS = 8


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
def read_mix(path):
    mix = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or line.startswith("function\t") or not line.strip():
                continue
            function, master, count = line.rstrip("\n").split("\t")
            mix[function] = (master, int(count))
    return mix


def read_sizes(paths):
    sizes = {}
    for path in paths:
        cell = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    cell = words[1]
                elif cell and len(words) >= 4 and words[0] == "SIZE":
                    sizes[cell] = (float(words[1]), float(words[3]))
    return sizes


def read_places(path, sizes):
    """Centre of every component in um, and its master."""
    places = {}
    units = None
    inside = False
    with open(path) as layout:
        for line in layout:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master = plain(match.group(1)), match.group(2)
                    width, height = sizes.get(master, (0.0, 0.0))
                    places[name] = (master, int(match.group(3)) / units + width / 2, int(match.group(4)) / units + height / 2)
    if units is None or not places:
        raise CheckError("%s: no units or no placed components" % path)
    return places


def liberty_functions(paths, masters):
    """Output pin and Liberty function of each master named."""
    found = {}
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
                match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", words)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"(.*)\"\s*;", words)
                if match and cell in masters and pin:
                    found[cell] = (pin, match.group(1))
    missing = sorted(set(masters) - set(found))
    if missing:
        raise CheckError("no Liberty function for %s" % ", ".join(missing))
    return found


# --------------------------------------------------------------------------
# Functions of the spare cells
# --------------------------------------------------------------------------
# A spare serves its own function or, with inputs joined, a smaller one: an
# AO21 with A1 and A2 joined is an OR2, an OA21 with A1 and A2 joined an
# AND2. Each function lists the masters that give it and how their inputs
# take the function's inputs (a, b, c, d, e); 0 is the group's tie net,
# which the input is on already. Every cell counts one to the mapper.
FUNCTIONS = {
    "BUF":   ("a", {"BUFx4": {"A": "a"}}),
    "INV":   ("!a", {"INVx2": {"A": "a"}, "NAND2x1": {"A": "a", "B": "a"}, "NOR2x1": {"A": "a", "B": "a"}}),
    "NAND2": ("!(a*b)", {"NAND2x1": {"A": "a", "B": "b"}}),
    "NOR2":  ("!(a+b)", {"NOR2x1": {"A": "a", "B": "b"}}),
    "XOR2":  ("a*!b+!a*b", {"XOR2x1": {"A": "a", "B": "b"}}),
    "OR2":   ("a+b", {"OR2x2": {"A": "a", "B": "b"},
                      "AO21x1": {"A1": "a", "A2": "a", "B": "b"},
                      "AO22x1": {"A1": "a", "A2": "a", "B1": "b", "B2": "b"},
                      "AO32x1": {"A1": "a", "A2": "a", "A3": "a", "B1": "b", "B2": "b"}}),
    "AND2":  ("a*b", {"OA21x2": {"A1": "a", "A2": "a", "B": "b"},
                      "AO21x1": {"A1": "a", "A2": "b", "B": "0"},
                      "AO22x1": {"A1": "a", "A2": "b", "B1": "0", "B2": "0"},
                      "AO32x1": {"A1": "a", "A2": "b", "A3": "b", "B1": "0", "B2": "0"}}),
    "AND3":  ("a*b*c", {"AO32x1": {"A1": "a", "A2": "b", "A3": "c", "B1": "0", "B2": "0"}}),
    "AO21":  ("a*b+c", {"AO21x1": {"A1": "a", "A2": "b", "B": "c"},
                        "AO22x1": {"A1": "a", "A2": "b", "B1": "c", "B2": "c"},
                        "AO32x1": {"A1": "a", "A2": "b", "A3": "b", "B1": "c", "B2": "c"}}),
    "OA21":  ("(a+b)*c", {"OA21x2": {"A1": "a", "A2": "b", "B": "c"}}),
    "AO22":  ("a*b+c*d", {"AO22x1": {"A1": "a", "A2": "b", "B1": "c", "B2": "d"},
                          "AO32x1": {"A1": "a", "A2": "b", "A3": "b", "B1": "c", "B2": "d"}}),
    "AO32":  ("a*b*c+d*e", {"AO32x1": {"A1": "a", "A2": "b", "A3": "c", "B1": "d", "B2": "e"}}),
}
FUNCTION_INPUTS = "abcde"


def check_functions(functions, masters):
    """Each way of joining a spare's inputs gives the function claimed for it."""
    def value(text, scope):
        expression = text.replace("!", " not ").replace("*", " and ").replace("+", " or ")
        return bool(eval(expression, {"__builtins__": {}}, scope))

    base = {re.sub(r"_ASAP7_75t_\w+$", "", master): master for master in masters}
    for function, (text, options) in FUNCTIONS.items():
        width = len(set(re.findall(r"[a-e]", text)))
        for short, binding in options.items():
            if short not in base:
                raise CheckError("function %s names %s, which no spare group holds" % (function, short))
            pin, cell_text = functions[base[short]]
            for row in range(1 << width):
                scope = {FUNCTION_INPUTS[bit]: bool((row >> bit) & 1) for bit in range(width)}
                pins = {name: False if letter == "0" else scope[letter] for name, letter in binding.items()}
                if value(cell_text, pins) != value(text, scope):
                    raise CheckError("%s with inputs %s is not %s" % (short, binding, function))
    return base


def write_genlib(path):
    with open(path, "w") as out:
        out.write("GATE ZERO 0 Y=CONST0;\nGATE ONE 0 Y=CONST1;\n")
        for function, (text, _) in sorted(FUNCTIONS.items()):
            out.write("GATE %s 1 Y=%s;\n" % (function, text))
            out.write("PIN * UNKNOWN 1 999 1 0 1 0\n")


def map_logic(logic, genlib, work):
    script = ("read_blif %s; strash; dc2; dch; read_library %s; map; write_blif mapped.blif; print_gates"
              % (os.path.abspath(logic), os.path.abspath(genlib)))
    result = subprocess.run(["yosys-abc", "-c", script], cwd=work, capture_output=True, text=True, timeout=1800)
    with open(os.path.join(work, "map.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(os.path.join(work, "mapped.blif")):
        raise CheckError("mapping did not run (exit %d), see %s/map.log" % (result.returncode, work))
    return os.path.join(work, "mapped.blif")


def read_mapped(path):
    """Gates of the mapped network: (master, {pin: net}); with its inputs and outputs."""
    inputs, outputs, gates, wires = [], [], [], []
    lines = []
    pending = ""
    with open(path) as blif:
        for line in blif:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            lines.append(pending + line)
            pending = ""
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words or words[0].startswith("#") or words[0] in (".model", ".end"):
            continue
        if words[0] == ".inputs":
            inputs.extend(words[1:])
        elif words[0] == ".outputs":
            outputs.extend(words[1:])
        elif words[0] == ".gate":
            gates.append((words[1], dict(word.split("=", 1) for word in words[2:])))
        elif words[0] == ".names":
            rows = []
            while index < len(lines) and lines[index] and not lines[index].startswith("."):
                rows.append(lines[index].split())
                index += 1
            if len(words) == 3 and rows == [["1", "1"]]:
                wires.append((words[1], words[2]))
            elif len(words) == 2:
                wires.append(("const1" if rows == [["1"]] else "const0", words[1]))
            else:
                raise CheckError("%s: unmapped node %s" % (path, " ".join(words)))
        else:
            raise CheckError("%s: cannot read '%s'" % (path, lines[index - 1]))
    return inputs, outputs, gates, wires


# --------------------------------------------------------------------------
# Assignment
# --------------------------------------------------------------------------
# Each patch cell goes to a free spare of its master. Places start at the
# mean of the fixed pins that a cell's nets touch and are refined a few
# rounds with the places of the cells already assigned; each round assigns
# the cells with the tightest nets first to their nearest free spare, and
# the round with the least half-perimeter wire is kept.
class Assignment:
    def __init__(self, cells, nets, options, spares):
        self.options = options      # function -> [master]
        self.cells = cells          # name -> function
        self.nets = nets            # net -> [terminal], terminal is a cell name or ("fixed", x, y)
        self.spares = spares        # master -> [(name, x, y)]
        self.cell_nets = {name: [] for name in cells}
        for net, terminals in nets.items():
            for terminal in terminals:
                if isinstance(terminal, str):
                    self.cell_nets[terminal].append(net)

    def targets(self, places):
        targets = {}
        for name in self.cells:
            xs, ys = [], []
            for net in self.cell_nets[name]:
                for terminal in self.nets[net]:
                    if terminal == name:
                        continue
                    point = terminal[1:] if not isinstance(terminal, str) else places.get(terminal)
                    if point is not None:
                        xs.append(point[0])
                        ys.append(point[1])
            targets[name] = (sum(xs) / len(xs), sum(ys) / len(ys)) if xs else None
        return targets

    def wire(self, places):
        total = 0.0
        for terminals in self.nets.values():
            points = [terminal[1:] if not isinstance(terminal, str) else places[terminal] for terminal in terminals]
            if len(points) > 1:
                total += max(p[0] for p in points) - min(p[0] for p in points)
                total += max(p[1] for p in points) - min(p[1] for p in points)
        return total

    def assign(self, targets):
        """Cells whose function the fewest masters give go first, then the
        cells with the most nets; each takes its nearest free spare."""
        def key(name):
            return (len(self.options[self.cells[name]]), targets[name] is None, -len(self.cell_nets[name]), name)

        used = set()
        chosen = {}
        places = {}
        for name in sorted(self.cells, key=key):
            candidates = [spare for master in self.options[self.cells[name]]
                          for spare in self.spares.get(master, []) if spare[0] not in used]
            if not candidates:
                raise CheckError("no free spare left for %s (%s)" % (name, self.cells[name]))
            target = targets[name] or (candidates[0][1], candidates[0][2])
            best = min(candidates, key=lambda spare: (abs(spare[1] - target[0]) + abs(spare[2] - target[1]), spare[0]))
            used.add(best[0])
            chosen[name] = best[0]
            places[name] = (best[1], best[2])
        return chosen, places

    def solve(self):
        places = {}
        for _ in range(20):
            targets = self.targets(places)
            places = {name: target for name, target in targets.items() if target is not None}
        best = None
        for _ in range(ROUNDS):
            chosen, assigned = self.assign(self.targets(places))
            wire = self.wire(assigned)
            if best is None or wire < best[0]:
                best = (wire, chosen, assigned)
            places = assigned
        return best


# --------------------------------------------------------------------------
# Fanout
# --------------------------------------------------------------------------
# A spare drives its own loads only up to a small fanout: beyond it, the
# loads are split by place into clusters, each behind a spare buffer.
MAX_FANOUT = 6


def clusters(points, count):
    centres = sorted(points)[::max(1, len(points) // count)][:count]
    groups = []
    for _ in range(10):
        groups = [[] for _ in centres]
        for index, point in enumerate(points):
            nearest = min(range(len(centres)), key=lambda k: abs(centres[k][0] - point[0]) + abs(centres[k][1] - point[1]))
            groups[nearest].append(index)
        centres = [(sum(points[i][0] for i in group) / len(group), sum(points[i][1] for i in group) / len(group))
                   if group else centre for group, centre in zip(groups, centres)]
    return [group for group in groups if group]


def buffered(gates, places):
    loads = {}
    for index, (function, pins) in enumerate(gates):
        for pin, net in pins.items():
            if pin != "Y":
                loads.setdefault(net, []).append((index, pin))
    gates = [(function, dict(pins)) for function, pins in gates]
    for net, members in sorted(loads.items()):
        if len(members) <= MAX_FANOUT:
            continue
        points = [places["g%d" % index] for index, _ in members]
        count = -(-len(members) // MAX_FANOUT)
        for number, group in enumerate(clusters(points, count)):
            branch = "%s_b%d" % (net, number)
            gates.append(("BUF", {"a": net, "Y": branch}))
            for member in group:
                index, pin = members[member]
                gates[index][1][pin] = branch
        print("fanout: %s drives %d loads, split into %d buffered branches" % (net, len(members), count))
    return gates


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def net_name(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def base_name(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def tcl_word(text):
    return "{%s}" % text


def main():
    parser = argparse.ArgumentParser(description="Map a patch onto the spare cells of a routed layout")
    parser.add_argument("--patch", required=True, help="patch as JSON, from eco_diff.py")
    parser.add_argument("--logic", required=True, help="patch as one network in BLIF")
    parser.add_argument("--def", dest="layout", required=True, help="the start layout's DEF")
    parser.add_argument("--mix", required=True, help="cells of one spare group")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="connections as layout script data")
    parser.add_argument("--used", default="", help="record of the spares that the start layout uses already")
    args = parser.parse_args()
    try:
        os.makedirs(args.work, exist_ok=True)
        patch = json.load(open(args.patch))
        if patch["removed_registers"]:
            raise CheckError("the patch removes registers (%s), which a metal-only change does not take"
                             % ", ".join(patch["removed_registers"][:3]))
        for register in patch["new_registers"]:
            if sorted(register["pins"]) != ["CLK", "D", "QN"]:
                raise CheckError("new register %s has pins %s; a spare flop takes CLK, D and QN alone"
                                 % (register["name"], ", ".join(sorted(register["pins"]))))
        mix = read_mix(args.mix)
        logic_masters = [master for function, (master, _) in mix.items() if function not in ("flop", "hi")]
        flop_master = mix["flop"][0]
        functions = liberty_functions(args.lib, logic_masters)
        base = check_functions(functions, logic_masters)
        options = {function: [base[short] for short in bindings] for function, (_, bindings) in FUNCTIONS.items()}
        options["FLOP"] = [flop_master]
        genlib = os.path.join(args.work, "spares.genlib")
        write_genlib(genlib)
        inputs, outputs, gates, wires = read_mapped(map_logic(args.logic, genlib, args.work))

        sizes = read_sizes(CELL_LEFS)
        places = read_places(args.layout, sizes)
        taken = set()
        if args.used:
            with open(args.used) as record:
                if record.readline().split("\t")[0] != "instance":
                    raise CheckError("%s has no header" % args.used)
                taken = {line.split("\t")[0] for line in record if line.strip()}
            print("spares taken by the start layout: %d" % len(taken))
        spares = {}
        for name, (master, x, y) in places.items():
            match = MEMBER.match(name)
            if match and match.group(2) not in ("tie", "hi") and name not in taken:
                spares.setdefault(master, []).append((name, x, y))

        # Terminals of each net of the patch
        references = patch["logic_inputs"]
        targets = patch["logic_outputs"]
        register_names = {register["name"] for register in patch["new_registers"]}

        def reference_point(reference):
            if "pin" in reference:
                inst = plain(reference["pin"][0])
                if inst in register_names:
                    return "reg:" + inst
                if inst not in places:
                    raise CheckError("patch input %s is not in the layout" % inst)
                return ("fixed",) + places[inst][1:]
            return None

        def graph(gates):
            cells = {}
            nets = {}
            for index, (master, pins) in enumerate(gates):
                name = "g%d" % index
                cells[name] = master
                for pin, net in pins.items():
                    nets.setdefault(net, []).append(name)
            registers = {}
            for register in patch["new_registers"]:
                cell = "reg:" + register["name"]
                cells[cell] = "FLOP"
                registers[register["name"]] = cell
            for name, reference in references.items():
                point = reference_point(reference)
                if point is not None:
                    nets.setdefault(name, []).append(point)
            for name, target in targets.items():
                if "sink" in target:
                    inst = plain(target["sink"][0])
                    nets.setdefault(name, []).append(("fixed",) + places[inst][1:])
                else:
                    nets.setdefault(name, []).append(registers[target["register"]])
            for source, sink in wires:
                nets.setdefault(sink, []).extend(nets.get(source, []))
            for register in patch["new_registers"]:
                for key, reference in references.items():
                    if "pin" in reference and plain(reference["pin"][0]) == register["name"]:
                        nets.setdefault(key, []).append(registers[register["name"]])
            nets = {net: [terminal for terminal in terminals if terminal] for net, terminals in nets.items()}
            return cells, nets, registers

        cells, nets, registers = graph(gates)
        wire, chosen, assigned = Assignment(cells, nets, options, spares).solve()
        print("first assignment: %d cells, %.1f um of half-perimeter wire" % (len(chosen), wire))
        gates = buffered(gates, assigned)
        cells, nets, registers = graph(gates)

        demand = {}
        for function in cells.values():
            demand[function] = demand.get(function, 0) + 1
        for function, count in sorted(demand.items()):
            print("patch %s %d" % (function, count))

        assignment = Assignment(cells, nets, options, spares)
        wire, chosen, assigned = assignment.solve()
        print("assigned %d cells, %.1f um of half-perimeter wire" % (len(chosen), wire))
    except CheckError as error:
        print("ERROR: %s" % error)
        return 1

    # Names of the patch nets in the layout
    def layout_net(net):
        if net in targets:
            target = targets[net]
            if "sink" in target:
                return "eco_%s_%s" % (net_name(plain(target["sink"][0])), target["sink"][1])
            return "eco_%s_%s" % (net_name(target["register"]), target["pin"])
        return "eco_%s" % net_name(net)

    def reference_of(net):
        for source, sink in wires:
            if sink == net:
                return reference_of(source)
        if net in ("const0", "const1"):
            return "{const %s}" % net[-1]
        if net in references:
            reference = references[net]
            if "pin" in reference:
                inst = plain(reference["pin"][0])
                if inst in register_names:
                    return "{register %s}" % tcl_word(inst)
                return "{pin %s %s}" % (tcl_word(inst), reference["pin"][1])
            if "port" in reference:
                return "{port %s}" % tcl_word(reference["port"])
            if "const" in reference:
                return "{const %s}" % reference["const"]
        return "{net %s}" % layout_net(net)

    used = {}
    with open(args.out, "w") as out:
        out.write("# Generated by flow/spare_map.py from the patch; do not edit.\n")
        for index, (function, pins) in enumerate(gates):
            name = "g%d" % index
            master = places[chosen[name]][0]
            binding = FUNCTIONS[function][1][base_name(master)]
            output_pin = functions[master][0]
            connections = " ".join("%s %s" % (pin, "{const 0}" if letter == "0" else reference_of(pins[letter]))
                                   for pin, letter in sorted(binding.items()))
            signal = layout_net(pins["Y"])
            out.write("spare_logic %s %s %s %s %s {%s}\n" % (chosen[name], master, function, output_pin, signal, connections))
            used[master] = used.get(master, 0) + 1
        for register in patch["new_registers"]:
            cell = registers[register["name"]]
            data = None
            for name, target in targets.items():
                if target.get("register") == register["name"] and target["pin"] == "D":
                    data = reference_of(name)
            if data is None:
                print("ERROR: register %s has no data input in the patch" % register["name"])
                return 1
            clock = register["pins"]["CLK"]["clock"]
            if "port" not in clock:
                print("ERROR: register %s is clocked from %s, not from a clock port" % (register["name"], clock))
                return 1
            out.write("spare_register %s %s %s %s\n" % (chosen[cell], tcl_word(register["name"]), data, clock["port"]))
        for name, target in sorted(targets.items()):
            if "sink" in target:
                out.write("spare_rewire %s %s %s\n" % (tcl_word(plain(target["sink"][0])), target["sink"][1], reference_of(name)))
    used[flop_master] = len(registers)
    print("spares used: " + ", ".join("%s %d" % (master, count) for master, count in sorted(used.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
