# ==========================================================================
# cells.py : SLVT share and synthesized cell count
# ==========================================================================

import argparse
import re
from collections import Counter

from kit import SPARE_PREFIX, CheckError, cell_class, is_slvt, is_spare, run
import netlist

SLVT_LIMIT = 0.28
RATIO_RANGE = (0.75, 1.25)
MACROS = 13


def def_masters(path):
    """Instances and masters of the COMPONENTS section of a DEF, checked against its count."""
    masters = []
    declared = None
    inside = False
    try:
        lines = open(path)
    except OSError as error:
        raise CheckError("cannot read %s (%s)" % (path, error.strerror))
    with lines:
        for line in lines:
            if not inside:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.strip().startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                masters.append((match.group(1), match.group(2)))
    if declared is None:
        raise CheckError("%s has no COMPONENTS section" % path)
    if len(masters) != declared:
        raise CheckError("%s declares %d components, %d read" % (path, declared, len(masters)))
    return masters


def masters_of(path, top):
    if path.endswith(".def"):
        return def_masters(path)
    module = netlist.read_verilog(path, top)
    return [(name, master) for master, name, _ in module.instances]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synthesized", required=True, help="netlist of synthesis")
    parser.add_argument("--final", required=True, help="final DEF or netlist")
    parser.add_argument("--top", required=True, help="top module of the netlists")
    parser.add_argument("--planned", type=int, required=True, help="planned instances of the block")
    args = parser.parse_args()

    # SLVT share of the final layout
    classes = Counter()
    slvt = 0
    spares = Counter()
    for name, master in masters_of(args.final, args.top):
        kind = cell_class(master)
        if is_spare(name):
            spares["slvt" if is_slvt(master) else "other"] += 1
            continue
        classes[kind] += 1
        if kind not in ("physical", "macro") and is_slvt(master):
            slvt += 1
    counted = sum(count for kind, count in classes.items() if kind not in ("physical", "macro"))
    if counted == 0:
        raise CheckError("%s has no standard cells" % args.final)
    share = slvt / counted
    print("cells: final %s: %d cells counted, %d SLVT (%.1f%%); %d fill, tap and decap cells and %d macros left out"
          % (args.final, counted, slvt, 100 * share, classes["physical"], classes["macro"]))

    print("cells: spares: {:,} cells named {}* are not counted here, {} of them SLVT".format(
        sum(spares.values()), SPARE_PREFIX, spares["slvt"]))

    # Size of the synthesized netlist
    synthesized = Counter(cell_class(master) for name, master in masters_of(args.synthesized, args.top)
                          if not is_spare(name))
    cells = sum(count for kind, count in synthesized.items() if kind not in ("physical", "macro"))
    ratio = cells / args.planned
    print("cells: synthesized %s: %d cells, %d macros, %.3f of the planned %d"
          % (args.synthesized, cells, synthesized["macro"], ratio, args.planned))

    faults = []
    if share > SLVT_LIMIT:
        faults.append("SLVT share above %.0f%%" % (100 * SLVT_LIMIT))
    if not RATIO_RANGE[0] <= ratio <= RATIO_RANGE[1]:
        faults.append("size outside %.2f to %.2f of plan" % RATIO_RANGE)
    if synthesized["macro"] != MACROS or classes["macro"] != MACROS:
        faults.append("%d and %d macros, not %d" % (synthesized["macro"], classes["macro"], MACROS))
    figures = "SLVT %.1f%% of %d (limit %.0f%%), synthesized %d cells = %.3f of %d (%.2f to %.2f)" % (
        100 * share, counted, 100 * SLVT_LIMIT, cells, ratio, args.planned, RATIO_RANGE[0], RATIO_RANGE[1])
    if faults:
        print("FAIL cells: %s; %s" % ("; ".join(faults), figures))
        return 1
    print("PASS cells: %s" % figures)
    return 0


if __name__ == "__main__":
    run("cells", main)
