#!/usr/bin/env python3
# ==============================================================================
# check_layers.py : no routed shape or via above the top layer
# ==============================================================================

import argparse
import re
import sys

POINT_END = ")"
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_STARTS = {"ROUTED", "NEW", "FIXED", "COVER"}


class Unparsed(Exception):
    pass


def lef_tokens(path):
    text = open(path).read()
    text = re.sub(r'"[^"]*"', " ", text)
    text = re.sub(r"#[^\n]*", " ", text)
    return text.split()


def read_lef(path):
    """Routing and cut layers in stack order, and each via's layers."""
    tokens = lef_tokens(path)
    layers, vias, at = [], {}, 0
    while at < len(tokens):
        word = tokens[at]
        if word in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO") and at + 1 < len(tokens):
            name = tokens[at + 1]
            end = at + 2
            while end < len(tokens) - 1 and not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            if end >= len(tokens) - 1:
                raise Unparsed(f"{path}: {word} {name} has no END")
            body = tokens[at + 2:end]
            if word == "LAYER" and "TYPE" in body:
                kind = body[body.index("TYPE") + 1]
                if kind in ("ROUTING", "CUT"):
                    layers.append(name)
            if word == "VIA":
                vias[name] = {body[i + 1] for i, token in enumerate(body[:-1]) if token == "LAYER"}
            at = end + 2
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            at = tokens.index(word, at + 1) + 1
        else:
            at += 1
    if not layers:
        raise Unparsed(f"{path}: no routing or cut layer")
    return layers, vias


def def_statements(path):
    """Yield (section, tokens of one statement) for the DEF's sections."""
    tokens = open(path).read().split()
    section, statement, skip = None, [], 0
    for token in tokens:
        if skip:
            skip -= 1
            continue
        if section is None:
            if not statement and token == "END":
                skip = 1
                continue
            if not statement and token in ("VIAS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "FILLS"):
                section = token
                statement = [token]
                continue
            statement.append(token)
            if token == ";":
                if statement[0] == "TRACKS":
                    yield "TRACKS", statement
                statement = []
            continue
        if token == "END" and not statement[1:]:
            statement = ["END"]
            continue
        if statement == ["END"]:
            if token != section:
                raise Unparsed(f"{path}: END {token} inside {section}")
            section, statement = None, []
            continue
        statement.append(token)
        if token == ";":
            if statement[0] != section:
                yield section, statement
            statement = []
    if section is not None:
        raise Unparsed(f"{path}: section {section} has no END")


def def_references(path, lef_vias):
    """Layers named in the DEF, each with where it was found."""
    found, vias, pending = [], {}, []
    for section, words in def_statements(path):
        where = f"{section} {words[1] if len(words) > 1 else ''}"
        if section == "TRACKS":
            if "LAYER" not in words:
                raise Unparsed(f"{path}: {' '.join(words)}")
            for word in words[words.index("LAYER") + 1:-1]:
                if word == "MASK":
                    break
                found.append((word, where))
            continue
        if section == "VIAS":
            layers = set()
            for i, word in enumerate(words):
                if word in ("RECT", "POLYGON"):
                    layers.add(words[i + 1])
                if word == "LAYERS":
                    layers.update(words[i + 1:i + 4])
            if not layers:
                raise Unparsed(f"{path}: via {words[1]} names no layer")
            vias[words[1]] = layers
            continue
        i = 0
        while i < len(words):
            word = words[i]
            wiring = section in ("NETS", "SPECIALNETS")
            if (wiring and word in ROUTE_STARTS) or word in ("RECT", "POLYGON", "LAYER"):
                if i + 1 >= len(words) or words[i + 1] == "(":
                    if word == "RECT":
                        i += 1
                        continue
                    raise Unparsed(f"{path}: {where}: {word} without a layer")
                found.append((words[i + 1], where))
                i += 2
                continue
            if word == "SHIELD":
                found.append((words[i + 2], where))
                i += 3
                continue
            if word == "VIA" and section in ("PINS", "FILLS"):
                pending.append((words[i + 1], where))
                i += 2
                continue
            if word == POINT_END and i + 1 < len(words):
                after = words[i + 1]
                if after not in ("(", "+", ";", "NEW", "RECT", "VIRTUAL", "MASK") and wiring:
                    if re.fullmatch(r"-?\d+", after):
                        raise Unparsed(f"{path}: {where}: number {after} after a point")
                    pending.append((after, where))
                    i += 2
                    if i < len(words) and words[i] in ORIENTATIONS:
                        i += 1
                    continue
            i += 1
    for name, where in pending:
        if name in vias:
            found.extend((layer, f"{where} via {name}") for layer in vias[name])
        elif name in lef_vias:
            found.extend((layer, f"{where} via {name}") for layer in lef_vias[name])
        else:
            raise Unparsed(f"{path}: {where}: via {name} is defined nowhere")
    return found


def layer_map(path):
    """GDS (layer, datatype) to name, from a KLayout technology's layer map."""
    entries = re.findall(r"'([^':]+?) : (\d+)/(\d+)'", open(path).read())
    if not entries:
        raise Unparsed(f"{path}: no layer map")
    return {(int(layer), int(datatype)): name for name, layer, datatype in entries}


def gds_layers(path, top_name):
    """Flat shape count of each (layer, datatype) under the top cells."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [layout.cell(top_name)] if top_name else list(layout.top_cells())
    if None in tops or not tops:
        raise Unparsed(f"{path}: no top cell {top_name}")

    # Copies of each cell under the tops, counted top-down through arrays
    copies = {top.cell_index(): 1 for top in tops}
    for index in layout.each_cell_top_down():
        count = copies.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            copies[child] = copies.get(child, 0) + count * instance.size()

    used = {}
    for layer in layout.layer_indexes():
        shapes = sum(count * layout.cell(index).shapes(layer).size() for index, count in copies.items())
        if shapes:
            info = layout.get_info(layer)
            used[(info.layer, info.datatype)] = shapes
    return used


def main():
    parser = argparse.ArgumentParser(description="Fails on any shape or via above the top layer.")
    parser.add_argument("--lef", required=True, help="technology LEF, for the stack order")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--gds")
    parser.add_argument("--gds-top", help="top cell of the GDS")
    parser.add_argument("--layer-map", help="KLayout technology whose layer map names the GDS layers")
    parser.add_argument("--cell-gds", nargs="*", default=[], help="the kit's cell GDS, whose other layers are allowed")
    args = parser.parse_args()
    if not args.def_file and not args.gds:
        parser.error("give --def, --gds or both")
    if args.gds and not (args.layer_map and args.gds_top):
        parser.error("--gds needs --layer-map and --gds-top")

    try:
        order, lef_vias = read_lef(args.lef)
        if args.top_layer not in order:
            raise Unparsed(f"{args.lef}: no layer {args.top_layer}")
        top = order.index(args.top_layer)
        faults, counts = [], {}

        if args.def_file:
            for name, where in def_references(args.def_file, lef_vias):
                counts[name] = counts.get(name, 0) + 1
                if name not in order:
                    faults.append(f"DEF: {where}: layer {name} is not in the stack")
                elif order.index(name) > top:
                    faults.append(f"DEF: {where}: layer {name} is above {args.top_layer}")

        if args.gds:
            names = layer_map(args.layer_map)
            cell_layers = set().union(set(), *(gds_layers(path, None) for path in args.cell_gds))
            for key, shapes in sorted(gds_layers(args.gds, args.gds_top).items()):
                name = names.get(key, "")
                base = name.split(".")[0]
                label = f"GDS {key[0]}/{key[1]} {name}".rstrip()
                counts[label] = shapes
                if re.fullmatch(r"(M|V)\d+|Pad", base):
                    if base not in order:
                        faults.append(f"{label}: not in the stack")
                    elif order.index(base) > top:
                        faults.append(f"{label}: above {args.top_layer}")
                elif not name and key not in cell_layers:
                    faults.append(f"{label}: in no layer map and in no cell of the kit")
    except (Unparsed, OSError, IndexError, ValueError, RuntimeError) as error:
        print(f"check_layers: cannot run: {error}")
        return 2

    print("DEF rows count wire segments and via references, GDS rows flat shapes")
    print(f"{'layer':<28} {'count':>10}")
    for name in sorted(counts, key=lambda n: (n.startswith("GDS"), n)):
        print(f"{name:<28} {counts[name]:>10}")
    for fault in faults[:50]:
        print(fault)
    if faults:
        print(f"check_layers: FAIL ({len(faults)} above or outside the stack)")
        return 1
    print(f"check_layers: PASS (nothing above {args.top_layer})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
