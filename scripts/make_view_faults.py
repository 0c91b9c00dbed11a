#!/usr/bin/env python3
# ==============================================================================
# make_view_faults.py : faulty copies of views for the read-back
# ==============================================================================

import argparse
import os
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def drop_instance(source, target, sram):
    """Copy of a DEF without its first logic instance and the net terminals on it."""
    lines = open(source).read().split("\n")
    start = next(at for at, line in enumerate(lines) if line.startswith("COMPONENTS "))
    victim = None
    for at in range(start + 1, len(lines)):
        words = lines[at].split()
        if lines[at].startswith("END COMPONENTS"):
            break
        if words[:1] == ["-"] and "\\" not in words[1] and words[2] != sram and not PHYSICAL_ONLY.match(words[2]):
            if not lines[at].rstrip().endswith(";"):
                raise ValueError(f"{source}: component {words[1]} spans lines")
            victim = words[1]
            del lines[at]
            break
    if victim is None:
        raise ValueError(f"{source}: no logic instance")
    count = int(lines[start].split()[1])
    lines[start] = f"COMPONENTS {count - 1} ;"

    terminal = re.compile(r"\( " + re.escape(victim) + r" \S+ \)")
    inside, removed = False, 0
    for at, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside and victim in line:
            lines[at], found = terminal.subn("", line)
            removed += found
    open(target, "w").write("\n".join(lines))
    return f"{target}: instance {victim} and {removed} net terminals removed"


def open_supply(source, target, sram):
    """Copy of a netlist with supplies whose first SRAM has its VDD pin open."""
    text = open(source).read()
    start = re.search(rf"^\s*{re.escape(sram)}\s", text, re.MULTILINE)
    if not start:
        raise ValueError(f"{source}: no instance of {sram}")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    if statement.count(".VDD(VDD)") != 1:
        raise ValueError(f"{source}: the first {sram} has no single VDD connection")
    open(target, "w").write(text[:start.start()] + statement.replace(".VDD(VDD)", ".VDD()") + text[end:])
    name = statement.split()[1]
    return f"{target}: VDD of {name} left open"


def rename_sram(source, target, sram):
    """Copy of a GDS with one SRAM placed as a cell of another name."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(sram)
    if cell is None:
        raise ValueError(f"{source}: no cell {sram}")
    other = layout.create_cell(f"{sram}_other")
    for top in layout.top_cells():
        for instance in top.each_inst():
            if instance.cell_index == cell.cell_index():
                instance.cell_index = other.cell_index()
                layout.write(target)
                return f"{target}: one {sram} in {top.name} placed as {other.name}"
    raise ValueError(f"{source}: no instance of {sram}")


def drop_parasitics(source, target):
    """Copy of a SPEF without the parasitics of its first net with a load."""
    lines = open(source).read().split("\n")
    start = None
    for at, line in enumerate(lines):
        if line.startswith("*D_NET "):
            start = at
        elif line.startswith("*END") and start is not None:
            pins = [row for row in lines[start:at] if row.startswith(("*I ", "*P "))]
            if len(pins) >= 2:
                net = lines[start].split()[1]
                with open(target, "w") as handle:
                    handle.write("\n".join(lines[:start] + lines[at + 1:]))
                return f"{target}: parasitics of net {net} ({len(pins)} pins) removed"
            start = None
    raise ValueError(f"{source}: no net with a driver and a load")


def main():
    parser = argparse.ArgumentParser(description="Writes faulty copies of the DEF, netlist with supplies, GDS and SPEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pg-netlist", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sram", required=True, help="SRAM master")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    try:
        print(drop_instance(args.def_file, os.path.join(args.out, "missing_instance.def"), args.sram))
        print(open_supply(args.pg_netlist, os.path.join(args.out, "open_sram_vdd.pg.v"), args.sram))
        print(rename_sram(args.gds, os.path.join(args.out, "renamed_sram.gds"), args.sram))
        print(drop_parasitics(args.spef, os.path.join(args.out, "missing_net_fast.spef")))
    except (OSError, ValueError, StopIteration, RuntimeError) as error:
        print(f"make_view_faults: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
