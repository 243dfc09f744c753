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

5 Run of record
---------------

Run 31 was built in the checkout at commit c505e6b (``make signoff
SIGNOFF_FLAGS=--record``: the flow from the placement, the views, the whole
sign-off S22 in 53 minutes, the project's own checks and the scan shift and
four-state reset simulations). S22 ended in SIGNOFF PASS::

  PASS  goals        7 of 7 items passed
  PASS  faults       10 of 10 items passed
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pomelo_psa: 30 passed; not applicable: frozen, antenna, levels, record

The own checks all passed (floorplan 80 of 80, slices 0.000 um, port skew,
clock slew at every corner and mode, SLVT share, utilization, spares), with
the overflow open as listed::

  check_recovery: pass hold buffers           1664                         target at most 2400
  check_recovery: pass SLVT share             7.7% of 99805 cells          target at most 20
  check_recovery: open global-route overflow  847 tracks                   target at most 500
  check_recovery: PASS, 1 open and listed in signoff/pending

The scan shift simulation passed on all 16 chains, and the four-state reset
simulation found no unknown control output on the RTL or on the final
netlist. ``make views-check`` read a slow view with a minimum period of
706.9 ps (fast 422.2 ps).

The table compares run 31 with release 1.3 (S16) and release 1.2 (S13).
Slack is in ps from the sign-off runs. The tree figures are those of the
``core_clk`` registers from ``scripts/clock_tree_report.tcl``, hold buffers
and tree cells are counted by name in the final DEF, and the port-register
skew is the project's check at SS.

===============================  ==============  ==============  ==============
Figure                           Run 31 (S22)    S16 (1.3)       S13 (1.2)
===============================  ==============  ==============  ==============
Setup, func, SS                  +4.4            +20.1           +12.8
Setup, func, FF                  +111.0          +121.3          +112.2
Setup, shift, SS                 +331.3          +354.2          +363.7
Setup, shift, FF                 +505.3          +505.4          +521.2
Hold, func and shift, SS         +22.7           +23.1           +20.8
Hold, func and shift, FF         +7.7            +7.3            +8.1
Slow view's minimum period       706.9 ps        706.5 ps        707.6 ps
Power, workload run              195.08 mW       200.56 mW       196.14 mW
Clock power                      17.42 mW        20.91 mW        18.20 mW
Sequential power                 34.49 mW        34.65 mW        34.41 mW
Combinational power              23.79 mW        25.59 mW        24.11 mW
SRAM power                       119.38 mW       119.41 mW       119.42 mW
Leakage                          2.29 mW         2.51 mW         2.43 mW
Placed cells                     99,805          103,033         99,013
Spare cells                      1,088 in 68     1,088 in 68     0
Standard-cell area               16,248 um2      16,750 um2      16,322 um2
Wire length                      890,833 um      988,477 um      883,701 um
Hold buffers                     1,664           3,206           2,343
Tree cells                       1,786           2,025           1,708
Tree levels (registers)          8 to 10         7 to 9          9 to 10
Tree insertion, SS (mean)        293.0 ps        301.1 ps        294.1 ps
SLVT share                       7.7%            24.1%           18.0%
IR drop, VDD                     1.87% (13.1)    1.98% (13.9)    1.91% (13.3)
IR drop, VSS                     1.85% (12.9)    1.94% (13.6)    1.99% (13.9)
Global-route overflow            847 tracks      841 tracks      436 tracks
Port-register skew (check)       12.0 ps         12.0 ps         9.7 ps
Synthesized cells                87,963          88,157          88,157
===============================  ==============  ==============  ==============

The worst setup path at SS (+4.4 ps) runs from the results port's
``res_tready_i`` into ``u_results.tdata_q[37]``; the Welford rows follow at
+8.6 ps. This record first named ``dig_data_i[1]`` as the worst path; a
session loaded as the sign-off's on this layout during release 1.6 (run 32)
found that input at +30.6 ps, and the statement was corrected then. The rtl
check rests 1,632 of 68,060 compare points on random runs.

6 Not checked
-------------

DRC judged the sign-off's default sample of windows. The power figures rest
on the workload's activity without cell delays, and the SRAM power on the
specification's figures (estimates). The overflow is the respin's one
missed figure.
