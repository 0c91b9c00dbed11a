..
   ==========================================================================
   design_review.rst : review findings on the plan and where each is covered
   ==========================================================================

=========================
Conilon-DBT design review
=========================

1 Result
========

The plan was reviewed against the requirements before design work by
reviewers who had no part in it. They worked concrete cases through it
(area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own
hazards) and reported only faults that they could show with a failing
case. A second reading of the plan added three cases (R13 to R15). Each
finding is listed below with its failing case, its severity, the fix that
the specification now carries, and the test or run that covers it. Run
names are the testbench's ``+test=`` names.

2 Findings
==========

The table gives every finding. Severity is serious where the case loses or
duplicates data, stalls a release or breaks a sign-off target, and minor
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's SRAM model ORs writes: after reset a clean-line write of byte 0 leaves the other bytes unknown, and no write can clear a bit
     - serious
     - The project's own overwriting model of the macro is used in every simulation, stated as an assumption about the abstract macro (specification section 1)
     - every run (random SRAM contents at start); ``+test=directed`` clean write then release; fault ``sram_or_write``
   * - R2
     - Only positions 0 and 96 dirty. Level one picks group 0 and holds group 3 ahead. A notice to position 40 joins the release, but no step looks at group 1 again, so its bytes are written one release late
     - serious
     - A clean line joins the release only above the new pick in its group or in or beyond the new look group. Clean positions in skipped groups go to the next epoch. The scan ends only when both levels find nothing
     - ``dbt_pipeline`` Murphi model (three groups); ``+test=directed`` lookahead case; fault ``look_fold_dropped``
   * - R3
     - Line 7 of bank 2 is issued at edge E. A notice to it checked before E still reads its current bit as set, does a read-modify-write of the stale word, and the next release writes bytes 0 to 3 a second time
     - serious
     - A line is clean for a notice when its next bit is clear and its current bit is clear or cleared by an issue at this edge (specification 3.3)
     - ``+test=directed`` notice at the issue edge; Murphi exact-mask invariant; fault ``clean_ignores_issue``
   * - R4
     - Lines 10 and 20 dirty. Line 10 is issued and 20 picked at edge 3. A notice to clean line 15 joins the release, but the search already looks past 20
     - serious
     - The race rule is judged against the scan state that the edge establishes (new pick, new look group), and a line counts as issued once the scan has passed it
     - ``dbt_pipeline`` Murphi model; ``+test=directed`` front-and-pick case
   * - R5
     - A bank at peak rate on dirty lines keeps its port busy at every edge, so the scan never passes it and release-done never comes while the stream lasts
     - serious
     - A notice to the waiting pick is its issue (picked-line rule). A merge register writes a repeated line without a read. A stream of distinct dirty lines is a stated limit
     - ``+test=directed`` busy bank on distinct lines and on the waiting line
   * - R6
     - Ten writebacks outstanding at a core reset. After it, an old acknowledgment arrives, and release-done is pulsed while a new writeback is unacknowledged
     - serious
     - The integration notes require the memory side to be reset with the block. The testbench's memory model drops its pending acknowledgments on ``rst_n``
     - ``+test=resets`` and ``+test=directed`` acknowledgments across a core reset
   * - R7
     - With a reset synchronizer inside, registers leave reset at the third or fourth edge, so a notice in the first cycle may be dropped without trace
     - serious
     - Both resets arrive synchronous to their clocks and are timed as inputs. The first accepting edge is given (interface specification section 9)
     - ``+test=resets`` first-cycle accesses
   * - R8
     - A 15 um channel with 2 um halos leaves 11 um rows, under the 14 um at which rows get no taps
     - serious
     - 19 um channels, checked by the floorplan script in CI
     - floorplan check in CI; ``signoff run --early`` on the placed design
   * - R9
     - Resetting every register puts a gate before about 5,300 data scan flops, and the size estimate left out port and hold buffers
     - minor
     - Only control state and valid bits are reset. The size estimate includes port and hold buffers
     - cell counts at first synthesis and placement (run records)
   * - R10
     - One clock gate for a 577-flop through-bus stage gives about 190 ps from the gate to its leaves, against about 95 ps for a bitmap group
     - minor
     - Wide registers are gated in slices of at most 32 flops
     - port-register skew measurement after the tree
   * - R11
     - An outstanding limit of zero would block every issue
     - minor
     - Zero means no limit
     - ``+test=ring`` limit zero
   * - R12
     - A core reset during a snapshot transfer, or a counter read as two ring words across a refresh, returns a mix such as 0x0001FFFF
     - minor
     - The snapshot source changes only while the handshake is idle, and every word of one frame is answered from one snapshot taken at the header
     - ``+test=ring`` counter read across its carry
   * - R13
     - A notice meets both the merge rule and the picked-line rule: N1 writes line X, N2 to X merges without a read, and is also taken as X's issue, so the writeback misses N1's bytes
     - serious
     - The picked-line rule overrides the merge rule: such a notice always reads and never writes, and the race check tells the mask bank so (specification 3.3)
     - ``+test=directed`` waiting line written twice, and written twice while the limit holds it; ``dbt_pipeline`` Murphi model; fault ``merge_over_pick``
   * - R14
     - After a reset of one domain alone, core and ring hold different limits (16 in the register, none in the core), because only status was refreshed
     - serious
     - The control value is refreshed continuously. After a core reset the core holds every issue until its first copy has arrived
     - ``+test=ring`` and ``+test=resets`` control value after each reset alone
   * - R15
     - A ring reset between a write frame's header and its data makes the node take the data word 0x0000 as a header with hop count zero and lose frame alignment
     - serious
     - A frame is one unbroken run of ``ring_in_valid`` with an idle cycle between frames. After a reset the node drops words until it has seen an idle cycle
     - ``+test=ring`` ring reset in mid-frame; fault ``ring_no_idle_wait``

The faults named in the last column are deliberate bugs of each finding's
kind. The sign-off command plants each in a copy of the project, and the bench
must fail on it. The fault ``sync_one_flop`` covers the clock-domain crossings
in the same way. It cuts the synchronizer to one flop, and the crossings check
must find that in the resynthesized netlist.

3 Budgets rechecked without a fault
===================================

Area (about 48% of 230 by 155 um), pin counts on each edge, routing supply
at the channel mouths, the through bus over the SRAM row, the SRAM read
path (about 650 of 1,176 ps), the port paths, static drop and the SLVT share
closed on recomputation. The race check and find-first cone came to 1,050
to 1,140 ps at RVT, which closes only narrowly, so the RTL keeps the race
check on registered state and LVT cells are allowed on that cone.

4 Review of ECO 1
=================

ECO 1 (interface specification, section 5.5; plan, section 9) was reviewed
against the released specification, RTL, bench, model and run records in
the same way, by working cases through the ECO's plan. The plan was fixed
as below before the patch was written. The table gives each finding, its
fix and the test, proof or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Synthesis removed both registers of bit 12 in the control crossing, ``hold[12]`` and ``dst_data[12]``. Restoring one leaves the other undriven, and a nearest-chain rule can put a ``clk`` flop on the ``ring_clk`` chain
     - serious
     - Both registers are restored by name, each stitched into a chain of its own clock (plan 9.4)
     - ECO netlist against the patched RTL: sign-off ``equiv`` and ``rtl``; scan shift through all 16 chains with the ECO's chain file (``make signoff``); floorplan check of the chains' clocks
   * - E2
     - The drop gates the queue's write, which also drives the 40 entry clock-gate enables. Copying only register cones leaves them on release 1.1's write, so a dropped line still loads an entry
     - serious
     - Every register input, clock-gate enable and output whose logic differs is an ECO endpoint (78, of which 40 enables)
     - ``make eco1_plan``; the ECO's functional check after the cone and fill stages (12,899 sinks); sign-off ``equiv`` of the ECO netlist with the patched synthesis, clock gates proved as enables
   * - E3
     - Keeping placement forbids removing dead gates, repair after releasing start cells moves them, and the restored registers are new clock sinks
     - serious
     - Placement is not kept; start cells stay locked through every legalization and repair, ``cells_moved`` is held at 0 by a goal, and the new sinks are listed under ``except``
     - sign-off ``frozen`` and ``goals`` of ``signoff/conilon_dbt_eco1.toml``; the ECO stages' own count of moved start cells
   * - E4
     - Release 1.1's model lets an empty-only line be written back or not, so a patch that drops such lines with ``skip_empty`` at 0 passes every run; the ring run sets bit 12 for a few frames
     - serious
     - The patched model is exact about empty lines outside the race window, and a proof shows the patched RTL with bit 12 tied low equal to release 1.1's, register by register between the two synthesized netlists
     - ``+test=eco_lines``, ``+test=eco_traffic`` and release 1.1's runs on the patched model; ``make eco1_tie_proof`` and ``eco1_tie_proof_case``; fault ``drop_ignores_skip``
   * - E5
     - With limit 2, ``wb_ready`` high, position 0 non-empty and 1 and 2 empty, a drop and an acknowledgment land in one cycle; a total that counts one leaks a credit and the release never ends
     - serious
     - Both counts move by the exact sum of their events (plan 9.2); runs at limits 1 to 4 with delays 1 to 8, cover points, and counts checked back at zero
     - ``+test=eco_lines`` (part ``eco_credit``); ``make eco1_cover`` and ``eco1_cover_case``; fault ``credit_one_decrement``
   * - E6
     - With ``skip_empty`` at 1 and positions 0 to 2 empty, the first writeback comes nine cycles after the request, over the limit of 8
     - minor
     - The latency target is stated at ``skip_empty`` 0; at 1 it is 6 cycles plus the number of leading empty lines (interface 5.2)
     - ``+test=eco_lines`` (part ``eco_latency``), whose bound fails on fault ``drop_holds_issue`` (``make eco1_bench_cases``); the workload run's latency figure at 0

The review also rechecked, without a fault, the setup of the zero test,
the instance ceiling (about 200 cells on 51,590), limit 1 with every line
empty, done for a release with every line empty, and each reset alone.

5 Review of the 1 GHz grade
===========================

The 1 GHz grade (plan, section 10) was reviewed against release 1.2's
specification, RTL, constraints and run records, with the plan's budgets
and estimates recomputed. The plan was fixed as below. The table gives each
finding, its fix and the report, proof or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - ``u_ack.total[1]`` to ``u_ack.issue_ok`` (+49.5 ps in R14, so -127 ps at 1 GHz) already runs from registers through the total's compares to a late select on the reserve, so an RTL fix of that form gives the same logic and slack. Its loss against release 1.1 comes from ECO 1's placement
     - serious
     - The RTL step restructures only the queue's count behind ``wb_ready``. The counter's path is estimated from release 1.1 (at least -31 ps) and judged at the first placement, with a compare on registered limit steps as the fallback, which needs the testbench and a sequential proof (plan 10.3)
     - run R17's path report of ``u_ack.total`` to ``u_ack.issue_ok`` (+48.4 ps, the block's worst at placement); ``make g1000_rtl_proof`` (grade's RTL equal to release 1.2's) and ``g1000_rtl_proof_case``, which must find fault ``accept_without_valid`` different
   * - G2
     - Release 1.2 places 51,721 instances against the ceiling of 52,800, 1,079 spare. Timing repair alone added 4,528 to 7,551 cells at 850 MHz (R10), and at 1 GHz every register path has 176 ps less, so setup buffers use up the spare before any hold cell
     - serious
     - The ceiling is 55,200 placed instances without fill (48,000 plus 15%). Threshold swaps and sizing go ahead of buffering, and every placement is broken down by class (plan 10.4)
     - ``scripts/instance_breakdown.py`` on every placement of the grade and on its final layout (``make g1000_place``, ``make g1000_instances``); R17 placed 47,647 and 52,000, R18 and R19 49,065 and 53,698
   * - G3
     - R11's worst path (+144.6 ps) runs from ``wb_ready`` to ``u_queue.wb_valid`` and keeps about +57 ps at 1 GHz, so the plan had no figure for a register path outside ECO 1's logic
     - minor
     - The plan states that every path of release 1.1 had at least +144.6 ps, so none is estimated below -31 ps, and puts R03's race-check cone on the first placement's watch list (plan 10.3)
     - run R17's path report of the race-check cone into ``u_bitmap`` and its summary (+93.2 ps and +86.5 ps)
   * - G4
     - 590 ps and 530 ps scaled by 1,000/1,176 give 501.7 ps and 450.7 ps. Budgets of 500 ps and 450 ps favour the block, so a ``wb_ready`` path closed at +1 ps fails the neighbour's share by 0.7 ps
     - minor
     - Every budget is rounded up to the next picosecond: notices 400 ps, writeback and acknowledgment 502 ps, release, reset and through bus 451 ps (plan 10.1)
     - sign-off ``sdc`` of the grade's constraints against its locked limits (``signoff/conilon_dbt_g1000.toml``), passed with 23 of 23 items in R19

The review also rechecked, without a fault, the loss of each path class
(176 ps register to register, and 88, 106 and 97 ps from the input
classes), the SRAM power of 3.6 mW, the port-register skew bar of 30 ps,
hold, which does not depend on the period, the cycle targets under a change
that moves a register, and byte-identical rebuilds of releases 1.1 and 1.2
when changes to shared scripts are switched on only for the grade.

6 Review of the tape-out base with spare cells
==============================================

The tape-out base (plan, section 11) was reviewed against the floorplan,
release 1.3's run records and the rule that a metal-only change must find
its spares within 40 um. The plan was fixed as below. The table gives each
finding, its fix and the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The channels carry a 50% placement blockage until detailed placement, and the legalizer treats every blockage as closed. A spare stage that legalizes before then pushes the eight channel islands below the row, and a mask-bank cell at the top of channel 0 is then about 86 um from the nearest spare
     - serious
     - The spare stage removes the channels' partial blockages as detailed placement does, then places each island on free sites of its own region's rows (plan 11.3)
     - the spare check on the placed and final layouts of R21 (every channel island in its channel's rows) and the floorplan check of CI, which holds each island in its region's rows
   * - S2
     - The tape-out base had no rebuild hash, so a later edit to the spare stage could move an island, and a metal-only change would be checked against a base that differs from the masks
     - serious
     - Each release of the base has the sha256 of its routed DEF and GDS in the rebuild check of the releases, release 1.4 from its release run and release 1.5 from R25 (plan 11.7)
     - ``make rebuild_releases``, which rebuilt releases 1.1, 1.2 and 1.3 byte for byte in R21's working tree, in R23 and R24 also found release 1.4's DEF (5b2eca72) and GDS (63727b10) identical, and in R26 release 1.4's in its own folder and release 1.5's DEF (729f4ec3) and GDS (d54fd8d5)
   * - S3
     - 55,200 less 53,698 leaves 1,502, the spares take about 460, and a change of pin positions alone moved release 1.3's final count by 1,698 (R17 to R18). Each island also adds up to two scan links between gated and ungated branches
     - serious
     - Every placement and the clock tree stage report the count by class and project the final count with release 1.3's growth, a projection above the ceiling stops the build, the island's two flops follow each other on their chain, and the hold buffers on their links are counted (plan 11.4)
     - the count gate of ``make spares_place`` and ``make spares_cts`` and the final ceiling of ``make spares_instances``: R21 projected 53,232 and 53,641 and placed 54,143, with 26 hold buffers on spare links
   * - S4
     - A 40 x 36 um grid puts a point 38 um from the nearest island centre, and an island of x1 cells is about 7.6 um of row, so the 40 um rule fails on an ordinary layout, or passes only when measured to centres
     - serious
     - A grid whose farthest point lies at most 33 um from an island centre (27 islands, 463 instances), each island one block of three rows, and distances measured to the placed spare cell (plan 11.2)
     - the spare check: in R21 the farthest functional cell lay 33.7 um from a spare of its least common function, and the farthest ring register 27.9 um from a ``ring_clk`` spare flop
   * - S5
     - The base's capacity for a metal-only change was not stated, and ECO 1's 228 gates could not be redone in metal on it
     - minor
     - The specification states the spares of each kind within 40 um of each unit, and every proposed metal-only change is judged against them (plan 11.5)
     - the capacity table of the spare check (R21)
