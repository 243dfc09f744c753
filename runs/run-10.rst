Run 10: the bank row to GDS, and the joins of the bank grid
===========================================================

1 Purpose
---------

Run 10 takes the bank row of run 09 (trial 13) and the grid of section 11.2
of the pomelo-psa specification through detailed routing and the ECO stage,
and reads static IR drop, global-route overflow and region density on it.
The drop still failed, at one island of the bank row, and the grid was
joined there in two ways. This record covers both builds.

2 What was run
--------------

``make eco`` at 8 threads (about 3 minutes from synthesis to the ECO GDS on
this machine) for three builds, each followed by a partial sign-off run:
build 10a (the grid of section 11.2 before the joins, twelve-cut bank
stacks) with power and ir, build 10b (with the joins) with power, ir, grid,
placement, macros, routing, antenna, drc, lvs, slack, electrical and clocks,
and build 10c (six-cut bank stacks, setup repair in the ECO stage) with
power, ir, grid, routing, slack, electrical, clocks and drc. The drop was
split by part of the grid as in run 08, by repeating the sign-off's own drop
script with one group of layers made ideal.

3 Finding
---------

Build 10a dropped 34.3 mV on VDD and 33.4 mV on VSS (4.90% and 4.77%), both
at the west reference column of path 0 and 1 and at state bank 1 of path 0
beside it (x = 100.6 to 125.8 um). Every other bank stayed under 18 mV, and
the median cell dropped 3.6 mV, as derived. Made ideal, M9 took the worst
point from 34.3 to 6.4 mV, M8 to 23.9, the stacks to 25.8 and V5 alone to
29.6 mV.

Banks that stand back to back share their M8 straps and form islands of M8,
which meet the rest of the grid only through the M9 straps that cross them,
since the rails' M8 follows the rows and the banks' M8 their supply lines.
This island is the only one without a bump of either net over its straps.
A VDD bump feeds the strap at x = 125.0 um, over the island's east edge,
but the bank lines stop short of that strap, so it had no stack and no via
to the bank's M8:

::

  VDD M8 x=117244..125908 dy=300   (bank strap, reaching the strap at 124.21..125.81)
  VDD VM8 x=114210 w=1600 : 13     (vias only under the straps at 114.2
  VDD VM8 x=119610 w=1600 : 13      and 119.6 um, none at 125.0 um)

The island therefore drew about 30 mA on each net down four straps from the
bands, 20 to 40 um away.

4 Fix
-----

Two joins were added to the grid script (``flow/scripts/pdn.tcl``):

* Every crossing of a bank's M8 strap with a whole M9 strap of its net that
  has no stack gets the top via of the bank stacks: 341 vias on VDD and 232
  on VSS.
* A spine on M8 in the halo at each bank's pin edge joins one net of the
  bank's M8 straps to the M8 straps of the channel's rails, and so to the M9
  straps over the channel: VSS beside a mirrored bank, VDD beside an upright
  one. The spine is up to 0.4 um wide and keeps 0.1 um from every other
  strap end. Two halos, where the rows come within 0.35 um of the bank, are
  too narrow and get none.

The first build with spines took them 0.35 um from the bank on every side
and shorted 313 times with the rail straps of the rows that come closer.
The second left same-net notches between the rail straps and the bridges,
and the third two minimum-step markers at the ends of the spines between
the two reference banks of a column. The fourth routed clean (build 10b).

Build 10b then failed two other checks. DRC found 453 markers of M7.W.2
(the width of M7 across its direction at most 0.64 um) on the twelve-cut
bank stacks, whose M7 pads are 1.308 um wide. Six cuts give 0.624 um, so the
bank stacks were cut back to six (build 10c), which also gave global routing
back the tracks over the banks: the overflow fell from 1,225 to 641 tracks.
Slack missed by 0.7 ps at four digitizer port registers (``dig_data_i[51]``
to ``u_dig_if.data_o[51]``, through five hold buffers), where the flow's own
report had +0.9 ps. The ECO stage (``flow/scripts/eco.tcl``) now also
repairs setup at the slow corner on the extracted wires, by sizing and
buffering only, to a margin of 5 ps. On build 10b it sized 108 cells and
took the worst slack from -5.1 to +4.5 ps in its own timing; on build 10c
its timing showed +9.2 ps and nothing was changed.

5 Results
---------

The figures of the three builds are compared below. The drops, slack and
DRC come from the sign-off runs of each build (only the checks named in
section 2), overflow and router violations from the flow.

==========================  ===============  ===============  ===============
Figure                      10a              10b (joins)      10c (six cuts)
==========================  ===============  ===============  ===============
Static drop, VDD            34.3 mV, 4.90%   13.7 mV, 1.96%   14.0 mV, 2.00%
Static drop, VSS            33.4 mV, 4.77%   15.1 mV, 2.16%   17.9 mV, 2.56%
Median cell, VDD / VSS      3.6 / 3.5 mV     3.3 / 3.4 mV     3.4 / 3.5 mV
Worst bank, VDD / VSS       34.3 / 33.4 mV   13.2 / 12.6 mV   13.5 / 12.8 mV
Global-route overflow       1,225 tracks     1,225 tracks     641 tracks
Router violations           0                0                0
DRC (sampled windows)       not run          M7.W.2, 453      pass, 0 markers
Setup, sign-off             not run          -0.7 ps          +9.5 ps
Hold, sign-off              not run          +6.9 ps          +6.3 ps
==========================  ===============  ===============  ===============

The drop of build 10c is split by part of the grid below (mV), from the
sign-off's drop script repeated with one group of layers made ideal. It is
compared with the derivation in section 11.2 of the specification, which
gives the same table.

=====================  ======  =====  ======  ===  ====  ===
Point                  Drop    Rails  Stacks  V8   Mesh  M4
=====================  ======  =====  ======  ===  ====  ===
VDD, median cell       3.4     1.1    0.6     0.2  2.7   0.1
VSS, median cell       3.5     1.0    0.7     0.3  2.8   0.1
VDD, worst bank        13.5    0.8    3.8     0.6  9.0   2.6
VSS, worst bank        12.8    0.7    4.0     0.7  9.5   1.0
VDD, worst point       14.0    5.5    3.7     0.1  5.8   0.5
VSS, worst point       17.9    8.9    5.0     0.7  6.4   0.6
=====================  ======  =====  ======  ===  ====  ===

Against run 08 (run 07's grid, 19.1 mV median and 98.7 mV worst bank on
VDD), the median fell by a factor of 5.6 and the worst bank by 7.3. The
mesh now carries most of each drop, as the derivation assumes, and the rails
carry current sideways only where a strap lost its stacks.

6 Overflow and density
----------------------

In build 10c the global router leaves 641 tracks over, tightest at
(228.0, 73.0) um at 112%. Most lie in the south band at x = 200 to 220 um,
where the buses from path 0's late Welford stages run east to the pin
channel of its banks 2 and 3, at the mouth of that channel, and at the south
edge of the row east of it, where path 1's logic has crossed into the south
band (``pictures/run-10-congestion.png``, overflowing cells in magenta). The
router closes them with no violation. One stretch of the floorplan check is
over 65%: the south band under the first reference pair, at 65.5%, where
path 0's CORDIC and reciprocal slices stand. Run 11 takes both up in the
placement around the slices.

7 Not checked
-------------

The split was run on build 10c's layout with the per-instance power of its
own sign-off run (198.7 mW). DRC runs on a sample of the die's windows (100
of 496), so markers in the other windows would not have been seen.
Electromigration is not judged, since the kit gives no current limits.
