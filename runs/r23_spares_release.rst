..
   ==========================================================================
   r23_spares_release.rst : release run of the base, not ended at landing
   ==========================================================================

================================================
R23 Release run of the tape-out base (not ended)
================================================

``make signoff SIGNOFF_ARGS=--release`` ran on 8 threads from a fresh clone
of commit 6fc9f7d, laid beside the working checkout with the locked limits
beside it and an empty build folder. The commit holds R22's flow and
checks, the figures that R22 recorded for both configurations, the GDS
merge without timestamps and the rebuild hashes of release 1.4. The target
built the base from RTL to views in 8 minutes, then ran both
configurations with ``--release``, each at 6 threads, with the project's
checks beside them.

The run had not ended when this work landed, two hours in, and the stop
ended it. Neither configuration had reached a verdict, so release 1.4 is
not signed off with the release bars. The run is to be repeated.

Sign-off, as far as it ran
==========================

Each configuration had passed 23 checks and failed none: lock, placement,
size, design, structure, grid, lvs, equiv, crossings, macros, rtl,
parasitics, electrical, slack, corners, coverage, power, routing, bench,
ir, gatesim, drc and mutants, with frozen, rebuilt and antenna not
applicable. A few report lines::

    1 GHz    PASS  lock     2 of 2 items passed, 0 s
             PASS  slack    36 of 36 items passed, 1890 s
             PASS  drc      3 of 3 items passed, 3833 s
             PASS  mutants  2 of 2 items passed, 3935 s
    850 MHz  PASS  lock     2 of 2 items passed, 0 s
             PASS  slack    36 of 36 items passed, 2594 s
             PASS  drc      3 of 3 items passed, 3696 s
             PASS  mutants  2 of 2 items passed, 3796 s

The clock and constraint audits (exceptions, clocks, constrained, sdc),
which took about 117 minutes in R22, were still running, and goals, faults
and record had not started.

Project checks
==============

Every step of the target's checks passed (exit status 0 of the background
checks). Lines from its checks log::

    Placed instances without fill: 54,143 of at most 55,200: PASS
    compare_views: PASS
    floorplan check: all passed
    scan shift: 16 chains passed
    equivalence check passed
    check_views: 13 of 13 cases passed
    spare check: all passed
    FAIL count differs from the plan: island s00 has no spares in the final DEF
    FAIL input not on a tie net of its island: spare_s00_nand2_0 A unconnected in the final DEF
    prove.tcl: mutant in build/conilon_dbt_g1000/src/rtl/dbt_wb_queue.sv, which the proof's wrapper does not contain
    mutant survivor_26: equivalent to the RTL
    mutant survivor_28: equivalent to the RTL
    mutant survivor_30: equivalent to the RTL
    g1000_rtl_proof: PASS, grade: equal to release 1.2, register by register between the netlists, 88 s
    g1000_rtl_proof_case: PASS, the proof found accept_without_valid different from release 1.2, as required

The two FAIL lines are the spare check's required failures on its fault
copies. The rebuild check found every release identical, the base's DEF
and GDS among them::

    release 1.1: build/conilon_dbt/11_final.def sha256 ded1956d..., identical
    release 1.2: build/conilon_dbt_eco1/11_final.def sha256 7889c16f..., identical
    release 1.3: build/conilon_dbt_g1000/11_final.def sha256 e946531a..., identical
    release 1.4 DEF: build/conilon_dbt_spares/11_final.def sha256 5b2eca72a38b5943ea9d09dd2e8e940984cbf8df7619be733d19e545dd33a52a, identical
    release 1.4 GDS: build/conilon_dbt_spares/11_final.gds sha256 63727b10728b6cb21d60b302a82b1fd6c26759686f59992a4cf2ffe0c6f9dc4f, identical

These are the sha256 of release 1.4's routed DEF and GDS, which ``make
rebuild_releases`` compares from commit a71fd67 on.

Not checked
===========

The release bars were not reached in either configuration. The CI run of
commit 59e8856 ran beside R23 and is reported in the README.
