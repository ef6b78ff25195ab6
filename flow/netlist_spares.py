#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_spares.py : spare-cell islands added to the synthesized netlist
# ----------------------------------------------------------------------------
"""Add the level's spare islands to its synthesized netlist.

Every island gets the same cells, named spare_NN_<kind>_<index>, with the
gate inputs on the island's own tie nets and the gate outputs open. Spare
flops load a low D, take the scan enable, start with SI on their own QN and
hang directly on their domain's clock port. The output is the netlist that
the layout and the equivalence checks read.

A metal-only release takes the islands of the release it changes, so that
every spare keeps its name, and leaves out the spares that its change used.
"""

import argparse
import fnmatch
import json
import re
import sys

CELL = re.compile(r"^\s+(\w+?)_ASAP7_75t_(\w+)\s+\S+\s*\(")


def count_kinds(text, physical):
    bases = {}
    flavours = {}
    for line in text.splitlines():
        match = CELL.match(line)
        if not match:
            continue
        base, flavour = match.groups()
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in physical):
            continue
        bases[base] = bases.get(base, 0) + 1
        flavours[flavour] = flavours.get(flavour, 0) + 1
    return bases, flavours


def island_contents(facts, bases, extra=None):
    if extra is None:
        common = facts["common_patterns"]
        others = sorted(((count, base) for base, count in bases.items()
                         if not any(fnmatch.fnmatchcase(base, pattern) for pattern in common)),
                        key=lambda item: (-item[0], item[1]))
        extra = [base for _, base in others[:facts["extra_kinds"]]]
    if len(extra) < facts["extra_kinds"]:
        sys.exit(f"spares: the netlist uses only {len(extra)} kinds beside the fixed set")

    triples = [tuple(facts["kinds"][index:index + 3]) for index in range(0, len(facts["kinds"]), 3)]
    triples += [(re.sub(r"x\d+.*$", "", base).lower(), base, 1) for base in extra]
    triples += [("flop", facts["flop"], facts["flop_count"]), ("tiehi", "TIEHIx1", 1), ("tielo", "TIELOx1", 1)]

    cells = []
    used = {}
    for kind, base, count in triples:
        for _ in range(int(count)):
            if kind in ("tiehi", "tielo"):
                name, role = kind, "tie"
            else:
                name = f"{kind}_{used.get(kind, 0)}"
                used[kind] = used.get(kind, 0) + 1
                role = "flop" if kind == "flop" else "gate"
            cells.append({"name": name, "base": base, "kind": role, "type": kind})
    return cells, extra


def instance(master, name, pins):
    connections = ",\n".join(f"    .{pin}({net})" for pin, net in pins)
    return f"  {master} {name} (\n{connections}\n  );\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("facts")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("islands")
    parser.add_argument("--release", help="islands of an earlier release, whose flavour and kinds are kept")
    parser.add_argument("--leave-out", help="file of spare names, one a line, that a metal change has used")
    args = parser.parse_args()

    with open(args.facts) as handle:
        facts = json.load(handle)
    with open(args.netlist) as handle:
        text = handle.read()

    bases, flavours = count_kinds(text, facts["physical_patterns"])
    release = None
    if args.release:
        with open(args.release) as handle:
            release = json.load(handle)
        flavour = release["flavour"]
    else:
        ranked = sorted(flavours.items(), key=lambda item: (-item[1], item[0]))
        flavour = next((name for name, _ in ranked if name != "SL"), None)
        if flavour is None:
            sys.exit("spares: no flavour other than SLVT in the netlist")
    cells, extra = island_contents(facts, bases, release["extra_kinds"] if release else None)

    # A used spare stands in the layout under its own name but serves the
    # new function, so it must not meet an unused namesake in the netlist.
    leave_out = set()
    if args.leave_out:
        with open(args.leave_out) as handle:
            leave_out = {line.strip() for line in handle if line.strip()}
    logic = sum(bases.values())

    pins = facts["pins"]
    for cell in cells:
        cell["master"] = f"{cell['base']}_ASAP7_75t_{flavour}"
        if cell["master"] not in pins:
            sys.exit(f"spares: master {cell['master']} not in the kit's views")

    roles = facts["anchor_roles"]
    domains = facts["flop_domains"]
    count = facts["islands"]
    if count < len(roles):
        sys.exit(f"spares: {count} islands cannot hold the {len(roles)} anchored ones")

    wires = []
    body = []
    islands = []
    left_out = []
    for index in range(count):
        island = f"spare_{index:02d}"
        role = roles[index] if index < len(roles) else None
        domain = domains.get(role, domains["default"])
        ties = {"tiehi": f"{island}_tiehi_net", "tielo": f"{island}_tielo_net"}
        listed = []
        for cell in cells:
            name = f"{island}_{cell['name']}"
            if name in leave_out:
                if cell["kind"] == "tie":
                    sys.exit(f"spares: tie cell {name} cannot be left out")
                left_out.append(name)
                continue
            inputs = pins[cell["master"]]["inputs"]
            outputs = pins[cell["master"]]["outputs"]
            if cell["kind"] == "tie":
                connections = [(outputs[0], ties[cell["type"]])]
                wires.append(ties[cell["type"]])
            elif cell["kind"] == "gate":
                tie = ties["tiehi" if cell["type"] in facts["high_tied"] else "tielo"]
                connections = [(pin, tie) for pin in inputs] + [(pin, "") for pin in outputs]
            else:
                output = f"{name}_QN"
                wires.append(output)
                connections = [("CLK", domain), ("D", ties["tielo"]), ("SE", facts["scan_enable_port"]),
                               ("SI", output), ("QN", output)]
            body.append(instance(cell["master"], name, connections))
            entry = {"name": name, "master": cell["master"], "kind": cell["kind"], "type": cell["type"]}
            if cell["kind"] == "flop":
                entry["domain"] = domain
            listed.append(entry)
        islands.append({"name": island, "role": role, "domain": domain, "cells": listed})

    unknown = sorted(leave_out - set(left_out))
    if unknown:
        sys.exit(f"spares: {', '.join(unknown)} not among the spares")
    if release:
        kept = [{**island, "cells": [cell for cell in island["cells"] if cell["name"] not in leave_out]}
                for island in release["islands"]]
        if kept != islands:
            sys.exit(f"spares: the islands differ from those of {args.release}")

    end = text.rstrip().rfind("endmodule")
    if end < 0 or text.count("\nmodule ") + text.startswith("module ") != 1:
        sys.exit(f"spares: {args.netlist} does not hold exactly one module")
    added = "".join(f"  wire {wire};\n" for wire in wires) + "".join(body)
    with open(args.output, "w") as handle:
        handle.write(f"// Synthesized netlist of {facts['level']} with {count} spare islands added "
                     f"by flow/netlist_spares.py\n")
        handle.write(text[:end] + "  // ---- spare islands\n" + added + text[end:])

    spares = count * len(cells) - len(left_out)
    share = spares / (logic + spares)
    result = {"level": facts["level"], "flavour": flavour, "extra_kinds": extra, "logic_cells": logic,
              "spare_cells": spares, "share": round(share, 5), "islands": islands}
    if left_out:
        result["left_out"] = left_out
    with open(args.islands, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    if release:
        print(f"spares: flavour {flavour} and other kinds {' '.join(extra)} of {args.release}, "
              f"{logic} synthesized cells")
    else:
        print(f"spares: flavour {flavour}, most used other kinds {' '.join(extra)}, {logic} synthesized cells")
    print(f"spares: {count} islands of {len(cells)} cells, {spares} spares, {100 * share:.2f}% of "
          f"{logic + spares} synthesized cells")
    if left_out:
        print(f"spares: left out as used {' '.join(left_out)}")


if __name__ == "__main__":
    main()
