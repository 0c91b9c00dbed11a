..
   ==========================================================================
   r19_g1000_record.rst : the grade's whole sign-off, with its record
   ==========================================================================

=================================
R19 Sign-off of the grade, record
=================================

``make signoff SIGNOFF_ARGS=--record`` ran on 8 threads from a fresh clone
of commit d49f722, laid beside the working checkout with the locked limits
beside it, and an empty build folder. The target took 126 minutes and
exited 0: 9 minutes to the grade's views, then the sign-off command
(117 minutes) with the project's checks beside it. The verdict was::

    SIGNOFF PASS conilon_dbt_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    N/A   record       16 figures were written to runs/signoff.csv, not compared

Commit 871b9e9 holds the recorded figures. The grade's routed DEF is
byte-identical to R18's (sha256 e946531a...), so R18's layer report,
instance breakdown, watch list and picture stand for R19.

Checks
======

Every check passed that applies. The lines with figures were::

    PASS  slack        36 of 36 items passed, 808 s
    PASS  clocks       16 of 16 items passed, 6129 s
    PASS  sdc          23 of 23 items passed, 6132 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 910 s
    figures: ... synth_cells=40066 ... cell_area_um2=8035.1 wire_length_um=7.309e+05
             power_mw=64.833 period_ns=1 setup_slack_ns=0.10117 hold_slack_ns=0.009827

The clocks check read a port-register skew of 11.3 ps at SS (limit 50 ps
at sign-off, 30 ps in the specification) and a clock-pin slew of 33.7 ps
at TT. The drop was 0.46% on VDD and 0.41% on VSS with the SRAMs at
3.6 mW. The sdc check compared the grade's constraints with the locked
budgets (the review's G4), and the faults check caught all nine faults,
among them the grade's own ``accept_without_valid`` in the bench.

The project's checks of the target all passed on the same build: the
instance ceiling (53,698 of 55,200), the abstract and Liberty views against
release 1.1's, the layer, threshold, grid and clock reports, the floorplan
check, scan shift through all 16 chains, the four-state check, the
equivalence of the routed netlist with the grade's RTL, the read-back of
every view with its fault cases, the abstract trial, the watch list's
fault case, the three mutant proofs on the grade's copy, the RTL proof
against release 1.2 with its fault case, and the rebuild of releases 1.1
and 1.2::

    g1000_rtl_proof: PASS, grade: equal to release 1.2, register by register between the netlists, 85 s
    g1000_rtl_proof_case: PASS, the proof found accept_without_valid different from release 1.2, as required
    release 1.1: build/conilon_dbt/11_final.def sha256 ded1956d..., identical
    release 1.2: build/conilon_dbt_eco1/11_final.def sha256 7889c16f..., identical

Against release 1.2
===================

The grade's figures are given below beside release 1.2's sign-off (R15
and R16, 850 MHz).

============================== ===================== =====================
Figure                         Release 1.2 (R15)     Grade (R19)
============================== ===================== =====================
Clock                          1.176 ns              1.000 ns
Setup at SS, ``func``          +40.9 ps              +101.2 ps
Hold at FF / SS                +8.9 / +20.0 ps       +9.8 / +22.4 ps
Setup at SS, ``shift``         +933 ps               +787 ps
Port-register skew at SS       21.7 ps               11.3 ps
Clock-pin slew at TT           31.4 ps               33.7 ps
Synthesized cells              40,360                40,066
Placed instances, no fill      51,721                53,698
Cell area                      7,908 um2             8,035 um2
Wire length                    785,112 um            730,898 um
SLVT / LVT instances           5.6% / 5.3%           9.3% / 9.3%
Power, workload run            54.92 mW              64.83 mW
Workload energy                800.5 nJ              816.9 nJ
IR drop, VDD                   0.36%                 0.46%
Drain, latency, intake         2,053, 6, 4.0         2,053, 6, 4.0
============================== ===================== =====================

Power
=====

The power of the workload run (``skip_empty`` at 0, TT) rose by 9.9 mW,
almost all of it dynamic, because the same work takes 12,601 ns at 1 GHz
against 14,576 ns at 850 MHz. The parts are given below in mW, summed by
``scripts/power_by_threshold.py`` from each run's ``power/instances.tsv``
and the SRAM estimate (8 times 3.6 mW against 8 times 3 mW).

======================== ================= =================
Part                     Release 1.2 (R16) Grade (R19)
======================== ================= =================
SRAM estimate            24.00             28.80
SRAMs, Liberty dynamic   18.64             21.79
SRAMs, Liberty leakage   1.03              1.03
Cells, dynamic           11.18             13.11
Cells, leakage           0.072             0.102
Total                    54.92             64.83
======================== ================= =================

The cells' dynamic power rose by 17%, the clock ratio. Their leakage rose
by 0.03 mW at TT, from the larger share of LVT and SLVT cells that repair
chose at 1 GHz: SLVT cells leak 0.090 mW against 0.062 mW in release 1.2.
A second run with ``--only power`` and ``-D workload="test=workload
+skip_empty"`` on R18's views, whose DEF R19 rebuilt, gave 64.89 mW
(dynamic 34.96 mW, leakage 1.13 mW, the SRAM estimate 28.80 mW), against
54.77 mW for release 1.2 in R14.

Not checked
===========

The record check compares nothing in a recording run. The release bars
were left to R20.
