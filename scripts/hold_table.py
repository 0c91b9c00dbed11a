#!/usr/bin/env python3
# ==============================================================================
# hold_table.py : input hold requirements from the block's Liberty views
# ==============================================================================

import argparse
import fnmatch
import re
import sys

GROUPS = [
    ("ring_in_*, ring_rst_n, scan_in[15]", ["ring_in_*", "ring_rst_n", "scan_in[[]15]"]),
    ("notice<b>_*", ["notice*"]),
    ("wb_ready, ack_valid", ["wb_ready", "ack_valid"]),
    ("release_req, rst_n", ["release_req", "rst_n"]),
    ("xbar_in_*", ["xbar_in_*"]),
    ("scan_in[0] to scan_in[14]", ["scan_in[[]*]"]),
    ("scan_en", ["scan_en"]),
]

STATEMENT = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;)|(\w+)\s*:\s*([^;]*);|(\}))')


class Unparsed(Exception):
    pass


def parse(path):
    """Liberty groups as nested dicts: kind, args, attributes, groups."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.DOTALL).replace("\\\n", " ")
    root = {"kind": "root", "args": "", "attributes": {}, "groups": []}
    stack, at = [root], 0
    while True:
        match = STATEMENT.match(text, at)
        if not match:
            if text[at:].strip():
                raise Unparsed(f"{path}: cannot read at: {text[at:at + 60].strip()}")
            break
        at = match.end()
        kind, args, opener, name, value, closer = match.groups()
        if closer:
            stack.pop()
            if not stack:
                raise Unparsed(f"{path}: unbalanced braces")
        elif opener == "{":
            group = {"kind": kind, "args": args.strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif kind:
            stack[-1]["attributes"][kind] = args
        else:
            stack[-1]["attributes"][name] = value.strip().strip('"')
    if len(stack) != 1:
        raise Unparsed(f"{path}: unclosed group")
    return root


def numbers(text):
    return [float(word) for word in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def requirements(path, max_slew):
    """Worst hold constraint of each input over the table points within max_slew."""
    library = parse(path)["groups"][0]
    if library["attributes"].get("time_unit") != "1ps":
        raise Unparsed(f"{path}: time unit is not 1ps")
    templates = {group["args"]: group for group in library["groups"] if group["kind"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise Unparsed(f"{path}: {len(cells)} cells")
    pins = [group for group in cells[0]["groups"] if group["kind"] == "pin"]
    pins += [group for bus in cells[0]["groups"] if bus["kind"] == "bus" for group in bus["groups"] if group["kind"] == "pin"]
    found = {}
    for pin in pins:
        for timing in pin["groups"]:
            if timing["kind"] != "timing" or timing["attributes"].get("timing_type") != "hold_rising":
                continue
            clock = timing["attributes"]["related_pin"]
            for table in timing["groups"]:
                template = templates[table["args"]]
                variables = [template["attributes"][f"variable_{n}"] for n in (1, 2)]
                indexes = [numbers(template["attributes"][f"index_{n}"]) for n in (1, 2)]
                values = numbers(table["attributes"]["values"])
                if sorted(variables) != ["constrained_pin_transition", "related_pin_transition"] or \
                        len(values) != len(indexes[0]) * len(indexes[1]):
                    raise Unparsed(f"{path}: pin {pin['args']}: table {table['args']} of unknown shape")
                for row, first in enumerate(indexes[0]):
                    for column, second in enumerate(indexes[1]):
                        if first <= max_slew and second <= max_slew:
                            value = values[row * len(indexes[1]) + column]
                            if pin["args"] not in found or value > found[pin["args"]][0]:
                                found[pin["args"]] = (value, clock)
    if not found:
        raise Unparsed(f"{path}: no hold arc")
    return found


def main():
    parser = argparse.ArgumentParser(description="Prints the input hold requirements of the Liberty views as RST.")
    parser.add_argument("--lib", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True)
    parser.add_argument("--max-slew", type=float, default=80.0, help="slew bound at both pins, in ps")
    args = parser.parse_args()

    try:
        corners = [(corner, requirements(path, args.max_slew)) for corner, path in args.lib]
    except (Unparsed, OSError, KeyError, IndexError, ValueError) as error:
        print(f"hold_table: cannot run: {error}", file=sys.stderr)
        return 2

    rows, unplaced = [], set()
    for corner, found in corners:
        placed = {pin for _, patterns in GROUPS for pin in found
                  if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns)}
        unplaced |= set(found) - placed
    if unplaced:
        print(f"hold_table: inputs in no group: {', '.join(sorted(unplaced))}", file=sys.stderr)
        return 2

    for label, patterns in GROUPS:
        cells, clocks = [], set()
        for corner, found in corners:
            members = []
            for pin, (value, clock) in found.items():
                if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
                    members.append((value, pin))
                    clocks.add(clock)
            if not members:
                cells.append(("none", ""))
                continue
            value, pin = max(members)
            cells.append((f"{value:.1f}", pin))
        rows.append((label, "/".join(sorted(clocks)) or "none", cells))
        for _, found in corners:
            for pin in [pin for pin in found if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns)]:
                del found[pin]

    header = ["Inputs", "Clock"] + [f"{corner} (ps)" for corner, _ in corners] + [f"Worst at {corners[0][0]}"]
    body = [[label, clock] + [value for value, _ in cells] + [cells[0][1]] for label, clock, cells in rows]
    widths = [max(len(line[column]) + (4 if column == len(header) - 1 else 0) for line in body + [header[:-1] + ["no hold arc"]])
              for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in body:
        line = line[:-1] + [f"``{line[-1]}``" if line[-1] else "no hold arc"]
        print(" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
