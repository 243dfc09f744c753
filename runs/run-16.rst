Run 16: revision 1 from the sources, without spares
====================================================

1 Purpose
---------

Revision 1 was folded into the sources (commit e17d40e), so the block is
laid out again from rtl/ with the flow of release 1.1. This run has no
spare cells. It gives the figures that the spare plan starts from: the
setup slack that the control units keep at SS, and where global routing
finds the channels tight (specification, sections 13.2 and 13.3).

2 What was run
--------------

``make eco`` at commit f80685a, 8 threads, from synthesis to the ECO stage,
in 7 minutes. Synthesis gave 88,157 cells, as the patched copy of ECO 1
did. The register slacks were read from the ECO stage's database with the
flow's extraction at SS, one D pin each (a script outside the repository).

3 Results
---------

The flow's own timing after the ECO stage is +6.4 ps setup at SS and
+8.4 ps hold, with no router violation. Global routing left 519 tracks of
overflow. The setup slack of the registers by unit is listed below; units
marked (2) count both paths.

=============  =========  ======  ============  ======
Unit           Registers  Worst   5th           Median
                          (ps)    percentile    (ps)
                                  (ps)
=============  =========  ======  ============  ======
APB file         376      288.7   351.2         604.7
Window (2)       298       74.5   134.6         449.1
Compare (2)    1,094       37.4   152.6         540.3
Results          520        6.4    44.0         221.4
Aligner (2)    3,498       11.3    32.2         525.1
Welford (2)    8,220       18.8    62.8         303.7
=============  =========  ======  ============  ======

The overflow in and before each pin channel (the channel's rows widened by
8 um, from half the south band's height to half the north band's) is listed
below.

=======================  ========  =========  ===================
Channel                  Overflow  Share      Inside the channel
=======================  ========  =========  ===================
State pair 1                  0       0%             0
Reference pair A             10       2%             9
State pair 2                 25       5%             0
Reference pair B            133      26%            18
State pair 3                 68      13%             8
State pair 4                 87      17%             0
=======================  ========  =========  ===================

4 Decision
----------

The spare distance is derived from the control units' fifth percentile
(135 ps, the window counters), and the mouths of the channels of reference
pair B and state pair 4 are kept clear of spares. The rest of the
overflow lies in the south band under pair 2 to pair 3, as in release 1.1
(run 15), and the router clears it without a violation.
