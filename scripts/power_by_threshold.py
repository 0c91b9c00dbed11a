#!/usr/bin/env python3
# ==============================================================================
# power_by_threshold.py : workload power of a sign-off run by threshold
# ==============================================================================

import argparse
import collections
import csv
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
COLUMNS = ("internal_w", "switching_w", "leakage_w")


def main():
    parser = argparse.ArgumentParser(description="Sums a power run's instances.tsv by threshold flavour.")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off power run")
    args = parser.parse_args()

    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    with open(args.instances) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        missing = [column for column in ("instance", "cell") + COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            sys.exit(f"power_by_threshold.py: {args.instances} has no column {', '.join(missing)}")
        for row in reader:
            if PHYSICAL.match(row["cell"]):
                continue
            flavour = FLAVOUR.search(row["cell"])
            group = NAMES[flavour.group(1)] if flavour else "macros"
            totals = sums[group]
            totals[0] += 1
            for index, column in enumerate(COLUMNS):
                totals[1 + index] += float(row[column]) * 1e3
    if not sums:
        sys.exit(f"power_by_threshold.py: {args.instances} holds no instance")

    print(f"{'Group':<8} {'Instances':>9} {'Internal':>9} {'Switching':>9} {'Leakage':>9}   (mW, fill, decap and taps apart)")
    for group in ("RVT", "LVT", "SLVT", "macros"):
        if group in sums:
            count, internal, switching, leakage = sums[group]
            print(f"{group:<8} {count:>9,} {internal:>9.3f} {switching:>9.3f} {leakage:>9.4f}")
    totals = [sum(values[index] for values in sums.values()) for index in range(4)]
    print(f"{'total':<8} {totals[0]:>9,} {totals[1]:>9.3f} {totals[2]:>9.3f} {totals[3]:>9.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
