..
   ==========================================================================
   r17_g1000_first_build.rst : first build of the 1 GHz grade
   ==========================================================================

==================================
R17 First build of the 1 GHz grade
==================================

The grade's patched copy (the queue's count selected last by ``wb_ready``)
went through release 1.1's flow unchanged, with the grade's constraints
(``FLOW_GRADE=g1000``). The flow files and constraints equal those of commit
31db979. ``make g1000_views THREADS=8`` ran from an empty grade folder, in
about three minutes to placement and six more to the views.

Placement
=========

Repair at placement took the worst setup slack to +48.4 ps at SS with ideal
clocks and left no negative slack. It inserted 1,622 buffers, removed 699
and resized 11,956 instances, 7,258 of them by a threshold swap, after
``repair_design`` had inserted 2,734 buffers for slew and load. The block
then held 47,647 placed instances.

The watched paths of the grade's plan were reported on the placed database
by ``scripts/watch_list.tcl`` (setup at SS, ideal clocks)::

    Path                                           Slack (ps)  Worst end point
    wb_ready to the queue's count                        87.1  u_queue.empty$_SDFF_PP1_/D
    acknowledgment total to issue_ok                     48.4  u_ack.issue_ok$_SDFF_PP0_/D
    race check into the bitmap                           93.2  u_bitmap.g_group[53].cur_bits[31]$_SDFF_PP0_/D
    race check into the summary                          86.5  u_bitmap.summary[54]$_SDFF_PP0_/D
    mask zero test into the queue's clock gates         254.5  u_queue.g_entry[3].u_address_gate.u_icg/ENA
    mask select from the SRAM outputs                   246.5  u_select.g_mask[2].bits[17]$_DFF_P_/D
    through bus, south stage to north stage             408.0  u_xbar_north.out_valid$_SDFF_PP0_/D
    through bus, inputs to the south stage               94.3  u_xbar_south.g_data[11].bits[2]$_DFF_P_/D
    through bus, north stage to the outputs             204.6  xbar_out_data[317]

The acknowledgment counter's limit path, estimated at -31 ps or worse from
release 1.1, is the block's worst path at placement and meets with
+48.4 ps, so its compare was left as it is. The race-check cone, which
missed by 77.8 ps at synthesis in R03, meets with +86.5 ps.

Clock tree and routing
======================

The stages' own timing is given below in ps (setup at SS, hold at FF, in
``func``). Global routing ended without overflow after nine extra
iterations, and detailed routing with no violation and no antenna fault.

========================== ======== ====== ===================================
Stage                      Setup    Hold   Note
========================== ======== ====== ===================================
placement, after repair    +48.4    --     ideal clocks
clock tree, after repair   +7.1     +10.0  placement parasitics
global route, after repair -20.3    +10.0  global-route parasitics
routed, ECO stage          +20.2    +10.0  extracted
========================== ======== ====== ===================================

``signoff run --only slack,electrical,clocks,sdc,...`` on the views passed
slack (36 of 36 items), electrical, corners, parasitics, placement and
routing. The worst setup path in ``func`` at SS runs from ``wb_ready`` to
``u_queue.space`` with +46.2 ps, through a hold delay cell on the port's
buffer. Hold is +9.6 ps at FF and +25.9 ps at SS.

The final layout holds 52,000 placed instances without fill, below the
ceiling of 55,200, with 8.1% SLVT, 8.2% LVT and 83.7% RVT cells. The
project's clock check read a port-register skew of 11.2 ps at SS.

What failed
===========

The abstract did not match release 1.1's. ``scripts/compare_views.py``
reported::

    PASS  size      243 BY 162
    PASS  pins      2465 signal pins, same names, directions and uses
    FAIL  shapes    1265 of 2465 pins differ: ack_valid, clk, notice0_byte_enable[100], ...
                    ack_valid: M6 242.931 51.456 243 51.488 -> M4 242.916 48.96 243 48.984

The edge pins are placed by the pin placer within their edge regions, and
its choice follows the netlist, so the grade's netlist gave them other
layers and positions. The through-bus pins, placed by rule, were
unchanged. The fix, in R18, copies every pin of release 1.1's floorplan
into the grade's (``scripts/pin_table.py``, ``flow/floorplan.tcl``).

The project's own checks first failed on the netlist view, because the
equivalence check had been pointed at the final database and wrote its
netlist, with the fill cells, over ``11_final.v``. It now reads the routed
database ahead of the final stage. With that fixed, every view was read
back (13 of 13 cases), and scan shift, the four-state check and the
abstract trial passed.
