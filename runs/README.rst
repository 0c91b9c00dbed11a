..
   ==========================================================================
   README.rst : table of layout and sign-off runs
   ==========================================================================

================
Conilon-DBT runs
================

1 Table
=======

Each run that decided something is listed below with the stage it reached.
Timing is at the slow corner (SS, 0.63 V, 100 C) in ``func`` with 5% OCV
and 35 ps setup uncertainty. Before the clock tree the clocks are ideal.
Area is standard-cell area plus the SRAMs. A dash means the stage did not
produce the figure. Each run has a record in this folder.

===== ================ =========== ======== ======= ===== ======== ===== ========= ================================
Run   Stage reached    Commit      WNS (ps) TNS     Hold  Overflow DRC   Area um2  Record
===== ================ =========== ======== ======= ===== ======== ===== ========= ================================
R01   synthesis        ee199a1+    -214.7   -34,837 --    --       --    17,414    ``r01_first_synthesis.rst``
R02   placement        ee199a1+    +59.6    0       --    0.098    --    19,244    ``r02_first_placement.rst``
R03   placement        a5aa765     +84.3    0       --    0.099    --    18,883    ``r03_queue_depth.rst``
R04   sign-off         0ddba62     +52.6    0       +9.3  --       0     --        ``r04_first_signoff.rst``
R05   sign-off         606f40c     +67.8    0       +7.0  --       0     19,612    ``r05_signoff.rst``
R06   sign-off         2fa47e2     +67.8    0       +7.0  --       0     19,612    ``r06_record.rst``
R07   release 1.0      3ecce7b     +67.8    0       +7.0  --       0     19,612    ``r07_release.rst``
R08   breakdown 1.0    f02e3e1     +67.8    0       +7.0  --       0     19,612    ``r08_breakdown.rst``
R09   final (att. 1)   see record  +62.4    0       +9.5  --       --    19,360    ``r09_recovery.rst``
R09   sign-off slack   0498fe9     +130.6   0       +8.9  --       --    19,224    ``r09_recovery.rst``
R09   final (att. 3)   see record  +117.0   0       +6.7  --       --    19,203    ``r09_recovery.rst``
R09   final (att. 4)   f27dbdf     +114.5   0       +9.1  --       --    19,183    ``r09_recovery.rst``
R09   sign-off slack   f27dbdf     +126.2   0       +8.2  --       --    19,183    ``r09_recovery.rst``
R10   final (att. 5)   see record  +134.5   0       +10.8 --       --    19,259    ``r10_recovery.rst``
R10   final (att. 6)   9019e81     +113.3   0       +9.6  --       --    19,288    ``r10_recovery.rst``
R10   final (att. 7)   82cc014     +138.6   0       +9.1  --       --    19,132    ``r10_recovery.rst``
R11   sign-off, record 82cc014     +144.6   0       +8.6  --       0     19,132    ``r11_record.rst``
R12   release 1.1      6483713     +144.6   0       +8.6  --       0     19,132    ``r12_release.rst``
R13   ECO 1 final      e94d9b1     +27.6    0       +9.3  --       0     --        ``r13_eco1_build.rst``
R14   ECO 1 sign-off   see record  +40.9    0       +8.9  --       0     19,144    ``r14_eco1_signoff.rst``
R15   ECO 1 record     aafdd30     +40.9    0       +8.9  --       0     19,144    ``r15_eco1_record.rst``
R16   release 1.2      4340ae8     +40.9    0       +8.9  --       0     19,144    ``r16_eco1_release.rst``
R17   grade, slack     31db979     +46.2    0       +9.6  0        0     19,172    ``r17_g1000_first_build.rst``
R18   grade, slack     d49f722     +101.2   0       +9.8  0        0     19,271    ``r18_g1000_release_pins.rst``
R19   grade, record    d49f722     +101.2   0       +9.8  --       0     19,271    ``r19_g1000_record.rst``
R20   release 1.3      871b9e9     +101.2   0       +9.8  --       0     19,271    ``r20_g1000_release.rst``
R21   base, final      e854a09     +26.9    0       +9.1  0        0     19,280    ``r21_spares_first_build.rst``
R22   base, record     e854a09     +30.4    0       +8.8  --       0     19,280    ``r22_spares_record.rst``
R22   850 MHz, record  e854a09     +118.4   0       +8.8  --       0     19,280    ``r22_spares_record.rst``
R23   release, not end 6fc9f7d     +30.4    0       +8.8  --       0     --        ``r23_spares_release.rst``
R24   release 1.4      8edd2a9     +30.4    0       +8.8  --       0     19,280    ``r24_spares_release.rst``
R24   850 MHz, release 8edd2a9     +118.4   0       +8.8  --       0     19,280    ``r24_spares_release.rst``
R25   mended, record   859bc5c     +74.9    0       +10.2 0        0     19,170    ``r25_mended_base.rst``
R25   850 MHz, record  859bc5c     +168.9   0       +10.2 0        0     19,170    ``r25_mended_base.rst``
R26   release 1.5      8a6f31e     +74.9    0       +10.2 --       0     19,170    ``r26_mended_release.rst``
R26   850 MHz, release 8a6f31e     +168.9   0       +10.2 --       0     19,170    ``r26_mended_release.rst``
R27   release 1.5      13e1d34     +74.9    0       +10.2 --       0     19,170    ``r27_waiting_take_release.rst``
R27   850 MHz, release 13e1d34     +168.9   0       +10.2 --       0     19,170    ``r27_waiting_take_release.rst``
===== ================ =========== ======== ======= ===== ======== ===== ========= ================================

R09's attempts 1 and 3 were built from the working tree: attempt 1 is
commit 0498fe9 with synthesis under the register policy keep (no
same-polarity rule, which left the netlist's 9,973 inverters as in release
1.0), and attempt
3 is 0498fe9 with a hold margin of 5 ps at the clock tree stage. Their
slacks are the final stage's own.

R10's attempt 5 is commit f27dbdf with the placer's own buffering left out.
Attempts 6 and 7 were built from the working tree before their commits, and
their flow files equal those of the commits named, comments aside. Their
slacks are the final stage's own.

R13's slacks are the ECO's final stage's own. R14 judged R13's views with
the configuration of commit c32df10 in the working checkout, before the
bench patches were committed (commit 61fe5fe), and left the function
checks out.

A commit marked ``+`` is that commit with the then-uncommitted bitmap and
scanner RTL of commit 3c9480c, which was written alongside.

From R17 on, the runs are of the 1 GHz grade, timed with ``clk`` at
1.000 ns and the grade's constraints (``constraints/g1000/``). R17's and
R18's slacks are those of ``signoff run --only slack`` and other timing
checks on their views, and their overflow is that of global routing after
its extra iterations.

From R21 on, the runs are of the tape-out base (release 1.4), the grade's
function with 27 spare islands, timed at 1 GHz with the grade's
constraints unless a row names 850 MHz. R21 was built in the working tree,
whose flow files equal those of commit e854a09, and its slacks are the
final stage's own, which times the block as sign-off does.
R23 had passed slack, drc and every check before the audits in both
configurations when the stop ended it. Its row repeats R22's slacks, which
its identical DEF gives. Its own slack check passed, and its figures were
not read, since the report that holds them is written at the end.
R24 repeated the release run to its end and signed release 1.4 off with
the release bars at both clocks. Its slacks are those of its own figures
lines, equal to R22's.

From R25 on, the runs are of release 1.5, the tape-out base with the RTL
mend. R25 was built in the working tree, whose flow files and RTL equal
those of commit 859bc5c, and its slacks are those of its recording sign-off
(``--only slack,placement,routing,size,power``).
R26 signed release 1.5 off with the release bars at both clocks. Its
slacks are those of its own figures lines, equal to R25's.
R27 signed release 1.5 off again with the base's bench test
``waiting_take`` and a twelfth fault. Its slacks are those of its own
figures lines, equal to R25's.
