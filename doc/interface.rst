..
   ==========================================================================
   interface.rst : ports, registers and visible behaviour of conilon_dbt
   ==========================================================================

=====================================
Conilon-DBT interface specification
=====================================

1 Function
==========

Conilon-DBT records which bytes of each line of an L2 slice's eight data
banks have been written. Each bank reports its writes as notices. On a
release request the block writes every dirty line back to the memory side
as a masked partial writeback, and it returns release-done once the scan of
the slice has finished and the memory side has acknowledged every
writeback. A 576-bit through bus crosses the block with two register stages,
and a 16-bit register ring gives access to control and status.

A line is named by its bank (0 to 7) and its index (0 to 255). Its position
is bank x 256 + index. A bank's lines therefore occupy positions 256 x bank
to 256 x bank + 255, and a release writes lines back in increasing position.

This specification describes release 1.2, which is release 1.1 with ECO 1.
ECO 1 lets software stop the writeback of lines whose mask is empty (control
bit 12, section 5.5). With that bit at 0, its reset value, release 1.2
behaves exactly as release 1.1 at every port and in every cycle. In release
1.1, bit 12 is spare and such lines are always written back. Release 1.2
was signed off from commit 4340ae8 (run R16), and release 1.1 from commit
6483713 (run R12). The 1 GHz grade (release 1.3) has release 1.2's
function with a faster core clock (section 11). It was signed off from
commit 871b9e9 (run R20). The tape-out base (release 1.5, section 12) has
release 1.3's function with two faults mended, which releases 1.1 to 1.4
carry: an acknowledgment in the cycle of the only writeback's acceptance
(section 6) and the through-bus data at the start of a core reset
(section 7).

2 Ports
=======

All functional ports are sampled or driven on the rising edge of ``clk``,
except the ring ports, which belong to ``ring_clk``. The ports are listed in
the table below.

=========================== ===== ====== ===================================================
Port                        Dir   Width  Function
=========================== ===== ====== ===================================================
``clk``                     in    1      core clock, 850 MHz
``rst_n``                   in    1      core reset, active low, synchronous to ``clk``
``ring_clk``                in    1      ring clock, 200 MHz, asynchronous to ``clk``
``ring_rst_n``              in    1      ring reset, active low, synchronous to ``ring_clk``
``notice<b>_valid``         in    1      bank b (0 to 7) notice valid
``notice<b>_line``          in    8      line index written
``notice<b>_byte_enable``   in    128    bytes written (bit i is byte i)
``wb_valid``                out   1      writeback valid
``wb_bank``                 out   3      bank of the line written back
``wb_line``                 out   8      line index
``wb_mask``                 out   128    dirty bytes of the line
``wb_ready``                in    1      memory side accepts the writeback
``ack_valid``               in    1      one writeback acknowledged
``release_req``             in    1      one-cycle release request
``release_done``            out   1      one-cycle release-done
``xbar_in_valid``           in    1      through bus in, valid
``xbar_in_data``            in    576    through bus in, data
``xbar_out_valid``          out   1      through bus out, valid
``xbar_out_data``           out   576    through bus out, data
``ring_in_valid``           in    1      ring word in, valid
``ring_in_data``            in    16     ring word in
``ring_out_valid``          out   1      ring word out, valid
``ring_out_data``           out   16     ring word out
``scan_en``                 in    1      scan shift enable, 0 in functional operation
``scan_in``                 in    16     scan chain inputs
``scan_out``                out   16     scan chain outputs
=========================== ===== ====== ===================================================

A transfer happens on a port at a rising edge of its clock at which its
valid is 1 (for the writeback port, ``wb_valid`` and ``wb_ready`` both 1).
Outputs change only after rising edges of their clock.

3 Bank notices
==============

3.1 Normal operation
--------------------

A notice reports that the bytes set in ``notice<b>_byte_enable`` of line
``notice<b>_line`` of bank b have been written. A bank sends at most one
notice every second cycle, and all eight banks may send in the same cycle,
so the block takes up to four line writes a cycle on average. The byte
enable may be any value. A notice with an empty byte enable still marks its
line dirty, so the line is written back, with an empty mask if no other
byte was reported. Notices are never stalled.

Every byte reported by an accepted notice is written back exactly once, by
one of the releases that follow the notice (section 5.3 says which). A
writeback of a line carries exactly the bytes reported for that line since
its previous writeback, up to the moment the line was issued.

3.2 Overrun
-----------

A notice sampled one cycle after the bank's previous accepted notice is a
protocol error. It is dropped, and bit b of the status register's sticky
overrun field is set. The next notice is judged against the last accepted
one, so with ``notice<b>_valid`` high for three cycles the first and third
notices are accepted and the second is dropped.

4 Writeback and acknowledgment
==============================

4.1 Writeback port
------------------

``wb_valid`` stays high with stable ``wb_bank``, ``wb_line`` and
``wb_mask`` until the writeback is accepted by ``wb_ready``. ``wb_ready``
may be high or low in any cycle, and while it is low the block continues to
take notices. The writeback queue holds ``WB_QUEUE_DEPTH`` entries (8) in
addition to the output register. With ``wb_ready`` high the block accepts
one writeback every cycle.

4.2 Acknowledgments
-------------------

Each cycle with ``ack_valid`` high acknowledges one accepted writeback. The
acknowledgments carry no tag. The block counts accepted writebacks that are
not yet acknowledged (the outstanding count, 0 to 2,048). An acknowledgment
with nothing outstanding is a protocol error: it sets the sticky underflow
flag and leaves the count at zero.

4.3 Outstanding limit
---------------------

The control register's limit field bounds the number of writebacks in the
block's pipeline and queue plus the outstanding count. With a limit of
zero there is no bound. A line is issued only while that number is below
the limit, so with limit L at most L writebacks are accepted and
unacknowledged at any time. With lines waiting to issue, ``wb_ready`` high
and no acknowledgment, the number reaches the limit. A limit written in
mid-release takes effect within the control transfer time of section 8.4,
and a limit that is lower than the current number holds issue until enough
acknowledgments arrive.

5 Release
=========

5.1 Request and done
--------------------

``release_req`` is a one-cycle request. The edge that samples it is edge 1
of the release when no release is running. A release then scans every
position in increasing order, writes back each dirty line and, once the
scan has finished, every writeback has been accepted and the outstanding
count is zero, pulses ``release_done`` for exactly one cycle. A release
with no dirty line still pulses ``release_done``, and so does a release whose
dirty lines are all dropped as empty (section 5.5), with no writeback.

The scan finishes at the edge that issues the last dirty line, or at edge 2
if there is none, and the status bit epoch toggles there. If the last line
is written back, ``release_done`` is raised at the second edge after the
edge that samples the last acknowledgment. With no dirty line, it is raised
at the edge after the scan finishes (edge 3). Where the last lines are
dropped, it is raised at the third edge after the scan finishes, or at the
second edge after the last acknowledgment if that is later. If the last
line was taken by a notice to the line at which the scan waits (section
5.4), the third edge becomes the fourth.

A request sampled while a release runs (after its edge 1 up to and including
the edge that raises its ``release_done``) is held in a one-deep pending
flag. Further requests while one is pending merge into it. The pending
request starts the next release at the edge after the one that raised
``release_done``, so ``release_done`` is never high in two consecutive
cycles. The done of a release answers the request that started it and
every request merged into it.

=========================================================== ======================================
Request                                                     Done that answers it
=========================================================== ======================================
sampled with no release running                             the release that it starts
sampled during release A, none pending                      the release that starts after A's done
sampled during release A, one pending                       the same release as the pending one
sampled in the cycle that raises A's done                   the release that starts after A's done
sampled at edge 1 of a release that the pending flag starts that release
=========================================================== ======================================

5.2 Order and latency
---------------------

Within one release the writebacks appear in strictly increasing position,
and a line is written back at most once. With the queue empty, ``wb_ready``
high, the control value received (section 8.4) and no notice to the bank of
the first dirty line, ``wb_valid`` of the first writeback is high after
edge 6, so the memory side samples it at edge 7 (six cycles after the
request). This latency holds with ``skip_empty`` at 0. With it at 1, each
empty line ahead of the first non-empty one delays the first writeback by
one issue cycle, so the memory side samples it 6 + E cycles after the
request, where E is the number of leading empty lines. A fully dirty slice
with ``wb_ready`` high and no notices delivers its 2,048th writeback at most
2,059 cycles after edge 1.

5.3 Notices that race a release
-------------------------------

The release that writes back a notice's bytes is set as follows.

* A notice sampled before edge 1 is written back by that release.
* A notice sampled at or after edge 1, until the release's done, is written
  back either by that release or by the next one, and exactly once. It is
  in that release only if its line has not been issued yet, and a line
  counts as issued once the scan has passed its position, whether the line
  was dirty or clean then. The choice is otherwise free at the ports.
* A notice to a line that this release has already written back (its
  writeback has been seen on the port) is written back by the next release.
* A notice sampled after the scan has finished and before the done is
  written back by the next release.

Every byte reported during a release is therefore either in that release's
writeback of its line or pending for the next release, never lost and never
written twice.

5.4 Stated limit of a busy bank
-------------------------------

Each bank's single SRAM port is given to notices first, because notices
cannot be stalled. A notice to a clean line takes one port edge, and a
notice to a dirty line takes two unless it repeats the bank's previous line
(then one). A bank that sends notices to distinct dirty lines at its peak
rate leaves no free edge, and the scan, which is monotone, waits at that
bank's first dirty line until the stream stops. The release then completes
normally. A notice to the very line at which the scan waits is taken as
that line's issue, so a stream that repeats the waiting line does not hold
the scan.

5.5 Lines with an empty mask
----------------------------

A notice whose byte enable is all zero still marks its line dirty. With
control bit 12 (``skip_empty``) at 0, such a line is written back with an
empty mask, as in release 1.1. With ``skip_empty`` at 1, a line that the
scan issues and whose mask has no byte set is cleared and not written back.
Nothing appears on the writeback port, and neither the outstanding count
nor the ``writebacks`` counter moves. For the rules of section 5.3 the line
counts as issued once the scan has passed it.

The mask tested is the one that would otherwise be written back, so bytes
merged into the line before its writeback make it non-empty. This covers a
notice to the line at which the scan waits (section 5.4) and a notice to a
dirty line ahead of the scan (section 6). A notice to the line being issued
in the same cycle goes to the next release, as in section 6, and so does
not make that line non-empty.

A value of ``skip_empty`` written in mid-release takes effect within the
control transfer time of section 8.4. For a line already issued when the
new value arrives, either value may apply. After a ring reset the control
register reads 0, so skipping stops once the next transfer has reached the
core. After a core reset the core issues nothing until its first copy of
the control register has arrived (section 8.4).

6 Resource meetings
===================

The outcome wherever two requests meet on one line or resource is listed in
the table below. "Free" means that either outcome of section 5.3 is allowed.

=========================================================== ==========================================================
Case                                                        Outcome
=========================================================== ==========================================================
Notice to the line being issued in the same cycle           next release, with only the new bytes
Notice to the line at which the scan waits                  this release, its bytes in that line's writeback
Notice to a dirty line ahead of the scan                    this release, bytes merged into the one writeback
Notice to a clean line ahead of the scan                    free
Notices from several banks in the cycle of an issue         each judged alone by its own line, as above
Two notices of one bank to the same line, two cycles apart  both counted, merged into one stored mask
Notices to one line in successive releases                  one writeback per release, no byte twice
Release request while a release runs or one is pending      section 5.1
Acknowledgment with nothing outstanding                     underflow flag set, count stays zero
Acknowledgment in the cycle of a writeback's acceptance     both counted, order free
Empty line dropped with an acknowledgment                   both counted, the limit frees two
Empty line dropped with an acknowledgment and an issue      all three counted, the number moves by their sum
Empty line dropped with a writeback's acceptance            both leave the queue, which can report empty at once
Ring write of ``skip_empty`` while lines are in flight      section 5.5, free for lines already issued
Ring write of control while the core uses the old limit     new limit used within section 8.4's time
Ring read while the core changes status or a counter        one consistent snapshot for the whole frame
=========================================================== ==========================================================

7 Through bus
=============

Each word sampled on ``xbar_in_valid`` and ``xbar_in_data`` appears on
``xbar_out_valid`` and ``xbar_out_data`` exactly two cycles later. The data
outputs hold their last value while ``xbar_out_valid`` is low and are
undefined until the first word has passed.

8 Register ring
===============

8.1 Frames
----------

The ring passes each word through one ``ring_clk`` register, so
``ring_out_*`` follows ``ring_in_*`` by one ring cycle. A frame is one
unbroken run of ``ring_in_valid`` of three words: a header, then the data's
low and high 16 bits. Frames are separated by at least one idle cycle.

============ ======== ==========================================
Header bits  Field    Meaning
============ ======== ==========================================
15           answered set by the node that answered the frame
14           write    1 for a write, 0 for a read
13:11        address  register address
10:8         zero     sent as zero, passed unchanged
7:0          hops     nodes to pass before the target
============ ======== ==========================================

A node that receives a header with a hop count above zero forwards it with
the count reduced by one and passes the data words unchanged. A node that
receives a hop count of zero with answered clear is the target. It forwards
the header with answered set. For a read it replaces the two data words
with the register's low and high halves, and for a write it forwards them
unchanged and writes the register when the third word arrives. A header with
a hop count of zero and answered set is passed unchanged. Words beyond the
third of a run are passed unchanged, and a run shorter than three words
writes nothing.

8.2 Registers
-------------

Registers are 32 bits wide. The register map is given below.

======= ============ ====== =========== =============================================
Address Name         Access Reset       Contents
======= ============ ====== =========== =============================================
0       control      RW     0           [11:0] limit, [12] skip_empty, [14:13] spare, [15] clear errors
1       status       RO     0           see below
2       releases     RO     0           releases completed, wraps
3       writebacks   RO     0           writebacks accepted, wraps
4 to 7  none         RO     0           reads 0, writes ignored
======= ============ ====== =========== =============================================

A write to a read-only address is answered and changes nothing. Bits 31:16
of control read 0 and ignore writes. Bit 12 (``skip_empty``) reads back as
written and drops the writeback of empty lines (section 5.5). The spare
bits 14:13 read back as written and have no effect. In release 1.1, bit 12
is spare too.

====== =================== ===========================================================
Bits   Field               Meaning
====== =================== ===========================================================
0      busy                a release is running (edge 1 to its done)
1      pending             a request is pending
2      epoch               toggles each time a release's scan finishes
3      control received    the core holds a control value (section 8.4)
4      underflow           sticky, acknowledgment with nothing outstanding
7:5    zero
15:8   overrun             sticky, bit b for bank b
27:16  outstanding         accepted writebacks not yet acknowledged
31:28  zero
====== =================== ===========================================================

The sticky flags are cleared while control bit 15 is 1, and set again by a
new error once it is 0.

8.3 Snapshots
-------------

Status and both counters reach the ring as one snapshot that the core
refreshes continuously. The node takes the snapshot at a frame's header and
answers every word of the frame from it, so a 32-bit counter read across a
16-bit carry returns either the old or the new value, never a mix. Each
field may show its event up to two ``clk`` cycles after the edge that samples
it, independently of the other fields. A read is at most one snapshot old,
and a snapshot is at most 40 ``clk`` cycles plus 10 ``ring_clk`` cycles old.
Until the first snapshot after a ring reset, status and both counters read
zero. During a core reset, and until the first snapshot after it (within
section 8.4's time of R, section 9.1), status and both counters read as in
a snapshot taken before the reset, which may be older than that bound. It
is the last snapshot taken before the reset or, if the reset cut that
one's transfer, the one before it.

8.4 Control transfer
--------------------

The control register lives in the ring domain and is copied to the core
continuously. After either reset the copy is refreshed by the next transfer,
which completes within 40 ``clk`` cycles plus 10 ``ring_clk`` cycles. After
a core reset the core holds every issue until its first copy has arrived
(status bit 3), so the limit in force is always the register's value. This
needs ``ring_clk`` running and ``ring_rst_n`` released.

``ring_clk`` may be stopped between frames outside a reset. The core keeps
its copy of control, and a snapshot's age excludes the time for which
``ring_clk`` stood.

9 Resets
========

9.1 Core reset
--------------

``rst_n`` is sampled on ``clk``. Let R be the first edge that samples it
high after a reset. Every port of the core accepts a transfer from edge
R + 1 on: a notice, acknowledgment, release request or through-bus word
sampled at R + 1 is taken, and one sampled at an edge that saw ``rst_n`` low
or at R is ignored. From the second edge that samples ``rst_n`` low until
the reset ends, ``wb_valid``, ``release_done`` and ``xbar_out_valid`` are
low. A core reset clears the bitmaps (every line becomes clean, and its
bytes are never written back), the queue, the outstanding count, the
pending request, the sticky flags, both counters and the epoch bit. The
ring and its control register keep running.

The memory side must be reset together with the block, because
acknowledgments carry no tag. An acknowledgment from before the reset must
not arrive after it.

Minimum length: ``rst_n`` low for at least 4 ``clk`` edges and 4
``ring_clk`` edges.

9.2 Ring reset
--------------

``ring_rst_n`` is sampled on ``ring_clk``. Let Q be the first ring edge
that samples it high. While it is low and at Q, ``ring_out_valid`` is low
from the second edge that samples it low, and the words sampled from that
second edge through Q are dropped. The word sampled at the first low edge
still passes. A frame whose header is sampled at Q + 1 is taken if
``ring_in_valid`` was low at Q. After a ring reset the node drops every word
until it has sampled ``ring_in_valid`` low at Q or a later edge, so a run
under way at Q is dropped whole. The control register returns to zero, which
reaches the core within section 8.4's time. The core keeps running.

Minimum length: ``ring_rst_n`` low for at least 3 ``ring_clk`` edges and 4
``clk`` edges.

9.3 Both resets
---------------

Both resets may overlap in any way. Each side behaves as above.

10 Performance
==============

The figures below hold with ``wb_ready`` high and acknowledgments returned.

===================================== ==================== =======================
Figure                                Value                Condition
===================================== ==================== =======================
Notices taken                         4.0 a cycle          all eight banks at peak
Release request to first ``wb_valid`` 6 cycles             section 5.2, ``skip_empty`` at 0
Fully dirty drain (2,048 writebacks)  at most 2,059 cycles intake idle
===================================== ==================== =======================

11 1 GHz grade
==============

The 1 GHz grade (release 1.3) runs ``clk`` at 1 GHz. Its ports, registers
and every outcome at the ports are those of release 1.2, cycle for cycle,
so sections 2 to 10 hold for it unchanged and the figures of section 10
hold in cycles. Only the timing at the pins differs.

The grade's clocks and port budgets are given below. Each budget is the
external delay at the pin, counted from the mean arrival of the block's
clock at its registers. The scan enable is held at 0 in ``func`` and at 1
in ``shift``. Uncertainty is 35 ps for setup and 8 ps for hold in both
modes.

======================================================= ========== ========= =========
Clock or ports                                          Clock      ``func``  ``shift``
======================================================= ========== ========= =========
``clk`` period                                                     1.000 ns  10 ns
``ring_clk`` period                                                5.0 ns    10 ns
``notice<b>_*``                                         clk        400 ps    400 ps
``wb_*``, ``ack_valid``                                 clk        502 ps    502 ps
``release_req``, ``release_done``, ``rst_n``            clk        451 ps    451 ps
``xbar_in_*``, ``xbar_out_*``                           clk        451 ps    451 ps
``scan_in[0]`` to ``[14]``, ``scan_out[0]`` to ``[14]`` clk        451 ps    2.0 ns
``scan_in[15]``, ``scan_out[15]``                       ring_clk   2.5 ns    2.0 ns
``ring_in_*``, ``ring_out_*``, ``ring_rst_n``           ring_clk   2.5 ns    2.5 ns
crossings between ``clk`` and ``ring_clk``                         1.000 ns  1.000 ns
======================================================= ========== ========= =========

A crossing is bounded by a maximum delay and has no hold check.

12 Tape-out base
================

The tape-out base (release 1.5) is release 1.3's function laid out again
with spare cells. Its ports and registers are those of release 1.3, and so
is every outcome at the ports, cycle for cycle, except in two cases where
release 1.3 does not meet this specification. An acknowledgment in the cycle that accepts the only
outstanding writeback is counted, so the release ends (section 6), and the
through bus holds its data at the start of a core reset (section 7). In
releases 1.1 to 1.4 the first hangs the release with underflow set, and the
second shows the word sampled at the first edge of the reset. One die
serves both bins. At 850 MHz
the clocks of the design specification, section 2, and the budgets of the
integration notes, section 6.2, apply, and at 1 GHz those of section 11.

The spare flops are scan flops on the chains and change only the chains'
lengths. Each island's two flops follow each other, and a new pattern set
is needed for the base. The lengths are given below (run R25, chain file
``build/conilon_dbt_spares/6_scan_chains.tsv``).

=========== ============ ============= ===================
Chains      Clock        Flops a chain Spare flops on them
=========== ============ ============= ===================
0 to 14     ``clk``      704 or 705    54
15          ``ring_clk`` 208           4
=========== ============ ============= ===================

In ``func`` a spare flop loads 0 at every edge of its clock, since its D is
tied low, and its output reaches only the next flop's scan input. In
``shift`` it passes the chain's data like any other flop.
