#!/usr/bin/env python3
# ==============================================================================
# unit_positions.py : where each unit's cells stand in a DEF
# ==============================================================================

import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PLACED = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)


def unit_of(name):
    name = name.replace("\\", "")
    if "." not in name:
        return "(no unit)"
    unit = name.split(".")[0]
    return re.sub(r"\[\d+\]$", "[*]", unit)


def main():
    parser = argparse.ArgumentParser(description="Deciles of each unit's cell positions in a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if "COMPONENTS" not in text or not units or not die:
        sys.exit(f"unit_positions.py: {args.def_file} has no units, die area or components")
    scale = int(units.group(1))
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]

    positions = collections.defaultdict(list)
    for statement in section.split(";")[1:]:
        found = PLACED.search(statement)
        if not found:
            if statement.strip():
                sys.exit(f"unit_positions.py: unplaced or unparsed component '{statement.strip()[:60]}'")
            continue
        name, master, x, y = found.groups()
        if PHYSICAL.match(master):
            continue
        positions[unit_of(name)].append((int(x) / scale, int(y) / scale))

    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    print(f"Die {width:.2f} x {height:.2f} um, cell origins in um, deciles 10, 50 and 90, fill, decap and taps apart:\n")
    print(f"{'Unit':<16} {'Cells':>7}  {'x 10%':>6} {'x 50%':>6} {'x 90%':>6}  {'y 10%':>6} {'y 50%':>6} {'y 90%':>6}")
    for unit, points in sorted(positions.items(), key=lambda item: (-len(item[1]), item[0])):
        xs = sorted(point[0] for point in points)
        ys = sorted(point[1] for point in points)
        count = len(points)
        deciles = [values[min(count - 1, count * tenth // 10)] for values in (xs, ys) for tenth in (1, 5, 9)]
        print(f"{unit:<16} {count:>7,}  " + "{:6.1f} {:6.1f} {:6.1f}  {:6.1f} {:6.1f} {:6.1f}".format(*deciles))
    return 0


if __name__ == "__main__":
    sys.exit(main())
