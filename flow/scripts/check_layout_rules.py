# Layout rules over the whole die
#
# Sign-off's DRC runs the flow's KLayout deck on a sample of 10 um windows of
# a large die, and the deck codes some rules of the kit's design rule manual
# so that they cannot fire. This check measures two groups of them over the
# whole GDS, hierarchically:
#  - W.3 on M4 to M7: the width across a wire may not be an even multiple of
#    the layer's minimum width. The deck looks only at shapes shorter than
#    481 nm along the wire.
#  - S.1 to S.6 on M1 to M3: the space between two edges depends on both
#    edges' lengths (18 nm between long edges up to 31 nm between two line
#    ends), and corners need 20 nm. The deck drops every marker that touches
#    an edge of the wrong length, and a line end always touches the wire's
#    long sides, so it misses the gaps at short edges.
# The kit's cells break the M1 rules among their own shapes and at their
# abutment, so on M1 only the shapes near the layout's own M1 beyond the
# cells' (the router's via pads and the supply rails where they leave the
# cells' own rails) are measured, and a marker counts where it touches it.

import argparse
import sys
import time

import klayout.db as db

MINIMUM_WIDTH = {"M4": 24, "M5": 24, "M6": 32, "M7": 32}
HORIZONTAL = {"M4", "M6"}
STOCK = {"M1.S.2", "M1.S.4", "M1.S.5", "M1.S.6"}
GDS_LAYER = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}


def space_rule(first, second):
    """Rule and minimum space in nm for two facing edges of these lengths"""
    short, long = sorted((first, second))
    if short > 36:
        return "S.1", 18
    if long > 36:
        return "S.2", 25
    if short >= 24:
        return "S.3", 27
    if long < 24:
        return "S.4", 31
    return "S.5", 31


class Checker:
    def __init__(self, layout, top, threads):
        self.layout = layout
        self.top = top
        self.nm = 0.001 / layout.dbu
        self.store = db.DeepShapeStore()
        self.store.threads = threads
        self.markers = []
        self.cell_markers = 0

    def dbu(self, nm):
        return int(round(nm * self.nm))

    def region(self, name):
        index = self.layout.find_layer(GDS_LAYER[name], 0)
        if index is None:
            return db.Region()
        shapes = self.layout.begin_shapes(self.top, index)
        return db.Region(shapes, self.store)

    def add(self, rule, shape, detail):
        box = shape.bbox()
        x = box.center().x * self.layout.dbu
        y = box.center().y * self.layout.dbu
        self.markers.append((rule, x, y, detail))

    # W.3: widths across a wire of any length, and edges across a wire of
    # an even multiple's length, as the deck reads a short piece; each
    # shape counts once
    def even_widths(self, name):
        minimum = self.dbu(MINIMUM_WIDTH[name])
        horizontal = name in HORIZONTAL
        region = self.region(name)
        hits = db.Region()
        pairs = region.width_check(self.dbu(481), False, db.Region.Projection)
        for pair in pairs.each():
            across = pair.first.dy() == 0 if horizontal else pair.first.dx() == 0
            if across and pair.distance() % (2 * minimum) == 0:
                hits.insert(pair.bbox().enlarged(1, 1))
        edges = region.edges().with_angle(90 if horizontal else 0, False)
        for multiple in range(2, 21, 2):
            for edge in edges.with_length(multiple * minimum, False).each():
                hits.insert(edge.bbox().enlarged(1, 1))
        if hits.is_empty():
            return
        for polygon in region.interacting(hits).each():
            box = polygon.bbox()
            across = box.height() if horizontal else box.width()
            self.add(f"{name}.W.3", polygon, f"shape {box.width() / self.nm:.0f} x {box.height() / self.nm:.0f} nm, "
                     f"{across / self.nm:.0f} nm across")

    # S.1 to S.5 on facing edges by their whole lengths, S.6 at corners.
    # On M1 only shapes near the layout's own M1 are measured, and a marker
    # counts where it touches one
    def short_edges(self, name):
        region = self.region(name)
        own = None
        if name == "M1":
            own = self.own_shapes(name)
            region = region.interacting(own.sized(self.dbu(40)))
        found = []
        seen = set()
        pairs = region.space_check(self.dbu(31), True, db.Region.Projection)
        for pair in pairs.each():
            # Count each two edges once, in either order
            key = tuple(sorted(tuple(sorted(((edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y))))
                               for edge in (pair.first, pair.second)))
            if key in seen:
                continue
            seen.add(key)
            first = pair.first.length() / self.nm
            second = pair.second.length() / self.nm
            rule, space = space_rule(first, second)
            gap = pair.distance() / self.nm
            if gap < space - 1e-6:
                found.append((f"{name}.{rule}", pair,
                              f"space {gap:.1f} nm < {space} nm, edges {first:.1f} and {second:.1f} nm"))
        # Corners: edges that do not overlap in projection at all
        pairs = region.space_check(self.dbu(20), False, db.Region.Euclidian, None, None, 1)
        corners = set()
        for pair in pairs.each():
            ends = min(((p, q) for p in (pair.first.p1, pair.first.p2) for q in (pair.second.p1, pair.second.p2)),
                       key=lambda ends: ends[0].distance(ends[1]))
            # Count each two corners once, not once per pair of their edges
            key = tuple(sorted(((ends[0].x, ends[0].y), (ends[1].x, ends[1].y))))
            if key in corners:
                continue
            corners.add(key)
            found.append((f"{name}.S.6", pair, f"corner space {pair.distance() / self.nm:.1f} nm < 20 nm"))
        if own is not None:
            boxes = db.Region()
            boxes.merged_semantics = False
            for _, pair, _ in found:
                boxes.insert(pair.bbox().enlarged(1, 1))
            touching = {(box.left, box.bottom, box.right, box.top)
                        for box in (polygon.bbox() for polygon in boxes.interacting(own).each())}
            left = len(found)
            found = [item for item in found
                     if (lambda box: (box.left, box.bottom, box.right, box.top))(item[1].bbox().enlarged(1, 1))
                     in touching]
            self.cell_markers += left - len(found)
        # Place a marker at the shorter edge: a whole long edge may run for microns
        for rule, pair, detail in found:
            self.add(rule, min(pair.first, pair.second, key=lambda edge: edge.length()), detail)

    # M1 outside the kit's cells and the SRAM macros, less what lies on the
    # cells' own M1 (the rails over the cells' rails): the router's via
    # pads beyond the pins, and the rails beyond the cells
    def own_shapes(self, name):
        index = self.layout.find_layer(GDS_LAYER[name], 0)
        if index is None:
            return db.Region()
        own = self.layout.begin_shapes(self.top, index)
        own.unselect_cells("*_ASAP7_75t_*")
        own.unselect_cells("fakeram*")
        cells = self.layout.begin_shapes(self.top, index)
        cells.unselect_all_cells()
        cells.select_cells("*_ASAP7_75t_*")
        return db.Region(own, self.store) - db.Region(cells, self.store)


def make_bad_case(path):
    """A layout that breaks each measured rule once, with clean neighbours"""
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("bad_case")
    nm = 4

    def box(name, x1, y1, x2, y2):
        index = layout.layer(GDS_LAYER[name], 0)
        top.shapes(index).insert(db.Box(x1 * nm, y1 * nm, x2 * nm, y2 * nm))

    # M4 wires 48 nm (even) and 72 nm (odd) wide, both 2 um long
    box("M4", 0, 0, 2000, 48)
    box("M4", 0, 500, 2000, 572)
    # M5 wire 48 nm wide and 300 nm long, the deck's own case
    box("M5", 3000, 0, 3048, 300)
    # M6 and M7 wires 64 nm wide; clean 96 nm ones beside them
    box("M6", 0, 1000, 2000, 1064)
    box("M6", 0, 1500, 2000, 1596)
    box("M7", 4000, 0, 4064, 2000)
    box("M7", 4500, 0, 4596, 2000)
    # M2 line ends 18 nm wide facing each other 25 nm apart (S.4, 31 nm)
    box("M2", 0, 3000, 500, 3018)
    box("M2", 525, 3000, 1000, 3018)
    # M2 line end 22 nm from the side of a long wire (S.2, 25 nm)
    box("M2", 0, 3100, 2000, 3118)
    box("M2", 600, 3140, 618, 3600)
    # M3 line ends 30 nm wide 28 nm apart (S.3, 27 nm): clean
    box("M3", 5000, 0, 5030, 500)
    box("M3", 5000, 528, 5030, 1000)
    # M3 corners 15 nm apart diagonally (S.6)
    box("M3", 6000, 0, 6018, 500)
    box("M3", 6028, 511, 6046, 1000)
    # M3 wires on adjacent tracks whose ends overlap by 5 nm: clean
    box("M3", 7000, 0, 7018, 500)
    box("M3", 7036, 495, 7054, 1000)
    # A kit cell's M1 line ends 20 nm apart (the cell's own, not counted),
    # and a via pad of the layout's own 20 nm from the cell's third line end
    cell = layout.create_cell("FILLER_ASAP7_75t_R")
    m1 = layout.layer(GDS_LAYER["M1"], 0)
    cell.shapes(m1).insert(db.Box(0, 0, 18 * nm, 300 * nm))
    cell.shapes(m1).insert(db.Box(0, 320 * nm, 18 * nm, 600 * nm))
    cell.shapes(m1).insert(db.Box(200 * nm, 0, 218 * nm, 300 * nm))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(8000 * nm, 0))))
    box("M1", 8200, 320, 8218, 360)
    # A rail of the layout's own over the cell's first shape: not counted
    box("M1", 8000, 0, 8018, 300)
    layout.write(path)
    return {"M4.W.3": 1, "M5.W.3": 1, "M6.W.3": 1, "M7.W.3": 1, "M2.S.4": 1, "M2.S.2": 1, "M3.S.6": 1,
            "M1.S.4": 1}


def main():
    parser = argparse.ArgumentParser(description="layout rules that the sign-off deck leaves out")
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top", help="top cell (default: the layout's top cell)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="markers, one line each")
    parser.add_argument("--bad-case", metavar="GDS", help="write and check a layout with known faults")
    args = parser.parse_args()

    expected = None
    gds = args.gds
    if args.bad_case:
        expected = make_bad_case(args.bad_case)
        gds = args.bad_case
    if not gds:
        parser.error("no GDS given")

    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        print(f"check_layout_rules: FAIL no cell {args.top} in {gds}")
        return 1
    checker = Checker(layout, top.cell_index(), args.threads)
    started = time.time()
    print(f"check_layout_rules: {gds}, cell {top.name}, dbu {layout.dbu} um")

    # Measure each layer in turn
    for name in MINIMUM_WIDTH:
        checker.even_widths(name)
        print(f"check_layout_rules: {name} widths measured, {time.time() - started:.0f} s")
    for name in ("M1", "M2", "M3"):
        checker.short_edges(name)
        print(f"check_layout_rules: {name} spaces measured, {time.time() - started:.0f} s")
    print(f"check_layout_rules: {checker.cell_markers} M1 markers near the layout's own M1 lie between "
          "the kit's cells' own shapes and are not counted")

    counts = {}
    for rule, _, _, _ in checker.markers:
        counts[rule] = counts.get(rule, 0) + 1
    if args.report:
        with open(args.report, "w") as out:
            for rule, x, y, detail in sorted(checker.markers):
                out.write(f"{rule} ({x:.3f}, {y:.3f}) {detail}\n")
    for rule in sorted(counts):
        first = next(m for m in checker.markers if m[0] == rule)
        print(f"check_layout_rules: {rule} {counts[rule]} markers, first at ({first[1]:.3f}, {first[2]:.3f}) {first[3]}")
    stock = sum(counts.get(rule, 0) for rule in STOCK)
    if stock:
        print(f"check_layout_rules: {stock} of the markers lie in M1 rules that sign-off counts as broken by "
              "stock blocks (the kit's cells and the vias onto their pins); they fail here all the same")

    # The bad case must give exactly the faults it was drawn with
    if expected is not None:
        if counts != expected:
            print(f"check_layout_rules: FAIL the bad case gave {counts}, drawn with {expected}")
            return 1
        print("check_layout_rules: PASS the bad case gave each drawn fault and nothing else")
        return 0
    if counts:
        print(f"check_layout_rules: FAIL {sum(counts.values())} markers in {len(counts)} rules")
        return 1
    print("check_layout_rules: PASS no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
