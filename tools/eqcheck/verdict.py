#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# verdict.py : one-line result of an eqcheck run
# ----------------------------------------------------------------------------
"""Judge an eqcheck run by its exit code and JSON report, and print one line.

Usage: verdict.py NAME REPORT.json EXIT equal|different [NOTE]

equal passes only on exit 0 with every compare point compared and none open,
broken or one-sided. different passes only on exit 1 with a difference
found, for a netlist that was broken on purpose. Any other end, a missing
report among them, fails. The exit code is 0 on a pass and 1 on a failure.
"""

import json
import sys


def open_points(report):
    count = 0
    for design in report.get("designs", []):
        points = design.get("compare_points", {})
        count += sum(points.get(key, 0) for key in ("one_sided", "agreed_open", "open", "broken"))
    return count


def judge(report, status, expect):
    verdict = report.get("verdict", "no verdict")
    comparison = report.get("comparison", {})
    seconds = report.get("resources", {}).get("wall_s", 0.0)
    compared = comparison.get("compare_points_compared", 0)
    comparable = comparison.get("compare_points_comparable", 0)

    if expect == "equal":
        unproved = open_points(report) + comparable - compared
        if status == 0 and verdict == "EQUIVALENT" and comparable > 0 and unproved == 0:
            return True, f"{verdict}, {compared} points proved in {seconds:.0f} s"
        why = report.get("why") or report.get("end") or "no reason given"
        counted = f", {unproved} points unproved" if unproved > 0 else ""
        return False, f"{verdict} (exit {status}){counted}, {why}"

    differences = comparison.get("differences", [])
    if status == 1 and verdict == "NOT-EQUIVALENT" and comparison.get("differences_found", 0) > 0:
        where = differences[0].get("golden", "?") if differences else "?"
        return True, f"{verdict} as expected, first difference at {where}, in {seconds:.0f} s"
    return False, f"{verdict} (exit {status}), the broken gate was not found"


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    name, path, status, expect = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    note = f" ({sys.argv[5]})" if len(sys.argv) == 6 else ""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError):
        report = {"verdict": "no report"}

    passed, text = judge(report, status, expect)
    print(f"{name}: {'PASS' if passed else 'FAIL'}, {text}{note}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
