..
   ==========================================================================
   r11_record.rst : whole sign-off run of the 1.1 flow, with the record
   ==========================================================================

==================================
R11 Whole run of the 1.1 flow
==================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
82cc014, laid beside the working checkout with the locked limits beside
it. The commit holds the flow of R10's attempt 7. The level was rebuilt
from RTL to GDS and views in about 10 minutes, the project's own checks
ran, and the sign-off command ran every check in about 110 minutes, 104
of them in the clock and constraint checks.

The verdict line was::

    SIGNOFF PASS conilon_dbt: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, record

``record`` wrote the 16 main figures to ``runs/signoff.csv`` instead of
comparing them, as ``--record`` does. A few report lines::

    PASS  lock         3 of 3 items passed
    PASS  rtl          6 of 6 items passed, 669 s
    PASS  gatesim      20 of 20 items passed, 1652 s
    PASS  faults       6 of 6 items passed, 257 s
    setup/func/SS      0.14458 ns (at least 0), wb_ready to u_queue.wb_valid$_SDFF_PP0_/D
    hold/func/FF       0.008598 ns (at least 0), notice2_byte_enable[22] to g_notice[2].u_notice.g_byte_enable[0].bits[22]$_DFF_P_/D
    port_skew/func/SS/clk  0.021851 ns (at most 0.0588), 0 of 2505 port registers over
    taps               24.624 um (at most 30), from FILLER_267_454 at (27.756, 74.25) to a tap; 0 cells are too far
    total              54.87 mW on the run test=workload, mode func, corner TT

The ``rtl`` and ``gatesim`` checks passed on the netlist whose registers
may hold their complement, which R09 had left unjudged. The build equals
R10's attempt 7 (51,590 placed instances without fill, the same breakdown
by class).

The table compares the main figures with release 1.0 (R07).

============================ ============ ============ ==========
Figure                       R07 (1.0)    R11          Limit
============================ ============ ============ ==========
Verdict                      PASS         PASS
Placed instances, no fill    62,173       51,590       52,800
Tap cells                    4,921        1,465
Setup slack, func, SS        +67.8 ps     +144.6 ps    0
Hold slack, SS / FF          +19.8/+7.0   +20.2/+8.6   0
Port skew (sign-off)         15.3 ps      21.9 ps      58.8 ps
Clock-pin slew, TT           34.1 ps      31.4 ps      60 ps
Static IR drop               0.37%        0.36%        3%
Power, workload run          56.1 mW      54.9 mW      below 56.1 mW
Cell area (sign-off)         8,376 um2    7,896 um2
Router violations, DRC       0, 0         0, 0         0
Die area                     39,366 um2   39,366 um2   39,370 um2
============================ ============ ============ ==========

The project's own checks of ``make signoff`` ran on the same build and
passed, but for the read-back of the views. Its parasitics check failed
in six of 13 cases on one driver without parasitics, a full adder's
inverted carry output (``_65901_/CON``) that drives no load. The check was
corrected to count such drivers apart (commit 5052eb9), and rerun on this
build from the working checkout with ``make check_views
check_views_cases``: 13 of 13 cases passed, and the four fault cases
failed as required. Among the other checks: SLVT 5.6% of the instances,
grid 15.5% of M6 and 13.1% of M7 tracks, port-register skew 22.1 ps at SS
with 356.8 ps of insertion (``check_clock``), scan shift through all 16
chains, the four-state check, the abstract trial and the floorplan check.

The mutants check drew the same three survivors (26, 28 and 30) and passed
its bars. All three are proved equivalent to the RTL (``tb/README.rst``).
The IR drop rests on the SRAMs' estimated 3 mW each, and every SRAM path
on its typical-only view with a 10% derate, so those figures are
estimates. The kit has no antenna rules and no LVS deck for the block, and
no metal fill was inserted.
