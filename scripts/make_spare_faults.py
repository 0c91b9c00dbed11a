#!/usr/bin/env python3
# ==============================================================================
# make_spare_faults.py : faulty copies of a DEF for the spare check
# ==============================================================================

import argparse
import os
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def sections(lines, path):
    found = {}
    for at, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
            found[words[0]] = at
        elif words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
            found[" ".join(words[:2])] = at
    for name in ("COMPONENTS", "END COMPONENTS", "NETS", "END NETS"):
        if name not in found:
            raise ValueError(f"{path}: no {name}")
    return found


def net_spans(lines, start, end):
    """First and last line of each net statement, with the text before its routing."""
    spans, first, head, routed = [], None, [], False
    for at in range(start + 1, end):
        stripped = lines[at].strip()
        if first is None:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise ValueError(f"line {at + 1}: unparsed net line '{stripped[:60]}'")
            first, head, routed = at, [], False
        if not routed:
            before, plus, _ = stripped.partition("+")
            head.append(before)
            routed = bool(plus)
        if stripped.endswith(";"):
            spans.append((first, at, " ".join(head)))
            first = None
    return spans


def drop_island(source, target, island):
    """Copy of a DEF without the spares of one island and their net terminals."""
    lines = open(source).read().split("\n")
    marks = sections(lines, source)
    prefix = f"spare_{island}_"

    kept, removed = [], 0
    for at in range(marks["COMPONENTS"] + 1, marks["END COMPONENTS"]):
        words = lines[at].split()
        if words[:1] == ["-"] and words[1].startswith(prefix):
            if not lines[at].rstrip().endswith(";"):
                raise ValueError(f"{source}: component {words[1]} spans lines")
            removed += 1
        else:
            kept.append(lines[at])
    if not removed:
        raise ValueError(f"{source}: no spares of island {island}")
    count = int(lines[marks["COMPONENTS"]].split()[1])
    components = [f"COMPONENTS {count - removed} ;"] + kept

    terminal = re.compile(r"\(\s*" + re.escape(prefix) + r"[a-z0-9]+_\d+\s+\S+\s*\)\s?")
    nets, dropped, terminals = [], 0, 0
    previous = marks["NETS"] + 1
    for first, last, head in net_spans(lines, marks["NETS"], marks["END NETS"]):
        nets.extend(lines[previous:first])
        previous = last + 1
        statement = lines[first:last + 1]
        found = len(terminal.findall(head))
        if not found:
            nets.extend(statement)
            continue
        terminals += found
        if len(CONNECTION.findall(head)) == found:
            dropped += 1
            continue
        nets.extend(terminal.sub("", line) if "(" in line and prefix in line else line for line in statement)
    nets.extend(lines[previous:marks["END NETS"]])
    count = int(lines[marks["NETS"]].split()[1])
    nets.insert(0, f"NETS {count - dropped} ;")

    text = (lines[:marks["COMPONENTS"]] + components + lines[marks["END COMPONENTS"]:marks["NETS"]] +
            nets + lines[marks["END NETS"]:])
    open(target, "w").write("\n".join(text))
    return (f"{target}: {removed} spares of island {island}, {terminals} net terminals "
            f"and {dropped} nets left empty removed")


def float_input(source, target, instance, pin):
    """Copy of a DEF with one spare input taken off its net."""
    lines = open(source).read().split("\n")
    marks = sections(lines, source)
    terminal = re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)\s?")
    for first, last, head in net_spans(lines, marks["NETS"], marks["END NETS"]):
        if not terminal.search(head):
            continue
        for at in range(first, last + 1):
            if terminal.search(lines[at]):
                lines[at] = terminal.sub("", lines[at], count=1)
                open(target, "w").write("\n".join(lines))
                return f"{target}: {instance} {pin} taken off net {lines[first].split()[1]}"
    raise ValueError(f"{source}: {instance} {pin} is on no net")


def move_ring_flops(source, target, island):
    """Copy of a DEF with the ring flops of the first island that holds them
    moved onto the places of another island's two flops."""
    lines = open(source).read().split("\n")
    marks = sections(lines, source)
    statement = re.compile(r"^(\s*-\s+spare_([a-z]\d\d)_(ringflop|flop)_(\d+)\s+\S+\s+\+\s*(?:FIXED|FIRM|PLACED)\s+)"
                           r"\(\s*(-?\d+)\s+(-?\d+)\s*\)(.*)$")
    ring, places = {}, {}
    for at in range(marks["COMPONENTS"] + 1, marks["END COMPONENTS"]):
        match = statement.match(lines[at])
        if not match:
            continue
        owner, function, index = match.group(2), match.group(3), int(match.group(4))
        if function == "ringflop":
            ring.setdefault(owner, []).append((at, index, match))
        elif owner == island:
            places[index] = (match.group(5), match.group(6))
    if not ring:
        raise ValueError(f"{source}: no ring flops")
    if sorted(places) != [0, 1]:
        raise ValueError(f"{source}: island {island} has not two placed flops")
    moved = min(ring)
    if moved == island:
        raise ValueError(f"{source}: island {island} already holds ring flops")
    for at, index, match in ring[moved]:
        x, y = places[index % 2]
        lines[at] = f"{match.group(1)}( {x} {y} ){match.group(7)}"
    open(target, "w").write("\n".join(lines))
    return f"{target}: {len(ring[moved])} ring flops of island {moved} moved onto the flops of island {island}"


def main():
    parser = argparse.ArgumentParser(description="Writes copies of a DEF with a spare island missing, "
                                                 "with a spare input left floating and with ring flops "
                                                 "moved away from the ring.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--island", default="s00", help="island to remove")
    parser.add_argument("--input", default="spare_s00_nand2_0 A", help="spare instance and input pin to float")
    parser.add_argument("--ring-to", default="w02", help="island onto whose flops the first ring flops move")
    args = parser.parse_args()

    instance, _, pin = args.input.partition(" ")
    os.makedirs(args.out, exist_ok=True)
    try:
        print(drop_island(args.def_file, os.path.join(args.out, "missing_island.def"), args.island))
        print(float_input(args.def_file, os.path.join(args.out, "floating_input.def"), instance, pin.strip()))
        print(move_ring_flops(args.def_file, os.path.join(args.out, "far_ring_flops.def"), args.ring_to))
    except (OSError, ValueError) as error:
        print(f"make_spare_faults: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
