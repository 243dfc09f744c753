Run 08: static IR drop of run 07, split by part of the grid
===========================================================

1 Purpose
---------

The routed layout of run 07 fails static IR drop by a factor of five to seven
(14.1% on VDD, 20.2% on VSS, against 3%), while the derivation in the power
grid script predicted about 10 mV in total. This run finds where the
derivation goes wrong before the grid is changed.

2 What was run
--------------

``signoff run --only power,ir`` on the run 07 database (``7_eco``), which
gave the per-pin voltage files and per-segment current files of both nets.
The drop analysis was then repeated five times for each net, from the same
database, sources and per-instance power, each time with the sheet or cut
resistance of one group of layers set to 1e-6 ohm: the rails (M1, V1, M2),
the rail and bank stacks (V2 to V7 and M3 to M7), the M8 to M9 vias (V8),
the mesh (M8 and M9), and the banks' M4 lines. The share of a group is the
drop it removes. The shares of groups in series add up nearly to the whole,
and the exceptions are noted below. The supply wires of the database were
also counted by layer.

3 Findings
----------

The counts of supply wire are the first finding. M8 holds 527 um of 1.6 um
strap for VDD and 552 um for VSS, against about 8,000 um that the grid script
draws on each net. The second grid pass draws the M8 straps after the rail
stacks, and every 1.6 um strap covers three rails of the other net, whose
stacks pass through M8 every 5.4 um. The straps are cut into pieces round
those stacks, and the pieces without a via are removed. M8 therefore joins
almost nothing.

The M9 straps run north to south only, and a bump's 16 um pad covers three
straps of its net in every 40 um, so about 60% of the M9 straps have no feed
of their own. Without M8 their current comes sideways through the stacks and
along the 0.018 um rails (28 ohm/um for M1 and M2 together). The split below
shows it (mV).

=====================  ======  =====  ======  ====  =====  ======
Point                  Drop    Rails  Stacks  V8    Mesh   M4
=====================  ======  =====  ======  ====  =====  ======
VDD, median cell       19.1    10.6   2.4     0.2   6.4    0.0
VDD, worst cell        66.5    48.9   7.7     0.4   36.4   -0.2
VDD, worst bank        98.7    34.8   46.1    3.2   65.3   10.9
VSS, median cell       22.1    15.7   3.2     1.3   21.5   0.2
VSS, worst cell        109.7   79.8   12.1    0.8   69.6   1.2
VSS, worst bank        141.1   65.1   39.0    2.2   90.2   10.7
=====================  ======  =====  ======  ====  =====  ======

The rails and the mesh do not add up, because each carries the current that
the other cannot: with ideal rails the unfed straps are joined through them,
and with an ideal mesh every strap is fed. Either way, the missing M8 is the
cause. The derivation took 1 mV for rails and stacks, assuming every M9
strap fed by the mesh. It is a factor of two off for the median cell (19 to
22 mV against about 10) because the rails carry current across the straps.

The worst cells lie on the east edge (x = 298.5 um), 27 um east of the last
bump column, where the rails carry the current furthest. The banks are off by
a factor of ten (99 and 141 mV against 3 to 5 mV) for two further reasons:
the stacks were thinned to every fourth supply line of a 256x128 bank and
every second of a 256x32 bank, so that most lines draw their current along
M4 from the next stacked line, and the lock's bank power (3 and 6 mW)
comes on top of each bank's own Liberty power of about 3 mW, 9 mW for a
256x128 bank in all, where the derivation took 6 mW.

4 Fix that followed
-------------------

The grid was redesigned from this (section 11.2 of the pomelo-psa
specification, and runs 09 and 10):

* M8 straps lie over the rails, one of the rail's net above every rail,
  0.22 um wide, so that every rail stack meets M8 of its own net and M8
  joins all M9 straps. They are drawn into the rails' supply wiring once the
  rail stacks stand, so that nothing cuts them.
* Over every bank, an M8 strap of 0.30 um lies over each supply line, and
  every line gets a stack at each M9 strap of its net that crosses the bank,
  with up to twelve cuts. The banks' straps reach 0.2 um past the bank and join
  those of a bank standing back to back.
* The banks stand in one row with open bands beside it (run 09), so that no
  signal needs the tracks over the banks that the stacks take.

5 Not checked
-------------

The split rests on the workload power of this run (195.3 mW) and was not
repeated for the new grid, whose figures come from the sign-off runs.
Electromigration is not judged (the kit gives no current limits).
