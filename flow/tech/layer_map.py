#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layer_map.py : GDS layer map taken from the kit's KLayout technology
# ----------------------------------------------------------------------------
import argparse
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree


def read_map(technology):
    root = ElementTree.parse(technology).getroot()
    text = root.findtext("./reader-options/lefdef/layer-map")
    if not text:
        sys.exit(f"{technology}: no LEF/DEF layer map")
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)
    return [(name, int(layer), int(datatype)) for name, layer, datatype in entries]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("technology", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    rows = []
    for name, layer, datatype in read_map(args.technology):
        base, _, purpose = name.partition(".")
        rows.append(f"{base:<10} {purpose or 'NET':<6} {layer:>4} {datatype:>4}")

    text = "\n".join(rows) + "\n"
    if not args.output.exists() or args.output.read_text() != text:
        args.output.write_text(text)


if __name__ == "__main__":
    main()
