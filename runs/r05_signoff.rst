..
   ==========================================================================
   r05_signoff.rst : whole sign-off run after the SRAM clock fix
   ==========================================================================

=========================
R05 Sign-off after fixes
=========================

``make signoff`` ran from a clean checkout of commit 606f40c, which carries
the fixes of R04. The level was rebuilt to GDS and views, the project's
own checks ran, and the sign-off command ran every check in 74 minutes.

The verdict line was::

    SIGNOFF FAIL conilon_dbt (not signed off): 27 passed; failed: record;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults
    ERROR record  error run: runs/signoff.csv has no row for conilon_dbt:
                  run once with --record, and commit it

Every check of function, logic, timing, layout and decks passed:
equivalence and the RTL comparison (the SRAM clock pins now match),
netlist simulation of all ten runs from three random starts and from all
ones, crossings (113 crossings, each covered by the two entries), and
electrical (every port buffered). The checkout had no locked copy of the
limits beside it, so ``lock`` was not applicable in this run; CI compares
it.

============================ ================ ================================
Figure                       Value            Limit
============================ ================ ================================
Setup slack, func, SS        +67.8 ps         0
Hold slack, func, SS / FF    +19.8 / +7.0 ps  0
Setup slack, shift, SS       +963 ps          0
Port skew (sign-off)         15.3 ps          30 ps
Clock latency, clk, SS       382 ps
Clock-pin slew, TT           34.1 ps          60 ps
Power, workload run          56.1 mW          (43.6 mW SRAM estimate)
Static IR drop               0.37%            3%
Router violations, DRC       0, 0             0
Placed cells (no fill, taps) 57,244
Utilization after routing    53.0%
============================ ================ ================================

The project's checks on the same build: SLVT 1.7% of 57,244 logic cells,
grid 15.5% of M6 and 13.1% of M7 tracks, nothing above M7 in the DEF or
GDS, port-register skew 14.4 ps at SS with 379 ps insertion and at most
103.8 ps of clock-tree slew at SS, scan shift through all 16 chains with no
mismatch, and no unknown control output after reset in the RTL or the
final netlist.

Not done in this run: the recording of the figures into
``runs/signoff.csv``, which the ``record`` check needs. A whole run with
``--record`` takes about 75 minutes, most of it in the clock check. The
IR drop is fed over the block's M7 pins and rests on the SRAMs' estimated
3 mW each, and every path through an SRAM rests on its typical-only view
with a 10% derate, so those figures are estimates.
