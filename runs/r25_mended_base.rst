..
   ==========================================================================
   r25_mended_base.rst : the mended base's layout and recorded figures
   ==========================================================================

==========================================
R25 Layout of the mended base, with record
==========================================

Releases 1.1 to 1.4 carry two faults of the RTL. An acknowledgment in the
cycle that accepts the only outstanding writeback was taken as an
underflow, and the count stayed at 1, so the release never ended. At the
start of a core reset the through bus showed a word that never passed with
its valid. ``spares/rtl.patch`` mends both on a copy of the grade's RTL
(design specification, section 11.8). The mend changes the base's
function, so the base was laid out again with its flow rather than changed
in metal, and release 1.4's database stays as it was signed off.

The flow ran in the working tree, whose flow files and RTL equal those of
commit 859bc5c, at 8 threads: synthesis to views in 3 minutes. A later
check run in the base's folder, given no RTL files, resynthesized release
1.1's RTL there and redrew the floorplan. ``make spares_views`` then
remade both from the mended RTL and left the routed DEF (sha256
729f4ec3...) and GDS (d54fd8d5...) unchanged, and every figure below comes
from that database.

Layout
======

Synthesis gave 40,118 cells, 44 more than release 1.4's. The stages' own
timing is given below in ps at 1 GHz. Global routing ended without
overflow after five extra iterations, and detailed routing with no
violation and no antenna fault.

========================== ======== ======
Stage                      Setup    Hold
========================== ======== ======
placement, after repair    +47.7    --
clock tree, after repair   +11.2    +10.0
global route, after repair +3.4     +10.3
routed, ECO stage          +50.8    +9.7
final, scan enable held    +62.7    +9.7
========================== ======== ======

The count gate projected 52,935 from placement and 52,437 from the tree,
and the final layout places 52,028 instances without fill, 2,115 fewer than
release 1.4. Most of the difference is hold repair, with 2,325 hold
buffers against 3,544. The spare check passed on the placed and final
layouts. The farthest functional cell lies 33.7 um from a spare NOR2, and
the farthest ring register 31.3 um from a ``ring_clk`` spare flop. The
islands nearest the ring's registers are s15 (18.3 um) and s07 (33.9 um),
which hold the ring flops, and then s14 at 47.9 um.

Record
======

``signoff run --record --only slack,placement,routing,size,power`` ran for
both configurations on this database at 5 threads. Every item passed::

    1 GHz    figures: synth_cells=40110 ... cell_area_um2=7891.8 wire_length_um=7.1707e+05
             power_mw=64.837 period_ns=1 setup_slack_ns=0.074922 hold_slack_ns=0.010176
    850 MHz  figures: synth_cells=40110 ... cell_area_um2=7891.8 wire_length_um=7.1707e+05
             power_mw=54.85 period_ns=1.176 setup_slack_ns=0.16889 hold_slack_ns=0.010176

Setup moved by more than the record's 2% of the period at both clocks, so
the rows of those checks were renewed in ``runs/signoff.csv``. The bench,
endpoint and exception rows are R22's, which the change leaves within their
bounds. The figures are given below beside release 1.4's (R22).

=========================== =================== =================== =================== ===================
Figure                      Release 1.4, 1 GHz  R25, 1 GHz          Release 1.4, 850    R25, 850 MHz
=========================== =================== =================== =================== ===================
Setup at SS, ``func``       +30.4 ps            +74.9 ps            +118.4 ps           +168.9 ps
Setup at SS, ``shift``      +776 ps             +763 ps             +952 ps             +939 ps
Hold at FF / SS             +8.8 / +17.4 ps     +10.2 / +28.0 ps    +8.8 / +17.4 ps     +10.2 / +28.0 ps
Power, workload run         64.91 mW            64.84 mW            54.92 mW            54.85 mW
Wire length                 726,679 um          717,071 um          the same layout     the same layout
Cell area                   8,044 um2           7,892 um2           the same layout     the same layout
Placed instances, no fill   54,143              52,028              the same layout     the same layout
=========================== =================== =================== =================== ===================

The worst setup path at 1 GHz now runs from ``u_bitmap.summary[2]`` to
``u_scanner.look_bits[26]``, and ``wb_ready`` to ``u_queue.empty`` follows
at +80.9 ps. At 850 MHz the worst runs from ``wb_ready`` to
``u_queue.empty``. The worst hold path at FF ends at
``u_xbar_north.g_data[10].bits[21]``.

The RTL sign-off of CI (``--only lock,design,bench,coverage,mutants``) on
the same tree passed: 16 of 16 bench items, 100% of 383 lines and of 174
branches, and 28 of 30 mutants caught (20 of 20 in control logic), with
survivors 29 and 31 (``tb/README.rst``, section 8).

Power
=====

The power of the workload run at TT is given below in mW, split by
``scripts/instance_breakdown.py`` from each run's ``power/instances.tsv``.
The figures at ``skip_empty`` 0 are those of the record. Those at 1 come
from ``signoff run ... --only power -D workload="test=workload
+skip_empty"`` at 3 threads, once for each configuration, on the same
views.

========================= ========= ========= =========== ===========
Part                      1 GHz, 0  1 GHz, 1  850 MHz, 0  850 MHz, 1
========================= ========= ========= =========== ===========
SRAM estimate             28.80     28.80     24.00       24.00
SRAMs, Liberty            22.86     22.87     19.59       19.58
Cells, dynamic            13.10     13.14     11.18       11.10
Cells, leakage            0.082     0.082     0.082       0.082
Total                     64.84     64.89     54.85       54.76
Spares, all               0.067     0.067     0.057       0.057
========================= ========= ========= =========== ===========

Release 1.4 drew 64.91 and 64.97 mW at 1 GHz and 54.92 and 54.83 mW at
850 MHz (R22). The spares' share is their flops' clock power.

Not checked
===========

The record renewed only the five checks named. Clocks, IR drop, DRC, the
timing audits and the faults were left to the release run (R26).
