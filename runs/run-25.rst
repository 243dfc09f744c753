Run 25: scan chains in clock-tree order
=======================================

1 Purpose
---------

Every shift link that needed a hold buffer joins two clock leaves, and the
strip stitch lets each leaf span about two chains (specification, section
15.2). The reorder after the tree now deals the core flip-flops out again in
the depth-first order of the built tree and cuts the sequence into 15 chains
within one flip-flop (section 9.1).

2 What was run
--------------

``make eco`` from the tree, 8 threads, then the sign-off's power check
alone on the workload. The reorder was first tried in a separate work tree
on run 21's placement, with ``make check-floorplan`` and ``make test-scan``
(16 chains passed, no mismatch, no unknown).

3 Results
---------

::

  scan_reorder:   all before      21962   1824      7463   5571      26    1866     27142    3249
  scan_reorder:   all after       21962   1526      1517   1331      28     158     35860    5782
                  (flops, leaves, crossings, below a gate, ungated, between gates,
                   link um, port um)

The crossings between leaves fell from 1,816 (ordered by leaf within the
old chains) to 1,517, and those that part between gates or at the root from
1,866 of 7,463 before the reorder to 158. The hold buffers fell from 2,594
to 1,625, of which 144 on scan inputs. The flip-flop-to-flip-flop length of
the links rose from 27,142 to 35,860 um, and the routed wire from 918,072 to
925,192 um.

============================  ==========  ==========
Power (mW, workload)          Run 21      Run 25
============================  ==========  ==========
Total                         198.10      194.60
Clock                         19.47       16.59
Sequential                    34.47       34.45
Combinational                 24.77       24.16
Leakage                       2.44        2.29
============================  ==========  ==========

The clock figure holds the smaller gated roots (2.06 to 0.50 mW) and the
spare flip-flops on leaves of runs 22 and 23. The hold buffers' own power
fell from 0.74 to 0.55 mW.

4 Decision
----------

Kept.
