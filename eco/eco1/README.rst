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
