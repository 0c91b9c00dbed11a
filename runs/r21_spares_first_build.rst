..
   ==========================================================================
   r21_spares_first_build.rst : first build of the tape-out base
   ==========================================================================

====================================
R21 First build of the tape-out base
====================================

The grade's patched copy went through the grade's flow with the spare
stage after global placement (``FLOW_SPARES=1``, plan section 11).
``make spares_views THREADS=8`` ran in the working tree, whose flow files
equal those of commit e854a09 (``scripts/spare_timing.tcl`` aside, which
was mended there after this run). Synthesis, the floorplan and global
placement are release 1.3's, so the spare stage was the first step that
differed. The routed DEF has sha256 5b2eca72..., and R22 rebuilt it byte
for byte from a clean clone.

Spare stage
===========

The stage found six regions from the rows and gave them 27 islands of 17
cells, with the ring flops in the two islands nearest the ring's
registers::

    Region c0     14.96 x  86.13 um at (  48.76   73.71)  1 x 2 islands, farthest point 29.0 um
    Region s     236.52 x  71.55 um at (   3.24    2.16)  8 x 2 islands, farthest point 32.7 um
    Region w      24.73 x  86.13 um at (   3.24   73.71)  1 x 3 islands, farthest point 26.7 um
    Ring registers: 204, spare ring flops in islands s15, s07
    Island c00 c0  17 cells at (  54.86   94.77) to (  57.67   95.58)
    Island s07 s   19 cells at ( 223.02   19.71) to ( 226.96   20.52)
    Spare cells: 463 in 27 islands

The stitch gave 16 chains of 704 to 705 flops on ``clk`` and 208 on
``ring_clk``, with each island's two flops next to each other.

Placement, tree and routing
===========================

The stages' own timing is given below in ps. The flow times ``func`` with
the scan enable free, so that repair also covers shift, and from the tree
on its worst setup path ends at the scan enable of a clock gate
(``u_bitmap.g_group[25].u_nxt_gate.u_icg/SE``), which sign-off holds
constant. The final stage times the block as sign-off does.

========================== ======== ====== ============================================
Stage                      Setup    Hold   Note
========================== ======== ====== ============================================
placement, after repair    +53.2    --     ideal clocks
clock tree, after repair   -45.9    +10.0  worst at a scan enable
global route, after repair -69.3    +10.2  worst at a scan enable
routed, ECO stage          -10.6    +9.1   worst at a scan enable
final, scan enable held    +26.9    +9.1   ``wb_ready`` to ``u_queue.space``
========================== ======== ====== ============================================

Global routing ended without overflow after rerouting, and detailed
routing with no violation and no antenna fault.

Count by class
==============

The count gate passed at placement (projection 53,232) and at the tree
(53,641). The final count is 54,143, 1,057 below the ceiling, because hold
repair after routing added 2,168 buffers, where release 1.3 grew by 1,852
instances in all from the tree on.

==================================== ========= ========== ===========
Class                                Placement Clock tree Final
==================================== ========= ========== ===========
Logic                                20,364    20,307     20,307
Flops                                10,714    10,714     10,714
Timing repair cells                  4,241     5,331      5,516
Inverters at flop outputs            5,968     5,968      5,966
Hold buffers                         0         1,376      3,544
Other inverters                      2,567     2,545      2,548
Port buffers                         2,463     2,463      2,463
Tap cells                            1,465     1,465      1,465
Clock tree buffers and gates         346       1,149      1,149
Spare cells                          463       463        463
SRAMs                                8         8          8
Total placed                         48,599    51,789     54,143
==================================== ========= ========== ===========

Of the hold buffers, 26 delay a scan link into or out of a spare flop.

Worst paths
===========

``scripts/spare_timing.tcl`` on the final views gave the worst setup paths
at SS in ``func``::

    1 GHz    clk         26.9  wb_ready                 u_queue.space$_SDFF_PP1_/D
             ring_clk  1636.7  ring_in_data[0]          u_ring.answer[25]$_DFFE_PP_/D
    850 MHz  clk        114.9  wb_ready                 u_queue.space$_SDFF_PP1_/D
             ring_clk  1636.7  ring_in_data[0]          u_ring.answer[25]$_DFFE_PP_/D

The grade's worst path is the one of release 1.3, at +26.9 ps against
R19's +90.2 ps at the same stage, because placement and repair ran again
around the fixed islands. Hold at FF in ``shift`` on the scan links
into and out of the 58 spare flops is at least +12.0 ps
(``spare_s14_flop_0`` to ``spare_s14_flop_1``).

Spare check
===========

``make spares_check`` passed (``spare check: all passed``). Its distances
are given below, with the farthest functional cell of each function::

    Function Spares Farthest (um) Farthest cell Nearest spare     Verdict
    flop         54          32.6 input26056    spare_s15_flop_1  PASS
    nor2         54          33.7 input26042    spare_s07_nor2_1  PASS
    aoi22        27          33.6 input25781    spare_s08_aoi22_0 PASS
    ring flops    4          27.9 u_status_cdc.dst_data[92]$_DFFE_PP_   PASS

Every channel island stood in its own channel's rows, every one of 760
spare inputs was on its island's tie net, and no spare moved between the
placed and the final layout. The capacity table is in plan section 11.5.
``make spares_check_cases`` showed the check failing on the final DEF
without island ``s00`` and on one with ``spare_s00_nand2_0/A`` open, and
the floorplan check failing on the first.

Other checks
============

Every check of ``make spares_checks`` passed but the spare timing report,
which stopped on a list passed to ``get_full_name`` and was mended. The
instance ceiling, the abstract and Liberty against release 1.1's (LEF exact
in size and every pin shape, the same 4,932 arcs), the layer, threshold
(8.1% SLVT, 9.7% LVT), grid (15.5% of M6, 13.1% of M7), clock and floorplan
checks, scan shift through 16 chains, the four-state check on the RTL and
the final netlist, the equivalence of the routed netlist with the RTL, 13 of
13 view read-backs and their four fault cases, and the abstract trial with
its fault case. ``make rebuild_releases`` rebuilt releases 1.1, 1.2 and 1.3
byte for byte with the changed stitch script.
