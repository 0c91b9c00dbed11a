#!/usr/bin/env python3
# ============================================================================
# design_json.py : design description of the ECO 1 copy
# ============================================================================
"""Writes the design description of the patched copy: every RTL and bench
file taken from the copy, and the ECO's own bench runs after release 1.1's."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--src", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)

    # Files
    def copied(path):
        moved = os.path.join(args.src, path)
        if not os.path.isfile(moved):
            sys.exit(f"design_json.py: {moved} is missing from the patched copy")
        return moved

    design["files"] = [copied(path) for path in design["files"]]
    design["bench"]["files"] = [copied(path) for path in design["bench"]["files"]]

    # Runs
    runs = []
    with open(args.runs) as stream:
        for line in stream:
            line = line.split("#", 1)[0].strip()
            if line:
                runs.append(line)
    if not runs:
        sys.exit(f"design_json.py: {args.runs} names no run")
    known = set(design["bench"]["plusargs"])
    for run in runs:
        if run in known:
            sys.exit(f"design_json.py: run '{run}' is already one of release 1.1's")
    design["bench"]["plusargs"] = design["bench"]["plusargs"] + runs

    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
