#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_cells.py : cells of a synthesized netlist as a Tcl list
# ----------------------------------------------------------------------------
"""Write the cells of a flat gate-level netlist as Tcl for the ECO stage.

The output sets eco_ports (each port bit with its direction) and eco_cells
(each cell as name, master and a dictionary of pin to net). Nets keep their
netlist names, so the stage can tell port bits from the change's own nets.
"""

import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def plain(name: str) -> str:
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def tcl_word(text: str) -> str:
    return "{" + text + "}"


def main() -> None:
    text = open(sys.argv[1]).read()
    body = text[text.index(");") + 2:]
    if re.search(r"^\s*assign\s", body, re.M):
        sys.exit("netlist_cells: assign statements are not expected in the change's netlist")

    ports = []
    for direction, high, low, name in PORT.findall(body):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports.append((f"{name}[{bit}]", direction))
        else:
            ports.append((name, direction))

    cells = []
    for master, name, pins in CELL.findall(body):
        if master in ("input", "output", "wire", "module"):
            continue
        connections = [(pin, plain(net)) for pin, net in PIN.findall(pins)]
        if not connections:
            sys.exit(f"netlist_cells: no pins read for {name}")
        cells.append((plain(name), master, connections))
    if not cells:
        sys.exit("netlist_cells: no cells read")

    print(f"# {len(cells)} cells from {sys.argv[1]}")
    print("set eco_ports {")
    for name, direction in ports:
        print(f"  {tcl_word(name)} {direction}")
    print("}")
    print("set eco_cells {")
    for name, master, connections in cells:
        pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in connections)
        print(f"  {{{tcl_word(name)} {master} {{{pins}}}}}")
    print("}")


if __name__ == "__main__":
    main()
