#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mark_islands.py : draws the spare islands onto a layout picture
# ----------------------------------------------------------------------------
"""Print ImageMagick draw arguments that frame every island of a level.

An island is a few microns wide, a few pixels in a whole-die picture, so
each frame is drawn at least 24 pixels across around the island's centre.
"""

import argparse
import json


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("islands")
    parser.add_argument("--resolution", type=float, required=True, help="um per pixel")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    args = parser.parse_args()

    with open(args.islands) as handle:
        islands = json.load(handle)["islands"]
    half = 12
    for island in islands:
        x, y = island["centre"]
        column = x / args.resolution
        row = (args.height - y) / args.resolution
        print(f"-draw 'rectangle {column - half:.0f},{row - half:.0f} {column + half:.0f},{row + half:.0f}'")


if __name__ == "__main__":
    main()
