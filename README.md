# Conilon-DBT

Conilon-DBT is the dirty-byte tracker of one L2 slice of a discrete GPU. It
records which bytes of each line of the slice's eight data banks have been
written, and on a system-scope release writes every dirty line back to the
memory side as a masked partial writeback. The block `conilon_dbt` is
implemented flat, as one level, on ASAP7 with the metal stack cut to M1 to
M7, at 850 MHz, with eight 256x128 SRAMs in a row along its north edge.

![Placed layout of conilon_dbt](doc/figures/placed.png)

The picture shows the placed design of commit 606f40c: the SRAM row in
mirrored pairs with the mask-bank logic in the four channels, the M7 supply
stripes, and the logic below the row.

## Status

The RTL is frozen at commit a5aa765, with the outline fixed (die 243.00 x
162.00 um, core 236.52 x 157.68 um). The design is not signed off. The
whole sign-off run R05 (`make signoff` on a clean checkout of commit
606f40c) passed 27 checks and failed one: `record`, because
`runs/signoff.csv` had not been written yet. The figures of that build
have since been recorded (with `--only`, leaving out the clock and
constraint checks), and the `record` row stays in `signoff/pending` until a
whole run has compared against them. That
run's checkout had no locked copy of the limits beside it, so its `lock`
check was not applicable there; CI compares the lock at every landing.

## Targets and results

Figures are from `make signoff` on a clean checkout of commit 606f40c
(run R05), except where another run is named. Timing is with extracted
parasitics and 5% OCV. Figures that rest on the SRAMs' typical-only,
abstract views are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) | met in func and shift | sign-off slack, R05 |
| Clock-pin slew at TT | 60 ps | 34.1 ps | sign-off clocks, R05 |
| Power in the workload run | none | 56.1 mW, 43.6 mW of it the SRAM estimate | sign-off power, R05 |
| Router and DRC violations | none | 0 and 0 | sign-off routing and drc, R05 |
| Setup at SS, 0.63 V, 100 C | slack >= 0 | +67.8 ps (func), +963 ps (shift) | sign-off slack, R05 |
| Hold at SS and FF, both modes | slack >= 0 | +19.8 ps (SS), +7.0 ps (FF) | sign-off slack, R05 |
| Port-register clock skew | 30 ps | 15.3 ps (sign-off), 14.4 ps at SS (`check_clock`) | sign-off clocks, R05 |
| SLVT share of instances | at most 25% | 1.7% | `check_vt_share`, R05 |
| Shapes and vias above M7 | none | none | `check_layers`, R05 |
| Grid share of M6 / M7 tracks | at most 30% | 15.5% / 13.1% | `check_grid_share`, R05 |
| Static IR drop per rail, SRAM at 3 mW | at most 3% | 0.37% (estimate) | sign-off ir, R05 |
| Release request to first writeback | at most 8 cycles | 6 cycles | testbench workload |
| Fully dirty drain | at most 2,060 cycles | 2,053 cycles | testbench workload |
| Intake | at least 4.0 writes a cycle | 4.0 | testbench workload |
| Race check | one cycle | one cycle (check cycle of the notice pipeline) | specification 3.5, testbench |
| Start utilization, 3:2 outline | 48% | 48.6% | floorplan check, R05 |
| Placed instances | about 48,000 (plan corrected to about 60,000) | 62,173 without fill | R05 |
| Coverage of the RTL | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants | sign-off bars | passed, 2 equivalent survivors | sign-off mutants, `tb/README.rst` |

The block is flat, with one level, so there is no flat timing across a
hierarchy to add.

## Documents

- `doc/plan.rst`: specification, floorplan and clocking
- `doc/interface.rst`: ports, registers and visible behaviour
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review findings and where each is covered
- `runs/`: run table and run records
- `model/murphi/README.rst`: the Murphi models (`make model`, outside CI)
- `tools/README.rst`: the synthesis, layout, simulation and equivalence
  tools and the step each one runs

## Required tools

The flow needs the tools listed in `tools/README.rst`, OpenROAD and the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, KLayout,
Python 3, rumur for `make model`, and the sign-off command `signoff`,
which is the project's sign-off. Only its verdict SIGNOFF PASS counts as
signed off.

## Build

    make place           # RTL to placed design in build/conilon_dbt
    make views           # routed layout, GDS, LEF, Liberty, netlist, SPEF
    make signoff         # everything above, the project's checks and signoff
    make model           # Murphi models

## Test

    make ci

runs the checks of every landing and prints `N passed, M failed`:

1. `signoff run --only lock,design,bench,coverage,mutants`;
2. the flow through scan stitch and detailed placement, with a layout
   check that fails on an unconstrained endpoint, a constraint that matches
   nothing, an illegal macro or an unconnected supply, in both modes;
3. the equivalence of the placed netlist with the RTL;
4. `signoff run --early` on the placed DEF;
5. the floorplan check (utilization, outline, keep-outs, channel rows and
   taps, pin sides and order, macro orientation, chains, routing layers).
