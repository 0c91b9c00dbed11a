..
   ==========================================================================
   r09_recovery.rst : area recovery attempts on the 1.0 layout
   ==========================================================================

=====================
R09 Recovery attempts
=====================

The breakdown of R08 put 8,520 inverters behind flop outputs, 7,529 hold
buffers and 7,597 repair cells into the 62,173 placed instances of release
1.0. Four attempts and one synthesis probe were built from RTL to the
final views with ``make views`` and eight threads, each in a build folder
of its own, and broken down with ``scripts/instance_breakdown.py``. None
reached sign-off as a whole run.

1 Attempts
==========

Attempt 1 frees the kit's delay cells (``HB1xp67`` to ``HB4xp67``) for hold
repair alone. Its synthesis kept the register policy keep without the
same-polarity rule, which gave the same 9,973 inverters as release 1.0. The platform's bar on ``*xp*`` cells had left only ``BUFx2``
and ``BUFx4``, so an input port with a hold miss got a chain of two to five
of them. The hold buffers fell from 7,529 to 5,562, and the layout holds 5,622
delay cells. A path of the 1.0 layout shows the
cause of the input-port misses at FF: the budget counts from the mean
register arrival (188.4 ps), while the capturing register of
``xbar_in_data[316]`` sits behind a clock gate and is clocked at 215.1 ps::

    189.24 v xbar_in_data[316] (in)
    208.44 v input7960/Y (BUFx2_ASAP7_75t_R)
    229.71 v hold18847/Y (BUFx2_ASAP7_75t_R)
    246.09 v hold18848/Y (BUFx4_ASAP7_75t_R)
    229.70   data required time
     16.43   slack (MET)

Attempt 2 adds to attempt 1 a synthesis that may store a register's
complement (register policy free, every register kept, no same-polarity
rule). The scan flop has only an inverted output, so a same-polarity
register needs an inverter behind it. The inverters at flop outputs fell
to 6,224, and setup slack rose, because those inverters had stood on
nearly every path. The placed netlist was proved equal to the RTL
(``make equiv``: equivalent, mode replace, registers free, ``scan_en``
held at 0). This is the flow of commit 0498fe9.

Attempt 3 adds to attempt 2 a hold margin of 5 ps in place of 10 ps at the
clock tree stage. A scan-in path of attempt 1 had met hold by 5.7 ps before
its delay cell, which the 10 ps margin had added. Only 224 hold buffers
went, so the margin is not the cause, and the change was not kept.

Attempt 4 adds to attempt 2 a scan chain order by clock gate (commit
f27dbdf). Stitched by position alone, a chain crossed between gated
branches at nearly every link, and a path of attempt 1 shows the cost: a
link from a bank 3 register to a bank 0 register, 30 ps apart in clock
arrival at FF, needed a delay cell::

    188.93 ^ g_bank[3].u_bank.g_stage_byte_enable[2].bits[23]$_DFF_P_/CLK
    226.93 v g_bank[3].u_bank.g_stage_byte_enable[2].bits[23]$_DFF_P_/QN
    243.59 v hold20097/Y (HB1xp67_ASAP7_75t_R)
    218.56 ^ g_bank[0].u_bank.g_merge_mask[0].bits[27]$_DFF_P_/CLK
     22.34   slack (MET)

Each half band of a chain now takes the flops of one clock gate in a row,
groups in the order of their mean position. The scan-in hold buffers fell
from 1,842 to 556, while the clock tree gained 320 buffers and the repair
cells 970, so the total fell by 586. The shift simulation of the final
netlist passed on all 16 chains (``make scan_shift``), and the sign-off
command's slack check alone passed on this layout::

    PASS  slack        36 of 36 items passed, 681 s
    figures: period_ns=1.176 setup_slack_ns=0.12622 hold_slack_ns=0.008199

The probe synthesized attempt 2 without keeping every register. It gave
7,810 inverters at flop outputs after synthesis, against 8,738 for attempt
2 and 9,973 for release 1.0, but merged 16 flops, which the sign-off check
of the netlist against the RTL cannot follow. It was not laid out.

2 Figures
=========

The table gives the placed instances by class, fill and decap apart, and
the final stage's own slacks at SS (setup) and over all corners (hold).

============================ ======== ========= ========= ========= =========
Class                        R07 1.0  Attempt 1 Attempt 2 Attempt 3 Attempt 4
============================ ======== ========= ========= ========= =========
Taps and endcaps                4,921     4,921     4,921     4,921     4,921
Flops                          10,712    10,712    10,712    10,712    10,712
Inverters at flop outputs       8,520     8,512     6,224     6,230     6,192
Other inverters                 1,166     1,185     2,300     2,294     2,263
Port buffers                    2,460     2,460     2,459     2,459     2,459
Clock tree buffers and gates    1,278     1,278     1,328     1,328     1,648
Hold buffers                    7,529     5,562     4,820     4,596     3,611
Timing repair cells             7,597     7,509     6,581     6,580     7,551
Logic and SRAMs                17,990    18,038    18,773    18,773    18,175
Total placed                   62,173    60,177    58,118    57,893    57,532
Setup slack, final stage       --       +62.4 ps +119.6 ps +117.0 ps +114.5 ps
Hold slack, final stage        --        +9.5 ps   +9.2 ps   +6.7 ps   +9.1 ps
============================ ======== ========= ========= ========= =========

One port buffer of attempts 2 to 4 was taken into a repair cell's name,
and the port is still buffered. The sign-off command's slack and
electrical checks ran alone on the layout of attempt 2
(``signoff run --only slack,electrical``) and passed::

    PASS  electrical   13 of 13 items passed, 574 s
    PASS  slack        36 of 36 items passed, 575 s
    figures: period_ns=1.176 setup_slack_ns=0.13057 hold_slack_ns=0.008857

Setup slack at SS is +130.6 ps against R07's +67.8 ps, and hold slack is
+8.9 ps against +7.0 ps.

3 Open
======

The best count, 57,532 placed instances (attempt 4), misses the target of
52,800 by 4,732. Neither layout has had a whole sign-off run: the check of
the netlist against the RTL with complement registers, the power of the
workload run, the clocks, the drop and DRC are not judged on them. The
inverters left at flop outputs are those that synthesis keeps although the
register may store either polarity. The hold buffers left are on input
ports whose registers are clocked behind gates later than the mean arrival,
and on the remaining scan links between groups. Why the chain order added
clock tree buffers and repair cells is not yet known. Clocking the input
stages earlier and finding why synthesis keeps the inverters are the next
candidates.
