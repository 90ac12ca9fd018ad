"""GDS merge: stream a DEF to GDS and merge the cells' GDS.

Usage: $PYTHON_EXE flow/gds_merge.py LAYOUT.def OUT.gds OUT.lyt

Writes OUT.gds and OUT.lyt, the run-time technology that the stream used.
Exits 1 if the DEF's top cell is not cric_chip, if a cell or via of the DEF has no layout,
if a DEF pin has no pin shape or label, or if the output has more than one top cell.
"""
import os
import re
import sys
import time

import klayout.db as db

TOP_CELL = "cric_chip"

# KIT VIEWS
# The LEFs are the ones the OpenROAD stages read (flow/common.tcl). The SRAM GDS is the kit's,
# as its LEF and Liberty are; the platform's copy differs from it on 189/4 only.
PLATFORM_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
KIT_REF_DIR = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
SRAM_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TECH_FILE = os.path.join(PLATFORM_DIR, "sg13g2.lyt")
LAYER_MAP = os.path.join(PLATFORM_DIR, "sg13g2.map")
LEF_FILES = [
    os.path.join(PLATFORM_DIR, "lef", "sg13g2_tech.lef"),
    os.path.join(PLATFORM_DIR, "lef", "sg13g2_stdcell.lef"),
    os.path.join(PLATFORM_DIR, "lef", "sg13g2_io.lef"),
    os.path.join(PLATFORM_DIR, "lef", "bondpad_70x70.lef"),
    os.path.join(KIT_REF_DIR, "sg13g2_sram", "lef", SRAM_MASTER + ".lef"),
]
GDS_FILES = [
    os.path.join(PLATFORM_DIR, "gds", "sg13g2_stdcell.gds"),
    os.path.join(PLATFORM_DIR, "gds", "sg13g2_io.gds"),
    os.path.join(PLATFORM_DIR, "gds", "bondpad_70x70.gds"),
    os.path.join(KIT_REF_DIR, "sg13g2_sram", "gds", SRAM_MASTER + ".gds"),
]

# LAYERS
# Pin and text purposes, SG13G2 Layout Rules, section 2 Layer Table: pin is datatype 2, text is 25.
# The platform's layer map writes DEF pins to drawing and pin purpose, their names to text purpose.
PIN_DATATYPE = 2
TEXT_DATATYPE = 25
# prBoundary drawing. The map sends component outlines there, and the kit's density deck takes
# 189/0, when present, as the chip area: outlines there would make every density figure wrong.
PR_BOUNDARY = (189, 0)
VIA_CELL_PREFIX = "VIA_"
VIA_USE = re.compile(r"\)\s+(?!NEW\b|MASK\b|RECT\b|VIRTUAL\b|DO\b|BY\b|STEP\b)([A-Za-z_][^\s;()]*)")

# Macros whose cells the SRAM GDS leaves empty by design, as the platform's GDS_ALLOW_EMPTY.
ALLOW_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                         r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def check_inputs(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        fail("missing input files: " + " ".join(missing))


def runtime_technology(lyt_out):
    """The platform's technology with absolute LEF and map paths.

    The platform's .lyt names its map relative to itself and no LEF at all, and reads
    the LEFs found beside the DEF: streamed from another folder, the vias are lost
    with only a warning. The run-time copy names every file by its absolute path.
    """
    tech = db.Technology()
    tech.load(TECH_FILE)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = LEF_FILES
    config.map_file = LAYER_MAP
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    tech.load_layout_options = options
    tech.base_path = os.path.dirname(os.path.abspath(lyt_out))
    tech.save(lyt_out)
    reloaded = db.Technology()
    reloaded.load(lyt_out)
    return reloaded.load_layout_options


def def_design_name(def_file):
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r"\s*DESIGN\s+(\S+)\s*;", line)
            if match:
                return match.group(1)
    fail(f"{def_file}: no DESIGN statement")


def def_pin_names(def_file):
    """Names of the DEF's PINS section."""
    names = []
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s", line)
                if match:
                    names.append(match.group(1))
    return names


def read_def(def_file, options):
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def macro_cells(layout, top):
    """Cells the DEF's components use: every child of the top cell but the via cells."""
    cells = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.name.startswith(VIA_CELL_PREFIX):
            cells.append(cell)
    return cells


def def_via_names(def_file):
    """Names of the vias that the DEF's wiring uses: a name that follows a point in NETS or SPECIALNETS."""
    names = set()
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith(("NETS ", "SPECIALNETS ")):
                inside = True
            elif line.startswith(("END NETS", "END SPECIALNETS")):
                inside = False
            elif inside and ")" in line:
                names.update(VIA_USE.findall(line))
    return names


def check_vias(layout, via_names):
    """Every via the wiring uses must be a cell with shapes: a missing or empty one means the
    technology LEF was not read, and the reader says so only in a warning."""
    missing = sorted(name for name in via_names
                     if layout.cell(VIA_CELL_PREFIX + name) is None or layout.cell(VIA_CELL_PREFIX + name).is_empty())
    print(f"check: vias of the DEF wiring with shapes: {len(via_names) - len(missing)} of {len(via_names)}")
    if missing:
        fail(f"{len(missing)} vias of the DEF wiring without shapes: {' '.join(missing[:5])}")


def merge_cell_gds(layout, macros):
    """Replace each macro's LEF abstract by its GDS, read into the same layout by cell name."""
    for cell in macros:
        cell.clear()
    for gds in GDS_FILES:
        layout.read(gds)


def copy_top_tree(layout, top_name):
    """A layout holding the top cell and what it uses; library galleries and unused cells drop out."""
    out = db.Layout()
    out.dbu = layout.dbu
    top = out.create_cell(top_name)
    top.copy_tree(layout.cell(top_name))
    return out


def check_cells_have_gds(layout, macro_names):
    missing = []
    for name in sorted(macro_names):
        cell = layout.cell(name)
        if cell is None or cell.is_empty():
            missing.append(name)
    empty_children = [c.name for c in layout.each_cell()
                      if c.is_empty() and c.name not in macro_names and not ALLOW_EMPTY.match(c.name)]
    print(f"check: DEF cells with GDS: {len(macro_names) - len(missing)} of {len(macro_names)}")
    if missing:
        fail(f"DEF cells without GDS: {' '.join(missing)}")
    if empty_children:
        fail(f"empty cells inside the merged cells: {' '.join(empty_children[:10])}")


def check_single_top(layout):
    names = [cell.name for cell in layout.top_cells()]
    print(f"check: top cells: {' '.join(names)}")
    if names != [TOP_CELL]:
        fail(f"top cells are {names}, expected [{TOP_CELL}]")


def check_pins(layout, top, pin_names):
    """Every DEF pin has a label on a text purpose layer and a shape on the pin purpose of the same layer."""
    labelled = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != TEXT_DATATYPE:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labelled.setdefault(shape.text_string, []).append((info.layer, shape.text.trans.disp))
    missing = [name for name in pin_names if name not in labelled]
    unshaped = []
    for name in pin_names:
        for layer, point in labelled.get(name, []):
            pin_layer = layout.find_layer(layer, PIN_DATATYPE)
            box = db.Box(point, point).enlarged(1, 1)
            if pin_layer is None or not any(True for _ in top.shapes(pin_layer).each_overlapping(box)):
                unshaped.append(name)
    good = len(pin_names) - len(set(missing + unshaped))
    print(f"check: DEF pins with label and pin shape: {good} of {len(pin_names)}")
    if missing or unshaped:
        fail(f"pins without label: {missing}, labels without pin shape: {sorted(set(unshaped))}")


def check_no_pr_boundary(layout, top):
    index = layout.find_layer(*PR_BOUNDARY)
    if index is not None and not top.begin_shapes_rec(index).at_end():
        fail("shapes on prBoundary 189/0 would set the density deck's chip area")
    print("check: no shapes on prBoundary 189/0")


def write_gds(layout, path):
    """Without time stamps: the same layout gives the same file, as the make stamps compare checksums."""
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)


def main():
    if len(sys.argv) != 4:
        fail("usage: gds_merge.py LAYOUT.def OUT.gds OUT.lyt")
    def_file, out_file, lyt_file = sys.argv[1:]
    start = time.time()
    check_inputs([def_file, TECH_FILE, LAYER_MAP] + LEF_FILES + GDS_FILES)
    design = def_design_name(def_file)
    if design != TOP_CELL:
        fail(f"DEF design is {design}, expected {TOP_CELL}")

    options = runtime_technology(lyt_file)
    layout = read_def(def_file, options)
    top = layout.cell(TOP_CELL)
    print(f"read {def_file}: {time.time() - start:.0f} s")
    check_vias(layout, def_via_names(def_file))
    macros = macro_cells(layout, top)
    macro_names = {cell.name for cell in macros}
    merge_cell_gds(layout, macros)
    print(f"read {len(GDS_FILES)} cell GDS files: {time.time() - start:.0f} s")

    out = copy_top_tree(layout, TOP_CELL)
    del layout
    out_top = out.cell(TOP_CELL)
    check_cells_have_gds(out, macro_names)
    check_single_top(out)
    check_pins(out, out_top, def_pin_names(def_file))
    check_no_pr_boundary(out, out_top)
    write_gds(out, out_file)
    print(f"wrote {out_file}: {len(macro_names)} cell masters, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
