# ==========================================================================
# spares.py : spare groups, their wiring, reach and keep-outs
# ==========================================================================

import argparse
import gzip
import itertools
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy

import chains
import slices
from kit import (PLATFORM, SPARE_PREFIX, SPARE_USES, CheckError, base_cell, cell_class, load_def, plain,
                 read_spare_use, run)
from units import block_root, unit_name

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------
REACH_UM = 15.0
COLUMN_CLEARANCE_UM = 1.08
PIN_CLEARANCE_UM = 5.0
SHARE_RANGE = (0.01, 0.02)
POSITION_TOLERANCE_UM = 0.005

# A component written as FIXED reads back into the database as FIRM.
FIXED = ("FIRM", "LOCKED")

SETTINGS = ("spare_prefix", "spare_mix", "spare_tie", "spare_reach", "spare_control_reach", "spare_control_units",
            "spare_pin_clearance", "spare_column_clearance", "macro_halo")
MEMBER = re.compile(r"^(g\d{2,})_(?:(tie)|([a-z][a-z0-9]*)_(\d+))$")
LANE = re.compile(r"^g_lane\[(\d+)\]\.")
SCAN_OUT = re.compile(r"^scan_out\[\d+\]$")
UNIT = re.compile(r"^(.*?\bu_[^.]*)\.")

LIBERTY_DIR = os.path.join(PLATFORM, "lib", "NLDM")
LIBERTY_FILE = re.compile(r"^asap7sc7p5t_(AO|INVBUF|OA|SIMPLE|SEQ)_(LVT|SLVT)_(TT|SS|FF)_nldm_\d+\.lib(\.gz)?$")
CORNERS = ("TT", "SS")
VT_OF_SUFFIX = {"L": "LVT", "SL": "SLVT"}
POWER_PREFIX = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
def read_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError("cannot read settings %s (%s)" % (path, error.strerror))
    values = {}
    for name in SETTINGS:
        match = re.search(r"^set\s+%s\s+(\{[^}]*\}|\S+)\s*$" % name, text, re.MULTILINE)
        if match is None:
            raise CheckError("settings %s: no value for %s" % (path, name))
        values[name] = match.group(1).strip("{}").strip()
    values["spare_mix"] = values["spare_mix"].replace("$flow_dir", os.path.dirname(os.path.abspath(path)))
    for name in ("spare_reach", "spare_control_reach", "spare_pin_clearance", "spare_column_clearance", "macro_halo"):
        try:
            values[name] = float(values[name])
        except ValueError:
            raise CheckError("settings %s: %s is %r, not a number" % (path, name, values[name]))
    values["spare_control_units"] = values["spare_control_units"].split()
    return values


def check_settings(settings, findings):
    if settings["spare_prefix"] != SPARE_PREFIX:
        findings.append("settings: spare_prefix is %s, while the checks count %s* apart"
                        % (settings["spare_prefix"], SPARE_PREFIX))
    if settings["spare_reach"] > REACH_UM:
        findings.append("settings: spare_reach %.2f um above %.1f um" % (settings["spare_reach"], REACH_UM))
    if settings["spare_column_clearance"] < COLUMN_CLEARANCE_UM:
        findings.append("settings: spare_column_clearance %.2f um below %.2f um"
                        % (settings["spare_column_clearance"], COLUMN_CLEARANCE_UM))
    if settings["spare_pin_clearance"] < PIN_CLEARANCE_UM:
        findings.append("settings: spare_pin_clearance %.2f um below %.1f um"
                        % (settings["spare_pin_clearance"], PIN_CLEARANCE_UM))


def read_mix(path):
    """Cells of one group as [(function, master, count)]."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError("cannot read spare mix %s (%s)" % (path, error.strerror))
    mix = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields == ["function", "master", "count"]:
            continue
        if len(fields) != 3 or not re.match(r"^[a-z][a-z0-9]*$", fields[0]) or not fields[2].isdigit():
            raise CheckError("%s:%d: unparsed line %r" % (path, number, line[:60]))
        if fields[0] in [function for function, _, _ in mix] or fields[0] == "tie":
            raise CheckError("%s:%d: function %s listed twice" % (path, number, fields[0]))
        mix.append((fields[0], fields[1], int(fields[2])))
    if not mix:
        raise CheckError("spare mix %s lists no cells" % path)
    return mix


def read_record(path):
    """The flow's groups as {group: (kind, x_um, y_um, cells)}."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError("cannot read spare record %s (%s)" % (path, error.strerror))
    if not lines or lines[0].split("\t") != ["group", "kind", "x_um", "y_um", "cells"]:
        raise CheckError("%s: header is not group, kind, x_um, y_um, cells" % path)
    record = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 5:
                raise ValueError
            record[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), int(fields[4]))
        except ValueError:
            raise CheckError("%s:%d: unparsed line %r" % (path, number, line[:60]))
    if not record:
        raise CheckError("%s lists no group" % path)
    return record


# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------
class Layout:
    """Spare groups, placed cells by unit, macros and rows of one DEF."""

    def __init__(self, path, prefix):
        block = load_def(path)
        self.block = block
        self.root = block_root(block)
        self.scale = float(block.getDbUnitsPerMicron())
        self.groups = {}
        self.strays = []
        self.by_name = {}
        self.macros = []
        self.cells = []
        for inst in block.getInsts():
            name = plain(inst.getName())
            master = inst.getMaster().getName()
            kind = cell_class(master)
            self.by_name[name] = inst
            if name.startswith(prefix):
                match = MEMBER.match(name[len(prefix):])
                if match is None:
                    self.strays.append(name)
                    continue
                label = "tie" if match.group(2) else "%s_%s" % (match.group(3), match.group(4))
                self.groups.setdefault(prefix + match.group(1), {})[label] = inst
            elif kind == "macro":
                self.macros.append(inst)
            elif kind != "physical" and inst.isPlaced():
                box = self.box(inst.getBBox())
                unit = UNIT.match(unit_name(name, self.root))
                self.cells.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, unit.group(1) if unit else None))
        self.tie_nets = {}
        for group, members in self.groups.items():
            outputs = [iterm for iterm in members["tie"].getITerms() if iterm.getIoType() == "OUTPUT"] \
                if "tie" in members else []
            if len(outputs) == 1 and outputs[0].getNet() is not None:
                self.tie_nets[group] = outputs[0].getNet()

    def box(self, box):
        return (box.xMin() / self.scale, box.yMin() / self.scale, box.xMax() / self.scale, box.yMax() / self.scale)

    def spare_boxes(self):
        """Every spare cell as (group, label, box)."""
        return [(group, label, self.box(inst.getBBox()))
                for group, members in sorted(self.groups.items()) for label, inst in sorted(members.items())]

    def site_rows(self):
        """Site centres of every row as [(y, xs)]."""
        rows = []
        for row in self.block.getRows():
            if row.getDirection() != "HORIZONTAL":
                raise CheckError("row %s is not horizontal" % row.getName())
            site = row.getSite()
            x, y = row.getOrigin()
            centres = x + row.getSpacing() * numpy.arange(row.getSiteCount()) + site.getWidth() / 2.0
            rows.append(((y + site.getHeight() / 2.0) / self.scale, centres / self.scale))
        if not rows:
            raise CheckError("the layout has no rows")
        return rows


def gap(a, b):
    """Distance between two boxes along the larger of the two axes, 0 when they touch or overlap."""
    return max(a[0] - b[2], b[0] - a[2], a[1] - b[3], b[1] - a[3], 0.0)


def union(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# --------------------------------------------------------------------------
# Groups against the mix and the record
# --------------------------------------------------------------------------
def check_groups(layout, mix, tie, record, findings):
    expected = {"tie": tie}
    for function, master, count in mix:
        for number in range(count):
            expected["%s_%d" % (function, number)] = master
    wrong = []
    for group, members in sorted(layout.groups.items()):
        missing = sorted(set(expected) - set(members))
        extra = sorted(set(members) - set(expected))
        masters = sorted(label for label in set(members) & set(expected)
                         if members[label].getMaster().getName() != expected[label])
        if missing or extra or masters:
            wrong.append("%s lacks %s, has extra %s, wrong master on %s"
                         % (group, " ".join(missing) or "nothing", " ".join(extra) or "nothing",
                            " ".join(masters) or "nothing"))
    if wrong:
        findings.append("%d groups differ from the mix, such as %s" % (len(wrong), wrong[0]))
    if layout.strays:
        findings.append("%d cells named %s* belong to no group, such as %s"
                        % (len(layout.strays), SPARE_PREFIX, layout.strays[0]))
    if not layout.groups:
        findings.append("no spare group in the layout")
    print("spares: %d groups in the layout, %d hold exactly the mix of %d cells and a %s"
          % (len(layout.groups), len(layout.groups) - len(wrong), len(expected) - 1, tie))

    # Record
    missing = sorted(set(record) - set(layout.groups))
    unlisted = sorted(set(layout.groups) - set(record))
    if missing:
        findings.append("recorded groups missing from the layout (%d): %s" % (len(missing), " ".join(missing[:8])))
    if unlisted:
        findings.append("groups in the layout missing from the record (%d): %s" % (len(unlisted), " ".join(unlisted[:8])))
    counted = []
    moved = []
    for group in sorted(set(record) & set(layout.groups)):
        kind, x, y, cells = record[group]
        members = layout.groups[group]
        if len(members) != cells:
            counted.append("%s (%d, recorded %d)" % (group, len(members), cells))
        box = union([layout.box(inst.getBBox()) for inst in members.values()])
        offset = max(abs((box[0] + box[2]) / 2 - x), abs((box[1] + box[3]) / 2 - y))
        if offset > POSITION_TOLERANCE_UM:
            moved.append("%s by %.3f um" % (group, offset))
    if counted:
        findings.append("%d groups hold another number of cells than recorded, such as %s" % (len(counted), counted[0]))
    if moved:
        findings.append("%d groups have moved from their recorded centre, such as %s" % (len(moved), moved[0]))
    kinds = Counter(kind for kind, _, _, _ in record.values())
    print("spares: record lists %d groups (%s); %d missing from the layout, %d unlisted, %d moved"
          % (len(record), ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items())),
             len(missing), len(unlisted), len(moved)))


# --------------------------------------------------------------------------
# Record of used spares
# --------------------------------------------------------------------------
def check_use_record(layout, rows, path, findings):
    """Spares that the record uses as {instance: (group, label, use, signal)}."""
    members = {}
    for group, cells in layout.groups.items():
        for label, inst in cells.items():
            members[plain(inst.getName())] = (group, label, inst)
    used = {}
    for number, instance, master, group, use, signal in rows:
        where = "%s:%d" % (path, number)
        if instance in used:
            findings.append("%s: %s is listed twice" % (where, instance))
            continue
        found = members.get(instance)
        if found is None or found[1] == "tie":
            findings.append("%s: %s is not a spare cell of the layout" % (where, instance))
            continue
        group_name, label, inst = found
        placed = inst.getMaster().getName()
        if master != placed:
            findings.append("%s: %s is recorded as %s, the layout places %s" % (where, instance, master, placed))
        if SPARE_PREFIX + group != group_name:
            findings.append("%s: %s is recorded in group %s, it belongs to %s"
                            % (where, instance, group, group_name[len(SPARE_PREFIX):]))
        kind = cell_class(placed)
        if (use == "register") != (kind == "register") or (use == "hold" and kind not in ("buffer", "inverter")):
            findings.append("%s: %s is a %s, which cannot serve as %s" % (where, instance, base_cell(placed), use))
        used[instance] = (group_name, label, use, signal)
    uses = Counter(use for _, _, use, _ in used.values())
    print("spares: record of used spares %s lists %d spares (%s)"
          % (path, len(rows), ", ".join("%d %s" % (uses[use], use) for use in SPARE_USES)))
    return used


# --------------------------------------------------------------------------
# Placement status, tie wiring and scan of unused spares
# --------------------------------------------------------------------------
def check_wiring(layout, described, used, recorded, findings, dead=frozenset()):
    total = sum(len(members) for members in layout.groups.values())
    loose = sorted(plain(inst.getName()) for members in layout.groups.values() for inst in members.values()
                   if inst.getPlacementStatus() not in FIXED)
    if loose:
        findings.append("%d spare cells are not fixed, such as %s (%s)"
                        % (len(loose), loose[0], layout.by_name[loose[0]].getPlacementStatus()))
    print("spares: {:,} of {:,} spare cells fixed".format(total - len(loose), total))

    untied = []
    driven = []
    strangers = []
    dead_tied = set()
    clocked = []
    unlisted = []
    inputs = outputs = flops = 0
    for group, members in sorted(layout.groups.items()):
        net = layout.tie_nets.get(group)
        if net is None:
            findings.append("%s has no tie net" % group)
            continue
        if plain(net.getName()) != group + "_lo":
            findings.append("%s's tie drives %s, not %s_lo" % (group, plain(net.getName()), group))
        names = {plain(inst.getName()) for inst in members.values()}
        for label, inst in sorted(members.items()):
            name = plain(inst.getName())
            if label == "tie" or name in used:
                continue
            wired = False
            for iterm in inst.getITerms():
                if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                    continue
                pin = "%s/%s" % (name, iterm.getMTerm().getName())
                other = iterm.getNet()
                if iterm.getIoType() == "INPUT":
                    inputs += 1
                    if other is None or other.getId() != net.getId():
                        untied.append("%s on %s" % (pin, plain(other.getName()) if other else "no net"))
                        wired = True
                else:
                    outputs += 1
                    if other is not None and (len(other.getITerms()) > 1 or len(other.getBTerms()) > 0):
                        driven.append("%s drives %s" % (pin, plain(other.getName())))
                        wired = True
            if wired:
                unlisted.append(name)
            if cell_class(inst.getMaster().getName()) == "register":
                flops += 1
                clock = inst.findITerm("CLK")
                if clock is None or clock.getNet() is None or clock.getNet().getId() != net.getId():
                    clocked.append(name)
        for iterm in net.getITerms():
            owner = plain(iterm.getInst().getName())
            if owner in dead:
                dead_tied.add(owner)
            elif owner not in names:
                strangers.append("%s/%s on %s" % (owner, iterm.getMTerm().getName(), plain(net.getName())))
        for bterm in net.getBTerms():
            strangers.append("port %s on %s" % (plain(bterm.getName()), plain(net.getName())))
    if untied:
        findings.append("%d unused spare inputs off their group's tie net, such as %s" % (len(untied), untied[0]))
    if driven:
        findings.append("%d unused spare outputs drive a net, such as %s" % (len(driven), driven[0]))
    if strangers:
        findings.append("%d pins on a spare tie net from outside its group, such as %s" % (len(strangers), strangers[0]))
    missing = sorted(set(dead) - dead_tied)
    if missing:
        findings.append("%d cells listed as dead are on no spare tie net, such as %s" % (len(missing), missing[0]))
    if dead:
        print("spares: %d dead cells tied to spare tie nets, as listed" % len(dead_tied))
    if clocked:
        findings.append("%d unused spare flops with a clock other than their tie net, such as %s"
                        % (len(clocked), clocked[0]))
    if recorded and unlisted:
        findings.append("%d spares are wired but not in the record of used spares, such as %s"
                        % (len(unlisted), unlisted[0]))
    print("spares: unused spares: {:,} inputs on their group's tie net ({} off), {:,} outputs ({} driving a net), "
          "{} flop clocks tied ({} not), {} foreign pins on tie nets".format(
              inputs - len(untied), len(untied), outputs, len(driven), flops - len(clocked), len(clocked), len(strangers)))

    registers = [name for rows in described.values() for name, _ in rows]
    chained = sorted(name for name in registers if name.startswith(SPARE_PREFIX) and name not in used)
    if chained:
        findings.append("%d unused spare flops on scan chains, such as %s" % (len(chained), chained[0]))
    print("spares: {} unused spare flops, {} of them among the {:,} registers of the scan description".format(
        flops, len(chained), len(registers)))
    return total


# --------------------------------------------------------------------------
# Wiring of used spares
# --------------------------------------------------------------------------
def tie_value(net):
    """0 or 1 for a net driven by a tie cell, None for any other net."""
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            cell = base_cell(iterm.getInst().getMaster().getName())
            if cell.startswith("TIELO"):
                return 0
            if cell.startswith("TIEHI"):
                return 1
    return None


def drivers(net):
    """Output pins and input ports on a net as [(instance or PORT, pin)]."""
    found = [(plain(iterm.getInst().getName()), iterm.getMTerm().getName())
             for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
    found += [("PORT", plain(bterm.getName())) for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    return found


def loads(net, owner=None):
    """Input pins and output ports on a net, the owner's own pins left out."""
    found = [(plain(iterm.getInst().getName()), iterm.getMTerm().getName())
             for iterm in net.getITerms() if iterm.getIoType() != "OUTPUT" and plain(iterm.getInst().getName()) != owner]
    found += [("PORT", plain(bterm.getName())) for bterm in net.getBTerms() if bterm.getIoType() != "INPUT"]
    return found


def through_buffers(layout, net):
    """Driver of a net, traced back through buffers and inverters."""
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        found = drivers(net)
        if len(found) != 1:
            return None
        name, pin = found[0]
        if name == "PORT" or cell_class(layout.by_name[name].getMaster().getName()) not in ("buffer", "inverter"):
            return found[0]
        net = layout.by_name[name].findITerm("A").getNet()
    return None


def reached(layout, net):
    """Pins and ports that a net reaches through buffers and inverters."""
    found = []
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for name, pin in loads(net):
            inst = layout.by_name.get(name)
            if inst is not None and pin == "A" and cell_class(inst.getMaster().getName()) in ("buffer", "inverter"):
                stack.append(inst.findITerm("Y").getNet())
            else:
                found.append((name, pin))
    return found


def clock_root(layout, net):
    """Clock port behind a clock net, through buffers, inverters and clock gates."""
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        found = drivers(net)
        if len(found) != 1:
            return None
        name, pin = found[0]
        if name == "PORT":
            return pin
        inst = layout.by_name[name]
        kind = cell_class(inst.getMaster().getName())
        if kind in ("buffer", "inverter"):
            net = inst.findITerm("A").getNet()
        elif kind == "clock_gate":
            net = inst.findITerm("CLK").getNet()
        else:
            return None
    return None


def dead_inputs(function, wired, held):
    """Wired inputs that no setting of the other wired inputs passes to the output."""
    dead = []
    for pin in wired:
        others = [other for other in wired if other != pin]
        live = False
        for bits in itertools.product((False, True), repeat=len(others)):
            values = dict(held, **dict(zip(others, bits)))
            if function(dict(values, **{pin: False})) != function(dict(values, **{pin: True})):
                live = True
                break
        if not live:
            dead.append(pin)
    return dead


def check_output(layout, inst, signal, findings):
    """A used gate drives the recorded net alone, and the net has a load."""
    name = plain(inst.getName())
    outputs = [iterm for iterm in inst.getITerms() if iterm.getIoType() == "OUTPUT"]
    net = outputs[0].getNet() if len(outputs) == 1 else None
    if net is None:
        findings.append("used spare %s drives no net, the record gives %s" % (name, signal))
        return None
    if plain(net.getName()) != signal:
        findings.append("used spare %s drives %s, the record gives %s" % (name, plain(net.getName()), signal))
    others = [driver for driver in drivers(net) if driver[0] != name]
    if others:
        findings.append("used spare %s shares net %s with driver %s/%s" % (name, plain(net.getName()), *others[0]))
    if not loads(net, name):
        findings.append("used spare %s drives %s, which has no load" % (name, plain(net.getName())))
    return net


def check_gate(layout, inst, signal, functions, findings):
    """Inputs and output of a used gate, buffer or inverter; returns the inputs held by tie cells."""
    name = plain(inst.getName())
    check_output(layout, inst, signal, findings)
    wired = []
    held = {}
    inputs = [iterm for iterm in inst.getITerms()
              if iterm.getIoType() == "INPUT" and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
    for iterm in inputs:
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        if net is None:
            findings.append("used spare %s has input %s open" % (name, pin))
            continue
        value = tie_value(net)
        if value is None:
            wired.append(pin)
        else:
            held[pin] = bool(value)
    if not wired and held:
        findings.append("used spare %s has every input on a tie net" % name)
        return held
    master = inst.getMaster().getName()
    if held and len(wired) + len(held) == len(inputs):
        if master not in functions:
            raise CheckError("no function of %s in the kit's Liberty" % master)
        dead = dead_inputs(functions[master], wired, held)
        if dead:
            findings.append("used spare %s: input %s cannot reach the output with %s"
                            % (name, dead[0], ", ".join("%s at %d" % (pin, held[pin]) for pin in sorted(held))))
    return held


def check_register(layout, inst, positions, described, findings):
    """A used spare flop: data, clock leaf, scan enable and its place in one chain."""
    name = plain(inst.getName())
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    for pin in ("D", "CLK", "SE", "SI", "QN"):
        if nets.get(pin) is None:
            findings.append("used spare flop %s has %s open" % (name, pin))
            return
    if tie_value(nets["D"]) is not None:
        findings.append("used spare flop %s has D on tie net %s" % (name, plain(nets["D"].getName())))

    # Clock leaf
    leaf = nets["CLK"]
    driver = drivers(leaf)
    kind = None
    if len(driver) == 1 and driver[0][0] != "PORT":
        kind = cell_class(layout.by_name[driver[0][0]].getMaster().getName())
    clocked = [other for other, pin in loads(leaf, name) if pin == "CLK" and not other.startswith(SPARE_PREFIX)
               and cell_class(layout.by_name[other].getMaster().getName()) == "register"]
    if kind not in ("buffer", "inverter", "clock_gate") or not clocked:
        findings.append("used spare flop %s is clocked by %s, not a clock leaf (driver %s, %d other registers)"
                        % (name, plain(leaf.getName()), "/".join(driver[0]) if len(driver) == 1 else "none or several",
                           len(clocked)))
    clock = clock_root(layout, leaf)

    # Chain
    places = positions.get(name, [])
    if len(places) != 1:
        findings.append("used spare flop %s is on %s of the scan description" % (
            name, "no chain" if not places else "%d places" % len(places)))
        return clock
    chain, position = places[0]
    rows = described[chain]
    if clock != rows[position][1]:
        findings.append("used spare flop %s is clocked from %s, its chain %d from %s"
                        % (name, clock, chain, rows[position][1]))
    before = rows[position - 1][0] if position > 0 else None
    after = rows[position + 1][0] if position + 1 < len(rows) else None
    neighbour = layout.by_name.get(before or after)
    if neighbour is None:
        findings.append("used spare flop %s: chain %d neighbour %s is not in the layout"
                        % (name, chain, before or after))
        return clock
    enable = neighbour.findITerm("SE").getNet() if neighbour.findITerm("SE") else None
    if enable is None or enable.getId() != nets["SE"].getId():
        findings.append("used spare flop %s has SE on %s, %s on %s" % (
            name, plain(nets["SE"].getName()), before or after, plain(enable.getName()) if enable else "no net"))
    source = through_buffers(layout, nets["SI"])
    wanted = ("PORT", "scan_in[%d]" % chain) if before is None else (before, None)
    if source is None or source[0] != wanted[0] or (wanted[1] and source[1] != wanted[1]):
        findings.append("used spare flop %s: SI comes from %s, not from %s" % (
            name, "/".join(source) if source else "no single driver", wanted[1] or before))
    targets = reached(layout, nets["QN"])
    following = ("PORT", "scan_out[%d]" % chain) if after is None else (after, "SI")
    if following not in targets:
        findings.append("used spare flop %s: QN does not reach %s" % (name, "/".join(following)))
    functional = [target for target in targets
                  if target[1] != "SI" and not (target[0] == "PORT" and SCAN_OUT.match(target[1]))]
    if not functional:
        findings.append("used spare flop %s: QN reaches no load beside the scan chain" % name)
    return clock


def check_used(layout, used, described, functions, findings):
    """Wiring of every used spare; the farthest pin that a used spare serves, in um."""
    positions = {}
    for chain, rows in described.items():
        for position, (name, _) in enumerate(rows):
            positions.setdefault(name, []).append((chain, position))
    farthest = (0.0, None, None)
    held = Counter()
    for name, (_, _, use, signal) in sorted(used.items()):
        inst = layout.by_name[name]
        if (use == "register") != (cell_class(inst.getMaster().getName()) == "register"):
            continue
        if use == "register":
            clock = check_register(layout, inst, positions, described, findings)
            served = ("D", "QN")
            note = "register %s, clock %s" % (signal, clock)
        else:
            held.update(check_gate(layout, inst, signal, functions, findings).values())
            served = None
            note = "%s %s" % (use, signal)

        # Reach of the logic served
        box = layout.box(inst.getBBox())
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = (0.0, "")
        for iterm in inst.getITerms():
            net = iterm.getNet()
            pin = iterm.getMTerm().getName()
            if net is None or net.getSigType() in ("POWER", "GROUND") or (served and pin not in served) \
                    or (iterm.getIoType() == "INPUT" and tie_value(net) is not None):
                continue
            for other in net.getITerms():
                if plain(other.getInst().getName()) == name:
                    continue
                area = layout.box(other.getBBox())
                span = abs((area[0] + area[2]) / 2 - x) + abs((area[1] + area[3]) / 2 - y)
                distance = max(distance, (span, "%s/%s" % (plain(other.getInst().getName()), other.getMTerm().getName())))
            for bterm in net.getBTerms():
                area = layout.box(bterm.getBBox())
                span = abs((area[0] + area[2]) / 2 - x) + abs((area[1] + area[3]) / 2 - y)
                distance = max(distance, (span, "port %s" % plain(bterm.getName())))
        print("spares: used %s (%s): farthest pin served %.2f um (%s)" % (name, note, distance[0], distance[1] or "none"))
        if distance[0] >= farthest[0]:
            farthest = (distance[0], name, distance[1])
    if used:
        print("spares: %d used spares, %d inputs held low and %d held high by tie cells, farthest pin served %.2f um "
              "from %s (%s)" % (len(used), held[False], held[True], farthest[0], farthest[1], farthest[2]))
    return farthest[0]


# --------------------------------------------------------------------------
# Coverage
# --------------------------------------------------------------------------
def check_coverage(layout, spare_boxes, findings, which="a spare cell"):
    """Farthest site centre from the given spare cells; beyond the reach is a finding unless findings is None."""
    boxes = numpy.array([box for _, _, box in spare_boxes], dtype=float)
    labels = ["%s_%s" % (group, label) for group, label, _ in spare_boxes]
    window = 2 * REACH_UM
    worst = (-1.0, 0.0, 0.0)
    sites = beyond = 0
    for y, xs in layout.site_rows():
        dy_all = numpy.maximum(numpy.maximum(boxes[:, 1] - y, y - boxes[:, 3]), 0.0)
        near = dy_all <= window
        distance = numpy.full(xs.shape, numpy.inf)

        # Cells farther than twice the reach are tried only when the nearer
        # ones leave a site beyond that, so the farthest site stays exact.
        for selection in (near, numpy.ones(len(boxes), dtype=bool)):
            chosen = boxes[selection]
            dx = numpy.maximum(numpy.maximum(chosen[:, 0:1] - xs[None, :], xs[None, :] - chosen[:, 2:3]), 0.0)
            distance = (dx + dy_all[selection][:, None]).min(axis=0) if len(chosen) else distance
            if distance.max() <= window:
                break
        sites += len(xs)
        beyond += int((distance > REACH_UM + 1e-9).sum())
        index = int(distance.argmax())
        if distance[index] > worst[0]:
            worst = (float(distance[index]), float(xs[index]), y)
    distance, x, y = worst
    dx = numpy.maximum(numpy.maximum(boxes[:, 0] - x, x - boxes[:, 2]), 0.0)
    dy = numpy.maximum(numpy.maximum(boxes[:, 1] - y, y - boxes[:, 3]), 0.0)
    nearest = labels[int((dx + dy).argmin())]
    if beyond and findings is not None:
        findings.append("{:,} site centres beyond {:.1f} um of {}, the farthest {:.2f} um at ({:.3f}, {:.3f})".format(
            beyond, REACH_UM, which, distance, x, y))
    print("spares: {:,} site centres in the rows, farthest {:.2f} um (Manhattan) from {} at ({:.3f}, {:.3f}) um, "
          "nearest {}; {:,} beyond {:.1f} um".format(sites, distance, which, x, y, nearest, beyond, REACH_UM))
    return distance, (x, y)


# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------
def check_keepouts(layout, spare_boxes, slices_path, settings, findings):
    # Bit-slice column bands
    members = {}
    absent = []
    for name in slices.read_sites(slices_path):
        inst = layout.by_name.get(name)
        lane = LANE.match(unit_name(name, layout.root))
        if lane is None:
            raise CheckError("%s: %s belongs to no lane" % (slices_path, name))
        if inst is None:
            absent.append(name)
            continue
        members.setdefault(int(lane.group(1)), []).append(layout.box(inst.getBBox()))
    if absent:
        findings.append("%d slice registers of %s are not in the layout, such as %s" % (len(absent), slices_path, absent[0]))
    bands = [("lane %d columns" % lane, union(boxes)) for lane, boxes in sorted(members.items())]
    near_column = keepout(bands, spare_boxes, COLUMN_CLEARANCE_UM, "the bit-slice columns", findings)

    # Macro signal pins and halos
    pin_bands = []
    halos = []
    for inst in layout.macros:
        pins = [layout.box(iterm.getBBox()) for iterm in inst.getITerms()
                if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
        if not pins:
            raise CheckError("macro %s has no signal pins" % plain(inst.getName()))
        pin_bands.append(("%s pins" % plain(inst.getName()), union(pins)))
        box = layout.box(inst.getBBox())
        halo = settings["macro_halo"]
        halos.append(("%s halo" % plain(inst.getName()), (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    for blockage in layout.block.getBlockages():
        halos.append(("placement blockage", layout.box(blockage.getBBox().getBox())))
    near_pins = keepout(pin_bands, spare_boxes, PIN_CLEARANCE_UM, "the macro pin bands", findings)
    keepout(halos, spare_boxes, 0.0, "the macro halos and placement blockages", findings)
    return near_column, near_pins


def keepout(zones, spare_boxes, clearance, title, findings):
    """Closest approach of a spare cell to a set of zones; a gap below clearance is a finding."""
    closest = (numpy.inf, "", "")
    inside = []
    for zone, area in zones:
        for group, label, box in spare_boxes:
            distance = gap(box, area)
            overlapping = clearance == 0.0 and min(box[2], area[2]) - max(box[0], area[0]) > 1e-6 \
                and min(box[3], area[3]) - max(box[1], area[1]) > 1e-6
            if distance < clearance - 1e-6 or overlapping:
                inside.append("%s_%s %.3f um from %s" % (group, label, distance, zone))
            if distance < closest[0]:
                closest = (distance, "%s_%s" % (group, label), zone)
    if inside:
        findings.append("%d spare cells within %.2f um of %s, such as %s" % (len(inside), clearance, title, inside[0]))
    print("spares: %d zones of %s, closest spare cell %s at %.3f um from %s (clearance %.2f um), %d inside"
          % (len(zones), title, closest[1], closest[0], closest[2], clearance, len(inside)))
    return closest[0]


# --------------------------------------------------------------------------
# Share and density among the control units
# --------------------------------------------------------------------------
def check_share(layout, spares, findings):
    placed = len(layout.cells) + spares
    share = spares / float(placed)
    if not SHARE_RANGE[0] <= share <= SHARE_RANGE[1]:
        findings.append("spare cells are %.2f%% of the placed standard cells, not %.0f%% to %.0f%%"
                        % (100 * share, 100 * SHARE_RANGE[0], 100 * SHARE_RANGE[1]))
    print("spares: {:,} spare cells of {:,} placed standard cells (taps, fill, decap and macros left out): {:.2f}%".format(
        spares, placed, 100 * share))
    return share


def group_units(layout, reach):
    """Each group's unit: the one with the most placed cells within reach of the group's centre."""
    xs = numpy.array([cell[0] for cell in layout.cells])
    ys = numpy.array([cell[1] for cell in layout.cells])
    units = [cell[2] for cell in layout.cells]
    names = sorted({unit for unit in units if unit is not None})
    ids = numpy.array([names.index(unit) if unit is not None else -1 for unit in units])
    owners = {}
    for group, members in sorted(layout.groups.items()):
        box = union([layout.box(inst.getBBox()) for inst in members.values()])
        near = (numpy.abs(xs - (box[0] + box[2]) / 2) + numpy.abs(ys - (box[1] + box[3]) / 2) <= reach) & (ids >= 0)
        counts = numpy.bincount(ids[near], minlength=len(names))
        owners[group] = names[int(counts.argmax())] if counts.max() > 0 else None
    return owners


def check_density(layout, spare_boxes, settings, findings):
    control_units = settings["spare_control_units"]
    owners = group_units(layout, REACH_UM)
    cells = Counter(cell[2] for cell in layout.cells)
    control_cells = sum(cells[unit] for unit in control_units)
    other_cells = len(layout.cells) - control_cells
    control_groups = sum(1 for unit in owners.values() if unit in control_units)
    other_groups = len(owners) - control_groups
    for unit in control_units:
        groups = sum(1 for owner in owners.values() if owner == unit)
        print("spares: unit {}: {:,} placed cells, {} groups".format(unit, cells[unit], groups))
    if control_cells == 0 or other_cells == 0:
        raise CheckError("no placed cells in the control units or outside them")

    # Reach of the control units' own cells, reported against the plan's
    boxes = numpy.array([box for _, _, box in spare_boxes], dtype=float)
    reach = settings["spare_control_reach"]
    farthest = (-1.0, None)
    beyond = 0
    for x, y, unit in layout.cells:
        if unit not in control_units:
            continue
        dx = numpy.maximum(numpy.maximum(boxes[:, 0] - x, x - boxes[:, 2]), 0.0)
        dy = numpy.maximum(numpy.maximum(boxes[:, 1] - y, y - boxes[:, 3]), 0.0)
        distance = float((dx + dy).min())
        beyond += distance > reach
        farthest = max(farthest, (distance, (x, y, unit)))
    distance, (x, y, unit) = farthest
    print("spares: control-unit cells: farthest {:.2f} um from a spare cell ({} at ({:.3f}, {:.3f}) um), "
          "{} beyond spare_control_reach {:.1f} um".format(distance, unit, x, y, beyond, reach))

    control = 1000.0 * control_groups / control_cells
    other = 1000.0 * other_groups / other_cells
    if control <= other:
        findings.append("control units hold %.2f groups per 1,000 cells, not more than the rest's %.2f" % (control, other))
    print("spares: groups per 1,000 placed cells of the unit with the most cells within {:.0f} um: "
          "control units {:.2f} ({} groups, {:,} cells), the rest {:.2f} ({} groups, {:,} cells)".format(
              REACH_UM, control, control_groups, control_cells, other, other_groups, other_cells))
    return control, other


# --------------------------------------------------------------------------
# Leakage from the kit's Liberty
# --------------------------------------------------------------------------
GROUP_EDGE = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{|\}")
BRACE = re.compile(r"[{}]")
CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", re.MULTILINE)


def groups_of(body):
    """Top-level groups of a group's body as [(kind, argument, text)]."""
    found = []
    depth = 0
    start = None
    for match in GROUP_EDGE.finditer(body):
        if match.group(0) == "}":
            depth -= 1
            if depth == 0:
                found.append((kind, argument, body[start:match.start()]))
            continue
        if depth == 0:
            kind, argument, start = match.group(1), match.group(2).strip().strip('"'), match.end()
        depth += 1
    return found


def attribute(text, name):
    match = re.search(r"^\s*%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, text, re.MULTILINE)
    return match.group(1).strip() if match else None


def cell_leakage(body, where):
    """State-independent leakage of a cell, and its mean over the states with every input low."""
    groups = groups_of(body)
    inputs = {argument for kind, argument, text in groups if kind == "pin" and attribute(text, "direction") == "input"}
    default = None
    states = {}
    for kind, _, text in groups:
        if kind != "leakage_power":
            continue
        value = attribute(text, "value")
        if value is None:
            raise CheckError("%s: leakage_power without a value" % where)
        when = attribute(text, "when")
        if when is None:
            default = (default or 0.0) + float(value)
        else:
            states[when] = states.get(when, 0.0) + float(value)
    if default is None:
        raise CheckError("%s has no state-independent leakage_power" % where)
    low = []
    for when, value in states.items():
        literals = when.strip().lstrip("(").rstrip(")").split("*")
        if not all(re.match(r"^\s*!?\w+\s*$", literal) for literal in literals):
            raise CheckError("%s: unparsed leakage condition %r" % (where, when))
        if all(literal.strip().startswith("!") for literal in literals if literal.strip().lstrip("!") in inputs):
            low.append(value)
    tied = sum(low) / len(low) if low else default
    return default, tied


def read_leakage(path, wanted):
    """{cell: (state-independent, inputs low, output functions)} for the wanted cells of one Liberty file, in watts."""
    try:
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError("cannot read %s (%s)" % (path, error))
    unit = re.search(r"leakage_power_unit\s*:\s*\"?([0-9.]+)\s*([munpf]?)W\"?\s*;", text)
    if unit is None:
        raise CheckError("%s has no leakage_power_unit" % path)
    scale = float(unit.group(1)) * POWER_PREFIX[unit.group(2)]
    found = {}
    for match in CELL_START.finditer(text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 1
        end = None
        for brace in BRACE.finditer(text, match.end()):
            depth += 1 if brace.group(0) == "{" else -1
            if depth == 0:
                end = brace.start()
                break
        if end is None:
            raise CheckError("%s: cell %s does not end" % (path, name))
        body = text[match.end():end]
        default, tied = cell_leakage(body, "%s cell %s" % (os.path.basename(path), name))
        functions = {argument: attribute(pin, "function") for kind, argument, pin in groups_of(body)
                     if kind == "pin" and attribute(pin, "direction") == "output"}
        found[name] = (default * scale, tied * scale, functions)
    return found


def read_liberty(masters):
    """Leakage and output functions of the spare masters as {corner: {master: (default, tied, functions)}}."""
    try:
        files = sorted(os.listdir(LIBERTY_DIR))
    except OSError as error:
        raise CheckError("cannot list %s (%s)" % (LIBERTY_DIR, error.strerror))
    liberty = {}
    for corner in CORNERS:
        wanted = set(masters)
        values = {}
        for vt in sorted({VT_OF_SUFFIX.get(master.rsplit("_", 1)[-1]) for master in masters}):
            if vt is None:
                raise CheckError("spare masters outside the LVT and SLVT libraries: %s" % " ".join(sorted(masters)))
            paths = [name for name in files if LIBERTY_FILE.match(name)
                     and LIBERTY_FILE.match(name).group(2) == vt and LIBERTY_FILE.match(name).group(3) == corner]
            if not paths:
                raise CheckError("no %s %s Liberty in %s" % (vt, corner, LIBERTY_DIR))
            for name in paths:
                values.update(read_leakage(os.path.join(LIBERTY_DIR, name), wanted))
        lacking = sorted(wanted - set(values))
        if lacking:
            raise CheckError("no %s leakage for %s" % (corner, " ".join(lacking)))
        liberty[corner] = values
    return liberty


def check_leakage(masters, liberty):
    """Leakage of the spare cells at each corner, in watts."""
    totals = {}
    for corner in CORNERS:
        values = liberty[corner]
        totals[corner] = (sum(count * values[master][0] for master, count in masters.items()),
                          sum(count * values[master][1] for master, count in masters.items()))
        print("spares: %s leakage per cell in nW: %s" % (corner, ", ".join(
            "%s %.3f" % (master.replace("_ASAP7_75t", ""), 1e9 * values[master][0]) for master in sorted(masters))))
    print("spares: leakage of the %s spare cells, from the state-independent leakage_power of each master "
          "(the kit's Liberty has no cell_leakage_power): %s"
          % (format(sum(masters.values()), ","), ", ".join("%s %.3f uW" % (corner, 1e6 * totals[corner][0]) for corner in CORNERS)))
    print("spares: leakage with every input low as tied: %s"
          % ", ".join("%s %.3f uW" % (corner, 1e6 * totals[corner][1]) for corner in CORNERS))
    return totals


FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|([!'*&+|^()]))")


def parse_function(text):
    """A Liberty function as a callable of {pin: bool}."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if match is None:
            raise CheckError("unparsed Liberty function %r" % text)
        tokens.append(match.groups())
        position = match.end()
    at = [0]

    def peek():
        return tokens[at[0]] if at[0] < len(tokens) else (None, None, None)

    def take(symbol):
        if peek()[2] != symbol:
            raise CheckError("unparsed Liberty function %r" % text)
        at[0] += 1

    def either():
        terms = [exclusive()]
        while peek()[2] in ("+", "|"):
            at[0] += 1
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else (lambda values: any(term(values) for term in terms))

    def exclusive():
        terms = [both()]
        while peek()[2] == "^":
            at[0] += 1
            terms.append(both())
        return terms[0] if len(terms) == 1 else (lambda values: sum(term(values) for term in terms) % 2 == 1)

    def both():
        terms = [negated()]
        while peek()[2] in ("*", "&") or peek()[0] or peek()[1] or peek()[2] in ("!", "("):
            if peek()[2] in ("*", "&"):
                at[0] += 1
            terms.append(negated())
        return terms[0] if len(terms) == 1 else (lambda values: all(term(values) for term in terms))

    def negated():
        if peek()[2] == "!":
            at[0] += 1
            inner = negated()
            return lambda values: not inner(values)
        term = primary()
        while peek()[2] == "'":
            at[0] += 1
            term = (lambda inner: lambda values: not inner(values))(term)
        return term

    def primary():
        name, constant, symbol = peek()
        at[0] += 1
        if name:
            return lambda values: bool(values[name])
        if constant:
            return lambda values: constant == "1"
        if symbol == "(":
            inner = either()
            take(")")
            return inner
        raise CheckError("unparsed Liberty function %r" % text)

    function = either()
    if at[0] != len(tokens):
        raise CheckError("unparsed Liberty function %r" % text)
    return function


def cell_functions(liberty):
    """Callable of the one output of every single-output spare master."""
    functions = {}
    for master, (_, _, outputs) in liberty[CORNERS[0]].items():
        if len(outputs) == 1 and None not in outputs.values():
            functions[master] = parse_function(list(outputs.values())[0])
    return functions


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--record", required=True, help="the flow's record of the spare groups")
    parser.add_argument("--chains", required=True, help="scan description")
    parser.add_argument("--slices", required=True, help="sites written by the bit-slice script")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--use", default="", help="record of the spares that a metal-only change uses")
    parser.add_argument("--dead", default="", help="cells that a metal-only change left without loads, tied")
    args = parser.parse_args()

    findings = []
    settings = read_settings(args.settings)
    check_settings(settings, findings)
    mix = read_mix(settings["spare_mix"])
    record = read_record(args.record)
    use = read_spare_use(args.use) if args.use else []
    described = chains.read_description(args.chains)
    layout = Layout(args.layout, settings["spare_prefix"])

    check_groups(layout, mix, settings["spare_tie"], record, findings)
    if not layout.groups:
        raise CheckError("%s holds no spare group" % args.layout)
    masters = Counter(inst.getMaster().getName() for members in layout.groups.values() for inst in members.values())
    liberty = read_liberty(masters)
    used = check_use_record(layout, use, args.use, findings) if args.use else {}
    dead = set()
    if args.dead:
        try:
            with open(args.dead) as table:
                if table.readline().rstrip("\n") != "instance\tmaster\ttie":
                    raise CheckError("%s: header is not instance, master, tie" % args.dead)
                for number, line in enumerate(table, 2):
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != 3 or not all(fields):
                        raise CheckError("%s line %d: cannot read '%s'" % (args.dead, number, line.strip()))
                    dead.add(fields[0])
        except OSError as error:
            raise CheckError("cannot read %s (%s)" % (args.dead, error.strerror))
    spares = check_wiring(layout, described, used, bool(args.use), findings, frozenset(dead))
    served = check_used(layout, used, described, cell_functions(liberty), findings)

    # Counts by master
    taken = Counter(layout.by_name[name].getMaster().getName() for name in used)
    for master in sorted(set(masters) - {settings["spare_tie"]}):
        print("spares: %-22s placed %4d, used %3d, left %4d" % (master, masters[master], taken[master],
                                                                 masters[master] - taken[master]))

    spare_boxes = layout.spare_boxes()
    farthest, _ = check_coverage(layout, spare_boxes, findings)
    if used:
        free = [(group, label, box) for group, label, box in spare_boxes if "%s_%s" % (group, label) not in used]
        farthest_free, _ = check_coverage(layout, free, None, "an unused spare cell")
    near_column, near_pins = check_keepouts(layout, spare_boxes, args.slices, settings, findings)
    share = check_share(layout, spares, findings)
    control, other = check_density(layout, spare_boxes, settings, findings)
    leakage = check_leakage(masters, liberty)

    for finding in findings:
        print("  - %s" % finding)
    figures = ("%d groups, %s cells, %.2f%% of placed cells (%.0f%% to %.0f%%), farthest site %.2f um (%.0f um), "
               "closest to a column %.2f um (%.2f um), to macro pins %.2f um (%.0f um), groups per 1,000 cells "
               "%.2f in control units against %.2f, leakage TT %.3f uW, SS %.3f uW"
               % (len(layout.groups), format(spares, ","), 100 * share, 100 * SHARE_RANGE[0], 100 * SHARE_RANGE[1], farthest,
                  REACH_UM, near_column, COLUMN_CLEARANCE_UM, near_pins, PIN_CLEARANCE_UM, control, other,
                  1e6 * leakage["TT"][0], 1e6 * leakage["SS"][0]))
    if args.use:
        figures += ("; %d used, farthest site from an unused spare %.2f um, farthest pin served by a used spare %.2f um"
                    % (len(used), farthest_free if used else farthest, served))
    if findings:
        print("FAIL spares: %d faults; %s" % (len(findings), figures))
        return 1
    print("PASS spares: %s" % figures)
    return 0


if __name__ == "__main__":
    run("spares", main)
