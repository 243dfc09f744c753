Run 22 and 23: spare flip-flops on leaves, gated roots taken down
==================================================================

1 Purpose
---------

The tree of release 1.3 had 43 more leaves on the ungated root to reach the
spare modules' flip-flops, and a ``BUFx24`` root on every inferred gate,
most of which serve eight flip-flops or fewer (specification, section
15.1). Run 22 took the spare flip-flops' clock pins off before the tree and
hung each on the nearest leaf of its clock not behind an inferred gate, and
took every small gated root down to ``BUFx4f``. Run 23 chose each root from
small to large for the same arrival within 2 ps.

2 What was run
--------------

``make eco`` from the tree, 8 threads, for each run.

3 Results
---------

::

  post_cts.tcl: 136 spare flip-flops on leaves (clk_i path 123, clk_i ungated 11, apb_pclk_i ungated 2),
                farthest 44.0 um from the leaf's centre
  run 22: 623 gated roots taken to BUFx4f_ASAP7_75t_SL, clock arrival at their 4767 flip-flops
          moved -15.5 to -9.3 ps (mean -13.1)
  run 23: 623 gated roots taken down (BUFx2_ASAP7_75t_L 614, BUFx2_ASAP7_75t_SL 9),
          mean clock arrival at their flip-flops moved -10.8 to +3.1 ps

==========================  ==========  ==========  ==========
Figure                      Run 21      Run 22      Run 23
==========================  ==========  ==========  ==========
Tree cells                  1,833       1,756       1,756
Hold buffers                2,911       2,642       2,594
SLVT share                  17.0%       21.1%       21.4%
Standard-cell area (um2)    16,585      16,362      16,336
Global-route overflow       868         902         690
Flow setup after the ECO    +5.9        +5.3        +9.1
==========================  ==========  ==========  ==========

No buffer of the kit is as slow as the ``BUFx24`` into eight flip-flops, so
most roots take ``BUFx2`` and arrive early. The SLVT share rose by four
points in both runs, whether the roots arrived 13 ps early or matched, so
the rise did not come from the roots. It led to the threshold recovery of
run 24. The root buffers' power on the workload was measured with run 25:
2.06 mW in run 21 and 0.50 mW with the roots taken down.

4 Decision
----------

Both measures were kept for the trials. The spare flip-flops' move was
withdrawn after the review of the plan (pomelo-psa design review, section
8, R2): a spare bit on a path's gate would lose an arm's clear while the
gate is closed. Run 29 therefore has the spares on the ungated root again,
and keeps the roots of gates with a port register or a bank interface
register (R1).
