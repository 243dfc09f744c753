Run 04: clock tree and first routes
===================================

1 Purpose
---------

The team's own clock tree, timing repair on the built tree, and the first
global and detailed routes of the full netlist with scan and slices.

2 What was run
--------------

``make cts`` and the routing stages on the placement of run 03. The tree is
sized with M5's wire resistance, built of SLVT BUFx12 cells under a BUFx16f
root with leaf clusters of at most 24 sinks and a skew bound of 25 ps. The
bank clock pins are taken off before the builder and hung on branches of
their own afterwards, the port registers are measured and balanced, the
constraints are read again, and setup and hold are repaired at both corners
with an 8 ps hold margin.

3 Clock tree
------------

The builder reported the following for the two clocks:

::

  Latency 304.8 - 320.5 ps, skew 15.7 ps, largest slew at a register 38.3 ps, wire 28359 um
  Latency 144.6 - 151.8 ps, skew 7.2 ps, largest slew at a register 22.8 ps, wire 853 um

The 245 digitizer and results port registers arrived within 5.7 ps of their
mean (327.0 ps) at the slow corner, so no balance buffer was needed.

The banks were first tapped from the register tree itself, at the net whose
arrival came closest to a lead of 140 ps. Within reach of some banks only
leaf nets were found, which gave leads from 33 to 176 ps, and one tap was
taken behind another bank's tap buffer. Each path's banks now take their
clock from the root of the path's gated tree through a BUFx16f beside the
path's clock gate and one BUFx12 in the channel of each pair. That gave bank
arrivals of 186 to 268 ps against 325 ps at the registers.

Timing at the slow corner before and after repair on the built tree:

========================  =========  =========
Figure                    Before     After
========================  =========  =========
Setup WNS (ps)            -129.6     +0.3
Hold WNS (ps)             -62.0      +8.0
========================  =========  =========

4 Routing
---------

With the platform's even 25% reserve on every layer, global routing
overflowed by 5,414 tracks, 4,582 of them on M6, in a column at x = 240 to
260 um. Over the banks, which block M1 to M4, M6 is the only horizontal
signal layer, and the column lies where the south pair of path 0's banks 2
and 3 meets the north pair of path 1's banks 2 and 3 back to back. The read
buses between the banks' channels and the logic in the pockets cross there.
The global route now holds back 30% on M2, 25% on M3 and M4, 15% on M5 and
10% on M6 and M7, which carry no pin access; the overflow fell to 427.

Detailed routing then stopped with 111 violations, and a second call left
12. All 12 were spacing faults between banks that stood back to back, whose
obstructions reach their edges:

::

  Metal Spacing M4 175.5880 67.2000 srcs: inst:g_path\[0\].u_path.u_welford.g_bank\[1\].u_bank.u_macro
                                          inst:g_path\[1\].u_path.u_welford.g_bank\[0\].u_bank.u_macro

The extraction of the final stage refused the layout with 61 shorts, so no
GDS was written.

5 Fix
-----

Banks that stand back to back keep two sites (0.108 um) apart, and the flow
routes again up to twice while violations remain (run 05).
