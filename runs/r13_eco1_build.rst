..
   ==========================================================================
   r13_eco1_build.rst : ECO 1, first scripted ECO on release 1.1's database
   ==========================================================================

=============================
R13 ECO 1 on release 1.1
=============================

The ECO stages of ``eco/eco1/eco1.mk`` ran on release 1.1's routed
database, rebuilt by ``make views`` with its DEF byte-identical to R11's
(sha256 ded1956d...). The flow files equal those of commit e94d9b1. ``make
eco1 THREADS=4`` took 392 s from an empty ECO folder and ``make
eco1_views`` 149 s. A second run from an empty folder gave a byte-identical
DEF.

Plan
====

The plan compares release 1.1's and ECO 1's synthesized netlists by
function, since synthesis restructured the block enough that a structural
comparison marked 6,129 endpoints. Existing nets are reused only where the
routed database's own netlist carries the function, because release 1.1's
repair left inverter pairs behind some synthesis names. The plan's counts
were::

    endpoints           78   (40 clock-gate enables, 38 register inputs)
    new registers        2
    cells to add       230   (202 copied, 26 inverters of existing nets)
    cells to remove     99
    nets to route      587

Stages
======

The table gives each stage's time and slack in ps (setup at SS, hold at FF
in ``func``). Stages 3 to 5 estimate the wires, and stages 6 to 8 read
extracted parasitics.

========================= ====== ================================ ======== ======
Stage                     Time   Change                           Setup    Hold
========================= ====== ================================ ======== ======
2 cones                   40 s   +230 and -99 cells, 76 pins      --       --
3 place                   39 s   10 cells legalized up to 22 um   -259.3   +10.1
4 scan                    31 s   2 links                          -259.3   +10.1
5 global route            34 s   493 nets with new guides         -296.2   +10.1
6 detailed route          49 s   0 violations, 0 antenna          -375.3   +9.3
7 repair                  74 s   34 new cells resized, 72 nets    +27.6    +9.3
8 fill                    63 s   supply connections and checks    +27.6    +9.3
========================= ====== ================================ ======== ======

The new logic is the block's critical path before repair. It runs from the
128-bit zero test behind the select register to the total, ``issue_ok`` and
the entry clock-gate enables. Repair on new cells only (22 threshold
swaps, 4 upsizes, 8 slew fixes, no buffers) took setup from -375.3 to
+27.6 ps in the stage's own extraction, against +138.6 ps for release 1.1's
final stage in R10. The hold figure lies on an unchanged path, and paths
through new cells have at least +35.3 ps of hold at FF.

Checks
======

A functional check after the cone and fill stages proved every register
input, clock-gate enable, SRAM input and output of the stage's netlist
equal to the ECO synthesis (12,899 sinks). The scan shift simulation passed
through all 16 chains with the ECO's chain file. The restored
``u_control_cdc.dst_data[12]`` sits in ``clk`` chain 13 and
``u_control_cdc.hold[12]`` in the ``ring_clk`` chain 15.

``signoff run --only frozen`` on the ECO views passed 6 of 6 items::

    pass clock_tree: 0 changes
    note: clock_tree: frozen.except allows 2 changes
    figures: cells_added=230 cells_removed=99 cells_resized=0 cells_moved=0 nets_rerouted=1341

Fill is not counted in these figures. The router redrew 750 nets whose pins
did not change, 22 of them clock nets, and these are inside the 1,341.

Left open
=========

Setup on the new paths is thin in the flow's own extraction. The whole
sign-off of the ECO configuration had not run yet.
