# ==========================================================================
# spare_plan.py : sites of the spare groups
# ==========================================================================

import argparse
import sys

import numpy


# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------
class Layout:
    def __init__(self, path):
        self.rows = []
        self.fixed = []
        self.pins = []
        self.columns = {}
        self.cells = []
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "dbu":
                    self.dbu = int(fields[1])
                elif kind == "die":
                    self.die = tuple(int(value) for value in fields[1:5])
                elif kind == "row":
                    x0, y0, x1, y1 = (int(value) for value in fields[1:5])
                    self.rows.append((y0, x0, x1, y1 - y0, fields[5]))
                elif kind == "fixed":
                    self.fixed.append(tuple(int(value) for value in fields[1:5]))
                elif kind == "pins":
                    self.pins.append(tuple(int(value) for value in fields[1:5]))
                elif kind == "column":
                    box = tuple(int(value) for value in fields[1:5])
                    self.columns.setdefault(fields[5], []).append(box)
                    self.fixed.append(box)
                elif kind == "cell":
                    self.cells.append((int(fields[1]), int(fields[2]), fields[3] == "control"))
                else:
                    raise ValueError("unknown line in %s: %s" % (path, line.strip()))
        self.rows.sort()
        self.row_height = self.rows[0][3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# --------------------------------------------------------------------------
# Sites
# --------------------------------------------------------------------------
class Sites:
    """Free sites by row, with fixed cells, keep-out zones and placed spares taken out."""

    def __init__(self, layout, keepouts, site_width):
        self.site = site_width
        self.height = layout.row_height
        self.count = layout.die[2] // site_width + 1
        self.free_sites = {}
        self.orient = {}
        for y, x0, x1, height, orient in layout.rows:
            sites = self.free_sites.setdefault(y, numpy.zeros(self.count, dtype=bool))
            sites[-(-x0 // site_width):x1 // site_width] = True
            self.orient[y] = orient
        for box in layout.fixed + keepouts:
            self.block(box)

    def block(self, box):
        low = max(box[0] // self.site, 0)
        high = -(-box[2] // self.site)
        for y, sites in self.free_sites.items():
            if y < box[3] and box[1] < y + self.height:
                sites[low:high] = False

    def release(self, box):
        for y, sites in self.free_sites.items():
            if y <= box[1] < y + self.height:
                sites[box[0] // self.site:-(-box[2] // self.site)] = True

    def free(self, y, x0, x1):
        sites = self.free_sites.get(y)
        if sites is None or x0 < 0 or x0 % self.site:
            return None
        low = x0 // self.site
        high = -(-x1 // self.site)
        if high > self.count or not sites[low:high].all():
            return None
        return self.orient[y]

    def free_share(self, pixel, width, height):
        """Share of free sites in each pixel of the plan's image."""
        share = numpy.zeros((height, width))
        count = numpy.zeros((height, width))
        columns = (numpy.arange(self.count) * self.site + self.site // 2) // pixel
        columns = numpy.minimum(columns, width - 1)
        for y, sites in self.free_sites.items():
            row = min((y + self.height // 2) // pixel, height - 1)
            numpy.add.at(share[row], columns, sites.astype(float))
            numpy.add.at(count[row], columns, 1.0)
        return numpy.where(count > 0, share / numpy.maximum(count, 1.0), 0.0)


def pack(sites, cells, x, y, rows, row_width):
    """Cells in up to `rows` rows from (x, y), each row filled to about row_width."""
    placed = []
    row = 0
    cursor = x
    for name, master, width in cells:
        if cursor + width > x + row_width and cursor > x:
            row += 1
            cursor = x
        if row >= rows:
            return None
        row_y = y + row * sites.height
        for shift in range(0, 12):
            start = cursor + shift * sites.site
            orient = sites.free(row_y, start, start + width)
            if orient is not None:
                placed.append((name, master, start, row_y, orient, (start, row_y, start + width, row_y + sites.height)))
                cursor = start + width
                break
        else:
            return None
    return placed


def rows_needed(widths, row_width):
    rows = 1
    cursor = 0
    for width in widths:
        if cursor + width > row_width and cursor > 0:
            rows += 1
            cursor = 0
        cursor += width
    return rows


def place_group(sites, cells, target, rows, row_width, search):
    """The group on the free sites nearest to target, or None."""
    tx, ty = target
    row_ys = sorted(sites.free_sites)
    step = 2 * sites.site
    candidates = []
    for y in row_ys:
        dy = abs(y + rows * sites.height / 2 - ty)
        if dy > search:
            continue
        reach = search - dy
        x = tx - row_width / 2 - reach
        while x <= tx - row_width / 2 + reach:
            snapped = int(round(x / sites.site)) * sites.site
            candidates.append((abs(snapped + row_width / 2 - tx) + dy, y, snapped))
            x += step
    for _, y, x in sorted(candidates):
        placed = pack(sites, cells, x, y, rows, row_width)
        if placed:
            for entry in placed:
                sites.block(entry[5])
            return placed
    return None


# --------------------------------------------------------------------------
# Coverage
# --------------------------------------------------------------------------
def site_points(layout, site_width):
    """Centres of every row's sites."""
    xs = []
    ys = []
    for y, x0, x1, height, _ in layout.rows:
        count = (x1 - x0) // site_width
        xs.append(x0 + site_width // 2 + site_width * numpy.arange(count))
        ys.append(numpy.full(count, y + height // 2))
    return numpy.concatenate(xs), numpy.concatenate(ys)


def distance_to_boxes(xs, ys, boxes, best, limit):
    """Manhattan distance to the nearest box, renewed only for points within limit of the boxes.

    The points are in row order, so a window of rows is one slice."""
    y0 = min(box[1] for box in boxes) - limit
    y1 = max(box[3] for box in boxes) + limit
    window = slice(numpy.searchsorted(ys, y0), numpy.searchsorted(ys, y1, side="right"))
    part_x = xs[window]
    part_y = ys[window]
    part = best[window]
    for x0, y0, x1, y1 in boxes:
        dx = numpy.maximum(numpy.maximum(x0 - part_x, part_x - x1), 0)
        dy = numpy.maximum(numpy.maximum(y0 - part_y, part_y - y1), 0)
        part = numpy.minimum(part, dx + dy)
    best[window] = part
    return best


def footprint(box_width, box_height, reach, pixel):
    """Pixels within reach of a box centred on the middle pixel."""
    half = int((reach + max(box_width, box_height)) // pixel) + 1
    offsets = numpy.arange(-half, half + 1) * pixel
    dx = numpy.maximum(numpy.abs(offsets) - box_width / 2.0, 0)
    dy = numpy.maximum(numpy.abs(offsets) - box_height / 2.0, 0)
    return (dy[:, None] + dx[None, :] <= reach).astype(float)


def convolve(image, kernel):
    """Sum of image over the kernel centred on each pixel."""
    rows = image.shape[0] + kernel.shape[0] - 1
    columns = image.shape[1] + kernel.shape[1] - 1
    full = numpy.fft.irfft2(numpy.fft.rfft2(image, (rows, columns)) * numpy.fft.rfft2(kernel, (rows, columns)),
                            (rows, columns))
    top = kernel.shape[0] // 2
    left = kernel.shape[1] // 2
    return numpy.rint(full[top:top + image.shape[0], left:left + image.shape[1]])


# --------------------------------------------------------------------------
# Plan
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="function master count width, repeated")
    parser.add_argument("--site", type=int, required=True, help="site width in database units")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--control-reach", type=float, required=True)
    parser.add_argument("--pixel", type=float, required=True)
    parser.add_argument("--search", type=float, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--pin-clearance", type=float, required=True)
    parser.add_argument("--column-clearance", type=float, required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--groups", required=True)
    args = parser.parse_args()

    layout = Layout(args.layout)
    dbu = layout.dbu
    um = lambda value: int(round(value * dbu))
    if len(args.cells) % 4:
        raise SystemExit("spare_plan: --cells takes function, master, count and width")
    mix = []
    for index in range(0, len(args.cells), 4):
        function, master, count, width = args.cells[index:index + 4]
        mix.append((function, master, int(count), int(width)))
    group_width = sum(count * width for _, _, count, width in mix)
    site_width = args.site
    widths = [width for _, _, count, width in mix for _ in range(count)]
    row_width = -(-group_width // args.rows // site_width) * site_width
    while rows_needed(widths, row_width) > args.rows:
        row_width += site_width

    # Keep-out zones
    keepouts = []
    clearance = um(args.pin_clearance)
    for x0, y0, x1, y1 in layout.pins:
        keepouts.append((x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance))
    margin = um(args.column_clearance)
    for lane, boxes in sorted(layout.columns.items()):
        keepouts.append((min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
                         max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin))
    sites = Sites(layout, keepouts, site_width)

    reach = um(args.reach)
    control_reach = um(args.control_reach)
    cells = []
    for function, master, count, width in mix:
        for number in range(count):
            cells.append((function, master, number, width))

    groups = []

    def add_group(target, kind, search=um(args.search)):
        name = "group%d" % len(groups)
        members = [(function if function == "tie" else "%s_%d" % (function, number), master, width)
                   for function, master, number, width in cells]
        placed = place_group(sites, members, target, args.rows, row_width, search)
        if placed is None:
            return None
        groups.append((kind, placed))
        return [entry[5] for entry in placed]

    # Greedy cover: each group goes where it covers the most points still
    # out of reach, and control-unit cells come first, with a shorter reach.
    pixel = um(args.pixel)
    width = -(-layout.die[2] // pixel)
    height = -(-layout.die[3] // pixel)
    site_xs, site_ys = site_points(layout, site_width)
    control = sorted((y, x) for x, y, flag in layout.cells if flag)
    control_xs = numpy.array([x for _, x in control])
    control_ys = numpy.array([y for y, _ in control])
    # Lattice: points on every second crossing of a square grid at the
    # pitch, with grid lines on the core's edges.
    pitch = um(args.pitch)
    core_x0 = min(row[1] for row in layout.rows)
    core_x1 = max(row[2] for row in layout.rows)
    core_y0 = layout.rows[0][0]
    core_y1 = layout.rows[-1][0] + layout.row_height
    columns = -(-(core_x1 - core_x0) // pitch)
    lines = -(-(core_y1 - core_y0) // pitch)
    step_x = (core_x1 - core_x0) // columns
    step_y = (core_y1 - core_y0) // lines
    for j in range(lines + 1):
        for i in range(columns + 1):
            if (i + j) % 2 == 0:
                add_group((core_x0 + i * step_x, core_y0 + j * step_y), "lattice", pitch // 2)
    print("spare plan: %d groups on the lattice" % len(groups))

    stages = (("control", control_xs, control_ys, control_reach),
              ("coverage", site_xs, site_ys, reach))
    skipped = 0
    for kind, xs, ys, stage_reach in stages:
        distance = numpy.full(xs.shape, numpy.inf)
        for _, placed in groups:
            distance = distance_to_boxes(xs, ys, [entry[5] for entry in placed], distance, stage_reach)
        kernel = footprint(row_width, args.rows * layout.row_height, stage_reach - pixel, pixel)
        refused = (sites.free_share(pixel, width, height) < 0.5).ravel()
        while (distance > stage_reach).any():
            outside = distance > stage_reach
            image = numpy.zeros((height, width))
            numpy.add.at(image, (ys[outside] // pixel, xs[outside] // pixel), 1.0)
            gain = convolve(image, kernel).ravel()
            gain[refused] = -1.0
            boxes = None
            for best in numpy.argsort(-gain, kind="stable"):
                if gain[best] < 0.5:
                    break
                row, column = divmod(int(best), width)
                refused[best] = True
                boxes = add_group((column * pixel + pixel // 2, row * pixel + pixel // 2), kind)
                if boxes is None:
                    continue

                # A group that lands too far from its spot to cover at least
                # half of what the spot promised is taken out again, so that
                # groups do not pile up where the sites are scarce.
                reached = distance_to_boxes(xs, ys, boxes, distance.copy(), stage_reach)
                if numpy.count_nonzero(outside & (reached <= stage_reach)) >= gain[best] / 2:
                    break
                groups.pop()
                for box in boxes:
                    sites.release(box)
                boxes = None
            if boxes is None and kind == "control":
                skipped = int(outside.sum())
                break
            if boxes is None:
                left = numpy.flatnonzero(outside)[:8]
                raise SystemExit("spare_plan: %d points out of reach that no group can cover, at %s" % (
                    outside.sum(), " ".join("(%.2f, %.2f)" % (xs[i] / dbu, ys[i] / dbu) for i in left)))
            distance = distance_to_boxes(xs, ys, boxes, distance, stage_reach)
        print("spare plan: %d groups after the %s stage" % (len(groups), kind))
    site_distance = numpy.full(site_xs.shape, numpy.inf)
    for _, placed in groups:
        site_distance = distance_to_boxes(site_xs, site_ys, [entry[5] for entry in placed], site_distance, reach)

    # Names from the south-west corner, row by row
    def centre(group):
        boxes = [entry[5] for entry in group[1]]
        return (min(box[1] for box in boxes) // (4 * layout.row_height), min(box[0] for box in boxes))
    ordered = []
    for number, (kind, placed) in enumerate(sorted(groups, key=centre)):
        name = "%sg%02d" % (args.prefix, number)
        ordered.append((name, kind, [("%s_%s" % (name, entry[0]),) + entry[1:] for entry in placed]))
    groups = ordered
    control_groups = sum(1 for _, kind, _ in groups if kind == "control")

    # Records
    total = len(layout.cells)
    spare_cells = sum(len(placed) for _, _, placed in groups)
    share = spare_cells / float(total + spare_cells)
    with open(args.out, "w") as out:
        out.write("group\tinstance\tmaster\tx\ty\torient\n")
        for name, _, placed in groups:
            for instance, master, x, y, orient, _ in placed:
                out.write("%s\t%s\t%s\t%d\t%d\t%s\n" % (name, instance, master, x, y, orient))
    with open(args.groups, "w") as out:
        out.write("group\tkind\tx_um\ty_um\tcells\n")
        for name, kind, placed in groups:
            x0 = min(entry[5][0] for entry in placed)
            y0 = min(entry[5][1] for entry in placed)
            x1 = max(entry[5][2] for entry in placed)
            y1 = max(entry[5][3] for entry in placed)
            out.write("%s\t%s\t%.3f\t%.3f\t%d\n" % (name, kind, (x0 + x1) / 2.0 / dbu, (y0 + y1) / 2.0 / dbu, len(placed)))
    print("spare plan: %d groups (%d for the control units), %d cells, %.2f %% of placed cells, "
          "farthest site %.2f um, %d control-unit cells beyond %.1f um" % (
              len(groups), control_groups, spare_cells, 100 * share, site_distance.max() / dbu,
              skipped, args.control_reach))

if __name__ == "__main__":
    main()
