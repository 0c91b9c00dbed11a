..
   ==========================================================================
   r10_recovery.rst : second round of area recovery, below 52,800
   ==========================================================================

=============================
R10 Recovery, second round
=============================

R09 left 57,532 placed instances (attempt 4, commit f27dbdf). Reading its
build stage by stage showed where the rest of the excess comes from. The
floorplan placed 4,921 taps, of which 3,720 were endcaps at the ends of the
row pieces, and 1,276 of those pieces are the 15 um rows of the SRAM
channels. Global placement added 5,721 buffers and inverters of its own
(``rebuffer`` cells), on a netlist whose worst slack after placement was
still -157 ps. Hold repair put 2,490 buffers on input port paths. Three
attempts were built from RTL to the final views with ``make views`` and
eight threads (six for attempt 6), each in a build folder of its own, and
broken down with ``scripts/instance_breakdown.py``. The numbering follows
R09.

1 Attempts
==========

Attempt 5 is f27dbdf with the placer's own buffering left out
(``global_placement -keep_resize_below_overflow 0``). The placer had sized
its buffers for cells that were not yet spread, and repair after placement
removed 1,403 of them again. Without them, repair at placement added 2,037
buffers for slew and 1,402 for setup, and the placed netlist held 50,431
instances against 52,299. The clock tree and hold repair then varied the
other way, so the final count fell only by 464::

    7_place   COMPONENTS 52299   (attempt 4)
    7_place   COMPONENTS 50431   (attempt 5)

Attempt 6 is f27dbdf with a new tap placement (commit 9019e81). Two
abutting rows share a well, so taps in every other row reach both wells of
the rows between them. Each even row and the top row gets taps at most
50 um apart, centred in each row piece, and a piece of an odd row that
its neighbours leave uncovered gets a tap of its own. Every row piece is
within 25 um of a tap in both wells, against the kit's 30 um. The early
run of the sign-off command judged the taps on the placed layout::

    PASS  placement    2 of 2 items passed, 11 s
            note: only taps were judged, by the rows and by the 47104 of 47104 cells that lie on one

The taps fell from 4,921 to 1,465, and the placed instances to 54,565.

Attempt 7 joins attempts 5 and 6 and changes the input buffers (commit
82cc014). An input's budget starts at the mean clock arrival, so a
register clocked behind a gate later than the mean needs hold delay on
its port path at FF. Where an input buffer drives only D or SI pins, four
at most, it is swapped for the kit's largest delay cell (``HB4xp67``),
which takes about 40 ps at FF against 20 ps for ``BUFx2``. The swap took
1,680 of the 1,708 input buffers, and the scan enable and other wide
inputs keep ``BUFx2``. Hold buffers on input port paths fell from 2,490 to
485. A first build that swapped every input buffer, the scan enable's
included, left setup at -124 ps on the scan enable's paths into the ring
registers in the route stage's repair, and was stopped there.

2 Figures
=========

The table gives the placed instances by class, fill and decap apart, and
the final stage's own slacks at SS (setup) and over all corners (hold).

============================ ========= ========= ========= =========
Class                        Attempt 4 Attempt 5 Attempt 6 Attempt 7
============================ ========= ========= ========= =========
Taps and endcaps                 4,921     4,921     1,465     1,465
Flops                           10,712    10,712    10,712    10,712
Inverters at flop outputs        6,192     6,262     6,278     6,212
Other inverters                  2,263     2,422     2,359     2,454
Port buffers                     2,459     2,463     2,459     2,463
Clock tree buffers and gates     1,648     1,892     1,293     1,341
Hold buffers                     3,611     4,707     4,490     2,109
Timing repair cells              7,551     4,528     6,309     5,562
Logic and SRAMs                 18,175    19,161    19,200    19,272
Total placed                    57,532    57,068    54,565    51,590
Setup slack, final stage      +114.5 ps +134.5 ps +113.3 ps +138.6 ps
Hold slack, final stage         +9.1 ps  +10.8 ps   +9.6 ps   +9.1 ps
============================ ========= ========= ========= =========

The sign-off command's placement, electrical and slack checks passed on
the layout of attempt 7 (``signoff run --only
slack,electrical,clocks,placement``). The run was stopped during the
clock check, to leave the cores to the whole run of section 3::

    PASS  placement    4 of 4 items passed, 28 s
    PASS  electrical   13 of 13 items passed, 384 s
    PASS  slack        36 of 36 items passed, 386 s

On the same build, the shift simulation passed on all 16 chains (``make
scan_shift``), the placed netlist was proved equal to the RTL (``make
equiv``), and the floorplan check of CI passed.

3 Outcome
=========

Attempt 7 is under the target of 52,800 placed instances by 1,210, and is
the flow of release 1.1. The inverters at flop outputs (6,212) and the
timing repair cells (5,562) are now the largest classes that serve no
function of their own. Attempt 5 alone did not pay, and was kept only
because attempt 7 builds on it. Hold buffers into the SRAM pins rose from
201 to 659 in attempt 7, which was not looked into.
