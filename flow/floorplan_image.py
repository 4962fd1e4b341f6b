# ==========================================================================
# floorplan_image.py : floorplan picture with units, macros, spares and pins
# ==========================================================================

import itertools
import re
import sys

import pya

# Variables come from the command line: def_file, lefs and out.
image_width = 1600

# --------------------------------------------------------------------------
# Cell classes and sizes from LEF
# --------------------------------------------------------------------------
macro_class = {}
macro_size = {}
for lef in lefs.split():
    macro = None
    with open(lef) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None
            elif macro and words[0] == "CLASS":
                macro_class.setdefault(macro, " ".join(words[1:]))
            elif macro and words[0] == "SIZE":
                macro_size.setdefault(macro, (float(words[1]), float(words[3])))

# --------------------------------------------------------------------------
# Placement and pins from DEF
# --------------------------------------------------------------------------
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_lef_pins = False
config.produce_labels = False
config.produce_pins = True
config.instance_property_name = "name"
config.pin_property_name = "name"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
die = top.dbbox()

# --------------------------------------------------------------------------
# Units
# --------------------------------------------------------------------------
# Colours of the design's units in data flow order. A unit missing from
# the table still gets its own colour from the spare list.
unit_colours = {
    "u_capture":         "#f28e2b",
    "u_queue":           "#9c755f",
    "u_sequencer":       "#d62728",
    "u_broadcast":       "#9467bd",
    "g_lane[0].u_lane":  "#1f5fa8",
    "g_lane[1].u_lane":  "#8db9e8",
    "g_lane[2].u_lane":  "#2f3f9e",
    "g_lane[3].u_lane":  "#5fb8d4",
    "g_lane[4].u_lane":  "#6c7fd8",
    "g_lane[5].u_lane":  "#1b8a9a",
    "u_scalar":          "#e6b800",
    "u_weights":         "#3a9e3a",
    "u_regs":            "#e377c2",
    "u_cdc":             "#8c1d5a",
    "u_core_reset_sync": "#ff4f00",
    "u_apb_reset_sync":  "#c000c0",
}
spare_colours = ["#7f7f00", "#bcbd22", "#00a080", "#a05000", "#606060"]

# Spare groups are named spare_gNN (spare_prefix of the flow's settings)
# and are drawn as one box each, in a colour that no unit uses.
spare_group_pattern = re.compile(r"^spare_(g\d+)_")
spare_group_colour = "#39ff14"
top_level = f"top level ({top.name})"
flow_buffers = "clock tree and repair buffers"
class_colours = {top_level: "#000000", flow_buffers: "#b0b0b0"}

unit_pattern = re.compile(r"^(.*?\bu_[^.]*)\.")


def mangled(unit):
    return re.sub(r"[\[\].]", "_", unit)


# cid3 holds the shared RTL as one instance, so unit names count from the
# path of that instance, which the queue macro's name gives.
root = ""
for instance in top.each_inst():
    found = re.match(r"^(.*)u_queue\.", instance.property("name") or "")
    if instance.cell.name == "fakeram7_64x256" and found:
        root = found.group(1)

cell_boxes = {}
spare_groups = {}
macros = []
for instance in top.each_inst():
    name = instance.property("name")
    if name is not None and root and name.startswith(root):
        name = name[len(root):]
    master = instance.cell.name
    kind = macro_class.get(master, "")
    if name is None or kind.startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP")):
        continue
    width, height = macro_size[master]
    box = instance.dcplx_trans * pya.DBox(0, 0, width, height)
    if kind.startswith("BLOCK"):
        macros.append((name, master, box))
        continue
    spare = spare_group_pattern.match(name)
    if spare:
        spare_groups.setdefault(spare.group(1), []).append(box)
        continue
    match = unit_pattern.match(name)
    unit = match.group(1) if match else None
    cell_boxes.setdefault(unit, []).append((name, box))

units = sorted(unit for unit in cell_boxes if unit is not None)
if not units:
    print(f"error: no standard cell of a unit in {def_file}")
    sys.exit(1)

# Flat names come from the layout flow. A clock buffer carries the net it
# drives in its name, so one with a unit's name there joins that unit.
unit_tokens = sorted(((mangled(unit), unit) for unit in units), key=lambda pair: -len(pair[0]))
for name, box in cell_boxes.pop(None, []):
    owner = flow_buffers
    for token, unit in unit_tokens:
        if re.search(r"(^|_)" + re.escape(token) + r"(_|$)", name):
            owner = unit
            break
    else:
        if re.fullmatch(r"_\d+_", name):
            owner = top_level
    cell_boxes.setdefault(owner, []).append((name, box))

extra_units = [unit for unit in units if unit not in unit_colours]
order = [unit for unit in unit_colours if unit in cell_boxes] + extra_units
order += [owner for owner in (top_level, flow_buffers) if owner in cell_boxes]
class_colours.update(unit_colours)
class_colours.update(zip(extra_units, itertools.cycle(spare_colours)))

legend = [(class_colours[owner], f"{owner}   {len(cell_boxes[owner]):,} cells") for owner in order]
spare_cells = sum(len(boxes) for boxes in spare_groups.values())
if spare_groups:
    legend.append((spare_group_colour, f"spare groups   {len(spare_groups)} groups, {spare_cells:,} cells"))

# --------------------------------------------------------------------------
# Pin sides
# --------------------------------------------------------------------------
bus_prefixes = ["smp_", "krn_", "apb_", "scan_"]
pin_colours = {"smp_": "#d95f02", "krn_": "#1b9e77", "apb_": "#7570b3", "scan_": "#e7298a"}
single_pin_colour = "#c00000"

# Supply pins are straps over the core and touch no edge, so they get no
# side and are left out.
pins = {}
for layer in layout.layer_indexes():
    if not layout.get_info(layer).name.endswith(".PIN"):
        continue
    for shape in top.shapes(layer).each():
        name = shape.property("name")
        box = shape.dbbox()
        if box.left <= die.left:
            side = "west"
        elif box.right >= die.right:
            side = "east"
        elif box.bottom <= die.bottom:
            side = "south"
        elif box.top >= die.top:
            side = "north"
        else:
            continue
        pins[name] = (side, box.center())

if not pins:
    print(f"error: no pin on an edge of the die in {def_file}")
    sys.exit(1)

pin_groups = {}
for name, (side, centre) in pins.items():
    group = next((prefix for prefix in bus_prefixes if name.startswith(prefix)), name)
    pin_groups.setdefault((side, group), []).append(centre)

# --------------------------------------------------------------------------
# Canvas
# --------------------------------------------------------------------------
margin_left = 190
margin_right = 190
margin_top = 110
scale = (image_width - margin_left - margin_right) / die.width()
die_pixels_height = round(die.height() * scale)
legend_top = margin_top + die_pixels_height + 80
legend_columns = 3
legend_rows = (len(legend) + legend_columns - 1) // legend_columns
row_pitch = 26
image_height = legend_top + legend_rows * row_pitch + 60


def to_x(x):
    return margin_left + (x - die.left) * scale


def to_y(y):
    return margin_top + (die.top - y) * scale


def pen(colour, width):
    result = pya.QPen(pya.QColor(colour))
    result.setWidthF(width)
    return result


def font(size, bold=False):
    result = pya.QFont("DejaVu Sans")
    result.setPixelSize(size)
    result.setBold(bold)
    return result


image = pya.QImage(image_width, image_height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)

# --------------------------------------------------------------------------
# Standard cells
# --------------------------------------------------------------------------
# Cells are drawn on whole pixels at four times the size and then scaled
# down, so a sparse region shows as a lighter tint rather than as
# scattered row fragments.
oversample = 4
die_pixels_width = round(die.width() * scale)
cell_scale = scale * oversample
cells = pya.QImage(die_pixels_width * oversample, die_pixels_height * oversample, pya.QImage.Format_RGB32)
cells.fill(pya.QColor("#ffffff"))
cell_painter = pya.QPainter(cells)
for owner in order:
    colour = pya.QColor(class_colours[owner])
    for name, box in cell_boxes[owner]:
        left = round((box.left - die.left) * cell_scale)
        right = max(round((box.right - die.left) * cell_scale), left + 1)
        upper = round((die.top - box.top) * cell_scale)
        lower = max(round((die.top - box.bottom) * cell_scale), upper + 1)
        cell_painter.fillRect(pya.QRect(left, upper, right - left, lower - upper), colour)
cell_painter.end()
cells = cells.scaled(die_pixels_width, die_pixels_height, pya.Qt.IgnoreAspectRatio, pya.Qt.SmoothTransformation)
painter.drawImage(pya.QPoint(margin_left, margin_top), cells)

painter.setRenderHint(pya.QPainter.Antialiasing)
painter.setRenderHint(pya.QPainter.TextAntialiasing)
painter.setPen(pen("#000000", 1.5))
painter.setBrush(pya.QBrush())
painter.drawRect(pya.QRectF(to_x(die.left), to_y(die.top), die.width() * scale, die.height() * scale))

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
name_font = font(12, True)
name_metrics = pya.QFontMetrics(name_font)
for name, master, box in macros:
    width = box.width() * scale
    height = box.height() * scale
    painter.setPen(pen("#000000", 2.0))
    painter.setBrush(pya.QBrush(pya.QColor("#ffffff")))
    painter.drawRect(pya.QRectF(to_x(box.left), to_y(box.top), width, height))

    # A name too wide for a tall macro is turned to read along its long
    # side, and broken at the dot nearest its middle if still too long.
    painter.save()
    painter.translate(pya.QPointF(to_x(box.center().x), to_y(box.center().y)))
    if name_metrics.horizontalAdvance(name) > width - 8 and height > width:
        painter.rotate(-90)
        width, height = height, width
    lines = name
    if name_metrics.horizontalAdvance(name) > width - 8:
        dots = [index for index, character in enumerate(name) if character == "."]
        middle = min(dots, key=lambda index: abs(index - len(name) / 2))
        lines = name[:middle + 1] + "\n" + name[middle + 1:]
    rect = pya.QRectF(-width / 2, -height / 2, width, height)
    painter.setFont(name_font)
    painter.setPen(pya.QColor("#000000"))
    painter.drawText(rect.adjusted(2, 2, -2, -16), int(pya.Qt.AlignCenter), lines)
    painter.setFont(font(11))
    painter.setPen(pya.QColor("#505050"))
    painter.drawText(rect.adjusted(2, 2, -2, -4), int(pya.Qt.AlignHCenter) | int(pya.Qt.AlignBottom), master)
    painter.restore()

# --------------------------------------------------------------------------
# Spare groups
# --------------------------------------------------------------------------
painter.setPen(pen("#000000", 1.0))
painter.setBrush(pya.QBrush(pya.QColor(spare_group_colour)))
for group, boxes in sorted(spare_groups.items()):
    left = min(box.left for box in boxes)
    right = max(box.right for box in boxes)
    bottom = min(box.bottom for box in boxes)
    upper = max(box.top for box in boxes)
    painter.drawRect(pya.QRectF(to_x(left), to_y(upper), (right - left) * scale, (upper - bottom) * scale))

# --------------------------------------------------------------------------
# Pins and edge labels
# --------------------------------------------------------------------------
stub = 10
label_gap = 24
label_font = font(15, True)
painter.setFont(label_font)
metrics = pya.QFontMetrics(label_font)
labels = {"north": [], "south": [], "east": [], "west": []}
for (side, group), centres in sorted(pin_groups.items()):
    colour = pya.QColor(pin_colours.get(group, single_pin_colour))
    painter.setPen(pen(colour, 2.0))
    along = [to_x(c.x) if side in ("north", "south") else to_y(c.y) for c in centres]
    for position in along:
        if side == "south":
            painter.drawLine(pya.QLineF(position, to_y(die.bottom), position, to_y(die.bottom) + stub))
        elif side == "north":
            painter.drawLine(pya.QLineF(position, to_y(die.top), position, to_y(die.top) - stub))
        elif side == "west":
            painter.drawLine(pya.QLineF(to_x(die.left), position, to_x(die.left) - stub, position))
        else:
            painter.drawLine(pya.QLineF(to_x(die.right), position, to_x(die.right) + stub, position))
    text = f"{group} ({len(centres)} pins)" if group in bus_prefixes else group
    labels[side].append({"centre": sum(along) / len(along), "low": min(along), "high": max(along),
                         "text": text, "colour": colour, "size": metrics.horizontalAdvance(text)})

# Labels of one edge are pushed along it until none overlap.
for side, entries in labels.items():
    horizontal = side in ("north", "south")
    entries.sort(key=lambda entry: entry["centre"])
    for previous, entry in zip(entries, entries[1:]):
        if horizontal:
            reach = previous["centre"] + (previous["size"] + entry["size"]) / 2 + 12
        else:
            reach = previous["centre"] + metrics.height() + 4
        entry["centre"] = max(entry["centre"], reach)

    for entry in entries:
        centre, low, high, text, size = (entry[key] for key in ("centre", "low", "high", "text", "size"))
        painter.setPen(pen(entry["colour"], 2.0))
        if side == "south":
            edge = to_y(die.bottom) + stub + 4
            painter.drawLine(pya.QLineF(low, edge, high, edge))
            painter.drawText(pya.QPointF(centre - size / 2, edge + label_gap), text)
        elif side == "north":
            edge = to_y(die.top) - stub - 4
            painter.drawLine(pya.QLineF(low, edge, high, edge))
            painter.drawText(pya.QPointF(centre - size / 2, edge - label_gap + metrics.ascent() - 4), text)
        elif side == "west":
            edge = to_x(die.left) - stub - 4
            painter.drawLine(pya.QLineF(edge, low, edge, high))
            painter.drawText(pya.QPointF(edge - 8 - size, centre + metrics.ascent() / 2 - 2), text)
        else:
            edge = to_x(die.right) + stub + 4
            painter.drawLine(pya.QLineF(edge, low, edge, high))
            painter.drawText(pya.QPointF(edge + 8, centre + metrics.ascent() / 2 - 2), text)

# --------------------------------------------------------------------------
# Title, scale and legend
# --------------------------------------------------------------------------
painter.setPen(pya.QColor("#000000"))
painter.setFont(font(22, True))
painter.drawText(pya.QPointF(margin_left, 36),
                 f"{top.name} floorplan: standard cells by unit, macros, spare groups and pin sides")
cell_count = sum(len(boxes) for boxes in cell_boxes.values())
painter.setFont(font(14))
painter.drawText(pya.QPointF(margin_left, 60),
                 f"Die {die.width():.3f} x {die.height():.3f} um with {len(macros)} macros and {cell_count:,} "
                 f"standard cells{f' besides {spare_cells:,} spare cells' if spare_groups else ''}. "
                 f"Fill and tap cells are not drawn.")

bar = 20.0
bar_left = margin_left
bar_y = margin_top + die_pixels_height + 56
painter.setPen(pen("#000000", 3.0))
painter.drawLine(pya.QLineF(bar_left, bar_y, bar_left + bar * scale, bar_y))
painter.setFont(font(13))
painter.drawText(pya.QPointF(bar_left + bar * scale + 8, bar_y + 5), f"{bar:.0f} um")

painter.setFont(font(14))
legend_left = 60
column_width = (image_width - 2 * legend_left) // legend_columns
for index, (colour, text) in enumerate(legend):
    column, row = divmod(index, legend_rows)
    left = legend_left + column * column_width
    upper = legend_top + row * row_pitch
    painter.setPen(pen("#000000", 1.0))
    painter.setBrush(pya.QBrush(pya.QColor(colour)))
    painter.drawRect(pya.QRectF(left, upper, 28, 16))
    painter.drawText(pya.QPointF(left + 38, upper + 13), text)

painter.end()
if not image.save(out, "PNG"):
    print(f"error: cannot write {out}")
    sys.exit(1)
print(f"wrote {out}: {len(macros)} macros, {len(pins)} edge pins")
for owner in order:
    print(f"{owner:32s} {len(cell_boxes[owner]):7d}")
if spare_groups:
    print(f"{'spare groups':32s} {len(spare_groups):7d} groups {spare_cells:7d} cells")
