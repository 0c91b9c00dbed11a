#!/usr/bin/env python3
# ==============================================================================
# netlist_sim_setup.py : cell models and file list of a netlist simulation
# ==============================================================================

import argparse
import glob
import os
import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDFH\w+_ASAP7_75t_\w+\s+\S", re.MULTILINE)
MASTER = re.compile(r"^\s*\w+_ASAP7_75t_(R|L|SL)\s+\S", re.MULTILINE)
MODULE = re.compile(r"^(\s*module\s+\w+_ASAP7_75t_)R\b", re.MULTILINE)


def read_chains(path):
    """Chain lengths of the stitch report, checked for gaps and repeats."""
    positions = {}
    seen = set()
    with open(path) as report:
        header = report.readline().split()
        if header != ["chain", "position", "instance"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(report, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: expected three columns")
            chain, position, instance = int(fields[0]), int(fields[1]), fields[2]
            if instance in seen:
                raise ValueError(f"{path}:{number}: {instance} is on two chains")
            seen.add(instance)
            positions.setdefault(chain, []).append(position)

    if not positions:
        raise ValueError(f"{path}: no chains")
    if sorted(positions) != list(range(len(positions))):
        raise ValueError(f"{path}: chains are not numbered 0 to {len(positions) - 1}")
    lengths = []
    for chain in range(len(positions)):
        if sorted(positions[chain]) != list(range(len(positions[chain]))):
            raise ValueError(f"{path}: positions of chain {chain} are not contiguous")
        lengths.append(len(positions[chain]))
    return lengths


def write_package(path, lengths):
    width = max(len(str(length)) for length in lengths)
    rows = ",\n".join(f"    {length:>{width}}" for length in lengths)
    with open(path, "w") as package:
        package.write("package scan_chains;\n\n")
        package.write(f"  localparam int CHAINS = {len(lengths)};\n\n")
        package.write(f"  localparam int LENGTH [CHAINS] = '{{\n{rows}\n  }};\n\n")
        package.write("endpackage\n")


def write_flavour(path, flavour, kit_files):
    """Cell models of one threshold flavour, renamed from the kit's RVT set."""
    with open(path, "w") as models:
        for kit_file in kit_files:
            with open(kit_file) as source:
                models.write(MODULE.sub(rf"\g<1>{flavour}", source.read()))
            models.write("\n")


def fail(message):
    print(f"netlist simulation set-up: {message}", file=sys.stderr)
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--chains", help="stitch report (TSV), for the scan chain package")
    parser.add_argument("--out", required=True)
    parser.add_argument("sources", nargs="+", help="models and testbench, after the cells")
    args = parser.parse_args()

    try:
        with open(args.netlist) as netlist:
            text = netlist.read()
        lengths = read_chains(args.chains) if args.chains else None
    except (OSError, ValueError) as error:
        return fail(error)

    kit_files = sorted(glob.glob(os.path.join(args.kit_models, "asap7sc7p5t_*_RVT_*.v")))
    kit_files.append(os.path.join(args.kit_models, "empty.v"))
    if len(kit_files) < 2 or not all(os.path.isfile(path) for path in kit_files):
        return fail(f"cell models missing in {args.kit_models}")

    os.makedirs(args.out, exist_ok=True)
    files = list(kit_files)

    # The kit models only the RVT cells. The other flavours share their
    # function, so each gets a copy under its own names.
    flavours = set(MASTER.findall(text))
    for flavour in sorted(flavours - {"R"}):
        copy = os.path.join(args.out, f"cells_{flavour}.v")
        write_flavour(copy, flavour, kit_files)
        files.append(copy)
    print(f"Cell flavours: {' '.join(sorted(flavours))}")

    # Every scan flop of the netlist must lie on a chain of the report
    if lengths is not None:
        flops = len(SCAN_FLOP.findall(text))
        stitched = sum(lengths)
        print(f"Chains: {len(lengths)}, {min(lengths)} to {max(lengths)} flops, {stitched} in all")
        print(f"Scan flops in the netlist: {flops}")
        if flops != stitched:
            return fail(f"the netlist has {flops} scan flops and the chains {stitched}")
        package = os.path.join(args.out, "scan_chains.sv")
        write_package(package, lengths)
        files.append(package)

    files += args.sources + [args.netlist]
    with open(os.path.join(args.out, "files.f"), "w") as file_list:
        file_list.write("".join(f"{path}\n" for path in files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
