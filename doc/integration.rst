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
eight data banks. It is closed on ASAP7 with routing and supply on M1 to M7,
which is the whole metal stack of the product, as there is no M8 or M9. The
die is 243.00 by 162.00 um. Every figure in these notes names the run that
produced it, and the run records in ``runs/`` give the commit.

The slice must not route over the block on any layer. The abstract
obstructs M1 to M7 over the whole die, except for a cut around each pin, so
signals are connected only at the pins on the die edges (section 4). The
one exception is the chip grid, which must land on the block's M7 supply
stripes. Each chip stripe lies exactly over one supply pin, with the pin's
x and width, and enters the block from the south edge. The block's stripes
stop 2.151 um inside the north and south die edges. The 2.151 um band at
the south edge is empty on M7 under every stripe, so the chip stripe may
cross it. The band at the north edge is not empty, because the block
routes signals on M7 there under 6 of the 44 stripes. No chip stripe may
therefore pass the stripes' north end (y = 159.849 um).

The figures of sections 1, 4 and 5 are read from the views of the release
1.1 build, whose routed DEF R12 rebuilt byte-identical to R11's, and are
named R11's. The layout figures are printed by ``scripts/stripe_table.py``,
which fails when the DEF holds no supply stripe or the abstract's supply
pins differ from the DEF's::

    python3 scripts/stripe_table.py --def OUT/11_final.def --lef OUT/11_final.lef \
      --tech OUT/tech/asap7_tech_m7.lef

The stripes' geometry in the block's coordinates is given below (R11 DEF
and LEF). The stripes alternate, VSS first from the west, with 0.192 um
between the two stripes of a pair. Every stripe runs from y = 2.151 um to
y = 159.849 um.

====== ======= ======= ========= ====================== ======================
Net    Stripes Width   Pitch     First stripe (x)       Last stripe (x)
====== ======= ======= ========= ====================== ======================
VSS    22      0.544   10.752    4.468 to 5.012 um      230.260 to 230.804 um
VDD    22      0.544   10.752    5.204 to 5.748 um      230.996 to 231.540 um
====== ======= ======= ========= ====================== ======================

The stripe of index k (0 to 21) of VSS begins at x = 4.468 + 10.752 k um
and that of VDD at x = 5.204 + 10.752 k um. A chip stripe that leaves a
pin's x range comes within spacing of the block's M7 obstruction. ``make
check_abstract`` places the abstract in a trial top, draws the chip stripes
from the top's south edge onto the pins, and routes one net to a pin of
each edge and layer (M4 and M6 on the west and east, M5 on the north and
south). It passes when every supply pin is covered by a stripe of its own
net, the grid check finds the block connected, no stripe comes within
0.072 um of an obstruction, the router leaves no violation and every net
is connected. The release 1.0 abstract (R07) still obstructs the pins, so
its stripes are shorts to the M7 obstruction. The cuts are in abstracts
written after release 1.0.

2 Views
=======

All views come from the final routed database of one build
(``build/conilon_dbt/11_final.odb``) and are written by ``make views``. The
Liberty of each corner and the constraints of each mode are written in a
session of their own, because with several corners loaded a fast view gets
the slow clock-to-output. ``make check_views`` reads the views back in
fresh sessions, and the table gives what each read covered. The reads of
the DEF, the netlist with supplies and the GDS are each seen to fail on a
copy of their view with one fault, which ``make check_views_cases`` writes
into the build folder.

=========================== ============ ============== ==========================================================================================
File                        Corner, mode Make target    Checked by
=========================== ============ ============== ==========================================================================================
``11_final.gds``            all          ``final``      ``check_views``: top cell, outline, layers, SRAMs; sign-off drc, lvs; ``check_layers``
``11_final.def``            all          ``final``      ``check_views``: cells, pins, nets as in the netlist; sign-off; ``check_layers``, Vt, grid
``11_final.lef``            all          ``final``      ``check_views``: supply pins, pin set; ``check_abstract``: trial top
``11_final.v``              all          ``final``      ``check_views``; sign-off equiv; scan shift
``11_final.pg.v``           all          ``final``      ``check_views``: every supply pin on its supply net
``11_final_slow.lib``       SS, 0.63 V   ``views``      ``check_views``: wrapper links, arcs, hold (section 6.4)
``11_final_fast.lib``       FF           ``views``      ``check_views``: wrapper links, arcs, hold (section 6.4)
``11_final_typ.lib``        TT           ``views``      ``check_views``: wrapper links, arcs, hold (section 6.4)
``11_final_slow.spef``      SS           ``final``      ``check_views`` with the netlist
``11_final_fast.spef``      FF           ``final``      ``check_views`` with the netlist
``11_final_typ.spef``       TT           ``final``      ``check_views`` with the netlist
``11_final_func.sdc``       ``func``     ``views``      ``check_views``: no unconstrained endpoint
``11_final_shift.sdc``      ``shift``    ``views``      ``check_views``: no unconstrained endpoint
``tech/``                   all          ``tech``       section 3
=========================== ============ ============== ==========================================================================================

The GDS holds the standard cells merged from the kit's layouts. The SRAMs
are empty cells of the name in their LEF abstract, so the chip's merge must
supply their layout. The Liberty views are written without a driving cell
on any input, the clock port included, so the top's own driving cells
apply. The mode constraints stand alone: each holds its clocks,
uncertainties, derates, port budgets, driving cells, loads, case analysis
and exceptions, with every port budget's reference register resolved, and
sources no other file. The sources of the constraints stay in
``constraints/``.

3 Technology set-up
===================

The block uses a technology set-up derived at build time from the kit's
platform files by ``scripts/derive_tech.py``. It reads the technology LEF
(``asap7_tech_1x_201209.lef``), the wire RC settings (``setRC.tcl``), the
extraction rules (``rcx_patterns.rules``), the track set-up
(``openRoad/make_tracks.tcl``), the global-routing layer settings
(``fastroute.tcl``) and the platform's ``config.mk``. From them it removes
M8, M9, the pad layer and the cut layers V7 to V9 with their vias and via
rules, the RC and track lines of those layers, and the extraction rules'
metals 8 to 10. Nothing is added or changed on M1 to M7. The script fails
if any output still names a removed layer.

It runs alone as ``make tech`` or as::

    python3 scripts/derive_tech.py --platform $FLOW_HOME/platforms/asap7 --out DIR

4 Pins
======

Signal pins lie on the die edge, on the layers given below. The counts are
those of the R11 DEF.

====== ======================================================= ====== ======= ========
Edge   Ports                                                   Pins   Layer   Count
====== ======================================================= ====== ======= ========
west   ``notice0_*`` to ``notice7_*``, bank 0 at the north     1,096  M4, M6  622, 474
east   ``wb_*``, ``ack_valid``, ``release_*``, ``ring_*``,     215    M4, M6  128, 87
       clocks, resets, ``scan_*``
south  ``xbar_in_*``                                           577    M5      577
north  ``xbar_out_*``, each bit at its ``xbar_in_*`` x         577    M5      577
====== ======================================================= ====== ======= ========

The through bus keeps one x per bit from the south edge to the north edge,
so the slice's bus passes straight over the block's position.

The first cell behind 1,680 of the 1,712 inputs other than the clocks is
the kit's delay cell ``HB4xp67_ASAP7_75t_R`` instead of a buffer, since
run R10, attempt 7. The port budgets refer to the mean clock arrival
(section 6.2), so a register clocked later than the mean needs hold delay
on its input path at FF. The delay cell gives that delay and took the
place of most hold buffers on those paths. Its input pin is larger than
that of ``BUFx2_ASAP7_75t_R``, 0.80 fF against 0.58 fF at FF (0.68 against
0.51 fF at SS, 0.72 against 0.53 fF at TT). The other 32 inputs keep a
buffer: ``scan_en``, both resets, the ``*_valid`` inputs, ``ack_valid``,
``wb_ready``, ``release_req`` and the ring inputs.

The pin capacitance of the inputs in the R11 Liberty views is given below
in fF, with the median of the delay-cell inputs. Each figure holds the
first cell's pin and the wire from the die edge to it, so it varies from
pin to pin.

====== ======================= ====== =============== ===== ========
Corner 1,680 delay-cell inputs Median 32 other inputs clk   ring_clk
====== ======================= ====== =============== ===== ========
SS     0.84 to 1.80            1.12   0.75 to 1.57    3.42  2.96
TT     0.89 to 1.85            1.16   0.78 to 1.66    3.59  3.13
FF     0.97 to 1.93            1.24   0.82 to 1.81    3.84  3.38
====== ======================= ====== =============== ===== ========

The largest of the delay-cell inputs is ``notice3_byte_enable[27]`` and the
largest of the other inputs is ``scan_en``, at every corner.

5 Power
=======

The supply pins are the M7 stripes of the block's grid, on which the chip
grid lands. The table gives their geometry in the block's coordinates
(R11 DEF, section 1). Each stripe runs from y = 2.151 um to y = 159.849 um.

====== ======= ======= ========= ======================
Net    Stripes Width   Pitch     First center (x)
====== ======= ======= ========= ======================
VDD    22      0.544   10.752    5.476 um
VSS    22      0.544   10.752    4.740 um
====== ======= ======= ========= ======================

Below them the grid has M6 straps (0.288 um at 5.376 um), M5 straps
(0.120 um at 5.376 um) that also reach the SRAMs' M4 supply stripes, and
M1 and M2 rails. The grid takes 15.5% of the M6 tracks and 13.1% of the M7
tracks.

The block's static drop (0.36% on each rail in R11) is an estimate: it is
fed over the block's own M7 pins, with no bump map of the slice, and each
SRAM is counted at an estimated 3 mW, because the SRAMs are abstract.

6 Clocks and timing
===================

6.1 Clock insertion
-------------------

The clock insertion delay from each clock port to the registers, for
balancing at the top, is given below (``check_clock``, R11). Skew is among
the 2,505 port registers of ``clk`` and the 87 of ``ring_clk``.

========== ========== ============== ========= ============
Corner     Clock      Insertion (ps) Skew (ps) Slew (ps)
========== ========== ============== ========= ============
SS         clk        356.8          22.1      79.5
FF         clk        200.2          14.7      59.3
TT         clk        256.8          16.0      64.4
SS         ring_clk   117.1          1.3       34.3
FF         ring_clk   62.9           1.0       19.8
TT         ring_clk   82.5           1.1       24.3
========== ========== ============== ========= ============

The slew column is the worst slew on any pin of the clock's tree, the
inputs of its buffers included, and for ``clk`` in R11 it lies at the
input of a leaf buffer. The slew at the registers' clock pins is the figure
that sign-off limits to 60 ps at TT, and for R11 it was 31.4 ps (run record
R11).

6.2 Port budgets
----------------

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
rst_n                       in         clk       530 ps
ring_rst_n                  in         ring_clk  2.5 ns
=========================== ========== ========= ======

Each input is driven by ``BUFx2_ASAP7_75t_R`` and each output loaded with
5 fF. In ``shift`` mode both clocks run at 10 ns, and the budgets are
470 ps on the notices, 590 ps on ``wb_*`` and ``ack_valid``, 530 ps on the
release ports, ``rst_n`` and the through bus, 2.0 ns on the scan ports and
2.5 ns on the ring ports and ``ring_rst_n``.

6.3 Margins
-----------

The worst slacks at sign-off of R11 are +144.6 ps setup at SS and +8.6 ps
hold at FF, in ``func`` (release 1.0, R07: +67.8 ps and +7.0 ps). The hold margin at FF is small: flat timing at the
top should be read with the block's SPEF, and a top whose clock arrives
later at the block than the block's own tree assumes must leave that
margin. Every path into or out of an SRAM is timed with the SRAM's
typical-only view and a 10% derate, so those paths are estimates.

6.4 Input hold
--------------

Each input must hold its value for a time after the clock edge reaches the
block's clock pin (``clk``, or ``ring_clk`` for the ring inputs). The
figures below are the hold arcs of the Liberty views, so they contain the
block's own insertion delay of section 6.1. Each is the worst over the
arcs' table points with a slew of up to 80 ps at the clock pin and at the
input. The table is printed by ``scripts/hold_table.py`` from the Liberty
views of the release 1.1 build (run R11, commit 82cc014)::

    python3 scripts/hold_table.py --max-slew 80 --lib SS OUT/11_final_slow.lib \
      --lib TT OUT/11_final_typ.lib --lib FF OUT/11_final_fast.lib

The table gives the time after the edge at the clock pin before which no
input of the group may change.

================================== ======== ======= ======= ======= ===========================
Inputs                             Clock    SS (ps) TT (ps) FF (ps) Worst at SS
================================== ======== ======= ======= ======= ===========================
ring_in_*, ring_rst_n, scan_in[15] ring_clk 79.8    62.6    50.6    ``ring_in_data[12]``
notice<b>_*                        clk      282.4   216.0   175.3   ``notice2_byte_enable[17]``
wb_ready, ack_valid                clk      255.5   191.5   151.0   ``wb_ready``
release_req, rst_n                 clk      264.1   198.4   157.5   ``release_req``
xbar_in_*                          clk      289.2   211.3   169.1   ``xbar_in_valid``
scan_in[0] to scan_in[14]          clk      257.0   195.8   158.8   ``scan_in[9]``
scan_en                            none     none    none    none    no hold arc
================================== ======== ======= ======= ======= ===========================

The scan enable has no hold arc, because the views time the functional mode
with ``scan_en`` held low. At zero slew the figures are about 27 ps lower.
Those are what the read-back of the Liberty views reports as the input
hold requirement against an ideal clock (262.1 ps at ``xbar_in_valid`` at SS,
159.1 ps at ``notice2_byte_enable[12]`` at FF).

A top that clocks its launching registers together with the block's
registers launches one insertion delay after the edge at the block's pin.
Every insertion delay of section 6.1 exceeds the figure of its clock and
corner, by at least 24.9 ps for ``clk`` and 12.3 ps for ``ring_clk``, both
at FF. A launching register of the top may therefore be clocked earlier
than the block's registers by at most that difference plus its own
clock-to-output and wire delay, less its own hold margin.

7 Resets and ring clock
=======================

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
``ring_rst_n`` be released for a release to make progress. A release
requested right after a core reset therefore takes longer than the
6 cycles of normal operation.

The block is one node of the slice's register ring. Frames are separated
by at least one idle cycle (interface specification, section 8).

8 Estimates and coverage
========================

The following figures rest on estimates or on checks that the kit does not
fully support.

- SRAM power: each SRAM is counted at an estimated 3 mW in the drop
  analysis. The power figure's SRAM share comes from the abstract view.
- SRAM timing: the SRAM has only a typical view, used at every corner with
  a 10% derate.
- IR drop: fed over the block's own M7 pins, with no bump map.
- LVS: the kit has no LVS deck for the routed block. Sign-off traces the
  metal to the cells' pins.
- Antenna: the kit has no antenna rules, so no antenna check was run.
- Metal fill: none is inserted.

9 ECO 1 (release 1.2)
=====================

Release 1.2 is release 1.1 with ECO 1, a functional ECO on release 1.1's
routed database. It makes control bit 12 ``skip_empty`` (interface
specification, section 5.5). It was signed off with the release bars in
run R16, from commit 4340ae8. Its views come from
``build/conilon_dbt_eco1/11_final.odb`` and are written by ``make
signoff``, which builds release 1.1's database first and runs the ECO on
it.

9.1 For chip integration
------------------------

The ports, pins, outline, supply stripes and clock tree of release 1.1 are
kept, as the ECO's sign-off configuration requires (``[frozen]``). The
abstract LEF equals release 1.1's in size, every pin's shapes and the
supply pins (``scripts/compare_views.py``), so a top that placed release
1.1 needs no change of floorplan or grid. The changes inside the block are
given below (run R13, sign-off ``frozen``).

====================================== ==========================================
Change                                 Figure
====================================== ==========================================
Cells added                            230 (228 gates, 2 registers)
Cells removed                          99
Start cells moved or resized           0
Nets rerouted                          1,341, of which 750 kept their pins
New clock sinks                        ``u_control_cdc.hold[12]`` (``ring_clk``),
                                       ``u_control_cdc.dst_data[12]`` (``clk``)
Placed instances without fill          51,721 (release 1.1: 51,590)
====================================== ==========================================

The Liberty views keep every pin and arc of release 1.1. The arcs that
moved are given below, as the largest change at each corner.

====== ================= ======================= =================
Corner Clock to output   Setup of ``wb_ready``   Arcs over 1 ps
====== ================= ======================= =================
SS     +8.5 ps           +119.0 ps               335 of 4,932
TT     +5.3 ps           +79.8 ps                217 of 4,932
FF     +3.7 ps           +56.3 ps                155 of 4,932
====== ================= ======================= =================

The setup requirement of ``wb_ready`` at SS rose from 27 to 51 ps to 146 to
167 ps over the slew table, because the acceptance now meets the drop in
the queue's count. The port's budget of 590 ps still holds (sign-off
slack). The largest clock-to-output change is at ``scan_out[12]``, and no
output pin's capacitance changed by more than 0.25 fF.

The clock insertion delays of section 6.1 are unchanged within 0.1 ps
(``check_clock`` on the ECO's views), and the port budgets of section 6.2
hold. The setup margin at SS fell from +144.6 ps (R11) to +40.9 ps (R14,
R16), on paths from ``wb_ready`` into the queue's count. Hold at FF is
+8.9 ps (R14, R16). The workload's power is 54.92 mW with ``skip_empty`` at 0 and 54.77
mW with it at 1 (R14), against 54.87 mW for release 1.1.

The two restored registers lengthen one chain of each clock by one flop.
``u_control_cdc.dst_data[12]`` sits in chain 13 (``clk``) and
``u_control_cdc.hold[12]`` in chain 15 (``ring_clk``). The chain file of
the ECO is ``build/conilon_dbt_eco1/eco_scan_chains.tsv``.

9.2 For software
----------------

Control bit 12 is ``skip_empty``, with reset value 0. At 0 the block
behaves as release 1.1. At 1, a line whose mask is empty when the scan
issues it is cleared without a writeback, so the ``writebacks`` counter and
the outstanding count do not move for it. Bits 13 and 14 stay spare and
read back as written.

* The release latency is 6 cycles at 0 and 6 cycles plus the number of
  leading empty lines at 1 (interface specification, section 5.2).
* A release whose dirty lines are all empty still ends with
  ``release_done`` (section 5.1).
* A new value reaches the core within the control transfer time (section
  8.4). Lines already issued may see either value.
* A ring reset clears the bit, so skipping stops once the next transfer
  has arrived. Software that wants it set must write it again.
* On release 1.1 the bit is spare: it reads back as written and has no
  effect, so software can set it on either release.

10 1 GHz grade (release 1.3)
============================

The 1 GHz grade is release 1.2's function with ``clk`` at 1.000 ns. It is
a new implementation of the block in release 1.1's outline and with its
pins, so a top that placed release 1.1 places the grade in the same
position. It was signed off with the release bars from commit 871b9e9 (run R20).
Its figures come from the sign-off of run R19 (commit d49f722, figures
recorded in 871b9e9), whose DEF R20 and R18 share byte for byte, and from
the project's checks of R18 and R19. Its views come from
``build/conilon_dbt_g1000/11_final.odb``, are written by ``make
g1000_views`` and are read back by ``make g1000_checks`` as in section 2.
Every figure of this section is from the sign-off run unless it names
another.

10.1 For chip integration
-------------------------

The die, the pins and their layers are those of release 1.1 (sections 1
and 4). The grade's abstract LEF must equal release 1.1's in size and in
every pin's shapes, which ``scripts/compare_views.py`` checks in ``make
g1000_checks``. It found the same size (243 by 162 um), the same 2,465
signal pins with their directions and uses, every pin's shape exact, and
the same 44 supply shapes of VDD and VSS. The supply stripes, printed by
``scripts/stripe_table.py`` from the grade's DEF and LEF, are those of
section 1. The band at the south edge is empty on M7 under every stripe,
and the block routes signals on M7 in the north band under 6 of the 44
stripes, as release 1.1 does, so the rule of section 1 for chip stripes
holds unchanged.

10.2 Port budgets
-----------------

The port budgets of the grade in the functional mode are given below. Each
is the external delay at the pin, counted from the mean arrival of the
block's clock at its registers, and each is the budget of section 6.2
scaled with the period and rounded up to the next picosecond.

=========================== ========== ========= ======
Ports                       Direction  Clock     Budget
=========================== ========== ========= ======
notice<b>_*                 in         clk       400 ps
wb_*                        in and out clk       502 ps
ack_valid                   in         clk       502 ps
release_req, release_done   in and out clk       451 ps
xbar_in_*, xbar_out_*       in and out clk       451 ps
ring_in_*, ring_out_*       in and out ring_clk  2.5 ns
rst_n                       in         clk       451 ps
ring_rst_n                  in         ring_clk  2.5 ns
scan ports of chains 0-14   in and out clk       451 ps
scan ports of chain 15      in and out ring_clk  2.5 ns
=========================== ========== ========= ======

The clocks, their uncertainties and the budgets in ``shift`` mode are
given in the interface specification, section 11. Drive and load are as in
section 6.2.

10.3 Clock insertion
--------------------

The clock insertion delay of the grade is given below (``check_clock``).
Skew is among the 2,500 port registers of ``clk`` and the 88 of
``ring_clk``, and the slew column is the largest on the clock path,
buffers included.

========== ========== ================== ============== ==============
Corner     Clock      Insertion (ps)     Skew (ps)      Slew (ps)
========== ========== ================== ============== ==============
SS         clk        343.5              14.5           106.2
FF         clk        189.8              8.5            48.9
TT         clk        245.6              10.4           67.4
SS         ring_clk   116.7              1.2            39.6
FF         ring_clk   62.9               1.0            21.7
TT         ring_clk   82.3               1.0            27.5
========== ========== ================== ============== ==============

The slew at the registers' clock pins at TT, which sign-off limits to
60 ps, is 33.7 ps. Sign-off reads a port-register skew of 11.3 ps at SS.

10.4 Margins
------------

The worst slacks of the grade at sign-off, in ``func``, are +101.2 ps of
setup at SS, from ``wb_ready`` to ``u_queue.space``, and +9.8 ps of hold
at FF, from ``u_status_cdc.u_req_sync.stage1`` to
``u_ring.ring_out_data[0]``.
Release 1.2 had +40.9 ps and +8.9 ps at 850 MHz (R14). As in section 6.3,
every path into or out of an SRAM is an estimate, because the SRAM has
only a typical view, used with a 10% derate.

10.5 Input hold
---------------

The input hold figures of the grade are given below, printed by
``scripts/hold_table.py`` from the grade's Liberty views as in section 6.4.
Each is the time after the edge at the clock pin before which no input of
the group may change.

================================== ======== ======= ======= ======= =====================
Inputs                             Clock    SS (ps) TT (ps) FF (ps) Worst at SS
================================== ======== ======= ======= ======= =====================
ring_in_*, ring_rst_n, scan_in[15] ring_clk 81.2    62.4    49.2    ``ring_in_data[3]``
notice<b>_*                        clk      258.8   186.4   149.3   ``notice2_valid``
wb_ready, ack_valid                clk      278.3   203.4   155.9   ``wb_ready``
release_req, rst_n                 clk      254.0   191.7   152.5   ``rst_n``
xbar_in_*                          clk      258.6   196.9   158.4   ``xbar_in_data[396]``
scan_in[0] to scan_in[14]          clk      246.8   184.8   152.0   ``scan_in[0]``
scan_en                            none     none    none    none    no hold arc
================================== ======== ======= ======= ======= =====================

The least amount by which an insertion delay of section 10.3 exceeds the
figure of its clock and corner is 31.4 ps for ``clk`` (FF) and 13.7 ps for
``ring_clk`` (FF).
The rule of section 6.4 for a launching register of the top applies with
these differences.

10.6 Power
----------

The workload's power at 1 GHz (R19, TT) is given below, against release
1.2 at 850 MHz (R16 at ``skip_empty`` 0, R14 at 1).

============== ================= ================= ================= ===============
``skip_empty`` Total (mW)        Dynamic (mW)      Leakage (mW)      Release 1.2
============== ================= ================= ================= ===============
0              64.83             34.90             1.13              54.92 mW
1              64.89             34.96             1.13              54.77 mW
============== ================= ================= ================= ===============

The totals include the SRAM estimate of 28.80 mW, which is neither
dynamic nor leakage in the table. The figure at ``skip_empty`` 1 comes from
a run with ``--only power`` on R18's views. The SLVT share is 9.3%, with
9.3% LVT, against 5.6% and 5.3% in release 1.2. No power limit is set. The
static drop is 0.46% on VDD and 0.41% on VSS, with each SRAM counted at an
estimated 3.6 mW, and the grid takes 15.5% of the M6 tracks and 13.1% of
the M7 tracks.

10.7 Views
----------

The views are the files of section 2, with the grade's constraints in the
mode views. ``scripts/compare_views.py`` compares the Liberty views with
release 1.1's and finds the same pins and the same 4,932 arcs at every
corner. Nearly every arc moved, since the block was implemented again. The
largest changes at each corner are given below, a negative change being
faster than release 1.1.

====== ======================================== ============================================ ===============
Corner Clock to output                          Setup at an input                            Arcs over 1 ps
====== ======================================== ============================================ ===============
SS     -148.6 ps (``xbar_out_data[23]``)        +198.7 ps (``notice7_byte_enable[19]``)      4,921 of 4,932
TT     -98.3 ps (``xbar_out_data[196]``)        +140.7 ps (``notice7_byte_enable[18]``)      4,923 of 4,932
FF     -71.9 ps (``xbar_out_data[196]``)        +107.3 ps (``notice7_byte_enable[18]``)      4,895 of 4,932
====== ======================================== ============================================ ===============

The largest change of a pin's capacitance is -5.1 fF, at
``xbar_out_data[206]``.

11 Tape-out base (release 1.5)
==============================

The tape-out base is the grade's function, with two faults of the RTL
mended, laid out again with 27 islands of spare cells (specification,
sections 11 and 11.8). One routed database serves the 1 GHz bin and the
850 MHz bin. Its figures come from run R25 (recorded from the working tree
of commit 859bc5c) and its sign-off from run R26 (commit 8a6f31e), whose
routed DEF equals R25's. Its views come from
``build/conilon_dbt_spares/11_final.odb``, are written by ``make
spares_views`` and are read back by ``make spares_checks`` as in section 2.
Release 1.4, the same layout method without the mend, carries both faults.
Its database is rebuilt in ``build/conilon_dbt_spares_1_4`` and is not a
hand-off.

11.1 For chip integration
-------------------------

The die, the pins, their layers and the supply stripes are those of
release 1.1, so a top that placed release 1.1 or the grade places the base
in the same position with the same grid. ``scripts/compare_views.py``
found the base's abstract equal to release 1.1's in size (243 by 162 um),
in its 2,465 signal pins with every shape exact and in its 44 supply
shapes, and its Liberty views with the same pins and 4,932 arcs at every
corner.

At 850 MHz the block takes the budgets of section 6.2 and at 1 GHz those of
section 10.2. Each bin has its own mode views, written from the base's
final database in a session a mode as in section 2, so each stands alone
with every port budget's reference register resolved. The table lists
them. ``make check_views_850`` reads the 850 MHz views back with the
netlist and each corner's parasitics, as ``check_views`` reads the 1 GHz
ones, and checks that each keeps its source's ``clk`` period.

============================ ======== ========= ======================== ===============================
File                         Bin      Mode      Written from             Checked by
============================ ======== ========= ======================== ===============================
``11_final_func.sdc``        1 GHz    ``func``  ``constraints/g1000/``   ``check_views``
``11_final_shift.sdc``       1 GHz    ``shift`` ``constraints/g1000/``   ``check_views``
``11_final_func_850.sdc``    850 MHz  ``func``  ``constraints/``         ``check_views_850``
``11_final_shift_850.sdc``   850 MHz  ``shift`` ``constraints/``         ``check_views_850``
============================ ======== ========= ======================== ===============================

A top of either bin reads the same netlist, parasitics and Liberty views
with its bin's mode views.

The clock insertion delay of the base is given below (``check_clock`` on
R25's views). It does not depend on the clock's period. Skew is among the
2,506 port registers of ``clk`` and the 88 of ``ring_clk``.

========== ========== ================== ============== ==============
Corner     Clock      Insertion (ps)     Skew (ps)      Slew (ps)
========== ========== ================== ============== ==============
SS         clk        323.0              15.1           71.2
FF         clk        180.7              8.6            49.8
TT         clk        232.3              10.5           55.6
SS         ring_clk   114.4              1.9            35.3
FF         ring_clk   61.5               1.7            19.6
TT         ring_clk   80.6               1.7            24.6
========== ========== ================== ============== ==============

The insertion delay of ``clk`` at SS is 20.5 ps shorter than the grade's.
Sign-off reads a port-register skew of 13.8 ps at SS and a slew of 33.5 ps
at the registers' clock pins at TT in both configurations (R26).

The input hold figures, printed by ``scripts/hold_table.py`` from the
base's Liberty views as in section 6.4, are given below.

================================== ======== ======= ======= ======= ==============================
Inputs                             Clock    SS (ps) TT (ps) FF (ps) Worst at SS
================================== ======== ======= ======= ======= ==============================
ring_in_*, ring_rst_n, scan_in[15] ring_clk 78.0    60.5    48.7    ``ring_in_data[0]``
notice<b>_*                        clk      239.8   183.5   149.8   ``notice3_byte_enable[29]``
wb_ready, ack_valid                clk      246.0   179.6   139.1   ``wb_ready``
release_req, rst_n                 clk      247.6   182.5   145.0   ``rst_n``
xbar_in_*                          clk      233.0   178.0   147.8   ``xbar_in_data[383]``
scan_in[0] to scan_in[14]          clk      225.6   173.4   140.8   ``scan_in[13]``
scan_en                            none     none    none    none    no hold arc
================================== ======== ======= ======= ======= ==============================

The least amount by which an insertion delay above exceeds the figure of
its clock and corner is 30.9 ps for ``clk`` (FF) and 12.8 ps for
``ring_clk`` (FF). The rule of section 6.4 applies with these differences.

11.2 Margins and power
----------------------

The worst slacks at sign-off in ``func`` are given below (run R25). The
worst setup path at 1 GHz runs from ``u_bitmap.summary[2]`` to
``u_scanner.look_bits[26]``, with ``wb_ready`` to ``u_queue.empty`` next
at +80.9 ps, and at 850 MHz from ``wb_ready`` to ``u_queue.empty``. Every
path into or out of an SRAM is an estimate, as in section 6.3.

=================== ============== ============== ================ =================
Clock               Setup at SS    Hold at FF     Hold at SS       Workload power
=================== ============== ============== ================ =================
1 GHz               +74.9 ps       +10.2 ps       +28.0 ps         64.84 mW
850 MHz             +168.9 ps      +10.2 ps       +28.0 ps         54.85 mW
=================== ============== ============== ================ =================

The power is that of the workload run at TT with ``skip_empty`` at 0, with
the SRAMs counted at 3.6 mW at 1 GHz and 3 mW at 850 MHz. With
``skip_empty`` at 1 it is 64.89 mW and 54.76 mW. The static drop is 0.42%
at 1 GHz and 0.36% at 850 MHz (R26).
The spares draw 0.067 mW at 1 GHz and 0.057 mW at 850 MHz, the clock power
of their flops, and their leakage is below 0.1 uW
(``runs/r25_mended_base.rst``).

11.3 Metal-only changes
-----------------------

A change after the base layers are made may alter wires and vias on M1 to
M7 only. Every cell stays where it stands, fill and taps included, and the
change is built from the spares near the logic that it changes. The
spares' names, masters and positions are in the base's DEF, and ``make
spares_check`` lists them by island with the capacity table of the
specification, section 11.5, against which the change is judged before it
is accepted. A change larger than the capacity near its logic needs a
base-layer change. ECO 1 is an example.

To use a spare, its inputs are cut from the island's tie net and wired to
the new signals, and its output is wired to its loads. The tie cells stay
and keep the inputs of the unused spares. A spare flop keeps its clock on
the ungated tree, its scan enable and its place in the chain, so a new
register with an enable takes its D from spare gates (an AOI22 or OAI22
with an inverter) that select between the new value and its own output. The hold delay cell and the strong buffer serve timing fixes
in metal. The chains keep their order, so the pattern set of the base
still shifts.

The sign-off of such a change holds the base layers with ``[frozen]``
against the routed DEF of the release that it changes. The rebuild check
of the releases (``make rebuild_releases``) compares release 1.5's DEF
(sha256 729f4ec3...) and GDS (d54fd8d5...), and release 1.4's (5b2eca72...,
63727b10...).
