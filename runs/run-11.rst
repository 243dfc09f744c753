Run 11: placement around the slices, judged at global route
===========================================================

1 Purpose
---------

Run 10 left one stretch of the south band at 65.5% cell density and 1,225
tracks of global-route overflow (641 with six-cut bank stacks). This run
looked for the causes in the placement around the fixed slices, and takes
the result to GDS with the grid of run 10.

2 What was run
--------------

Trials 1 to 13 ran synthesis to global routing at 8 threads (about 3
minutes each) on run 10's scripts with twelve-cut bank stacks, each judged
by the overflow and tightest area of the global router, the densities of
the floorplan check and the picture with the congestion overlay
(``pictures/run-11-trial-NN.png``). Trials 9 and 11 were taken on through
the ECO stage. The chosen scripts were then built with run 10's six-cut
stacks and the grid fix of section 5 (build 11), and signed off (S05, S06).

3 Findings
----------

* The Welford stages were spread only over x = 170 to 209 um (path 0) and
  227 to 250 um (path 1), from where the first placement put them. Where no
  column was free nearby, the slice search jumped far away: path 0's words
  W9 to W11 went to x = 268 to 298 um while W12 stayed at 208, so 128-bit
  words crossed x = 210 to 260 twice, and three registers landed in the
  west region.
* The banks' read pins lie at the foot of each bank, so path 1's read-side
  registers are pulled to the south mouth of its channels, and the first
  placement put about 1,170 um2 of path 1's Welford logic in the south band.
  Its wires up over the row are the vertical overflow at the row's south
  edge.
* The placer fills only the free part of a bin to its target. A stretch
  whose rows are a share s of fixed slices therefore ends near target +
  s x (1 - target): with Welford slices at 20 to 30% of a stretch and a
  target of 0.60, that is 68 to 71%, which matches the misses.

4 Trials
--------

The trials are listed below. Stretches are named by band and the x where
they start (S x117 is the south band beside the first reference pair).
From trial 5 each builds on the one before, except trials 10 and 12, which
were taken back.

=====  ==============================================  ========  =====================================  ===================
Trial  Change                                          Overflow  Stretches over 65%                     Setup, hold (ps)
=====  ==============================================  ========  =====================================  ===================
0      Run 10 (twelve-cut stacks)                      1,225     S x117 65.5                            +0.9, +7.6 (flow)
1      Welford stages evenly between the path's own    2,211     S x142 72.4, N x209 75.5, S x117       not run
       pairs, each register at its stage's x                     68.8, S x184 67.0, N x184 66.0
2      Placement around the slices from scratch        1,484     S x117 66.7, S x184 67.3               not run
3      Routability target 0.85                         451       S x117 68.6, N x209 65.7, N x117 65.3  stopped
4      Placer runs on to 6% overflow                   452       S x117 68.4, N x209 65.6, N x117 65.2  not run
5      Welford slices held to the path's band, every   551       S x117 65.8, S x142 65.4, S x184       not run
       band row tried                                            67.0, N x209 67.3
6      Spread ends at the east edge of the last pair   617       S x209 69.8, N x250 67.8               not run
7      Spread ends at the middle of the last channel   328       S x184 66.0, S x209 68.9               not run
8      Target 0.56 for the pass around the slices      353       S x184 65.3, S x209 66.2               not run
9      Target 0.55, routability target 0.75            382       none (64.0 at most)                    +3.1, +1.6 (FF)
10     Late words folded back west (taken back)        572       S x209 65.5                            not run
11     Trial 9 with steeper and further cell swelling  343       none (63.9 at most)                    +10.5, +8.2 (FF)
12     Late words at foot and head of the band         651       none                                   +1.1 (after tree)
       (taken back)
13     Trial 11 again, without a round limit on the    343       none                                   as trial 11
       router
=====  ==============================================  ========  =====================================  ===================

Trial 3 was stopped by another job's restart; its global route had
finished. Trial 11 was chosen: the Welford stages spread to the middle of
the path's last pin channel, their slices search every row of the path's
band and never the west region or a channel, and the placement around the
slices aims 5 points under the flow's density, runs on to 6% overflow and
swells cells for routability from 75% of the estimated capacity
(``flow/scripts/slices.tcl``, ``flow/scripts/place_around_slices.tcl``).

5 Grid fix found by DRC
-----------------------

A DRC run of run 10's layout on another sample of windows (``--seed 2``)
found two markers of M8.S.5 at the south mouth of a pin channel. The grid
generator adds a patch of M8 to each rail stack for minimum area, and at the
end of a rail, where an M9 strap only just overlaps it, the patch stands
0.045 um past the rail and its new M8 strap. The notch breaks the rule
against the straps beside it. The rail straps now reach over their stacks'
pads and patches (156 on VDD).

6 Results
---------

Build 11 (trial 11's placement, run 10's six-cut grid with the fix above)
gave the figures below, against build 10c. Slack, drop and DRC come from
the sign-off run of record, S06, on the same build.

===========================  ===============  ===============
Figure                       Build 10c        Build 11
===========================  ===============  ===============
Global-route overflow        641 tracks       476 tracks
Tightest area                (228.0, 73.0)    (228.0, 33.1)
                             112%             112%
Densest stretch              65.5%            63.9%
Router violations            0                0
Setup, SS (sign-off)         +9.5 ps          +8.4 ps
Hold, FF (sign-off)          +6.3 ps          +7.6 ps
Static drop, VDD / VSS       2.00% / 2.56%    1.91% / 2.10%
DRC, default and two more    default pass,    pass in all three
samples of windows           seed 2: M8.S.5
===========================  ===============  ===============

A whole sign-off run on build 11 before the last ECO change (S05) found
``res_tready_i`` driving an OR gate beside its hold buffer: a repair had
hung logic straight onto the port net (``port_buffers``). The ECO stage now
buffers every input port whose net reaches logic, with one buffer for all
its loads, which on build 11 is ``res_tready_i`` alone; slack did not move.
The overflowing cells are drawn in ``pictures/run-11-congestion.png``.

7 Not checked
-------------

Trials 1 to 13 ran on twelve-cut stacks, and only trials 9 and 11 were taken
to the ECO stage. The remaining overflow lies at the channel mouths of the
second state pairs and is the local fan-out of the late 128-bit words.
Lowering the global router's layer adjustments would clear the count
without changing its cause, and was not done.
