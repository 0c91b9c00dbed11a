#!/usr/bin/env python3
# ==============================================================================
# pin_table.py : signal pin shapes of a floorplan DEF
# ==============================================================================

import argparse
import re
import sys

PIN = re.compile(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*)", re.S)
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description="Writes each signal pin's layer, status and shape in DEF units.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    if "\nPINS " not in text or "END PINS" not in text:
        sys.exit(f"pin_table.py: {args.def_file} has no PINS section")
    section = text[text.index("\nPINS "):text.index("END PINS")]
    declared = int(section.split()[1])
    statements = [statement for statement in section.split(";")[1:] if statement.strip()]
    if len(statements) != declared:
        sys.exit(f"pin_table.py: {len(statements)} pins read, {declared} declared")

    rows = []
    for statement in statements:
        found = PIN.search(statement)
        if not found:
            sys.exit(f"pin_table.py: unparsed pin '{statement.strip()[:60]}'")
        name, rest = found.groups()
        if "USE POWER" in rest or "USE GROUND" in rest:
            continue
        layers = LAYER.findall(rest)
        places = PLACE.findall(rest)
        if len(layers) != 1 or len(places) != 1 or rest.count("+ PORT") > 1:
            sys.exit(f"pin_table.py: {name} has not exactly one shape and place")
        layer, left, bottom, right, top = layers[0]
        status, x, y, orientation = places[0]
        if orientation != "N":
            sys.exit(f"pin_table.py: {name} has orientation {orientation}, only N is read")
        x, y = int(x), int(y)
        rows.append((name, layer, status, x + int(left), y + int(bottom), x + int(right), y + int(top)))

    with open(args.out, "w") as stream:
        for row in rows:
            stream.write("\t".join(str(field) for field in row) + "\n")
    print(f"pin_table.py: {len(rows)} signal pins of {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
