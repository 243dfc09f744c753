Run 17: first spare pattern, and the density trials
====================================================

1 Purpose
---------

The first pattern of spare modules (specification, section 13, as first
written) was laid out on run 16's flow: 68 modules of 16 cells, the
channels of reference pair B and state pair 4 wholly free of modules, the
band modules before them 8 um from their mouths, a distance limit of 60 um,
and unscanned spare flip-flops on the core clock root. Runs 18 and 19
followed from what run 17 showed.

2 Trials
--------

Each run went from placement to the ECO stage at 8 threads. Slack is the
flow's own figure after the ECO stage, and the density is the worst
stretch of the floorplan check at placement.

=====  ===============================================  ==========  ======  =====  ========  ========
Run    Change                                           Density     Setup   Hold   Overflow  Farthest
                                                        (limit 65)  (ps)    (ps)             register
=====  ===============================================  ==========  ======  =====  ========  ========
16     No spares (run 16)                               n/a         +6.4    +8.4   519       n/a
17     First pattern, target 5 points under the flow    65.5%       +10.0   +8.5   702       55.2 um
18     Control modules kept out of the clear channels,  65.1%       +9.2    +8.1   602       54.8 um
       target 6 points under
19     Target 7 points under                            65.5%       +9.7    +2.9   493       n/a
=====  ===============================================  ==========  ======  =====  ========  ========

3 Findings
----------

Run 17 failed the density rule in one stretch: the south band under state
pair 1 (x 76 to 117 um) at 65.5%, where path 0's CORDIC slices stand. Its
three band modules add 6.6 um^2, half a point of its 1,309 um^2 of rows.
Three of the control modules had landed inside pin channels (one in the
channel of reference pair B, which was to stay clear), because the centres
of the compare units' registers lie there. The sign-off's timing of run 17
(``--only slack,electrical``) gave +16.5 ps setup and +7.8 ps hold.

Run 18 moved control targets out of the clear channels and lowered the
placer's target around the slices by one more point, which gave 65.1%.
Run 19 lowered it by another point, and the stretch rose to 65.5%: below
the target, the stretch's density follows the slices' share and the
placer's remaining overflow, not the target. Run 20 therefore keeps the
target of run 18 and lets the placer run on to 5% overflow instead of 6%.

The overflow moved between 493 and 841 tracks over runs 16 to 20 with the
same hot spots each time (the south band under pair 2 to pair 3, and the
north mouths of reference pair B and state pair 4), none of them at a
module. It follows the placement of the Welford words, as in release 1.1.

4 Not checked
-------------

Runs 18 and 19 were not signed off. The review of the first pattern
(design review, section 6) came after run 18 and changed the distance,
the clear channels and the flip-flops, which run 20 carries.
