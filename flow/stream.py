# ----------------------------------------------------------------------------
# stream.py : GDS of a level, merged with its cells' layouts
# ----------------------------------------------------------------------------
import fnmatch
import os
import struct
import sys

import pya

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


# KLayout ends with status 0 and drops the text of sys.exit("..."), so the
# message is printed first and the status given as a number.
def fail(message):
    print(f"stream: {message}", file=sys.stderr)
    sys.exit(1)


def read_layer_map(path):
    layer_map = pya.LayerMap()
    for index, line in enumerate(open(path)):
        name, purpose, layer, datatype = line.split()
        key = name if purpose == "NET" else f"{name}.{purpose}"
        layer_map.map(f"{key} : {layer}/{datatype}", index)
    return layer_map


def gds_dbu(path):
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if len(header) < 4:
                fail(f"{path}: no UNITS record")
            length, record = struct.unpack(">HH", header)
            body = stream.read(length - 4)
            if record == 0x0305:
                meters = body[8:16]
                exponent = (meters[0] & 0x7F) - 64
                mantissa = int.from_bytes(meters[1:], "big") / 2**56
                return round(mantissa * 16**exponent * 1e6, 9)


def read_def(def_file, lefs, layer_map, dbu):
    # LEFs are passed by their real paths. The reader resolves a relative one
    # from the DEF's folder, where ".." leaves the linked build folder, and a
    # LEF it can't find costs every via and cell view with only a warning.
    missing = [lef for lef in lefs if not os.path.isfile(lef)]
    if missing:
        fail(f"missing LEF: {' '.join(missing)}")
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = dbu
    config.lef_files = [os.path.realpath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.layer_map = layer_map
    config.create_other_layers = False
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = PIN_DATATYPE
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.labels_datatype = 2
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    layout = pya.Layout()
    layout.read(os.path.realpath(def_file), options)
    return layout


def lef_macros(lefs):
    names = set()
    for lef in lefs:
        for line in open(lef):
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                names.add(words[1])
    return names


def same_shapes(layout, cell, other_layout, other_cell):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        other_index = other_layout.find_layer(info)
        region = pya.Region(cell.begin_shapes_rec(index))
        other = pya.Region()
        if other_index is not None:
            other = pya.Region(other_cell.begin_shapes_rec(other_index))
        if not (region ^ other).is_empty():
            return False
    for index in other_layout.layer_indexes():
        if layout.find_layer(other_layout.get_info(index)) is None:
            if not other_cell.bbox_per_layer(index).empty():
                return False
    return True


def main():
    # ---- database unit ------------------------------------------------------
    # Reading a GDS into a layout takes over the file's database unit without
    # scaling what is already there. The DEF is therefore read in the unit of
    # the kit's GDS (0.25 nm), and every GDS must share it.
    units = {gds: gds_dbu(gds) for gds in GDS_FILES}
    dbu = units[GDS_FILES[-1]]
    odd = [f"{gds} ({unit} um)" for gds, unit in units.items() if unit != dbu]
    if odd:
        fail(f"database unit differs from {dbu} um: {' '.join(odd)}")

    # ---- routed level -------------------------------------------------------
    layout = read_def(DEF_FILE, LEFS, read_layer_map(LAYER_MAP), dbu)
    top = layout.top_cell()
    masters = lef_macros(LEFS)

    # Pin shapes are copied to the drawn metal, so that wires of the level
    # above that end on a pin meet metal here.
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == PIN_DATATYPE:
            drawn = layout.layer(info.layer, DRAWN_DATATYPE)
            top.shapes(drawn).insert(top.shapes(index))

    # ---- cell layouts -------------------------------------------------------
    # Every cell but the top one takes its layout from the GDS files, in the
    # order given, and the first file that holds a cell wins.
    merged = pya.Layout()
    merged.dbu = dbu
    skip = pya.LoadLayoutOptions()
    skip.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for gds in GDS_FILES:
        merged.read(gds, skip)

    # A via of this level that a block's GDS already holds under the same
    # name but with other shapes is renamed, or the block's would replace it.
    for cell in layout.each_cell():
        if cell.name in masters or cell.cell_index() == top.cell_index():
            continue
        if merged.has_cell(cell.name):
            if not same_shapes(layout, cell, merged, merged.cell(cell.name)):
                cell.name = f"{top.name}_{cell.name}"

    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
    abstract = OUTPUT + ".def.gds"
    options = pya.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(abstract, options)
    merged.read(abstract, skip)
    os.remove(abstract)
    if merged.dbu != dbu:
        fail(f"database unit changed to {merged.dbu} um in the merge")

    # The kits' files hold every cell of their libraries: those not used
    # here are dropped with the other top cells.
    for cell in list(merged.top_cells()):
        if cell.name != top.name:
            cell.prune_cell()

    # Cells without a layout are kept empty as black boxes when they are
    # named as such, and stop the merge otherwise.
    missing = []
    for cell in merged.each_cell():
        if cell.name in masters and cell.is_empty():
            if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in EMPTY_CELLS):
                missing.append(cell.name)
    if missing:
        fail(f"no layout for {len(missing)} cell(s): {' '.join(sorted(missing)[:20])}")

    options = pya.SaveLayoutOptions()
    options.format = "GDS2"
    merged.write(OUTPUT, options)
    cells = sum(1 for _ in merged.each_cell())
    print(f"stream: {OUTPUT} with {cells} cells, database unit {dbu} um")


# KLayout hands the values given with -rd over as globals.
DEF_FILE = globals().get("def_file")
OUTPUT = globals().get("output")
LAYER_MAP = globals().get("layer_map")
LEFS = globals().get("lefs", "").split()
GDS_FILES = globals().get("gds_files", "").split()
EMPTY_CELLS = globals().get("empty_cells", "").split()
main()
