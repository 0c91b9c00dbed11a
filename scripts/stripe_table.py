#!/usr/bin/env python3
# ==============================================================================
# stripe_table.py : supply stripes and edge pins of the routed DEF
# ==============================================================================

import argparse
import os
import re
import sys
from collections import Counter

# Edge metal is read as the abstract's pin cuts read it
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cut_abstract_obs import read_edge_shapes, read_spacing

SUPPLY_LAYER = "M7"
SUPPLY_NETS = ("VSS", "VDD")


class Unread(Exception):
    pass


def um(value, units):
    return f"{value / units:.3f}"


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def read_def(path):
    """Units, die, pins as {name: (use, [(layer, rect)])} and special stripes."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS \d+\s*;\n(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        raise Unread(f"{path}: no UNITS, DIEAREA or PINS section")

    pins = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        ports, shapes = [], []
        at = 2
        while at < len(words):
            if words[at] == "PORT":
                ports.append(shapes)
                shapes = []
            elif words[at] == "LAYER":
                layer = words[at + 1]
                numbers = [int(word) for word in words[at + 2:at + 12] if re.fullmatch(r"-?\d+", word)][:4]
                shapes.append((layer, tuple(numbers)))
            elif words[at] in ("PLACED", "FIXED"):
                x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                if orient != "N":
                    raise Unread(f"{path}: pin {name} is placed {orient}, only N is read")
                shapes = [(layer, (x + r[0], y + r[1], x + r[2], y + r[3])) for layer, r in shapes]
                ports.append(shapes)
                shapes = []
            at += 1
        pins[name] = (use, [shape for port in ports for shape in port])

    stripes = {}
    special = re.search(r"^SPECIALNETS \d+\s*;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    net = None
    for line in (special.group(1) if special else "").splitlines():
        words = line.split()
        if words[:1] == ["-"]:
            net = words[1]
        match = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE STRIPE\s+"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", line)
        if match and int(match.group(2)) > 0:
            layer, width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            stripes.setdefault((layer, net), []).append((int(width), int(x1), int(y1), int(x2), int(y2)))

    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins, stripes


def read_lef_supply(path, units):
    """M7 rectangles of the abstract's supply pins."""
    text = open(path).read()
    found = {}
    for net in SUPPLY_NETS:
        body = re.search(rf"^\s*PIN {net}\n(.*?)^\s*END {net}\n", text, re.S | re.M)
        if not body:
            raise Unread(f"{path}: no pin {net}")
        rects, layer = [], None
        for line in body.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == SUPPLY_LAYER:
                rects.append(tuple(round(float(word) * units) for word in words[1:5]))
        found[net] = sorted(rects)
    return found


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def rule_table(header, rows):
    widths = [max(len(str(line[column])) for line in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(text).ljust(width) for text, width in zip(line, widths)).rstrip() for line in rows]
    return "\n".join(lines + [rule])


def pitch_of(positions, what):
    steps = Counter(b - a for a, b in zip(positions, positions[1:]))
    if len(steps) != 1:
        raise Unread(f"{what}: irregular pitch, steps {dict(steps)}")
    return next(iter(steps))


def supply_rows(pins, units):
    stripes = {}
    for net in SUPPLY_NETS:
        if net not in pins:
            raise Unread(f"no supply pin {net}")
        rects = sorted(rect for layer, rect in pins[net][1] if layer == SUPPLY_LAYER)
        if not rects:
            raise Unread(f"supply pin {net} has no {SUPPLY_LAYER} stripe")
        if len({rect[2] - rect[0] for rect in rects}) != 1 or len({(rect[1], rect[3]) for rect in rects}) != 1:
            raise Unread(f"{net} stripes differ in width or length")
        stripes[net] = rects
    if len({(rect[1], rect[3]) for rects in stripes.values() for rect in rects}) != 1:
        raise Unread("VSS and VDD stripes differ in length")

    rows, centers = [], []
    for net, rects in stripes.items():
        pitch = pitch_of([rect[0] for rect in rects], net)
        first, last = rects[0], rects[-1]
        rows.append([net, len(rects), um(first[2] - first[0], units), um(pitch, units),
                     f"{um(first[0], units)} to {um(first[2], units)} um",
                     f"{um(last[0], units)} to {um(last[2], units)} um"])
        centers.append([net, len(rects), um(first[2] - first[0], units), um(pitch, units),
                        f"{um((first[0] + first[2]) / 2, units)} um"])
    return stripes, rows, centers


def edge_of(rect, die):
    if rect[0] <= die[0]:
        return "west"
    if rect[2] >= die[2]:
        return "east"
    if rect[1] <= die[1]:
        return "south"
    if rect[3] >= die[3]:
        return "north"
    return None


def pin_rows(pins, die):
    counts = {}
    stems = {}
    for name, (use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if not shapes:
            raise Unread(f"pin {name} has no shape")
        edges = {edge_of(rect, die) for layer, rect in shapes}
        layers = "+".join(sorted({layer for layer, rect in shapes}))
        if len(edges) != 1 or None in edges:
            raise Unread(f"pin {name} is not on one die edge: {edges}")
        edge = edges.pop()
        counts.setdefault(edge, Counter())[layers] += 1
        stems.setdefault(edge, set()).add(re.sub(r"\[\d+\]$", "", name))
    rows = []
    for edge in ("west", "east", "south", "north"):
        layers = counts.get(edge, Counter())
        rows.append([edge, f"{sum(layers.values()):,}", ", ".join(sorted(layers)),
                     ", ".join(f"{layers[layer]:,}" for layer in sorted(layers))])
    return rows, stems


# ------------------------------------------------------------------------------
# M7 metal of other nets beyond the stripe ends
# ------------------------------------------------------------------------------

def band_counts(def_path, tech_path, stripes, die, units):
    space = max(value for width, value in read_spacing(tech_path, units)[SUPPLY_LAYER])
    shapes = [(net, rect) for net, layer, rect in
              read_edge_shapes(def_path, tech_path, {SUPPLY_LAYER}, (die[2], die[3]), 4 * units)
              if layer == SUPPLY_LAYER]
    if not shapes:
        raise Unread(f"no {SUPPLY_LAYER} shapes near the die edges")
    found = {}
    for margin in (0, space):
        for net, rects in stripes.items():
            for rect in rects:
                bands = {"south": (rect[0] - margin, die[1], rect[2] + margin, rect[1]),
                         "north": (rect[0] - margin, rect[3], rect[2] + margin, die[3])}
                for edge, band in bands.items():
                    hit = any(other != net and shape[0] < band[2] and band[0] < shape[2] and
                              shape[1] < band[3] and band[1] < shape[3] for other, shape in shapes)
                    found.setdefault((edge, margin), 0)
                    found[(edge, margin)] += hit
    return space, found


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Prints the supply stripe and pin tables of a routed DEF as RST.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the block")
    parser.add_argument("--lef", help="abstract LEF whose supply pins must equal the DEF's")
    parser.add_argument("--tech", help="technology LEF, to count metal beyond the stripe ends")
    args = parser.parse_args()

    try:
        units, die, pins, special = read_def(args.def_path)
        stripes, rows, centers = supply_rows(pins, units)
        edges, stems = pin_rows(pins, die)
        if args.lef:
            abstract = read_lef_supply(args.lef, units)
            for net in SUPPLY_NETS:
                if abstract[net] != stripes[net]:
                    raise Unread(f"{args.lef}: {net} stripes differ from the DEF's")
        bands = band_counts(args.def_path, args.tech, stripes, die, units) if args.tech else None
    except (Unread, OSError, ValueError, IndexError, KeyError) as error:
        print(f"stripe_table: FAIL: {error}", file=sys.stderr)
        return 1

    # Supply pins
    ends = {(rect[1], rect[3]) for rects in stripes.values() for rect in rects}
    low, high = ends.pop()
    west = sorted((rect[0], rect[2], net) for net, rects in stripes.items() for rect in rects)
    gaps = {b[0] - a[1] for a, b in zip(west, west[1:]) if a[2] != b[2]}
    print(f"Supply stripes on {SUPPLY_LAYER} ({args.def_path}), y = {um(low, units)} to {um(high, units)} um, "
          f"first from the west {west[0][2]}")
    print(rule_table(["Net", "Stripes", "Width", "Pitch", "First stripe (x)", "Last stripe (x)"], rows))
    print(rule_table(["Net", "Stripes", "Width", "Pitch", "First center (x)"], centers))
    print("Gaps between neighbouring stripes of the two nets (um): "
          + ", ".join(um(gap, units) for gap in sorted(gaps)))
    if args.lef:
        print(f"Abstract supply pins equal the DEF's ({args.lef})")

    # Straps below
    print("Grid stripes by layer and net (count, width, pitch, first position, in um)")
    for layer in sorted({layer for layer, net in special}):
        for net in SUPPLY_NETS:
            lines = special.get((layer, net), [])
            if not lines:
                continue
            vertical = lines[0][1] == lines[0][3]
            positions = sorted({line[1] if vertical else line[2] for line in lines})
            widths = ", ".join(um(width, units) for width in sorted({line[0] for line in lines}))
            steps = Counter(b - a for a, b in zip(positions, positions[1:])).most_common(1)
            print(f"  {layer} {net:3} {len(positions):3} {widths} {um(steps[0][0], units) if steps else '-'} "
                  f"{'x' if vertical else 'y'} = {um(positions[0], units)}")

    # Signal pins
    print(f"Signal pins by edge ({sum(1 for use, shapes in pins.values() if use not in ('POWER', 'GROUND')):,})")
    print(rule_table(["Edge", "Pins", "Layer", "Count"], edges))
    for edge in ("west", "east", "south", "north"):
        names = sorted({re.sub(r"^(notice)\d", r"\1<b>", stem).split("_")[0] for stem in stems.get(edge, ())})
        print(f"  {edge}: {' '.join(names)}")

    # Beyond the stripe ends
    if bands:
        space, found = bands
        total = sum(len(rects) for rects in stripes.values())
        for edge in ("south", "north"):
            print(f"{SUPPLY_LAYER} metal of another net between the stripe ends and the {edge} edge: "
                  f"under {found[(edge, 0)]} of {total} stripes, "
                  f"within {um(space, units)} um of {found[(edge, space)]} of {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
