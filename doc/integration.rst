..
   ==========================================================================
   integration.rst : notes for placing conilon_dbt in the L2 slice
   ==========================================================================

===============================
Conilon-DBT integration notes
===============================

1 Block
=======

``conilon_dbt`` is a hard block of one level, placed beside the slice's
eight data banks. It is closed on ASAP7 with routing and supply on M1 to M7
only, so the slice may route over it on M8 and above. Its views are built
by ``make views``: GDS, LEF, Liberty (slow, typical and fast), the routed
netlist, SPEF and the constraints of each mode.

2 Connections
=============

2.1 Resets
----------

Both resets must be synchronous to their own clocks at the block's pins,
driven by the chip's reset controller, and held for the minimum lengths of
the interface specification, section 9.

The acknowledgments carry no tag, so the block cannot tell an
acknowledgment from before a core reset from a new one. ``rst_n`` must
therefore reset the memory side of the writeback port together with the
block, and no acknowledgment of a writeback accepted before the reset may
reach ``ack_valid`` after it.

After a core reset the block issues no writeback until the control value
has arrived from the ring domain, so ``ring_clk`` must run and
``ring_rst_n`` be released for a release to make progress.

2.2 Through bus
---------------

The slice crossbar's 576-bit return bus enters on the south edge and leaves
on the north edge with every bit at the same x, two ``clk`` cycles later.
Its port budgets are 530 ps on each side, counted from the mean clock
arrival at the block's registers.

2.3 Ring
--------

The block is one node of the slice's register ring. Frames are separated
by at least one idle cycle (interface specification, section 8).

3 Clocks and timing
===================

The port budgets of the functional mode are given in the table below. Each
is the external delay at the pin, counted from the mean arrival of the
block's clock at its registers.

=========================== ========== ========= ======
Ports                       Direction  Clock     Budget
=========================== ========== ========= ======
notice<b>_*                 in         clk       470 ps
wb_*                        in and out clk       590 ps
ack_valid                   in         clk       590 ps
release_req, release_done   in and out clk       530 ps
xbar_in_*, xbar_out_*       in and out clk       530 ps
ring_in_*, ring_out_*       in and out ring_clk  2.5 ns
=========================== ========== ========= ======

4 Power
=======

The supply pins are the M7 stripes of the block's grid, on which the chip
grid lands. The block's own static drop is held within its share of the
slice's budget with each SRAM at an estimated 3 mW.
