#!/usr/bin/env python3
# ============================================================================
# eco1_check.py : ECO layout netlist against the ECO synthesis
# ============================================================================
"""Proves by SAT sweeping that every register input, clock-gate enable,
SRAM input and output of a netlist written from the ECO layout has the
function it has in ECO 1's synthesized netlist. Register outputs, ports and
SRAM outputs are the shared inputs, matched by name; scan inputs and the
scan enable of the scan flops are not compared."""

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_plan import Design, Netlist, Sweep, fail, read_liberty  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist written from the ECO layout")
    parser.add_argument("--reference", required=True, help="ECO synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--ignore-ports", nargs="*", default=[], help="output ports left out, as patterns")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    layout = Design(Netlist(args.netlist), cells)
    reference = Design(Netlist(args.reference), cells)

    missing = sorted(set(reference.registers) - set(layout.registers))
    extra = sorted(set(layout.registers) - set(reference.registers))
    if missing or extra:
        fail(f"registers missing from the layout: {missing[:5]}, not in the reference: {extra[:5]}")

    def kept(sinks):
        return {sink: net for sink, net in sinks.items()
                if not (sink[0] == "port" and any(fnmatch.fnmatchcase(sink[1], pattern)
                                                  for pattern in args.ignore_ports))}

    layout_sinks = kept(layout.sinks())
    reference_sinks = kept(reference.sinks())
    if set(layout_sinks) != set(reference_sinks):
        difference = sorted(set(layout_sinks) ^ set(reference_sinks))
        fail(f"{len(difference)} sinks are in one netlist only, such as {difference[:5]}")

    sweep = Sweep(args.work, args.abc)
    sweep.add("a", layout, every_net=False, sinks=layout_sinks)
    sweep.add("b", reference, every_net=False, sinks=reference_sinks)
    sweep.run()
    different = sorted(sink for sink in reference_sinks
                       if sweep.literal[("a", sink)] != sweep.literal[("b", sink)])
    for sink in different[:20]:
        print(f"  differs: {sink[0]} {sink[1]} {sink[2]}")
    print(f"{len(reference_sinks)} sinks compared, {len(different)} differ, "
          f"{len(reference.registers)} registers matched by name")
    if different:
        fail(f"{args.netlist} differs from {args.reference}")
    print("eco1_check: PASS")


if __name__ == "__main__":
    main()
