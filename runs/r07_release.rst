..
   ==========================================================================
   r07_release.rst : release 1.0, whole sign-off run with the release bars
   ==========================================================================

===========================
R07 Release 1.0
===========================

``make signoff SIGNOFF_ARGS=--release`` ran from a fresh clone of commit
3ecce7b, laid beside the working checkout with the locked limits beside
it. The commit adds to R06 the six faults of the review's hazards, the
testbench case for R13 that one of them needed, the stand-alone mode
constraints and the read-back of the views, and the figures recorded by
R06. The level was rebuilt from RTL to GDS and views in 6 minutes, the
project's own checks ran, and the sign-off command ran every check with
the release bars in 81 minutes.

The verdict line was::

    SIGNOFF PASS conilon_dbt: 30 passed; not applicable: frozen, antenna,
    rebuilt, levels

Nothing was pending, and the report marks the run as a release. A few
report lines::

    PASS  lock         2 of 2 items passed
    PASS  faults       6 of 6 items passed, 291 s
        merge_over_pick   caught by bench:run/test=directed,seed=9
        sync_one_flop     caught by crossings:synchroniser/u_control_cdc.req
    PASS  record       18 of 18 items passed
        bench_drain_cycles  2053, recorded as 2053 (within 41.1)
    setup/func/SS      0.067797 ns (at least 0), wb_ready to u_queue.space$_SDFF_PP1_/D
    hold/func/FF       0.007035 ns

The table compares the main figures with R05 and R06. The routed DEF is
identical, byte for byte, to R06's, so the layout figures repeat.

============================ ============ ============ ============ ==========
Figure                       R05          R06          R07          Limit
============================ ============ ============ ============ ==========
Verdict                      FAIL         PASS         PASS
Release bars                 no           no           yes
Lock, faults, record         N/A, N/A,    PASS, N/A,   PASS, PASS,
                             FAIL         written      PASS
Setup slack, func, SS        +67.8 ps     +67.8 ps     +67.8 ps     0
Hold slack, SS / FF          +19.8/+7.0   +19.8/+7.0   +19.8/+7.0   0
Port skew (sign-off)         15.3 ps      15.3 ps      15.3 ps      58.8 ps
Clock-pin slew, TT           34.1 ps      34.1 ps      34.1 ps      60 ps
Static IR drop               0.37%        0.37%        0.37%        3%
Power, workload run          56.1 mW      56.1 mW      56.1 mW
Router violations, DRC       0, 0         0, 0         0, 0         0
Die area                     39,366 um2   39,366 um2   39,366 um2   39,370 um2
============================ ============ ============ ============ ==========

The project's own checks passed on the same build: nothing above M7 in the
DEF or GDS, SLVT 1.7%, grid 15.5% of M6 and 13.1% of M7 tracks, port-register
skew 14.4 ps at SS, scan shift through all 16 chains, no unknown control
output after reset in the RTL or the final netlist, and the floorplan check
(run by hand on this build after the run, since ``make signoff`` leaves it
to CI). The bad inputs of ``check_cases`` each failed as they must.

The layer report of the routed block (``check_layers``) gives, among other
rows::

    M6                               104454
    M7                                28989
    V6                                19310
    GDS 60/0 M6                       85142
    GDS 65/0 V6                       45710
    GDS 70/0 M7                       28987
    GDS 70/251 M7.PIN                    44
    check_layers: PASS (nothing above M7)

The views were read back once by ``check_views`` in nine fresh sessions,
all passing. Read: the block's LEF abstract with each corner's Liberty
through a generated wrapper (M7 supply pins, the same 2,465 signal pins in
LEF and Liberty, 1,502 clock-to-output, 1,711 setup and 1,711 hold arcs),
and the final netlist with each corner's SPEF and each mode's hand-off
SDC, with no unconstrained endpoint. The slacks lie within 2.3 ps of
sign-off's, which extracts its own parasitics.

===== ====== ======================= =======================
Mode  Corner Read-back setup / hold  Sign-off setup / hold
===== ====== ======================= =======================
func  SS     +68.6 / +18.8 ps        +67.8 / +19.8 ps
func  FF     +314.9 / +7.1 ps        +312.9 / +7.0 ps
func  TT     +228.3 / +14.1 ps       +226.1 / +14.5 ps
shift SS     +962.3 / +18.8 ps       +963.5 / +19.8 ps
===== ====== ======================= =======================

Not read back: the GDS and DEF (sign-off reads both), the netlist with
supplies, and the LEF's pin shapes other than the supply pins. The mode
constraints were not compared line by line with their sources. The
mutants check drew three survivors (26, 28 and 30), as in R06, and passed
its bars. The IR drop rests on the SRAMs' estimated 3 mW each and is fed
over the block's own M7 pins, and every SRAM path on its typical-only view
with a 10% derate, so those figures are estimates. The kit has no antenna
rules and no LVS deck for the block, and no metal fill was inserted.
