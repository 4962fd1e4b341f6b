# ==========================================================================
# spares.py : spare groups, their wiring, reach and keep-outs
# ==========================================================================

import argparse
import gzip
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy

import chains
import slices
from kit import PLATFORM, SPARE_PREFIX, CheckError, cell_class, load_def, plain, run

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
                unit = UNIT.match(name)
                self.cells.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, unit.group(1) if unit else None))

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
# Placement status, tie wiring and scan
# --------------------------------------------------------------------------
def check_wiring(layout, chains_path, findings):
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
    clocked = []
    inputs = outputs = flops = 0
    for group, members in sorted(layout.groups.items()):
        tie = members.get("tie")
        net = None
        if tie is not None:
            out = [iterm for iterm in tie.getITerms() if iterm.getIoType() == "OUTPUT"]
            net = out[0].getNet() if len(out) == 1 else None
        if net is None:
            findings.append("%s has no tie net" % group)
            continue
        if plain(net.getName()) != group + "_lo":
            findings.append("%s's tie drives %s, not %s_lo" % (group, plain(net.getName()), group))
        names = {plain(inst.getName()) for inst in members.values()}
        for label, inst in sorted(members.items()):
            if label == "tie":
                continue
            for iterm in inst.getITerms():
                if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                    continue
                pin = "%s/%s" % (plain(inst.getName()), iterm.getMTerm().getName())
                other = iterm.getNet()
                if iterm.getIoType() == "INPUT":
                    inputs += 1
                    if other is None or other.getId() != net.getId():
                        untied.append("%s on %s" % (pin, plain(other.getName()) if other else "no net"))
                else:
                    outputs += 1
                    if other is not None and (len(other.getITerms()) > 1 or len(other.getBTerms()) > 0):
                        driven.append("%s drives %s" % (pin, plain(other.getName())))
            if cell_class(inst.getMaster().getName()) == "register":
                flops += 1
                clock = inst.findITerm("CLK")
                if clock is None or clock.getNet() is None or clock.getNet().getId() != net.getId():
                    clocked.append(plain(inst.getName()))
        for iterm in net.getITerms():
            owner = plain(iterm.getInst().getName())
            if owner not in names:
                strangers.append("%s/%s on %s" % (owner, iterm.getMTerm().getName(), plain(net.getName())))
        for bterm in net.getBTerms():
            strangers.append("port %s on %s" % (plain(bterm.getName()), plain(net.getName())))
    if untied:
        findings.append("%d spare inputs off their group's tie net, such as %s" % (len(untied), untied[0]))
    if driven:
        findings.append("%d spare outputs drive a net, such as %s" % (len(driven), driven[0]))
    if strangers:
        findings.append("%d pins on a spare tie net from outside its group, such as %s" % (len(strangers), strangers[0]))
    if clocked:
        findings.append("%d spare flops with a clock other than their tie net, such as %s" % (len(clocked), clocked[0]))
    print("spares: {:,} inputs on their group's tie net ({} off), {:,} outputs ({} driving a net), "
          "{} flop clocks tied ({} not), {} foreign pins on tie nets".format(
              inputs - len(untied), len(untied), outputs, len(driven), flops - len(clocked), len(clocked), len(strangers)))

    described = chains.read_description(chains_path)
    registers = [name for rows in described.values() for name, _ in rows]
    chained = sorted(name for name in registers if name.startswith(SPARE_PREFIX))
    if chained:
        findings.append("%d spare flops on scan chains, such as %s" % (len(chained), chained[0]))
    print("spares: {} spare flops, {} of them among the {:,} registers of the scan description".format(
        flops, len(chained), len(registers)))
    return total


# --------------------------------------------------------------------------
# Coverage
# --------------------------------------------------------------------------
def check_coverage(layout, spare_boxes, findings):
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
    if beyond:
        findings.append("{:,} site centres beyond {:.1f} um of a spare cell, the farthest {:.2f} um at ({:.3f}, {:.3f})".format(
            beyond, REACH_UM, distance, x, y))
    print("spares: {:,} site centres in the rows, farthest {:.2f} um (Manhattan) from a spare cell at ({:.3f}, {:.3f}) um, "
          "nearest {}; {:,} beyond {:.1f} um".format(sites, distance, x, y, nearest, beyond, REACH_UM))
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
        lane = LANE.match(name)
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
    """{cell: (state-independent, inputs low)} in watts for the wanted cells of one Liberty file."""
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
        default, tied = cell_leakage(text[match.end():end], "%s cell %s" % (os.path.basename(path), name))
        found[name] = (default * scale, tied * scale)
    return found


def check_leakage(masters):
    """Leakage of the spare cells at each corner, in watts."""
    try:
        files = sorted(os.listdir(LIBERTY_DIR))
    except OSError as error:
        raise CheckError("cannot list %s (%s)" % (LIBERTY_DIR, error.strerror))
    totals = {}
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
    args = parser.parse_args()

    findings = []
    settings = read_settings(args.settings)
    check_settings(settings, findings)
    mix = read_mix(settings["spare_mix"])
    record = read_record(args.record)
    layout = Layout(args.layout, settings["spare_prefix"])

    check_groups(layout, mix, settings["spare_tie"], record, findings)
    if not layout.groups:
        raise CheckError("%s holds no spare group" % args.layout)
    spares = check_wiring(layout, args.chains, findings)
    spare_boxes = layout.spare_boxes()
    farthest, _ = check_coverage(layout, spare_boxes, findings)
    near_column, near_pins = check_keepouts(layout, spare_boxes, args.slices, settings, findings)
    share = check_share(layout, spares, findings)
    control, other = check_density(layout, spare_boxes, settings, findings)
    masters = Counter(inst.getMaster().getName() for members in layout.groups.values() for inst in members.values())
    leakage = check_leakage(masters)

    for finding in findings:
        print("  - %s" % finding)
    figures = ("%d groups, %s cells, %.2f%% of placed cells (%.0f%% to %.0f%%), farthest site %.2f um (%.0f um), "
               "closest to a column %.2f um (%.2f um), to macro pins %.2f um (%.0f um), groups per 1,000 cells "
               "%.2f in control units against %.2f, leakage TT %.3f uW, SS %.3f uW"
               % (len(layout.groups), format(spares, ","), 100 * share, 100 * SHARE_RANGE[0], 100 * SHARE_RANGE[1], farthest,
                  REACH_UM, near_column, COLUMN_CLEARANCE_UM, near_pins, PIN_CLEARANCE_UM, control, other,
                  1e6 * leakage["TT"][0], 1e6 * leakage["SS"][0]))
    if findings:
        print("FAIL spares: %d faults; %s" % (len(findings), figures))
        return 1
    print("PASS spares: %s" % figures)
    return 0


if __name__ == "__main__":
    run("spares", main)
