ECO 2: the header's saturation flag on the release 1.3 layout
=============================================================

1 Purpose
---------

Revision 2 puts the path's saturation flag into bit 16 of the packet header
and sets the ID's revision field to 2 (specification, sections 3.9 and 14).
It is made on run 20's routed database, which make rebuilds from the frozen
scripts of release 1.3, in the metal layers alone and with the spare cells
of that layout. This record covers the change's netlist, its routing trials,
the layers that changed, its timing and its sign-off. The patched copy's
bench, coverage and mutants are given in section 6.

2 Netlist change
----------------

``flow/scripts/eco2_netlist.py`` chose the spares by query from the release
1.3 spare list and found every existing pin by its instance and pin name in
the release netlist, checking its master. The change is listed in
``8_eco2_change.txt`` beside the flow results. Its parts are listed below.

=============================  ==================================================
Part                           Content
=============================  ==================================================
Spares used                    12 in 8 modules: ``NAND2x1`` x 2 and ``INVx2`` x 2
                               (module 53), ``OAI22x1`` and ``INVx2`` (50),
                               ``BUFx4`` (58, 43, 40, 2, 10, 18)
Inputs cut from tie nets       18, on the tie nets of those 8 modules
Existing pins re-connected     ``u_apb_regs._1378_/B`` (from ``_0749_``),
                               ``u_apb_regs.rdata_bit4_q/D`` (from ``_0524_``),
                               ``u_results.header_q[16]/D`` (from ``net127``)
Existing nets tapped           ``_0749_``, ``_0524_``, ``_0522_``,
                               ``u_results._0003_``, both windows' ``_0019_``
New nets                       12
=============================  ==================================================

The first trial took bit 5's data from the output of ``_1378_``, whose net
runs on M4 and M5 to ``rdata_q[5]``, so cutting it would have changed those
masks for a 14 um net. The change takes bit 5's term one gate earlier, at
``_1377_``'s output, whose net lies on M2 and M3.

3 Routing and layers
--------------------

``flow/scripts/eco2_def.py`` cuts the wiring of each net that loses a pin
back to the branch points that its remaining pins need, and routes a net
again as a whole where the cut would split it. Every tie net whose inputs
the change takes is split by the cut, because the tie wiring joins the
inputs through their M1 pin shapes, so the eight tie nets are routed whole.
The release's other wiring stands in a scratch design as special wiring, and
the router routes only the change's nets there. The routes are spliced back
into the patched DEF, and ``eco2_final.tcl`` checks the router rules and
antennas on the result.

Four trials were routed, each on the same netlist change. The first three
were judged by the router's check of the spliced layout and not built on.

=====  ==========  ===========================================  ============================
Trial  Layers      Chain of ``header_q[16]``                    Violations on the layout
=====  ==========  ===========================================  ============================
1      M2 to M3    West region and south band                   24, at the south band's
                                                                buffers and the APB file
2      M2 to M4    West region and south band                   15, at modules 10, 18 and 53
3      M2 to M5    North of the bank row and over it on M5      1 short near module 50,
                                                                beside the request's leg
4      M2 to M5    West region and south band                   None
=====  ==========  ===========================================  ============================

Between trials 1 and 2 three faults of the method were found and mended. A
tapped net whose wiring reaches above the top routing layer is routed anew
by the router, which moved ``_0522_``'s M5 and M6 wires, so such a net is
now held with all its wiring and gets its branch as a net of its own from
its driver pin. The cut first left via pads with no wire on nets with a
single remaining pin. And the junction of a held net was first taken at a
load pin beside another net's line end, which left three spacing faults.

Trial 4 is the layout of record. It changed 27 nets and the layers listed
below; M6 to M9 and V5 to V8 are unchanged. The counts are of the wiring
elements (segments and vias) that differ from the release's.

=====  ==========  =====  ==========
Layer  Elements    Layer  Elements
=====  ==========  =====  ==========
M2     535         V1     318
M3     305         V2     372
M4     101         V3     155
M5     18          V4     36
=====  ==========  =====  ==========

The first sign-off of the change (S17) failed its frozen check on M1: the
26 new V1 cuts each have a landing pad on M1. M1 was then given to the
change in the frozen table and in the specification, section 14.5. The
same run failed its rebuilt check, because the abstract written from the
changed database listed the supply pins first. The DEF writer puts them
first, while the release database holds them last and the abstract follows
the database's order, so the splice now puts them last again, and the
abstract equals the committed one byte for byte.

4 Timing through the new connections
------------------------------------

The stage times every touched net before and after the change
(``8_eco2_timing_7_eco.txt`` and ``8_eco2_timing_8_eco2.txt`` among the
flow reports). The worst paths through the new connections are listed
below, from the stage's report on extracted parasitics without OCV and
from the change's sign-off with 5% OCV.

========================================  ========  ========  ========  ========
Path                                      Stage SS  Stage FF  S18 SS    S18 FF
                                          setup     hold      setup     hold
========================================  ========  ========  ========  ========
``req_q[0]`` to ``header_q[16]``          +26.5     +31.7     +53.9     n/a
``saturated_q`` to ``header_q[16]``       +126.4    +216.8    n/a       +210.3
``_0749_``, ``_0522_`` to ``rdata_q[5]``  +3,839    +56.5     +4,251    n/a
``_0524_`` to ``rdata_bit4_q``            +3,944    +49.2     +4,317    n/a
========================================  ========  ========  ========  ========

The path from ``req_q[0]`` runs 606 ps from the clock pin to the header
register at SS, 118 ps more than the wire model of section 13.2 gives: the
routes run 20 to 30% longer than the Manhattan hops around held wiring, and
the x1 drivers' output slews reach 100 to 120 ps. The arbiter's own paths
through ``u_results._0003_`` lose setup to the 25 um tap and the buffer of
module 58, from +127.4 to +78.1 ps at SS in the stage's report, and gain
hold, from +53.8 to +74.9 ps at FF. Hold on the new paths is large,
since they run between registers of one clock through at least one spare
gate.

5 Sign-off
----------

The first whole run, S17, failed three checks and passed the other 28,
with every timing, electrical, power, IR drop, DRC and LVS figure of the
table below. Its frozen check found 0 changes of the base layers, ports,
pins, pin order and outline, and of M6 to M9 and V5 to V8, and its goals
found 0 cells added, removed, moved or resized and 27 nets rerouted (goal:
at most 27). It failed on M1 and the abstract, as section 3 gives, and on
the record, which had no row yet for the change. After both fixes, S18
ran on the layout that a clean clone built from commit 78bfca8 with the
changed frozen table, and recorded its figures in ``runs/signoff.csv``::

  SIGNOFF PASS pomelo_psa_eco2: 30 passed; not applicable: antenna, levels, faults, record
  figures: synth_cells=87963 cell_area_um2=16750 wire_length_um=9.8909e+05 power_mw=200.56
           setup_slack_ns=0.020102 hold_slack_ns=0.007252 timed_endpoints=91868
  PASS  rebuilt      2 of 2 items passed
  PASS  frozen       13 of 13 items passed
  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        8 of 8 items passed
  N/A   record       17 figures were written to runs/signoff.csv, not compared

The figures of the change are listed below against release 1.3 (S16).
The worst paths of the block are not on the change, and their slacks
moved by 0.3 ps at most, through the loads that the taps added to
neighbouring nets.

===============================  =================  =================
Figure                           Release 1.4 (S18)  Release 1.3 (S16)
===============================  =================  =================
Setup, func, SS                  +20.1 ps           +20.1 ps
Setup, func, FF                  +121.5 ps          +121.3 ps
Setup, shift, SS                 +354.1 ps          +354.2 ps
Setup, shift, FF                 +505.1 ps          +505.4 ps
Hold, func and shift, SS         +23.1 ps           +23.1 ps
Hold, func and shift, FF         +7.3 ps            +7.3 ps
Setup and hold, new paths        +53.9 ps (SS),     n/a
                                 +210.3 ps (FF)
Slow view's minimum period       706.5 ps           706.5 ps
Power on the workload run        200.6 mW           200.6 mW
Static drop, VDD                 13.9 mV (1.98%)    13.9 mV (1.98%)
Static drop, VSS                 13.6 mV (1.94%)    13.6 mV (1.94%)
Wire length                      989,094 um         988,477 um
Global-route overflow            841 tracks (run    841 tracks
                                 20, not rerouted)
DRC, LVS, router                 pass, 0            pass, 0
===============================  =================  =================

The own checks on the ECO layout passed: floorplan (80 of 80 items), slices
(0.000 um), port-register skew (12.0 ps at most), clock slew, SLVT share,
utilization and the spare check with the 12 used cells (60 complete
modules, worst register 35.9 um from one). The scan shift simulation
passed on all 16 chains of ``8_eco2.v``, and the four-state reset
simulation of that netlist found no unknown control output. The ECO stage's
equivalence proof of ``8_eco2.v`` against the patched RTL ended EQUIVALENT
in 73 s, with the scan enable held at 0.

6 Function on the patched copy
------------------------------

The patched copy's bench passed all 12 runs, with coverage of 99.3% of lines
and 99.2% of branches, as in release 1.3, and each new line of the RTL patch
hit. Of 30 mutants, 29 were caught and mutant 18 survives, as in release
1.3: it only opens path 0's clock gate. The ID bench passed with one path
(0x5053_4121) and with two (0x5053_4122). The header checks failed, as they
must, on two damaged copies of the RTL, one with bit 16 tied low and one
that took the other path's flag. The four-state reset simulation of the ECO
netlist found no unknown control output, and failed on a copy of the netlist
whose ``tvalid_pin_q`` takes an unknown D (``tests/faults/tvalid_d_unknown.py``,
5,988 of 5,988 samples unknown).

7 Picture
---------

The picture below shows the changed block: the used spares in cyan, drawn
larger than they are, and the change's wires in black, drawn 0.6 um wide.

.. image:: pictures/eco-2.png
   :width: 640

8 Failed or unchecked
---------------------

* An abort taken in the very cycle of the grant is not simulated. The bench
  aborts 100 cycles after the measurement ends, and the argument that the
  header is then never offered rests on the handshake of the specification,
  section 14.1 (review finding R4).
* The ID with one path is checked by the ID bench only, which runs no
  measurement, so the header's path bit with ``PATHS`` = 1 is not simulated.
* The change's global routing ran in the scratch design, among held wiring,
  so there is no overflow figure of the changed layout. The release's
  overflow stays as run 20 left it. The chain keeps out of the pin channels
  but crosses the south band's hot spot under state pairs 2 and 3.
* DRC judged the default sample of 100 of the die's 496 windows, which
  may not hold every new wire.
* The wire model of section 13.2 gave 488 ps for the request's path, where
  the layout gives 606 ps. The model is kept for choosing modules, and the
  layout's figures stand in section 14.3 of the specification.
* The arbiter's paths through ``u_results._0003_`` lost 49 ps of setup to
  the tap, as section 4 gives, and keep 78 ps.
