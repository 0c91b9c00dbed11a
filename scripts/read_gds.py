#!/usr/bin/env python3
# ==============================================================================
# read_gds.py : read-back of the block's GDS
# ==============================================================================

import argparse
import re
import sys


class Unreadable(Exception):
    pass


def die_area(path):
    """Die area of a DEF in microns, from its header."""
    units = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if units is None or len(numbers) != 4:
                    raise Unreadable(f"{path}: DIEAREA must be a rectangle after UNITS: {line.strip()}")
                return [number / units for number in numbers]
            elif words[:1] == ["COMPONENTS"]:
                break
    raise Unreadable(f"{path}: no DIEAREA")


def macro_names(path):
    text = open(path).read()
    names = [name for name in re.findall(r"^\s*MACRO\s+(\S+)\s*$", text, re.MULTILINE)
             if re.search(rf"^\s*END\s+{re.escape(name)}\s*$", text, re.MULTILINE)]
    if not names:
        raise Unreadable(f"{path}: no MACRO")
    return names


def def_instances(path, master):
    """Instances of one master in the DEF's COMPONENTS section."""
    count, inside = 0, False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return count
            elif inside:
                words = line.split()
                if words[:1] == ["-"] and len(words) > 2 and words[2] == master:
                    count += 1
    raise Unreadable(f"{path}: no COMPONENTS section")


def layer_map(path):
    entries = re.findall(r"'([^':]+?) : (\d+)/(\d+)'", open(path).read())
    if not entries:
        raise Unreadable(f"{path}: no layer map")
    return {(int(layer), int(datatype)): name for name, layer, datatype in entries}


def above(name, top):
    """True for a metal, cut or pad layer above the top metal."""
    level = int(top[1:])
    base = name.split(".")[0]
    if base == "Pad":
        return True
    match = re.fullmatch(r"([MV])(\d+)", base)
    if not match:
        return False
    return int(match.group(2)) > level if match.group(1) == "M" else int(match.group(2)) >= level


def main():
    parser = argparse.ArgumentParser(description="Reads the block's GDS back and checks its top cell.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that gives the die area and the SRAMs")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--sram-lef", required=True, help="abstract of the SRAM, whose macro names the cell")
    parser.add_argument("--layer-map", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--report", help="file that the results are appended to")
    args = parser.parse_args()

    report = open(args.report, "a") if args.report else None
    failures = 0

    def note(text):
        print(text)
        if report:
            report.write(text + "\n")
            report.flush()

    def result(name, ok, detail):
        nonlocal failures
        failures += 0 if ok else 1
        note(f"{'PASS' if ok else 'FAIL':<4}  {name:<26} {detail}")

    try:
        import klayout.db as db

        die = die_area(args.def_file)
        names = layer_map(args.layer_map)
        sram = macro_names(args.sram_lef)[0]
        placed = def_instances(args.def_file, sram)
        layout = db.Layout()
        layout.read(args.gds)
    except (Unreadable, OSError, RuntimeError, ValueError, ImportError) as error:
        result("gds", False, f"could not read: {error}")
        note("read_views gds: FAIL (1)")
        return 1

    # Top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    result("top cell", tops == [args.top], f"top cells: {', '.join(tops) or 'none'}")
    top = layout.cell(args.top)
    if top is None:
        note(f"read_views gds: FAIL ({failures})")
        return 1
    box = top.dbbox()
    found = [box.left, box.bottom, box.right, box.top]
    same = all(abs(a - b) < 1e-6 for a, b in zip(found, die))
    result("outline", same,
           "bounding box ({:.3f} {:.3f}) ({:.3f} {:.3f}) um, die area ({:.3f} {:.3f}) ({:.3f} {:.3f}) um".format(*found, *die))

    # Layers with shapes under the top cell
    used, high, unnamed = [], [], []
    for index in layout.layer_indexes():
        if top.begin_shapes_rec(index).at_end():
            continue
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        name = names.get(key)
        if name is None:
            unnamed.append(key)
            continue
        used.append(name)
        if above(name, args.top_layer):
            high.append(name)
    order = sorted(used, key=lambda name: (name.split(".")[0][0], int(re.sub(r"\D", "", name.split(".")[0]) or 0), name))
    detail = ", ".join(order + [f"{key[0]}/{key[1]} (unmapped)" for key in sorted(unnamed)])
    result("layers", not high and bool(used),
           f"{detail}; above {args.top_layer}: {', '.join(high) if high else 'none'}")

    # SRAM instances
    instances = sum(1 for instance in top.each_inst() if instance.cell.name == sram)
    result("sram instances", placed > 0 and instances == placed,
           f"{instances} of {sram} in the GDS, {placed} in the DEF")

    note(f"read_views gds: {'FAIL (%d)' % failures if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
