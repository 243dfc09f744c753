Run 05: routed layout and GDS
=============================

1 Purpose
---------

The first complete layout from synthesis to GDS, on the RTL as it stood,
with the bank gap and the further routing passes of run 04.

2 What was run
--------------

``make final`` from a fresh synthesis (89,194 cells, 21,807 registers), then ``make checks``
and ``signoff run --only slack,electrical``. The whole flow takes about five
minutes on 8 threads.

3 Changes on the way
--------------------

Four changes were tried and judged before this layout.

* Every other supply stack over the banks was removed to free M6. The
  removal left partial stacks and cut two banks off VDD, so it was dropped.
* The flow's drop analysis then showed that the banks' supplies were joined
  to the grid at few crossings, and at none for the VDD of path 0's state
  banks 0 and 3. M7 straps over each bank joined all but two banks, but
  raised global-route overflow from 281 to 1,001 and left 19 shorts on M6
  over path 0's bank 3, so they were not kept either. The flow's own drop
  analysis, which stops at the first cut-off pin and then writes no GDS, is
  left to sign-off, and the fault is listed as pending.
* A region holding each Welford unit between its own state pairs raised the
  wire length to 1.32 M um and left 364 sliced registers outside it.
* The scan swap had taken the digitizer registers out of the port column's
  fence; the swapped flip-flops now join the fence of the cell they replace.
  The chain stitch no longer stops when a strip ends on a synchronizer's
  first stage, but moves the last other flip-flop to the end. The chain
  outputs are buffered, and in the functional mode the chain inputs carry a
  setup false path with its reason, since no flip-flop selects them there.

4 Results
---------

Global routing ends with an overflow of 322 tracks, and detailed routing
closes in its first call with no violation. The flow's own timing on its
extraction, and sign-off's on its own, are:

==========================  =========  =========
Figure                      Flow       Sign-off
==========================  =========  =========
Setup WNS, slow (ps)        +3.8       +4.2
Hold WNS, slow (ps)         +12.2      n/a
Setup WNS, fast (ps)        +117.2     n/a
Hold WNS, fast (ps)         +6.8       n/a
Hold WNS, worst (ps)        +6.8       +7.6
==========================  =========  =========

Sign-off passed every slack item in both modes at both corners and all 13
electrical items. SRAM figures rest on the typical-only model and are
estimates.

The project's checks on the routed layout:

=====================  ===========================================  ======
Check                  Figure                                       Result
=====================  ===========================================  ======
Slices                 11,966 registers, largest distance 0.000 um  pass
Port skew, slow        223 registers, largest deviation 12.0 ps     pass
Port skew, fast        largest deviation 4.9 ps                     pass
Clock slew             105.7 ps at a bank pair buffer's input,      report
                       40.6 ps at a register (slow)
Vt share               SLVT 17.6% of 101,851 cells                  pass
Utilization            62.5% synthesized, 66.1% with scan           pass
Floorplan              71 of 73 items                               fail
=====================  ===========================================  ======

The floorplan check fails on two pockets, over path 0's banks 2 and 3 at
69.4% and over path 1's banks 0 and 1 at 66.4%, against 65%. The clock tree:

::

  Latency 313.2 - 332.5 ps, skew 19.3 ps, largest slew at a register 40.6 ps, wire 31248 um

5 Not checked
-------------

No whole sign-off run was made, so the grid, IR drop, DRC, LVS, equivalence
and crossing checks have not run on this layout. The scan shift and reset
simulations were not run. The constraints set no clock-path slew limit, so
the clock slew check only reports.
