..
   ==========================================================================
   r01_first_synthesis.rst : first synthesis of the full RTL
   ==========================================================================

=======================
R01 First synthesis
=======================

The full RTL at queue depth 12 was synthesized at the slow corner with
RVT and LVT cells (no SLVT). The result was 43,084 cells, 11,278 flops
and 17,414 um2, of which 11,008 um2 are SRAMs. All 366 instantiated clock
gates were kept.

The synthesis timing report, with ideal clocks and wires by fan-out, put
the worst paths on the writeback port's ready input::

    Endpoint u_ack.outstanding_zero/D, slack -214.6891
    Startpoint wb_ready, rising edge of clk
      590.0000   input delay and latency
      ... OR2x2, INVx2, then eleven FAx1/MAJx2 cells (ripple count)
     1325.7391   arrival
     1111.0500   required

The same input reached the 32-bit writeback counter of the status
registers (-191.6 ps). The ready input arrives 590 ps into the cycle, and
the accepted writeback then ran through a 12-bit and a 32-bit ripple
increment before a flop.

Fix (commit 50d06bb): both counters take the accepted writeback and the
acknowledgment from registers one cycle after the port, and the limit
check compares three totals computed from flops, which the late reserve
signal only selects. Release-done stays correct because the outstanding
count's zero flag includes the accept in flight.

============================ ========= ==========
Figure                       Before    After (R03)
============================ ========= ==========
Worst synthesis slack        -214.7 ps -77.8 ps
Worst path                   wb_ready  scanner pick to bitmap summary
============================ ========= ==========
