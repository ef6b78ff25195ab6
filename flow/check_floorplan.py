#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed level held to its floorplan and scan targets
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import json
import os
import pathlib
import re
import sys
import tomllib

sys.dont_write_bytecode = True
from floorplan import natural_key, turn_side  # noqa: E402

DEF_ORIENTS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
               "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
TOLERANCE = 0.005
# A macro row may rise by less than one M4 pitch to put its pins on tracks.
PIN_LIFT = 0.048
# Macros stand on a 0.144 um grid, and back to back they keep at least one
# M4 pitch between them.
MACRO_STEP = 0.144
BACK_GAP = 0.048


# ---- inputs -----------------------------------------------------------------

def read_settings(folder, level):
    settings = {}
    for name in ("common.tcl", f"{level}.tcl"):
        for line in (folder / name).read_text().splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                value = match.group(2)
                settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def read_def(path):
    text = path.read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return [entry.strip() for entry in match.group(1).split(";")] if match else []

    components = {}
    for entry in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = {"master": master, "x": int(x) / scale, "y": int(y) / scale,
                                "orient": DEF_ORIENTS[orient]}
        elif entry.startswith("- "):
            name, master = entry.split()[1:3]
            components[name] = {"master": master, "x": None, "y": None, "orient": None}

    pins = {}
    for entry in section("PINS"):
        if "+ SPECIAL" in entry or not entry.startswith("- "):
            continue
        name = entry.split()[1]
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if layer and place:
            pins[name] = {"layer": layer.group(1), "x": int(place.group(1)) / scale, "y": int(place.group(2)) / scale}
        else:
            pins[name] = {"layer": None, "x": None, "y": None}

    blockages = []
    for entry in section("BLOCKAGES"):
        match = re.match(r"- (LAYER (\w+)|PLACEMENT)(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            box = [int(v) / scale for v in match.groups()[3:]]
            blockages.append({"layer": match.group(2), "soft": "SOFT" in match.group(3), "box": box})

    nets = {}
    for entry in section("NETS"):
        if not entry.startswith("- "):
            continue
        head = entry.split(" + ")[0]
        nets[head.split()[1]] = re.findall(r"\( (\S+) (\S+) \)", head)

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
        x, y, count, step = (int(v) for v in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    return {"die": die, "components": components, "pins": pins, "blockages": blockages, "rows": rows,
            "nets": nets}


def macro_size_and_pin_side(lef):
    text = lef.read_text()
    width, height = (float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())
    xs = []
    for pin in re.finditer(r"PIN (\S+)\s+DIRECTION (\w+) ;\s+USE SIGNAL(.*?)END \1", text, re.S):
        xs += [float(v) for v in re.findall(r"RECT ([\d.]+)", pin.group(3))]
    side = "W" if max(xs) < 0.1 * width else "E" if min(xs) > 0.9 * width else "-"
    return width, height, side


# ---- checks -----------------------------------------------------------------

class Check:
    def __init__(self):
        self.faults = []
        self.passes = 0

    def expect(self, condition, text):
        if condition:
            self.passes += 1
        else:
            self.faults.append(text)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_index(name):
    return int(name.lstrip("M"))


def pin_side(pin, die):
    distances = {"W": pin["x"] - die[0], "E": die[2] - pin["x"], "S": pin["y"] - die[1], "N": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def expected_side(level, name):
    if level == "pfr_slice":
        if name.startswith("out_"):
            return "E"
        return "N"
    if re.match(r"in\d_", name) or name in ("clk", "rst_n"):
        return "W"
    if re.match(r"(out\d|rid|bmp)_", name):
        return "E"
    return "S"


def check_layers(check, settings, limits):
    top = limits["routing"]["top_layer"]
    for key in ("signal_layers", "clock_layers"):
        upper = settings[key].split("-")[-1]
        check.expect(layer_index(upper) <= layer_index(top), f"{key} {settings[key]} goes above {top}")


def check_pins(check, level, design):
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            check.expect(False, f"pin {name} is not placed")
            continue
        side = pin_side(pin, design["die"])
        check.expect(side == expected_side(level, name), f"pin {name} is on side {side}, not {expected_side(level, name)}")


def check_macro_row(check, design, master, lef, pairs, channel, label):
    """Macros stand unturned in lane order from west to east, each with a
    pin channel on its west side. With pairs, odd lanes are mirrored and
    stand back to back with the lane before them."""
    width, height, side = macro_size_and_pin_side(lef)
    macros = sorted(((name, c) for name, c in design["components"].items() if c["master"] == master),
                    key=lambda item: natural_key(item[0]))
    check.expect(len(macros) > 0, f"no {master} in the design")
    placed = [(name, macro) for name, macro in macros if macro["orient"] is not None]
    check.expect(len(placed) == len(macros), f"{len(macros) - len(placed)} {label}s are not placed")
    for index, (name, macro) in enumerate(placed):
        wanted = "E" if pairs and index % 2 == 1 else "W"
        check.expect(macro["orient"] in ("R0", "MY"), f"{label} {name} does not stand unturned ({macro['orient']})")
        check.expect(turn_side(side, macro["orient"]) == wanted,
                     f"{label} {name} has its pins on side {turn_side(side, macro['orient'])}, not {wanted}")
    for (name, left), (_, right) in zip(placed, placed[1:]):
        space = right["x"] - (left["x"] + width)
        if turn_side(side, right["orient"]) == "E":
            check.expect(BACK_GAP - TOLERANCE < space < BACK_GAP + MACRO_STEP,
                         f"{label} {name} and the next do not stand back to back ({space:.3f} um apart)")
        else:
            check.expect(space >= channel - TOLERANCE, f"the pin channel after {label} {name} is {space:.3f} um")
    xs = [macro["x"] for _, macro in placed]
    check.expect(xs == sorted(xs), f"{label}s are not in lane order from west to east")
    ys = [macro["y"] for _, macro in placed]
    check.expect(max(ys, default=0) - min(ys, default=0) < PIN_LIFT, f"{label}s do not stand in one row")
    return [macro for _, macro in placed], width, height


def check_scan(check, settings, design):
    exclude = settings.get("scan_exclude", [])
    plain = [name for name, c in design["components"].items()
             if c["master"].startswith("DFFHQN") and not any(fnmatch.fnmatchcase(name, p) for p in exclude)]
    scan = sum(1 for c in design["components"].values() if c["master"].startswith("SDFH"))
    check.expect(not plain, f"{len(plain)} plain flops left off the scan chains, such as {plain[:3]}")
    check.expect(scan > 0, "no scan flops in the design")
    return scan


# Cells that a chain may pass through on its way to the next scan input
PASSING = re.compile(r"^(BUF|INV|HB)")


def chain_stops(design, net, by_pin):
    """The scan inputs, lockups, block inputs and ports that a chain reaches
    from a net, through buffers and inverters."""
    stops = []
    queue = [net]
    seen = set()
    while queue:
        name = queue.pop()
        if name in seen:
            continue
        seen.add(name)
        for inst, pin in design["nets"].get(name, []):
            master = design["components"].get(inst, {}).get("master", "")
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    stops.append(("port", pin))
            elif master.startswith("SDFH") and pin == "SI":
                stops.append(("flop", inst))
            elif master.startswith("DLL") and pin == "D":
                stops.append(("lockup", inst))
            elif master == "pfr_slice" and pin.startswith("scan_in"):
                stops.append(("block", (inst, pin)))
            elif PASSING.match(master) and pin == "A" and (inst, "Y") in by_pin:
                queue.append(by_pin[(inst, "Y")])
    return stops


def check_chains(check, settings, design):
    by_pin = {}
    for name, pins in design["nets"].items():
        for inst, pin in pins:
            by_pin[(inst, pin)] = name
    exclude = settings.get("scan_exclude", [])
    count = int(settings["scan_chain_count"]) + (1 if settings.get("scan_extra_clock") else 0)
    visited = set()
    lengths = []
    for index in range(count):
        port = f"scan_in[{index}]"
        net = by_pin.get(("PIN", port))
        flops = 0
        blocks = 0
        last = None
        while net is not None:
            stops = chain_stops(design, net, by_pin)
            if len(stops) != 1:
                check.expect(False, f"chain {index} forks or stops after {last or port} ({len(stops)} next stops)")
                break
            kind, stop = stops[0]
            if kind == "port":
                check.expect(stop == f"scan_out[{index}]", f"chain {index} ends on {stop}")
                break
            if kind == "flop":
                check.expect(stop not in visited, f"flop {stop} is on two chains")
                visited.add(stop)
                flops += 1
                last = stop
                net = by_pin.get((stop, "QN"))
            elif kind == "lockup":
                net = by_pin.get((stop, "Q"))
            else:
                inst, pin = stop
                blocks += 1
                net = by_pin.get((inst, pin.replace("scan_in", "scan_out")))
        else:
            check.expect(False, f"chain {index} has no way on after {last or port}")
        check.expect(last is None or not any(fnmatch.fnmatchcase(last, p) for p in exclude),
                     f"chain {index} ends on a synchronizer stage ({last})")
        wanted = len(settings.get("scan_blocks", [])) if index < int(settings["scan_chain_count"]) else 0
        check.expect(blocks == wanted, f"chain {index} passes {blocks} blocks, not {wanted}")
        lengths.append(flops)
    scan = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    check.expect(visited == scan, f"{len(scan - visited)} scan flops are on no chain")
    return lengths


def check_slvt(check, settings, design):
    physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
    cells = [c["master"] for c in design["components"].values()
             if "_ASAP7_75t_" in c["master"] and not physical.match(c["master"])]
    slvt = sum(1 for m in cells if m.endswith("_SL"))
    share = slvt / len(cells) if cells else 0.0
    check.expect(share <= float(settings["slvt_cap"]), f"SLVT share {share:.1%} is over {float(settings['slvt_cap']):.0%}")
    return share


def check_slice(check, settings, design, plan, platform):
    target = float(settings["slice_utilization"])
    utilization = plan["figures"]["utilization"]
    check.expect(abs(utilization - target) <= 0.005, f"starting utilization {utilization:.1%} is not {target:.0%}")

    # The regfiles form one block at the west end, on the south edge
    lef = platform / "lef" / f"{settings['macro_master']}.lef"
    channel = float(settings["macro_channel"])
    macros, width, height = check_macro_row(check, design, settings["macro_master"], lef,
                                            int(settings["macro_pairs"]) == 1, channel, "regfile")
    die = design["die"]
    block_west = min((m["x"] for m in macros), default=die[2])
    block_east = max((m["x"] + width for m in macros), default=die[0])
    check.expect(block_west - die[0] < float(settings["macro_end_gap"]) + channel + MACRO_STEP,
                 f"the regfile block starts {block_west - die[0]:.3f} um from the west edge")
    check.expect(all(-TOLERANCE < m["y"] - die[1] < PIN_LIFT for m in macros), "the regfiles are off the south edge")

    # The column input enters past the block
    inputs = [pin for name, pin in design["pins"].items() if name.startswith("in_") and pin["x"] is not None]
    check.expect(all(pin["x"] > block_east for pin in inputs), "input pins stand over the regfile block")
    return {"utilization": utilization, "block_um": [block_west, block_east]}


def check_top(check, settings, design, plan, platform):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings["aspect_ratio"])
    check.expect(abs(width / height - aspect) / aspect <= 0.01, f"outline {width / height:.3f}:1 is not {aspect}:1")

    # Keep-out
    size = float(settings["keepout_size"])
    centre = (die[0] + float(settings["keepout_x_share"]) * width, die[1] + float(settings["keepout_y_share"]) * height)
    keepout = [centre[0] - size / 2, centre[1] - size / 2, centre[0] + size / 2, centre[1] + size / 2]

    def same(box):
        return all(abs(a - b) <= 0.01 for a, b in zip(box, keepout))

    hard = [b for b in design["blockages"] if b["layer"] is None and not b["soft"]]
    check.expect(any(same(b["box"]) for b in hard), "no placement blockage over the keep-out")
    for layer in settings["keepout_layers"]:
        check.expect(any(b["layer"] == layer and same(b["box"]) for b in design["blockages"]),
                     f"no {layer} routing blockage over the keep-out")
    for x0, y, x1 in design["rows"]:
        if overlaps((x0, y, x1, y + 0.27), keepout):
            check.expect(False, f"a row at y = {y} um runs through the keep-out")
            break

    # Slices
    slices = sorted(((name, c) for name, c in design["components"].items() if c["master"] == settings["block_master"]),
                    key=lambda item: natural_key(item[0]))
    check.expect(len(slices) == int(settings["slice_count"]), f"{len(slices)} slices placed, not {settings['slice_count']}")
    strip_height = plan["figures"]["chip"]["strip"][1]
    for index, (name, block) in enumerate(slices):
        wanted = "R0" if index < len(slices) // 2 else "MX"
        check.expect(block["orient"] == wanted, f"{name} is {block['orient']}, not {wanted}")
    channels = []
    for low, high in ((0, 1), (2, 3)):
        if high < len(slices):
            channel = slices[high][1]["y"] - (slices[low][1]["y"] + strip_height)
            channels.append(channel)
            check.expect(0 < channel <= float(settings["channel_width"]) + TOLERANCE,
                         f"channel between {slices[low][0]} and {slices[high][0]} is {channel:.3f} um")
    band = (slices[1][1]["y"] + strip_height, slices[2][1]["y"]) if len(slices) == 4 else (0, 0)
    check.expect(band[0] < keepout[1] and keepout[3] < band[1], "the keep-out lies outside the band")

    # Bitmap macros stand in the band, east of the keep-out
    lef = platform / "lef" / f"{settings['macro_master']}.lef"
    gap = float(settings["macro_edge_gap"])
    rams, _, ram_height = check_macro_row(check, design, settings["macro_master"], lef,
                                          int(settings["macro_pairs"]) == 1, float(settings["macro_channel"]),
                                          "bitmap macro")
    check.expect(band[1] - band[0] >= ram_height + 2 * gap, f"the band is {band[1] - band[0]:.3f} um high")
    check.expect(all(band[0] + gap - TOLERANCE <= c["y"] and c["y"] + ram_height <= band[1] - gap + TOLERANCE
                     for c in rams), "bitmap macros stand outside the band")
    check.expect(all(c["x"] >= keepout[2] for c in rams), "bitmap macros are not east of the keep-out")

    for name, component in design["components"].items():
        if component["x"] is not None and "_ASAP7_75t_" in component["master"]:
            if keepout[0] <= component["x"] < keepout[2] and keepout[1] <= component["y"] < keepout[3]:
                check.expect(False, f"cell {name} stands in the keep-out")
                break
    return {"aspect": width / height, "channels_um": channels, "band_um": band[1] - band[0], "keepout": keepout}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("pfr_slice", "pfr_top"))
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--plan", required=True, type=pathlib.Path)
    parser.add_argument("--settings", required=True, type=pathlib.Path)
    parser.add_argument("--limits", type=pathlib.Path)
    args = parser.parse_args()

    settings = read_settings(args.settings, args.level)
    limits_file = args.limits or pathlib.Path("signoff") / f"{args.level}.limits.toml"
    limits = tomllib.loads(limits_file.read_text())
    design = read_def(args.def_file)
    plan = json.loads(args.plan.read_text())
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

    check = Check()
    check_layers(check, settings, limits)
    check_pins(check, args.level, design)
    figures = (check_slice if args.level == "pfr_slice" else check_top)(check, settings, design, plan, platform)
    figures["scan_flops"] = check_scan(check, settings, design)
    figures["chain_flops"] = check_chains(check, settings, design)
    figures["slvt_share"] = round(check_slvt(check, settings, design), 4)

    for fault in check.faults:
        print(f"FAIL {args.level}: {fault}")
    print(f"{args.level}: {check.passes} checks met, {len(check.faults)} missed")
    print(json.dumps(figures))
    sys.exit(1 if check.faults else 0)


if __name__ == "__main__":
    main()
