# ==========================================================================
# views_liberty.py : timing models against flat timing, by corner
# ==========================================================================

import argparse
import os
import re

import liberty
import netlist
import timer
from kit import CELL_LEFS, CheckError, cell_class, run

# Each port is timed at these slews and this load, in the flat netlist and
# through the model alike.
DATA_SLEW_PS = 20.0
CLOCK_SLEW_PS = 40.0
LOAD_FF = 3.0

# A model value may be optimistic against flat timing by OPTIMISM_PS at
# most. It may be pessimistic by up to PESSIMISM_PS, because the models are
# written by the layout tool's own timer. Its delay of an AO332x1 on the
# APB write path runs 7 ps longer than this timer's, and its APB values
# came out up to 15 ps pessimistic at SS.
OPTIMISM_PS = 1.0
PESSIMISM_PS = 20.0

RESETS = {"rst_core_n": "clk_core", "presetn": "pclk"}
CLOCK_PORTS = ("clk_core", "pclk")

# Ports that the interface clocks, so flat timing must find their paths.
CLOCKED = (
    (r"^(smp_valid|smp_data\[\d+\]|krn_ready)$", "clk_core", ("setup", "hold")),
    (r"^apb_(psel|penable|pwrite|paddr\[\d+\]|pwdata\[\d+\]|pstrb\[\d+\])$", "pclk", ("setup", "hold")),
    (r"^krn_(valid|data\[\d+\]|beat\[\d+\])$", "clk_core", ("late", "early")),
    (r"^apb_(prdata\[\d+\]|pready|pslverr)$", "pclk", ("late", "early")),
    (r"^scan_en$", "clk_core", ("setup", "hold")),
    (r"^scan_en$", "pclk", ("setup", "hold")),
)
KEPT_COMMANDS = ("create_clock", "set_propagated_clock", "set_case_analysis", "set_timing_derate", "set_false_path")
DROPPED_COMMANDS = ("set_clock_uncertainty", "set_input_delay", "set_output_delay", "set_max_delay",
                    "set_driving_cell", "set_load")

# Worst slack at each port with every data port at delay 0 against one
# clock at a time. The first update of a session leaves pathless ports at
# slack 0, so a port at 0 is asked again for a path.
PASSES = r"""
set clock_ports {%(clock_ports)s}
set data_inputs {}
foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports [get_full_name $port]] < 0} { lappend data_inputs $port }
}
set_input_transition %(data_slew)s $data_inputs
set_input_transition %(clock_slew)s [get_ports $clock_ports]
set_load %(load)s [all_outputs]
foreach clock {%(clocks)s} {
    set_input_delay 0 -clock [get_clocks $clock] $data_inputs
    set_output_delay 0 -clock [get_clocks $clock] [all_outputs]
    foreach port [concat $data_inputs [all_outputs]] {
        set direction [get_property $port direction]
        set max [get_property $port slack_max]
        set min [get_property $port slack_min]
        if {$max == 0 && $min == 0} {
            if {$direction eq "input"} {
                set found [find_timing_paths -from $port -to [get_clocks $clock] -path_delay min_max]
            } else {
                set found [find_timing_paths -from [get_clocks $clock] -to $port -path_delay min_max]
            }
            if {![llength $found]} { set max INF; set min INF }
        }
        puts "PORT\t$clock\t[get_full_name $port]\t$direction\t$max\t$min"
    }
}
"""


def read_constraints(path):
    """Clocks {name: (port, period)} and the kept commands of the model's constraints."""
    try:
        text = open(path).read().replace("\\\n", " ")
    except OSError as error:
        raise CheckError("cannot read %s (%s)" % (path, error.strerror))
    clocks = {}
    kept = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        verb = line.split()[0]
        if verb in KEPT_COMMANDS:
            kept.append(line)
        elif verb not in DROPPED_COMMANDS:
            raise CheckError("%s: command %s is neither kept nor dropped by this check" % (path, verb))
        if verb == "create_clock":
            match = re.search(r"-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+\{?(\w+)\}?\]", line)
            if match is None:
                raise CheckError("%s: unparsed clock '%s'" % (path, line))
            clocks[match.group(1)] = (match.group(3), float(match.group(2)))
    if sorted(port for port, _ in clocks.values()) != sorted(CLOCK_PORTS):
        raise CheckError("%s defines clocks on %s, not on %s" % (path, sorted(clocks), " and ".join(CLOCK_PORTS)))
    return clocks, kept


def netlist_ports(path):
    """Port bits of the netlist's module: {name: input|output}."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError("cannot read netlist %s (%s)" % (path, error.strerror))
    ports = {}
    for kind, high, low, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        for name in (name.strip() for name in names.split(",")):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports["%s[%d]" % (name, bit)] = kind
            else:
                ports[name] = kind
    if not ports:
        raise CheckError("netlist %s declares no ports" % path)
    return ports


def wrapper(ports, path, top):
    """A top that holds the model and brings its ports out by the same names."""
    buses = {}
    for port, kind in ports.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", port)
        name, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        entry = buses.setdefault(name, [kind, []])
        if bit is not None:
            entry[1].append(bit)
    lines = ["module %s_wrap (%s);" % (top, ", ".join(sorted(buses)))]
    for name, (kind, bits) in sorted(buses.items()):
        lines.append("  %s %s%s;" % (kind, "[%d:%d] " % (max(bits), min(bits)) if bits else "", name))
    lines.append("  %s u_%s (%s);" % (top, top, ", ".join(".%s(%s)" % (name, name) for name in sorted(buses))))
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def port_values(text, clocks):
    """{(port, clock, kind): ps} from a session's PORT lines."""
    values = {}
    for clock, port, direction, slack_max, slack_min in timer.rows(text, "PORT"):
        period = clocks[clock][1]
        late, early = ("setup", "hold") if direction == "input" else ("late", "early")
        if slack_max not in ("INF", "-INF"):
            values[(port, clock, late)] = period - float(slack_max)
        if slack_min not in ("INF", "-INF"):
            values[(port, clock, early)] = -float(slack_min) if direction == "input" else float(slack_min)
    return values


def optimism(kind, model, flat):
    """How far the model lets the top pass more than flat timing does."""
    return model - flat if kind == "early" else flat - model


def macro_ports(path, top):
    """Ports whose paths inside the block reach a macro, from the netlist."""
    module = netlist.read_verilog(path, top)
    graph = netlist.Graph.from_verilog(module, netlist.read_lef_pins(CELL_LEFS))
    pins_of = {}
    for (inst, pin), net in graph.pin_net.items():
        pins_of.setdefault(inst, {})[pin] = net
    found = {}
    for port, net in graph.port_net.items():
        outward = port in graph.output_ports.get(net, [])
        stack, seen = [net], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if outward:
                driver = graph.driver.get(net)
                cells = [] if driver is None or driver[0] == "PORT" else [driver[0]]
            else:
                cells = [inst for inst, _ in graph.sinks.get(net, [])]
            for inst in cells:
                kind = cell_class(graph.masters[inst])
                if kind == "macro":
                    found.setdefault(port, inst)
                elif kind in ("logic", "buffer", "inverter"):
                    for pin, other in pins_of[inst].items():
                        if (graph.driver.get(other) == (inst, pin)) != outward:
                            stack.append(other)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="folder of TOP_CORNER.lib")
    parser.add_argument("--top", required=True, help="cell of the models and top module of the netlists")
    parser.add_argument("--corners", nargs="+", default=list(timer.CORNERS))
    parser.add_argument("--ports-netlist", required=True, help="delivered netlist, for the port list")
    parser.add_argument("--netlist", required=True, help="routed netlist for flat timing")
    parser.add_argument("--spef", required=True, help="parasitics of the routed netlist")
    parser.add_argument("--sdc", required=True, help="constraints the models were written from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--parallel", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    ports = netlist_ports(args.ports_netlist)
    clocks, kept = read_constraints(args.sdc)
    wrapped = os.path.join(args.out, "%s_wrap.v" % args.top)
    wrapper(ports, wrapped, args.top)
    settings = {"clock_ports": " ".join(CLOCK_PORTS), "clocks": " ".join(sorted(clocks)), "data_slew": DATA_SLEW_PS,
                "clock_slew": CLOCK_SLEW_PS, "load": LOAD_FF}
    crossings = "".join("set_false_path -from [get_clocks %s] -to [get_clocks %s]\n" % (a, b)
                        for a in sorted(clocks) for b in sorted(clocks) if a != b)

    # Only the global derates apply to the model, which has no cells inside.
    model_kept = [line for line in kept if not (line.startswith("set_timing_derate") and "[get_" in line)]
    findings = []
    models = {}
    sessions = {}
    for corner in args.corners:
        path = os.path.join(args.models, "%s_%s.lib" % (args.top, corner))
        models[corner] = liberty.read(path)
        sessions["flat_" + corner] = (timer.design(corner, args.netlist, args.spef, args.top) + "\n".join(kept) + "\n"
                                      + crossings + PASSES % settings)
        sessions["model_" + corner] = ("read_liberty {%s}\nread_verilog {%s}\nlink_design %s_wrap\n"
                                       % (os.path.abspath(path), os.path.abspath(wrapped), args.top)
                                       + "\n".join(model_kept) + "\n" + crossings + PASSES % settings)

    # Ports, clocks and resets of each model
    for corner in args.corners:
        if models[corner].args != ["%s_%s" % (args.top, corner)]:
            findings.append("%s: library %s, not %s_%s" % (corner, " ".join(models[corner].args), args.top, corner))
        pins = liberty.cell_pins(models[corner], args.top)
        for port, kind in sorted(ports.items()):
            if port not in pins:
                findings.append("%s: port %s missing" % (corner, port))
            elif pins[port].attributes.get("direction") != kind:
                findings.append("%s: port %s is %s, the netlist's is %s" % (corner, port, pins[port].attributes.get("direction"), kind))
        for pin in sorted(set(pins) - set(ports)):
            findings.append("%s: pin %s is not a port of the netlist" % (corner, pin))
        for clock in CLOCK_PORTS:
            if clock in pins and pins[clock].attributes.get("clock") != "true":
                findings.append("%s: %s is not marked as a clock" % (corner, clock))
        for reset, clock in RESETS.items():
            if reset in pins and not any(related == clock for related, _, _ in liberty.arcs(pins[reset])):
                findings.append("%s: reset %s has no arc to %s" % (corner, reset, clock))

    outputs = timer.run_sessions(sessions, args.out, args.timeout, args.parallel)

    # Arcs and values
    largest = {"optimistic": (0.0, ""), "pessimistic": (0.0, "")}
    compared = 0
    for corner in args.corners:
        extremes = {"optimistic": (0.0, "none"), "pessimistic": (0.0, "none")}
        flat = port_values(outputs["flat_" + corner], clocks)
        model = port_values(outputs["model_" + corner], clocks)
        pins = liberty.cell_pins(models[corner], args.top)
        for pattern, clock, kinds in CLOCKED:
            for port in sorted(port for port in ports if re.match(pattern, port)):
                for kind in kinds:
                    if (port, clock, kind) not in flat:
                        findings.append("%s: flat timing found no %s path of %s on %s" % (corner, kind, port, clock))
        wanted = {"setup": ("setup_rising", None), "hold": ("hold_rising", None),
                  "late": ("rising_edge", False), "early": ("rising_edge", True)}
        for (port, clock, kind), value in sorted(flat.items()):
            timing_type, early = wanted[kind]
            arcs = liberty.arcs(pins[port]) if port in pins else []
            if not any(related == clock and typed == timing_type and (early is None or flag == early)
                       for related, typed, flag in arcs):
                findings.append("%s: arc %s of %s on %s missing from the model" % (corner, kind, port, clock))
                continue
            if (port, clock, kind) not in model:
                findings.append("%s: the model gives no %s of %s on %s through a timer" % (corner, kind, port, clock))
                continue
            compared += 1
            ahead = optimism(kind, model[(port, clock, kind)], value)
            label = "%s %s %s on %s" % (corner, kind, port, clock)
            for side, amount in (("optimistic", ahead), ("pessimistic", -ahead)):
                if amount > largest[side][0]:
                    largest[side] = (amount, label)
                if amount > extremes[side][0]:
                    extremes[side] = (amount, "%s %s" % (kind, port))
            if ahead > OPTIMISM_PS or -ahead > PESSIMISM_PS:
                findings.append("%s: model %.2f ps, flat %.2f ps" % (label, model[(port, clock, kind)], value))
        extra = sorted(set(model) - set(flat))
        print("views_liberty: %s: %d port values compared, most optimistic %.2f ps (%s), most pessimistic %.2f ps (%s), "
              "%d model values without a flat path%s"
              % (corner, len([key for key in flat if key in model]), extremes["optimistic"][0], extremes["optimistic"][1],
                 extremes["pessimistic"][0], extremes["pessimistic"][1], len(extra),
                 " (such as %s %s)" % (extra[0][2], extra[0][0]) if extra else ""))

    # Paths through the macros' typical-only views
    through = macro_ports(args.netlist, args.top)
    print("views_liberty: %d ports have paths through a macro%s" % (
        len(through), ": " + ", ".join("%s (%s)" % item for item in sorted(through.items())[:5]) if through else ""))

    figures = ("%d values at %s, most optimistic %.2f ps (%s, limit %.1f), most pessimistic %.2f ps (%s, limit %.1f)"
               % (compared, " ".join(args.corners), largest["optimistic"][0], largest["optimistic"][1] or "none", OPTIMISM_PS,
                  largest["pessimistic"][0], largest["pessimistic"][1] or "none", PESSIMISM_PS))
    if findings:
        for finding in findings[:40]:
            print("  - " + finding)
        print("FAIL views_liberty: %d findings; %s" % (len(findings), figures))
        return 1
    print("PASS views_liberty: every port, both clocks and resets, %s" % figures)
    return 0


if __name__ == "__main__":
    run("views_liberty", main)
