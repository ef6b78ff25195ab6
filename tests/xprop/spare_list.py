#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_list.py : spare flip-flop module for the X-propagation bench
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

MODULE = re.compile(r"^module\s+(\S+)\s*\(.*?^endmodule", re.MULTILINE | re.DOTALL)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
SPARE_FLOP = re.compile(r"^spare_\d+_flop_\d+$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_]\w*$")


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in MODULE.finditer(text):
            modules[match.group(1)] = match.group(0)
    return modules


def path_name(name):
    return name if SIMPLE_NAME.match(name) else name + " "


# Instance path of every spare flop below a module
def spare_flops(modules, module, prefix, used):
    found = []
    for cell, name, pins in INSTANCE.findall(modules[module]):
        if cell in modules:
            found += spare_flops(modules, cell, prefix + [name], used)
        elif name in used.get(module, ()):
            continue
        elif SPARE_FLOP.match(name):
            if "QN" not in dict(PIN.findall(pins)):
                sys.exit(f"spare flop {'.'.join(prefix + [name])} ({cell}) has no QN pin")
            found.append(prefix + [name])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--scope", required=True, help="hierarchical path of its instance in the bench")
    parser.add_argument("--output", required=True)
    parser.add_argument("--used", action="append", default=[], metavar="MODULE=FILE",
                        help="spares of MODULE that a metal change took, one a line, left out")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = read_modules(args.netlists)
    if args.top not in modules:
        sys.exit(f"no module {args.top} in {' '.join(args.netlists)}")

    # A used spare missing from its module means the list and netlist differ
    used = {}
    for item in args.used:
        module, _, path = item.partition("=")
        if module not in modules:
            sys.exit(f"used spares of {module}: no such module in {' '.join(args.netlists)}")
        with open(path) as listing:
            names = set(listing.read().split())
        missing = names - {name for _, name, _ in INSTANCE.findall(modules[module])}
        if missing:
            sys.exit(f"used spare {min(missing)} of {path} is not an instance of {module}")
        used.setdefault(module, set()).update(names)

    flops = sorted(spare_flops(modules, args.top, [], used))
    if not flops:
        sys.exit(f"no spare flip-flops in {args.top}")

    rule = "// " + "-" * 76
    lines = [
        rule,
        f"// {os.path.basename(args.output)} : spare flip-flops of {args.top}, generated",
        rule,
        "",
        "module xprop_spare_flops;",
        "",
        "  localparam bit LISTED = 1'b1;",
        f"  localparam int COUNT  = {len(flops)};",
        "",
        "  function automatic logic qn(int index);",
        "    case (index)",
    ]
    for index, names in enumerate(flops):
        reference = ".".join([args.scope] + [path_name(name) for name in names])
        lines.append(f"      {index}: return {reference}.QN;")
    lines += [
        "      default: return 1'bx;",
        "    endcase",
        "  endfunction",
        "",
        "  function automatic string name(int index);",
        "    case (index)",
    ]
    for index, names in enumerate(flops):
        text = ".".join(names).replace("\\", "\\\\")
        lines.append(f"      {index}: return \"{text}\";")
    lines += [
        "      default: return \"\";",
        "    endcase",
        "  endfunction",
        "",
        "endmodule",
        "",
    ]

    with open(args.output, "w") as target:
        target.write("\n".join(lines))
    print(f"{len(flops)} spare flip-flops of {args.top} written to {args.output}")


if __name__ == "__main__":
    main()
