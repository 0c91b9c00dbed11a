..
   ==========================================================================
   r27_waiting_take_release.rst : release 1.5 signed off with waiting_take
   ==========================================================================

=======================================================
R27 Release 1.5 with the base's bench test waiting_take
=======================================================

``make signoff SIGNOFF_ARGS=--release`` ran on 8 threads from a fresh clone
of commit 13e1d34, laid beside the working checkout with the locked limits
beside it and an empty build folder. Against R26's commit 8a6f31e, commit
13e1d34 changes the base's bench patch (the part ``waiting_take`` in the run
``directed``), adds the fault ``issue_after_notice_take`` to
``spares/faults/``, to ``make spares_bench_cases`` and to both sign-off
configurations, and changes documents. The RTL, constraints, flow and
recorded figures are R26's. The target built every release from RTL to
views, then ran both configurations with ``--release``, each at 6 threads,
with the project's checks beside them. It took 100 minutes (21:44 to
23:24) and exited 0. The project's checks ended at 22:19, the 1 GHz
sign-off at 23:21 and the 850 MHz sign-off at 23:23. A CI run on the same
commit ran beside it for its first 20 minutes. The verdict lines were::

    SIGNOFF PASS conilon_dbt_spares: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS conilon_dbt_spares_850: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing was pending, and each ``report.json`` marks its run as a release
(``"release": true``). A few report lines::

    1 GHz    PASS  lock         2 of 2 items passed, 0 s
             PASS  slack        36 of 36 items passed, 550 s
             PASS  bench        16 of 16 items passed, 2771 s
             PASS  drc          3 of 3 items passed, 3311 s
             PASS  mutants      2 of 2 items passed, 3401 s
             PASS  sdc          23 of 23 items passed, 3704 s
             PASS  goals        4 of 4 items passed, 0 s
             PASS  faults       12 of 12 items passed, 1787 s
             PASS  record       18 of 18 items passed, 0 s
    850 MHz  PASS  slack        36 of 36 items passed, 675 s
             PASS  bench        16 of 16 items passed, 3221 s
             PASS  mutants      2 of 2 items passed, 3472 s
             PASS  faults       12 of 12 items passed, 1817 s
             PASS  record       18 of 18 items passed, 0 s

The faults check caught all twelve faults in each configuration. It caught
``issue_after_notice_take`` in ``test=directed,seed=9`` with the model's
writeback check::

    CHECK FAILED at 31483500: writeback of bank 7 line 7 (position 1799) (release from edge 31474, visible after edge 31482) ...

That line is from the 1 GHz configuration. At 850 MHz the same check failed
at 36389556 ps. The bench check ran the twelve runs with ``waiting_take``
inside ``directed`` and passed them in both configurations. The figures
lines give setup +74.9 ps, hold +10.2 ps and 64.837 mW at 1 GHz, and setup
+168.9 ps, hold +10.2 ps and 54.85 mW at 850 MHz, R25's values. The
mutants check caught 28 of 30 (20 of 20 in control logic) in each
configuration, with survivors 27 and 29, release 1.2's survivors 26 and 28
by text (``tb/README.rst``, section 8), which the project's proofs below
show equivalent. Port-register skew (13.8 ps), clock-pin slew (33.5 ps)
and static IR drop (0.42% at 1 GHz, 0.36% at 850 MHz) equal R26's.

Rebuild hashes
==============

``make rebuild_releases`` compared every release with its run::

    release 1.1: build/conilon_dbt/11_final.def sha256 ded1956d..., identical
    release 1.2: build/conilon_dbt_eco1/11_final.def sha256 7889c16f..., identical
    release 1.3: build/conilon_dbt_g1000/11_final.def sha256 e946531a..., identical
    release 1.4 DEF: build/conilon_dbt_spares_1_4/11_final.def sha256 5b2eca72..., identical
    release 1.4 GDS: build/conilon_dbt_spares_1_4/11_final.gds sha256 63727b10..., identical
    release 1.5 DEF: build/conilon_dbt_spares/11_final.def sha256 729f4ec3..., identical
    release 1.5 GDS: build/conilon_dbt_spares/11_final.gds sha256 d54fd8d5..., identical

Release 1.5's DEF and GDS equal R25's and R26's, so every layout figure of
R25 stands for the release.

Project checks
==============

Every step of the target's checks passed (exit status 0 of the background
checks). Lines from its checks log::

    Placed instances without fill: 52,028 of at most 55,200: PASS
    compare_views: PASS
    floorplan check: all passed
    scan shift: 16 chains passed
    equivalence check passed
    check_views: 13 of 13 cases passed
    check_views: 6 of 6 cases passed
    spare check: all passed
    spares_bench_cases ack_before_accept (+test=ack_accept +seed=21): PASS, the run passed on the base and its check failed, 2.4 s
    spares_bench_cases xbar_load_in_reset (+test=xbar_hold +seed=22): PASS, the run passed on the base and its check failed, 1.2 s
    spares_bench_cases issue_after_notice_take (+test=waiting_take +seed=23): PASS, the run passed on the base and its check failed, 1.7 s
    mutant survivor_26: equivalent to the RTL
    mutant survivor_28: equivalent to the RTL
    mutant survivor_30: equivalent to the RTL
    g1000_rtl_proof: PASS, grade: equal to release 1.2, register by register between the netlists, 55 s
    g1000_rtl_proof_case: PASS, the proof found accept_without_valid different from release 1.2, as required

Not checked
===========

The antenna check is not applicable (the kit has no antenna rules), and
the levels check is not applicable (no hardened block). The faults check
noted that the project is over 3 GB, so its copies lack 337 built files of
over 1 MB; all twelve faults were caught. The benches of releases 1.1 to
1.4 were not changed, since release 1.1's bench and ECO 1's patches are
locked. The known gaps of the project stay as the README lists them.
