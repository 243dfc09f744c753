Run 31: the placement's routability rounds against the density rule
=====================================================================

1 Purpose
---------

With the placer's own routability strength (run 26) the wire fell by 5%,
but the floorplan check, which holds every band stretch and channel to 65%
at placement, failed on two stretches (S21's fault check). Run 31 finds
swelling strong enough for the rule and as weak as the wire allows.

2 What was run
--------------

``make eco`` from the placement in two separate work trees, side by side,
8 threads each, then the floorplan check on each placement. The variants
were chosen one step at a time from the results before them.

3 Results
---------

===============================================  =========  ===============  ==========  =========
Placement around the slices                      HPWL um    Densest stretch  Routed um   Overflow
===============================================  =========  ===============  ==========  =========
Swelling from 100% (placer's own), run 30        780,064    65.4% (fails)    879,392     539
Same, target density one point lower             791,704    65.4% (fails)    n/a         n/a
Swelling from 90%                                776,647    65.3% (fails)    879,520     467
Same, density overflow 3% instead of 5%          785,220    65.3% (fails)    n/a         n/a
Partial blockages of 63% over both bands         853,135    n/a              n/a         n/a
Swelling from 85%                                777,062    65.4% (fails)    n/a         n/a
Swelling from 80%                                786,774    65.3% (fails)    n/a         n/a
Swelling from 75%                                815,668    64.8%            901,383     841
Swelling from 75%, at most twice a cell          809,843    64.8%            897,654     882
Swelling from 75%, coefficient 1.5 (kept)        802,391    64.8%            890,738     847
Stronger swelling of release 1.3, run 25         844,453    64.7%            925,192     858
===============================================  =========  ===============  ==========  =========

The stretch beside state pair 4 in the north band, and the one beside
reference pair A in the south band, carry Welford slices over a quarter of
their rows, and end at 65.0 to 65.4% unless the swelling starts at 75% of
the estimated capacity. The placer takes a partial blockage as room
reserved, not as a cap, and pushed the bands' cells out (it warned that the
target density was too low for the free area).

4 Decision
----------

The placement swells cells from 75% of the estimated capacity with a
coefficient of 1.5, which keeps every stretch within 65% and routes 890,738
um. The overflow (847 tracks in that trial) stays listed as missed, and the
layout of record is built with this placement.
