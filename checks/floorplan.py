# ==========================================================================
# floorplan.py : outline, pins, macros, layers, chains, density
# ==========================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb

import chains
import netlist
from kit import BANK, CheckError, QUEUE_RAM, cell_class, load_def, plain, run
from units import block_root, unit_name

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
UTILIZATION = 0.63
UTILIZATION_TOLERANCE = 0.01
TOP_SIGNAL_LEVEL = 7
BIN_UM = 20.0
BIN_MIN_FREE = 0.5
DENSITY_LIMIT = 0.85

# A lane's banks stand in a west and an east stack that face each other
# across its datapath. In a stack of two, the lower bank is also flipped in
# y, so that the data pins of both banks meet at the stack's middle.
BANKS = 12
LANE = re.compile(r"^g_lane\[(\d+)\]\.")
ORIENTATIONS = {("west", False): "MY", ("west", True): "R180", ("east", False): "R0", ("east", True): "MX"}

SIDES = (
    (r"^smp_", "south"),
    (r"^krn_", "north"),
    (r"^(apb_|pclk$|presetn$)", "east"),
    (r"^(clk_core$|rst_core_n$|scan_)", "west"),
)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    scale = block.getDbUnitsPerMicron()
    return (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def rows_of(block):
    rows = [box_um(block, row.getBBox()) for row in block.getRows()]
    if not rows:
        raise CheckError("the layout has no rows")
    return rows


def core_of(rows):
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


# --------------------------------------------------------------------------
# Flow settings
# --------------------------------------------------------------------------
def read_settings(path):
    wanted = ("core_utilization", "macro_halo", "signal_layers", "clock_layers")
    values = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError("cannot read settings %s (%s)" % (path, error.strerror))
    for name in wanted:
        match = re.search(r"^set\s+%s\s+(\S+)\s*$" % name, text, re.MULTILINE)
        if match is None:
            raise CheckError("settings %s: no value for %s" % (path, name))
        values[name] = match.group(1)
    return values


def check_settings(values, findings):
    if abs(float(values["core_utilization"]) - UTILIZATION) > 1e-9:
        findings.append("settings: core_utilization is %s, not %.2f" % (values["core_utilization"], UTILIZATION))
    for name in ("signal_layers", "clock_layers"):
        match = re.match(r"^M(\d)-M(\d)$", values[name])
        if match is None:
            findings.append("settings: %s %s not read as a layer range" % (name, values[name]))
        elif int(match.group(2)) > TOP_SIGNAL_LEVEL:
            findings.append("settings: %s reach M%s" % (name, match.group(2)))
    if float(values["macro_halo"]) <= 0:
        findings.append("settings: macro_halo is %s" % values["macro_halo"])


# --------------------------------------------------------------------------
# Outline and utilization
# --------------------------------------------------------------------------
def check_outline(block, findings):
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    corners = {(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()}
    if len(corners) != 4:
        findings.append("outline has %d corners" % len(corners))
    if abs(ratio / ASPECT - 1) > ASPECT_TOLERANCE:
        findings.append("outline ratio %.3f, not %.1f within %.0f%%" % (ratio, ASPECT, 100 * ASPECT_TOLERANCE))
    print("floorplan: outline %.3f x %.3f um, ratio %.3f (long edges %s)"
          % (width, height, ratio, "north and south" if width > height else "east and west"))
    return ratio


def check_utilization(block, findings):
    core = core_of(rows_of(block))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = taps = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        kind = cell_class(master.getName())
        if kind == "macro":
            macros += area
        elif kind == "physical":
            taps += area
        else:
            cells += area
    utilization = (cells + macros) / core_area
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        findings.append("starting utilization %.1f%%, not %.0f%% within %.0f point"
                        % (100 * utilization, 100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE))
    print("floorplan: core %.1f um2, cells %.1f um2, macros %.1f um2, taps %.1f um2 (left out): utilization %.1f%%"
          % (core_area, cells, macros, taps, 100 * utilization))
    return utilization


# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
def check_pins(block, findings):
    die = block.getDieArea()
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = plain(bterm.getName())
        expected = next((side for pattern, side in SIDES if re.search(pattern, name)), None)
        if expected is None:
            findings.append("pin %s has no side in the plan" % name)
            continue
        sides = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.xMin() <= die.xMin():
                    sides.add("west")
                if box.xMax() >= die.xMax():
                    sides.add("east")
                if box.yMin() <= die.yMin():
                    sides.add("south")
                if box.yMax() >= die.yMax():
                    sides.add("north")
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > TOP_SIGNAL_LEVEL:
                    findings.append("pin %s on %s" % (name, layer.getName()))
        count += 1
        if sides != {expected}:
            wrong.append("%s on %s" % (name, " and ".join(sorted(sides)) or "no edge"))
    if wrong:
        findings.append("%d pins off their side, such as %s (side wanted: %s)"
                        % (len(wrong), wrong[0], next(s for p, s in SIDES if re.search(p, wrong[0]))))
    print("floorplan: %d signal pins, %d off their side" % (count, len(wrong)))
    return count


# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
def check_macros(block, halo, findings, lanes=None):
    rows = rows_of(block)
    core = core_of(rows)
    root = block_root(block)
    banks = {}
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if cell_class(master) != "macro":
            continue
        box = box_um(block, inst.getBBox())
        macros.append((inst, box))
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER", "PLACED"):
            findings.append("macro %s is %s" % (plain(inst.getName()), inst.getPlacementStatus()))
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            findings.append("macro %s outside the core" % plain(inst.getName()))
        if master == BANK:
            lane = LANE.match(unit_name(inst.getName(), root))
            if lane is None:
                findings.append("bank %s belongs to no lane" % plain(inst.getName()))
                continue
            banks.setdefault(int(lane.group(1)), []).append((inst, box))
        elif master == QUEUE_RAM:
            print("floorplan: queue RAM %s at (%.3f, %.3f) %s"
                  % (plain(inst.getName()), box[0], box[1], inst.getOrient()))
    if len(macros) != 13:
        findings.append("%d macros, not 13" % len(macros))

    # Arrangement from the banks found
    per_lane = BANKS // len(banks) if banks and BANKS % len(banks) == 0 else 0
    if lanes is not None and len(banks) != lanes:
        findings.append("banks in %d lanes, not the block's %d" % (len(banks), lanes))
    if sorted(banks) != list(range(len(banks))) or per_lane == 0 or per_lane % 2:
        findings.append("banks in lanes %s, which cannot hold %d banks in two stacks a lane"
                        % (" ".join(map(str, sorted(banks))) or "none", BANKS))
        per_lane = 0
    print("floorplan: %d banks in %d lanes, two stacks of %d a lane" % (BANKS, len(banks), per_lane // 2))

    # Bank orientation and pin edges, stack by stack
    oriented = 0
    for lane, group in sorted(banks.items()):
        if per_lane == 0:
            break
        if len(group) != per_lane:
            findings.append("lane %d has %d banks" % (lane, len(group)))
            continue
        group.sort(key=lambda item: item[1][0] + item[1][2])
        for side, stack in (("west", group[:per_lane // 2]), ("east", group[per_lane // 2:])):
            stack.sort(key=lambda item: item[1][1] + item[1][3])
            if min(box[2] for _, box in stack) <= max(box[0] for _, box in stack):
                findings.append("lane %d %s stack: banks %s do not stand one above another"
                                % (lane, side, " ".join(plain(inst.getName()) for inst, _ in stack)))
            middle = (stack[0][1][1] + stack[-1][1][3]) / 2
            for inst, box in stack:
                centre_y = (box[1] + box[3]) / 2
                flipped = len(stack) > 1 and centre_y < middle
                orient = ORIENTATIONS[(side, flipped)]
                data_pins = [iterm.getBBox() for iterm in inst.getITerms()
                             if re.match(r"^(rdata_out|wdata_in)\[", iterm.getMTerm().getName())]
                if not data_pins:
                    raise CheckError("bank %s has no data pins" % plain(inst.getName()))
                pin_x = sum(microns(block, pin.xCenter()) for pin in data_pins) / len(data_pins)
                pin_y = sum(microns(block, pin.yCenter()) for pin in data_pins) / len(data_pins)
                facing = ["east" if pin_x > (box[0] + box[2]) / 2 else "west"]
                wanted = ["east" if side == "west" else "west"]
                if len(stack) > 1:
                    facing.append("north" if pin_y > centre_y else "south")
                    wanted.append("north" if flipped else "south")
                place = side if len(stack) == 1 else "%s %s" % (side, "lower" if centre_y < middle else "upper")
                if inst.getOrient() != orient or facing != wanted:
                    findings.append("lane %d %s bank %s is %s with data pins %s (wanted %s, %s)"
                                    % (lane, place, plain(inst.getName()), inst.getOrient(), " and ".join(facing),
                                       orient, " and ".join(wanted)))
                else:
                    oriented += 1
    print("floorplan: %d of %d banks oriented to face their lane" % (oriented, BANKS))

    # Keep-outs: no row and no cell within the halo of a macro
    crowded = 0
    cells = [box_um(block, inst.getBBox()) for inst in block.getInsts()
             if cell_class(inst.getMaster().getName()) != "macro" and inst.isPlaced()]
    blockages = [box_um(block, blockage.getBBox().getBox()) for blockage in block.getBlockages()]
    for inst, box in macros:
        ring = grow(box, halo - 1e-3)
        row_hits = [row for row in rows if overlap(row, ring) > 0
                    and not any(overlap(intersection(row, ring), blockage) >= overlap(row, ring) - 1e-6
                                for blockage in blockages)]
        cell_hits = [cell for cell in cells if overlap(cell, ring) > 0]
        if row_hits or cell_hits:
            crowded += 1
            findings.append("keep-out of %.2f um around %s holds %d rows and %d cells"
                            % (halo, plain(inst.getName()), len(row_hits), len(cell_hits)))
    print("floorplan: %d macros, keep-out %.2f um, %d crowded" % (len(macros), halo, crowded))
    return oriented


# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------
def check_layers(block, findings):
    decoder = odb.dbWireDecoder()
    high = {}
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        decoder.begin(wire)
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            layer = None
            if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                             odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
                layer = decoder.getLayer()
            elif operation == odb.dbWireDecoder.TECH_VIA:
                layer = decoder.getTechVia().getTopLayer()
            elif operation == odb.dbWireDecoder.VIA:
                layer = decoder.getVia().getTopLayer()
            if layer is not None and layer.getRoutingLevel() > TOP_SIGNAL_LEVEL:
                high.setdefault(plain(net.getName()), layer.getName())
            operation = decoder.next()
    if routed == 0:
        raise CheckError("the routed layout has no signal wires")
    if high:
        name, layer = next(iter(high.items()))
        findings.append("%d signal nets above M%d, such as %s on %s" % (len(high), TOP_SIGNAL_LEVEL, name, layer))
    special = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None and layer.getRoutingLevel() > TOP_SIGNAL_LEVEL:
                    special.add(plain(net.getName()))
    if special:
        findings.append("special wires above M%d on signal nets: %s" % (TOP_SIGNAL_LEVEL, " ".join(sorted(special)[:4])))
    print("floorplan: %d routed signal nets, %d above M%d" % (routed, len(high) + len(special), TOP_SIGNAL_LEVEL))
    return len(high) + len(special)


# --------------------------------------------------------------------------
# Density
# --------------------------------------------------------------------------
def density_of(area, rows, cells):
    """Cell area over the row area inside a box; None where the rows cover little of it."""
    free = sum(overlap(row, area) for row in rows)
    if free < BIN_MIN_FREE * (area[2] - area[0]) * (area[3] - area[1]):
        return None
    used = sum((cell[2] - cell[0]) * (cell[3] - cell[1]) for cell in cells
               if area[0] <= (cell[0] + cell[2]) / 2 < area[2] and area[1] <= (cell[1] + cell[3]) / 2 < area[3])
    return used / free


def check_density(block, findings):
    rows = rows_of(block)
    core = core_of(rows)
    cells = [box_um(block, inst.getBBox()) for inst in block.getInsts()
             if inst.isPlaced() and cell_class(inst.getMaster().getName()) != "macro"
             and not re.match(r"^(FILLER|DECAP)", inst.getMaster().getName())]
    if not cells:
        raise CheckError("no placed cells for the density")

    # Regions that the flow defines
    for region in block.getRegions():
        for boundary in region.getBoundaries():
            area = (microns(block, boundary.xMin()), microns(block, boundary.yMin()),
                    microns(block, boundary.xMax()), microns(block, boundary.yMax()))
            density = density_of(area, rows, cells)
            print("floorplan: region %s at (%.1f, %.1f) density %s"
                  % (region.getName(), area[0], area[1], "-" if density is None else "%.1f%%" % (100 * density)))
            if density is not None and density > DENSITY_LIMIT:
                findings.append("region %s density %.1f%% above %.0f%%" % (region.getName(), 100 * density, 100 * DENSITY_LIMIT))

    # Bins over the core
    columns = max(1, round((core[2] - core[0]) / BIN_UM))
    lines = max(1, round((core[3] - core[1]) / BIN_UM))
    width = (core[2] - core[0]) / columns
    height = (core[3] - core[1]) / lines
    worst = (0.0, 0.0, 0.0)
    for line in range(lines):
        for column in range(columns):
            x, y = core[0] + column * width, core[1] + line * height
            density = density_of((x, y, x + width, y + height), rows, cells)
            if density is not None:
                worst = max(worst, (density, x, y))
    density, x, y = worst
    print("floorplan: %d x %d bins of %.1f x %.1f um, densest %.1f%% at (%.1f, %.1f) um"
          % (columns, lines, width, height, 100 * density, x, y))
    if density > DENSITY_LIMIT:
        findings.append("bin density %.1f%% above %.0f%%" % (100 * density, 100 * DENSITY_LIMIT))
    return density


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--chains", required=True, help="scan description")
    parser.add_argument("--stage", required=True, choices=("placed", "routed"))
    parser.add_argument("--lanes", type=int, help="lanes of the block")
    args = parser.parse_args()

    findings = []
    settings = read_settings(args.settings)
    check_settings(settings, findings)
    utilization = check_utilization(load_def(args.floorplan), findings)

    block = load_def(args.layout)
    ratio = check_outline(block, findings)
    pins = check_pins(block, findings)
    check_macros(block, float(settings["macro_halo"]), findings, args.lanes)
    if args.stage == "routed":
        check_layers(block, findings)
    try:
        problems, _, lengths, registers = chains.check(netlist.Graph.from_block(block), args.chains)
        findings += problems
        print("floorplan: %d registers, chain lengths %s" % (registers, " ".join(str(n) for n in lengths)))
    except CheckError as error:
        findings.append("scan chains: %s" % error)
        lengths = [0]
    density = check_density(block, findings)

    for finding in findings:
        print("  - %s" % finding)
    figures = ("ratio %.3f, utilization %.1f%%, %d pins, chains of %d to %d registers, densest bin %.1f%%"
               % (ratio, 100 * utilization, pins, min(lengths), max(lengths), 100 * density))
    if findings:
        print("FAIL floorplan %s: %d faults; %s" % (args.stage, len(findings), figures))
        return 1
    print("PASS floorplan %s: %s" % (args.stage, figures))
    return 0


if __name__ == "__main__":
    run("floorplan", main)
