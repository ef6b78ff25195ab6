#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# relocate.py : point a patched design file at its copy
# ----------------------------------------------------------------------------
"""Rewrite the source paths of a design JSON file to lie under a folder.

The patched copy of the sources sits in a build folder, while the sign-off
configuration reads paths from the project's root. Documents stay where
they are.
"""

import argparse
import json


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("prefix")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(paths):
        return [f"{args.prefix}/{path}" for path in paths]

    design["files"] = moved(design["files"])
    design["bench"]["files"] = moved(design["bench"]["files"])
    design["bench"]["data"] = moved(design["bench"]["data"])
    design["model"] = f"{args.prefix}/{design['model']}"
    design["flow"]["sdc"] = moved(design["flow"]["sdc"])

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
