..
   ==========================================================================
   r04_first_signoff.rst : first full build and sign-off run
   ==========================================================================

=========================
R04 First full sign-off
=========================

``make signoff`` ran from a clean checkout of commit 0ddba62. The level
was rebuilt from RTL to GDS and views in about eight minutes, and the
sign-off command then ran every check. The run was stopped after 33
minutes, once the faults below were found, with the clock, power, drop
and constraint checks still running.

============== ======== ======== =========== =======
Stage          WNS (ps) TNS      Hold (ps)   DRC
============== ======== ======== =========== =======
clock tree     +13.4    0        +10.0       --
route          --       --       --          0
ECO            +52.6    0        +9.3        0
============== ======== ======== =========== =======

Passed: placement, size, structure, grid, design, LVS (metal traced to
the cells' pins, SRAMs as their LEF), macros, bench, coverage (100% of
lines and branches), parasitics, slack (36 of 36 items), corners,
routing, DRC and mutants.

Failed::

    FAIL  equiv   fail macros: 7 of 1112 macro inputs differ from the
                  synthesised netlist: g_bank[7].u_bank.u_sram.u_macro/clk, ...
    FAIL  rtl     the same seven SRAM clock pins
    FAIL  gatesim fail final/test=random,seed=1: ... writeback of bank 0
                  line 10 ... has mask 0122f771c807e15fd6dbd3b82abe98a5
    FAIL  electrical  fail port_buffers: 1 ports meet logic with no buffer
                  or pad between: xbar_in_valid
    FAIL  crossings   113 crossings with no [[crossing]] entry

Diagnosis. The clock-tree script moves each SRAM's clock pin onto a copy
of the nearest register leaf buffer. Its walk of the tree passed through
clock gates, so seven SRAMs were clocked by copies of gated leaves, and
bank 0's writes were lost whenever its gate was closed. Slack could not
show it, because a gated leaf has the same latency as a free one; the
equivalence and netlist simulation checks did. Separately, timing repair
at placement moved a clock gate's enable onto the ``xbar_in_valid`` port
net, bypassing its port buffer. The crossing entries for the two
handshakes had not been written.

Fix (commit 606f40c): the walk follows buffers only, the nets between
ports and their buffers are fixed after ``buffer_ports``, and the
configuration lists the handshakes' synchronizers and qualified hold
registers. Placed WNS fell from +84.3 to +54.7 ps, since repair may no
longer restructure the port nets. Run R05 repeats the sign-off.
