#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tie_pins.py : netlist copy with instance input pins tied low
# ----------------------------------------------------------------------------
"""Copy a netlist and tie one input pin of every instance of a module to 0.

Usage: tie_pins.py MODULE PIN BOXES IN.v OUT.v

BOXES is the port list that the reference writer gives its black boxes, from
which the width of PIN is taken. The pin is connected to a constant in every
instance, so both designs of a check can be treated alike.
"""

import re
import sys


def pin_width(boxes, module, pin):
    found = re.search(r"module\s+" + re.escape(module) + r"\s*\(.*?\);(.*?)endmodule", boxes, re.S)
    if not found:
        sys.exit(f"tie_pins: no box {module}")
    declaration = re.search(r"\binput\s*(?:\[(\d+):(\d+)\])?\s*" + re.escape(pin) + r"\s*;", found.group(1))
    if not declaration:
        sys.exit(f"tie_pins: {module} has no input {pin}")
    if declaration.group(1) is None:
        return 1
    return abs(int(declaration.group(1)) - int(declaration.group(2))) + 1


def connection_end(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    sys.exit("tie_pins: unbalanced connection")


def tie(text, module, pin, width):
    instance = re.compile(r"^\s*" + re.escape(module) + r"\s+(\\?\S+)\s*\(", re.M)
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(")
    constant = f".{pin}({width}'b{'0' * width})"
    pieces = []
    position = 0
    names = []
    for match in instance.finditer(text):
        if match.start() < position:
            continue
        body_end = connection_end(text, match.end() - 1)
        pin_match = connection.search(text, match.end(), body_end)
        if not pin_match:
            sys.exit(f"tie_pins: {match.group(1)} has no connection of {pin}")
        pin_end = connection_end(text, pin_match.end() - 1)
        pieces.append(text[position:pin_match.start()])
        pieces.append(constant)
        position = pin_end
        names.append(match.group(1))
    if not names:
        sys.exit(f"tie_pins: no instance of {module}")
    pieces.append(text[position:])
    return "".join(pieces), names


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    module, pin, boxes, source, target = sys.argv[1:]
    with open(boxes) as handle:
        width = pin_width(handle.read(), module, pin)
    with open(source) as handle:
        text, names = tie(handle.read(), module, pin, width)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"tie_pins: {pin} tied low on {' '.join(names)}")


if __name__ == "__main__":
    main()
