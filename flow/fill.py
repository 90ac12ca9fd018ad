"""Fill: Activ, GatPoly and metal fill inside the seal ring, in tiles.

Usage: $PYTHON_EXE flow/fill.py IN.gds OUT.gds REPORT

A tiling processor computes each pattern's free area tile by tile on twelve threads: the area inside
the seal ring less the chip's shapes and cell outlines, each grown by its rule spacing. fill_region
places the pattern on a grid in it. On the metals, rectangles cut from the rest of the free area follow,
up to a density limit per tile: a grid cannot reach the narrow gaps between routed wires.
The fill ends as plain shapes of the top cell.
Exits 1 if the input has no seal ring, already has fill, or has FEOL shapes outside the cells.
"""
import re
import sys
import time

import klayout.db as db

TOP_CELL = "cric_chip"
FILL_CELL = "cric_chip_fill"
RING_CELL = "cric_chip_seal_ring"
THREADS = 12              # Fill runs alone in the flow: pass-14's fill took 812 s at 12 and 1,024 s at 4, same GDS
TILE = 200.0              # Tile side, um, rounded down to a whole number of fill pitches
GRID = 0.005              # SG13G2 Layout Rules 3.1: every feature on the 5 nm drawing grid

# LAYERS, SG13G2 Layout Rules, section 2 Layer Table
EDGE_SEAL = (39, 0)
FILLER_DATATYPE = 22
NOFILL_DATATYPE = 23
TRANS = (26, 0)
NO_MET_FILLER = (160, 0)
FEOL_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (28, 0), (31, 0), (32, 0), (46, 21)]

# KEEP-OUTS, um
# SG13G2 Layout Rules, sections 5.6 Activ:filler, 5.9 GatPoly:filler, 5.18 Metal(n=1-5):filler,
# 5.23 TopMetal1:filler, 5.26 TopMetal2:filler and 6.10 Sealring.
SEAL_B = 4.9              # Seal.b: Activ space to the seal ring; taken for every fill layer
FEOL_HALO = 1.5           # Around cell outlines: largest of AFil.c 1.1, AFil.d 1.0, AFil.i 1.5, GFil.d, GFil.e 1.1
FEOL_TRANS = 1.1          # AFil.e 1.0, GFil.f 1.1
METAL_SPACE = 0.42        # MFil.c
METAL_TRANS = 1.0         # MFil.d
METAL_FILL_MIN = 1.0      # MFil.a1, min. Metal(n):filler width
METAL_FILL_MAX = 5.0      # MFil.a2, max. Metal(n):filler width; the kit deck checks both bounding-box sides
METAL_FILL_SPACE = 0.42   # MFil.b, min. Metal(n):filler space
TOP_METAL_SPACE = 3.0     # TM1Fil.c, TM2Fil.c
TOP_METAL_TRANS = 4.9     # TM1Fil.d, TM2Fil.d

# DENSITY, fraction of a tile's fill area
# Rectangles raise a tile's Metal(n) density to this at most: 5 points over the min. global density
# (M1.j, Mn.j 35%), 20 under the max. global density (M1.k, Mn.k 60%). SG13G2 Layout Rules 5.16, 5.17.
RECT_DENSITY = 0.40

# MACROS
# Cells other than standard cells keep fill out of their outline on every layer they draw on.
MACRO_NAMES = re.compile(r"^(sg13g2_(IOPad|Corner|Filler)|bondpad_|RM_IHPSG13_)")

# FILL PATTERNS
# name, layer, passes, keep-out layers (layer, datatype, um), rectangle layer (layer, datatype) or None.
# A pass is (shapes, pitch um); a shape is (layer, datatype, x, y, width, height) in um.
# The first pass stands on one grid over the chip. A later pass fills what the earlier ones left,
# one space away from them, each free polygon on its own grid.
# With a rectangle layer, rectangles on that layer fill what the passes left (see rectangle_fill).
# FEOL: GatPoly:filler 4.2 square over Activ:filler 3.8 square, 0.2 end cap all round (GFil.j 0.18).
#   Pitch 5.0 leaves 0.8 between GatPoly fillers (GFil.c 0.8) and 1.2 between Activ fillers (AFil.b 0.42).
#   Widths: AFil.a1 1.0 to AFil.a 5.0, GFil.b 0.7 to GFil.a 5.0. Activ fills 58% of the free area, GatPoly 71%.
# Metal(n): 3.0 square at 4.0 pitch, 56% of the free area. MFil.a1 1.0 to MFil.a2 5.0, MFil.b 0.42.
#   Then rectangles of 1.0 to 5.0 a side, 0.42 apart, cut from what the squares left: between the cells'
#   supply rails and between routed wires a 3.0 square has no room, and a grid of 1.0 squares at 1.42
#   pitch meets few of the gaps (one grid per connected free polygon); a rectangle takes a gap's full width.
#   Rectangles stop at RECT_DENSITY of a 200 um tile, so they raise sparse tiles only.
# TopMetal(n): 6.0 square at 9.0 pitch, 44%. TM1Fil.a 5.0 to TM1Fil.a1 10.0, TM1Fil.b 3.0; TopMetal2 alike.
FEOL = "FEOL"
PATTERNS = [
    ("Activ_GatPoly", FEOL,
     [([(5, FILLER_DATATYPE, 0.0, 0.0, 4.2, 4.2), (1, FILLER_DATATYPE, 0.2, 0.2, 3.8, 3.8)], 5.0)],
     [TRANS + (FEOL_TRANS,), (1, NOFILL_DATATYPE, 0.0), (5, NOFILL_DATATYPE, 0.0)], None),
]
for _name, _layer in [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]:
    _passes = [([(_layer, FILLER_DATATYPE, 0.0, 0.0, 3.0, 3.0)], 4.0)]
    PATTERNS.append((_name, (_layer, 0), _passes,
                     [(_layer, 0, METAL_SPACE), TRANS + (METAL_TRANS,), (_layer, NOFILL_DATATYPE, 0.0),
                      NO_MET_FILLER + (0.0,)], (_layer, FILLER_DATATYPE)))
for _name, _layer in [("TopMetal1", 126), ("TopMetal2", 134)]:
    PATTERNS.append((_name, (_layer, 0), [([(_layer, FILLER_DATATYPE, 0.0, 0.0, 6.0, 6.0)], 9.0)],
                     [(_layer, 0, TOP_METAL_SPACE), TRANS + (TOP_METAL_TRANS,), (_layer, NOFILL_DATATYPE, 0.0),
                      NO_MET_FILLER + (0.0,)], None))


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def um(value, layout):
    return round(value / layout.dbu)


def snap_up(value, grid):
    return -(-value // grid) * grid


def snap_down(value, grid):
    return value // grid * grid


def snapped_origin(area, layout):
    """The fill grid's origin: the fill area's lower left corner, moved up and right onto the drawing grid.

    The seal ring's corners are cut at 45 degrees, so the inset fill area's corner lies off the grid,
    and every grid fill shape with it.
    """
    grid = um(GRID, layout)
    corner = area.bbox().p1
    return db.Point(snap_up(corner.x, grid), snap_up(corner.y, grid))


class Collector(db.TileOutputReceiver):
    """Keeps one output of each tile; the fill is placed after the tiling, since the layout is read meanwhile."""

    def __init__(self):
        super().__init__()
        self.parts = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        # Copies: the processor reuses the objects it passes
        self.parts[(ix, iy)] = (db.Box(tile), obj.dup() if isinstance(obj, db.Region) else obj)


def check_input(layout, top):
    for pattern in PATTERNS:
        for layer, datatype, *_ in [shape for shapes, _ in pattern[2] for shape in shapes]:
            index = layout.find_layer(layer, datatype)
            if index is not None and not top.begin_shapes_rec(index).at_end():
                fail(f"input has fill on {layer}/{datatype} already")
    for layer in FEOL_LAYERS:
        index = layout.find_layer(*layer)
        if index is not None and not top.shapes(index).is_empty():
            fail(f"top cell has own shapes on {layer[0]}/{layer[1]}: cell outlines would not keep fill off them")


def fill_area(layout, top):
    """Inside the seal ring (the hole of its EdgeSeal ring), SEAL_B away from it."""
    index = layout.find_layer(*EDGE_SEAL)
    ring = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    inside = ring.merged().holes()
    if inside.count() != 1:
        fail(f"expected one seal ring on EdgeSeal {EDGE_SEAL[0]}/{EDGE_SEAL[1]}, found {inside.count()} enclosed areas")
    return inside.sized(-um(SEAL_B, layout))


def layers_of(layout, cell):
    """(layer, datatype) pairs a cell draws on, its children included."""
    found = set()
    for index in layout.layer_indexes():
        if not cell.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def outlines(layout, top):
    """Instance outlines of the top cell: all cells, and the macros by layer."""
    every = db.Region()
    macros = {}
    macro_layers = {}
    for inst in top.each_inst():
        cell = inst.cell
        if cell.name in (RING_CELL, FILL_CELL):
            continue
        box = inst.bbox()
        every.insert(box)
        if MACRO_NAMES.match(cell.name):
            if cell.cell_index() not in macro_layers:
                macro_layers[cell.cell_index()] = layers_of(layout, cell)
            for layer in macro_layers[cell.cell_index()]:
                macros.setdefault(layer, db.Region()).insert(box)
    return every, macros


def pattern_cell(layout, name, shapes):
    cell = layout.create_cell(f"{FILL_CELL}_{name}")
    for layer, datatype, x, y, w, h in shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(x, y, x + w, y + h))
    return cell


def free_area(layout, top, area, keepout, pattern, origin):
    """Free area of one pattern, tile by tile: the fill area less the sized keep-out layers and outlines.

    Returns (tile, free region, drawn area, fill area) for each tile, areas in dbu2. With a rectangle
    layer, drawn area is the pattern layer's area in the tile's fill area; otherwise it and fill area are None.
    """
    name, pattern_layer, passes, keepout_layers, rect_layer = pattern
    pitch = passes[0][1]
    tile = int(TILE / pitch) * pitch
    collector = Collector()
    drawn = Collector()
    cover = Collector()
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = THREADS
    processor.tile_size(tile, tile)
    processor.tile_origin(origin.x * layout.dbu, origin.y * layout.dbu)
    border = max([d for *_, d in keepout_layers] + [FEOL_HALO]) + 1.0
    processor.tile_border(border, border)
    processor.input("area", area)
    processor.input("outlines", keepout)
    terms = []
    for k, (layer, datatype, distance) in enumerate(keepout_layers):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        processor.input(f"k{k}", layout, top.cell_index(), index)
        terms.append(f"k{k}.sized({um(distance, layout)})" if distance > 0 else f"k{k}")
    processor.output("free", collector)
    script = "_output(free, (area & _tile) - outlines" + "".join(f" - {t}" for t in terms) + ");"
    if rect_layer is not None:
        processor.input("drawn", layout, top.cell_index(), layout.layer(*pattern_layer))
        processor.output("drawn_area", drawn)
        processor.output("cover_area", cover)
        script += "_output(drawn_area, (drawn & area & _tile).area); _output(cover_area, (area & _tile).area)"
    processor.queue(script)
    processor.execute(f"fill {name}")
    parts = [(tile_box, free, drawn.parts[key][1] if drawn.parts else None,
              cover.parts[key][1] if cover.parts else None)
             for key, (tile_box, free) in collector.parts.items()]
    # Tiles come back in the order the threads finish them
    return sorted(parts, key=lambda part: (part[0].left, part[0].bottom))


def place_fill(layout, fill_top, cells, passes, rect_layer, parts, origin):
    """Fill each tile's free area, pass by pass, then with rectangles if rect_layer is set.

    Rectangles go into a tile up to RECT_DENSITY of its fill area, drawn shapes and grid fill counted.
    Returns the number of fill cells placed by each pass and the number of rectangles.
    """
    rect_space = um(METAL_FILL_SPACE, layout)
    rect_shapes = None if rect_layer is None else fill_top.shapes(layout.layer(*rect_layer))
    cell_fill = [0 if rect_layer is None else db.Region(cell.begin_shapes_rec(layout.layer(*rect_layer))).area()
                 for cell in cells]
    placed = [0] * len(cells)
    rectangles = 0
    for tile, part, drawn_area, cover_area in parts:
        # The grid passes of one tile go to a cell of their own, to count them.
        tile_cell = layout.create_cell(f"{cells[0].name}_{tile.left}_{tile.bottom}")
        fill_top.insert(db.CellInstArray(tile_cell.cell_index(), db.Trans()))
        region = part
        grid_fill = 0
        for k, (cell, (_, pitch)) in enumerate(zip(cells, passes)):
            box = cell.bbox()
            step = um(pitch, layout)
            space = step - box.width()
            if k == 0:
                grid = origin
            else:
                # Each polygon on its own grid, a full space off the tile's edge: the next tile's first pass
                # may reach the edge.
                grid = None
                region = region & db.Region(tile.enlarged(-space, -space))
            # fill_region gives the rest of the polygons it filled and the polygons it could not fill apart.
            more = k + 1 < len(passes) or rect_shapes is not None
            rest, unfilled = (db.Region(), db.Region()) if more else (None, None)
            before = sum(inst.size() for inst in tile_cell.each_inst())
            tile_cell.fill_region(region, cell.cell_index(), box, db.Vector(step, 0), db.Vector(0, step), grid,
                                  rest, db.Vector(space, space), unfilled, db.Box())
            count = sum(inst.size() for inst in tile_cell.each_inst()) - before
            placed[k] += count
            grid_fill += count * cell_fill[k]
            region = None if rest is None else rest + unfilled
        if rect_shapes is not None:
            budget = RECT_DENSITY * cover_area - drawn_area - grid_fill
            if budget > 0:
                # A full space off the tile's edge, as above.
                region = region & db.Region(tile.enlarged(-rect_space, -rect_space))
                boxes = rectangle_fill(layout, region, budget)
                for box in boxes:
                    rect_shapes.insert(box)
                rectangles += len(boxes)
    return placed, rectangles


def split_span(low, high, longest, space, grid):
    """[low, high] cut into the fewest equal parts no longer than longest, space apart.

    Each part's ends are moved inwards onto the grid, which keeps the space; a part that falls below
    the shortest side is dropped by the caller.
    """
    length = high - low
    count = max(1, -(-(length + space) // (longest + space)))
    return [(snap_up(low + (length + space) * k // count, grid),
             snap_down(low + (length + space) * (k + 1) // count - space, grid))
            for k in range(count)]


def candidate_rectangles(region, shortest, longest, space, grid):
    """Rectangles of the region's parts a shortest-side square fits in, each side cut to at most longest.

    The parts are cut into rectangles twice, along horizontal and along vertical lines: the first keeps
    gaps between vertical wires whole, the second gaps between horizontal wires. The candidates overlap.
    Only parts that are rectangles serve: the bounding box of a part with a 45 degree edge (at the seal
    ring's corners) would reach out of the free area.
    """
    half = shortest // 2
    wide = region.sized(-half).sized(half)
    found = []
    for orientation in (db.Polygon.PO_horizontal, db.Polygon.PO_vertical):
        for polygon in wide.decompose_convex_to_region(orientation).each():
            if not polygon.is_box():
                continue
            box = polygon.bbox()
            if box.width() < shortest or box.height() < shortest:
                continue
            for x1, x2 in split_span(box.left, box.right, longest, space, grid):
                for y1, y2 in split_span(box.bottom, box.top, longest, space, grid):
                    if x2 - x1 >= shortest and y2 - y1 >= shortest:
                        found.append(db.Box(x1, y1, x2, y2))
    return found


def largest_part_outside(box, block):
    """The largest of the parts of box left, right, below and above block; None if block covers box."""
    parts = []
    if block.left > box.left:
        parts.append(db.Box(box.left, box.bottom, block.left, box.top))
    if block.right < box.right:
        parts.append(db.Box(block.right, box.bottom, box.right, box.top))
    if block.bottom > box.bottom:
        parts.append(db.Box(box.left, box.bottom, box.right, block.bottom))
    if block.top < box.top:
        parts.append(db.Box(box.left, block.top, box.right, box.top))
    return max(parts, key=lambda part: part.area(), default=None)


class PlacedBoxes:
    """Placed rectangles in buckets of one bucket side, to find those near a new one."""

    def __init__(self, bucket):
        self.bucket = bucket
        self.boxes = []
        self.buckets = {}

    def keys(self, box):
        b = self.bucket
        return [(i, j) for i in range(box.left // b, box.right // b + 1)
                for j in range(box.bottom // b, box.top // b + 1)]

    def first_overlapping(self, box):
        for key in self.keys(box):
            for index in self.buckets.get(key, ()):
                if self.boxes[index].overlaps(box):
                    return self.boxes[index]
        return None

    def add(self, box):
        for key in self.keys(box):
            self.buckets.setdefault(key, []).append(len(self.boxes))
        self.boxes.append(box)


def rectangle_fill(layout, region, budget):
    """Rule-clean rectangles in the region: sides METAL_FILL_MIN to METAL_FILL_MAX, METAL_FILL_SPACE apart.

    Candidates go largest first, until their area reaches budget (dbu2). A candidate nearer than the space
    to a placed rectangle is cut back to its largest part clear of it, and dropped when a side falls below
    the minimum.
    """
    shortest = um(METAL_FILL_MIN, layout)
    longest = um(METAL_FILL_MAX, layout)
    space = um(METAL_FILL_SPACE, layout)
    candidates = candidate_rectangles(region, shortest, longest, space, um(GRID, layout))
    candidates.sort(key=lambda b: (-b.area(), b.left, b.bottom, b.right, b.top))
    placed = PlacedBoxes(longest + space)
    filled = 0
    for box in candidates:
        if filled >= budget:
            break
        while box is not None:
            # A placed box nearer than the space overlaps the candidate grown by the space (touching is no overlap).
            near = placed.first_overlapping(box.enlarged(space, space))
            if near is None:
                placed.add(box)
                filled += box.area()
                break
            box = largest_part_outside(box, near.enlarged(space, space))
            if box is not None and (box.width() < shortest or box.height() < shortest):
                box = None
    return placed.boxes


def move_fill_to_top(layout, top, fill_top):
    """The fill as plain shapes of the top cell.

    With the fill as a million instances of pattern cells, the kit's density deck (deep mode)
    takes about ten times longer to merge each layer.
    """
    fill_top.flatten(True)
    for index in layout.layer_indexes():
        top.shapes(index).insert(fill_top.shapes(index))
    layout.delete_cell(fill_top.cell_index())


def write_gds(layout, path):
    """Without time stamps: the same layout gives the same file, as the make stamps compare checksums."""
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)


def main():
    if len(sys.argv) != 4:
        fail("usage: fill.py IN.gds OUT.gds REPORT")
    in_file, out_file, report_file = sys.argv[1:]
    start = time.time()
    layout = db.Layout()
    layout.read(in_file)
    top = layout.cell(TOP_CELL)
    if top is None:
        fail(f"{in_file} has no cell {TOP_CELL}")
    check_input(layout, top)
    area = fill_area(layout, top)
    origin = snapped_origin(area, layout)
    every, macros = outlines(layout, top)
    feol_keepout = every.sized(um(FEOL_HALO, layout))
    fill_top = layout.create_cell(FILL_CELL)
    top.insert(db.CellInstArray(fill_top.cell_index(), db.Trans()))

    lines = [f"Fill of {TOP_CELL}, fill area {area.area() * layout.dbu ** 2 / 1e6:.3f} mm2",
             f"{'pattern':14s} {'pitch um':>8s} {'free mm2':>9s} {'cells':>15s} {'time s':>7s}"]
    for pattern in PATTERNS:
        name, layer, passes, keepout_layers, rect_layer = pattern
        t0 = time.time()
        if layer == FEOL:
            keepout = feol_keepout
        else:
            keepout = macros.get(layer, db.Region()).sized(um(keepout_layers[0][2], layout))
        parts = free_area(layout, top, area, keepout, pattern, origin)
        cells = [pattern_cell(layout, f"{name}_{k}", shapes) for k, (shapes, _) in enumerate(passes)]
        placed, rectangles = place_fill(layout, fill_top, cells, passes, rect_layer, parts, origin)
        free = sum(part[1].area() for part in parts) * layout.dbu ** 2 / 1e6
        pitches = "+".join([f"{pitch:.1f}" for _, pitch in passes] + (["rect"] if rect_layer else []))
        counts = "+".join([str(n) for n in placed] + ([str(rectangles)] if rect_layer else []))
        lines.append(f"{name:14s} {pitches:>8s} {free:9.3f} {counts:>15s} {time.time() - t0:7.0f}")
        print(lines[-1], flush=True)
        if placed[0] == 0:
            fail(f"no {name} fill placed")
    move_fill_to_top(layout, top, fill_top)
    write_gds(layout, out_file)
    lines.append(f"total time {time.time() - start:.0f} s")
    with open(report_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"wrote {out_file}")


if __name__ == "__main__":
    main()
