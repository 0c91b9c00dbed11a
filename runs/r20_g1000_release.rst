..
   ==========================================================================
   r20_g1000_release.rst : release 1.3, the grade's sign-off with the release bars
   ==========================================================================

=============================
R20 Release 1.3 (1 GHz grade)
=============================

``make signoff SIGNOFF_ARGS=--release`` ran on 8 threads from a fresh clone
of commit 871b9e9, laid beside the working checkout with the locked limits
beside it and an empty build folder. The commit holds R19's flow and
checks and the figures that R19 recorded. The target built the grade from
RTL to views, then ran ``signoff run signoff/conilon_dbt_g1000.toml
--release`` with the project's checks beside it. It took 112 minutes and
exited 0. The verdict line was::

    SIGNOFF PASS conilon_dbt_g1000: 30 passed; not applicable: frozen, antenna,
    rebuilt, levels

Nothing was pending, and the report marks the run as a release. A few
report lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 804 s
    PASS  bench        16 of 16 items passed, 1489 s
    PASS  mutants      2 of 2 items passed, 2432 s
    PASS  clocks       16 of 16 items passed, 5188 s
    PASS  sdc          23 of 23 items passed, 5193 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 1047 s
    PASS  record       18 of 18 items passed, 0 s
    figures: setup_slack_ns=0.10117 hold_slack_ns=0.009827 power_mw=64.833
      die_area_um2=39366 cell_area_um2=8035.1 synth_cells=40066

The grade's routed DEF (sha256 e946531a...) is identical, byte for byte,
to R18's and R19's, so every figure repeats R19's. The mutants check drew
the same two survivors (27 and 29).

Project checks
==============

Every step of the target passed (exit status 0 of the background checks).
Lines from its checks log::

    Placed instances without fill: 53,698 of at most 55,200: PASS
    compare_views: PASS
    floorplan check: all passed
    scan shift: 16 chains passed
    equivalence check passed
    check_views: 13 of 13 cases passed
    mutant survivor_26: equivalent to the RTL
    mutant survivor_28: equivalent to the RTL
    mutant survivor_30: equivalent to the RTL
    g1000_rtl_proof: PASS, grade: equal to release 1.2, register by register between the netlists, 66 s
    g1000_rtl_proof_case: PASS, the proof found accept_without_valid different from release 1.2, as required
    release 1.1: build/conilon_dbt/11_final.def sha256 ded1956d..., identical
    release 1.2: build/conilon_dbt_eco1/11_final.def sha256 7889c16f..., identical

The sign-off command's clock and constraint checks ended 87 minutes in,
and the faults check took 17 minutes after them. Commits after 871b9e9
change documents only.
