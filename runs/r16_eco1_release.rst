..
   ==========================================================================
   r16_eco1_release.rst : release 1.2, whole sign-off run with the release bars
   ==========================================================================

===========================
R16 Release 1.2
===========================

``make signoff SIGNOFF_ARGS=--release`` ran on 8 threads from a fresh clone
of commit 4340ae8, laid beside the working checkout with the locked limits
beside it. The commit holds the ECO of R13, the figures that R15 recorded,
and the project checks added since R15 (the bench check cases, the mutant
proofs on the patched copy and the tie-off proof register by register).
The target rebuilt release 1.1 from RTL to views, ran ECO 1 on it, wrote
the ECO'd block's views, ran ``eco1_checks`` and then ``signoff run
signoff/conilon_dbt_eco1.toml --release``. It took 144 minutes and exited
0. The build and the project checks took 28 minutes and the sign-off
command 116. Its clock and constraint checks ended 99 minutes in, and the
goals, faults and record checks followed. The verdict line was::

    SIGNOFF PASS conilon_dbt_eco1: 31 passed; not applicable: antenna,
    rebuilt, levels

Nothing was pending, and the report marks the run as a release. A few
report lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 301 s
    PASS  bench        16 of 16 items passed, 2028 s
    PASS  mutants      2 of 2 items passed, 2694 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       8 of 8 items passed, 995 s
    PASS  record       18 of 18 items passed, 0 s
    figures: setup_slack_ns=0.040907 hold_slack_ns=0.008949 power_mw=54.919
      die_area_um2=39366 cell_area_um2=7908.4 synth_cells=40360

Release 1.1's routed DEF (sha256 ded1956d...) and the ECO's DEF (sha256
7889c16f...) are identical, byte for byte, to those of R11 and R13, so
every figure repeats those of R15. The mutants check drew the same three
survivors (26, 28 and 30).

Project checks
==============

Every step of the target passed. Lines from its checks log::

    floorplan check: all passed
    compare_views: PASS
    COVER drop 4093, with an acknowledgment 509, with an acknowledgment and a reserve 464, with an acceptance 336
    eco1_cover_case: the cover points failed with no drop, as required
    tie: equal to release 1.1, register by register between the netlists
    eco1_tie_proof_case: both proofs failed on drop_ignores_skip, as required
    eco1_bench_cases drop_holds_issue (eco_latency): PASS, the check failed as required, 0.6 s
    eco1_bench_cases control_read_loses_skip (eco_empty): PASS, the check failed as required, 1.1 s
    eco1_bench_cases core_reset_clears_skip (eco_control): PASS, the check failed as required, 0.9 s
    eco1_bench_cases zero_test_nand (eco_control): PASS, the check failed as required, 1.0 s
    mutant survivor_26: equivalent to the RTL
    mutant survivor_28: equivalent to the RTL
    mutant survivor_30: equivalent to the RTL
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

The table compares R16 with R12, release 1.1's release run, whose figures
equal R11's.

============================== ============== ===============
Figure                         R12            R16
============================== ============== ===============
Setup slack, SS func           +144.6 ps      +40.9 ps
Hold slack, FF                 +8.6 ps        +8.9 ps
Hold slack, SS                 +20.2 ps       +20.0 ps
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

Runs stopped
============

Two earlier starts of the same target, from commits 66b0b0d and 6bf8dce,
were stopped during the build, 14 and 19 minutes in, when the checks that
commits 6bf8dce and 4340ae8 add had been written. Neither reached the
sign-off command.
