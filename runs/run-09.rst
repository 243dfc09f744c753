Run 09: bank arrangement, judged at global route
================================================

1 Purpose
---------

The first arrangement left global routing 280 tracks over before detailed
routing, 189 of them on M6, and two pockets over the 65% density limit. Its
pockets under and over the staggered state pairs were closed on three sides
by banks, so their buses crossed banks on M5 to M7, where the stacks of the
new grid (run 08) need the same tracks. This run tried bank arrangements in
which every region that holds logic has a channel that crosses no bank, and
judged each at global route, with the layout picture, the router's
congestion report and the floorplan check's density by region.

2 What was run
--------------

Each trial ran synthesis to global routing at 8 threads (about 6 minutes),
in a build folder of its own, from the RTL of run 07 (trials 1 to 12) and of
run 10 (trial 13). The picture of each trial shows the cells by path (path 0
blue, path 1 green, shared grey), the banks (orange), the pins (red) and the
global router's cells over capacity (magenta), drawn by ``make picture``'s
script with the congestion report (``layout_picture.py --congestion``).

3 Trials
--------

All trials keep the outline, the pins and the data flow from west to east.
From trial 1 on, the 16 banks stand in one row across the middle of the core
(state banks y = 34.66 to 118.66 um), reference banks two to a column, with a
band of 31.4 um of rows along each long edge. The trials are listed below;
overflow is in tracks, and the densities are the stretches of the floorplan
check over 65%.

=====  ========================================================  ========  =============================
Trial  Change from the trial before                              Overflow  Regions over 65%
=====  ========================================================  ========  =============================
1      Bank row, pin channels soft-blocked, east column open        507    not measured
2      Path 0 held to the south half, path 1 to the north, by   placement  (stopped)
       placement regions
3      No regions; the east column soft-blocked                   1,616    west 67.6, bands 65.2 to 67.9
4      Pin channels open to placement                             1,647    channels 73.9 to 83.5
5      Words over 96 bits two bits to a row                       3,002    channels 74.3 to 81.9
6      Slices kept out of the other path's channels               2,482    channels 67.0 to 76.6
7      Channels under a 50% partial blockage                    placement  (stopped)
8      Slices out of all state channels; reference pairs apart;   1,048    reference channel 93.9
       bank stacks up to six cuts
9      Slices out of the reference channels too                     923    band 68.9
10     Reference pairs each between state pairs; bank M8 joined   1,309    bands 65.5, 67.3
       back to back; 0.43 um between slice columns
11     No room between slice columns; routing adjustments of        415    bands 65.1, 66.6
       0.15 on M4, 0.10 on M5, 0.05 on M6 and M7
12     Placement density 0.58 in place of 0.60 (reverted)           531    bands 67.3, 66.6, 68.2
13     Welford stages spread evenly along their band               (see 4)  (see 4)
=====  ========================================================  ========  =============================

Trial 1 (``pictures/run-09-trial-01.png``) routed everywhere but in the east
column, which the placer had filled with both paths' Welford logic and the
results unit. Trial 2 stopped in placement: the placer closes a region to
all cells outside its group, clock and repair buffers among them, so two
regions that cover the core leave no row for the rest. Trial 3 kept the
east column free but left the bands and the west region too dense, because
the rows outside the soft-blocked channels hold only 24,100 um^2 for about
15,600 um^2 of cells, 65% on average. The channels must hold logic.

In trials 4 to 6 (pictures 04 to 06) the channels filled with the Welford
unit's 128-bit words. These need 128 rows, more than the 116 of a band, so
the slice script put them in the channels, whose rows reach through the bank
row; the channels then rose to 74 to 84% and the two paths' logic met in
them. Placing such words two bits to a row (trial 5) lets them fit a band
but doubles the wiring across them, which showed as narrow columns of
horizontal overflow. Trial 7 tried a partial blockage over the channels,
which the legalizer takes as a hard one under the fixed taps and end caps,
and placement stopped.

From trial 8 the slices keep out of every pin channel, which leaves the
channels to the banks' interface logic at 45 to 60%. Trial 10 placed each
reference pair between two state pairs for the drop (section 11.2 of the
specification); the gap between slice columns that it also tried widened
their walls without helping and was taken out again in trial 11. The layer
adjustments of trial 11 stop counting the grid's stacks twice: the global
router already takes their shapes off its capacity. Trial 12 lowered the
placement density and got worse. The stretches over 65% in trials 9 to 12
are the bands over the last state pairs, where the placer bunched the
Welford unit's late stages with their 128-bit words (in run 10, 766 flops of
path 1's slices between x = 260 and 280 um). Trial 13 spreads the Welford
stages evenly between its first and last stage.

4 Result
--------

Trial 13's figures and the floorplan that runs 10 on take are given in the
run table and in the record of run 10.

5 Not checked
-------------

The trials stopped at global routing, and only their setup slack after the
tree was read (between +2 and +14 ps at the flow's corners). The drop of each
trial's grid was estimated with the router's drop analysis on the trial's
placed database, at the per-instance power of run 08; those figures are
estimates and are not repeated here.
