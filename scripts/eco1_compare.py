#!/usr/bin/env python3
# ============================================================================
# eco1_compare.py : cells and nets that an ECO changed, by DEF
# ============================================================================
"""Counts what changed between a start DEF and an ECO DEF: cells added,
removed, moved and resized (logic and fill apart), and nets added, removed,
reconnected and rewired. Prints a table and writes the names to a file."""

import argparse
import hashlib
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")


def read_def(path):
    cells = {}
    nets = {}
    section = None
    statement = None
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if stripped.startswith("- "):
                statement = [stripped]
            elif statement is not None:
                statement.append(stripped)
            if statement is not None and stripped.endswith(";"):
                text = " ".join(statement)
                statement = None
                name = text.split()[1]
                if section == "components":
                    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                                     text)
                    if not match:
                        sys.exit(f"eco1_compare.py: {path}: cannot read component {name}")
                    cells[name] = (match.group(2), match.group(3), match.group(4), match.group(5))
                else:
                    head, _, wiring = text.partition("+ ROUTED")
                    pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0])))
                    nets[name] = (pins, hashlib.sha256(wiring.encode()).hexdigest())
    if not cells or not nets:
        sys.exit(f"eco1_compare.py: {path} has no components or nets")
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--names", required=True, help="file for the names of every change")
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    eco_cells, eco_nets = read_def(args.eco)

    changes = {}
    for kind in ("logic", "fill"):
        def pick(cells):
            return {name: cell for name, cell in cells.items() if bool(FILL.match(cell[0])) == (kind == "fill")}
        before, after = pick(start_cells), pick(eco_cells)
        common = set(before) & set(after)
        changes[f"{kind} cells added"] = sorted(set(after) - set(before))
        changes[f"{kind} cells removed"] = sorted(set(before) - set(after))
        changes[f"{kind} cells moved"] = sorted(name for name in common if before[name][1:] != after[name][1:])
        changes[f"{kind} cells resized"] = sorted(name for name in common if before[name][0] != after[name][0])

    common = set(start_nets) & set(eco_nets)
    changes["nets added"] = sorted(set(eco_nets) - set(start_nets))
    changes["nets removed"] = sorted(set(start_nets) - set(eco_nets))
    changes["nets reconnected"] = sorted(name for name in common if start_nets[name][0] != eco_nets[name][0])
    changes["nets rewired"] = sorted(name for name in common if start_nets[name][1] != eco_nets[name][1])
    changes["nets rewired, pins unchanged"] = sorted(name for name in common if start_nets[name][0] == eco_nets[name][0]
                                                     and start_nets[name][1] != eco_nets[name][1])

    print(f"start {args.start}")
    print(f"ECO   {args.eco}")
    for label, names in changes.items():
        print(f"{label:<34}{len(names):>8}")
    with open(args.names, "w") as stream:
        for label, names in changes.items():
            for name in names:
                stream.write(f"{label}\t{name}\n")


if __name__ == "__main__":
    main()
