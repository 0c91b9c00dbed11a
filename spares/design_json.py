#!/usr/bin/env python3
# ============================================================================
# design_json.py : design description of the mended tape-out base
# ============================================================================
"""Writes the base's design description from the grade's, with the RTL and
bench files taken from the base's patched copy, and optionally other clock
periods and constraints."""

import argparse
import json
import os
import sys


def moved(path, sources, copy):
    norm = os.path.normpath(path)
    for source in sources:
        prefix = os.path.normpath(source) + os.sep
        if norm.startswith(prefix):
            target = os.path.join(copy, norm[len(prefix):])
            if not os.path.isfile(target):
                sys.exit(f"design_json.py: {target} is missing from the base's copy")
            return target
    sys.exit(f"design_json.py: {path} is in none of {', '.join(sources)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the grade's design.json")
    parser.add_argument("--from", dest="sources", action="append", required=True,
                        help="a patched copy that the grade's files come from")
    parser.add_argument("--src", required=True, help="the base's patched copy")
    parser.add_argument("--clock", action="append", default=[], help="PORT=PERIOD_NS")
    parser.add_argument("--sdc")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)

    design["files"] = [moved(path, args.sources, args.src) for path in design["files"]]
    design["bench"]["files"] = [moved(path, args.sources, args.src) for path in design["bench"]["files"]]

    # Clocks
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for setting in args.clock:
        port, _, period = setting.partition("=")
        if port not in clocks:
            sys.exit(f"design_json.py: no clock {port}")
        clocks[port]["period_ns"] = float(period)
        clocks[port]["target_ns"] = float(period)

    # Constraints
    if args.sdc:
        if not os.path.isfile(args.sdc):
            sys.exit(f"design_json.py: {args.sdc} is missing")
        design["flow"]["sdc"] = [args.sdc]

    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
