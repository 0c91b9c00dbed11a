..
   ==========================================================================
   r24_spares_release.rst : release 1.4, the base's sign-off with the release bars
   ==========================================================================

=======================================
R24 Release 1.4 (tape-out base)
=======================================

``make signoff SIGNOFF_ARGS=--release`` ran on 8 threads from a fresh clone
of commit 8edd2a9, laid beside the working checkout with the locked limits
beside it and an empty build folder. Commits after 6fc9f7d, whose figures
R22 recorded, change documents only, so the flow, checks and recorded
figures are R22's and R23's. The target built the base from RTL to views in
8 minutes, then ran both configurations with ``--release``, each at 6
threads, with the project's checks beside them. It took 176 minutes
(20:51 to 23:47) and exited 0. The project's checks ended after 51
minutes, the 850 MHz sign-off after 166 and the 1 GHz sign-off after 168.
The verdict lines were::

    SIGNOFF PASS conilon_dbt_spares: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS conilon_dbt_spares_850: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing was pending, and each ``report.json`` marks its run as a release
(``"release": true``). A few report lines::

    1 GHz    PASS  lock         2 of 2 items passed, 0 s
             PASS  slack        36 of 36 items passed, 1342 s
             PASS  drc          3 of 3 items passed, 4084 s
             PASS  mutants      2 of 2 items passed, 4238 s
             PASS  sdc          23 of 23 items passed, 8557 s
             PASS  goals        4 of 4 items passed, 0 s
             PASS  faults       9 of 9 items passed, 1537 s
             PASS  record       18 of 18 items passed, 0 s
    850 MHz  PASS  lock         2 of 2 items passed, 0 s
             PASS  slack        36 of 36 items passed, 1681 s
             PASS  drc          3 of 3 items passed, 4061 s
             PASS  mutants      2 of 2 items passed, 4204 s
             PASS  sdc          23 of 23 items passed, 8498 s
             PASS  goals        4 of 4 items passed, 0 s
             PASS  faults       9 of 9 items passed, 1485 s
             PASS  record       18 of 18 items passed, 0 s

The record check compared each configuration's figures with those that
R22 recorded and found them within their bounds. The figures lines give
setup +30.4 ps, hold +8.8 ps and 64.913 mW at 1 GHz, and setup +118.4 ps,
hold +8.8 ps and 54.923 mW at 850 MHz, R22's values. The routed DEF (sha256
5b2eca72...) and GDS (sha256 63727b10...) are identical, byte for byte, to
R22's and R23's, so every figure of R22 stands for the release.

The mutants check kept the notes of R22: 14 mutants set aside by rule and
redrawn, and survivors 27 and 29 in ``dbt_bitmap.sv`` line 141. They are
release 1.2's survivors 26 and 28 drawn again under new numbers with the
same text (``tb/README.rst``), which the project's mutant proofs show
equivalent to the RTL as ``survivor_26`` and ``survivor_28`` (below).

Rebuild hashes
==============

``make rebuild_releases`` compared release 1.4's routed DEF and GDS with
the sha256 that it holds since commit a71fd67, and every release before
it with its run::

    release 1.1: build/conilon_dbt/11_final.def sha256 ded1956d..., identical
    release 1.2: build/conilon_dbt_eco1/11_final.def sha256 7889c16f..., identical
    release 1.3: build/conilon_dbt_g1000/11_final.def sha256 e946531a..., identical
    release 1.4 DEF: build/conilon_dbt_spares/11_final.def sha256 5b2eca72a38b5943ea9d09dd2e8e940984cbf8df7619be733d19e545dd33a52a, identical
    release 1.4 GDS: build/conilon_dbt_spares/11_final.gds sha256 63727b10728b6cb21d60b302a82b1fd6c26759686f59992a4cf2ffe0c6f9dc4f, identical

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
    FAIL  spare islands          island s00 is missing
    prove.tcl: mutant in build/conilon_dbt_g1000/src/rtl/dbt_wb_queue.sv, which the proof's wrapper does not contain
    mutant survivor_26: equivalent to the RTL
    mutant survivor_28: equivalent to the RTL
    mutant survivor_30: equivalent to the RTL
    g1000_rtl_proof: PASS, grade: equal to release 1.2, register by register between the netlists, 84 s
    g1000_rtl_proof_case: PASS, the proof found accept_without_valid different from release 1.2, as required

The three FAIL lines are required failures on fault copies: the spare
check on a DEF with island s00 removed and on one with a spare input left
floating, and the floorplan check on the first. The log also holds the
FAIL lines of the layer, threshold, grid, view and abstract checks on
their own fault copies, each of which its target requires to fail.

Not checked
===========

The run repeats R22's layout, so it measured no new figure. The antenna
check is not applicable (the kit has no antenna rules), and the levels
check is not applicable (no hardened block). The known gaps of the
project stay as the README lists them.
