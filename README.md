# Conilon-DBT

Conilon-DBT is the dirty-byte tracker of one L2 slice of a discrete GPU. It
records which bytes of each line of the slice's eight data banks have been
written, and on a system-scope release writes every dirty line back to the
memory side as a masked partial writeback. The block `conilon_dbt` is
implemented flat on ASAP7 with the metal stack cut to M1 to M7, at 850 MHz,
with eight 256x128 SRAMs.

## Status

The design is not signed off. See the table below and `signoff/pending`.

## Documents

- `doc/plan.rst`: specification, floorplan and clocking
- `doc/interface.rst`: ports, registers and visible behaviour
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review findings and where each is covered
- `runs/`: run table and run records
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools and the steps each runs

## Required tools

The flow needs the tools listed in `tools/README.rst`, the open tools of
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Verilator,
KLayout, and the sign-off command `signoff`, which is the project's
sign-off. Only its verdict SIGNOFF PASS counts as signed off.

## Test

    make ci

runs the checks of every landing: the sign-off command on the lock, the
design, the testbench and its mutants, the flow through scan stitching and
detailed placement with its checks, the equivalence of the placed netlist
with the RTL, `signoff run --early` on the placed design, and the floorplan
check. Each step writes its log to `build/conilon_dbt/ci/`, and the last
line counts the steps that passed and failed.
