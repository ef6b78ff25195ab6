#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_gate.py : netlist copy with one gate of another function
# ----------------------------------------------------------------------------
"""Copy a structural netlist with one two-input gate swapped for its dual.

Usage: break_gate.py IN.v OUT.v

The gate is the first AND, OR, NAND or NOR that an output port of the top
module reaches back through buffers and inverters, with the ports taken in
their declared order. Outputs that were turned into wires are not ports, so
a copy without its scan outputs never has a scan path broken.
"""

import re
import sys

DUALS = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2"}

# Drives that the kit has for both gates of a pair
DRIVES = {
    "AND2": {"x2", "x4", "x6"},
    "OR2": {"x2", "x4", "x6"},
    "NAND2": {"x1", "x1p5", "x2", "xp33", "xp67"},
    "NOR2": {"x1", "x1p5", "x2", "xp33", "xp67"},
}

CELL = re.compile(r"^(AND2|OR2|NAND2|NOR2)(x\w+?)(_ASAP7_75t_\w+)$")
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(((?:\\\S+ |[^()])*)\)")
OUTPUT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
PASSING = re.compile(r"^(BUF|HB|INV)")


def dual(cell):
    found = CELL.match(cell)
    if not found:
        return None
    kind, drive, suffix = found.groups()
    if drive not in DRIVES[kind]:
        return None
    return DUALS[kind] + drive + suffix


def outputs(text):
    names = []
    for found in OUTPUT.finditer(text):
        high, low, name = found.groups()
        if high is None:
            names.append(name)
        else:
            first, last = sorted((int(high), int(low)))
            names.extend(f"{name}[{bit}]" for bit in range(first, last + 1))
    return names


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    # Driver of every net
    driver = {}
    for found in INSTANCE.finditer(text):
        cell, name = found.group(1), found.group(2).strip()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(found.group(3))}
        if "Y" in pins:
            driver[pins["Y"]] = (cell, name, pins, found.start(1))

    for port in outputs(text):
        net = port
        while net in driver and PASSING.match(driver[net][0]) and "A" in driver[net][2]:
            net = driver[net][2]["A"]
        if net not in driver:
            continue
        cell, name, pins, position = driver[net]
        swapped = dual(cell)
        if swapped is None:
            continue
        with open(target, "w") as handle:
            handle.write(text[:position] + swapped + text[position + len(cell):])
        print(f"break_gate: {name} {cell} made {swapped}, reaching {port}")
        return

    sys.exit("break_gate: no output reaches a two-input gate that has a dual")


if __name__ == "__main__":
    main()
