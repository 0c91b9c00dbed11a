..
   ==========================================================================
   r15_eco1_record.rst : ECO 1, whole sign-off run that records the figures
   ==========================================================================

===========================
R15 ECO 1 record
===========================

``make signoff SIGNOFF_ARGS=--record`` ran on 8 threads from a fresh clone
of commit aafdd30, laid beside the working checkout with the locked limits
beside it. It rebuilt release 1.1 from RTL to views (routed DEF identical
to R11's, sha256 ded1956d...), ran ECO 1 on it (ECO DEF identical to R13's,
sha256 7889c16f...), wrote the ECO'd block's views, ran the project's
checks and then ``signoff run signoff/conilon_dbt_eco1.toml --record``. The
whole target took 141 minutes. The sign-off command's clock and
constraint checks ended last, 99 minutes after it started. The sign-off verdict line was::

    SIGNOFF PASS conilon_dbt_eco1: 30 passed; not applicable: antenna,
    rebuilt, levels, record

``record`` wrote the 16 main figures to ``runs/signoff.csv`` under
``conilon_dbt_eco1``, which commit this record lands with. A few report
lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 342 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  bench        16 of 16 items passed, 2295 s
    PASS  coverage     3 of 3 items passed, 2272 s
    PASS  mutants      2 of 2 items passed, 3223 s
    PASS  faults       8 of 8 items passed, 984 s
    figures: setup_slack_ns=0.040907 hold_slack_ns=0.008949 power_mw=54.919
      cell_area_um2=7908.4 synth_cells=40360

The eight faults are release 1.1's six, carried into the patched copy, and
ECO 1's ``drop_ignores_skip`` and ``credit_one_decrement``. The mutants
check drew the same three survivors as release 1.1 (26, 28, 30), in
``dbt_bitmap.sv`` and ``dbt_scanner.sv``, which the patch does not touch.
Their proofs ran on release 1.1's RTL, not on the patched copy.

Project checks
==============

Every project check passed, but ``make signoff`` ended with ``failed
steps: checks``. The release flow's ``layout_checks`` target, called in the
ECO's folder, names a floorplan check whose rule needs release stages that
the ECO folder does not have::

    make[2]: *** No rule to make target 'build/conilon_dbt_eco1/4_scan_swap.def',
      needed by 'build/conilon_dbt_eco1/reports/check_floorplan.txt'.

The ECO's own floorplan check, against release 1.1's start, had passed
first. Commit 857b690 names the four layout reports instead, and ``make
eco1_checks`` then passed on the same views in the working checkout. The
lines of R15's checks log::

    floorplan check: all passed
    compare_views: PASS
    COVER drop 4093, with an acknowledgment 509, with an acknowledgment and a reserve 464, with an acceptance 336
    eco1_cover_case: the cover points failed with no drop, as required
    tie: equal to release 1.1
    eco1_tie_proof_case: the proof failed on drop_ignores_skip, as required
    check_layers: PASS (nothing above M7)
    check_vt_share: PASS (SLVT 5.6%, limit 25%)
    check_grid_share: PASS (limit 30%)
    check_clock: PASS
    scan shift: 16 chains passed
    xcheck: passed
    check_views: 13 of 13 cases passed
    check_abstract: PASS

Against release 1.1
===================

The table compares R15 with R11. Placed instances come from
``scripts/instance_breakdown.py`` on the final DEF.

============================== ============== ===============
Figure                         R11            R15
============================== ============== ===============
Setup slack, SS func           +144.6 ps      +40.9 ps
Hold slack, FF                 +8.6 ps        +8.9 ps
Power, workload, bit 12 at 0   54.87 mW       54.92 mW
Power, workload, bit 12 at 1   --             54.77 mW (R14)
Static drop                    0.36%          0.36%
Port-register skew             21.9 ps        21.7 ps
Clock-pin slew, TT             31.4 ps        31.4 ps
Placed instances without fill  51,590         51,721
Cell area                      7,895.7 um2    7,908.4 um2
Synthesized cells              40,165         40,360
DRC and router violations      0 and 0        0 and 0
============================== ============== ===============

The ECO's own figures were cells added 230, removed 99, resized 0 and
moved 0, and nets rerouted 1,341, all within their goals.

Left open
=========

The release run (``SIGNOFF_ARGS=--release`` from a clean clone of the
commit that holds these figures) was not run in this session, because it
takes about as long as this one and would not have ended in time to land.
