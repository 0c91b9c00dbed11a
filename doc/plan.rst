..
   ==========================================================================
   plan.rst : specification of conilon_dbt, floorplan and clocking
   ==========================================================================

=================================
Conilon-DBT design specification
=================================

1 Design
========

Conilon-DBT is the dirty-byte tracker of one L2 slice of a discrete GPU with
96 slices of 256 KB. It sits beside the slice's eight data banks, records
which bytes of each of their 2,048 lines have been written, and on a
system-scope release writes every dirty line back to the memory side as a
masked partial writeback (bank, line, 128-bit byte mask). Release-done is
returned once the scan has finished and every writeback is acknowledged.

The block is implemented flat as one level, ``conilon_dbt``, on ASAP7 with
the metal stack cut to M1 to M7, at 850 MHz. The ports, registers and every
outcome visible at them are given in the Conilon-DBT interface
specification, which is the reference for verification. This document gives
the implementation: pipeline, sizes, floorplan, clocking, power and test.

Two rules carry the design.

* The bitmaps are the record of which lines are dirty. A line's byte mask
  in its SRAM is valid only while one of its two bitmap bits is set. The
  SRAMs therefore need no initialization after reset, and a line is cleaned
  by clearing its bitmap bit alone.
* The scan is monotone. A line counts as issued once the scan front has
  passed its position, whether it was dirty or clean then. A notice joins
  the running release only if its line is ahead of the front.

The stored-mask rule relies on the SRAM overwriting a word on write. The
abstract macro ``fakeram_256x128`` is assumed to do so. Its kit simulation
model ORs each write into the old word instead, so every simulation of the
project uses the project's own model (``model/fakeram_256x128.v``), which
overwrites and starts with random contents.

2 Clocks, resets and modes
==========================

The block has two clocks, asynchronous to each other. Every crossing
between them is a two-flop synchronizer (``dbt_sync``) or data held stable
while a synchronized request is high.

========== ======== ================== ============= ==================================
Clock      Port     Functional period  Shift period  Registers
========== ======== ================== ============= ==================================
clk        clk      1.176 ns (850 MHz) 10 ns         all but the ring node
ring_clk   ring_clk 5.0 ns (200 MHz)   10 ns         ring node, ring side of crossings
========== ======== ================== ============= ==================================

The sign-off modes are ``func`` and ``shift``. In ``shift`` the scan enable
is held at 1 by case analysis and both clocks run at 10 ns. Capture uses the
functional configuration. Uncertainty is 35 ps for setup and 8 ps for hold
in both modes.

Both resets arrive synchronous to their own clocks and are timed as inputs
of them. Each is registered once at the top and distributed to the control
state and valid bits, which are reset synchronously. Data registers have no
reset and are qualified by their valid or bitmap bits. The first accepting
edges, the minimum lengths and what each reset alone does are given in the
interface specification, section 9. The minimum lengths follow from the
logic they must clear:

* The registered reset takes one edge to assert inside, and one more edge
  clears every reset register, so two ``clk`` edges clear the core. The
  specified four add margin for the registered reset's buffer tree.
* The two four-phase handshakes return to idle from either side's reset.
  The far side must see the request or acknowledgment fall through a
  two-flop synchronizer and answer, which takes three edges of its clock.
  A core reset must also outlast two ring periods, or a status request cut
  short by the reset can be captured while the core reloads the hold
  register. Each reset is therefore held for four edges of the other clock.

3 Units and pipeline
====================

3.1 Units
---------

The RTL has one module per file. SRAMs, clock gates and synchronizers are
behind wrappers. The units are listed in the table below.

================= ===== ============================================================ ==================
Unit              Count Function                                                     Main storage
================= ===== ============================================================ ==================
dbt_notice_stage  8     input registers of one bank's notice, overrun check          138 flops
dbt_bitmap        1     both epoch bitmaps, group summary, race check, set and clear 4,160 flops
dbt_scanner       1     release control, two-level find-first, scan front, issue     153 flops
dbt_mask_bank     8     SRAM port schedule, read-modify-write, merge register        1 SRAM, 287 flops
dbt_mask_select   1     eight-way select of the read mask and its register           140 flops
dbt_wb_queue      1     writeback queue and output register                          139 flops an entry
dbt_ack_counter   1     outstanding count, limit check                               about 30 flops
dbt_core_regs     1     sticky flags and counters, status snapshot source            74 flops
dbt_xbar_stage    2     one through-bus register stage                               577 flops
dbt_ring_node     1     ring framing, hop-count addressing, registers                86 flops
dbt_cdc_handshake 2     four-phase transfer of a register between the clocks         39 and 199 flops
dbt_sram_256x128  8     wrapper of fakeram_256x128
dbt_clock_gate    346   wrapper of ICGx1 with the scan enable on its test enable
dbt_sync          4     two-flop synchronizer
================= ===== ============================================================ ==================

3.2 Positions and bitmaps
-------------------------

A line's position is bank x 256 + index (11 bits), so the scan order is
bank-major. A group is 32 consecutive positions, and each bank holds eight
groups. The two bitmaps are ``cur``, which holds the lines of the release
that runs or comes next, and ``nxt``, which holds lines written during a
release behind the scan front. A registered 64-bit summary marks the groups
of ``cur`` that hold a set bit. It is computed from the next value of
``cur``, so it never lags the bitmap.

When a release's scan finishes, ``cur`` is all zero, and the bitmaps swap
by loading ``cur`` from ``nxt`` (with that cycle's settings into ``nxt``)
and clearing ``nxt``. No read path selects between the bitmaps by epoch.
The status register's epoch bit toggles at each swap.

3.3 Notice pipeline
-------------------

A notice sampled at edge N is held in its bank's notice stage during the
cycle after N, the check cycle. In that cycle the race check reads the
line's two bitmap bits, decides the notice's epoch and whether the line's
stored mask must be kept, and sets the bit at edge N + 1. At N + 1 the
notice is registered again at its bank's SRAM (the stage register). The
port edge at N + 2 then serves it as follows.

============================================== ============================================================
Line state for the notice                      Port use
============================================== ============================================================
clean                                          write the byte enable at N + 2
dirty, same line as the bank's merge register  write merge mask OR byte enable at N + 2, no read
dirty, otherwise                               read at N + 2, write read mask OR byte enable at N + 3
the line at which the scan waits (issue)       read at N + 2, no write, read mask OR byte enable to the queue
============================================== ============================================================

The merge register of each bank holds the line and mask of its last write.
It is invalidated when that line is issued, by the scanner or by a notice
(last row above). The last row's rule, the picked-line rule, overrides the
merge rule: such a notice always reads. Because a bank sends at most one
notice every second cycle, each bank's read-modify-write finishes before
the bank's next notice uses the port, and two port uses never meet at one
edge.

For a notice, a line is clean when its ``nxt`` bit is clear and its ``cur``
bit is clear or is cleared by an issue at this edge, since an issued line's
stored mask is stale.

3.4 Release pipeline
--------------------

Edges are counted from the edge that first samples ``release_req``
(edge 1). While no scan runs, level one of the find-first searches the
summary every cycle for the first dirty group and fetches its 32 bits (the
pre-search). At edge 1 the release starts with that group as the group
found ahead (the look group). Level two picks the first line of the look
group at edge 2. The pick is issued at edge 3: its ``cur`` bit is cleared
and its read address is presented to the SRAM. The read mask is selected
and registered at edge 4, enters the queue at edge 5 and is in the output
register at edge 6, and the memory side samples ``wb_valid`` at edge 7,
six cycles after the request, within the limit of eight.

In steady state, level two picks the next set bit above the pick in the
pick's group every cycle, from a registered copy of the group's bits. When
the group is used up it takes the look group's first bit in the same cycle,
and level one finds the next look group from the summary at once, so groups
follow without a bubble. A fully dirty slice issues 2,048 lines on
consecutive edges 3 to 2,050, and the last is accepted at edge 2,054,
2,053 cycles after the request (limit 2,060).

The scanner issues the pick at an edge only when its bank's port is free at
that edge (neither a staged notice nor a pending write), a queue entry can
be reserved, and the outstanding limit allows it. The queue reserves an
entry at issue and frees it when the writeback is accepted.

3.5 Race rule
-------------

The race check decides each notice's epoch in its check cycle from
registered state and from the scan state that the edge at the end of the
cycle establishes: the new pick, the new look group and the group from
which level one searches next. While no scan runs (idle, after the scan has
finished, or in the cycle of edge 1), every notice goes to ``cur``. While a
scan runs, for a notice at position p:

1. If p's ``cur`` bit is set and p is not issued at this edge, the notice
   joins the current release. If p is the pick whose issue waits for the
   port and a queue entry and the limit allow it, the notice's read is the
   line's issue (the picked-line rule): the writeback mask is the read
   mask ORed with the byte enable, the ``cur`` bit is cleared, and nothing
   is written. Without an entry the notice is an ordinary dirty-line
   notice and the pick keeps waiting.
2. Otherwise the line is clean for this release. The notice joins the
   current release if p is above the new pick inside the new pick's group,
   or lies in or beyond the new look group. Its ``cur`` bit is set.
3. Every other notice goes to ``nxt``: the line issued at this edge, clean
   positions at or below the new pick, and clean positions in groups that
   level one has passed over.

Every ``cur`` bit set in a cycle is folded into the registered group bits
of the pick and look groups in the same cycle, and into the idle
pre-search, so the front never passes a bit that is being set. The scan
finishes when level two finds no pick and level one finds no group, and
the bitmaps then swap.

A notice issue and a scanner issue one edge apart would load the mask
select register at the same edge, because a notice reads one edge after
its check. The scanner therefore issues nothing at the edge after a notice
issue.

3.6 Port priority and the stated limit
--------------------------------------

Each bank's single SRAM port is given to notices first, because notices
cannot be stalled. A bank that sends notices to distinct dirty lines at its
peak rate leaves no free port edge, and the scan waits at that bank until
the stream stops. No design with one single-port macro per bank avoids
this. The merge register makes a line written sector by sector cost one
port edge a notice, and the picked-line rule lets a stream to the waiting
line issue it. The testbench measures the release's completion after such
a stream ends.

3.7 Release control and acknowledgments
---------------------------------------

A request sampled while a release runs sets a one-deep pending flag, and
further requests merge into it. Release-done is a registered one-cycle
pulse, raised once the scan has finished, no queue entry is reserved and
the outstanding count is zero. At the same edge the release ends, and a
pending request starts the next release at the following edge.

The acknowledgment input is registered at the port before it is counted.
The outstanding count rises on each accepted writeback and falls on each
acknowledgment. A second count, of reserved entries plus outstanding
writebacks, is held to the control register's limit (zero means none).
After a core reset, issue waits until the first control value has arrived
from the ring domain.

3.8 Register ring
-----------------

The ring node passes each word through one ``ring_clk`` register and
answers frames addressed to it by hop count, as the interface specification
states. The control register lives in the ring domain and is carried to the
core by a continuously refreshed four-phase handshake, so after a reset of
either domain the two copies agree again within one transfer. Status and
the two 32-bit counters travel the other way as one 96-bit snapshot, also
refreshed continuously. The node copies the snapshot into its answer
register only at a frame's header, so no read tears.

4 Size
======

The unit sizes above give about 10,700 flops: 4,160 in the bitmaps and
summary, 1,104 in the notice stages, 2,296 in the mask banks, 1,154 in the
through bus, 140 in the mask select, 139 for each queue entry plus the
output register, and about 550 in the scanner, control, counters and the
ring. The queue depth is the sizing parameter, and one entry costs about
300 placed instances.

The plan asked for about 48,000 placed instances and a depth of 12. The
first synthesis at depth 12 gave 43,084 cells, and its placement 56,000
instances, so the depth is set to 8, the low end of its range, which still
covers the issue-to-acceptance credit loop of at most five entries. At
depth 8, synthesis gives 41,562 cells (10,712 flops) and placement 53,614
instances, of which 4,921 are tap cells and 12,801 inverters. The count is
above the plan for two reasons that no depth changes: the scan flop
(``SDFHx*``) has only an inverted output, which costs about one inverter a
flop, and the 14 um tap rule beside the SRAM row puts a tap in every row
of each channel. The planned size is therefore corrected to about 60,000
placed instances, counting the clock tree and hold buffers still to come.

Release 1.0 placed 62,173 instances. Release 1.1 removes most of what
served no function (runs R08 to R10). Synthesis may store a register's
complement, which took the inverters at flop outputs from 8,520 to 6,212.
The taps stand in every other row (section 5.5), 1,465 in place of 4,921.
The placer no longer buffers ahead of repair, input buffers that feed
registers alone are delay cells, and each scan chain follows the clock
gates, which took the hold buffers from 7,529 to 2,109 and the repair
cells from 7,597 to 5,562. Release 1.1 places 51,590 instances, within the
planned 48,000 plus 10%.

5 Floorplan
===========

5.1 Outline
-----------

The outline is a 3:2 rectangle, wide east-west, sized so that cells and
macros fill 48% of the core at the start of placement. The eight SRAMs
(16.72 by 84 um each) take 11,236 um2. The core's width is the larger of
the utilization's width and the SRAM row (section 5.2) plus a 20 um west
column for the notice stages.

The outline was fixed at RTL freeze (section 8), from the first placement
at queue depth 8. The table below gives it.

=========== ================== ======
Outline     Size (um)          Ratio
=========== ================== ======
die         243.00 x 162.00    3:2
core        236.52 x 157.68    3:2
=========== ================== ======

The core height is a multiple of 2.16 um so that the SRAMs' M4 pins land on
tracks. Cells and macros fill 48.6% of the core at the start of placement.

5.2 SRAM row
------------

The eight SRAMs stand in one east-west row against the north edge of the
core, bank 0 at the west. Every signal pin of the macro is on its west
edge, on M4, so the banks are placed in mirrored pairs whose pins face a
shared channel: bank 0 mirrored, a channel, bank 1, then bank 2 mirrored
abutting bank 1 on their pinless sides, and so on. The four channels hold
the mask-bank datapaths and the hold buffers at the SRAM pins.

Each channel is 19 um wide, which leaves 15 um of rows inside a 2 um
halo on each side. The row is then 8 x 16.72 + 4 x 19 = 209.8 um wide.
The floorplan script checks the row width.

5.3 Logic below the row
-----------------------

Below the row the logic follows the data from west to east. The notice
stages form a column along the west edge in bank order, bank 0 at the
north. The bitmaps and scanner sit west of center, the mask select and
queue toward the east, and the writeback, release and ring logic along the
east edge. Through-bus stage 1 is a strip along the south edge and stage 2
a strip along the south side of the SRAM row, so the bus crosses the row
between stage 2 and the north pins. Each bit keeps the same x on both
edges.

5.4 Pins
--------

Pins on the west and east edges are on M4 and M6, which the pin placer
shares between them, and pins on the south and north edges are on M5. No
shape or via is above M7.

====== ============================================= ====== ========
Edge   Ports                                         Pins   Layers
====== ============================================= ====== ========
west   notice0 to notice7, bank 0 at the north       1,096  M4, M6
east   wb, ack, release, ring, clocks, resets, scan  215    M4, M6
south  xbar_in                                       577    M5
north  xbar_out, same x as xbar_in                   577    M5
====== ============================================= ====== ========

The west edge has 1,096 pins over about 155 um, 623 on M4 and 473 on M6
in the routed block of run R07, an average pitch of about 0.14 um against
track pitches of 0.048 um (M4) and 0.064 um (M6). The south and north
edges have 577 pins over about 230 um, a pitch of about 0.4 um on M5
(track pitch 0.048 um).

5.5 Taps
--------

The kit requires every cell to lie within 30 um of a tap cell along both
of its wells. Two abutting rows share a well, so a tap serves both wells
of its own row and one well of each neighbour. Taps therefore stand only
in the even rows and the top row, at most 50 um apart and centred in each
row piece, which puts every point within 25 um of a tap in both wells. A
piece of an odd row that its neighbours leave farther than that gets a
tap of its own. A channel row has its tap at its west end, clear of the
channel's placement blockage. There are no endcaps. The block has 1,465
taps. Release 1.0 had 4,921, because the stock tap placement put taps
50 um apart in every row and a tap cell at each end of every row piece.

6 Clock tree, scan and power grid
=================================

6.1 Clock tree
--------------

The ``clk`` tree is balanced across the whole die, because port registers
lie on all four edges and their budgets count from the mean clock arrival.
The SRAM clock pins are taken off the macro tree and put on the register
tree. The sign-off bar for port registers on ASAP7 is 30 ps from the mean
arrival (the smaller of 5% of the period and 30 ps), so the tree is built
with a skew bound below that. Clock gates (``ICGx*`` behind
``dbt_clock_gate``, scan enable on the test enable) each drive a slice of
at most 32 flops placed together: the bitmap groups, and slices of the wide
registers (notice stages, mask banks, queue entries, through-bus stages).

6.2 Scan
--------

Every flop is a scan flop (``SDFHx*``, which has only an inverted output,
so chains invert), swapped in after the floorplan and stitched by location
after the first global placement. There are 16 chains: chains 0 to 14 hold
the ``clk`` flops and chain 15 the ``ring_clk`` flops, so no chain crosses a
clock. No chain ends on a synchronizer's first stage. Within each band of
a chain, the flops behind one clock gate follow each other, so that few
scan links cross between gated branches, whose skew would need a hold
buffer on the link.

6.3 Power grid
--------------

The grid has M1 and M2 rails, M5 straps that also reach the SRAMs' M4
supply stripes, M6 straps, and M7 stripes that are the block's supply pins,
on which the chip grid lands. It may take at most 30% of the M6 and M7
tracks, and must keep the static drop within 3% on each rail with each SRAM
at 3 mW (an estimate, since the SRAMs are abstract). The through bus
crosses the SRAM row on M5 and M7 between the grid's stripes.

7 Verification and sign-off
===========================

The interface specification and a reference model (``model/dbt_ref.sv``)
come before the RTL. The self-checking testbench is written from the
interface specification. Two Murphi models (``make model``) check the
message ordering and the notice and scan pipelines at the smallest size at
which requests collide. Sign-off is the installed ``signoff`` command with
``signoff/conilon_dbt.toml``, which includes the specification's locked
limits.

8 RTL freeze
============

The RTL was frozen at commit a5aa765, with ``WB_QUEUE_DEPTH`` at 8 and the
outline of section 5.1, once a full build from a clean checkout had passed
the testbench, coverage (100% of lines and branches), equivalence, netlist
simulation, timing and the layout checks. From then on an RTL change needs
a reason from a report, a review or a failing test, and is recorded in the
run records.

9 ECO 1: lines with an empty mask
=================================

ECO 1 makes control bit 12 ``skip_empty`` (interface specification, section
5.5). Release 1.1's RTL, bench, model and flow are kept as they are, and the
change is a patch (``eco/eco1/``) and a scripted ECO on release 1.1's routed
database. Release 1.2 is release 1.1 with ECO 1.

9.1 Drop point
--------------

The decision is taken behind the mask select's output register, in front of
the queue. The select register already holds the mask that release 1.1 would
write back, with every merged byte in it, so the test is a 128-bit zero
reduction of that register (about four gate levels). A line is dropped when
the select register is valid, ``skip_empty`` is 1 and the mask is zero. The
drop gates the queue's write, which drives ``write_select``, ``entry_valid``
and the enables of the 40 clock gates of the eight entries, so a dropped line
loads no entry. The line's ``cur`` bit was cleared at its issue, as for any
other line.

9.2 Counting
------------

At issue, the line reserves a queue entry and adds one to the total that the
issue limit bounds. A dropped line returns both in the cycle of the drop.
The two counts then see these events in one cycle, and each moves by their
exact sum, as listed below.

============================ ======================== =========================
Count                        Events of one cycle      Step
============================ ======================== =========================
Queue reservations           reserve, accept, drop    +1, -1, -1, any subset
Total of the issue limit     reserve, ack, drop       +1, -1, -1, any subset
============================ ======================== =========================

A drop and an acceptance in one cycle take the queue count down by two, and
a drop and an acknowledgment take the total down by two. A count that took
only one of them would keep a credit, and after two such cycles at limit 2
``issue_ok`` would stay low and the release would never end (the review's
finding E5).

9.3 Issue limit timing
----------------------

In release 1.1 the total's three compares (total + 1, total and total - 1
against the limit) start from flops and the late reserve only selects among
them. ECO 1 adds a fourth compare, total - 2. The early decrement (the
counted acknowledgment plus the drop, 0 to 2) picks two of the four
results, and the reserve selects between those two, so ``issue_ok`` is still
one flop behind the compares. The drop arrives about four gate levels after
the select register, well ahead of the reserve.

9.4 Restored crossing registers
-------------------------------

``skip_empty`` reaches the core through the 16-bit control handshake. In
release 1.1 synthesis removed both registers of bit 12, the ``ring_clk``
holding register ``u_control_cdc.hold[12]`` and the ``clk`` destination
register ``u_control_cdc.dst_data[12]``, because nothing read them. ECO 1
restores both by name. The holding register joins the ``ring_clk`` chain
and the destination register a ``clk`` chain, each at the link of its own
clock's chain nearest to it, so no chain mixes clocks (the review's finding
E1). The destination register has no reset and is never read before it is
written, because the core issues nothing until its first control copy has
arrived.

With ``skip_empty`` at 0 the drop is constant 0, and the patched RTL equals
release 1.1's register for register. A proof with the equivalence checker
shows this (section 9.6).

9.5 ECO stages
--------------

The ECO is a set of scripted stages on release 1.1's routed database
(``eco/eco1/eco1.mk``), each saving a database. A plan stage compares the
two synthesized netlists by function, with register outputs, ports and
SRAM outputs as shared inputs, because synthesis restructured logic far
from the change. Every register input, clock-gate enable and output whose
function differs is an endpoint (the review's finding E2), and its cone is
copied from the ECO netlist into the database by register name. The copy
stops at nets that the database already carries with the same function,
and the gates that then drive nothing are removed. The new cells are
placed near their fan-in with every start cell locked through every
legalization and repair (E3), the restored registers are stitched (section
9.4), only the changed nets are routed again, and hold and setup are
repaired on new cells only. The views are written by the release flow's
final stage.

9.6 Verification of ECO 1
-------------------------

The bench and the reference model are patched (``tb/README.rst``, section
6). The model is exact about empty lines outside the race window, so a
drop with ``skip_empty`` at 0 fails release 1.1's own runs (E4). The
equivalence checker proves the patched RTL with ``skip_empty`` tied low
equal to release 1.1's RTL, register by register between the two
synthesized netlists, and finds a drop that ignores ``skip_empty``
different (``make eco1_tie_proof``, ``eco1_tie_proof_case``). A functional
check after the cone and fill stages proves every endpoint of the ECO'd
netlist equal to the ECO synthesis, and sign-off's ``equiv`` and ``rtl``
compare the final netlist with the patched synthesis and RTL. The
configuration ``signoff/conilon_dbt_eco1.toml`` includes the locked limits,
so every target of release 1.1 holds on the ECO layout.

9.7 Size
--------

The plan gives 230 cells to add (228 gates and the two registers) and 99 to
remove, so the block grows by 131 placed instances to about 51,721, under
the ceiling of 52,800. The ECO's sign-off bounds on cells added, removed
and moved and on nets rerouted are derived from these counts in
``eco/eco1/README.rst``.

10 1 GHz grade
==============

The 1 GHz grade (release 1.3) is the tracker of a faster bin whose L2
slices run their core clock at 1 GHz. It is release 1.2's function closed
again at a 1.000 ns core clock, in release 1.1's outline and with its pins,
so it drops into the same slice floorplan. The grade is a new
implementation of the block, not an ECO. Synthesis, floorplan, placement,
clock tree and routing are run again on a patched copy of release 1.2's
RTL. Releases 1.1 and 1.2 stay as they are, with their own make targets and
sign-off configurations.

10.1 Clocks and budgets
-----------------------

The chip scales every core-clock port budget of the slice with the period,
so that each neighbour keeps its share of the cycle. Each budget of the
grade is the 850 MHz budget times 1,000/1,176, rounded up to the next
picosecond, so the block never takes more of the cycle than its exact
share. For example, 590 ps scales to 501.7 ps and is set to 502 ps (the
review's finding G4). The ring clock and the shift clocks do not change. The clocks and budgets are
given below.

=================================================== ========= ========= ===================
Clock or ports                                      850 MHz   Grade     Share
=================================================== ========= ========= ===================
``clk``                                             1.176 ns  1.000 ns
``ring_clk``                                        5.0 ns    5.0 ns
both clocks, mode ``shift``                         10 ns     10 ns
``notice<b>_*`` in                                  470 ps    400 ps    40.0%
``wb_*`` in and out, ``ack_valid`` in               590 ps    502 ps    50.2%
``release_*`` in and out, ``rst_n``                 530 ps    451 ps    45.1%
``xbar_*`` in and out                               530 ps    451 ps    45.1%
``scan_in``, ``scan_out`` of chains 0 to 14, func   530 ps    451 ps    45.1%
``ring_in_*``, ``ring_out_*``, ``ring_rst_n``       2.5 ns    2.5 ns    50% of ``ring_clk``
crossing and asynchronous input bound               1.176 ns  1.000 ns  one core period
=================================================== ========= ========= ===================

The block's own part of the cycle shrinks on every port, from 706 to
600 ps behind a notice input and from 586 to 498 ps behind ``wb_ready``.
The scan ports of the core clock take the release budget in ``func``, as in
release 1.1. In ``shift`` the functional ports keep the grade's budgets on
the 10 ns clocks.

Clock uncertainty stays at 35 ps for setup and 8 ps for hold, because
jitter and the spread of the tree do not shrink with the period. The
port-register skew bar stays at 30 ps, which is below 5% of 1 ns. Each SRAM
is counted at 3.6 mW in the drop analysis, the 850 MHz estimate of 3 mW
scaled with the clock (3.53 mW) and rounded up.

10.2 What stays
---------------

The grade keeps the following from the releases.

* Function, cycle for cycle at every port, is release 1.2's. The testbench
  and reference model are release 1.1's with ECO 1's patches, unchanged.
  Every cycle target stands: release request to first writeback in at most
  8 cycles with ``skip_empty`` at 0, a fully dirty drain in at most 2,060
  cycles, an intake of 4.0 writes a cycle and the race check in one cycle.
* The outline is 243.00 x 162.00 um with a core of 236.52 x 157.68 um, and
  every pin keeps its release 1.1 layer, position and order. The grade's
  abstract LEF must equal release 1.1's in size and pins.
* The SRAM row stands along the north edge in the same order and
  orientation. The notice pins are on the west edge, the writeback,
  acknowledgment, release and ring pins on the east, and the through bus
  runs south to north with both stages inside.
* Every other target of release 1.1 holds: hold at SS and FF in both
  modes, nothing above M7, a grid of at most 30% of the M6 and M7 tracks,
  a static drop of at most 3% on each rail, at most 25% SLVT instances, a
  clock-pin slew of at most 60 ps at TT, a port-register skew of at most
  30 ps, 16 scan chains with every flop on one, scan shift at 100 MHz and
  the four-state check after reset. The instance ceiling is set in section
  10.4.
* Release 1.1's constraints do not change. After any change to a shared
  flow script, the rebuilt routed DEFs of releases 1.1 and 1.2 must stay
  byte-identical to those of runs R11 and R13.

10.3 Where the time comes from
------------------------------

Against release 1.2's sign-off (run R14, SS, ``func``), a register-to-register
path loses the 176 ps by which the period shrinks. A path from an input
loses 176 ps less the cut in its budget: 88 ps from ``wb_ready`` or
``ack_valid``, 106 ps from a notice input and 97 ps from ``release_req`` or
the through bus. The estimates for the closest paths are given below.

============================================================================ ========= ========================
Path                                                                         850 MHz   Estimate at 1 GHz
============================================================================ ========= ========================
``wb_ready`` to ``u_queue.space`` (R14)                                      +40.9 ps  -47 ps
``wb_ready`` to ``u_queue.reserved[3]`` (R14)                                +42.7 ps  -45 ps
``u_ack.total[1]`` to ``u_ack.issue_ok`` (R14)                               +49.5 ps  -127 ps as placed by ECO 1
the same path in release 1.1 (R11), at least                                 +144.6 ps -31 ps
worst path of release 1.1 (R11), ``wb_ready`` to ``u_queue.wb_valid``        +144.6 ps +57 ps
race-check cone, ``u_scanner.pick_valid`` to ``u_bitmap.summary[*]`` (R03)   -77.8 ps  judged at placement
============================================================================ ========= ========================

The race-check figure is from synthesis, the others from sign-off.

Every path of release 1.1 had at least +144.6 ps, so no path of release
1.1's logic is estimated below -31 ps at 1 GHz. The bound is stated for
every path because release 1.1's worst path is an input path (the review's
finding G3). ECO 1's logic is the exception, because its cells were placed
in free sites up to 22 um from their fan-in, with the start cells locked and
repair on new cells only (run R13). The grade places and repairs them with
the rest of the block, so their R14 figures are not the estimate (the
review's finding G1).

The time is found in the following order.

1. RTL. The queue's reservation count summed a reserve, an acceptance and
   a drop behind ``wb_ready``. In the grade, every outcome of the count
   (the count, space and empty for steps -2 to +1) is formed from the
   register. Reserve and drop pick the step without an acceptance, or the
   step one lower where ``wb_valid`` holds a line, and ``wb_ready`` selects
   last. No register is added or moved, so no cycle changes. Synthesis
   does not keep that select last: in R18 eight cells stand between the
   port buffer and ``u_queue.space``, and the path meets with +101.2 ps at
   sign-off (R19). The patch
   (``grade/g1000/rtl.patch``) is applied by make to a copy of release
   1.2's RTL, and ``make g1000_rtl_proof`` proves the copy equal to release
   1.2's RTL, register by register between the two synthesized netlists.
   The proof must find the fault ``accept_without_valid`` different
   (``make g1000_rtl_proof_case``). The acknowledgment counter's limit check
   already starts from registers (section 9.3). If it misses at placement,
   its compare changes to the limit plus each step, held in registers that
   load with the control copy, which also needs the testbench and a
   sequential proof.
2. Watch list. The first placement reports the paths of the table above,
   the zero test of the mask into the 40 entry clock-gate enables (critical
   in R13), the race-check cone into the 4,096-flop bitmap and its summary,
   the mask select from the SRAM outputs and the through-bus stages across
   the SRAM row.
3. Thresholds. LVT and SLVT cells are used where timing needs them, within
   the 25% SLVT limit and planned at no more than 15%, to leave room for the
   final repair. The leakage that this costs is reported with the power.
4. Placement and tree. The queue, the acknowledgment counter and the
   release control are placed at the east edge near their pins, and the
   mask select between the SRAM row and the queue. Useful skew is allowed
   only within the 30 ps port-register skew.

Each change is judged at placement and global route with the grade's
constraints before detailed routing. After repair at the first placement
(run R17), the worst setup slack is +48.4 ps at SS with ideal clocks and the
total negative slack is zero. The slacks of the watch list, reported by
``scripts/watch_list.tcl`` (``make g1000_watch``), are given below.

================================================================= =========================
Path at the first placement (R17, SS, ideal clocks)               Setup slack
================================================================= =========================
``wb_ready`` to ``u_queue.space``, ``reserved[*]`` and ``empty``  +87.1 ps
``u_ack.total[*]`` to ``u_ack.issue_ok``                          +48.4 ps
race-check cone into the bitmap                                   +93.2 ps
race-check cone into ``u_bitmap.summary[*]``                      +86.5 ps
mask zero test into the 40 entry clock-gate enables               +254.5 ps
mask select from the SRAM outputs                                 +246.5 ps
through bus, inputs to the south stage                            +94.3 ps
through bus, south stage to north stage                           +408.0 ps
through bus, north stage to the outputs                           +204.6 ps
================================================================= =========================

The acknowledgment counter's limit path is the block's worst path at
placement and meets, so its compare was not changed. Repair at the first
placement inserted 1,622 buffers and resized 11,956 instances, 7,258 of them
by a threshold swap. R17's final layout has 8.1% SLVT and 8.2% LVT
instances.

The timing-driven placer put the queue, the acknowledgment counter and the
release control at the east edge without a fence, and the mask select
west of the queue below the SRAM row, as ``scripts/unit_positions.py``
reports for every placement. R17 placed the edge pins anew, and 1,265 of
them left their release 1.1 layer or position. The grade's floorplan
therefore copies every pin of release 1.1's floorplan
(``scripts/pin_table.py``), and the abstract is compared with release
1.1's at every sign-off (``make g1000_compare_views``). No useful skew is
used.

10.4 Size
---------

Release 1.2 places 51,721 instances without fill (R15), 1,079 below release
1.1's ceiling of 52,800 (48,000 planned, plus 10%). At 850 MHz the timing
repair alone added 4,528 to 7,551 cells across the attempts of run R10. At
1 GHz every register path has 176 ps less, so even a modest rise in setup
buffers would use up that headroom before any hold cell is placed (the
review's finding G2). The grade's ceiling is therefore 55,200 placed
instances without fill, 48,000 plus 15%.

Every placement of the grade and its final layout are broken down by class
(``scripts/instance_breakdown.py``). A count above the ceiling is broken down
further, and its cause is fixed before the next run. Threshold swaps and
sizing are used ahead of buffering, because they add no instances. The
first placement's count is given below.

================================== ===========
Class (R17, placement)             Instances
================================== ===========
Logic                              20,452
Flops                              10,714
Timing repair cells                3,645
Inverters at flop outputs          5,970
Other inverters                    2,584
Port buffers                       2,463
Tap cells                          1,465
Clock tree buffers and gates       346
SRAMs                              8
Total                              47,647
================================== ===========

10.5 Sign-off
-------------

The grade is signed off with ``signoff/conilon_dbt_g1000.toml`` (name
``conilon_dbt_g1000``), which includes the locked limits of the grade
(``signoff/conilon_dbt_g1000.limits.toml``) and has no ``[frozen]`` table.
The limits hold the clocks, uncertainties and budgets of section 10.1, the
crossing bound, the SRAM power and the cycle and outline goals. The
configuration also bounds the ports that the limits leave out. In ``func``
the constraints must give ``rst_n`` and the scan ports at least 451 ps and
``ring_rst_n`` at least 2.5 ns. In ``shift`` they must give every input at
least 400 ps and every output at least 451 ps.

The grade's constraints are ``constraints/g1000/func.sdc`` and
``constraints/g1000/shift.sdc``. The release flow's scripts build the grade
with ``FLOW_GRADE=g1000`` (``flow/settings.tcl``), which selects these
constraints, in the build folder ``build/conilon_dbt_g1000``. The make
targets are listed below.

======================== ==================================================================
Target                   Runs
======================== ==================================================================
``g1000_src``            patched copy of release 1.2's RTL and the grade's design file
``g1000_rtl_proof``      equivalence of the copy with release 1.2's RTL
``g1000_mutant_proofs``  proofs of the mutants check's survivors on the copy
``g1000_place``          release flow up to placement, with the instance breakdown, unit
                         positions and watch list of the placement
``g1000_watch``          setup slack of the watched paths (``g1000_watch_case``: on a fault)
``g1000_views``          final layout and views
``g1000_checks``         release flow's checks, abstract and Liberty against release 1.1
``rebuild_releases``     releases 1.1, 1.2 and 1.3 rebuilt, DEFs compared with R11's, R13's
                         and R19's
``signoff_release_1_3``  sign-off of the grade
``signoff_release_1_2``  sign-off of release 1.2
``signoff_release_1_1``  sign-off of release 1.1
======================== ==================================================================

Sign-off plants the faults of release 1.1 and ECO 1 in the grade's copy,
with the grade's own fault ``accept_without_valid``, and each must fail its
check. The power of the workload run is reported at 1 GHz with
``skip_empty`` at 0 and at 1, against release 1.2's 54.9 mW, with its
dynamic and leakage parts and the SLVT share behind the rise. No power limit
is set.

11 Tape-out base with spare cells
=================================

The slice tapes out with the 1 GHz grade's layout, which also serves the
850 MHz bin. Once the base layers are made, a change to the function or to
timing can only be made in the metal and via masks, with cells that are
already on the die. The base is release 1.3's function laid out again with
islands of spare cells in every region that holds standard cells. It is a
new layout, not an ECO: placement, clock tree and routing are run again.
The one routed database is signed off twice, at 1 GHz with the grade's
limits and constraints and at 850 MHz with the block's own, so that one die
serves both bins.

Release 1.5 is the base with two faults of the RTL mended (section 11.8).
Release 1.4 is the same layout method on release 1.3's RTL, without the
mend. It stays as it was signed off and is rebuilt in a folder of its own,
so that its routed database stays the start of any metal-only change to it.

The bench and model are release 1.3's with the base's own patches, and the
constraints are release 1.3's at 1 GHz and release 1.1's at 850 MHz,
unchanged. The outline (die 243.00 x 162.00 um, core 236.52 x 157.68 um), every
pin of release 1.1's pin table, the SRAM row, the channels, the west column,
the east control logic and the through-bus strips stay as in release 1.1.
Every target of the grade and of release 1.1 holds at its own clock, and
the ceiling of 55,200 placed instances without fill counts the spares.

11.1 Islands
------------

Each island holds the same mix, given below. It covers what a small
functional change needs (a gate or two of decode, a register with its
synchronous reset, a two-way select, a compare bit) and what a metal-only
timing fix needs (a strong buffer and a hold delay cell). Every spare is an
RVT cell of the kit.

======================= ============================= ========== ========================
Function                Cell                          Per island Inputs tied
======================= ============================= ========== ========================
scan flop on ``clk``    ``SDFHx1_ASAP7_75t_R``        2          D low, SE to ``scan_en``
NAND2                   ``NAND2x1_ASAP7_75t_R``       4          high, output low
NOR2                    ``NOR2x1_ASAP7_75t_R``        2          low, output high
inverter                ``INVx1_ASAP7_75t_R``         2          low
AOI22                   ``AOI22x1_ASAP7_75t_R``       1          high, output low
OAI22                   ``OAI22x1_ASAP7_75t_R``       1          low, output high
XNOR2                   ``XNOR2x1_ASAP7_75t_R``       1          low
buffer, drive x4        ``BUFx4_ASAP7_75t_R``         1          low
hold delay cell         ``HB1xp67_ASAP7_75t_R``       1          low
tie high and tie low    ``TIEHIx1``, ``TIELOx1``      1 each
======================= ============================= ========== ========================

An island is 17 instances in three rows of cells, about 2.8 x 0.8 um. The
two islands nearest the ring node's registers (by the mean distance to
them) hold two more scan flops on ``ring_clk``, since a new control bit
would be a ring register. Spares are named ``spare_<island>_<function>_<n>``,
where the island is ``s00`` to ``s15`` below the SRAM row (row by row from
the south-west), ``c<k><j>`` in channel k from the west, and ``w00`` to
``w02`` in the west column.

11.2 Grid
---------

Distances are Manhattan, as a change is routed. The rule of section 11.5
asks for a spare of each function within 40 um of every cell. The grid
leaves 7 um of that to the island's own extent and its sites, so each
region gets the fewest islands, in a grid of equal cells, for which no
point of the region, edges included, lies more than 33 um from an island
centre. For a region of width w and height h with c columns and r rows of
islands, the farthest point lies w/2c + h/2r from its centre. The regions
are found from the rows by query (``flow/spare_grid.tcl``), and the grid
that results is given below.

================ =============== ======= ============== ================
Region           Size (um)       Grid    Farthest point Islands
================ =============== ======= ============== ================
below the row    236.52 x 71.55  8 x 2   32.7 um        ``s00``-``s15``
each channel     14.96 x 86.13   1 x 2   29.0 um        ``c<k>0``, ``c<k>1``
west column      24.73 x 86.13   1 x 3   26.7 um        ``w00``-``w02``
================ =============== ======= ============== ================

This gives 27 islands, 463 instances and 58 spare flops (54 on ``clk``).
Each island is placed on the free sites of its region's rows nearest its
grid point, as one block. In run R25 the farthest functional cell lay
33.7 um from a spare of its least common function (NOR2), and the farthest
ring register 31.3 um from a ``ring_clk`` spare flop.

11.3 Connection
---------------

Every input of a spare gate goes to its island's tie cell, so that no spare
output toggles, and every output is left open. A spare flop's D goes to tie
low, its clock to the ungated root of its clock, and its scan enable to
``scan_en``. The stitch places the island's two flops next to each other on
the chain that location gives the first, so an island adds at most two
scan links between gated and ungated branches.

Spares are placed after global placement and before the stitch and
detailed placement (``flow/spares.tcl``). The channels' partial blockages
are removed first, as detailed placement removes them, because the
legalizer treats every blockage as closed and would push the channel
islands below the row (the review's finding S1). The spares are then
fixed. Spare gates and tie cells are also set untouchable, so that repair,
sizing, buffer removal and detailed placement leave them as they are. Spare
flops are not, because the tree builder must connect their clocks.

11.4 Cost
---------

The spares take 463 instances and 57 um2, 0.9% of the placed instances.
The count is gated as for the grade (the review's finding S3). Every
placement and the clock tree stage report the count by class, with the
spares as a class of their own, and project the final count with release
1.3's growth from that stage to its final layout (run R19: 4,633 from
placement, 1,852 from the tree). A projection above 55,200 stops the build
before the next stage. The counts of run R25 are given below.

==================================== ========= ========== ===========
Class                                Placement Clock tree Final
==================================== ========= ========== ===========
Logic                                20,216    20,050     20,050
Flops                                10,714    10,714     10,714
Timing repair cells                  4,031     4,736      4,886
Inverters at flop outputs            6,034     6,038      6,037
Hold buffers                         0         1,025      2,325
Other inverters                      2,562     2,505      2,499
Port buffers                         2,463     2,463      2,463
Tap cells                            1,465     1,465      1,465
Clock tree buffers and gates         346       1,118      1,118
Spare cells                          463       463        463
SRAMs                                8         8          8
Total placed                         48,302    50,585     52,028
Projected final count                52,935    52,437
==================================== ========= ========== ===========

Of the hold buffers, 28 lie on scan links into or out of a spare flop. The
final count lies 3,172 below the ceiling, and both projections lay above
the final count.

11.5 Capacity for a metal-only change
-------------------------------------

A metal-only change can use only the spares within reach of the logic that
it changes. Every proposed change is judged against the table below before
it is accepted, and a change larger than the capacity near the logic that it
changes needs a base-layer change. The table gives, for each unit, the
spares of each kind within 40 um of any of its placed cells in the final
layout (run R25, ``make spares_check``).

============= ===== ===== ===== ===== ==== ===== ===== ===== ==== ==== =====
Unit          Cells Flops NAND2 NOR2  Inv  AOI22 OAI22 XNOR2 Buf  Hold Ring
============= ===== ===== ===== ===== ==== ===== ===== ===== ==== ==== =====
u_bitmap      4,288 29    60    28    28   14    15    15    15   14   0
g_bank[*]     2,384 48    96    48    48   24    24    24    24   24   2
u_queue       1,327 18    36    18    18   9     9     9     9    9    4
g_notice[*]   1,144 40    79    42    42   21    20    20    20   21   2
u_xbar_north  595   20    40    20    20   10    10    10    10   10   0
u_xbar_south  595   34    68    34    34   17    17    17    17   17   4
u_status_cdc  199   6     12    6     6    3     3     3     3    3    4
u_scanner     157   16    32    16    16   8     8     8     8    8    4
u_select      145   14    28    14    14   7     7     7     7    7    0
u_ring        86    6     12    6     6    3     3     3     3    3    4
u_regs        74    10    20    10    10   5     5     5     5    5    4
u_control_cdc 35    6     12    6     6    3     3     3     3    3    4
u_ack         29    14    28    14    14   7     7     7     7    7    4
============= ===== ===== ===== ===== ==== ===== ===== ===== ==== ==== =====

ECO 1 (section 9) added 228 gates, most of them a 128-bit zero test of the
mask select's output. Within 40 um of the mask select stand 91 spare gates
and 14 spare flops, so that change could not be made in metal on this base
and would need a base-layer change (the review's finding S5).

11.6 Checks
-----------

The spare check (``scripts/check_spares.py``, ``make spares_check``) reads
the placed and the final layout with the chain table. It reports the spares
by function and island, the largest distance from any functional standard
cell to the nearest placed spare of each function (to the spare cell, not
the island's centre), the largest distance from the ring's registers to
the nearest ``ring_clk`` spare flop, the islands ranked by the mean
distance from the ring's registers to their centres, the scan links and the
capacity table. It fails when a count differs from the plan, when a distance
exceeds 40 um, when a channel island lies outside its channel's rows, when
a spare input is not on a tie net of its island, when a spare gate output
is loaded, when a spare flop is unclocked, off the ungated tree, off a
chain, apart from its partner or has D off the tie-low net, when a ring
flop stands by an island other than the two nearest the ring's registers
(each flop counts to the island whose centre is nearest it), or when a
spare moved between the placed and the final layout. ``make
spares_check_cases`` shows it failing on a final layout without island
``s00``, on one with a spare input left open and on one with island
``s07``'s ring flops moved onto island ``w02``'s flops. The floorplan check of CI holds every island
within 3 um of its grid point, inside its region's rows, as one fixed
block, and fails on the layout without ``s00`` too.

The routed netlist is proved equal to the base's RTL, the scan shift
simulation runs through all 16 chains with the spare flops on them, and
the four-state check runs on the RTL and the final netlist.
``scripts/spare_timing.tcl`` reports the worst setup paths at SS and the
hold of every scan link through a spare flop at FF, with each clock's
constraints (``make spares_timing``).

11.7 Sign-off
-------------

The base is built once, in ``build/conilon_dbt_spares`` with the grade's
constraints and release 1.1's pin table, and its routed database is signed
off by two configurations. Neither has a ``[frozen]`` table, and each
carries the grade's nine faults and the base's two (section 11.8), built
against the base.

=============================== ============================================ ============================
Configuration                   Limits                                       Constraints
=============================== ============================================ ============================
``conilon_dbt_spares``          ``signoff/conilon_dbt_g1000.limits.toml``    ``constraints/g1000/``
``conilon_dbt_spares_850``      ``signoff/conilon_dbt.limits.toml``          ``constraints/``
=============================== ============================================ ============================

``make signoff`` builds the base and its views, runs the project's checks
with the rebuild of the earlier releases, and runs both configurations side
by side at six threads each. The make targets of the base are listed below.

======================== ==================================================================
Target                   Runs
======================== ==================================================================
``spares_src``           design files of the base at 1 GHz and at 850 MHz
``spares_place``         flow with the spare stage up to placement, with the count gate
``spares_cts``           clock tree, with the count gate
``spares_views``         final layout and views
``spares_checks``        release flow's checks with the read-back of the 850 MHz mode
                         views, instance ceiling, abstract and Liberty against release
                         1.1, spare check and its cases, spare timing, bench cases
``spares_bench_cases``   the base's tests on the RTL with each half of the mend taken back,
                         and ``waiting_take`` on the scanner fault of section 11.8
``spares_picture``       picture of the routed base with the islands marked
``rebuild_releases``     releases 1.1 to 1.4 rebuilt and compared with their runs
``signoff``              sign-off of the base at both clocks
``signoff_release_1_3``  sign-off of release 1.3
======================== ==================================================================

A metal-only change on this base may alter wires and vias on M1 to M7 only.
The same cells stay in the same places, fill and taps included, and spares
are connected where they stand. Its sign-off will hold the base layers with
``[frozen]`` against the routed database of the release that it changes,
whose DEF and GDS the rebuild check holds by their sha256 (the review's
finding S2).

11.8 Mended faults
------------------

Release 1.5 mends the two faults below in the base's RTL
(``spares/rtl.patch``, on a copy of the grade's RTL). Releases 1.1 to 1.4
carry both.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Unit
     - Fault
     - Mend
   * - ``dbt_ack_counter``
     - Both port events are registered, and the acknowledgment was judged
       against the count before the acceptance registered with it. An
       acknowledgment in the cycle that accepts the only outstanding
       writeback was taken as an underflow, and the count stayed at 1, so
       the release never ended (interface specification, section 6)
     - The acceptance of the same cycle is counted first. The acknowledgment
       counts where the count is not zero or an acceptance was registered
       with it, and is an underflow only where neither holds. The issue
       limit's total falls with it
   * - ``dbt_xbar_stage``
     - The data slices loaded with ``in_valid`` alone while the valid was
       reset, so at the start of a core reset the north stage showed a word
       that never passed with its valid (interface specification, section 7)
     - The data slices load with ``in_valid`` and not reset, so both stages
       hold their last word through a reset

The base's bench and model patches (``spares/bench.patch``,
``spares/model.patch``) go on copies of ECO 1's patched bench and model.
The bench gains a memory side that acknowledges each writeback in the cycle
that accepts it, and a check, in every run, that ``xbar_out_data`` holds the
last word that passed with its valid while ``xbar_out_valid`` is low. The
model no longer treats an acknowledgment in the only writeback's acceptance
cycle as a fault of the bench. The sign-off allows twelve runs, so the new
tests run inside two runs of section 3 of the testbench's notes, and each
can also run alone.

=============== =========== ==================================================================
Test            Run         Cases
=============== =========== ==================================================================
``ack_single``  directed    one line written back from idle, accepted and acknowledged at one
                            edge after ``wb_ready`` held it 1 to 4 edges, at limits 0, 1 and 2,
                            then status, done and a limit probe
``xbar_hold``   directed    core resets at offsets around a stream of through-bus words, with
                            words on every edge and on about half of them
``ack_traffic`` random      random traffic with 50 to 100% of the writebacks acknowledged at
                            acceptance, over limits 0, 1, 2 and 4
=============== =========== ==================================================================

The run ``directed`` also holds ``waiting_take``, which tests no part of
the mend: two notices to the line at which the scan waits, the first
keeping its bank's port busy and the second taking the line (interface
specification, section 5.4), with the next dirty line in another bank. It
catches the fault ``issue_after_notice_take``, in which the scanner no
longer holds its issue at the edge after such a notice, and which the
runs of releases 1.1 and 1.2 pass (testbench notes, section 8.3).

``make spares_bench_cases`` takes back each half of the mend in a copy of
the base's RTL (``spares/faults/``), and plants ``issue_after_notice_take``
in a third copy. It requires each test to pass on the base and fail with
its own check line on its copy. Both sign-off configurations plant the same
three faults. The change is a new layout of
the base with its flow, not a metal-only change, so every check of the base
applies as before.
