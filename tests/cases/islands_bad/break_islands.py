#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_islands.py : placed slice with four spare-cell faults
# ----------------------------------------------------------------------------
# Writes the island check's bad case from the placed slice. In the copy one
# spare gate is moved by three sites, one inverter is resized, one gate output
# is joined to a logic net, one spare flop is hung behind a clock gate of the
# logic and one is shown unclocked in the spares report. The fault lines the
# check must print go to expected.txt.
import argparse
import json
import pathlib
import re
import sys

SITES_MOVED = 3


def pick(islands):
    gates = [cell for island in islands for cell in island["cells"] if cell["kind"] == "gate"]
    flops = [cell for island in islands for cell in island["cells"] if cell["kind"] == "flop"]
    inverters = [cell for cell in gates if cell["master"].startswith("INV")]
    if not inverters or len(gates) < 3 or len(flops) < 2:
        sys.exit("break_islands: the islands hold too few gates, inverters or flops for the bad case")
    resized = inverters[0]
    others = [cell for cell in gates if cell is not resized]
    return resized, others[0], others[1], flops[0], flops[1]


def other_drive(master):
    drive, flavour = re.match(r"INV(x\w+?)_ASAP7_75t_(\w+)$", master).groups()
    return f"INV{'x1' if drive == 'x2' else 'x2'}_ASAP7_75t_{flavour}"


# A clock gate's output net, with the gate's output first
GATED_NET = re.compile(r"^\s*- \S+ \( (\S+) GCLK \)")

# A net of the logic, away from spares, ports and clock or scan pins
LOGIC_NET = re.compile(r"^\s*- (\S+) \( (\S+) (\S+) \)( \( \S+ \S+ \))+ \+ USE SIGNAL")


def usable(line, spares):
    pins = re.findall(r"\( (\S+) (\S+) \)", line.split(" + ")[0])
    return all(inst != "PIN" and inst not in spares and pin not in ("CLK", "SE", "SI", "D") for inst, pin in pins)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--islands", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    islands = json.loads(args.islands.read_text())["islands"]
    spares = {cell["name"] for island in islands for cell in island["cells"]}
    resized, moved, joined, unclocked, gated = pick(islands)
    new_master = other_drive(resized["master"])

    # ---- layout copy
    args.out.mkdir(parents=True, exist_ok=True)
    step = None
    section = None
    net = None
    gate = None
    changed = set()
    lines = args.def_file.read_text().splitlines(keepends=True)
    for number, line in enumerate(lines):
        if line.startswith(("COMPONENTS ", "NETS ", "END ")):
            section = line.split()[0]
        if step is None and line.startswith("ROW "):
            step = int(line.split()[-3])
        words = line.split() if section == "COMPONENTS" else []
        if len(words) > 2 and words[0] == "-" and words[1] == moved["name"]:
            at = words.index("(")
            line = line.replace(f"( {words[at + 1]} ", f"( {int(words[at + 1]) + SITES_MOVED * step} ", 1)
            changed.add("moved")
        elif len(words) > 2 and words[0] == "-" and words[1] == resized["name"]:
            line = line.replace(f" {words[2]} ", f" {new_master} ", 1)
            changed.add("resized")
        elif section == "NETS" and net is None and LOGIC_NET.match(line) and usable(line, spares):
            net = LOGIC_NET.match(line).group(1)
            first = line.index(")") + 1
            line = f"{line[:first]} ( {joined['name']} Y ){line[first:]}"
            changed.add("joined")
        elif section == "NETS" and f"( {gated['name']} CLK )" in line:
            line = line.replace(f" ( {gated['name']} CLK )", "", 1)
            changed.add("unhooked")
        elif section == "NETS" and gate is None and (found := GATED_NET.match(line)):
            gate = found.group(1)
            first = line.index(")") + 1
            line = f"{line[:first]} ( {gated['name']} CLK ){line[first:]}"
            changed.add("gated")
        lines[number] = line
    (args.out / args.def_file.name).write_text("".join(lines))
    if changed != {"moved", "resized", "joined", "unhooked", "gated"}:
        sys.exit(f"break_islands: only {sorted(changed)} applied to {args.def_file}")

    # ---- report copy
    lines = args.report.read_text().splitlines()
    marked = [f"{unclocked['name']} -" if line.split()[:1] == [unclocked["name"]] else line for line in lines]
    if marked == lines:
        sys.exit(f"break_islands: {unclocked['name']} is not in {args.report}")
    (args.out / args.report.name).write_text("\n".join(marked) + "\n")

    expected = [f"spare moved: {moved['name']} is at",
                f"spare resized: {resized['name']} is {new_master}",
                f"gate output connected: {joined['name']} Y is on net {net}",
                f"flop clock gated: {gated['name']} CLK hangs behind clock gate {gate}",
                f"flop untimed: {unclocked['name']} has no clock"]
    (args.out / "expected.txt").write_text("\n".join(expected) + "\n")
    print("\n".join(expected))


if __name__ == "__main__":
    main()
