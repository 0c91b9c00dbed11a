..
   ==========================================================================
   r03_queue_depth.rst : placement at queue depth 8
   ==========================================================================

==========================
R03 Queue depth 8
==========================

The queue depth was lowered from 12 to 8, the low end of its range, to
bring the placed size nearer the plan. The depth still covers the credit
loop: an entry is reserved at issue and freed at acceptance four edges
later, so at most five entries are in use with ``wb_ready`` high.

============================== ============ ===========
Figure                         Depth 12     Depth 8
============================== ============ ===========
Cells after synthesis          43,084       41,562
Flops                          11,278       10,712
Placed instances (with taps)   56,282       53,614
Worst slack after placement    +59.6 ps     +84.3 ps
Global placement overflow      0.098        0.099
============================== ============ ===========

Of the 53,614 instances, 4,921 are taps and 12,801 inverters, most of them
behind the QN-only scan flops. The specification's planned size was
corrected to about 60,000 placed instances, counting the clock tree and
hold buffers still to come.

The worst synthesis path is now inside the scanner and bitmap::

    Endpoint u_bitmap.summary[51]/D, slack -77.7952
    Startpoint u_scanner.pick_valid/CLK

It runs from the pick through the picked-line compare, the advance and the
race check's ahead select into a summary flop. Placement repair closed it,
and the placed worst slack is +84.3 ps with ideal clocks. Hold, the clock
tree and routing were not run in this record.
