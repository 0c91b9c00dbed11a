#!/usr/bin/env python3
# ==============================================================================
# check_grid_share.py : supply grid share of the upper routing tracks
# ==============================================================================

import argparse
import re
import sys


class Unparsed(Exception):
    pass


def read_lef(path):
    """Direction, width and width-dependent spacing of each routing layer."""
    text = re.sub(r'"[^"]*"', " ", open(path).read())
    text = re.sub(r"#[^\n]*", " ", text)
    layers = {}
    for name, body in re.findall(r"\bLAYER\s+(\S+)\s+(.*?)\bEND\s+\1\b", text, re.S):
        if not re.search(r"\bTYPE\s+ROUTING\b", body):
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        width = re.search(r"\bWIDTH\s+([\d.]+)\s*;", body)
        spacing = [(0.0, float(value)) for value in re.findall(r"\bSPACING\s+([\d.]+)\s*;", body)]
        table = re.search(r"\bSPACINGTABLE\s+PARALLELRUNLENGTH\s+(.*?);", body, re.S)
        if table:
            for row in re.findall(r"WIDTH\s+([\d.]+)((?:\s+[\d.]+)+)", table.group(1)):
                spacing.append((float(row[0]), float(row[1].split()[-1])))
        if not (direction and width and spacing):
            raise Unparsed(f"{path}: layer {name} lacks a direction, width or spacing")
        layers[name] = (direction.group(1), float(width.group(1)), sorted(spacing))
    return layers


def spacing_for(rules, width):
    return max(space for low, space in rules if width >= low)


def read_def(path):
    """Units, core box, tracks by layer and supply shapes by layer, in DEF units."""
    tokens = open(path).read().split()
    units = int(tokens[tokens.index("DISTANCE") + 2])
    rows, tracks, shapes = [], {}, {}
    at = 0
    while at < len(tokens):
        word = tokens[at]
        if word == "ROW":
            end = tokens.index(";", at)
            words = tokens[at:end]
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x, y, x + count * step))
            at = end + 1
        elif word == "TRACKS":
            end = tokens.index(";", at)
            words = tokens[at:end]
            axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
            for layer in words[words.index("LAYER") + 1:]:
                tracks.setdefault((layer, axis), set()).update(start + i * step for i in range(count))
            at = end + 1
        elif word == "SPECIALNETS":
            at = read_special(tokens, at + 3, shapes, path)
        else:
            at += 1
    if not rows or not tracks:
        raise Unparsed(f"{path}: no rows or no tracks")
    return units, rows, tracks, shapes


def read_special(tokens, at, shapes, path):
    while tokens[at] != "END":
        if tokens[at] != "-":
            raise Unparsed(f"{path}: unparsed special net at '{' '.join(tokens[at:at + 6])}'")
        end = tokens.index(";", at)
        words = tokens[at:end]
        use = words[words.index("USE") + 1] if "USE" in words else ""
        if use in ("POWER", "GROUND"):
            read_wires(words, shapes, path)
        at = end + 1
    return at + 2


def read_wires(words, shapes, path):
    i = 0
    while i < len(words):
        if words[i] not in ("ROUTED", "NEW", "FIXED", "COVER"):
            i += 1
            continue
        layer, width = words[i + 1], words[i + 2]
        if not re.fullmatch(r"\d+", width):
            raise Unparsed(f"{path}: special wire on {layer} without a width")
        width, i, points = int(width), i + 3, []
        while i < len(words) and words[i] not in ("ROUTED", "NEW", "FIXED", "COVER", ";"):
            if words[i] == "(":
                close = words.index(")", i)
                values = words[i + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                i = close + 1
            else:
                i += 1
        half = width // 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            shapes.setdefault(layer, []).append(box)


def share(layer, rules, units, core, tracks, boxes):
    """Length-weighted share of the layer's tracks in the core that supply shapes take."""
    direction, min_width, spacing = rules
    horizontal = direction == "HORIZONTAL"
    positions = sorted(tracks.get((layer, "Y" if horizontal else "X"), ()))
    low, high = (core[1], core[3]) if horizontal else (core[0], core[2])
    start, stop = (core[0], core[2]) if horizontal else (core[1], core[3])
    positions = [p for p in positions if low <= p <= high]
    if not positions:
        raise Unparsed(f"no {direction.lower()} tracks of {layer} in the core")
    taken = {}
    for box in boxes:
        across = (box[1], box[3]) if horizontal else (box[0], box[2])
        along = (max(box[0], start), min(box[2], stop)) if horizontal else (max(box[1], start), min(box[3], stop))
        if along[1] <= along[0]:
            continue
        reach = spacing_for(spacing, (across[1] - across[0]) / units) * units + min_width * units / 2
        for track in positions:
            if across[0] - reach < track < across[1] + reach:
                taken.setdefault(track, []).append(along)
    used = 0
    for spans in taken.values():
        spans.sort()
        edge = spans[0][0]
        for begin, end in spans:
            begin = max(begin, edge)
            if end > begin:
                used += end - begin
                edge = end
    return used / (len(positions) * (stop - start)), len(positions)


def main():
    parser = argparse.ArgumentParser(description="Fails where the supply grid takes over its share of the tracks.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--max-share", type=float, default=30.0, help="percent of each layer's tracks")
    args = parser.parse_args()

    try:
        rules = read_lef(args.lef)
        units, rows, tracks, shapes = read_def(args.def_file)
        # Rows abut, so the row pitch gives the height of the top row
        heights = sorted({row[1] for row in rows})
        pitch = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
        core = (min(r[0] for r in rows), heights[0], max(r[2] for r in rows), heights[-1] + pitch)
        results = []
        for layer in args.layers:
            if layer not in rules:
                raise Unparsed(f"{args.lef}: no routing layer {layer}")
            if layer not in shapes:
                raise Unparsed(f"{args.def_file}: no supply shape on {layer}")
            fraction, count = share(layer, rules[layer], units, core, tracks, shapes[layer])
            results.append((layer, count, len(shapes[layer]), 100 * fraction))
    except (OSError, ValueError, IndexError, Unparsed) as error:
        print(f"check_grid_share: cannot run: {error}")
        return 2

    print(f"{'layer':<6} {'tracks':>7} {'shapes':>7} {'share':>7}")
    for layer, count, number, percent in results:
        print(f"{layer:<6} {count:>7} {number:>7} {percent:>6.1f}%")
    over = [layer for layer, _, _, percent in results if percent > args.max_share]
    if over:
        print(f"check_grid_share: FAIL ({' '.join(over)} over {args.max_share:g}%)")
        return 1
    print(f"check_grid_share: PASS (limit {args.max_share:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
