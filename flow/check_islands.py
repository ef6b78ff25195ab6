#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_islands.py : spare-cell islands held to their placement rules
# ----------------------------------------------------------------------------
import argparse
import json
import math
import os
import pathlib
import re
import sys

# ---- rules ------------------------------------------------------------------
RULE_RADIUS = 50.0
RULE_SHARE = (0.01, 0.03)
RULE_ISLANDS = {"pfr_slice": 16, "pfr_top": 10}

KIT_LEFS = [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
MACRO = re.compile(r"^(fakeram|fakeregfile|pfr_slice$)")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
PASSING = re.compile(r"^(BUF|INV|HB|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SUPPLY_PINS = {"VDD", "VSS"}
# The kit's LEF gives a direction for few pins, so outputs go by name.
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
ROTATED = {"E", "W", "FE", "FW"}
# The islands file may give OpenDB's names for the DEF orientations
DEF_ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
               "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}
BIN = 10.0
LISTED_FAR_CELLS = 10


class Faults:
    def __init__(self):
        self.items = []

    def add(self, kind, text):
        self.items.append((kind, text))

    def summary(self):
        counts = {}
        for kind, _ in self.items:
            counts[kind] = counts.get(kind, 0) + 1
        return ", ".join(f"{kind} ({count})" for kind, count in counts.items())


# ---- kit cells --------------------------------------------------------------

def read_lefs(paths, faults):
    sizes, pins = {}, {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            faults.add("input", f"{path} cannot be read ({error.strerror})")
            continue
        with handle:
            macro = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = []
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and words[1] not in SUPPLY_PINS:
                    pins[macro].append(words[1])
                elif words == ["END", macro]:
                    macro = None
    if not sizes:
        faults.add("input", "no cell sizes in the kit LEF files")
    return sizes, pins


# ---- islands ----------------------------------------------------------------

def read_islands(path, level, faults):
    try:
        data = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        faults.add("input", f"islands file {path} cannot be read ({getattr(error, 'strerror', None) or error})")
        return None
    try:
        if data["level"] != level:
            faults.add("input", f"islands file {path} is for {data['level']}, not {level}")
        islands = []
        for island in data["islands"]:
            cells = [{"name": cell["name"], "master": cell["master"], "kind": cell["kind"],
                      "x": float(cell["x"]), "y": float(cell["y"]),
                      "orient": DEF_ORIENTS.get(cell["orient"], cell["orient"]),
                      "domain": cell.get("domain"), "type": cell.get("type")} for cell in island["cells"]]
            islands.append({"name": island["name"], "role": island.get("role", "-"),
                            "box": [float(value) for value in island["box"]],
                            "centre": [float(value) for value in island["centre"]],
                            "tie_hi": island["tie_hi"], "tie_lo": island["tie_lo"], "cells": cells})
        return {"radius": float(data["radius_um"]), "min_islands": int(data["min_islands"]),
                "share": [float(value) for value in data["share"]], "scan_enable": data["scan_enable_port"],
                "islands": islands}
    except (KeyError, TypeError, ValueError) as error:
        faults.add("input", f"islands file {path} cannot be parsed ({type(error).__name__} {error})")
        return None


def check_limits(spec, level, faults):
    if spec["radius"] > RULE_RADIUS:
        faults.add("limits", f"islands file radius {spec['radius']} um is above the rule's {RULE_RADIUS} um")
    if spec["min_islands"] < RULE_ISLANDS[level]:
        faults.add("limits", f"islands file minimum {spec['min_islands']} islands is below the rule's "
                   f"{RULE_ISLANDS[level]}")
    low, high = spec["share"]
    if low < RULE_SHARE[0] or high > RULE_SHARE[1]:
        faults.add("limits", f"islands file share {low:.2%} to {high:.2%} is wider than the rule's "
                   f"{RULE_SHARE[0]:.0%} to {RULE_SHARE[1]:.0%}")


# ---- distance ---------------------------------------------------------------

def box_distance(box, x, y):
    dx = box[0] - x if x < box[0] else (x - box[2] if x > box[2] else 0.0)
    dy = box[1] - y if y < box[1] else (y - box[3] if y > box[3] else 0.0)
    return math.hypot(dx, dy)


class Distance:
    """Nearest island of each cell centre. Cells are binned, and a bin keeps
    only the islands that can be nearest to some point in it, with a bound on
    that distance. A cell in a bin whose bound is within both the radius and
    the largest distance so far cannot change the result and is passed over."""

    def __init__(self, islands, radius):
        self.boxes = [(island["box"], index) for index, island in enumerate(islands)]
        self.radius = radius
        self.bins = {}
        self.worst = -1.0
        self.worst_cell = None
        self.worst_island = None
        self.far = 0
        self.far_cells = []

    def candidates(self, key):
        left, bottom = key[0] * BIN, key[1] * BIN
        corners = [(left, bottom), (left + BIN, bottom), (left, bottom + BIN), (left + BIN, bottom + BIN)]
        bound = min(max(box_distance(box, x, y) for x, y in corners) for box, _ in self.boxes)
        near = []
        for box, index in self.boxes:
            gap_x = max(box[0] - left - BIN, left - box[2], 0.0)
            gap_y = max(box[1] - bottom - BIN, bottom - box[3], 0.0)
            if math.hypot(gap_x, gap_y) <= bound + 1e-9:
                near.append((box[0], box[1], box[2], box[3], index))
        self.bins[key] = (bound, near)
        return bound, near

    def add(self, name, x, y):
        if not self.boxes:
            return
        key = (int(x // BIN), int(y // BIN))
        entry = self.bins.get(key) or self.candidates(key)
        if entry[0] <= self.worst and entry[0] <= self.radius:
            return
        best = math.inf
        which = None
        for left, bottom, right, top, index in entry[1]:
            dx = left - x if x < left else (x - right if x > right else 0.0)
            dy = bottom - y if y < bottom else (y - top if y > top else 0.0)
            squared = dx * dx + dy * dy
            if squared < best:
                best, which = squared, index
        distance = math.sqrt(best)
        if distance > self.worst:
            self.worst, self.worst_cell, self.worst_island = distance, name, which
        if distance > self.radius:
            self.far += 1
            if len(self.far_cells) < LISTED_FAR_CELLS:
                self.far_cells.append((name, distance, which))


# ---- layout -----------------------------------------------------------------

class Design:
    def __init__(self):
        self.scale = None
        self.masters = {}
        self.spares = {}
        self.ports = {}
        self.net_pins = {}
        self.pin_net = {}
        self.standard = 0
        self.logic = 0
        self.unplaced = []
        self.unknown = {}
        self.sections = set()

    # A net's source, preferring a kit cell's output or an input port. A
    # block pin's direction is not known, so it is the source only when the
    # net has no other.
    def source(self, net):
        block = None
        for inst, pin in self.net_pins.get(net, ()):
            if inst == "PIN":
                if self.ports.get(pin) in ("INPUT", "INOUT"):
                    return inst, pin
            elif MACRO.match(self.masters.get(inst, "")):
                block = block or (inst, pin)
            elif pin in OUTPUT_PINS:
                return inst, pin
        return block

    # Source of a net through buffers and inverters, with the inverters passed
    def trace_back(self, net):
        seen = set()
        inversions = 0
        while net is not None and net not in seen:
            seen.add(net)
            source = self.source(net)
            if source is None:
                return None, net, inversions
            inst, pin = source
            master = self.masters.get(inst, "")
            if inst != "PIN" and pin == "Y" and PASSING.match(master):
                inversions += bool(INVERTER.match(master))
                net = self.pin_net.get((inst, "A"))
                continue
            return source, net, inversions
        return None, net, inversions

    def trace_forward(self, net):
        stops = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.net_pins.get(net, ()):
                master = self.masters.get(inst, "")
                if inst != "PIN" and pin == "A" and PASSING.match(master):
                    queue.append((self.pin_net.get((inst, "Y")), inversions + bool(INVERTER.match(master))))
                else:
                    stops.append((inst, pin, master, inversions))
        return stops


def classify(master, sizes):
    if MACRO.match(master):
        return "macro", None
    return ("physical" if master.startswith(PHYSICAL) else "logic"), sizes.get(master)


def read_components(lines, design, spare_names, sizes, distance, faults):
    scale = design.scale or 1000
    kinds = {}
    pending = ""
    for line in lines:
        if pending or not line.endswith(";\n"):
            if line.startswith("END COMPONENTS"):
                return True
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            line, pending = pending, ""
        words = line.split()
        if len(words) < 3 or words[0] != "-":
            faults.add("input", f"DEF component entry cannot be parsed: {' '.join(words)[:80]}")
            continue
        name, master = words[1], words[2]
        if "(" in words:
            at = words.index("(")
            try:
                status, x, y, orient = words[at - 1], int(words[at + 1]), int(words[at + 2]), words[at + 4]
            except (IndexError, ValueError):
                faults.add("input", f"DEF component {name} has no readable placement")
                continue
        else:
            status, x, y, orient = "UNPLACED", None, None, None
        if name in spare_names:
            design.spares[name] = (master, status, x, y, orient)
        kind = kinds.get(master)
        if kind is None:
            kind = kinds[master] = classify(master, sizes)
        category, size = kind
        if category == "macro":
            design.masters[name] = master
            continue
        design.standard += 1
        if category == "logic":
            design.logic += 1
            design.masters[name] = master
        if x is None:
            design.unplaced.append(name)
        elif size is None:
            design.unknown[master] = design.unknown.get(master, 0) + 1
        elif orient in ROTATED:
            distance.add(name, x / scale + size[1] / 2, y / scale + size[0] / 2)
        else:
            distance.add(name, x / scale + size[0] / 2, y / scale + size[1] / 2)
    return False


def read_pins(lines, design):
    current = None
    for line in lines:
        if line.startswith("END PINS"):
            return True
        text = line.lstrip()
        if text.startswith("- "):
            current = text.split(None, 2)[1]
        if current is not None and "DIRECTION" in text:
            words = text.split()
            design.ports[current] = words[words.index("DIRECTION") + 1]
    return False


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_nets(lines, design):
    net = None
    for line in lines:
        text = line.lstrip()
        if text.startswith("- "):
            words = text.split(None, 2)
            net = words[1]
            design.net_pins.setdefault(net, [])
            text = words[2] if len(words) > 2 else ""
        elif net is None:
            if line.startswith("END NETS"):
                return True
            continue
        end = len(text)
        for mark in ("+", ";"):
            at = text.find(mark)
            if at >= 0:
                end = min(end, at)
        pins = design.net_pins[net]
        for inst, pin in CONNECTION.findall(text[:end]):
            pins.append((inst, pin))
            design.pin_net[(inst, pin)] = net
        if end < len(text):
            net = None
    return False


def read_def(path, spare_names, sizes, distance, faults):
    design = Design()
    try:
        handle = open(path, buffering=1 << 20)
    except OSError as error:
        faults.add("input", f"DEF {path} cannot be read ({error.strerror})")
        return None
    with handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design.scale = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                if read_components(lines, design, spare_names, sizes, distance, faults):
                    design.sections.add("COMPONENTS")
            elif line.startswith("PINS "):
                if read_pins(lines, design):
                    design.sections.add("PINS")
            elif line.startswith("NETS "):
                if read_nets(lines, design):
                    design.sections.add("NETS")
            elif line.startswith("SPECIALNETS "):
                for line in lines:
                    if line.startswith("END SPECIALNETS"):
                        break
    if design.scale is None:
        faults.add("input", f"DEF {path} has no UNITS line")
        design.scale = 1000
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in design.sections:
            faults.add("input", f"DEF {path} has no complete {section} section")
    for master, count in sorted(design.unknown.items()):
        faults.add("input", f"{master} ({count} cells) is in none of the kit LEF files, so its cells have no centre")
    if design.unplaced:
        faults.add("distance", f"{len(design.unplaced)} standard cells are unplaced, {design.unplaced[0]} first")
    return design


def read_spares_report(path, faults):
    try:
        text = path.read_text()
    except OSError as error:
        faults.add("input", f"spares report {path} cannot be read ({error.strerror})")
        return None
    clocks = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) < 2:
            faults.add("input", f"spares report {path} line {number} cannot be parsed")
            continue
        clocks[words[0].replace("\\", "")] = "".join(words[1:])
    return clocks


# ---- spares -----------------------------------------------------------------

def check_placement(spec, design, faults):
    scale = design.scale
    for island in spec["islands"]:
        for cell in island["cells"]:
            name = cell["name"]
            if cell["master"].endswith("_SL"):
                faults.add("spare SLVT", f"{name} is listed as {cell['master']}")
            found = design.spares.get(name)
            if found is None:
                faults.add("spare missing", f"{name} of {island['name']} is not in the DEF")
                continue
            master, status, x, y, orient = found
            if master != cell["master"]:
                faults.add("spare resized", f"{name} is {master}, listed as {cell['master']}")
                if master.endswith("_SL"):
                    faults.add("spare SLVT", f"{name} is {master}")
            if x is None:
                faults.add("spare moved", f"{name} is unplaced")
                continue
            listed = (round(cell["x"] * scale), round(cell["y"] * scale), cell["orient"])
            if (x, y, orient) != listed:
                faults.add("spare moved", f"{name} is at ({x / scale:.3f}, {y / scale:.3f}) {orient}, "
                           f"listed at ({cell['x']:.3f}, {cell['y']:.3f}) {cell['orient']}")
            # OpenDB writes a locked instance as FIXED, since DEF has no LOCKED.
            if status not in ("FIXED", "LOCKED"):
                faults.add("spare not locked", f"{name} is {status}")


def cell_pins(cell, design, pins):
    master = design.spares.get(cell["name"], (cell["master"],))[0]
    listed = pins.get(master) or pins.get(cell["master"])
    if listed is None:
        listed = sorted({pin for inst, pin in design.pin_net if inst == cell["name"]})
    return listed


def check_ties(island, design, pins, faults):
    hi_net = design.pin_net.get((island["tie_hi"], "H"))
    lo_net = design.pin_net.get((island["tie_lo"], "L"))
    listed = {cell["name"] for cell in island["cells"]}
    for tie, net, label in ((island["tie_hi"], hi_net, "tie-high"), (island["tie_lo"], lo_net, "tie-low")):
        if tie not in listed:
            faults.add("tie wiring", f"{tie} {label} cell is not among the cells of {island['name']}")
        if net is None:
            faults.add("tie wiring", f"{tie} {label} output of {island['name']} is on no net")
    allowed = set()
    for cell in island["cells"]:
        if cell["kind"] == "gate":
            allowed.update((cell["name"], pin) for pin in cell_pins(cell, design, pins) if pin not in OUTPUT_PINS)
        elif cell["kind"] == "flop":
            allowed.add((cell["name"], "D"))
    for tie, net, pin in ((island["tie_hi"], hi_net, "H"), (island["tie_lo"], lo_net, "L")):
        if net is None:
            continue
        for load in design.net_pins.get(net, ()):
            if load != (tie, pin) and load not in allowed:
                faults.add("tie wiring", f"{tie} net {net} reaches {load[0]} {load[1]}, "
                           f"not a spare input of {island['name']}")
    return hi_net, lo_net


def check_gate(cell, ties, design, pins, faults):
    name = cell["name"]
    for pin in cell_pins(cell, design, pins):
        net = design.pin_net.get((name, pin))
        if pin in OUTPUT_PINS:
            if net is not None:
                faults.add("gate output connected", f"{name} {pin} is on net {net}")
        elif net is None:
            faults.add("tie wiring", f"{name} {pin} is open")
        elif net not in ties:
            faults.add("tie wiring", f"{name} {pin} is on net {net}, not on its island's ties")


# Used gate inputs on nets, an output driving
def check_used_gate(cell, design, pins, faults):
    name = cell["name"]
    driving = False
    for pin in cell_pins(cell, design, pins):
        net = design.pin_net.get((name, pin))
        if pin in OUTPUT_PINS:
            driving = driving or net is not None
        elif net is None:
            faults.add("used spare input open", f"{name} {pin} is open")
    if not driving:
        faults.add("used spare idle", f"{name} drives no net")


def read_used(path, spare_names, faults):
    try:
        names = path.read_text().split()
    except OSError as error:
        faults.add("input", f"used spare list {path} cannot be read ({error.strerror})")
        return set()
    for name in names:
        if name not in spare_names:
            faults.add("input", f"used spare {name} is in no island")
    return set(names)


def connections(cell, design, pins):
    name = cell["name"]
    return ", ".join(f"{pin} {design.pin_net.get((name, pin)) or '-'}" for pin in cell_pins(cell, design, pins))


def describe(source, last, inversions=0):
    if source is not None:
        return f"{source[0]} {source[1]}" + (" through an odd number of inverters" if inversions % 2 else "")
    return f"nothing on net {last}" if last is not None else "nothing, the pin is open"


def check_flop(cell, lo_net, scan_enable, design, faults, used=False):
    name = cell["name"]
    net = design.pin_net.get((name, "D"))
    if used:
        if net is None or net == lo_net:
            faults.add("used spare idle", f"{name} D is on {net or 'no net'}, not on new logic")
    elif lo_net is None or net != lo_net:
        faults.add("flop D", f"{name} D is on {net or 'no net'}, not on its island's tie-low net")

    # A spare flop is a plain leaf of its domain's tree: only clock buffers
    # and inverters, in even numbers, between it and the clock port.
    domain = cell["domain"]
    source, last, inversions = design.trace_back(design.pin_net.get((name, "CLK")))
    if source is not None and source[0] != "PIN" and CLOCK_GATE.match(design.masters.get(source[0], "")):
        faults.add("flop clock gated", f"{name} CLK hangs behind clock gate {source[0]}")
    elif source != ("PIN", domain) or inversions % 2:
        faults.add("flop clock", f"{name} CLK is reached from {describe(source, last, inversions)}, "
                   f"not from port {domain}")

    # Repair buffers a net with inverter pairs as well as buffers, so a scan
    # path may pass inverters in even numbers.
    source, last, inversions = design.trace_back(design.pin_net.get((name, "SE")))
    if source != ("PIN", scan_enable) or inversions % 2:
        faults.add("flop scan enable", f"{name} SE is reached from {describe(source, last, inversions)}, "
                   f"not from port {scan_enable}")

    source, last, inversions = design.trace_back(design.pin_net.get((name, "SI")))
    chained = False
    if source is not None and inversions % 2 == 0:
        inst, pin = source
        master = design.masters.get(inst, "")
        chained = ((inst == "PIN" and pin.startswith("scan_in"))
                   or (inst != name and pin == "QN" and SCAN_FLOP.match(master))
                   or (pin == "Q" and LOCKUP.match(master))
                   or (MACRO.match(master) and pin.startswith("scan_out")))
    if not chained:
        faults.add("flop scan input", f"{name} SI is driven from {describe(source, last, inversions)}, "
                   "not from a chain")

    net = design.pin_net.get((name, "QN"))
    stops = design.trace_forward(net) if net is not None else []
    if not any(inversions % 2 == 0
               and ((inst == "PIN" and pin.startswith("scan_out"))
                    or (inst != name and pin == "SI" and SCAN_FLOP.match(master))
                    or (pin == "D" and LOCKUP.match(master))
                    or (MACRO.match(master) and pin.startswith("scan_in")))
               for inst, pin, master, inversions in stops):
        faults.add("flop scan output", f"{name} QN reaches no scan input, lockup or scan output")


def check_report(spec, clocks, report, faults):
    if clocks is None:
        return
    for island in spec["islands"]:
        for cell in island["cells"]:
            if cell["kind"] != "flop":
                continue
            found = clocks.get(cell["name"])
            if found is None:
                faults.add("flop not in report", f"{cell['name']} is not in {report}")
            elif found == "-":
                faults.add("flop untimed", f"{cell['name']} has no clock in {report}")


# ---- table ------------------------------------------------------------------

def contents(island):
    counts = {}
    domains = set()
    for cell in island["cells"]:
        if cell["kind"] == "flop":
            label = "flop"
            domains.add(str(cell["domain"]))
        else:
            label = cell["type"] or re.sub(r"x[p\d].*$", "", KIT_SUFFIX.sub("", cell["master"])).lower()
        counts[label] = counts.get(label, 0) + 1
    parts = [f"{label} {count}" + (f" ({', '.join(sorted(domains))})" if label == "flop" else "")
             for label, count in counts.items()]
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=tuple(RULE_ISLANDS))
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--islands", required=True, type=pathlib.Path)
    parser.add_argument("--spares-report", required=True, type=pathlib.Path)
    parser.add_argument("--lef", action="append", type=pathlib.Path)
    parser.add_argument("--radius", type=float)
    parser.add_argument("--min-islands", type=int)
    parser.add_argument("--used", type=pathlib.Path, help="spares taken by a metal change, one a line")
    args = parser.parse_args()

    faults = Faults()
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    sizes, pins = read_lefs(args.lef or [kit / name for name in KIT_LEFS], faults)
    spec = read_islands(args.islands, args.level, faults)
    if spec is None:
        spec = {"radius": RULE_RADIUS, "min_islands": RULE_ISLANDS[args.level], "share": list(RULE_SHARE),
                "scan_enable": None, "islands": []}
    else:
        check_limits(spec, args.level, faults)
    radius = args.radius if args.radius is not None else spec["radius"]
    min_islands = args.min_islands if args.min_islands is not None else spec["min_islands"]
    clocks = read_spares_report(args.spares_report, faults)

    spare_names = {cell["name"] for island in spec["islands"] for cell in island["cells"]}
    used = read_used(args.used, spare_names, faults) if args.used else set()
    distance = Distance(spec["islands"], radius)
    design = read_def(args.def_file, spare_names, sizes, distance, faults)

    # ---- checks
    if design is not None:
        check_placement(spec, design, faults)
        for island in spec["islands"]:
            hi_net, lo_net = check_ties(island, design, pins, faults)
            ties = {net for net in (hi_net, lo_net) if net is not None}
            for cell in island["cells"]:
                if cell["kind"] == "gate" and cell["name"] in used:
                    check_used_gate(cell, design, pins, faults)
                elif cell["kind"] == "gate":
                    check_gate(cell, ties, design, pins, faults)
                elif cell["kind"] == "flop":
                    check_flop(cell, lo_net, spec["scan_enable"], design, faults, cell["name"] in used)
                elif cell["name"] in used:
                    faults.add("used spare idle", f"{cell['name']} is a tie cell")
                elif cell["kind"] != "tie":
                    faults.add("input", f"{cell['name']} has unknown kind {cell['kind']}")
    check_report(spec, clocks, args.spares_report, faults)

    islands = spec["islands"]
    spares = len(spare_names)
    logic = design.logic if design else 0
    share = spares / logic if logic else 0.0
    low, high = spec["share"]
    if len(islands) < min_islands:
        faults.add("island count", f"{len(islands)} islands, below the minimum of {min_islands}")
    if design is not None and not low <= share <= high:
        faults.add("spare share", f"{spares} spares are {share:.2%} of {logic} cells, outside {low:.0%} to {high:.0%}")
    if design is not None and not islands:
        faults.add("distance", f"no islands, so none of {design.standard} standard cells is within {radius} um")
    for name, far, index in distance.far_cells:
        faults.add("distance", f"{name} is {far:.3f} um from the nearest island, {islands[index]['name']}")
    if distance.far > len(distance.far_cells):
        faults.add("distance", f"{distance.far - len(distance.far_cells)} more standard cells lie farther than "
                   f"{radius} um from every island")

    # ---- table
    name_width = max([12] + [len(island["name"]) for island in islands])
    role_width = max([12] + [len(island["role"]) for island in islands])
    print(f"{'island':<{name_width}} {'role':<{role_width}} {'centre x':>9} {'centre y':>9} {'cells':>5}  contents")
    for island in islands:
        print(f"{island['name']:<{name_width}} {island['role']:<{role_width}} {island['centre'][0]:>9.3f} "
              f"{island['centre'][1]:>9.3f} {len(island['cells']):>5}  {contents(island)}")
    print()
    if distance.worst_cell is not None:
        print(f"largest distance   {distance.worst:.3f} um, {distance.worst_cell} to "
              f"{islands[distance.worst_island]['name']} (limit {radius} um, from cell centres by kit LEF size)")
    else:
        print("largest distance   none measured")
    print(f"islands            {len(islands)} (at least {min_islands})")
    print(f"spares             {spares} of {logic} standard cells without fill, tap and decap, {share:.2%} "
          f"({low:.0%} to {high:.0%})")
    if design is not None:
        print(f"standard cells     {design.standard} with fill, tap and decap")
    if args.used:
        print(f"used spares        {len(used)}, with their nets")
        used_cells = [(island["name"], cell) for island in islands for cell in island["cells"]
                      if cell["name"] in used]
        width = max([len(cell["name"]) for _, cell in used_cells] + [4])
        for island_name, cell in used_cells:
            pin_nets = connections(cell, design, pins) if design is not None else "-"
            print(f"    {cell['name']:<{width}}  {island_name:<{name_width}}  {pin_nets}")

    for kind, text in faults.items:
        print(f"  {kind}: {text}")
    if faults.items:
        print(f"island-check {args.level}: FAIL, {faults.summary()}")
        sys.exit(1)
    print(f"island-check {args.level}: PASS, {len(islands)} islands, {spares} spares ({share:.2%})"
          + (f", {len(used)} used" if args.used else "") + f", largest distance {distance.worst:.1f} um")


if __name__ == "__main__":
    main()
