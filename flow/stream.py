# ----------------------------------------------------------------------------
# stream.py : GDS of a level, merged with its cells' layouts
# ----------------------------------------------------------------------------
import fnmatch
import os
import sys

import pya

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def read_layer_map(path):
    layer_map = pya.LayerMap()
    for index, line in enumerate(open(path)):
        name, purpose, layer, datatype = line.split()
        key = name if purpose == "NET" else f"{name}.{purpose}"
        layer_map.map(f"{key} : {layer}/{datatype}", index)
    return layer_map


def read_def(def_file, lefs, layer_map):
    # The LEF paths count from the DEF's folder, as they would in the
    # technology file, or the vias of the routes are lost.
    def_dir = os.path.dirname(os.path.abspath(def_file))
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.relpath(os.path.abspath(lef), def_dir) for lef in lefs]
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
    cwd = os.getcwd()
    os.chdir(def_dir)
    try:
        layout.read(os.path.basename(def_file), options)
    finally:
        os.chdir(cwd)
    return layout


def lef_macros(lefs):
    names = set()
    for lef in lefs:
        for line in open(lef):
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                names.add(words[1])
    return names


def main():
    def_file = DEF_FILE
    output = OUTPUT
    layer_map = read_layer_map(LAYER_MAP)
    layout = read_def(def_file, LEFS, layer_map)
    top = layout.top_cell()

    # Pin shapes are copied to the drawn metal, so that wires of the level
    # above that end on a pin meet metal here.
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == PIN_DATATYPE:
            drawn = layout.layer(info.layer, DRAWN_DATATYPE)
            top.shapes(drawn).insert(top.shapes(index))

    # Every cell but the top one takes its layout from the GDS files, in the
    # order given, and the first file that holds a cell wins.
    merged = pya.Layout()
    merged.dbu = layout.dbu
    skip = pya.LoadLayoutOptions()
    skip.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for gds in GDS_FILES:
        merged.read(gds, skip)

    masters = lef_macros(LEFS)
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
    abstract = output + ".def.gds"
    options = pya.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(abstract, options)
    merged.read(abstract, skip)
    os.remove(abstract)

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
        sys.exit(f"no layout for {len(missing)} cell(s): {' '.join(sorted(missing)[:20])}")

    options = pya.SaveLayoutOptions()
    options.format = "GDS2"
    merged.write(output, options)
    print(f"stream: {output} with {sum(1 for _ in merged.each_cell())} cells")


# KLayout hands the values given with -rd over as globals.
DEF_FILE = globals().get("def_file")
OUTPUT = globals().get("output")
LAYER_MAP = globals().get("layer_map")
LEFS = globals().get("lefs", "").split()
GDS_FILES = globals().get("gds_files", "").split()
EMPTY_CELLS = globals().get("empty_cells", "").split()
main()
