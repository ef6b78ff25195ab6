#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_chain.py : netlist copy with one scan flop looped
# ----------------------------------------------------------------------------

import argparse
import re
import sys

FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\S+)\s+\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--pair", type=int, default=500)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    flops = []
    for match in FLOP.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        flops.append((match, pins))
    by_output = {pins["QN"]: (match, pins) for match, pins in flops if pins.get("QN")}

    # Pairs where one flop feeds the next one's scan input directly
    pairs = [(by_output[pins["SI"]], (match, pins)) for match, pins in flops if pins.get("SI") in by_output]
    if len(pairs) <= args.pair:
        sys.exit(f"only {len(pairs)} directly linked flop pairs in {args.netlist}")
    (first, first_pins), (second, second_pins) = pairs[args.pair]

    # The first flop's scan input is tied to its own output, so it leaves the
    # chain as a loop, and the second flop takes over its predecessor.
    edits = [
        (first, first_pins["SI"], first_pins["QN"]),
        (second, second_pins["SI"], first_pins["SI"]),
    ]
    pieces = []
    position = 0
    for match, old, new in sorted(edits, key=lambda edit: edit[0].start()):
        block = match.group(0)
        pin = re.search(r"\.SI\(\s*" + re.escape(old) + r"\s*\)", block)
        pieces.append(text[position:match.start()])
        pieces.append(block[:pin.start()] + f".SI({new} )" + block[pin.end():])
        position = match.end()
    pieces.append(text[position:])

    with open(args.output, "w") as target:
        target.write("".join(pieces))
    print(f"looped {first.group(2)} and linked {second.group(2)} past it")


if __name__ == "__main__":
    main()
