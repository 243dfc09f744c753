Run 06: supply stacks onto every bank
=====================================

1 Purpose
---------

Every bank's VDD and VSS joined to the M9 straps through stacks of its
own, and the clock-domain crossings and the unread address bits listed for
sign-off.

2 What was run
--------------

``make final`` from a fresh synthesis, ``make checks``, and ``signoff run
--only grid,ir,macros,crossings,structure,electrical,slack``. The flow took
about six minutes on 8 threads, detailed routing two of them.

3 Cause
-------

The banks' supply pins are horizontal M4 lines, so only the vertical M9
straps cross them. A stack from an M9 strap down to such a line must pass
M8, and wherever an M8 strap of the other net lay over the line the power
grid generator dropped the stack. Over the state banks 0 and 3 of path 0
every VDD crossing was covered, and the other banks kept 1 to 67 stacks for
each net. Sign-off's drop analysis of run 04 read 56.9% on VSS.

4 Fix
-----

After the M8 straps are drawn, three of every four straps of each net are
cut out over every bank (0.5 um around it), together with their vias to M9.
The fourth stays whole, since the state banks stand alternately at the
south and north edges and M8 alone joins the columns between them. The bank
pass then finds free crossings everywhere. Stacks on all of the banks' M4
lines closed half of the M6 tracks over the banks, and global routing
overflowed by 2,153 tracks and stopped. The stacks are therefore kept on
every fourth line of each net over the 256x128 banks and every second over
the 256x32 banks, removed whole with their pads, as the per-bank counts
below show:

============================  ============  ============
Bank                          VDD stacks    VSS stacks
============================  ============  ============
Reference banks (256x32)      20 to 48      20 to 44
State banks (256x128)         58 to 64      63 to 82
============================  ============  ============

The grid generator's own check then found every shape of both nets
connected:

::

  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

The crossings are listed as a handshake: the request and acknowledge flags
as synchronizers, the held configuration and command as qualified data into
the core registers, and the status snapshot and command result as qualified
data back. The reset entry for the shift mode matched nothing, since that
mode is not searched, and was removed. The two low APB address bits are
listed as unread, because the register map is word aligned.

A partial placement blockage at 85% over each state pocket was also tried.
It brought the pockets to 52% but moved the cells into the datapath rows
(69.4%) and left the placement at -519 ps of setup slack against -51 ps, so
it was not kept.

Sign-off found one pin over the 320 ps slew limit at SS
(``u_results._1781_/B1``, 326 ps), which the flow's repair after global
routing had passed. A 10% slew margin for the repairs was tried. It left
four pins over (worst ``g_path[1].u_path.u_welford._20274_/A`` at 370 ps),
and ``res_tready_i`` lost its port buffer, so it was not kept either.

5 Results
---------

The flow's figures, against run 05:

==========================  =========  =========
Figure                      Run 05     Run 06
==========================  =========  =========
Setup WNS, slow (ps)        +3.8       +9.7
Hold WNS, slow (ps)         +12.2      +20.6
Setup WNS, fast (ps)        +117.2     +117.3
Hold WNS, fast (ps)         +6.8       +7.1
Global route overflow       322        280
Router violations           0          0
==========================  =========  =========

Sign-off on this layout:

=============  =========  ===================================================
Check          Result     Figure
=============  =========  ===================================================
grid           pass       7 of 7 items, both nets in one piece
macros         pass       11 of 11 items
crossings      pass       6 of 6 items
structure      pass       7 of 7 items, 2 unread inputs listed
slack          pass       36 of 36 items, setup +15.3 ps, hold +7.3 ps
electrical     fail       11 of 13 items, one slew pin at 326 ps
ir             fail       VDD 14.1% (98.7 mV), VSS 20.2% (141 mV)
=============  =========  ===================================================

The drop has fallen from 56.9% and VDD is in one piece, but the worst
points lie at banks near the east edge and in the reference region:

::

  fail drop/VDD: 14.102 % (at most 3), 98.7 mV at g_path[0].u_path.u_compare.g_bank[0].u_bank.u_macro (90.202, 23.328)
  fail drop/VSS: 20.152 % (at most 3), 141 mV at g_path[1].u_path.u_welford.g_bank[3].u_bank.u_macro (291.644, 109.104)

The median drop at the standard cells is 19 mV on VDD and 22 mV on VSS,
close to the whole 21 mV budget, so the grid derived in the power grid
script (about 10 mV) falls short of the workload's current even away from
the banks.

The project's checks pass except the floorplan check, whose two pockets
stay at 69.4% and 66.4%.

6 Open
------

The static drop on both rails, the slew pin, the two dense pockets and the
global-route overflow of 280 tracks (189 on M6, tightest at 128% at
x = 255 um) are listed as pending. DRC, LVS, equivalence and the
simulations were not run on this layout.
