..
   ==========================================================================
   r18_g1000_release_pins.rst : the grade built with release 1.1's pins
   ==========================================================================

=====================================
R18 The grade with release 1.1's pins
=====================================

R18 rebuilt the grade from synthesis with its floorplan copying every pin
of release 1.1's floorplan, the fix of R17's failed abstract comparison.
The flow files equal those of commit d49f722. ``make g1000_place`` and
``make g1000_views`` ran on 8 threads, followed by ``make g1000_checks``
and ``make rebuild_releases``.

Floorplan and placement
=======================

The floorplan log reads ``Pins taken from release 1.1: 2465``. Every
through-bus pin, placed by its own rule ahead of the table, matched the
table. At placement the worst setup slack after repair was +41.9 ps (SS,
ideal clocks), against +48.4 ps in R17, and repair worked harder: it
inserted 2,498 buffers and resized 33,163 instances, 24,319 of them by a
threshold swap. The watched paths were::

    Path                                           Slack (ps)  Worst end point
    wb_ready to the queue's count                        91.0  u_queue.space$_SDFF_PP1_/D
    acknowledgment total to issue_ok                     41.9  u_ack.issue_ok$_SDFF_PP0_/D
    race check into the bitmap                          175.4  u_bitmap.g_group[28].cur_bits[20]$_SDFF_PP0_/D
    race check into the summary                          91.1  u_bitmap.summary[6]$_SDFF_PP0_/D
    mask zero test into the queue's clock gates         296.7  u_queue.g_entry[4].g_mask[3].u_gate.u_icg/ENA
    mask select from the SRAM outputs                   309.6  u_select.g_mask[1].bits[18]$_DFF_P_/D
    through bus, south stage to north stage             450.1  u_xbar_north.out_valid$_SDFF_PP0_/D
    through bus, inputs to the south stage              132.1  u_xbar_south.g_data[11].bits[5]$_DFF_P_/D
    through bus, north stage to the outputs             182.2  xbar_out_data[573]

``scripts/unit_positions.py`` placed the units as the plan asks, with no
fence (cell origins in um, deciles 10, 50 and 90)::

    Unit               Cells   x 10%  x 50%  x 90%   y 10%  y 50%  y 90%
    u_queue            1,327   178.4  193.6  235.9    50.2   60.8   69.9
    u_select             145   146.2  156.4  161.0    58.9   68.0  156.9
    u_regs                74   222.6  229.8  235.2    34.8   53.2   65.9
    u_ack                 29   209.0  223.1  226.4    40.8   43.5   46.7

The die is 243 um wide and the SRAM row starts at 75.84 um, so the queue,
the core registers with the release control and the acknowledgment counter
stand within 50 um of the east edge below the row, and the mask select
between the bank channels and the queue.

Clock tree and routing
======================

The stages' own timing is given below in ps (setup at SS, hold at FF, in
``func``). Global routing ended without overflow after its extra
iterations, and detailed routing with no violation and no antenna fault.

========================== ======== ====== ===================================
Stage                      Setup    Hold   Note
========================== ======== ====== ===================================
placement, after repair    +41.9    --     ideal clocks
clock tree, after repair   +2.2     +10.0  placement parasitics
global route, after repair -16.3    +10.3  global-route parasitics
routed, ECO stage          +14.8    +10.0  extracted
========================== ======== ====== ===================================

The instance breakdown is given below for placement and the final layout.
The copied pins cost 3,143 more timing repair cells than R17's, and the
final count stays 1,502 below the ceiling of 55,200.

============================ ========= ===========
Class                        Placement Final
============================ ========= ===========
Logic                           18,516      18,378
Flops                           10,714      10,714
Timing repair cells              7,137       8,016
Inverters at flop outputs        5,924       5,927
Hold buffers                         0       3,148
Other inverters                  2,492       2,449
Port buffers                     2,463       2,463
Tap cells                        1,465       1,465
Clock tree buffers and gates       346       1,130
SRAMs                                8           8
Total placed                    49,065      53,698
============================ ========= ===========

Checks
======

``scripts/compare_views.py`` now reads::

    PASS  size      243 BY 162
    PASS  pins      2465 signal pins, same names, directions and uses
    PASS  shapes    2465 port shapes on 2465 pins, exact
    PASS  supply    VDD, VSS with 44 shapes, exact

Every project check of ``make g1000_checks`` passed on R18's views: the
layer report (nothing above M7), 9.3% SLVT and 9.3% LVT instances, the
grid's share of the M6 and M7 tracks (15.5% and 13.1%), the clock check
(port-register skew 14.5 ps at SS), the floorplan check, scan shift through
all 16 chains, the four-state check after reset on the RTL and the
netlist, the equivalence of the routed netlist with the grade's RTL, the
read-back of every view (13 of 13 cases) with its fault cases, the
abstract trial with its fault case, the watch list's fault case and the
instance ceiling (53,698 of 55,200). ``make rebuild_releases`` then rebuilt
both releases with the changed floorplan script::

    release 1.1: build/conilon_dbt/11_final.def sha256 ded1956d..., identical
    release 1.2: build/conilon_dbt_eco1/11_final.def sha256 7889c16f..., identical

``signoff run --only slack,electrical,corners,parasitics`` on the views
passed all four checks::

    figures: period_ns=1 setup_slack_ns=0.10117 hold_slack_ns=0.009827

The worst setup path in ``func`` at SS runs from ``wb_ready`` to
``u_queue.space`` with +101.2 ps, and the worst hold path at FF from
``u_status_cdc.u_req_sync.stage1`` to ``u_ring.ring_out_data[0]`` with
+9.8 ps. The setup slack is 55 ps better than R17's, where the port's path
went through a hold delay cell. Synthesis did not keep ``wb_ready`` as the
last select of the patched count: eight cells stand between its port
buffer and ``u_queue.space``, and the path meets with the margin above. The function checks, the clock and
constraint checks and the faults were left to the whole sign-off run,
R19, which rebuilt the same DEF from a clean clone of d49f722.
