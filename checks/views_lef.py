# ==========================================================================
# views_lef.py : abstract against the routed layout and the floorplan
# ==========================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb

from floorplan import SIDES
from kit import TECH_LEF, CheckError, load_def, plain, run

SUPPLY_LAYER = "M9"


def pin_layers(path):
    """Pin layers of the floorplan's settings: east and west, north and south."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError("cannot read settings %s (%s)" % (path, error.strerror))
    layers = {}
    for name in ("pin_layer_horizontal", "pin_layer_vertical"):
        match = re.search(r"^set\s+%s\s+(\S+)\s*$" % name, text, re.MULTILINE)
        if match is None:
            raise CheckError("settings %s: no value for %s" % (path, name))
        layers[name] = match.group(1)
    return {"east": layers["pin_layer_horizontal"], "west": layers["pin_layer_horizontal"],
            "north": layers["pin_layer_vertical"], "south": layers["pin_layer_vertical"]}


def sides_of(boxes, width, height):
    """Edges of the outline that the shapes touch, in microns from the origin."""
    sides = set()
    for _, x0, y0, x1, y1 in boxes:
        if x0 <= 0:
            sides.add("west")
        if x1 >= width:
            sides.add("east")
        if y0 <= 0:
            sides.add("south")
        if y1 >= height:
            sides.add("north")
    return sides


def read_abstract(path, top):
    """Outline, class and pins of the abstract: (width, height, class, {pin: (type, direction, boxes)})."""
    if not os.path.isfile(path):
        raise CheckError("missing file %s" % path)
    db = odb.dbDatabase.create()
    odb.read_lef(db, TECH_LEF)
    library = odb.read_lef(db, path)
    master = library.findMaster(top) if library is not None else None
    if master is None:
        raise CheckError("%s holds no macro %s" % (path, top))
    scale = float(db.getTech().getDbUnitsPerMicron())
    pins = {}
    for mterm in master.getMTerms():
        boxes = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                boxes.append((layer.getName() if layer else "none", box.xMin() / scale, box.yMin() / scale,
                              box.xMax() / scale, box.yMax() / scale))
        pins[plain(mterm.getName())] = (mterm.getSigType(), mterm.getIoType(), boxes)
    return master.getWidth() / scale, master.getHeight() / scale, master.getType(), pins


def read_layout(path):
    """Die and pins of a DEF, pins in microns from the die's lower left corner."""
    block = load_def(path)
    scale = float(block.getDbUnitsPerMicron())
    die = block.getDieArea()
    x0, y0 = die.xMin() / scale, die.yMin() / scale
    pins = {}
    for bterm in block.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                boxes.append((layer.getName() if layer else "none", box.xMin() / scale - x0, box.yMin() / scale - y0,
                              box.xMax() / scale - x0, box.yMax() / scale - y0))
        pins[plain(bterm.getName())] = (bterm.getSigType(), bterm.getIoType(), boxes)
    return die.dx() / scale, die.dy() / scale, pins


def rounded(boxes):
    return sorted((layer, round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3)) for layer, x0, y0, x1, y1 in boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="layout", required=True, help="routed layout")
    parser.add_argument("--settings", required=True, help="flow settings with the pin layers")
    parser.add_argument("--top", required=True, help="cell of the abstract")
    args = parser.parse_args()

    layers = pin_layers(args.settings)
    width, height, kind, abstract = read_abstract(args.lef, args.top)
    die_width, die_height, layout = read_layout(args.layout)
    findings = []

    # Outline
    print("views_lef: abstract %.3f x %.3f um, class %s; die %.3f x %.3f um"
          % (width, height, kind, die_width, die_height))
    if abs(width - die_width) > 1e-6 or abs(height - die_height) > 1e-6:
        findings.append("outline %.3f x %.3f um, die %.3f x %.3f um" % (width, height, die_width, die_height))
    if kind != "BLOCK":
        findings.append("class %s, not BLOCK" % kind)

    # Signal pins
    signals = {name for name, (use, _, _) in abstract.items() if use not in ("POWER", "GROUND")}
    routed = {name for name, (use, _, _) in layout.items() if use not in ("POWER", "GROUND")}
    for name in sorted(routed - signals):
        findings.append("pin %s of the layout is missing" % name)
    for name in sorted(signals - routed):
        findings.append("pin %s is not in the layout" % name)
    placed = 0
    for name in sorted(signals & routed):
        use, direction, boxes = abstract[name]
        side = next((side for pattern, side in SIDES if re.search(pattern, name)), None)
        if side is None:
            findings.append("pin %s has no side in the floorplan" % name)
            continue
        found_layers = {layer for layer, _, _, _, _ in boxes}
        found_sides = sides_of(boxes, width, height)
        if not boxes:
            findings.append("pin %s has no shape" % name)
        elif found_sides != {side} or found_layers != {layers[side]}:
            findings.append("pin %s on %s, %s; the floorplan gives %s, %s"
                            % (name, " and ".join(sorted(found_sides)) or "no edge",
                               " ".join(sorted(found_layers)), side, layers[side]))
        else:
            placed += 1
        if direction != layout[name][1]:
            findings.append("pin %s is %s, %s in the layout" % (name, direction, layout[name][1]))
        if rounded(boxes) != rounded(layout[name][2]):
            findings.append("pin %s shapes differ from the layout's" % name)

    # Supply pins
    supplies = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in abstract:
            findings.append("supply pin %s missing" % name)
            continue
        found_use, _, boxes = abstract[name]
        found_layers = sorted({layer for layer, _, _, _, _ in boxes})
        if found_use != use:
            findings.append("%s is used as %s, not %s" % (name, found_use, use))
        if found_layers != [SUPPLY_LAYER]:
            findings.append("%s has shapes on %s, not on %s alone" % (name, " ".join(found_layers) or "nothing", SUPPLY_LAYER))
        supplies.append("%s %d shapes on %s" % (name, len(boxes), " ".join(found_layers)))
    print("views_lef: %d signal pins, %d on their side and layer; %s" % (len(signals), placed, ", ".join(supplies)))

    figures = "outline %.3f x %.3f um, %d of %d signal pins on the floorplan's side and layer, %s" % (
        width, height, placed, len(routed), ", ".join(supplies))
    if findings:
        for finding in findings[:30]:
            print("  - " + finding)
        print("FAIL views_lef: %d findings; %s" % (len(findings), figures))
        return 1
    print("PASS views_lef: %s" % figures)
    return 0


if __name__ == "__main__":
    run("views_lef", main)
