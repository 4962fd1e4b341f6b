# ==========================================================================
# masks.py : mask layers that differ between two GDS files
# ==========================================================================

import argparse
import multiprocessing
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import klayout.db as db

from kit import PLATFORM, TECH_LEF, CheckError, run

LAYER_PROPERTIES = os.path.join(PLATFORM, "KLayout", "asap7.lyp")


# --------------------------------------------------------------------------
# Kit layers
# --------------------------------------------------------------------------
def lef_layers(path):
    """Layers of the technology LEF in stack order, as (name, type)."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError("cannot read %s (%s)" % (path, error.strerror))
    layers = re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)\s*;", text, re.MULTILINE)
    if not layers:
        raise CheckError("%s defines no layers" % path)
    return layers


def layer_names(path):
    """Names of the KLayout layer properties by (layer, datatype)."""
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError("cannot read %s (%s)" % (path, error))
    names = {}
    for node in tree.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", node.findtext("source") or "")
        name = node.findtext("name")
        if source is None or not name:
            continue
        # The kit writes each name as "19   / 0     M1 drawing".
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", name).strip()
        if label:
            names[(int(source.group(1)), int(source.group(2)))] = label
    if not names:
        raise CheckError("%s names no layers" % path)
    return names


def metal_stack(lef, names):
    """GDS layer numbers from the first routing layer up, and the cut layer below it."""
    kinds = [kind for _, kind in lef]
    first = kinds.index("ROUTING") if "ROUTING" in kinds else None
    if first is None or first == 0 or kinds[first - 1] != "CUT":
        raise CheckError("the technology LEF has no cut layer below its first routing layer")
    number = {}
    for (layer, _), label in names.items():
        number.setdefault(label.split()[0], layer)
    metal, contact = lef[first][0], lef[first - 1][0]
    for name in (metal, contact):
        if name not in number:
            raise CheckError("the layer properties give no GDS layer for %s" % name)
    stack = [name for name, kind in lef[first:] if kind in ("ROUTING", "CUT")]
    free = {number[name]: name for name in stack if name in number}
    devices = [(name, number[name]) for name, kind in lef[:first] if name in number]
    return metal, (contact, number[contact]), free, devices


# --------------------------------------------------------------------------
# Layouts
# --------------------------------------------------------------------------
def read_gds(path, top):
    if not os.path.isfile(path):
        raise CheckError("missing file %s" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError("cannot read %s (%s)" % (path, str(error).splitlines()[0]))
    cell = layout.cell(top)
    if cell is None:
        raise CheckError("%s has no cell %s (top cells: %s)"
                         % (path, top, ", ".join(c.name for c in layout.top_cells()) or "none"))
    return layout, cell


def empty_placements(cell):
    """Placements of cells that carry no layout, such as the SRAM macros."""
    placements = Counter()
    for instance in cell.each_inst():
        if instance.cell.is_empty():
            placements[(instance.cell.name, str(instance.dcplx_trans))] += instance.size()
    return placements


def flat_texts(layout, cell, info):
    """Texts of one layer under the top cell, flattened, as a multiset."""
    texts = Counter()
    index = layout.find_layer(info)
    if index is None:
        return texts
    shapes = layout.begin_shapes(cell, index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


def deep_region(layout, cell, info, store):
    index = layout.find_layer(info)
    if index is None:
        return db.Region()
    return db.Region(layout.begin_shapes(cell, index), store)


# --------------------------------------------------------------------------
# One layer
# --------------------------------------------------------------------------
# The workers are forked after both files are read, so they share the
# layouts. Each keeps its own deep shape store, which holds the hierarchy of
# both top cells once for all of its layers.
compared = {}


def compare_layer(key):
    if "store" not in compared:
        compared["store"] = db.DeepShapeStore()
    info = db.LayerInfo(*key)
    regions = []
    texts = []
    for layout, cell in compared["layouts"]:
        regions.append(deep_region(layout, cell, info, compared["store"]))
        texts.append(flat_texts(layout, cell, info))
    difference = regions[0] ^ regions[1]
    polygons = [region.count() for region in regions]
    labels = [sum(found.values()) for found in texts]
    unmatched = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    present = [polygons[side] + labels[side] > 0 for side in (0, 1)]
    return {
        "key": key,
        "differs": "yes" if not difference.is_empty() or unmatched else "no",
        "presence": "both" if all(present) else "base only" if present[0] else "final only" if present[1] else "neither",
        "xor_um2": difference.area() * compared["area_unit"],
        "xor_polygons": difference.count(),
        "base_polygons": polygons[0],
        "final_polygons": polygons[1],
        "base_texts": labels[0],
        "final_texts": labels[1],
        "unmatched_texts": unmatched,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the released layout")
    parser.add_argument("--final", required=True, help="GDS to compare with it")
    parser.add_argument("--top", default="cid")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--layer-properties", default=LAYER_PROPERTIES)
    parser.add_argument("--jobs", type=int, default=4, help="worker processes, one thread each")
    parser.add_argument("--out", required=True, help="table of the result")
    args = parser.parse_args()
    start = time.time()

    # Kit layers
    names = layer_names(args.layer_properties)
    metal, contact, free, devices = metal_stack(lef_layers(args.tech_lef), names)
    print("masks: %s: first routing layer %s, cut below it %s (GDS %d), layers from %s up may differ: %s"
          % (args.tech_lef, metal, contact[0], contact[1], metal, ", ".join(
              "%s (%d)" % (name, layer) for layer, name in sorted(free.items()))))
    print("masks: layer names from %s" % args.layer_properties)

    # Both layouts
    base, base_top = read_gds(args.base, args.top)
    final, final_top = read_gds(args.final, args.top)
    if abs(base.dbu - final.dbu) > 1e-12:
        raise CheckError("database units differ: %g um in %s, %g um in %s" % (base.dbu, args.base, final.dbu, args.final))
    print("masks: base  %s: %d cells, %d instances in %s" % (args.base, base.cells(), base_top.child_instances(), args.top))
    print("masks: final %s: %d cells, %d instances in %s" % (args.final, final.cells(), final_top.child_instances(), args.top))

    # The kit has no layout for the SRAM macros, so no layer shows where they stand.
    macros = [empty_placements(base_top), empty_placements(final_top)]
    moved_macros = sorted(set((macros[0] - macros[1]) + (macros[1] - macros[0])))
    print("masks: %d and %d placements of cells without layout (%s), %d differ" % (
        sum(macros[0].values()), sum(macros[1].values()),
        ", ".join(sorted({name for name, _ in macros[0] + macros[1]})) or "none", len(moved_macros)))

    # Layer by layer on the flattened top cell
    compared["layouts"] = ((base, base_top), (final, final_top))
    compared["area_unit"] = base.dbu * base.dbu
    keys = sorted({(info.layer, info.datatype) for layout in (base, final)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    with multiprocessing.get_context("fork").Pool(max(1, args.jobs)) as pool:
        results = {row["key"]: row for row in pool.imap_unordered(compare_layer, keys)}
    rows = []
    for key in keys:
        row = results[key]
        row["layer"] = "%d/%d" % key
        row["name"] = names.get(key, "-")
        row["class"] = "metal" if key[0] in free else "held"
        rows.append(row)
    seconds = time.time() - start
    memory = (resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024,
              resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024)

    # Findings
    print("masks: %-7s  %-16s  %-5s  %-7s  %14s  %9s  %21s  %17s" % (
        "layer", "name", "class", "differs", "XOR area (um2)", "XOR polys", "polygons base/final", "texts base/final"))
    for row in rows:
        print("masks: %-7s  %-16s  %-5s  %-7s  %14.4f  %9d  %10d/%-10d  %8d/%-8d%s" % (
            row["layer"], row["name"], row["class"], row["differs"], row["xor_um2"], row["xor_polygons"],
            row["base_polygons"], row["final_polygons"], row["base_texts"], row["final_texts"],
            "  %d texts unmatched" % row["unmatched_texts"] if row["unmatched_texts"] else ""))

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    columns = ("layer", "name", "class", "differs", "presence", "xor_um2", "xor_polygons", "base_polygons",
               "final_polygons", "base_texts", "final_texts", "unmatched_texts")
    with open(args.out, "w") as table:
        table.write("\t".join(columns) + "\n")
        for row in rows:
            table.write("\t".join("%.4f" % row[column] if column == "xor_um2" else str(row[column])
                                  for column in columns) + "\n")
    print("masks: table %s, %.0f s, peak memory %.0f MB in the reader and %.0f MB in the largest of %d workers"
          % (args.out, seconds, memory[0], memory[1], args.jobs))

    # Verdict
    faults = []
    held = [row for row in rows if row["class"] == "held" and row["differs"] == "yes"]
    for row in held:
        if row["presence"] in ("base only", "final only"):
            faults.append("%s %s present in the %s" % (row["layer"], row["name"], row["presence"]))
        else:
            faults.append("%s %s differs (XOR %.4f um2, %d polygons, %d texts unmatched)" % (
                row["layer"], row["name"], row["xor_um2"], row["xor_polygons"], row["unmatched_texts"]))

    for name, placement in moved_macros:
        faults.append("%s at %s is placed in one file only" % (name, placement))

    # Empty cell layouts would pass every comparison, so the device layers must be drawn.
    for name, layer in devices:
        for side in ("base", "final"):
            if sum(row[side + "_polygons"] for row in rows if row["key"][0] == layer) == 0:
                faults.append("%s has no %s polygons (GDS layer %d), so its cell layouts are missing" % (side, name, layer))

    changed = [row for row in rows if row["class"] == "metal" and row["differs"] == "yes"]
    figures = "%d layers compared, %d held, %d changed masks%s; %.0f s" % (
        len(rows), sum(row["class"] == "held" for row in rows), len(changed),
        " (%s)" % ", ".join("%s %s" % (row["layer"], row["name"]) for row in changed) if changed else "", seconds)
    if faults:
        for fault in faults:
            print("  - %s" % fault)
        print("FAIL masks: %d held layers differ (%s), %d other faults; %s" % (
            len(held), ", ".join("%s %s" % (row["layer"], row["name"]) for row in held) or "none",
            len(faults) - len(held), figures))
        return 1
    print("PASS masks: no layer below %s and no %s differs; %s" % (metal, contact[0], figures))
    return 0


if __name__ == "__main__":
    run("masks", main)
