..
   ==========================================================================
   r26_mended_release.rst : release 1.5, the mended base's sign-off
   ==========================================================================

=======================================
R26 Release 1.5 (tape-out base, mended)
=======================================

``make signoff SIGNOFF_ARGS=--release`` ran on 8 threads from a fresh clone
of commit 8a6f31e, laid beside the working checkout with the locked limits
beside it and an empty build folder. Commit 8a6f31e holds the mend, the
base's bench and model patches, the 850 MHz mode views and the figures
that R25 recorded. The target built every release from RTL to views in 5
minutes, then ran both configurations with ``--release``, each at 6
threads, with the project's checks beside them. It took 70 minutes (10:21
to 11:32) and exited 0. The project's checks ended after 25 minutes, the
850 MHz sign-off after 66 and the 1 GHz sign-off after 70. A CI run on the
same commit ran beside it for its first 14 minutes. The verdict lines
were::

    SIGNOFF PASS conilon_dbt_spares: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS conilon_dbt_spares_850: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing was pending, and each ``report.json`` marks its run as a release
(``"release": true``). A few report lines::

    1 GHz    PASS  lock         2 of 2 items passed, 0 s
             PASS  slack        36 of 36 items passed, 367 s
             PASS  drc          3 of 3 items passed, 2144 s
             PASS  mutants      2 of 2 items passed, 2259 s
             PASS  sdc          23 of 23 items passed, 2777 s
             PASS  goals        4 of 4 items passed, 0 s
             PASS  faults       11 of 11 items passed, 1123 s
             PASS  record       18 of 18 items passed, 0 s
    850 MHz  PASS  slack        36 of 36 items passed, 449 s
             PASS  sdc          23 of 23 items passed, 2389 s
             PASS  faults       11 of 11 items passed, 1097 s
             PASS  record       18 of 18 items passed, 0 s

The faults check caught all eleven faults in each configuration, the
base's two among them: ``ack_before_accept`` in ``test=random,seed=1`` (a
status read that no snapshot holds) and ``xbar_load_in_reset`` in
``test=resets`` (the through-bus data changing while their valid is low).
The record check compared each configuration's figures with R25's and
found them within their bounds. The figures lines give setup +74.9 ps,
hold +10.2 ps and 64.837 mW at 1 GHz, and setup +168.9 ps, hold +10.2 ps
and 54.85 mW at 850 MHz, R25's values. The mutants check set mutant 29
aside by its own rule, and survivor 31 is release 1.2's survivor 30
(``tb/README.rst``, section 8), which the project's proof below shows
equivalent.

Figures of the checks that R25 did not run are given below.

=============================== ================= =================
Figure                          1 GHz             850 MHz
=============================== ================= =================
Port-register skew at SS        13.8 ps           13.8 ps
Clock-pin slew at TT            33.5 ps           33.5 ps
Static IR drop, VDD / VSS       0.39 / 0.42%      0.34 / 0.36%
=============================== ================= =================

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

Release 1.4 was rebuilt without the mend in a folder of its own, and
release 1.5's DEF and GDS equal R25's, so every figure of R25 stands for
the release.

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
    spares_bench_cases ack_before_accept (+test=ack_accept +seed=21): PASS, the run passed on the base and its check failed, 1.2 s
    spares_bench_cases xbar_load_in_reset (+test=xbar_hold +seed=22): PASS, the run passed on the base and its check failed, 0.6 s
    mutant survivor_26: equivalent to the RTL
    mutant survivor_28: equivalent to the RTL
    mutant survivor_30: equivalent to the RTL
    g1000_rtl_proof: PASS, grade: equal to release 1.2, register by register between the netlists, 30 s
    g1000_rtl_proof_case: PASS, the proof found accept_without_valid different from release 1.2, as required

The second ``check_views`` line is the read-back of the 850 MHz mode views,
each of which kept its source's ``clk`` period (1176 ps in ``func``). The
spare timing reports give a worst scan-link hold slack of 11.6 ps at FF
through the 58 spare flops at both clocks. The log also holds the FAIL lines
of the layer, threshold, grid, view, abstract and spare checks on their own
fault copies, each of which its target requires to fail.

Not checked
===========

The antenna check is not applicable (the kit has no antenna rules), and
the levels check is not applicable (no hardened block). Release 1.4 was
not signed off again, since its configurations now sign off release 1.5.
The known gaps of the project stay as the README lists them.
