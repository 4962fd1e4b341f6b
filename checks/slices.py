# ==========================================================================
# slices.py : bit-slice registers against their scripted sites
# ==========================================================================

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from kit import SPARE_PREFIX, CheckError, is_spare, load_def, plain, run
from units import block_root, unit_name

TOLERANCE_UM = 1.0
SLICED = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.(read_q|update_q|write_q|bcast_u_q|bcast_x_q)\[\d+\]")


def read_sites(path):
    """Scripted sites as {instance: (x, y, column, bit)}.

    The columns are read by the header's names. A column is named by its
    own field, or by lane and register.
    """
    sites = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError("cannot read %s (%s)" % (path, error.strerror))
    if not lines:
        raise CheckError("%s is empty" % path)
    header = lines[0].lstrip("#").strip().split("\t")
    needed = {"instance", "x_um", "y_um", "bit"}
    if not needed <= set(header) or not ("column" in header or {"lane", "register"} <= set(header)):
        raise CheckError("%s: header %r lacks instance, x_um, y_um, bit and a column" % (path, lines[0][:60]))
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        values = line.split("\t")
        fields = dict(zip(header, values))
        try:
            if len(values) != len(header):
                raise ValueError
            column = fields["column"] if "column" in fields else "lane%s.%s" % (fields["lane"], fields["register"])
            site = (float(fields["x_um"]), float(fields["y_um"]), column.strip(), int(fields["bit"]))
        except ValueError:
            raise CheckError("%s:%d: unparsed line %r" % (path, number, line[:60]))
        instance = plain(fields["instance"])
        if instance in sites:
            raise CheckError("%s:%d: %s listed twice" % (path, number, instance))
        sites[instance] = site
    if not sites:
        raise CheckError("%s lists no sites" % path)
    return sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sites", required=True, help="sites written by the bit-slice script")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--lanes", type=int, required=True, help="lanes of the block")
    args = parser.parse_args()

    sites = read_sites(args.sites)
    block = load_def(args.layout)
    root = block_root(block)
    scale = block.getDbUnitsPerMicron()
    placed = {}
    all_names = []
    for inst in block.getInsts():
        name = plain(inst.getName())
        all_names.append(name)
        if name in sites:
            x, y = inst.getLocation()
            placed[name] = (x / scale, y / scale, inst.getPlacementStatus())

    findings = []
    missing = sorted(set(sites) - set(placed))
    if missing:
        findings.append("%d scripted registers not in the layout, such as %s" % (len(missing), missing[0]))

    # Distance from the scripted site
    worst = (0.0, "")
    moved = []
    for name, (x, y, status) in placed.items():
        if status not in ("PLACED", "FIRM", "LOCKED", "FIXED"):
            findings.append("%s is %s" % (name, status))
        distance = math.hypot(x - sites[name][0], y - sites[name][1])
        worst = max(worst, (distance, name))
        if distance > TOLERANCE_UM:
            moved.append(name)
    if moved:
        findings.append("%d registers more than %.1f um from their sites, the worst %s by %.2f um"
                        % (len(moved), TOLERANCE_UM, worst[1], worst[0]))

    # Bit order along each column
    columns = {}
    for name, (x, y, column, bit) in sites.items():
        columns.setdefault(column, []).append((bit, name))
    reordered = []
    for column, members in sorted(columns.items()):
        members.sort()
        bits = [bit for bit, _ in members]
        if len(set(bits)) != len(bits):
            findings.append("column %s repeats a bit" % column)
            continue
        spread_x = max(sites[n][0] for _, n in members) - min(sites[n][0] for _, n in members)
        spread_y = max(sites[n][1] for _, n in members) - min(sites[n][1] for _, n in members)
        axis = 0 if spread_x > spread_y else 1
        for (_, lower), (_, upper) in zip(members, members[1:]):
            if lower not in placed or upper not in placed:
                continue
            scripted = sites[upper][axis] - sites[lower][axis]
            final = placed[upper][axis] - placed[lower][axis]
            if scripted * final < 0 or (scripted != 0 and final == 0):
                reordered.append("%s: %s and %s" % (column, lower, upper))
    if reordered:
        findings.append("%d neighbours out of bit order, such as %s" % (len(reordered), reordered[0]))

    # Every lane's word and broadcast registers are scripted
    unscripted = sorted(name for name in all_names
                        if SLICED.match(unit_name(name, root)) and name not in sites)
    lanes = {int(match.group(1)) for match in (SLICED.match(unit_name(name, root)) for name in sites) if match}
    if unscripted:
        findings.append("%d lane registers without a site, such as %s" % (len(unscripted), unscripted[0]))
    if lanes != set(range(args.lanes)):
        findings.append("scripted registers in lanes %s, not all %d" % (sorted(lanes), args.lanes))

    print("slices: %d scripted registers in %d columns, %d found in %s" % (len(sites), len(columns), len(placed), args.layout))
    print("slices: spares: {:,} cells named {}* are not counted here".format(
        sum(1 for name in all_names if is_spare(name)), SPARE_PREFIX))
    for finding in findings:
        print("  - %s" % finding)
    figures = "%d registers in %d columns, largest move %.3f um (limit %.1f um)" % (
        len(sites), len(columns), worst[0], TOLERANCE_UM)
    if findings:
        print("FAIL slices: %d faults; %s" % (len(findings), figures))
        return 1
    print("PASS slices: %s" % figures)
    return 0


if __name__ == "__main__":
    run("slices", main)
