#!/usr/bin/env python3
# ==============================================================================
# check_vt_share.py : share of SLVT cells among the instances
# ==============================================================================

import argparse
import re
import sys

# Fill, decap and tap cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def components(path):
    """Master of each component of a DEF."""
    tokens = open(path).read().split()
    if "COMPONENTS" not in tokens:
        raise ValueError(f"{path}: no COMPONENTS section")
    at = tokens.index("COMPONENTS")
    declared = int(tokens[at + 1])
    if tokens[at + 2] != ";":
        raise ValueError(f"{path}: unparsed COMPONENTS header")
    masters, at = [], at + 3
    while tokens[at] != "END":
        if tokens[at] != "-":
            raise ValueError(f"{path}: unparsed component at '{' '.join(tokens[at:at + 6])}'")
        masters.append(tokens[at + 2])
        at = tokens.index(";", at) + 1
    if tokens[at + 1] != "COMPONENTS" or len(masters) != declared:
        raise ValueError(f"{path}: {len(masters)} components read, {declared} declared")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Fails where SLVT cells exceed their share of the instances.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--max-share", type=float, default=25.0, help="percent of the logic instances")
    args = parser.parse_args()

    try:
        masters = components(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"check_vt_share: cannot run: {error}")
        return 2

    counts, macros, physical = {}, 0, 0
    for master in masters:
        if PHYSICAL.match(master):
            physical += 1
            continue
        match = FLAVOUR.search(master)
        if not match:
            macros += 1
            continue
        flavour = NAMES[match.group(1)]
        counts[flavour] = counts.get(flavour, 0) + 1
    total = sum(counts.values())
    if not total:
        print("check_vt_share: cannot run: no standard cell in the DEF")
        return 2

    print(f"{'threshold':<10} {'instances':>10} {'share':>8}")
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        if flavour in counts:
            print(f"{flavour:<10} {counts[flavour]:>10} {100 * counts[flavour] / total:>7.1f}%")
    print(f"{'total':<10} {total:>10}   (left out: {physical} fill, decap and tap cells, {macros} macros)")

    share = 100 * counts.get("SLVT", 0) / total
    if share > args.max_share:
        print(f"check_vt_share: FAIL (SLVT {share:.1f}% over {args.max_share:g}%)")
        return 1
    print(f"check_vt_share: PASS (SLVT {share:.1f}%, limit {args.max_share:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
