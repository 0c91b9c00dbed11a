..
   ==========================================================================
   README.rst : notes of ECO 1, lines with an empty mask
   ==========================================================================

=====================================
ECO 1: lines with an empty mask
=====================================

1 Change
========

ECO 1 makes control bit 12 ``skip_empty``. With it at 1, a line whose mask
is empty when it leaves the mask select is cleared and not written back
(interface specification, section 5.5; plan, section 9). Release 1.2 is
release 1.1 with this ECO. Release 1.1's RTL, bench, model and flow are
unchanged, and ``make views`` still rebuilds its routed database. The
change is held in this folder as patches and applied by ``make`` to copies
under ``build/conilon_dbt_eco1/src``, never to the checkout.

The folder holds the files listed below.

======================= =====================================================
File                    Contents
======================= =====================================================
``rtl.patch``           the RTL change
``model.patch``         the reference model, exact about empty lines
``bench.patch``         the testbench's new runs and cover points
``runs.txt``            the new runs, after release 1.1's
``design_json.py``      design description of the patched copy
``eco1.mk``             make targets of the copy, synthesis and the ECO stages
``faults/``             deliberate bugs of the review's findings
======================= =====================================================

2 ECO stages
============

The ECO runs on release 1.1's routed database as scripted stages, each
saving a database under ``build/conilon_dbt_eco1``. Release 1.1's and ECO
1's synthesized netlists are compared first, and every register input,
clock-gate enable and output whose logic differs is an endpoint of the ECO.
The logic in front of each endpoint is copied from the ECO netlist into the
routed database, and the gates that then drive nothing are removed. New
cells are placed with every start cell locked, the two restored registers
are stitched into chains of their own clocks, only the changed nets are
routed again, and hold and setup are repaired on new cells only.

3 Size and bounds
=================

The plan stage (``make eco1_plan``) gives the patch's synthesized size
below, from the two synthesized netlists and the netlist of the routed
database.

================================== =======
Figure                             Count
================================== =======
Endpoints (40 clock-gate enables,  78
38 register inputs)
New registers                      2
Gates to add                       228
Cells to add                       230
Dead cells to remove               99
Nets with changed pins             357
New nets                           230
Nets to route                      587
================================== =======

The sign-off configuration ``signoff/conilon_dbt_eco1.toml`` bounds the
ECO's figures from these counts alone, with the allowances below. They
were set before the sign-off command first judged an ECO layout.

* ``cells_moved`` is 0, since every start cell stays locked.
* ``cells_added``: the 230 cells of the plan, an allowance of half as many
  again (115) for hold and setup buffers on the 78 endpoints' new paths,
  two fill cells for each of those 345 cells, whose sites cut a filled gap
  in two, and two for each of the 99 removed cells, whose gaps are filled
  anew. This gives 230 + 115 + 690 + 198 = 1,233.
* ``cells_removed``: the 99 dead cells, one fill cell displaced by each of
  the 345 new cells, and two about each removed cell's gap. This gives
  99 + 345 + 198 = 642.
* ``nets_rerouted``: the 587 nets of the plan, 4 scan links, two nets for
  each of the 115 allowed buffers, all doubled for neighbouring nets that
  the detailed router may redraw around new cells. This gives
  2 x (587 + 4 + 230) = 1,642.

4 Results
=========

The ECO's figures from sign-off's ``frozen`` check (runs R13 and R14,
repeated in R15 and R16) are given below against their bounds.

=============== ====== =======
Figure          Value  Bound
=============== ====== =======
cells_added     230    1,233
cells_removed   99     642
cells_moved     0      0
cells_resized   0      --
nets_rerouted   1,341  1,642
=============== ====== =======

Sign-off does not count fill in these figures, so the fill allowances of
section 3 were not needed. Of the 1,341 rerouted nets, 750 kept their pins
and were redrawn by the router around new cells. The placed instances rose
from 51,590 to 51,721 (``scripts/instance_breakdown.py``).

5 Checks
========

``make eco1_checks`` runs the project's checks on the ECO'd block. They are
listed below with what each must see fail.

========================= ================================= ===============================================
Target                    Checks                            Bad input
========================= ================================= ===============================================
``eco1_check_cases``      every endpoint equal to the ECO   a new AND gate made an OR; two inputs swapped
                          synthesis; the plan               in the ECO netlist
``eco1_tie_proof``        patched RTL with ``skip_empty``   a drop that ignores ``skip_empty``
                          tied low equals release 1.1's,    (``eco1_tie_proof_case``)
                          register by register
``eco1_cover``            three cover points of the drop    ``skip_empty`` tied low (``eco1_cover_case``)
``eco1_bench_cases``      the latency bound at bit 12 = 1,  one RTL fault each, run in the part that holds
                          bit 12 read-back, mid-release     the check (``tb/README.rst``, section 6.3)
                          bounds of the patched bench
``eco1_mutant_proofs``    survivors 26, 28 and 30 equal to  as in release 1.1 (``mutant_proof_cases``)
                          the patched copy
``compare_views.py``      abstract equal to release 1.1's   a pin moved one track, a taller outline, a
                                                            missing arc (``eco1_compare_cases``)
floorplan check           ECO layout against release 1.1's  as in release 1.1
                          start, chains by clock
release flow's checks     layers, Vt and grid share,        as in release 1.1 (``check_cases``,
                          clock, scan shift, four-state,    ``check_views_cases``, ``check_abstract_cases``)
                          view read-back, abstract trial
========================= ================================= ===============================================

The mutant proofs take the bitmap and scanner from the marked part of the
top with every other signal a free port. The patch changes neither unit
nor that part, so each proof reads the same input in the copy as in
release 1.1. ``make eco1_mutant_proofs`` proved all three equivalent on
the copy at commit c0e9449, in 4.4 minutes.

The tie-off proof synthesizes the tied copy and release 1.1's RTL alike and
proves the two netlists equal register by register, in the checker's
strict paired claim (11,043 register bits each). Each netlist is proved
equal to its own RTL with free registers, as in the block's own
equivalence check, so the register-by-register claim stands between the
netlists. Both syntheses drop the same 21 register bits (bits 12 to 14 of
the control crossing, among others), which the script lists and compares.
