Run 27 and 28: two more measures against the overflow (failed)
==============================================================

1 Purpose
---------

Run 26 left 637 tracks of global-route overflow against the respin's
target of 500, on horizontal edges of the south band beside the power
grid's rail stacks. Run 27 gave the placement's routability rounds the
global router's own congestion, with the flow's layer adjustments, instead
of the placer's estimate, so that the placer sees where the overflow is.
Run 28 kept the stacks' pads on the intermediate layers to their minimum
width, to give the horizontal layers back the tracks that the pads take.

2 What was run
--------------

``make eco`` from the placement (run 27) and from the floorplan (run 28),
8 threads, in a separate work tree on run 26's flow.

3 Results
---------

Run 27 placed with the same wire (780,765 um against 780,064 um) and left
1,057 tracks of overflow against 637, so the global router's congestion
moved the cells no nearer to the cause.

Run 28 with minimum-width pads on M3 to M8 stopped at the floorplan, where
the grid generator removed stacks and the project's grid check failed::

  Error: pdn.tcl, 6 pdn.tcl: 110 M9 straps over rows lack rail stacks

With minimum width on M4 and M6 alone the grid was complete and the global
route ended with 637 tracks of overflow, as in run 26: the pads did not
change.

4 Decision
----------

Neither was kept. With run 26 these are three attempts at the overflow, and
the target stays listed as missed with its figure and cause
(``signoff/pending``).
