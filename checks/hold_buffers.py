# ==========================================================================
# hold_buffers.py : hold buffers counted and classed by endpoint
# ==========================================================================

import argparse
import math
import os
import re
import statistics

import timer
from kit import SPARE_PREFIX, CheckError, base_cell, cell_class, is_spare, load_def, plain, run
from units import block_root, unit_name

# Hold repair names every cell that it inserts hold<N>.
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^(BUF|HB)")

HOLD_UNCERTAINTY = re.compile(r"^set_clock_uncertainty\s+-hold\s+([0-9.]+)\s", re.MULTILINE)
SCAN_PORT = re.compile(r"^(scan_in|scan_out)\[\d+\]$|^scan_en$")

# Lane registers by pipeline stage: the read slice runs from the address
# stage to the product registers, the update slice holds the rounded and
# forgotten words, and the write-back slice the accumulation behind it.
LANE_REGISTER = re.compile(r"^g_lane\[\d+\]\.u_lane\.([a-z_]+?)(\d?)_q\b")
LANE_READ = {"read_enable", "own_u", "own_g", "read", "bcast_u", "bcast_g", "product_sum", "product_carry"}
LANE_UPDATE = {"update", "overflow", "write_enable", "saturated_p", "write", "write_address", "bcast_x", "own_x"}
UNITS = ("broadcast", "scalar", "weights", "queue", "capture", "regs", "cdc", "sequencer")

# One timing session a mode, at the fast corner alone as sign-off reads it.
# Each endpoint's worst early path gives its slack, the hold cells on it
# and their delay, the launch clock's arrival and the capture clock's after
# pessimism removal (the required time less the library's hold time and the
# clock's hold uncertainty).
REPORT = r"""
set ends [find_timing_paths -path_delay min -group_path_count 500000 -endpoint_path_count 1 -slack_max 2000]
set rows {}
foreach end $ends {
    set held 0.0
    set cells {}
    set previous ""
    foreach point [get_property $end points] {
        set arrival [get_property $point arrival]
        if {[regexp {^(hold[0-9]+)/Y$} [get_full_name [get_property $point pin]] -> cell]} {
            set held [expr {$held + $arrival - $previous}]
            lappend cells $cell
        }
        set previous $arrival
    }
    lappend rows [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
        [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end data_required_time]] \
        [sta::time_sta_ui [$end margin]] $held $cells]
}

# Launch arrivals are read after the path ends are done with, since a new
# query may take their storage.
set launch_arrival [dict create]
foreach row $rows {
    lassign $row endpoint start slack required margin held cells
    set arrival none
    if {[regexp {^(.*)/[^/]+$} $start -> launch]} {
        if {![dict exists $launch_arrival $launch]} {
            set clock_pin [get_pins -quiet [string map {[ \\[ ] \\]} $launch]/CLK]
            if {[llength $clock_pin]} {
                dict set launch_arrival $launch [get_property $clock_pin arrival_min_rise]
            } else {
                dict set launch_arrival $launch none
            }
        }
        set arrival [dict get $launch_arrival $launch]
    }
    puts [format "END\t%s\t%s\t%.3f\t%s\t%.3f\t%.3f\t%.3f\t%s" $endpoint $start $slack $arrival \
        $required $margin $held [join $cells " "]]
}
"""


# --------------------------------------------------------------------------
# Classes
# --------------------------------------------------------------------------
def port_group(port):
    if SCAN_PORT.match(port):
        return "port: scan"
    if port == "krn_ready":
        return "port: krn_ready"
    for prefix, label in (("smp_", "port: sample stream"), ("apb_", "port: APB"), ("krn_", "port: kernel")):
        if port.startswith(prefix):
            return label
    return "port: other"


def unit_of(name):
    if ".meta_q" in name or ".sync_q" in name or "_sync." in name:
        return "synchronizers"
    match = LANE_REGISTER.match(name)
    if match:
        register, stage = match.group(1), match.group(2)
        if stage:
            number = int(stage)
            return ("lane read slice" if number <= 4 else
                    "lane update slice" if number <= 6 else "lane write-back slice")
        if register in LANE_READ:
            return "lane read slice"
        if register in LANE_UPDATE:
            return "lane update slice"
        return "lane write-back slice"
    for unit in UNITS:
        if name.startswith("u_%s." % unit):
            return {"regs": "registers"}.get(unit, unit)
    return "other"


class Design:
    """Instances of the routed DEF by plain name, and the hold cells among them."""

    def __init__(self, block):
        self.root = block_root(block)
        self.insts = {}
        self.hold = []
        self.spares = 0
        for inst in block.getInsts():
            name = plain(inst.getName())
            self.insts[name] = inst
            if is_spare(name):
                self.spares += 1
            elif HOLD_NAME.match(name):
                master = inst.getMaster().getName()
                if not HOLD_MASTER.match(base_cell(master)):
                    raise CheckError("hold cell %s is a %s, not a buffer or delay cell" % (name, master))
                self.hold.append(name)

    def split(self, pin):
        """Instance and pin of a timing pin name; a port gives (None, name)."""
        if "/" not in pin:
            return None, pin
        name, terminal = pin.rsplit("/", 1)
        inst = self.insts.get(name)
        if inst is None:
            raise CheckError("timing names %s, which the DEF lacks" % pin)
        return inst, terminal

    def clock_net(self, inst):
        iterm = inst.findITerm("CLK")
        if iterm is None or iterm.getNet() is None:
            return None
        return iterm.getNet().getName()

    def classify(self, endpoint, startpoint, previous_in_chain):
        end_inst, end_pin = self.split(endpoint)
        start_inst, _ = self.split(startpoint)
        if end_inst is None:
            return port_group(end_pin)
        if start_inst is None:
            return port_group(startpoint)
        name = plain(end_inst.getName())
        kind = cell_class(end_inst.getMaster().getName())
        if is_spare(name):
            return "spare cell"
        if kind == "macro":
            return "macro pin"
        if kind != "register":
            return "other: %s" % base_cell(end_inst.getMaster().getName())
        if end_pin == "SI":
            launch = plain(start_inst.getName())
            if previous_in_chain.get(name) != launch:
                return "scan-in off chain order"
            same = self.clock_net(end_inst) == self.clock_net(start_inst)
            return "scan-in hop, same leaf" if same else "scan-in hop, other leaf"
        return "functional: %s" % unit_of(unit_name(name, self.root))


def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError("missing file %s" % path)
    previous = {}
    last = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:3] != ["chain", "order", "flop"]:
            raise CheckError("%s: unexpected header %s" % (path, header))
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CheckError("%s line %d: cannot read '%s'" % (path, number, line.strip()))
            chain, flop = fields[0], fields[2]
            if chain in last:
                previous[flop] = last[chain]
            last[chain] = flop
    if not previous:
        raise CheckError("%s lists no chain" % path)
    return previous


# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------
def endpoint_timing(args):
    """{mode: {endpoint: (startpoint, slack, skew, hold delay, hold cells)}}"""
    sessions = {}
    uncertainty = {}
    for mode in ("func", "shift"):
        sdc = os.path.join(args.sdc, mode + ".sdc")
        if not os.path.isfile(sdc):
            raise CheckError("missing file %s" % sdc)
        values = set(HOLD_UNCERTAINTY.findall(open(sdc).read()))
        if len(values) != 1:
            raise CheckError("%s: expected one hold uncertainty for all clocks, found %s" % (sdc, sorted(values)))
        uncertainty[mode] = float(values.pop())
        sessions["%s_%s" % (mode, args.corner)] = (timer.design(args.corner, args.netlist, args.spef, args.top)
                                                   + "set ::clock_tree_built 1\nread_sdc {%s}\n" % os.path.abspath(sdc)
                                                   + REPORT)
    outputs = timer.run_sessions(sessions, os.path.join(args.out, "sessions"), args.timeout, args.parallel)
    timing = {}
    for session, text in outputs.items():
        mode = session.split("_")[0]
        rows = {}
        for fields in timer.rows(text, "END"):
            if len(fields) != 8:
                raise CheckError("session %s: cannot read END line %s" % (session, fields))
            endpoint, start, slack, launch, required, margin, held, cells = fields
            try:
                skew = float("nan")
                if launch != "none":
                    skew = float(required) - float(margin) - uncertainty[mode] - float(launch)
                rows[endpoint] = (start, float(slack), skew, float(held), cells.split())
            except ValueError:
                raise CheckError("session %s: cannot read END line %s" % (session, fields))
        if not rows:
            raise CheckError("session %s reported no endpoint" % session)
        timing[mode] = rows
    return timing


# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------
def median(values):
    values = [value for value in values if not math.isnan(value)]
    return statistics.median(values) if values else float("nan")


def write_table(path, classes, total, limit):
    header = ("class", "buffers", "endpoints", "func slack", "shift slack", "skew",
              "by func", "by shift", "by margin")
    rows = []
    for label in sorted(classes, key=lambda key: (-len(classes[key]["buffers"]), key)):
        entry = classes[label]
        rows.append((label, str(len(entry["buffers"])), str(len(entry["endpoints"])),
                     "%.1f / %.1f" % (median(entry["func"]), min(entry["func"], default=float("nan"))),
                     "%.1f / %.1f" % (median(entry["shift"]), min(entry["shift"], default=float("nan"))),
                     "%.1f" % median(entry["skew"]),
                     str(entry["driver"]["func"]), str(entry["driver"]["shift"]), str(entry["driver"]["margin"])))
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) if rows else len(header[column])
              for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    with open(path, "w") as out:
        out.write(rule + "\n")
        out.write("  ".join(header[column].ljust(widths[column]) for column in range(len(header))).rstrip() + "\n")
        out.write(rule + "\n")
        for row in rows:
            out.write("  ".join(row[column].ljust(widths[column]) for column in range(len(header))).rstrip() + "\n")
        out.write(rule + "\n")


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a routed DEF, counted and classed by endpoint")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="folder with func.sdc and shift.sdc")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--parallel", type=int, default=2)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    previous_in_chain = read_chains(args.chains)
    design = Design(load_def(args.def_path))
    total = len(design.hold)
    print("hold_buffers: spares: {:,} cells named {}* are not counted here".format(design.spares, SPARE_PREFIX))
    timing = endpoint_timing(args)

    # Endpoints whose worst early path runs through each hold cell
    served = {}
    for mode in ("func", "shift"):
        for endpoint, row in timing[mode].items():
            for cell in row[4]:
                served.setdefault(cell, set()).add(endpoint)
    unknown = sorted(set(served) - set(design.hold))
    if unknown:
        raise CheckError("timing shows hold cells that the DEF lacks: %s" % " ".join(unknown[:5]))

    # Each buffer goes with the endpoint that it served worst before it was added
    classes = {}
    records = []
    for buffer in sorted(design.hold, key=lambda name: int(name[4:])):
        before = {}
        choice = None
        for endpoint in sorted(served.get(buffer, ())):
            values = {}
            for mode in ("func", "shift"):
                row = timing[mode].get(endpoint)
                values[mode] = row[1] - row[3] if row is not None else None
            worst = min(value for value in values.values() if value is not None)
            if choice is None or worst < choice[1]:
                choice = (endpoint, worst)
                before = values
        if choice is None:
            label, endpoint, startpoint, skew, driver = "on no endpoint's worst path", "-", "-", None, "none"
        else:
            endpoint = choice[0]
            row = timing["func"].get(endpoint) or timing["shift"][endpoint]
            startpoint, skew = row[0], row[2]
            label = design.classify(endpoint, startpoint, previous_in_chain)
            if before["func"] is not None and before["func"] < 0:
                driver = "func"
            elif before["shift"] is not None and before["shift"] < 0:
                driver = "shift"
            else:
                driver = "margin"
        entry = classes.setdefault(label, {"buffers": set(), "endpoints": {}, "func": [], "shift": [],
                                           "skew": [], "driver": {"func": 0, "shift": 0, "margin": 0, "none": 0}})
        entry["buffers"].add(buffer)
        entry["driver"][driver] += 1
        if endpoint != "-" and endpoint not in entry["endpoints"]:
            entry["endpoints"][endpoint] = True
            for mode in ("func", "shift"):
                if before[mode] is not None:
                    entry[mode].append(before[mode])
            entry["skew"].append(skew)
        records.append("\t".join([buffer, label, endpoint, startpoint] +
                                  ["%.3f" % before[mode] if before.get(mode) is not None else "-"
                                   for mode in ("func", "shift")] +
                                  ["%.3f" % skew if skew is not None else "-", driver]))

    with open(os.path.join(args.out, "buffers.tsv"), "w") as out:
        out.write("# Generated by checks/hold_buffers.py from %s\n" % args.def_path)
        out.write("buffer\tclass\tendpoint\tstartpoint\tfunc_before\tshift_before\tskew\tdriven_by\n")
        out.write("\n".join(records) + "\n")
    table = os.path.join(args.out, "classes.rst")
    write_table(table, classes, total, args.limit)
    print("hold_buffers: slack in ps at %s before the hold cells (median / worst), median clock skew"
          " (capture after pessimism removal, less launch)" % args.corner)
    with open(table) as text:
        for line in text:
            print("  - " + line.rstrip("\n"))

    if total > args.limit:
        print("FAIL hold_buffers: %d hold buffers in %s, over the limit of %d" % (total, args.def_path, args.limit))
        return 1
    print("PASS hold_buffers: %d hold buffers in %s, at most %d" % (total, args.def_path, args.limit))
    return 0


if __name__ == "__main__":
    run("hold_buffers", main)
