# ----------------------------------------------------------------------------
# mask_diff.py : GDS layers that differ between two releases
# ----------------------------------------------------------------------------
import sys

import pya


def fail(message):
    print(f"mask_diff: {message}", file=sys.stderr)
    sys.exit(1)


def layer_names(path):
    names = {}
    for line in open(path):
        name, purpose, layer, datatype = line.split()
        names[(int(layer), int(datatype))] = name if purpose == "NET" else f"{name}.{purpose}"
    return names


def is_via(name):
    return name.startswith("VIA_")


# Layers that the level's own wiring uses: the top cell's and its vias'
def wiring_layers(layout):
    top = layout.top_cell()
    vias = [cell for cell in layout.each_cell() if is_via(cell.name)]
    used = set()
    for index in layout.layer_indexes():
        if not top.shapes(index).is_empty() or any(not via.shapes(index).is_empty() for via in vias):
            info = layout.get_info(index)
            used.add((info.layer, info.datatype))
    return used


# The top cell's shapes on a layer, with its vias' or with its cells' alone
def layer_region(layout, key, vias, box=None):
    top = layout.top_cell()
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index) if box is None else top.begin_shapes_rec_touching(index, box)
    shapes.unselect_cells([cell.cell_index() for cell in layout.each_cell()
                           if cell.cell_index() != top.cell_index() and is_via(cell.name) != vias])
    region = pya.Region(shapes)
    if not vias:
        region -= pya.Region(top.shapes(index))
    return region


def placements(layout):
    top = layout.top_cell()
    return sorted(f"{layout.cell(inst.cell_index).name} {inst.trans}"
                  for inst in top.each_inst() if not is_via(layout.cell(inst.cell_index).name))


def main():
    names = layer_names(layer_map)

    # Cells and blocks come unchanged from their own GDS, so each file is
    # compared by its placements and by its own wiring. A block's changes
    # show in the block's own comparison.
    before = pya.Layout()
    before.read(old)
    after = pya.Layout()
    after.read(new)
    if before.top_cell().name != after.top_cell().name:
        fail(f"top cells differ: {before.top_cell().name} and {after.top_cell().name}")
    moved = set(placements(before)) ^ set(placements(after))
    if moved:
        fail(f"{len(moved)} placement(s) differ, such as {sorted(moved)[0]}")

    # A difference in the wiring that the cells' own shapes cover, such as a
    # via's landing on a pin, leaves the mask as it was.
    lines = []
    for key in sorted(wiring_layers(before) | wiring_layers(after)):
        old_region = layer_region(before, key, True)
        new_region = layer_region(after, key, True)
        difference = old_region ^ new_region
        if difference.is_empty():
            continue
        covered = layer_region(before, key, False, difference.bbox())
        if (difference - covered).is_empty():
            continue
        name = names.get(key, f"{key[0]}/{key[1]}")
        removed = ((difference & old_region) - covered).area() * before.dbu**2
        added = ((difference & new_region) - covered).area() * before.dbu**2
        lines.append(f"{name:<10} {key[0]:>4}/{key[1]:<4} removed {removed:9.4f} um2  added {added:9.4f} um2")

    with open(report, "w") as stream:
        stream.write("# GDS layer, area removed and added against the release\n")
        stream.write("".join(f"{line}\n" for line in lines))
    for line in lines:
        print(line)
    print(f"mask_diff: {len(lines)} layer(s) differ")


main()
