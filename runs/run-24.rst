Run 24: threshold recovery on the routed database
=================================================

1 Purpose
---------

Timing repair takes SLVT wherever it helps, and leaves many SLVT cells on
paths that have since gained slack, so the share stood at 21% in runs 22
and 23 against the respin's target of 20%. The ECO stage now takes every
SLVT cell outside the tree whose worst path keeps 15 ps at SS to its LVT
twin, from the most slack down, and takes back a swap that leaves its path
under 15 ps or its output over the slew limit (specification, section 15.4).

2 What was run
--------------

``make eco`` from the ECO stage on run 23's routed database, 8 threads.

3 Results
---------

::

  eco.tcl: threshold recovery, 14076 of 21593 SLVT cells to LVT (20118 candidates, 6042 taken back), margin 15.0
  worst slack max 9.6   (flow, after the recovery)
  core_clk period_min = 708.82   (slow corner alone, after the slow-corner step)

The SLVT share fell from 21.4% to 7.4%, with the flow's worst setup at +8.8
ps after routing and the slow corner's minimum period at 708.8 ps, under
714 ps. The twins share footprints, so no cell moved and the ECO stage
routed 4 nets again, those of its two sized cells. The slow-corner step then
swapped 13 cells back to SLVT.

4 Decision
----------

Kept. Since that step makes cells faster, the review of the plan (R6) asked
for hold at both corners after it, which run 29 adds as a last timing step.
