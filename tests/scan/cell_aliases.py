#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_aliases.py : LVT and SLVT cell wrappers around RVT models
# ----------------------------------------------------------------------------

import argparse
import re
import sys

SUFFIX = re.compile(r"^([A-Za-z0-9_]+_ASAP7_75t_)(L|SL)$")
CELL_USE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(?:L|SL))\s", re.MULTILINE)
MODULE = re.compile(r"^module\s+([A-Za-z0-9_]+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.MULTILINE | re.DOTALL)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.MULTILINE)


def read_models(paths):
    ports = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in MODULE.finditer(text):
            name, header, body = match.groups()
            directions = {}
            for kind, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = kind
            order = [port.strip() for port in header.split(",") if port.strip()]
            ports[name] = [(port, directions[port]) for port in order]
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    used = set()
    for path in args.netlists:
        with open(path) as source:
            used.update(CELL_USE.findall(source.read()))
    models = read_models(args.model)

    # The kit models RVT cells alone, so every other flavour instantiates
    # its RVT twin under its own name.
    lines = []
    missing = []
    for cell in sorted(used):
        base = SUFFIX.match(cell).group(1) + "R"
        if base not in models:
            missing.append(cell)
            continue
        pins = models[base]
        lines.append(f"module {cell} ({', '.join(pin for pin, _ in pins)});")
        for pin, kind in pins:
            lines.append(f"  {kind} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin, _ in pins)
        lines.append(f"  {base} u_model ({connections});")
        lines.append("endmodule")
        lines.append("")

    if missing:
        sys.exit("no RVT model for: " + " ".join(missing))
    with open(args.output, "w") as target:
        target.write("\n".join(lines))
    print(f"{len(used)} cell wrappers written to {args.output}")


if __name__ == "__main__":
    main()
