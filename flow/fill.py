"""Fill: Activ, GatPoly and metal fill inside the seal ring, in tiles.

Usage: $PYTHON_EXE flow/fill.py IN.gds OUT.gds REPORT

A tiling processor computes each pattern's free area tile by tile on four threads: the area inside
the seal ring less the chip's shapes and cell outlines, each grown by its rule spacing. fill_region
places the pattern on a grid in it. The fill ends as plain shapes of the top cell.
Exits 1 if the input has no seal ring, already has fill, or has FEOL shapes outside the cells.
"""
import re
import sys
import time

import klayout.db as db

TOP_CELL = "cric_chip"
FILL_CELL = "cric_chip_fill"
RING_CELL = "cric_chip_seal_ring"
THREADS = 4
TILE = 200.0              # Tile side, um, rounded down to a whole number of fill pitches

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
TOP_METAL_SPACE = 3.0     # TM1Fil.c, TM2Fil.c
TOP_METAL_TRANS = 4.9     # TM1Fil.d, TM2Fil.d

# MACROS
# Cells other than standard cells keep fill out of their outline on every layer they draw on.
MACRO_NAMES = re.compile(r"^(sg13g2_(IOPad|Corner|Filler)|bondpad_|RM_IHPSG13_)")

# FILL PATTERNS
# name, layer, passes, keep-out layers (layer, datatype, um).
# A pass is (shapes, pitch um); a shape is (layer, datatype, x, y, width, height) in um.
# The first pass stands on one grid over the chip. A later pass fills what the earlier ones left,
# one space away from them, each free polygon on its own grid.
# FEOL: GatPoly:filler 4.2 square over Activ:filler 3.8 square, 0.2 end cap all round (GFil.j 0.18).
#   Pitch 5.0 leaves 0.8 between GatPoly fillers (GFil.c 0.8) and 1.2 between Activ fillers (AFil.b 0.42).
#   Widths: AFil.a1 1.0 to AFil.a 5.0, GFil.b 0.7 to GFil.a 5.0. Activ fills 58% of the free area, GatPoly 71%.
# Metal(n): 3.0 square at 4.0 pitch, 56% of the free area. MFil.a1 1.0 to MFil.a2 5.0, MFil.b 0.42.
#   Then 1.0 squares at 1.42 pitch, 50%, the smallest the rules allow: between the cells' supply rails
#   and between routed wires a 3.0 square has no room.
# TopMetal(n): 6.0 square at 9.0 pitch, 44%. TM1Fil.a 5.0 to TM1Fil.a1 10.0, TM1Fil.b 3.0; TopMetal2 alike.
FEOL = "FEOL"
PATTERNS = [
    ("Activ_GatPoly", FEOL,
     [([(5, FILLER_DATATYPE, 0.0, 0.0, 4.2, 4.2), (1, FILLER_DATATYPE, 0.2, 0.2, 3.8, 3.8)], 5.0)],
     [TRANS + (FEOL_TRANS,), (1, NOFILL_DATATYPE, 0.0), (5, NOFILL_DATATYPE, 0.0)]),
]
for _name, _layer in [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]:
    _passes = [([(_layer, FILLER_DATATYPE, 0.0, 0.0, 3.0, 3.0)], 4.0),
               ([(_layer, FILLER_DATATYPE, 0.0, 0.0, 1.0, 1.0)], 1.42)]
    PATTERNS.append((_name, (_layer, 0), _passes,
                     [(_layer, 0, METAL_SPACE), TRANS + (METAL_TRANS,), (_layer, NOFILL_DATATYPE, 0.0),
                      NO_MET_FILLER + (0.0,)]))
for _name, _layer in [("TopMetal1", 126), ("TopMetal2", 134)]:
    PATTERNS.append((_name, (_layer, 0), [([(_layer, FILLER_DATATYPE, 0.0, 0.0, 6.0, 6.0)], 9.0)],
                     [(_layer, 0, TOP_METAL_SPACE), TRANS + (TOP_METAL_TRANS,), (_layer, NOFILL_DATATYPE, 0.0),
                      NO_MET_FILLER + (0.0,)]))


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def um(value, layout):
    return round(value / layout.dbu)


class Collector(db.TileOutputReceiver):
    """Keeps each tile's free area; the fill is placed after the tiling, since the layout is read meanwhile."""

    def __init__(self):
        super().__init__()
        self.parts = []

    def put(self, ix, iy, tile, obj, dbu, clip):
        # Copies: the processor reuses the objects it passes
        self.parts.append((db.Box(tile), obj.dup()))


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
    """Free area of one pattern, tile by tile: the fill area less the sized keep-out layers and outlines."""
    name, _, passes, keepout_layers = pattern
    pitch = passes[0][1]
    tile = int(TILE / pitch) * pitch
    collector = Collector()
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
    script = "_output(free, (area & _tile) - outlines" + "".join(f" - {t}" for t in terms) + ")"
    processor.queue(script)
    processor.execute(f"fill {name}")
    # Tiles come back in the order the threads finish them
    return sorted(collector.parts, key=lambda part: (part[0].left, part[0].bottom))


def place_fill(layout, fill_top, cells, passes, parts, origin):
    """Fill each tile's free area, pass by pass. Returns the number of fill cells placed by each pass."""
    for tile, part in parts:
        region = part
        for k, (cell, (_, pitch)) in enumerate(zip(cells, passes)):
            box = cell.bbox()
            step = um(pitch, layout)
            space = step - box.width()
            if k == 0:
                grid = origin
            else:
                # Each polygon on its own grid: half a space off the tile's edge keeps neighbours apart.
                grid = None
                region = region & db.Region(tile.enlarged(-(space // 2), -(space // 2)))
            # fill_region gives the rest of the polygons it filled and the polygons it could not fill apart.
            rest, unfilled = (db.Region(), db.Region()) if k + 1 < len(passes) else (None, None)
            fill_top.fill_region(region, cell.cell_index(), box, db.Vector(step, 0), db.Vector(0, step), grid,
                                 rest, db.Vector(space, space), unfilled, db.Box())
            region = None if rest is None else rest + unfilled
    counts = {}
    for inst in fill_top.each_inst():
        counts[inst.cell_index] = counts.get(inst.cell_index, 0) + inst.size()
    return [counts.get(cell.cell_index(), 0) for cell in cells]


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
    origin = area.bbox().p1
    every, macros = outlines(layout, top)
    feol_keepout = every.sized(um(FEOL_HALO, layout))
    fill_top = layout.create_cell(FILL_CELL)
    top.insert(db.CellInstArray(fill_top.cell_index(), db.Trans()))

    lines = [f"Fill of {TOP_CELL}, fill area {area.area() * layout.dbu ** 2 / 1e6:.3f} mm2",
             f"{'pattern':14s} {'pitch um':>8s} {'free mm2':>9s} {'cells':>15s} {'time s':>7s}"]
    for pattern in PATTERNS:
        name, layer, passes, keepout_layers = pattern
        t0 = time.time()
        if layer == FEOL:
            keepout = feol_keepout
        else:
            keepout = macros.get(layer, db.Region()).sized(um(keepout_layers[0][2], layout))
        parts = free_area(layout, top, area, keepout, pattern, origin)
        cells = [pattern_cell(layout, f"{name}_{k}", shapes) for k, (shapes, _) in enumerate(passes)]
        placed = place_fill(layout, fill_top, cells, passes, parts, origin)
        free = sum(part.area() for _, part in parts) * layout.dbu ** 2 / 1e6
        pitches = "+".join(f"{pitch:.1f}" for _, pitch in passes)
        lines.append(f"{name:14s} {pitches:>8s} {free:9.3f} {'+'.join(str(n) for n in placed):>15s} "
                     f"{time.time() - t0:7.0f}")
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
