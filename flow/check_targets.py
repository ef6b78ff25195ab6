#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_targets.py : routed level held to its cell and layer targets
# ----------------------------------------------------------------------------
import argparse
import pathlib
import re
import sys
import tomllib

# Cells without logic, which the share leaves out
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_settings(folder, level):
    settings = {}
    for name in ("common.tcl", f"{level}.tcl"):
        for line in (folder / name).read_text().splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# ---- cells ------------------------------------------------------------------

def netlist_masters(path):
    """Master of every instance in a flat gate-level netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            masters.append(match.group(1))
    return masters


def def_masters(path):
    text = path.read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    return re.findall(r"^\s*- \S+ (\S+)", section.group(1), re.M) if section else []


def slvt_share(masters):
    cells = [m for m in masters if KIT_CELL.search(m) and not PHYSICAL.match(m)]
    slvt = sum(1 for m in cells if m.endswith("_SL"))
    return slvt, len(cells)


# ---- wires ------------------------------------------------------------------

def wire_layers(path):
    """Highest routing layer of each signal net in a routed DEF."""
    text = path.read_text()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        return None
    highest = {}
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            continue
        layers = re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry)
        if layers:
            highest[name.group(1)] = max(int(layer[1:]) for layer in layers)
    return highest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("pfr_slice", "pfr_top"))
    parser.add_argument("--netlist", type=pathlib.Path, help="final netlist, or a DEF with its components")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, help="routed DEF")
    parser.add_argument("--settings", type=pathlib.Path, default=pathlib.Path("flow/settings"))
    parser.add_argument("--limits", type=pathlib.Path)
    args = parser.parse_args()

    settings = read_settings(args.settings, args.level)
    limits_file = args.limits or pathlib.Path("signoff") / f"{args.level}.limits.toml"
    top_layer = tomllib.loads(limits_file.read_text())["routing"]["top_layer"]
    failed = False

    # SLVT share of the final cells
    cap = float(settings["slvt_cap"])
    source = args.netlist
    if source is None or not source.is_file():
        print(f"{args.level} slvt-share: FAIL, no final netlist ({source})")
        failed = True
    else:
        masters = def_masters(source) if source.suffix == ".def" else netlist_masters(source)
        slvt, total = slvt_share(masters)
        share = slvt / total if total else 1.0
        verdict = "PASS" if total and share <= cap else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{args.level} slvt-share: {verdict}, {slvt} of {total} cells ({share:.1%}), "
              f"at most {cap:.0%} ({source.name})")

    # Signal wires up to the level's top layer
    limit = int(top_layer.lstrip("M"))
    highest = wire_layers(args.def_file) if args.def_file and args.def_file.is_file() else None
    if not highest:
        print(f"{args.level} routing-layers: FAIL, no routed DEF with signal wires ({args.def_file})")
        failed = True
    else:
        above = sorted(name for name, layer in highest.items() if layer > limit)
        verdict = "FAIL" if above else "PASS"
        failed |= bool(above)
        example = f", such as {', '.join(above[:3])}" if above else ""
        print(f"{args.level} routing-layers: {verdict}, {len(above)} of {len(highest)} routed nets above "
              f"{top_layer}, highest M{max(highest.values())}{example} ({args.def_file.name})")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
