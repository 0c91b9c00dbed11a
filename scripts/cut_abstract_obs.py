#!/usr/bin/env python3
# ==============================================================================
# cut_abstract_obs.py : opens the abstract's obstructions at the pins
# ==============================================================================

"""Cut the block-wide obstructions of an abstract LEF around its pins.

The abstract writer covers every occupied layer with one obstruction of the
whole block, pins included, so no router can reach a pin. Each pin is cut
free together with the largest spacing of its layer, because the router
spaces a wire from an obstruction as from a wide shape. The block's DEF must
show no metal of another net in any of these cuts. The M7 supply pins are also cut through to
one die edge (--supply-entry), so that the chip's stripes can run onto them
from outside, after the block's DEF shows that nothing else lies in those
columns. The block routes signals on M7 next to the pins' ends, so the
other edge is checked and reported, but stays obstructed.
"""

import argparse
import re
import sys

SUPPLY_LAYER = "M7"


def fail(message):
    print(f"cut_abstract_obs: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------------------

def read_spacing(tech_path, units):
    """Spacing table of each routing layer, as (width, spacing) pairs."""
    spacing = {}
    layer = None
    in_table = False
    for line in open(tech_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            in_table = False
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[0] == "SPACING" and len(words) >= 3 and words[2] == ";":
            spacing.setdefault(layer, [(0, round(float(words[1]) * units))])
        elif layer and words[0] == "SPACINGTABLE":
            in_table = True
            spacing[layer] = []
        elif layer and in_table and words[0] == "WIDTH":
            values = [word for word in line.replace(";", " ").split()[1:]]
            spacing[layer].append((round(float(values[0]) * units), round(float(values[-1]) * units)))
            if line.rstrip().endswith(";"):
                in_table = False
    return spacing


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

RECT = re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")


def to_dbu(values, units):
    return tuple(round(float(value) * units) for value in values)


def read_abstract(text, units):
    """Size, pins (name, use, layer, rect) and the span of the OBS block."""
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    if not size:
        fail("abstract has no SIZE")
    width, height = to_dbu(size.groups(), units)

    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        name, body = match.groups()
        use = re.search(r"USE\s+(\S+)\s*;", body)
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            rect = RECT.search(line)
            if rect:
                pins.append((name, use.group(1) if use else "SIGNAL", layer, to_dbu(rect.groups(), units)))

    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not obs:
        fail("abstract has no OBS")
    return (width, height), pins, obs


def read_obstructions(body, units):
    layers = {}
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            layers.setdefault(layer, [])
        rect = RECT.search(line)
        if rect:
            layers[layer].append(to_dbu(rect.groups(), units))
    return layers


# ------------------------------------------------------------------------------
# Rectangle subtraction
# ------------------------------------------------------------------------------

def subtract(blocks, holes):
    """Rectangles covering blocks minus holes, from vertical slabs."""
    xs = sorted({x for rect in blocks + holes for x in (rect[0], rect[2])})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        spans = []
        for rect in blocks:
            if rect[0] <= left and rect[2] >= right:
                spans.append([rect[1], rect[3]])
        for hole in holes:
            if hole[0] <= left and hole[2] >= right:
                cut = []
                for low, high in spans:
                    if hole[3] <= low or hole[1] >= high:
                        cut.append([low, high])
                        continue
                    if hole[1] > low:
                        cut.append([low, hole[1]])
                    if hole[3] < high:
                        cut.append([hole[3], high])
                spans = cut
        spans = tuple(sorted(tuple(span) for span in spans))
        if slabs and slabs[-1][1] == left and slabs[-1][2] == spans:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, spans])
    return [(left, low, right, high) for left, right, spans in slabs for low, high in spans]


# ------------------------------------------------------------------------------
# Block metal on the supply layer, from the DEF
# ------------------------------------------------------------------------------

def read_edge_shapes(def_path, tech_path, layers, die, margin):
    """Shapes of every net on the given layers within margin of a die edge,
    as (net, layer, rect)."""
    units = 1000
    wire_width = {}
    via_rects = {}
    via = None
    current = None
    for line in open(tech_path):
        words = line.split()
        if words[:1] == ["VIA"] and len(words) >= 2:
            via = words[1]
        elif words[:1] == ["END"] and via and words[1:2] == [via]:
            via = None
        elif words[:1] == ["LAYER"] and len(words) >= 2:
            current = words[1].rstrip(";")
        elif words[:1] == ["END"] and words[1:2] == [current]:
            current = None
        elif via and current in layers and RECT.search(line):
            via_rects.setdefault(via, []).append((current, to_dbu(RECT.search(line).groups(), units)))
        elif not via and current in layers and words[:1] == ["WIDTH"] and current not in wire_width:
            wire_width[current] = round(float(words[1]) * units)

    width, height = die
    inner = (margin, margin, width - margin, height - margin)

    def near_edge(rect):
        return not (rect[0] >= inner[0] and rect[2] <= inner[2] and rect[1] >= inner[1] and rect[3] <= inner[3])

    shapes = []
    section = None
    net = None
    token = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)"
                       r"|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")
    for line in open(def_path):
        stripped = line.strip()
        if stripped.startswith(("NETS ", "SPECIALNETS ")):
            section = stripped.split()[0]
            continue
        if stripped.startswith("END ") and stripped.split()[1] in ("NETS", "SPECIALNETS"):
            section = None
            continue
        if not section:
            continue
        if stripped.startswith("- "):
            net = stripped.split()[1]
        routing = re.match(r"(?:\+\s*(?:ROUTED|FIXED|COVER)|NEW)\s+(\S+)\s*(.*)", stripped)
        if not routing:
            continue
        wire_layer, rest = routing.groups()
        special = section == "SPECIALNETS"
        width = wire_width.get(wire_layer, 0)
        if special and rest.split() and rest.split()[0].isdigit():
            width = int(rest.split()[0])
            rest = rest[len(rest.split()[0]):]
        half = width // 2
        found = []
        points = []
        for match in token.finditer(rest):
            if match.group(1) is not None:
                x = points[-1][0] if match.group(1) == "*" else int(match.group(1))
                y = points[-1][1] if match.group(2) == "*" else int(match.group(2))
                points.append((x, y))
            elif match.group(4) is not None and points and wire_layer in layers:
                x, y = points[-1]
                dx1, dy1, dx2, dy2 = (int(match.group(n)) for n in range(4, 8))
                found.append((wire_layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
            elif match.group(8) in via_rects and points:
                x, y = points[-1]
                for via_layer, rect in via_rects[match.group(8)]:
                    found.append((via_layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
        if wire_layer in layers:
            extension = 0 if special else half
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                found.append((wire_layer, (min(x1, x2) - (half if x1 == x2 else extension),
                                           min(y1, y2) - (half if y1 == y2 else extension),
                                           max(x1, x2) + (half if x1 == x2 else extension),
                                           max(y1, y2) + (half if y1 == y2 else extension))))
        shapes.extend((net, layer, rect) for layer, rect in found if near_edge(rect))
    return shapes


def spacing_for(table, width):
    value = table[0][1]
    for low, space in table:
        if width >= low:
            value = space
    return value


BUCKET = 1000


def bucket_keys(rect):
    return [(x, y) for x in range(rect[0] // BUCKET, rect[2] // BUCKET + 1)
            for y in range(rect[1] // BUCKET, rect[3] // BUCKET + 1)]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same block")
    parser.add_argument("--supply-entry", choices=("south", "north"), required=True,
                        help="die edge through which the chip's stripes reach the supply pins")
    parser.add_argument("--out", required=True, help="abstract LEF to write")
    args = parser.parse_args()

    units = 1000
    text = open(args.lef).read()
    (width, height), pins, obs = read_abstract(text, units)
    obstructions = read_obstructions(obs.group(1), units)
    spacing = read_spacing(args.tech, units)

    # Pins with their spacing
    holes = {}
    cuts = []
    supply = []
    for name, use, layer, rect in pins:
        if layer not in obstructions:
            continue
        if layer not in spacing:
            fail(f"no spacing for layer {layer} in {args.tech}")
        space = max(value for width, value in spacing[layer])
        hole = (max(rect[0] - space, 0), max(rect[1] - space, 0),
                min(rect[2] + space, width), min(rect[3] + space, height))
        if use in ("POWER", "GROUND") and layer == SUPPLY_LAYER:
            south = (hole[0], 0, hole[2], hole[3])
            north = (hole[0], hole[1], hole[2], height)
            hole = south if args.supply_entry == "south" else north
            supply.append((name, rect, {"south": south, "north": north}))
        holes.setdefault(layer, []).append(hole)
        cuts.append((name, layer, rect, hole))

    if not supply:
        fail(f"abstract has no supply pins on {SUPPLY_LAYER}")

    # Block metal in the cuts
    margin = max(max(hole[3] for name, rect, columns in supply for hole in columns.values() if hole[1] == 0),
                 max(rect[2] - rect[0] for name, layer, rect, hole in cuts if layer != SUPPLY_LAYER)) + 1000
    shapes = read_edge_shapes(args.def_path, args.tech, set(holes), (width, height), margin)
    if not shapes:
        fail(f"no shapes near the die edges read from {args.def_path}")
    buckets = {}
    for shape in shapes:
        for key in bucket_keys(shape[2]):
            buckets.setdefault((shape[1],) + key, []).append(shape)

    # A router can use a cut only on the pin's own track, up to the cut's end.
    # Where the block has a wire of another net further along that track, the
    # cut is made shorter, to the spacing ahead of that wire.
    inward = {"west": (2, 1), "east": (0, -1), "south": (3, 1), "north": (1, -1)}
    crossed = 0
    shortened = 0
    for index, (name, layer, rect, hole) in enumerate(cuts):
        if layer == SUPPLY_LAYER:
            continue
        edge = ("west" if rect[0] == 0 else "east" if rect[2] == width else
                "south" if rect[1] == 0 else "north")
        side, sign = inward[edge]
        track = list(rect)
        track[side] = hole[side]
        pin_width = min(rect[2] - rect[0], rect[3] - rect[1])
        nearby = {id(shape): shape for key in bucket_keys(hole) for shape in buckets.get((layer,) + key, [])}
        limit = hole[side]
        for net, shape_layer, shape in nearby.values():
            if net == name or not overlaps(shape, hole):
                continue
            needed = spacing_for(spacing[layer], max(pin_width, min(shape[2] - shape[0], shape[3] - shape[1])))
            lateral = (max(shape[0] - rect[2], rect[0] - shape[2]) if side in (1, 3)
                       else max(shape[1] - rect[3], rect[1] - shape[3]))
            if lateral >= needed:
                continue
            ahead = shape[side - 2] - rect[side] if sign > 0 else rect[side] - shape[side + 2]
            if ahead < needed:
                crossed += 1
                print(f"cut_abstract_obs: {net} at {shape} on {layer} is {ahead} ahead of the pin {name}",
                      file=sys.stderr)
                continue
            limit = min(limit, rect[side] + ahead - needed) if sign > 0 else max(limit, rect[side] - ahead + needed)
        if limit != hole[side]:
            shortened += 1
            new_hole = list(hole)
            new_hole[side] = limit
            holes[layer][holes[layer].index(hole)] = tuple(new_hole)
    if crossed:
        fail(f"{crossed} shapes of other nets lie on the track of a signal pin closer than spacing")
    print(f"cut_abstract_obs: {shortened} signal pin cuts shortened ahead of block wires")

    # Supply columns past the pin ends
    blocked = {"south": set(), "north": set()}
    for name, rect, columns in supply:
        for edge, column in columns.items():
            for net, shape_layer, shape in shapes:
                if shape_layer == SUPPLY_LAYER and net != name and overlaps(shape, column):
                    blocked[edge].add(rect)
                    if edge == args.supply_entry:
                        print(f"cut_abstract_obs: {net} at {shape} lies in the column of {name} at {rect}",
                              file=sys.stderr)
    for edge in ("south", "north"):
        print(f"cut_abstract_obs: {SUPPLY_LAYER} supply columns to the {edge} edge: "
              f"{len(supply) - len(blocked[edge])} of {len(supply)} clear")
    if blocked[args.supply_entry]:
        fail(f"{len(blocked[args.supply_entry])} {SUPPLY_LAYER} supply columns to the {args.supply_entry} "
             f"edge hold shapes of other nets")

    # Obstructions less the holes
    lines = ["  OBS"]
    for layer, rects in obstructions.items():
        lines.append(f"    LAYER {layer} ;")
        for rect in subtract(rects, holes.get(layer, [])):
            lines.append("     RECT  " + " ".join(f"{value / units:g}" for value in rect) + " ;")
    lines.append("  END")
    new_text = text[:obs.start()] + "\n".join(lines) + "\n" + text[obs.end():]
    with open(args.out, "w") as stream:
        stream.write(new_text)

    cut = sum(len(hole_list) for hole_list in holes.values())
    print(f"cut_abstract_obs: {cut} pins cut free on {' '.join(sorted(holes))}, "
          f"{len(supply)} {SUPPLY_LAYER} supply pins open to the {args.supply_entry} edge")


if __name__ == "__main__":
    main()
