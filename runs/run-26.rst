Run 26: placement at the placer's routability strength
======================================================

1 Purpose
---------

The placement around the slices inflated cells from 75% of the estimated
routing capacity and up to five times their size. In release 1.3 those
rounds lengthened the estimated wire by 6% and left the overflow in the
wires that cross the south band (specification, section 15.3). Run 26
places with the placer's own routability strength.

2 What was run
--------------

``make eco`` from the floorplan, 8 threads, in a separate work tree with
runs 23 to 25's changes, and again in the checkout, where it gave the same
layout.

3 Results
---------

=============================  ============  ============
Figure                         Run 25        Run 26
=============================  ============  ============
Placement wire (HPWL)          844,453 um    780,064 um
Global-route wire              1,119,734 um  1,077,871 um
Routed wire                    925,192 um    881,918 um
Global-route overflow          858           637
Hold buffers                   1,625         1,726
SLVT share                     7.6%          7.2%
Standard-cell area             16,272 um2    16,223 um2
Slow corner's minimum period   708.9 ps      711.1 ps
=============================  ============  ============

Of the 637 tracks, 339 lie in the south band under reference pair B and 173
under state pair 3, on path 0's Welford nets and the repair buffers' nets.
The overflow lies in columns of gcells beside the rail stacks of the power
grid, and the global router reports every such edge with free tracks beyond
the capacity that the flow's layer adjustments hold back, as in run 29::

  [INFO GRT-9010] 765 gcell edges exceed the adjusted capacity by 767 tracks; all have free tracks.

4 Decision
----------

Kept. The overflow stays over its target of 500, and runs 27 and 28 tried
two more measures against it.
