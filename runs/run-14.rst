Run 14: rail stacks under every strap, two cuts on V5
=====================================================

1 Purpose
---------

The release grid had two holes that the closing of release 1.0 named. The
grid generator left out the rail stacks under one VSS strap beside a halo,
and every stack had a single cut from M5 to M6, while section 11.2 of the
specification states two cuts on every via layer of a rail stack. This run
finds the causes and mends both in ``flow/scripts/pdn.tcl``, built on the
release tree at 4 threads.

2 Causes
--------

* The VSS M9 strap at x = 191.71 to 193.31 um overlaps the rows, which start
  at the halo edge (193.266 um), by 0.044 um. No stack fits, and the
  generator dropped all 156 there (PDN-0195, listed as ripped up at
  193.266 to 193.310 um). The rails carried their current sideways to the
  next strap, which gave the worst VSS cell of run 11 its 5 mV of rails.
* The VDD strap at x = 232.21 to 233.81 um covers 0.098 um of its rails.
  Its 156 stacks were drawn, but one cut wide on every layer.
* The kit's generated V5 rule (M6_M5) holds M5 at its minimum width of
  0.024 um, so it fits one cut, whatever the cut pitch, column count or
  split option.

3 Fixes
-------

* Where a strap covers less than 0.3 um of a rail's end, the rail is
  lengthened on M2 into the halo (at least 0.2 um from the bank) until
  0.3 um lies under the strap, the leftover vias and patches are removed,
  and the stack is drawn again. 312 rails were lengthened.
* The M6_M5 rule is barred (``-dont_use_vias``), so the generator arrays the
  kit's fixed VIA56 cut: two cuts 0.114 um apart on rail stacks, six on bank
  stacks. A rail stack now has 40 ohm and a bank stack 7.7 ohm (17.6 before).
* At its end the grid script checks every crossing of a rail with an M9
  strap of its net for two cuts on each via layer from M2 to M9, and stops
  the flow otherwise. With the fix taken out it failed as below; on the
  release grid it fails on all 110 straps for their single V5 cut::

      pdn.tcl: VDD M9 strap at x = 233.010 um lacks 156 of its 276 rail stacks
      pdn.tcl: VSS M9 strap at x = 192.510 um lacks 156 of its 277 rail stacks
      Error: runpdn.tcl, 4 pdn.tcl: 2 M9 straps over rows lack rail stacks

* The halo spines find a bank's pin edge through its placement transform,
  so that any orientation gets its spine on the pin side (checked with
  path 1's banks turned to MX and R180 in place: the same 14 spines).

4 Results
---------

The figures below are from this run's build on the release tree, with the
sign-off's grid, ir and routing checks and one DRC sample (100 of 496
windows).

===============================  ===================  ===================
Figure                           Release (run 11)     Run 14
===============================  ===================  ===================
Stacks, VSS strap at 192.51 um   121 of 277           277 of 277
Stacks, VDD strap at 233.01 um   276, 156 one cut     276, two cuts
Stacks in all (VDD, VSS)         9,900, 10,304        9,900, 10,460
IR drop, VDD                     1.91% (13.4 mV)      1.80% (12.6 mV)
IR drop, VSS                     2.10% (14.7 mV)      2.35% (16.5 mV)
Median cell, VDD and VSS (mV)    3.39, 3.50           3.24, 3.36
VSS, reference pair B channel    14.7 mV              8.5 mV
Grid, routing, DRC sample        pass                 pass
===============================  ===================  ===================

The cell of run 11's worst VSS drop went from 14.7 to 8.5 mV. The worst VSS
cell moved to the north end of state pair 3's channel, where this build's
tree put a leaf buffer beside the bank clock buffer, 90 uW in 4.5 x 3 um
against 52 uW before; it is within the 3% limit. The final drop and its
split are measured on the run of record (run 15, S07).

The larger M5 pads raised two rule classes that stock blocks also break and
that the sign-off does not judge: V4.M5.AUX.2 from 1,776 to 14,013 and
V5.M6.AUX.2 from 18,599 to 26,077 markers in the sampled windows. The bank
stacks' M5 pads are 0.62 um wide, over M5.W.2's 0.48 um, as they were
(0.59 um) before; the specification says so.

Not fixed: 107 PDN-0195 warnings for bank stacks at x = 124.96 um and 109
PDN-0110 at x = 291.6 um, which predate this run.
