#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare.py : flat slack against the top's sign-off figures
# ----------------------------------------------------------------------------
import argparse
import json
import pathlib
import re
import sys

# Sign-off names its corners by role, the flat sessions by library corner.
CORNER_NAMES = {"SS": ("slow", "ss"), "FF": ("fast", "ff")}


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        name, value = line.split()
        figures[name] = float(value) if value else None
    return figures


def signoff_figure(figures, kind, mode, corner):
    for name in CORNER_NAMES[corner]:
        key = f"{kind}_slack_{mode}_{name}_ns"
        for found, value in figures.items():
            if found.lower() == key:
                return value
    return None


def cell(value):
    return "missing" if value is None else f"{value:8.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, type=pathlib.Path)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()

    faults = []
    signoff = {}
    if args.report.is_file():
        signoff = json.loads(args.report.read_text()).get("figures", {})
    else:
        faults.append(f"no sign-off report of the top at {args.report}")

    print("Slack in ns, flat and from the top's sign-off run with the slice's Liberty view.")
    print(f"{'mode':6} {'corner':6} {'setup':>8} {'hold':>8} {'x setup':>8} {'x hold':>8} "
          f"{'so setup':>8} {'so hold':>8} {'slice-top':>9}")
    for mode in args.modes:
        for corner in args.corners:
            session = f"{mode}_{corner.lower()}"
            path = args.figures / f"{session}.figures"
            figures = read_figures(path) if path.is_file() else {}
            if not figures:
                faults.append(f"{session}: no flat figures, the session did not finish")
            flat = {name: figures.get(f"{name}_slack_ns") for name in ("setup", "hold", "boundary_setup",
                                                                         "boundary_hold")}
            reference = {kind: signoff_figure(signoff, kind, mode, corner) for kind in ("setup", "hold")}
            slices = [value for name, value in figures.items() if re.match(r"latency_clk_u_slice\d+_ns", name)]
            top = figures.get("latency_clk_top_ns")
            offset = max(slices) - top if slices and top is not None else None
            print(f"{mode:6} {corner:6} {cell(flat['setup'])} {cell(flat['hold'])} {cell(flat['boundary_setup'])} "
                  f"{cell(flat['boundary_hold'])} {cell(reference['setup'])} {cell(reference['hold'])} "
                  f"{cell(offset):>9}")
            for name, value in flat.items():
                if value is None:
                    faults.append(f"{session}: flat {name.replace('_', ' ')} slack is missing")
                elif value < 0:
                    faults.append(f"{session}: flat {name.replace('_', ' ')} slack {value:.3f} ns is negative")
            for kind, value in reference.items():
                if value is None:
                    faults.append(f"{session}: sign-off {kind} slack is missing")
    print("x: paths through a slice boundary; so: sign-off; slice-top: latest slice mean clock latency "
          "less the top's, clk")

    for fault in faults:
        print(f"  {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"flat timing: {verdict}" + (f", {len(faults)} fault(s)" if faults else ""))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
