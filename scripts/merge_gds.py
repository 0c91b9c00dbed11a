#!/usr/bin/env python3
# ==============================================================================
# merge_gds.py : routed DEF and cell GDS into one stream
# ==============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may stay without layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # The technology's own LEF paths count from the DEF's folder; absolute
    # paths keep the vias wherever the DEF lies.
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    # Pin and drawing purposes as the layer map writes them
    lefdef = ElementTree.parse(args.tech).getroot().find("reader-options/lefdef")
    pin_datatype = int(lefdef.findtext("pins-datatype"))
    drawing_datatype = int(lefdef.findtext("routing-datatype"))

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # Cells from the LEF are emptied and filled from the cell GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))
    merged_top = merged.cell(args.top)

    errors = 0
    allowed = re.compile(args.allow_empty)
    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"merge_gds: orphan cell {cell.name}")
            errors += 1
        if cell.is_empty():
            if allowed.match(cell.name):
                print(f"merge_gds: {cell.name} has no layout and stays a black box")
            else:
                print(f"merge_gds: {cell.name} has no layout in any GDS file")
                errors += 1

    # Pin shapes are drawn as metal too, so that wires of the next level that
    # end on a pin touch drawn metal.
    copied = 0
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        if info.datatype != pin_datatype:
            continue
        target = merged.layer(info.layer, drawing_datatype)
        shapes = merged_top.shapes(index)
        merged_top.shapes(target).insert(shapes)
        copied += shapes.size()
    print(f"merge_gds: {copied} pin shapes copied from datatype {pin_datatype} to {drawing_datatype}")

    if errors:
        sys.exit(f"merge_gds: {errors} errors, no GDS written")
    # No timestamps, so that a rebuild writes the same bytes
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"merge_gds: wrote {args.out}")


if __name__ == "__main__":
    main()
