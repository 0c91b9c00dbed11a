..
   ==========================================================================
   r06_record.rst : whole sign-off run with the lock and the record
   ==========================================================================

==================================
R06 Whole run, lock and record
==================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
2fa47e2, laid beside the working checkout so that the locked limits stood
beside it. The commit carries the lock with its new outline goal and an
empty ``signoff/pending``. The level was rebuilt from RTL to GDS and views
in 5 minutes, the project's own checks ran, and the sign-off command ran
every check in 85 minutes, 78 of them in the clock and constraint checks.

The verdict line was::

    SIGNOFF PASS conilon_dbt: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``lock`` was judged this time (2 of 2 items), and ``record`` wrote the 16
main figures to ``runs/signoff.csv`` instead of comparing them, as
``--record`` does. ``faults`` was not applicable, because the commit listed
no fault yet. A few report lines::

    PASS  lock         2 of 2 items passed
    setup/func/SS      0.067797 ns (at least 0), wb_ready to u_queue.space$_SDFF_PP1_/D
    hold/func/FF       0.007035 ns
    port_skew/func/SS/clk  0.015347 ns (at most 0.0588), 0 of 2508 port registers over
    slew/func/TT       34.11 ps (at most 60)
    drop/VDD           0.36943 % (at most 3), 2.59 mV at sram_clock_buf_0
    opens              0 of 59982 signal nets open
    goals              4 of 4 items passed (die_area_um2 39,366 against 39,370)

The table compares the main figures with R05. The rebuilt layout is the
same as R05's (the routed pictures of both are identical), so every figure
repeats.

============================ ============ ============ ==========
Figure                       R05          R06          Limit
============================ ============ ============ ==========
Verdict                      FAIL         PASS
Failed checks                record       none
Lock                         N/A          PASS
Setup slack, func, SS        +67.8 ps     +67.8 ps     0
Hold slack, SS / FF          +19.8/+7.0   +19.8/+7.0   0
Port skew (sign-off)         15.3 ps      15.3 ps      58.8 ps
Clock-pin slew, TT           34.1 ps      34.1 ps      60 ps
Static IR drop               0.37%        0.37%        3%
Power, workload run          56.1 mW      56.1 mW
Router violations, DRC       0, 0         0, 0         0
Die area                     39,366 um2   39,366 um2   39,370 um2
Figures in runs/signoff.csv  12 (--only)  16 (whole)
============================ ============ ============ ==========

The project's own checks passed on the same build: nothing above M7 in the
DEF or GDS, SLVT 1.7%, grid 15.5% of M6 and 13.1% of M7 tracks, port-register
skew 14.4 ps at SS with 379 ps insertion, scan shift through all 16 chains,
and no unknown control output after reset in the RTL or the final netlist.
The bad inputs of ``check_cases`` each failed as they must.

The mutants check drew three survivors this time, two of them those of R05
and a third (26, ``dbt_bitmap.sv`` line 141, ``set_cur[1]`` stuck at 0 in
group 12's summary). The check passed its bars. The survivors are listed in
``tb/README.rst``.

Not run: the faults, which were added after this commit, and the read-back
of the views (``check_views``), which came later too. The IR drop rests on
the SRAMs' estimated 3 mW each and is fed over the block's own M7 pins, and
every SRAM path on its typical-only view with a 10% derate, so those
figures are estimates.
