# Conilon-DBT

Conilon-DBT is the dirty-byte tracker of one L2 slice of a discrete GPU. It
records which bytes of each line of the slice's eight data banks have been
written, and on a system-scope release writes every dirty line back to the
memory side as a masked partial writeback. The block `conilon_dbt` is
implemented flat, as one level, on ASAP7 with the metal stack cut to M1 to
M7, at 850 MHz, with eight 256x128 SRAMs in a row along its north edge.
The 1 GHz grade (release 1.3) is the same function closed again with the
core clock at 1 GHz, in the same outline and with the same pins. The
tape-out base (release 1.5) is the grade with two RTL faults mended, laid
out again with 27 islands of spare cells for later metal-only changes, and
its one routed database serves the 1 GHz and the 850 MHz bins.

![Routed layout of the tape-out base with its spare islands marked](doc/figures/routed_spares.png)

The picture shows the routed tape-out base of release 1.5 (run R25,
rebuilt byte for byte in R26 and R27): the SRAM row in mirrored pairs along the
north edge with the mask-bank logic in the four channels, the logic below
it, the supply grid from M3 to the M7 supply stripes, and the clock tree.
Signal wiring is hidden, and each yellow X marks an island of 17 spare
cells. It was drawn by `make spares_picture` (`scripts/layout_picture.tcl`)
from the base's final DEF. Release 1.4's picture (R21) is
`doc/figures/routed_spares_1_4.png`, the grade's (R18)
`doc/figures/routed_g1000.png`, release 1.2's (R13)
`doc/figures/routed_eco1.png` and release 1.1's (R11)
`doc/figures/routed.png`.

## Status

Release 1.5 (tape-out base, mended): the block is signed off at 1 GHz and
at 850 MHz from one routed database. `make signoff SIGNOFF_ARGS=--release`
from a clean clone of commit 13e1d34, with the locked limits beside it
(run R27), ended in SIGNOFF PASS for `signoff/conilon_dbt_spares.toml`
(grade limits, 1 GHz) and for `signoff/conilon_dbt_spares_850.toml` (block
limits, 850 MHz) with the release bars: 30 checks passed in each, among
them `lock`, `sdc`, `bench` (12 of 12 runs, `waiting_take` among the
parts), `goals`, `faults` (12 of 12 caught, the base's three among them)
and `record` (the figures that run R25 recorded), with nothing pending,
and every project check of the target passed, including the rebuild of
releases 1.1 to 1.5. Commits after 13e1d34 change documents only. See the
section below.

Releases 1.1 to 1.4 carry two faults of the RTL, which release 1.5 mends
(specification, section 11.8). An acknowledgment in the cycle that accepts
the only outstanding writeback is taken as an underflow and the count stays
at 1, so that release never ends: a memory side that acknowledges in the
acceptance cycle hangs its first release. At the start of a core reset,
`xbar_out_data` shows a word that never passed with its valid while
`xbar_out_valid` is low. Their sign-offs stand as they were run, and their
benches did not test either case.

Release 1.4 (tape-out base before the mend): the block was signed off at
1 GHz and at 850 MHz from one routed database. `make signoff
SIGNOFF_ARGS=--release` from a clean clone of commit 8edd2a9, with the
locked limits beside it (run R24), ended in SIGNOFF PASS for
`signoff/conilon_dbt_spares.toml` (grade limits, 1 GHz) and for
`signoff/conilon_dbt_spares_850.toml` (block limits, 850 MHz) with the
release bars, 30 checks passed in each, and every project check of the
target passed. Its DEF and GDS are rebuilt byte for byte in
`build/conilon_dbt_spares_1_4` by `make rebuild_releases`. The same
configurations now sign off release 1.5, and their recorded figures are
R25's, so release 1.4's sign-off is repeated only from a clone of
8edd2a9.

Release 1.3 (1 GHz grade): the block is signed off at 1 GHz. `make signoff
SIGNOFF_ARGS=--release` (release 1.3's sign-off at that commit, now `make
signoff_release_1_3`) from a clean clone of commit 871b9e9, with the
locked limits beside it (run R20), ended in SIGNOFF PASS for
`signoff/conilon_dbt_g1000.toml` with the release bars: 30 checks passed, among
them `lock`, `sdc` (the grade's constraints against the locked budgets),
`goals`, `faults` (9 of 9 caught) and `record` (the figures that run R19
recorded from commit d49f722), and nothing was pending. Every project check
of the target passed on the same build, and releases 1.1 and 1.2 rebuilt
byte for byte. Commits after 871b9e9 change documents only.

The grade is release 1.2's function closed again with `clk` at 1.000 ns,
in release 1.1's outline and with its pins (specification, section 10).
Its RTL is release 1.2's with the queue's count formed from the register
and selected last by `wb_ready`, proved equal to release 1.2's RTL (`make
g1000_rtl_proof`). It runs release 1.1's flow with its own constraints and
with release 1.1's pins copied into its floorplan. Setup at SS is
+101.2 ps and hold at FF +9.8 ps, with 53,698 placed instances against a
ceiling of 55,200 and 9.3% SLVT cells. The workload's power is 64.8 mW
against release 1.2's 54.9 mW, almost all of the rise dynamic
(`runs/r19_g1000_record.rst`).

Release 1.2 (ECO 1): the block is signed off. `make signoff
SIGNOFF_ARGS=--release` (release 1.2's sign-off at that commit, now `make
signoff_release_1_2`) from a clean clone of commit 4340ae8, with the
locked limits beside it (run R16), ended in SIGNOFF PASS for
`signoff/conilon_dbt_eco1.toml` with the release bars: 31 checks passed,
among them `lock`, `frozen` (ports, pins, pin order, outline and clock
tree kept), `goals`, `faults` (8 of 8 caught) and `record` (the figures
that run R15 recorded from commit aafdd30), and nothing was pending. Every
project check of the target passed on the same build. Commits after
4340ae8 change documents only.

ECO 1 makes control bit 12 `skip_empty`: lines whose mask is empty are
then cleared without a writeback (interface specification, section 5.5).
It is a functional ECO on release 1.1's routed database (`eco/eco1/`):
230 cells added, 99 removed, none moved or resized, 1,341 nets rerouted.
Setup at SS is +40.9 ps, against +144.6 ps in release 1.1, because the
queue count now sums three events behind `wb_ready` (`runs/r15_eco1_record.rst`).

`make signoff_release_1_3` signs off release 1.3, `make
signoff_release_1_2` release 1.2, and `make signoff_release_1_1` release
1.1 alone.

Release 1.1: the block is signed off. `make signoff SIGNOFF_ARGS=--release`
(release 1.1's sign-off at that commit, now `make signoff_release_1_1`)
from a clean clone of commit 6483713, with the locked limits beside it
(run R12), ended in SIGNOFF PASS with the release bars, including `lock`,
`faults` (6 of 6 caught) and `record` (the figures that run R11 recorded
from commit 82cc014), and nothing was pending. The project's own checks
passed on the same build: scan shift through all 16 chains, the
four-state check after reset, SLVT share, grid share, the layer report,
port-register skew and clock slew, the read-back of every view, the
abstract trial and the floorplan check.

The 1.1 flow recovers area and power that served no function in release
1.0 (runs R08 to R10). Synthesis may store a register's complement, taps
stand in every other row with no endcaps, the placer no longer buffers
ahead of repair, input buffers that feed registers alone are delay cells,
hold repair may use the kit's delay cells, and each scan chain follows the
clock gates. The block places 51,590 instances without fill, against
62,173 in release 1.0 and the target of 52,800. The outline, the RTL and
the bench are unchanged.

Release 1.0 stays signed off and buildable: `make signoff
SIGNOFF_ARGS=--release` from a clean clone of commit 3ecce7b (run R07)
ended in SIGNOFF PASS with 30 checks passed and nothing pending.

Release 1.1's RTL is frozen at commit a5aa765, and ECO 1 changes it only
by patch, with the outline fixed (die 243.00 x
162.00 um, core 236.52 x 157.68 um), which the locked limits hold as a
goal. The hand-off views and their checks are listed in
`doc/integration.rst`.

The mutants check draws three survivors (26, 28 and 30), which pass its
bars. All three are proved equivalent to the RTL (`make mutant_proofs`,
`tb/README.rst`) and to ECO 1's patched RTL (`make eco1_mutant_proofs`),
so no test at the ports can catch them. The hold margin at the fast corner
is small (+8.6 ps in release 1.1, +8.9 ps in release 1.2).

## Release 1.5 (tape-out base)

The slice tapes out with the 1 GHz grade's layout, which also serves the
850 MHz bin, and after tape-out a change can only be made in the metal and
via masks. The tape-out base is release 1.3's function laid out again with
27 islands of 17 spare cells (two scan flops, NAND2, NOR2, inverters,
AOI22, OAI22, XNOR2, a strong buffer, a hold delay cell and two tie cells;
two more `ring_clk` flops in the two islands by the ring node), 463
instances in all, on a grid derived from the rows so that every standard
cell has a spare of each function within 40 um (specification, section
11). The outline, pins and constraints are release 1.3's. The spare stage
(`flow/spares.tcl`) follows global placement, and the rest of the flow is
run again. The one routed database is signed off twice:
`signoff/conilon_dbt_spares.toml` with the grade's limits and constraints
at 1 GHz, and `signoff/conilon_dbt_spares_850.toml` with the block's own
limits and release 1.1's constraints at 850 MHz.

Release 1.5 mends two faults of release 1.3's RTL (section 11.8 of the
specification), as `spares/rtl.patch` on a copy of the grade's RTL. The
acknowledgment counter counts the acceptance of the same cycle before it
judges the acknowledgment, and the through-bus data load only with a valid
that the stage keeps. The base's bench and model patches (`spares/`) add a
memory side that acknowledges in the acceptance cycle, a check in every run
that the through-bus data hold while their valid is low, and directed and
random tests of both faults inside the runs `directed` and `random`, since
the sign-off allows twelve runs (`tb/README.rst`, section 8). `make
spares_bench_cases`, a CI step, shows each test failing on the RTL with its
half of the mend taken back. The run `directed` also holds `waiting_take`,
which catches a scanner fault (`issue_after_notice_take`) that the runs
of releases 1.1 and 1.2 pass: with it, the scanner issues from another bank at the
edge after a notice took the line at which the scan waits, and two reads
meet in the mask select (`tb/README.rst`, section 8.3). The bench cases
plant that fault too, and both sign-off configurations plant all three. The mend changes the function, so it is a new layout of
the base with its flow (run R25), not a metal-only change. Release 1.4's
database stays as it was signed off and is rebuilt in a folder of its own.

The base's views now hold the mode constraints of both bins, each standing
alone: `11_final_func.sdc` and `11_final_shift.sdc` from the grade's
constraints, and `11_final_func_850.sdc` and `11_final_shift_850.sdc` from
release 1.1's. `make check_views_850` reads the latter back as
`check_views` reads the former (`doc/integration.rst`, section 11.1).

R26, `make signoff SIGNOFF_ARGS=--release` on 8 threads from a clean clone
of commit 8a6f31e with the locked limits beside it, ended in `SIGNOFF PASS
conilon_dbt_spares: 30 passed` and `SIGNOFF PASS conilon_dbt_spares_850: 30
passed` (frozen, antenna, rebuilt and levels not applicable), and exited 0
after 70 minutes with every project check of the target passed: the
instance ceiling, the abstract and Liberty against release 1.1's, the
layer, threshold, grid, clock and floorplan checks, scan shift through 16
chains, the four-state check, the equivalence of the routed netlist with
the base's RTL, the read-back of every view with both bins' mode views,
the abstract trial, the spare check and its cases, the bench cases, the
mutant and RTL proofs, and the rebuild of releases 1.1 to 1.4 and of R25's
DEF (sha256 729f4ec3) and GDS (d54fd8d5) byte for byte
(`runs/r26_mended_release.rst`). The recorded figures come from R25
(`signoff run --record --only slack,placement,routing,size,power` on the
build of commit 859bc5c's files), whose DEF R26 rebuilt.

R27 repeated the release run from a clean clone of commit 13e1d34, which
adds the bench part `waiting_take` and the fault `issue_after_notice_take`
and leaves the RTL, constraints and flow as they were. It ended in the same
two SIGNOFF PASS lines, with `bench` passing the twelve runs with the new
part, `faults` catching 12 of 12 in each configuration (the new fault in
the run `directed`), `mutants` 28 of 30 with survivors 27 and 29, and
`record` 18 of 18. It exited 0 after 100 minutes, with a CI run beside it
for the first 20, and every project check of the target passed, with the
three bench cases and the rebuild of releases 1.1 to 1.5 byte for byte
(`runs/r27_waiting_take_release.rst`). Its figures equal R26's.

The base's figures are given below beside release 1.4's (R22). They come
from R25 unless the row names another source.

| Target | Limit | Release 1.4 (R22), 1 GHz | Release 1.5 (R25), 1 GHz | Release 1.5 (R25), 850 MHz | Source |
|---|---|---|---|---|---|
| Setup at SS, func / shift | slack >= 0 | +30.4 / +776 ps | +74.9 / +763 ps | +168.9 / +939 ps | sign-off slack |
| Hold at FF / SS, both modes | slack >= 0 | +8.8 / +17.4 ps | +10.2 / +28.0 ps | +10.2 / +28.0 ps | sign-off slack |
| Port-register clock skew | 30 ps | 11.1 ps | 13.8 ps (R26) | 13.8 ps (R26) | sign-off clocks |
| Clock-pin slew at TT | 60 ps | 33.0 ps | 33.5 ps (R26) | 33.5 ps (R26) | sign-off clocks |
| Static IR drop per rail | at most 3% (SRAM at 3.6 / 3 mW) | 0.46% | 0.42% (R26) | 0.36% (R26) | sign-off ir |
| Power in the workload run, `skip_empty` 0 / 1 | no limit | 64.91 / 64.97 mW | 64.84 / 64.89 mW | 54.85 / 54.76 mW | sign-off power (1: `--only power`) |
| Spares' power | no limit | 0.068 mW | 0.067 mW (their flops' clock), leakage below 0.1 uW | 0.057 mW | `instance_breakdown.py` |
| Router and DRC violations | none | 0 and 0 | 0 and 0 (R26) | the same layout | sign-off routing and drc |
| Die area and pins | release 1.1's | equal | equal in size and every pin shape | the same layout | sign-off goals, `compare_views.py` |
| Placed instances without fill | 55,200 | 54,143 | 52,028 (463 spares) | the same layout | `instance_breakdown.py` |
| SLVT share of instances | at most 25% | 8.1% | 7.1% (8.6% LVT) | the same layout | `check_vt_share` |
| Shapes and vias above M7 | none | none | none | the same layout | `check_layers` |
| Grid share of M6 / M7 tracks | at most 30% | 15.5% / 13.1% | 15.5% / 13.1% | the same layout | `check_grid_share` |
| Spare of each function near every cell | 40 um | 33.7 um (NOR2), ring flop 27.9 um | 33.7 um (NOR2), ring flop 31.3 um | the same layout | spare check |
| Scan chains and shift | 16 chains, every flop | 16, all shift, 58 spare flops on them | 16, all shift, 58 spare flops on them (R26) | the same layout | scan shift simulation |
| Drain, latency, intake | 2,060 cycles, 8 cycles, 4.0 | 2,053, 6, 4.0 | 2,053, 6, 4.0 | 2,053, 6, 4.0 | testbench workload |
| Faults | caught | 9 of 9 | 12 of 12 (R27) | 12 of 12 (R27) | sign-off faults |

The worst setup path at 1 GHz runs from `u_bitmap.summary[2]` to
`u_scanner.look_bits[26]`, and `wb_ready` to `u_queue.empty` follows at
+80.9 ps. Placement and repair ran again around the same islands, and hold
repair added 1,219 fewer buffers than in release 1.4, so the base places
2,115 fewer instances. The capacity of the base for a metal-only change,
the spares of each kind within 40 um of each unit, is tabled in the
specification, section 11.5. The spare check also ranks the islands by the
mean distance from the ring's 204 registers and fails when a ring flop
stands by an island other than the two nearest: s15 (18.3 um) and s07
(33.9 um) hold them, and s14 follows at 47.9 um. The run records of the
base are `runs/r25_mended_base.rst` and `runs/r26_mended_release.rst`, and
those of release 1.4 `runs/r21_spares_first_build.rst` to
`runs/r24_spares_release.rst`.

## Targets and results

The table compares release 1.0 (run R07, commit 3ecce7b), release 1.1
(run R11, commit 82cc014, whose layout run R12 rebuilt identically from
commit 6483713) and release 1.2 (run R15, commit aafdd30, whose layouts
run R16 rebuilt identically from commit 4340ae8), each from its release's
`make signoff` on a clean clone. The 1 GHz grade is compared with release
1.2 in the table after them.
Timing is with extracted parasitics and 5% OCV. The drain, latency and
intake figures come from the testbench's workload run. The IR drop and
every path into or out of an SRAM are estimates, because the SRAMs are
abstract: they rest on an estimated 3 mW an SRAM and on a typical-only
timing view with a 10% derate.

| Target | Limit | Release 1.0 (R07) | Release 1.1 (R11, R12) | Release 1.2 (R15, R16) | Source |
|---|---|---|---|---|---|
| Clock | 850 MHz (1.176 ns) | met in func and shift | met in func and shift | met in func and shift | sign-off slack |
| Setup at SS, 0.63 V, 100 C | slack >= 0 | +67.8 ps (func), +963 ps (shift) | +144.6 ps (func), +933 ps (shift) | +40.9 ps (func), +933 ps (shift) | sign-off slack |
| Hold at SS and FF, both modes | slack >= 0 | +19.8 ps (SS), +7.0 ps (FF) | +20.2 ps (SS), +8.6 ps (FF) | +20.0 ps (SS), +8.9 ps (FF) | sign-off slack |
| Port-register clock skew | 58.8 ps (sign-off), 30 ps (specification) | 15.3 ps (sign-off), 14.4 ps at SS (`check_clock`) | 21.9 ps (sign-off), 22.1 ps at SS (`check_clock`) | 21.7 ps (sign-off), 22.0 ps at SS (`check_clock`) | sign-off clocks |
| Clock-pin slew at TT | 60 ps | 34.1 ps | 31.4 ps | 31.4 ps | sign-off clocks |
| Power in the workload run | below 56.1 mW for 1.1 | 56.1 mW, 43.6 mW of it the SRAM estimate | 54.9 mW, 43.7 mW of it the SRAM estimate | 54.9 mW at `skip_empty` 0, 54.8 mW at 1 (R14), 43.7 mW of it the SRAM estimate | sign-off power |
| Static IR drop per rail, SRAM at 3 mW | at most 3% | 0.37% (estimate) | 0.36% (estimate) | 0.36% (estimate) | sign-off ir |
| Router and DRC violations | none | 0 and 0 | 0 and 0 | 0 and 0 | sign-off routing and drc |
| Die area (outline at RTL freeze) | at most 39,370 um2 | 39,366 um2 | 39,366 um2 | 39,366 um2 | sign-off goals |
| Placed instances without fill | 52,800 for 1.1 (48,000 planned, plus 10%) | 62,173 | 51,590 | 51,721 | `scripts/instance_breakdown.py` |
| Tap cells | the kit's 30 um rule | 4,921 | 1,465 (farthest cell 24.6 um) | 1,465 | sign-off placement |
| SLVT share of instances | at most 25% | 1.7% | 5.6% | 5.6% | `check_vt_share` |
| Shapes and vias above M7 | none | none | none | none | `check_layers` |
| Grid share of M6 / M7 tracks | at most 30% | 15.5% / 13.1% | 15.5% / 13.1% | 15.5% / 13.1% | `check_grid_share` |
| Release request to first writeback | at most 8 cycles | 6 cycles | 6 cycles | 6 cycles at `skip_empty` 0 | testbench workload |
| Fully dirty drain | at most 2,060 cycles | 2,053 cycles | 2,053 cycles | 2,053 cycles | testbench workload |
| Intake | at least 4.0 writes a cycle | 4.0 | 4.0 | 4.0 | testbench workload |
| Race check | one cycle | one cycle | one cycle | one cycle | specification 3.5, testbench |
| Start utilization, 3:2 outline | 48% | 48.6% | 48.4% | 48.4% (release 1.1's start) | floorplan check |
| Coverage of the RTL | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% (patched RTL) | sign-off coverage |
| Mutants | sign-off bars | passed, 3 survivors | passed, 3 survivors, all proved equivalent | passed, the same 3 survivors, all proved equivalent on the patched RTL | sign-off mutants, `tb/README.rst` |

The routed block's layer report (`check_layers`) counts its shapes by
layer. An excerpt is given below for release 1.0 (R07) and release 1.2
(R15). Nothing lies above M7 in either, nor in R11.

| Layer | R07 DEF wires and vias | R07 GDS shapes | R15 DEF wires and vias | R15 GDS shapes |
|---|---|---|---|---|
| M5 | 248,891 | 212,278 | 250,521 | 213,611 |
| M6 | 104,454 | 85,142 | 110,111 | 88,714 |
| M7 | 28,989 | 28,987 | 32,105 | 32,103 |
| V6 | 19,310 | 45,710 | 21,395 | 47,795 |
| M8, M9, V7, V8 | none | none | none | none |

ECO 1's own figures, from sign-off's `frozen` check in R15 and R16, are given
below with the bounds that `eco/eco1/README.rst` derives from the patch's
synthesized size.

| Figure | R15, R16 | Bound |
|---|---|---|
| Cells added | 230 | 1,233 |
| Cells removed | 99 | 642 |
| Cells moved | 0 | 0 |
| Cells resized | 0 | none |
| Nets rerouted | 1,341 | 1,642 |

The block is flat, with one level, so there is no flat timing across a
hierarchy to add.

### 1 GHz grade

The grade's targets are those of release 1.1 with the clock at 1 GHz, the
port budgets scaled with the period (specification, section 10.1), the
SRAMs counted at 3.6 mW and a ceiling of 55,200 placed instances. Its
figures are given below beside release 1.2's (R15, R16) at 850 MHz. The
grade's come from run R19 (`make signoff SIGNOFF_ARGS=--record` on a clean
clone of commit d49f722) unless the row names another source, and run R20
repeated them with the release bars.

| Target | Grade limit | Release 1.2 (R15, R16) | Grade (R19, R20) | Source |
|---|---|---|---|---|
| Clock | 1 GHz (1.000 ns) | 850 MHz, met | met in func and shift | sign-off slack |
| Setup at SS, 0.63 V, 100 C | slack >= 0 | +40.9 ps (func), +933 ps (shift) | +101.2 ps (func), +787 ps (shift) | sign-off slack |
| Hold at SS and FF, both modes | slack >= 0 | +20.0 ps (SS), +8.9 ps (FF) | +22.4 ps (SS), +9.8 ps (FF) | sign-off slack |
| Port-register clock skew | 30 ps (specification) | 21.7 ps (sign-off), 22.0 ps at SS (`check_clock`) | 11.3 ps (sign-off), 14.5 ps at SS (`check_clock`) | sign-off clocks |
| Clock-pin slew at TT | 60 ps | 31.4 ps | 33.7 ps | sign-off clocks |
| Power in the workload run | no limit | 54.9 mW at `skip_empty` 0, 54.8 mW at 1 (R14) | 64.8 mW at 0, 64.9 mW at 1 (on R18's views), 51.6 mW of it the SRAMs | sign-off power |
| Static IR drop per rail | at most 3%, SRAM at 3.6 mW | 0.36% (SRAM at 3 mW) | 0.46% (estimate) | sign-off ir |
| Router and DRC violations | none | 0 and 0 | 0 and 0 | sign-off routing and drc |
| Die area and pins | release 1.1's | 39,366 um2, release 1.1's | 39,366 um2, abstract equal to release 1.1's in size and every pin shape | sign-off goals, `compare_views.py` |
| Placed instances without fill | 55,200 | 51,721 | 53,698 | `scripts/instance_breakdown.py` |
| SLVT share of instances | at most 25% (plan 15%) | 5.6% | 9.3% (and 9.3% LVT) | `check_vt_share` |
| Shapes and vias above M7 | none | none | none | `check_layers` |
| Grid share of M6 / M7 tracks | at most 30% | 15.5% / 13.1% | 15.5% / 13.1% | `check_grid_share` |
| Release request to first writeback | at most 8 cycles | 6 cycles | 6 cycles | testbench workload |
| Fully dirty drain | at most 2,060 cycles | 2,053 cycles | 2,053 cycles | testbench workload |
| Intake | at least 4.0 writes a cycle | 4.0 | 4.0 | testbench workload |
| Race check | one cycle | one cycle | one cycle | specification 3.5, testbench |
| Scan chains and shift | 16 chains, every flop | 16, all shift | 16, all shift | scan shift simulation |
| Coverage of the RTL | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off coverage |
| Mutants | sign-off bars | 3 survivors, proved equivalent | 2 survivors (release 1.2's 26 and 28), proved equivalent | sign-off mutants, `tb/README.rst` |

The grade's power rises by 9.9 mW against release 1.2's, almost all of it
dynamic: the workload takes 12,601 ns at 1 GHz against 14,576 ns at
850 MHz for nearly the same energy (817 against 800 nJ). The SRAMs' share
rises by 8.0 mW, the estimate with the clock, and the cells' dynamic power
by 1.9 mW (17%). The cells' leakage rises by 0.03 mW at TT, from the larger
share of LVT and SLVT cells that repair chose (`runs/r19_g1000_record.rst`).

The layer report of the grade's routed block (R18, whose DEF R19 rebuilt
byte for byte) is given below beside release 1.2's.

| Layer | R15 DEF wires and vias | R15 GDS shapes | R18 DEF wires and vias | R18 GDS shapes |
|---|---|---|---|---|
| M5 | 250,521 | 213,611 | 218,502 | 188,019 |
| M6 | 110,111 | 88,714 | 88,068 | 71,424 |
| M7 | 32,105 | 32,103 | 24,954 | 24,952 |
| V6 | 21,395 | 47,795 | 16,642 | 43,042 |
| M8, M9, V7, V8 | none | none | none | none |

## Documents

- `doc/plan.rst`: specification, floorplan and clocking
- `doc/interface.rst`: ports, registers and visible behaviour
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review findings and where each is covered
- `eco/eco1/README.rst`: ECO 1's patches, stages and size
- `grade/g1000/`: the 1 GHz grade's RTL patch, its make include, watch
  list and fault (specification, section 10)
- `spares/`: the tape-out base's build, count gate and checks
  (`spares.mk`), its RTL mend, bench and model patches and faults
  (specification, sections 11 and 11.8)
- `tb/README.rst`: the testbench, its runs, mutants and ECO 1's runs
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

    make place             # RTL to placed design in build/conilon_dbt
    make views             # release 1.1's routed layout, GDS, LEF, Liberty, netlist, SPEF, mode SDC
    make check_views       # reads every view back in fresh sessions
    make check_abstract    # places the abstract in a trial top with chip stripes
    make picture           # picture of the routed block
    make eco1_src          # ECO 1's patched RTL, bench and model under build/conilon_dbt_eco1/src
    make eco1              # ECO 1 on release 1.1's routed database (eco/eco1/README.rst)
    make eco1_views        # hand-off views of the ECO'd block
    make eco1_checks       # the project's checks on the ECO'd block
    make g1000_src         # the 1 GHz grade's patched RTL and design file under build/conilon_dbt_g1000
    make g1000_place       # the grade to placement, with its instance breakdown, unit positions and watch list
    make g1000_views       # the grade's routed layout and hand-off views
    make g1000_checks      # the project's checks on the grade, its abstract and Liberty against release 1.1's
    make g1000_rtl_proof   # the grade's RTL proved equal to release 1.2's (g1000_rtl_proof_case: on a fault)
    make g1000_picture     # picture of the grade's routed block
    make spares_src        # the tape-out base's mended RTL, bench and model, design files at 1 GHz and 850 MHz
    make spares_place      # the base to placement, with the spare stage and the count gate
    make spares_views      # the base's routed layout and hand-off views, with both bins' mode SDC
    make spares_checks     # the project's checks on the base, the spare check and its cases, spare timing
    make spares_bench_cases  # the base's tests on the RTL with each half of the mend taken back, and on a scanner fault
    make spares_picture    # picture of the base with its spare islands marked
    make rebuild_releases  # releases 1.1 to 1.5 rebuilt, routed DEFs (and 1.4's and 1.5's GDS) compared
    make signoff           # release 1.5, the tape-out base: its views and checks, and
                           # signoff run signoff/conilon_dbt_spares.toml and
                           # signoff/conilon_dbt_spares_850.toml side by side
                           # (SIGNOFF_ARGS=--record or --release passes options)
    make signoff_release_1_3  # release 1.3, the 1 GHz grade, as it was signed off
    make signoff_release_1_2  # release 1.2: release 1.1, ECO 1, its views, checks and sign-off
    make signoff_release_1_1  # release 1.1 alone, as it was signed off
    make model             # Murphi models
    make mutant_proofs     # equivalence proofs of the three mutant survivors
    make eco1_mutant_proofs  # the same proofs on ECO 1's patched RTL
    make g1000_mutant_proofs # the same proofs on the grade's patched RTL
    make eco1_bench_cases  # RTL faults that three checks of ECO 1's bench must fail on
    make ci_releases       # release 1.1's and ECO 1's former CI steps

ECO 1's RTL, bench and model changes are patches in `eco/eco1/`, applied
to copies under the build folder. The checkout's `rtl/`, `tb/` and
`model/dbt_ref.sv` stay those of release 1.1. The 1 GHz grade's RTL change
is a patch in `grade/g1000/` on a copy of ECO 1's patched RTL, and its bench
and model are ECO 1's. The grade runs release 1.1's flow scripts with
`FLOW_GRADE=g1000`, which selects its constraints (`constraints/g1000/`) and
copies release 1.1's pins into its floorplan. The tape-out base's RTL is
the grade's patched copy with the mend of `spares/rtl.patch`, and its
bench and model are ECO 1's with the patches of `spares/`, all under
`build/conilon_dbt_spares/src`. It runs the grade's flow with
`FLOW_SPARES=1`, which adds the spare stage after global placement, in
`build/conilon_dbt_spares` (`spares/spares.mk`). Release 1.4 is the same
build without the mend (`SPARES_MEND=` empty) in
`build/conilon_dbt_spares_1_4`, which `make rebuild_releases` runs.

ECO 1's layout stages (`eco/eco1/`, `flow/eco1_*.tcl`) serve release 1.2
alone, since the base takes ECO 1's function from its RTL patch. They stay
in the tree, outside the base's build and CI, and run in `make
signoff_release_1_2` and `make rebuild_releases`, which rebuilt release
1.2's DEF byte for byte at commit 8a6f31e in run R26.

## Test

    make ci

runs the checks of every landing and prints `N passed, M failed`:

1. `signoff run --only lock,design,bench,coverage,mutants` of the tape-out
   base (its mended RTL and patched bench), which runs beside steps 2 to 8;
2. the base's flow through the spare stage, scan stitch and detailed
   placement, with its count gate, and a layout check that fails on an
   unconstrained endpoint, a constraint that matches nothing, an illegal
   macro or an unconnected supply, in both modes;
3. the equivalence of the base's placed netlist with its RTL;
4. `signoff run --early` of the base on its placed DEF, which judges the
   constraints and the tap rule;
5. the floorplan check of the base (utilization, outline, keep-outs,
   channel rows, pin sides and order, macro orientation, chains, routing
   layers, and the spare islands on their grid in their regions' rows);
6. `make g1000_rtl_proof`: the grade's RTL against release 1.2's;
7. `make eco1_bench_cases`: four RTL faults, each of which one check of
   ECO 1's patched bench must fail on (`tb/README.rst`, section 6.3);
8. `make spares_bench_cases`: the base's three faults (the halves of its
   mend taken back, and the scanner fault `issue_after_notice_take`), on
   each of which its test must pass without the fault and fail with its
   own check line (`tb/README.rst`, section 8.2).

Release 1.1's and ECO 1's former steps (release 1.1's RTL sign-off, layout,
equivalence, early sign-off and floorplan check, and ECO 1's `lock`,
`design` and `bench`) run in `make ci_releases`, outside CI, and in their
own `make signoff_release_1_1` and `make signoff_release_1_2`.
A run of `.ci/run` on a clean clone of commit 8a6f31e, with an empty HOME,
passed 8 of 8 steps in 844 s (14 minutes 4 seconds), beside release 1.5's
release run (R26), which held the load near or above the machine's 15
cores. Step 1, the base's bench, coverage and mutants, took 842 s of that,
and steps 2 to 8 ran beside it (layout 59 s, early sign-off 142 s, the
base's bench cases 3 s), so step 1 sets the run's time. On an otherwise
idle machine, a run of `.ci/run` on a clean clone of commit e3ef897
(documents changed since 8a6f31e), with an empty HOME, passed 8 of 8 steps
in 769 s (12 minutes 49 seconds), step 1 taking 767 s. A run on a clean
clone of commit 13e1d34, with an empty HOME and R27 beside it, passed 8 of
8 steps in 1,195 s (19 minutes 55 seconds), step 1 taking 1,193 s and
step 8, with the third bench case, 6 s. On an otherwise idle machine, a
run on a clean clone of commit d48a34d (documents changed since 13e1d34),
with an empty HOME, passed 8 of 8 steps in 1,137 s (18 minutes 57
seconds): in step 1 (1,135 s) coverage and bench ended after 553 and 555
s and mutants after 1,132 s. The run on e3ef897 was not repeated, so the
cause of the longer step 1 was not traced.
