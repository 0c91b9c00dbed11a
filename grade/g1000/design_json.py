#!/usr/bin/env python3
# ============================================================================
# design_json.py : design description of the 1 GHz grade
# ============================================================================
"""Writes the grade's design description from release 1.2's: the RTL taken
from the grade's patched copy, the bench and model from release 1.2's copy,
the grade's clock periods and its functional constraints."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="release 1.2's design.json")
    parser.add_argument("--eco-src", required=True, help="release 1.2's patched copy")
    parser.add_argument("--src", required=True, help="the grade's patched copy")
    parser.add_argument("--clock", action="append", default=[], help="PORT=PERIOD_NS")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)

    # RTL files
    prefix = os.path.normpath(args.eco_src) + os.sep
    files = []
    for path in design["files"]:
        if not os.path.normpath(path).startswith(prefix):
            sys.exit(f"design_json.py: {path} is not in {args.eco_src}")
        moved = os.path.join(args.src, os.path.normpath(path)[len(prefix):])
        if not os.path.isfile(moved):
            sys.exit(f"design_json.py: {moved} is missing from the grade's copy")
        files.append(moved)
    design["files"] = files

    # Clocks
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for setting in args.clock:
        port, _, period = setting.partition("=")
        if port not in clocks:
            sys.exit(f"design_json.py: no clock {port}")
        clocks[port]["period_ns"] = float(period)
        clocks[port]["target_ns"] = float(period)

    # Constraints
    if not os.path.isfile(args.sdc):
        sys.exit(f"design_json.py: {args.sdc} is missing")
    design["flow"]["sdc"] = [args.sdc]

    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
