#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strip_ports.py : netlist copy without the scan outputs
# ----------------------------------------------------------------------------
"""Copy a structural netlist and turn outputs of its top module into wires.

Usage: strip_ports.py TOP IN.v OUT.v PORT...
"""

import re
import sys


def strip(text, top, ports):
    header = re.compile(r"(module\s+\\?" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"strip_ports: module {top} not found")

    names = [name.strip() for name in found.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_ports: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)

    body_start = found.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"strip_ports: no single output declaration of {port}")

    return text[:found.start()] + found.group(1) + kept + found.group(3) + body + text[body_end:]


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    top, source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, top, ports))


if __name__ == "__main__":
    main()
