..
   ==========================================================================
   r02_first_placement.rst : first placement at queue depth 12
   ==========================================================================

===========================
R02 First placement
===========================

The netlist of R01 was taken through floorplan, power grid, scan swap,
global placement, scan stitch and placement repair. The outline came to a
core of 239.76 by 159.84 um (die 246.24 by 164.16 um) at 48.2% start
utilization. Global placement ended at an overflow of 0.098, and repair at
placement gave a worst slack of +59.6 ps with no negative slack.

The placed design held 56,282 instances: 51,141 standard cells, 5,133 taps
and end caps, and the eight SRAMs. That is 17% over the 48,000 planned
before the clock tree and hold buffers, so the queue depth was lowered
(R03).

The picture showed the four SRAM channels 7 to 28% full after placement,
with room left for hold buffers at the SRAM pins. The legalizer treated
the channels' partial blockages as closed and emptied them in a first
attempt, so the placement script removes those blockages before
legalization.
