#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan.py : outline, macros, pins and blockages of each level
# ----------------------------------------------------------------------------
import argparse
import json
import math
import pathlib
import re
import sys

NM = 1000


def nm(value):
    return round(value * NM)


def um(value):
    return value / NM


def lcm(*values):
    result = 1
    for value in values:
        result = result * value // math.gcd(result, value)
    return result


def snap_up(value, step):
    return -(-value // step) * step


def snap_down(value, step):
    return value // step * step


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bus_key(name):
    match = re.match(r"(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


class Grid:
    """Placement and track steps in nm, from the facts of the technology."""

    def __init__(self, facts):
        pitch = {layer: nm(value) for layer, value in facts["pitches"].items()}
        self.site = nm(facts["site"][0])
        self.row = nm(facts["site"][1])
        self.x = lcm(pitch["M3"], pitch["M5"])
        self.y = pitch["M4"]
        self.die_x = lcm(self.site, self.x)
        self.die_y = lcm(self.row, self.y)
        offsets = facts["settings"]["track_offsets"]
        self.tracks = {layer: (nm(offset), pitch[layer]) for layer, offset in zip(offsets[::2], offsets[1::2])}

    def track(self, value, layer):
        offset, pitch = self.tracks[layer]
        return offset + round((value - offset) / pitch) * pitch


# ---- chip outline -----------------------------------------------------------

def outline(settings, grid, strip_width, strip_height):
    """Places four strips, two channels and the band in a die of the given
    aspect ratio. All values in nm."""
    margin = nm(settings["edge_margin"])
    channel = nm(settings["channel_width"])
    aspect = settings["aspect_ratio"]

    left = snap_up(margin, grid.x)
    width = snap_up(strip_width + 2 * left, grid.die_x)
    height = round(width / aspect / grid.die_y) * grid.die_y

    # A mirrored strip keeps its M4 tracks on the parent's when its top edge,
    # which carries its origin's tracks, lies half a pitch off the grid.
    phase = (grid.y // 2 - strip_height) % grid.y
    bottom = snap_up(margin, grid.y)
    strips = [bottom]
    strips.append(snap_down(bottom + strip_height + channel, grid.y))
    top_strip = snap_down(height - margin - strip_height - phase, grid.y) + phase
    strips.append(snap_up(top_strip - channel - strip_height - phase, grid.y) + phase)
    strips.append(top_strip)

    band = (strips[1] + strip_height, strips[2])
    size = nm(settings["keepout_size"])
    centre = (round(width * settings["keepout_x_share"]), round(height * settings["keepout_y_share"]))
    keepout = (centre[0] - size // 2, centre[1] - size // 2, centre[0] + size // 2, centre[1] + size // 2)
    clearance = nm(settings["keepout_clearance"])
    fits = keepout[1] - clearance >= band[0] and keepout[3] + clearance <= band[1]
    fits = fits and band[1] - band[0] >= band_macro_span(settings, grid)
    return {
        "die": (0, 0, width, height),
        "strip_x": left,
        "strip_y": strips,
        "strip": (strip_width, strip_height),
        "band": band,
        "channels": [(strips[0] + strip_height, strips[1]), (strips[2] + strip_height, strips[3])],
        "keepout": keepout,
        "band_fits": fits,
    }


def band_macro_span(settings, grid):
    """Least band height for the standing bitmap macros: their height, the
    edge gap above and below, and one M4 pitch for the pin lift."""
    return nm(settings["band_macro_height"]) + 2 * snap_up(nm(settings["macro_edge_gap"]), grid.y) + grid.y


def strip_size(settings, grid, area, spare):
    """Strip width and height for a slice whose rows hold the given area in
    nm2, with a height outside the rows of spare nm, such that the chip
    outline has its aspect ratio and the band holds both the keep-out and
    the standing bitmap macros."""
    margin = settings["edge_margin"]
    channel = settings["channel_width"]
    aspect = settings["aspect_ratio"]
    count = settings["slice_count"]
    area_um2 = area / NM / NM

    # The keep-out sits off the die's middle, so its band grows with the die:
    # band = share H + extra. The macros need a fixed band: share 0.
    rules = [(2 * (settings["keepout_y_share"] - 0.5), settings["keepout_size"] + 2 * settings["keepout_clearance"]),
             (0.0, um(band_macro_span(settings, grid)))]

    # W = w + 2m and H = (count (A / w + spare) + 2c + extra + 2m) / (1 - share)
    # with W = aspect H give a quadratic in w. The taller band wins.
    widths = []
    for share, extra in rules:
        scale = aspect / (1 - share)
        fixed = count * um(spare) + 2 * channel + extra + 2 * margin
        b = 2 * margin - scale * fixed
        c = -scale * count * area_um2
        widths.append((-b + math.sqrt(b * b - 4 * c)) / 2)
    width = max(widths)

    # The strip height is a whole number of rows and the width follows from
    # the area, so the utilization is kept. Rounding can leave the band just
    # short of the keep-out, and a lower strip then gives it room.
    rows = round((area / nm(width) + spare) / grid.row)
    for rows in range(rows, rows - 16, -1):
        strip_height = rows * grid.row
        strip_width = snap_up(round(area / (strip_height - spare)), grid.die_x)
        if outline(settings, grid, strip_width, strip_height)["band_fits"]:
            return strip_width, strip_height
    sys.exit("no strip size puts the keep-out and the bitmap macros inside the band")


# ---- macros -----------------------------------------------------------------


def turn_side(side, orient):
    ccw = {"W": "S", "S": "E", "E": "N", "N": "W"}
    if orient.startswith("MX"):
        side = {"N": "S", "S": "N"}.get(side, side)
    if orient.startswith("MY"):
        side = {"E": "W", "W": "E"}.get(side, side)
    turns = {"R0": 0, "R90": 1, "R180": 2, "R270": 3, "MX": 0, "MY": 0, "MXR90": 1, "MYR90": 1}[orient]
    for _ in range(turns):
        side = ccw[side]
    return side


def standing_orient(macro, side):
    """The unturned orientation, plain or mirrored, that puts the macro's
    pins on side W or E."""
    for orient in ("R0", "MY"):
        if turn_side(macro["pin_side"], orient) == side:
            return orient
    sys.exit(f"no standing orientation puts the pins of {macro['master']} on side {side}")


def placed_y(point, width, height, orient):
    """The y of a point of the macro once it is placed with its lower left
    corner at the origin, as DEF orientations place it."""
    x, y = point
    return {"R0": y, "R180": height - y, "R90": x, "R270": width - x,
            "MX": height - y, "MY": y, "MXR90": x, "MYR90": width - x}[orient]


def pin_lift(macro, orient, y, grid, layer):
    """The least rise, under one track pitch, that puts the centres of the
    macro's pins on the tracks of their layer. A via of the router's own
    library is centred on its track, so a pin off the tracks can only be
    reached with patches that break the spacing rules."""
    offset, pitch = grid.tracks[layer]
    width, height = nm(macro["width"]), nm(macro["height"])
    centres = {placed_y(((box[0] + box[2]) * NM / 2, (box[1] + box[3]) * NM / 2), width, height, orient)
               for box in macro["pins"].values()}
    centre = round(min(centres))
    return (offset - (y + centre)) % pitch


def macro_row(macros, settings, x_start, y, grid):
    """Standing macros in lane order from west to east, each with a pin
    channel on its west side. With pairs, every odd lane is mirrored to
    stand back to back with the lane before it, so that each channel serves
    two macros and the last macro's pins face east, out of the row. Macros
    that stand back to back keep at least one M4 pitch between their
    obstructions."""
    channel = snap_up(nm(settings["macro_channel"]), grid.x)
    pairs = int(settings["macro_pairs"]) == 1
    placed = []
    x = x_start
    for index, macro in enumerate(macros):
        side = "E" if pairs and index % 2 == 1 else "W"
        orient = standing_orient(macro, side)
        if side == "W":
            x += channel
        lift = pin_lift(macro, orient, y, grid, settings["pin_layer_h"])
        width, height = nm(macro["width"]), nm(macro["height"])
        placed.append({"name": macro["name"], "x": x, "y": y + lift, "orient": orient,
                       "width": width, "height": height, "pin_side": side})
        x = snap_up(x + width + grid.y, grid.x)
    return placed, x - x_start


def row_span(macros, settings, grid):
    return macro_row(macros, settings, 0, 0, grid)[1]


# ---- pins -------------------------------------------------------------------

def spread(names, start, end, grid, layer):
    """Even spacing over [start, end], on the layer's tracks."""
    if not names:
        return []
    pitch = (end - start) / len(names)
    return [(name, grid.track(round(start + pitch * (index + 0.5)), layer)) for index, name in enumerate(names)]


def input_slots(settings, grid, face, step, gap, count):
    """Port places for a column of inputs that one M4 track each would carry
    past the end of its channel: M4 and M6 tracks inside the channel, clear
    of both slices and of the M6 supply straps, nearest the spine edge first.
    Beyond the channel the wires would have to turn along the die edge,
    where the slices leave the router a margin of 4 um."""
    clearance = nm(settings["input_port_clearance"])
    low, high = gap[0] + clearance, gap[1] - clearance
    strap_layer, strap_offset, strap_pitch, strap_span = settings["strap_rows"]
    strap_offset, strap_pitch, strap_span = nm(strap_offset), nm(strap_pitch), nm(strap_span)
    keep = nm(settings["strap_keep"])
    slots = []
    for layer in settings["input_port_layers"]:
        offset, pitch = grid.tracks[layer]
        y = offset + ((low - offset) // pitch + 1) * pitch
        while y <= high:
            phase = (y - strap_offset) % strap_pitch
            if layer != strap_layer or strap_span + keep < phase < strap_pitch - keep:
                slots.append((layer, y))
            y += pitch
    slots.sort(key=lambda slot: (abs(slot[1] - face), slot[0]))
    if len(slots) < count:
        sys.exit(f"{count} inputs need places beside the spine edge at {face / NM} um, found {len(slots)}")
    return slots[:count]


def sort_ports(ports):
    return sorted(ports, key=lambda name: bus_key(name))


# ---- slice ------------------------------------------------------------------

def plan_slice(facts, settings, grid):
    macros = sorted((m for m in facts["macros"] if m["master"] == settings["macro_master"]),
                    key=lambda m: natural_key(m["name"]))
    cell_area = round(facts["cell_area"] * NM * NM)
    macro_area = sum(nm(m["width"]) * nm(m["height"]) for m in macros)
    area = round((cell_area + macro_area) / settings["slice_utilization"])
    # The top row stays empty, since its rail would stand half outside the
    # strip.
    width, height = strip_size(settings, grid, area, grid.row)

    # The regfiles stand in one block at the west end of the strip, on its
    # outer (south) edge. Only the rows above the block carry wires past it.
    span = row_span(macros, settings, grid)
    x_start = snap_up(nm(settings["macro_end_gap"]), grid.x)
    placed, _ = macro_row(macros, settings, x_start, 0, grid)
    block_top = max(m["y"] + m["height"] for m in placed)
    if block_top > height - grid.row:
        sys.exit("the macros stand above the slice's core")
    # Rows in the pin channels and the end gap would be too short for taps.
    halo = nm(settings["macro_halo"])
    block_cut = (0, 0, x_start + span + halo, block_top)

    ports = [p["name"] for p in facts["ports"]]
    inputs = sort_ports([p for p in ports if p.startswith("in_")])
    outputs = sort_ports([p for p in ports if p.startswith("out_")])
    north = sort_ports([p for p in ports if p not in inputs and p not in outputs and p != "clk"])
    middle = len(north) // 2
    north = north[:middle] + ["clk"] + north[middle:]

    # The column input enters on the north edge just past the block, since
    # the rows above the block have fewer tracks than the bus has bits.
    pins = []
    edge = grid.y
    horizontal, vertical = settings["pin_layer_h"], settings["pin_layer_v"]
    input_start = x_start + span + nm(settings["input_pin_offset"])
    input_end = input_start + len(inputs) * nm(settings["input_pin_pitch"])
    for name, x in spread(inputs, input_start, input_end, grid, vertical):
        pins.append((name, vertical, x, height))
    for name, y in spread(outputs, edge, height - edge, grid, horizontal):
        pins.append((name, horizontal, width, y))
    spine = nm(settings["spine_span"])
    for name, x in spread(north, width // 2 - spine // 2, width // 2 + spine // 2, grid, vertical):
        pins.append((name, vertical, x, height))
    if input_end > width // 2 - spine // 2:
        sys.exit("the input pins run into the spine")

    chip = outline(settings, grid, width, height)
    return {
        "level": "pfr_slice",
        "die": (0, 0, width, height),
        "core": (0, 0, width, height - grid.row),
        "row_cuts": [block_cut],
        "macros": placed,
        "pins": pins,
        "hard_blockages": [],
        "soft_blockages": [],
        "obstructions": [],
        "figures": {
            "cell_area_um2": facts["cell_area"],
            "macro_area_um2": macro_area / NM / NM,
            "target_area_um2": area / NM / NM,
            "utilization": (cell_area + macro_area) / (width * (height - grid.row)),
            "block": [um(v) for v in (x_start, 0, x_start + span, block_top)],
            "rows_above_block_um": um(height - grid.row - block_top),
            "input_pins_um": [um(input_start), um(input_end)],
            "chip": chip,
        },
    }


# ---- top --------------------------------------------------------------------

def transform(point, box, height, orient):
    x, y = point
    if orient == "MX":
        return box[0] + x, box[1] + height - y
    return box[0] + x, box[1] + y


def plan_top(facts, settings, grid):
    blocks = sorted((m for m in facts["macros"] if m["master"] == settings["block_master"]),
                    key=lambda m: natural_key(m["name"]))
    rams = sorted((m for m in facts["macros"] if m["master"] == settings["macro_master"]),
                  key=lambda m: natural_key(m["name"]))
    if len(blocks) != settings["slice_count"]:
        sys.exit(f"expected {settings['slice_count']} blocks of {settings['block_master']}, found {len(blocks)}")
    strip_width, strip_height = nm(blocks[0]["width"]), nm(blocks[0]["height"])
    chip = outline(settings, grid, strip_width, strip_height)
    if not chip["band_fits"]:
        sys.exit("the band does not hold the keep-out and the bitmap macros")
    width, height = chip["die"][2], chip["die"][3]

    # Slices below the band keep R0, those above are mirrored, so that every
    # spine edge faces the band.
    placed = []
    for index, block in enumerate(blocks):
        orient = "R0" if index < 2 else "MX"
        placed.append({"name": block["name"], "x": chip["strip_x"], "y": chip["strip_y"][index],
                       "orient": orient, "width": strip_width, "height": strip_height})

    # The bitmap macros stand back to back in the middle of the band east of
    # the keep-out, with their pins facing the rows on either side. Only the
    # read data of one of them has to cross them, on M6.
    gap = snap_up(nm(settings["macro_edge_gap"]), grid.y)
    margin = nm(settings["edge_margin"])
    clearance = nm(settings["keepout_clearance"])
    span = row_span(rams, settings, grid)
    free = (chip["keepout"][2] + clearance, width - margin)
    x_start = snap_down((free[0] + free[1] - span) // 2, grid.x)
    ram_row, _ = macro_row(rams, settings, x_start, chip["band"][0] + gap, grid)
    placed += ram_row

    # Output ports line up with the slice pins they come from. A slice's
    # inputs enter on its spine edge, so their ports stand on the west edge
    # from that edge outward, one on each M4 track, and their wires run
    # along the channel or band on M4. M6 carries supply straps there.
    pins = []
    horizontal, wide, vertical = settings["pin_layer_h"], settings["pin_layer_wide"], settings["pin_layer_v"]
    for index, block in enumerate(blocks):
        box = (placed[index]["x"], placed[index]["y"])
        mirrored = placed[index]["orient"] == "MX"
        inputs = []
        for pin, shape in block["pins"].items():
            match = re.match(r"(in|out)_(.*)", pin)
            if not match:
                continue
            port = f"{match.group(1)}{index}_{match.group(2)}"
            centre = ((nm(shape[0]) + nm(shape[2])) // 2, (nm(shape[1]) + nm(shape[3])) // 2)
            x, y = transform(centre, box, strip_height, placed[index]["orient"])
            if match.group(1) == "out":
                pins.append((port, horizontal, width, grid.track(y, horizontal)))
            else:
                inputs.append((x, port, y))
        face = max(y for _, _, y in inputs) if not mirrored else min(y for _, _, y in inputs)
        step = -1 if mirrored else 1
        offset = nm(settings["input_port_offset"])
        column = [face + step * (offset + order * grid.y) for order in range(len(inputs))]
        gaps = [chip["band"]] + [tuple(channel) for channel in chip["channels"]]
        gap = min(gaps, key=lambda g: min(abs(g[0] - face), abs(g[1] - face)))
        if gap[0] <= min(column) and max(column) <= gap[1]:
            slots = [(horizontal, grid.track(y, horizontal)) for y in column]
            order = sorted(inputs)
        else:
            # The stream's control inputs pass a gate of the core reset on
            # their way to the slice, so they take the slots nearest its edge.
            slots = input_slots(settings, grid, face, step, gap, len(inputs))
            order = sorted(inputs, key=lambda item: ("_data[" in item[1], item[0]))
        for (_, port, _), (layer, y) in zip(order, slots):
            pins.append((port, layer, 0, y))

    # Row IDs and bitmap words leave the band on M6, the bitmap in its lower
    # half.
    ports = [p["name"] for p in facts["ports"]]
    band_middle = (chip["band"][0] + chip["band"][1]) // 2
    for name, y in spread(["clk", "rst_n"], band_middle - 2000, band_middle + 2000, grid, horizontal):
        pins.append((name, horizontal, 0, y))
    bmp = sort_ports([p for p in ports if p.startswith("bmp_")])
    for name, y in spread(bmp, chip["band"][0], band_middle, grid, wide):
        pins.append((name, wide, width, y))
    rid = sort_ports([p for p in ports if p.startswith("rid_")])
    for name, y in spread(rid, band_middle, chip["band"][1], grid, wide):
        pins.append((name, wide, width, y))
    south = sort_ports([p for p in ports if p.startswith(("ahb_", "scan_", "hclk", "hresetn"))])
    start = nm(settings["south_pin_start"])
    for name, x in spread(south, start, start + len(south) * 4 * grid.y, grid, vertical):
        pins.append((name, vertical, x, 0))
    missing = set(ports) - {pin[0] for pin in pins}
    if missing:
        sys.exit(f"ports without a place: {sorted(missing)[:8]}")

    # Rows stop short of the keep-out as well, because the grid trims rails
    # that run along its edge and would leave their cells unfed.
    keepout = chip["keepout"]
    channels = [(0, low, width, high) for low, high in chip["channels"]]

    # The west margin beside each slice has no rows. The column inputs' port
    # buffers spilled into it from the channels, and their wires crossed the
    # slice's edge there, where the global routes overflowed.
    west = [(0, block["y"], block["x"], block["y"] + block["height"]) for block in placed[:len(blocks)]]

    ram_cut = (x_start, chip["band"][0], x_start + span, chip["band"][1])
    return {
        "level": "pfr_top",
        "die": chip["die"],
        "core": (0, grid.row, width, height - grid.row),
        "row_cuts": [(keepout[0] - clearance, keepout[1] - clearance, keepout[2] + clearance, keepout[3] + clearance),
                     ram_cut] + west,
        "macros": placed,
        "pins": pins,
        "hard_blockages": [keepout],
        "soft_blockages": channels,
        "obstructions": [(layer, keepout) for layer in settings["keepout_layers"]],
        "figures": {
            "chip": chip,
            "aspect_ratio": width / height,
            "band_height_um": (chip["band"][1] - chip["band"][0]) / NM,
            "band_macro_span_um": band_macro_span(settings, grid) / NM,
        },
    }


# ---- output -----------------------------------------------------------------

def tcl_box(box):
    return "{" + " ".join(f"{um(v):.3f}" for v in box) + "}"


def write_tcl(plan, path):
    lines = [f"set plan_die  {tcl_box(plan['die'])}", f"set plan_core {tcl_box(plan['core'])}", "set plan_macros {"]
    for m in plan["macros"]:
        lines.append(f"  {{{{{m['name']}}} {um(m['x']):.3f} {um(m['y']):.3f} {m['orient']}}}")
    lines.append("}")
    lines.append("set plan_pins {")
    for name, layer, x, y in plan["pins"]:
        lines.append(f"  {{{{{name}}} {layer} {um(x):.3f} {um(y):.3f}}}")
    lines.append("}")
    lines.append("set plan_row_cuts {" + " ".join(tcl_box(b) for b in plan["row_cuts"]) + "}")
    lines.append("set plan_hard_blockages {" + " ".join(tcl_box(b) for b in plan["hard_blockages"]) + "}")
    lines.append("set plan_soft_blockages {" + " ".join(tcl_box(b) for b in plan["soft_blockages"]) + "}")
    lines.append("set plan_obstructions {" + " ".join(f"{{{layer} {tcl_box(b)}}}" for layer, b in plan["obstructions"]) + "}")
    path.write_text("\n".join(lines) + "\n")


def to_um(value):
    if isinstance(value, bool):
        return value
    if isinstance(value, int):
        return um(value)
    if isinstance(value, (list, tuple)):
        return [to_um(v) for v in value]
    if isinstance(value, dict):
        return {k: to_um(v) for k, v in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("facts", type=pathlib.Path)
    parser.add_argument("tcl", type=pathlib.Path)
    parser.add_argument("json", type=pathlib.Path)
    args = parser.parse_args()

    facts = json.loads(args.facts.read_text())
    settings = facts["settings"]
    settings["band_macro_height"] = facts["masters"][settings["band_macro"]][1]
    grid = Grid(facts)
    plan = plan_slice(facts, settings, grid) if facts["level"] == "pfr_slice" else plan_top(facts, settings, grid)
    write_tcl(plan, args.tcl)

    summary = {
        "level": plan["level"],
        "die": to_um(plan["die"]),
        "macros": [{**m, "x": um(m["x"]), "y": um(m["y"]), "width": um(m["width"]), "height": um(m["height"])}
                   for m in plan["macros"]],
        "hard_blockages": to_um(plan["hard_blockages"]),
        "soft_blockages": to_um(plan["soft_blockages"]),
        "figures": {k: (to_um(v) if k == "chip" else v) for k, v in plan["figures"].items()},
        "settings": settings,
    }
    args.json.write_text(json.dumps(summary, indent=2) + "\n")


if __name__ == "__main__":
    main()
