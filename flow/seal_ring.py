"""Seal ring: draw the kit's seal ring around the die and check its clearance to the pad ring.

Usage: $PYTHON_EXE flow/seal_ring.py IN.gds OUT.gds REPORT

The die is the DIEAREA box that the GDS merge writes on 189/4.
Exits 1 if the die box is missing, if a chip shape touches the seal ring,
or if a clearance is below its rule. REPORT lists every clearance.
"""
import math
import sys

import klayout.db as db

TOP_CELL = "cric_chip"
RING_CELL = "cric_chip_seal_ring"
DIE_AREA = (189, 4)

# SEAL RING GEOMETRY, um
# SG13G2 Layout Rules, section 6.10 Sealring, and the kit's seal ring PCell parameters.
EDGE_BOX = 25.0           # EdgeSeal boundary to Passiv ring (PCell parameter edgeBox)
PASSIV_WIDTH = 4.2        # Seal.e: min. Passiv ring width outside of sealring
PASSIV_TO_RING = 3.0      # Seal_f of the kit's PCell technology parameters; Seal.f asks 1.0 at least
RING_WIDTH = 4.2          # Seal.a asks 3.5 at least; the PCell draws 4.2
VIA_INSET = 2.0           # Via rings from the ring's outer edge; Seal.d asks 1.3 on both sides
CORNER_STEP = 4.2         # Stepped 45-degree corner, four steps of one ring width as the PCell
CORNER_STEPS = 4
SEAL_D = 1.3              # Seal.d: min. EdgeSeal-Activ enclosure of the via rings
SEAL_K = 21.0             # Seal.k: min. 45-degree corner length

# LAYERS, SG13G2 Layout Rules, section 2 Layer Table
PASSIV = (9, 0)
EDGE_SEAL = (39, 0)
EDGE_SEAL_BOUNDARY = (39, 4)
RING_LAYERS = {"Activ": (1, 0), "pSD": (14, 0), "EdgeSeal": EDGE_SEAL, "Metal1": (8, 0), "Metal2": (10, 0),
               "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0), "TopMetal1": (126, 0),
               "TopMetal2": (134, 0)}
# Via ring widths: Seal.c (Cont), Seal.c1 (Via1 to Via4), Seal.c2 (TopVia1), Seal.c3 (TopVia2)
VIA_RINGS = {"Cont": ((6, 0), 0.16), "Via1": ((19, 0), 0.19), "Via2": ((29, 0), 0.19), "Via3": ((49, 0), 0.19),
             "Via4": ((66, 0), 0.19), "TopVia1": ((125, 0), 0.42), "TopVia2": ((133, 0), 0.90)}

# CLEARANCE RULES, um
SEAL_B = 4.9              # Seal.b: min. Activ space to the EdgeSeal ring layers
PAD_D = 7.5               # Pad.d: min. pad opening space to EdgeSeal
PAD_DR = 25.0             # Pad.dR: recommended pad opening space to EdgeSeal for wire bonding
BAND = 150.0              # Die edge band searched for chip shapes: it holds the bond pads and the pad ring's edge
PIECE = 100.0             # Tile size for cutting the ring before distance checks
SEARCH_STEPS = (2.0, 5.0, 10.0, 25.0, 50.0, 100.0)  # Clearances above the last step are reported as larger


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def die_box(layout, top):
    index = layout.find_layer(*DIE_AREA)
    boxes = [] if index is None else [s.bbox() for s in top.shapes(index).each()]
    if len(boxes) != 1:
        fail(f"expected one DIEAREA box on {DIE_AREA[0]}/{DIE_AREA[1]}, found {len(boxes)}")
    return boxes[0]


def stepped_box(die, inset, dbu):
    """The die box inset by `inset` um, its corners cut by the stepped 45-degree chamfer."""
    i = round(inset / dbu)
    s = round(CORNER_STEP / dbu)
    n = CORNER_STEPS
    left, bottom, right, top = die.left + i, die.bottom + i, die.right - i, die.top - i
    points = []
    # Lower left corner, from the bottom edge up to the left edge
    for k in range(n):
        points += [db.Point(left + (n - k) * s, bottom + k * s), db.Point(left + (n - k) * s, bottom + (k + 1) * s)]
    points.append(db.Point(left, bottom + n * s))
    # The other corners are the same chamfer mirrored
    corner = [(p.x - left, p.y - bottom) for p in points]
    upper_left = [db.Point(left + x, top - y) for x, y in reversed(corner)]
    upper_right = [db.Point(right - x, top - y) for x, y in corner]
    lower_right = [db.Point(right - x, bottom + y) for x, y in reversed(corner)]
    return db.Polygon(points + upper_left + upper_right + lower_right)


def ring(die, inset, width, dbu):
    outer = db.Region(stepped_box(die, inset, dbu))
    inner = db.Region(stepped_box(die, inset + width, dbu))
    return outer - inner


def seal_ring_shapes(die, dbu):
    """Regions by (layer, datatype)."""
    ring_inset = EDGE_BOX + PASSIV_WIDTH + PASSIV_TO_RING
    shapes = {PASSIV: ring(die, EDGE_BOX, PASSIV_WIDTH, dbu), EDGE_SEAL_BOUNDARY: db.Region(die)}
    for layer in RING_LAYERS.values():
        shapes[layer] = ring(die, ring_inset, RING_WIDTH, dbu)
    for layer, width in VIA_RINGS.values():
        shapes[layer] = ring(die, ring_inset + VIA_INSET, width, dbu)
    return shapes


def check_geometry():
    """The constants against the rules they come from."""
    worst = min(min(VIA_INSET, RING_WIDTH - VIA_INSET - width) for _, width in VIA_RINGS.values())
    corner = CORNER_STEPS * CORNER_STEP * math.sqrt(2.0)
    print(f"check: via ring enclosure by the ring {worst:.2f} um, rule Seal.d {SEAL_D} um")
    print(f"check: 45-degree corner length {corner:.2f} um, rule Seal.k {SEAL_K} um")
    if worst < SEAL_D - 1e-9 or corner < SEAL_K:
        fail("seal ring constants break Seal.d or Seal.k")


def band_region(layout, top, layer, die):
    """Chip shapes on `layer` in the band of width BAND along the die edge."""
    index = layout.find_layer(*layer)
    region = db.Region()
    if index is None:
        return region
    b = round(BAND / layout.dbu)
    sides = (db.Box(die.left, die.bottom, die.right, die.bottom + b), db.Box(die.left, die.top - b, die.right, die.top),
             db.Box(die.left, die.bottom, die.left + b, die.top), db.Box(die.right - b, die.bottom, die.right, die.top))
    for box in sides:
        region.insert(top.begin_shapes_rec_overlapping(index, box))
    return region.merged()


def pieces(region, dbu):
    """The region cut into tiles, kept unmerged.

    Against one ring polygon, whose box spans the die, interaction tests take minutes;
    against its pieces, seconds. A piece's cut edges lie inside the ring and are never
    nearer to an outside shape than the ring's own edges.
    """
    step = round(PIECE / dbu)
    box = region.bbox()
    cut = db.Region()
    for x in range(box.left, box.right, step):
        for y in range(box.bottom, box.top, step):
            cut += region & db.Region(db.Box(x, y, x + step, y + step))
    cut.merged_semantics = False
    return cut


def point_to_edge(p, edge):
    """Euclidean distance from point p to the segment edge."""
    dx, dy = edge.p2.x - edge.p1.x, edge.p2.y - edge.p1.y
    length2 = dx * dx + dy * dy
    t = 0.0 if length2 == 0 else max(0.0, min(1.0, ((p.x - edge.p1.x) * dx + (p.y - edge.p1.y) * dy) / length2))
    return math.hypot(p.x - edge.p1.x - t * dx, p.y - edge.p1.y - t * dy)


def edge_distance(a, b):
    """Distance of two segments that do not cross. EdgePair.distance() gives 0 for pairs of points."""
    return min(point_to_edge(a.p1, b), point_to_edge(a.p2, b), point_to_edge(b.p1, a), point_to_edge(b.p2, a))


def min_distance(a, b, dbu):
    """Smallest distance in um between two regions, 0 when they touch, None above the last search step.

    The search widens step by step and measures only the shapes found within the step:
    one separation check over the whole band yields an edge pair for every facing edge.
    """
    cut = pieces(a, dbu)
    if not cut.interacting(b).is_empty():
        return 0.0
    for step in SEARCH_STEPS:
        limit = round(step / dbu)
        near = b.interacting(cut.sized(limit))
        if near.is_empty():
            continue
        # KLayout 0.30 finds no pairs against the result of interacting() itself; a plain copy works.
        # Checked from the many small shapes towards the ring: the other way round takes minutes.
        near = db.Region([db.Polygon(polygon) for polygon in near.each()])
        pairs = near.separation_check(cut, limit + 1, False, db.Region.Euclidian, shielded=False)
        distances = [edge_distance(pair.first, pair.second) for pair in pairs.each()]
        if not distances:
            fail(f"{near.count()} shapes lie within {step} um of the seal ring but no distance was measured")
        return min(distances) * dbu
    return None


def pad_ring_outlines(layout, top, die):
    """Outlines of the instances in the die edge band: IO cells, corners, fillers and bond pads."""
    b = round(BAND / layout.dbu)
    inner = die.enlarged(-b, -b)
    region = db.Region()
    for inst in top.each_inst():
        box = inst.bbox()
        if not inner.contains(box.p1) or not inner.contains(box.p2):
            region.insert(box)
    return region


def pad_openings(layout, top, die, ring_shapes):
    """Passiv of the chip (pad openings), without the seal ring's own Passiv."""
    return band_region(layout, top, PASSIV, die) - ring_shapes[PASSIV]


def clearance_rows(layout, top, die, shapes):
    dbu = layout.dbu
    ring_all = db.Region()
    for layer, region in shapes.items():
        if layer != EDGE_SEAL_BOUNDARY:
            ring_all += region
    ring_all.merge()
    rows = []
    outlines = pad_ring_outlines(layout, top, die)
    rows.append(("seal ring to pad ring cell outlines", min_distance(ring_all, outlines, dbu), 0.0, "no touch"))
    openings = pad_openings(layout, top, die, shapes)
    distance = min_distance(shapes[EDGE_SEAL], openings, dbu)
    rows.append(("EdgeSeal to pad opening (Passiv)", distance, PAD_D, "Pad.d"))
    rows.append(("EdgeSeal to pad opening, recommended", distance, PAD_DR, "Pad.dR"))
    seal_b_layers = db.Region()
    for layer in RING_LAYERS.values():
        seal_b_layers += shapes[layer]
    chip_activ = band_region(layout, top, RING_LAYERS["Activ"], die)
    rows.append(("Activ to seal ring Activ, pSD, metals", min_distance(seal_b_layers.merged(), chip_activ, dbu),
                 SEAL_B, "Seal.b"))
    for name, layer in list(RING_LAYERS.items()) + [(n, v[0]) for n, v in VIA_RINGS.items()] + [("Passiv", PASSIV)]:
        chip = band_region(layout, top, layer, die)
        if layer == PASSIV:
            chip -= shapes[PASSIV]
        rows.append((f"{name} to seal ring {name}", min_distance(shapes[layer], chip, dbu), 0.0, "no touch"))
    return rows


def write_report(rows, report_file, die, dbu):
    lines = [f"Seal ring of {TOP_CELL}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um",
             f"{'clearance':44s} {'um':>8s} {'limit um':>9s}  rule    result"]
    failed = []
    for name, distance, limit, rule in rows:
        shown = f">{SEARCH_STEPS[-1]:.0f}" if distance is None else f"{distance:.2f}"
        if rule == "Pad.dR":
            result = "ok" if distance is None or distance >= limit else "below recommendation"
        elif rule == "no touch":
            result = "ok" if distance is None or distance > limit else "FAIL"
        else:
            result = "ok" if distance is None or distance >= limit - 1e-9 else "FAIL"
        if result == "FAIL":
            failed.append(name)
        lines.append(f"{name:44s} {shown:>8s} {limit:9.2f}  {rule:7s} {result}")
    text = "\n".join(lines) + "\n"
    with open(report_file, "w") as handle:
        handle.write(text)
    print(text, end="")
    return failed


def insert_ring(layout, top, shapes):
    cell = layout.create_cell(RING_CELL)
    for (layer, datatype), region in shapes.items():
        cell.shapes(layout.layer(layer, datatype)).insert(region)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))


def write_gds(layout, path):
    """Without time stamps: the same layout gives the same file, as the make stamps compare checksums."""
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)


def main():
    if len(sys.argv) != 4:
        fail("usage: seal_ring.py IN.gds OUT.gds REPORT")
    in_file, out_file, report_file = sys.argv[1:]
    check_geometry()
    layout = db.Layout()
    layout.read(in_file)
    top = layout.cell(TOP_CELL)
    if top is None:
        fail(f"{in_file} has no cell {TOP_CELL}")
    if layout.cell(RING_CELL) is not None:
        fail(f"{in_file} has a seal ring already (Seal.m: one seal ring per chip)")
    die = die_box(layout, top)
    shapes = seal_ring_shapes(die, layout.dbu)
    failed = write_report(clearance_rows(layout, top, die, shapes), report_file, die, layout.dbu)
    if failed:
        fail("seal ring clearance: " + ", ".join(failed))
    insert_ring(layout, top, shapes)
    write_gds(layout, out_file)
    print(f"wrote {out_file}")


if __name__ == "__main__":
    main()
