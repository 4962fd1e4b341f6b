# ==========================================================================
# spare_list.py : spare cells of the final layout, nearest by function
# ==========================================================================

import argparse
import os
import re
import sys

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
SPARE_LIST = os.path.join(FLOW_DIR, "..", "doc", "spare_cells.tsv")
SETTINGS = os.path.join(FLOW_DIR, "settings.tcl")
HEADER = ["group", "instance", "function", "master", "x_um", "y_um", "group_unit"]
USE_HEADER = ["instance", "master", "group", "use", "signal"]
USE_COLUMNS = ["use", "signal"]
USES = ("logic", "register", "hold")
FREE = "-"

MEMBER = re.compile(r"^(g\d{2,})_(?:(tie)|([a-z][a-z0-9]*)_\d+)$")
UNIT = re.compile(r"^(.*?\bu_[^.]*)\.")
QUEUE_RAM = "fakeram7_64x256"
QUEUE_PATH = re.compile(r"^(.*)u_queue\.")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
def fail(message):
    print("spare_list: %s" % message, file=sys.stderr)
    sys.exit(1)


def read_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    values = {}
    for name in ("spare_prefix", "spare_reach"):
        match = re.search(r"^set\s+%s\s+(\S+)\s*$" % name, text, re.MULTILINE)
        if match is None:
            fail("%s sets no %s" % (path, name))
        values[name] = match.group(1)
    return values["spare_prefix"], float(values["spare_reach"])


def read_use(path):
    """Record of used spares as {instance: (master, group, use, signal)}."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    if not lines or lines[0].split("\t") != USE_HEADER:
        fail("%s: header is not %s" % (path, " ".join(USE_HEADER)))
    used = {}
    for number, line in enumerate(lines[1:], 2):
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != len(USE_HEADER) or not all(fields) or fields[3] not in USES:
            fail("%s:%d: unparsed line %r" % (path, number, line[:60]))
        instance = fields[0].replace("\\", "")
        if instance in used:
            fail("%s:%d: %s listed twice" % (path, number, instance))
        used[instance] = (fields[1], fields[2], fields[3], fields[4])
    return used


def read_lefs(paths):
    """Class and size of every macro: {master: (class, width, height)}."""
    cells = {}
    for path in paths:
        macro = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail("cannot read %s (%s)" % (path, error.strerror))
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = ["", 0.0, 0.0]
            elif macro and words[0] == "CLASS":
                cells[macro][0] = " ".join(words[1:])
            elif macro and words[0] == "SIZE":
                cells[macro][1:] = [float(words[1]), float(words[3])]
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return cells


def read_components(path):
    """Placed components of a DEF as [(name, master, x, y, orientation)] in database units, and the units."""
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if units is None or section is None:
        fail("%s has no UNITS or COMPONENTS section" % path)
    components = []
    statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
    if len(statements) != int(section.group(1)):
        fail("%s declares %s components, %d read" % (path, section.group(1), len(statements)))
    for statement in statements:
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            fail("%s: unparsed component %r" % (path, statement[:60]))
        placement = PLACEMENT.search(statement)
        if placement is None:
            continue
        components.append((words[1].replace("\\", ""), words[2], int(placement.group(1)), int(placement.group(2)),
                           placement.group(3)))
    return components, int(units.group(1))


# --------------------------------------------------------------------------
# List from the final layout
# --------------------------------------------------------------------------
# cid3 holds the shared RTL as one instance, so unit names count from the
# path of that instance, which the queue RAM's name gives.
def design_root(components):
    queues = [name for name, master, _, _, _ in components if master == QUEUE_RAM]
    match = QUEUE_PATH.match(queues[0]) if len(queues) == 1 else None
    if match is None:
        fail("the layout's queue RAMs (%s) give no root for the unit names" % (" ".join(queues) or "none"))
    return match.group(1)


def write_list(args):
    prefix, reach = read_settings(args.settings)
    cells = read_lefs(args.lefs.split())
    components, units = read_components(args.layout)
    root = design_root(components)

    spares = {}
    placed = []
    for name, master, x, y, orientation in components:
        if master not in cells:
            fail("%s: master %s of %s is in no LEF" % (args.layout, master, name))
        kind, width, height = cells[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / units, y / units, x / units + width, y / units + height)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if name.startswith(prefix):
            match = MEMBER.match(name[len(prefix):])
            if match is None:
                fail("%s: %s belongs to no spare group" % (args.layout, name))
            function = "tie" if match.group(2) else match.group(3)
            spares.setdefault(prefix + match.group(1), []).append((name, function, master, centre, box))
        elif kind != "BLOCK" and not kind.startswith(PHYSICAL):
            unit = UNIT.match(name[len(root):] if name.startswith(root) else name)
            if unit:
                placed.append((centre, unit.group(1)))
    if not spares:
        fail("%s holds no cell named %s*" % (args.layout, prefix))

    # Used spares against the layout
    used = read_use(args.use) if args.use else {}
    cells_of = {name: (group, function, master) for group, members in spares.items()
                for name, function, master, _, _ in members}
    for instance, (master, group, _, _) in sorted(used.items()):
        if instance not in cells_of or cells_of[instance][1] == "tie":
            fail("%s: %s is not a spare cell of %s" % (args.use, instance, args.layout))
        if (prefix + group, master) != (cells_of[instance][0], cells_of[instance][2]):
            fail("%s: %s is recorded as %s in group %s, the layout places %s in %s"
                 % (args.use, instance, master, group, cells_of[instance][2], cells_of[instance][0][len(prefix):]))

    # The unit with the most placed cells within reach of the group's centre
    rows = []
    for group, members in sorted(spares.items()):
        x = (min(member[4][0] for member in members) + max(member[4][2] for member in members)) / 2
        y = (min(member[4][1] for member in members) + max(member[4][3] for member in members)) / 2
        counts = {}
        for (cx, cy), unit in placed:
            if abs(cx - x) + abs(cy - y) <= reach:
                counts[unit] = counts.get(unit, 0) + 1
        owner = max(sorted(counts), key=lambda unit: counts[unit]) if counts else "-"
        for name, function, master, (cx, cy), _ in sorted(members):
            row = [group, name, function, master, "%.3f" % cx, "%.3f" % cy, owner]
            if args.use:
                row += list(used[name][2:]) if name in used else [FREE, FREE]
            rows.append(row)

    with open(args.out, "w") as out:
        out.write("# Generated by flow/spare_list.py from the final layout. Do not edit by hand.\n")
        out.write("# x_um and y_um give each cell's centre. group_unit is the unit with the most\n")
        out.write("# placed cells within %.1f um (Manhattan) of the group's centre.\n" % reach)
        if args.use:
            out.write("# use and signal come from the record of used spares: logic or hold with the\n")
            out.write("# net that the spare drives, or register with its name in the netlist. A free\n")
            out.write("# spare has %s in both.\n" % FREE)
        out.write("\t".join(HEADER + (USE_COLUMNS if args.use else [])) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
        if args.use:
            write_groups(out, spares, used)
    print("spare_list: wrote %s, %d groups, %d cells, %d used" % (args.out, len(spares), len(rows), len(used)))


def write_groups(out, spares, used):
    """Used and free spares of every group that a fix has touched, as comment lines."""
    lines = []
    for group, members in sorted(spares.items()):
        taken = [name[len(group) + 1:] for name, _, _, _, _ in sorted(members) if name in used]
        if not taken:
            continue
        left = [name[len(group) + 1:] for name, function, _, _, _ in sorted(members)
                if name not in used and function != "tie"]
        lines.append((group, " ".join(taken), " ".join(left)))
    width = max([len(line[1]) for line in lines] + [len("used")])
    out.write("#\n# Used and left by group\n")
    out.write("# %-10s %-*s  %s\n" % ("group", width, "used", "left"))
    for group, taken, left in lines:
        out.write("# %-10s %-*s  %s\n" % (group, width, taken, left))
    out.write("# Every spare of the other %d groups is free.\n" % (len(spares) - len(lines)))


# --------------------------------------------------------------------------
# Nearest spares from the committed list
# --------------------------------------------------------------------------
def read_list(path):
    try:
        lines = [line for line in open(path).read().splitlines() if line and not line.startswith("#")]
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    if not lines or lines[0].split("\t") not in (HEADER, HEADER + USE_COLUMNS):
        fail("%s: header is not %s, optionally followed by %s" % (path, " ".join(HEADER), " ".join(USE_COLUMNS)))
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            rows.append(dict(zip(header, fields), x=float(fields[4]), y=float(fields[5])))
        except ValueError:
            fail("%s: unparsed line %r" % (path, line[:60]))
    return rows


def nearest(args):
    rows = read_list(args.list)
    x, y = args.near
    functions = sorted({row["function"] for row in rows})
    if args.function not in functions:
        fail("no spare of function %s; the list holds %s" % (args.function, " ".join(functions)))
    found = sorted((abs(row["x"] - x) + abs(row["y"] - y), row["instance"], row) for row in rows
                   if row["function"] == args.function and row.get("use", FREE) == FREE)
    if not found:
        fail("every spare of function %s is used" % args.function)
    print("%-10s  %-24s  %-22s  %9s  %9s  %s" % ("distance", "instance", "master", "x_um", "y_um", "group_unit"))
    for distance, _, row in found[:args.count]:
        print("%7.2f um  %-24s  %-22s  %9.3f  %9.3f  %s"
              % (distance, row["instance"], row["master"], row["x"], row["y"], row["group_unit"]))


def main():
    parser = argparse.ArgumentParser(description="Spare cells of the final layout, and the nearest spares by function")
    parser.add_argument("--def", dest="layout", help="final DEF to write the list from")
    parser.add_argument("--lefs", help="technology and cell LEF files, separated by spaces")
    parser.add_argument("--settings", default=SETTINGS)
    parser.add_argument("--out", default=SPARE_LIST)
    parser.add_argument("--use", default="", help="record of the spares that a metal-only change uses")
    parser.add_argument("--near", nargs=2, type=float, metavar=("X", "Y"), help="point in um")
    parser.add_argument("--function", help="spare function, such as nand2 or flop")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--list", default=SPARE_LIST, help="spare list to query")
    args = parser.parse_args()

    if args.near is not None:
        if args.function is None:
            parser.error("--near needs --function")
        nearest(args)
    elif args.layout is not None and args.lefs is not None:
        write_list(args)
    else:
        parser.error("give --def and --lefs to write the list, or --near and --function to query it")


if __name__ == "__main__":
    main()
