..
   ==========================================================================
   r22_spares_record.rst : the base's whole sign-off, with its record
   ==========================================================================

=========================================
R22 Sign-off of the tape-out base, record
=========================================

``make signoff SIGNOFF_ARGS=--record`` ran on 8 threads from a fresh clone
of commit e854a09, laid beside the working checkout with the locked limits
beside it, and an empty build folder. It built the base's views in 8
minutes, then ran the project's checks and the 850 MHz sign-off in the
background and the 1 GHz sign-off in front, each sign-off at 6 threads.
The target exited 0 after 159 minutes, slowed by the power runs below and a
CI run beside it. The verdicts were::

    SIGNOFF PASS conilon_dbt_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS conilon_dbt_spares_850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Commit 6fc9f7d holds the 16 figures that each recorded. The routed DEF is
byte-identical to R21's (sha256 5b2eca72...), so R21's count by class,
spare check, worst paths and picture stand for R22. R22's GDS differs from
a rebuild only in its timestamps, which the merge has written as zero
since commit 82f6e45.

Checks
======

Every check passed that applies, in both configurations. The lines with
figures were::

    1 GHz    PASS  slack   36 of 36   PASS  clocks  16 of 16   PASS  sdc  23 of 23
             PASS  goals   4 of 4     PASS  faults  9 of 9
             power_mw=64.913 period_ns=1 setup_slack_ns=0.030396 hold_slack_ns=0.008813
    850 MHz  PASS  slack   36 of 36   PASS  clocks  16 of 16   PASS  sdc  23 of 23
             PASS  goals   4 of 4     PASS  faults  9 of 9
             power_mw=54.923 period_ns=1.176 setup_slack_ns=0.1184 hold_slack_ns=0.008813

The faults check caught the grade's nine faults in each configuration,
``sync_one_flop`` in the crossings check on the floorplan of the base's
rebuilt netlist.

The project's checks of the target all passed on the same build: the
instance ceiling (54,143 of 55,200), the abstract and Liberty views against
release 1.1's, the layer, threshold, grid and clock reports, the floorplan
check with the islands, scan shift through all 16 chains, the four-state
check, the equivalence of the routed netlist with the grade's RTL, the
read-back of every view with its fault cases, the abstract trial, the
spare check and its two fault cases, the spare timing report at both
clocks, the three mutant proofs on the grade's copy, the RTL proof against
release 1.2 with its fault case, and the rebuild of releases 1.1, 1.2 and
1.3::

    spare check: all passed
    scan shift: 16 chains passed
    equivalence check passed
    release 1.3: build/conilon_dbt_g1000/11_final.def sha256 e946531a..., identical

Both clocks against release 1.3
===============================

The base's figures are given below beside release 1.3's sign-off (R19).
The rows at 850 MHz are judged with the block's own limits and release
1.1's constraints.

============================== ================= ================= =================
Figure                         Release 1.3 (R19) Base, 1 GHz       Base, 850 MHz
============================== ================= ================= =================
Setup at SS, ``func``          +101.2 ps         +30.4 ps          +118.4 ps
Setup at SS, ``shift``         +787 ps           +776 ps           +952 ps
Hold at FF / SS                +9.8 / +22.4 ps   +8.8 / +17.4 ps   +8.8 / +17.4 ps
Port-register skew at SS       11.3 ps           11.1 ps           11.1 ps
Clock-pin slew at TT           33.7 ps           33.0 ps           33.0 ps
Placed instances, no fill      53,698            54,143            54,143
Cell area                      8,035 um2         8,044 um2         8,044 um2
Wire length                    730,898 um        726,679 um        726,679 um
Timed end points               47,258            47,374            47,374
IR drop, VDD                   0.46%             0.46%             0.39%
Power, workload run            64.83 mW          64.91 mW          54.92 mW
Drain, latency, intake         2,053, 6, 4.0     2,053, 6, 4.0     2,053, 6, 4.0
============================== ================= ================= =================

The worst setup path at 1 GHz runs from ``wb_ready`` to ``u_queue.space``,
the path of release 1.3, whose slack fell by 70.8 ps because placement and
repair ran again around the fixed islands. The worst hold path at FF is
0.9 ps thinner than release 1.3's.

Power
=====

The power of the workload run at TT is given below in mW, split by
``scripts/instance_breakdown.py`` from each run's ``power/instances.tsv``.
The figures at ``skip_empty`` 0 are R22's. Those at 1 come from
``signoff run ... --only power -D workload="test=workload +skip_empty"``
at 3 threads, once for each configuration, on the working tree's views of
R21, whose DEF R22 rebuilt.

========================= ========= ========= =========== ===========
Part                      1 GHz, 0  1 GHz, 1  850 MHz, 0  850 MHz, 1
========================= ========= ========= =========== ===========
SRAM estimate             28.80     28.80     24.00       24.00
SRAMs, Liberty            22.82     22.83     19.56       19.56
Cells, dynamic            13.20     13.24     11.27       11.19
Cells, leakage            0.093     0.093     0.093       0.093
Total                     64.91     64.97     54.92       54.83
Spares, all               0.068     0.068     0.058       0.058
========================= ========= ========= =========== ===========

The spares' share is their flops' clock power, 67.6 uW at 1 GHz and
57.6 uW at 850 MHz, 0.1% of the total. The 463 spares leak 0.05 uW at TT.
Release 1.3 drew 64.83 and 64.89 mW at 1 GHz and release 1.2 54.92 and
54.77 mW at 850 MHz.

Not checked
===========

The record check compares nothing in a recording run, and the release
bars were left to R23.
