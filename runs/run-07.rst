Run 07: slew repair on the routed layout
========================================

1 Purpose
---------

The last electrical miss of run 06, one pin over the slew limit at SS, closed
by a scripted change on the routed database instead of a new flow run.

2 What was run
--------------

``make eco`` on the run 06 layout, first in a copy of the results folder and
then in place, and ``signoff run --only electrical,slack,routing,placement``
on the copy. The stage took about 35 seconds, of which the router took 8.

3 Cause
-------

The pin ``u_results._1781_/B1`` is fed from ``u_welford._15992_`` in path 1,
an ``INVx1_ASAP7_75t_L`` that also drives a register there. The net runs
from the path 1 datapath to the results block, and its single-drive inverter
gives a slow edge at the far end. The flow's repair after global routing
judged the net on estimated wires and passed it. Sign-off found it 6 ps over
the limit, and the flow's own extraction finds it 23 ps over:

::

  u_results._1781_/B1                   320.0  342.6  -22.6 (VIOLATED)
  g_path[1].u_path.u_welford.w4_m2_q[0][10]$_DFF_P_/D  320.0  332.2  -12.2 (VIOLATED)
  g_path[1].u_path.u_welford._15992_/Y  320.0  332.2  -12.2 (VIOLATED)

4 Fix
-----

The stage (``flow/scripts/eco.tcl``) reads the final database, the
constraints on the built tree and the extracted parasitics of both corners.
It finds every pin over the limit, sizes up the driver of each such net to
the next cell of the same function and threshold voltage, and repeats this
until no pin is over. A buffer is inserted only where no larger cell exists.
Here one round sufficed:

::

  eco.tcl: round 1, 3 pins over 320.0 ps
  eco.tcl: g_path\[1\].u_path.u_welford._15992_ INVx1_ASAP7_75t_L -> INVx2_ASAP7_75t_L
  eco.tcl: round 2, 0 pins over 320.0 ps
  eco.tcl: 1 cells changed, 2 nets rerouted

The fillers are removed, and every unchanged cell is locked during detailed
placement, so that only the resized inverter moves (1.4 um). The wires of its
two nets are removed, global routing is completed incrementally and the
router closes them with no violation. Fillers and supply connections are then
restored, and the database, DEF, netlist, constraints and GDS are written as
``7_eco``. Sign-off now reads ``7_eco.def`` and ``7_eco.gds``.

5 Results
---------

The sign-off figures on run 06 and on this layout are compared below:

==========================  =========  =========
Figure                      Run 06     Run 07
==========================  =========  =========
Slew pins over, SS          1          0
Worst slew at SS (ps)       326.0      300.8
Setup WNS, slow (ps)        +15.3      +15.3
Hold WNS (ps)               +7.3       +7.3
Router violations           0          0
==========================  =========  =========

The worst SS slew now lies at
``g_path[1].u_path.u_welford.w5_delta_q[0][0]$_DFF_P_/D``. Sign-off on this
layout gave the following:

=============  =========  ==================================================
Check          Result     Figure
=============  =========  ==================================================
placement      pass       4 of 4 items
slack          pass       36 of 36 items, setup +15.3 ps, hold +7.3 ps
routing        pass       6 of 6 items
electrical     pass       13 of 13 slew, capacitance and fanout items
=============  =========  ==================================================

The electrical check failed only on the pending row for the slew pin, which
then had nothing left to cover, and the row was removed.

6 Open
------

The stage reads the flow's own extraction, which had the pin 17 ps slower
than sign-off's, so a pin that only sign-off puts over the limit would be
missed. The other sign-off checks (DRC, LVS, grid, drop, equivalence and the
simulations) were not run on this layout. The project's own checks, the
picture and the ``slack`` target still read ``6_final``.
