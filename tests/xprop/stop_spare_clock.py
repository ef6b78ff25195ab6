#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stop_spare_clock.py : netlist copy with one spare flop unclocked
# ----------------------------------------------------------------------------

import argparse
import re
import sys

FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\S+)\s+\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
SPARE_FLOP = re.compile(r"^spare_\d+_flop_\d+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    flops = []
    for match in FLOP.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        flops.append((match, pins))
    scan_inputs = {pins.get("SI") for _, pins in flops}

    # Take a spare whose output feeds another flop's scan input, so that its
    # unknown value reaches no scan output while scan_en is low.
    spares = sorted((match.group(2), match, pins) for match, pins in flops
                    if SPARE_FLOP.match(match.group(2)) and pins.get("QN") in scan_inputs)
    if not spares:
        sys.exit(f"no spare flop inside a chain in {args.netlist}")
    name, match, pins = spares[0]

    block = match.group(0)
    pin = re.search(r"\.CLK\(\s*" + re.escape(pins["CLK"]) + r"\s*\)", block)
    block = block[:pin.start()] + ".CLK(1'b0)" + block[pin.end():]

    with open(args.output, "w") as target:
        target.write(text[:match.start()] + block + text[match.end():])
    print(name)


if __name__ == "__main__":
    main()
