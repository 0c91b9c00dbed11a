..
   ==========================================================================
   r14_eco1_signoff.rst : ECO 1, sign-off of the layout before the bench
   ==========================================================================

=================================
R14 ECO 1 sign-off, layout checks
=================================

The sign-off command ran on R13's ECO views in the working checkout, with
every check but ``lock``, ``design``, ``bench``, ``coverage``, ``mutants``,
``goals``, ``faults`` and ``record``, while the bench patches were still
being written. Its design description pointed at the patched RTL and at
release 1.1's bench and model, which the gate-level runs used. It took 105
minutes on 6 threads, and the clock and constraint checks ended last. The
verdict line was::

    SIGNOFF PARTIAL conilon_dbt_eco1 (not signed off): 23 passed; not
    applicable: antenna, rebuilt, levels; not run: lock, design, bench,
    coverage, mutants, goals, faults, record

A few report lines::

    PASS  frozen       6 of 6 items passed, 321 s
    PASS  slack        36 of 36 items passed, 709 s
    PASS  equiv        6 of 6 items passed, 1066 s
    PASS  rtl          6 of 6 items passed, 1301 s
    PASS  gatesim      20 of 20 items passed, 2231 s
    figures: setup_slack_ns=0.040907 hold_slack_ns=0.008949 power_mw=54.919
      cell_area_um2=7908.4 synth_cells=40360

A second run with ``--only power`` and ``-D workload="test=workload
+skip_empty"`` (the patched bench's workload with control bit 12 set)
gave 54.765 mW, against 54.919 mW with the bit at 0. The workload's
notices carry bytes, so few lines are dropped.

The table compares the main figures with release 1.1 (R11).

============================== ============== ===============
Figure                         R11            R14
============================== ============== ===============
Setup slack, SS func           +144.6 ps      +40.9 ps
Hold slack, FF                 +8.6 ps        +8.9 ps
Hold slack, SS                 +20.2 ps       +20.0 ps
Power, workload                54.87 mW       54.92 mW
Static drop                    0.36%          0.36%
Port-register skew             21.9 ps        21.7 ps
Clock-pin slew, TT             31.4 ps        31.4 ps
Cell area                      7,895.7 um2    7,908.4 um2
Synthesized cells              40,165         40,360
============================== ============== ===============

Setup lost 104 ps. The worst paths in sign-off's report at SS run from the
input ``wb_ready`` through the acceptance into the queue's count, which now
sums a reserve, an acceptance and a drop::

    0.0409 wb_ready u_queue.space$_SDFF_PP1_
    0.0427 wb_ready u_queue.reserved[3]$_SDFF_PP0_
    0.0495 u_ack.total[1]$_SDFFE_PP0P_ u_ack.issue_ok$_SDFF_PP0_

In the ECO's own timing (R13) repair on new cells only had left +27.6 ps.
The bench,
coverage, mutants, goals and faults ran in R15.
