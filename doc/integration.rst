##########################
pomelo-psa integration
##########################

``pomelo_psa`` is delivered to the chip as one hard block with its own clock
tree, power grid and scan chains. It takes the digitizer stream on its west
edge, sends results on its east edge and is controlled over APB from its north
edge. The views are written by ``make views`` into ``build/views`` from the
routed database, and the LEF abstract and the digitizer pin order are also
committed under ``handoff/``.

Every figure below names the run it comes from. "Run 15" is the final
layout, the routed database of run 15 after its ECO stage, with the bank row
of the pomelo-psa specification, section 10.2, and the clock tree and power
grid of section 11. Its figures were measured with the scripts named in each
section. "Run 11" is the layout of release 1.0, and a figure still names it
where the new layout was not measured again. "S09" is the whole sign-off
run of run 15, whose figures the release run repeats. The sign-off status
of the block is given in the README.

=============
1  Outline
=============

The abstract is a rectangle whose origin is the lower-left corner of the die.
The pin order and the edges below hold for placement in R0.

=================  ==========================================  ========
Item               Value                                       Run
=================  ==========================================  ========
Class              BLOCK                                       run 15
Die                302.40 x 153.36 um                          run 15
Core               298.08 x 149.04 um, 2.16 um inside each     run 15
                   edge of the die
Origin             (0, 0) at the lower-left corner of the die  run 15
=================  ==========================================  ========

==========
2  Pins
==========

Each signal pin is a 0.024 x 0.084 um shape that reaches 0.084 um into the
die from its edge. The pins lie on the edges listed below.

=======  ==========================================  =====  =====  ========================  ========
Edge     Ports                                       Pins   Layer  Span (um)                 Run
=======  ==========================================  =====  =====  ========================  ========
West     ``dig_``                                    152    M4     y 3.180 to 150.204        run 15
East     ``res_``                                    68     M4     y 6.156 to 63.180         run 15
North    ``apb_``, with ``apb_pclk_i`` and           83     M5     x 10.140 to 84.156        run 15
         ``apb_presetn_i``
North    ``rst_ni`` and ``clk_i``                    2      M5     x 149.196 and 151.212     run 15
North    ``scan_``                                   33     M5     x 161.196 to 290.220      run 15
=======  ==========================================  =====  =====  ========================  ========

The supplies VDD and VSS are pins on the M9 straps (section 9).

2.1  Digitizer pin order
------------------------

The digitizer pins follow the order of the pomelo-psa interface document,
section 1.1: channel 0 southmost, 38 pins a channel, and within a channel the
24 data bits, the 12 fraction bits, the trigger and the trigger enable from
south to north. The pins stand 0.96 or 1.008 um apart, on the M4 tracks. The
channels occupy the spans below.

=======  ========================  ========
Channel  Span (um)                 Run
=======  ========================  ========
0        y 3.180 to 39.180         run 15
1        y 40.140 to 76.188        run 15
2        y 77.148 to 113.196       run 15
3        y 114.156 to 150.204      run 15
=======  ========================  ========

The layer, x and y of every digitizer pin are listed in
``handoff/digitizer_pin_order.txt``.

==========================
3  Routing over the block
==========================

The abstract obstructs M1 to M9, and the LVT and SLVT implant layers, over
the whole outline (run 15). The chip therefore routes nothing across the
block and reaches it only at the edge pins and at the VDD and VSS straps on
M9. Inside the block, signals use M1 to M7 and the power grid uses M8 and M9.

=================================
4  Clocks and insertion delay
=================================

The block has two clocks, listed below. They are asynchronous to each other.

================  ================  ==========  =================  ==========
Clock             Port              Period      Uncertainty        Mode
                                                (setup, hold)
================  ================  ==========  =================  ==========
``core_clk``      ``clk_i``         714 ps      21 ps, 8 ps        ``func``
``apb_clk``       ``apb_pclk_i``    10 ns       300 ps, 8 ps       ``func``
Shift clocks      both ports        10 ns       as above           ``shift``
================  ================  ==========  =================  ==========

In ``shift`` (``scan_en_i`` = 1) both clock ports carry the 100 MHz shift
clock under the same clock names.

The tree of ``core_clk`` is built from ``clk_i`` over the registers, the
inferred clock gates and the two path clock gates. Each path's gate stands
at the centre of its path's registers, and its output also drives the
path's eight SRAM banks through a short branch, so the banks are clocked
well ahead of the registers that feed them. The levels of the tree are
BUFx12, BUFx16f or BUFx24 buffers. The tree is described in the pomelo-psa
specification, section 11.1.

4.1  Insertion delay
--------------------

The chip's tree must balance the registers that launch into and capture from
the ``dig_`` and ``res_`` ports against the mean clock arrival at the block's
port registers. The table below gives that arrival from an ideal edge at the
pin, at the midpoint of the early and late arrival with the 5% derates of the
constraints. It was measured on run 15 with ``scripts/insertion_delay.tcl``
(``make insertion-delay``), one corner a session, with the functional
constraints of the views.

=================================  =========  ========  ========  ========  ========
Registers                          Count      SS (ps)   TT (ps)   FF (ps)   Run
=================================  =========  ========  ========  ========  ========
``dig_`` port registers            152        258.4     205.7     178.1     run 15
``res_`` port registers            71         262.3     204.5     173.2     run 15
``dig_`` and ``res_`` together     223        259.7     205.4     176.6     run 15
All ``core_clk`` flip-flops        21,570     262.3     207.3     178.8     run 15
``apb_`` port registers            155        124.4     96.8      82.5      run 15
=================================  =========  ========  ========  ========  ========

At SS the ``dig_`` port registers arrive between 252.1 and 265.1 ps and the
``res_`` port registers between 253.2 and 264.5 ps (run 15). The constraints
count the port budgets from the mean of all ``core_clk`` flip-flops, and the
SDC names the flip-flop nearest that mean as its reference. That mean lies
2.6 ps after the port registers' mean at SS, 1.9 ps after it at TT and
2.2 ps after it at FF (run 15).

A chip tree that was balanced to release 1.0 must be balanced again. The
mean arrival at the ``dig_`` and ``res_`` port registers is 34.2 ps earlier
at SS than in run 11, 24.2 ps earlier at TT and 17.8 ps earlier at FF.

The arrival grows with the transition at the clock pin. With a
``BUFx4_ASAP7_75t_R`` driving the clock ports, as in the block's own
constraints, the SS means are 269.3 ps at the ``dig_`` and ``res_`` port
registers and 135.9 ps at the ``apb_`` port registers (run 15). The timing
views carry the clock tree delay against the input transition. ``clk_i``
loads its driver with 2.2 to 2.7 fF and ``apb_pclk_i`` with 2.8 to 3.4 fF in
the slow view (run 15).

=========================
5  Digitizer transport
=========================

The chip's transport layer drives the ``dig_`` inputs across the die
unregistered, from registers balanced to the arrival of section 4.1. It must
deliver every ``dig_`` input within 464 ps of that clock edge (65% of the
period), and its path from the ``dig_trig_en_o`` pins to its capturing
registers may take up to 464 ps, setup included. The minimum
external delay is 0 on both, and the block meets hold against it. The share
left inside the block is derived in the pomelo-psa interface document,
section 2. Inside, the digitizer bus fans out to both channel selectors after
its port registers, so the transport sees one load per pin.

The slack that the block leaves at these ports with the delivered netlist,
SDC and SPEF is listed below (section 12).

=========================  =============  ============  ========
Ports                      Setup, SS      Hold, FF      Run
=========================  =============  ============  ========
``dig_`` inputs            +24.8 ps       +8.8 ps       run 15
``dig_trig_en_o``          +123.4 ps      +42.7 ps      run 15
=========================  =============  ============  ========

=============================
6  Results and APB budgets
=============================

The outside budgets of the other interfaces are listed below, each with the
slack that the block leaves with the delivered views (section 12).

=====================  ============  ===========  ==========  ==========  ========
Ports                  Clock         Outside      Setup, SS   Hold, FF    Run
=====================  ============  ===========  ==========  ==========  ========
``res_tready_i``       ``core_clk``  321 ps       +68.2 ps    +15.0 ps    run 15
``res_`` outputs       ``core_clk``  321 ps       +119.0 ps   +45.0 ps    run 15
``apb_`` inputs        ``apb_clk``   5 ns         +4,027 ps   +7.0 ps     run 15
``apb_`` outputs       ``apb_clk``   5 ns         +4,558 ps   +46.2 ps    run 15
``scan_`` in ``func``  shift clocks  5 ns         n/a         n/a
=====================  ============  ===========  ==========  ==========  ========

The minimum external delay is 0 on every port. In ``shift`` every port has
5 ns outside.

The delivered SDC names as its reference the flip-flop nearest the mean
arrival at SS (``g_path[0].u_path.u_farrow.frac_hold_q[0]``), which arrives
11 to 13 ps before the flip-flop that the block's own constraints take at
FF. The ECO therefore pads the ``dig_`` and ``res_`` inputs for hold
against a minimum input delay 5 ps below the block's own, so that the
delivered views hold them at FF too (run 15).

=============
7  Resets
=============

Both reset pins are active low and asynchronous at the pin. Each is sampled
by three-flop synchronizers in both clock domains, so both clocks must run
while a reset is applied. The pins are listed below.

===================  ============  ==============================  ==================================
Pin                  Domain        Minimum length                  Outputs held while applied
===================  ============  ==============================  ==================================
``rst_ni``           ``core_clk``  80 ns (113 core cycles)         ``dig_trig_en_o`` 0, ``res_tvalid_o`` 0
``apb_presetn_i``    ``apb_clk``   80 ns (8 APB periods)           ``apb_pready_o`` 0, ``apb_pslverr_o`` 0
===================  ============  ==============================  ==================================

The minimum length holds for each pin alone and for both together, and is
derived in the pomelo-psa specification, section 8.3. The effect of each
reset and the accesses just after it are specified in the pomelo-psa
interface document, section 6. The constraints bound the wire from each
reset pin to its synchronizers to one core period, and the pins have no
timing relation to either clock outside the block.

===========
8  Scan
===========

The block has 16 scan chains, listed below. Chain c runs from
``scan_in_i[c]`` to ``scan_out_o[c]``, and no chain crosses a clock domain.

==========  ================================  ==============  ========
Chains      Clock                             Flip-flops      Run
==========  ================================  ==============  ========
0 to 14     ``core_clk`` (``clk_i``)          1,448 each      run 31
15          ``apb_clk`` (``apb_pclk_i``)      242             run 31
==========  ================================  ==============  ========

Shift runs at 100 MHz on both clock ports with ``scan_en_i`` = 1, so the
longest chain loads in 1,448 cycles (14.5 us). Every scan flip-flop has an
inverted output only, so each position inverts the shifted bit. The scan
outputs are 0 in ``func``, and the SRAMs are not in the chains.

The chains are stitched at placement. Once the clock tree is built, the
core_clk flip-flops are dealt out again among chains 0 to 14 in the order of
the tree, so that a shift path seldom joins two leaves, which would need
hold buffers at FF (from release 1.5, pomelo-psa specification, section
9.1). The lengths above are those of the final chains, and the first and
last flip-flop of a core chain can lie anywhere in the core. The layout
writes the order of every chain with its positions (``scan_chains.txt`` in
the flow results).

=================
9  Power feed
=================

The grid ends in VDD and VSS straps on M9, 1.6 um wide and 5.4 um apart for
each net, which run north to south over the whole core. The abstract gives
them as the supply pins (55 VDD and 55 VSS shapes, run 15). Below them, M8
carries a strap over every row rail and over every supply line of the SRAM
banks. Every crossing of a row rail with an M9 strap of its net has a via
stack with two cuts on each via layer from M2 to M9. The grid is described
in the pomelo-psa specification, section 11.2.

The chip feeds the straps from an array of 8 x 4 bumps on a 40 um pitch,
centred on the core, with VDD and VSS alternating as on a chessboard. Each
net has 16 bumps, which stand 56.6 um apart on the diagonal, and the
south-west bump is VDD at (11.20, 16.68) um. Each bump is a 16 um pad that
lands on every M9 strap of its net beneath it, two or three straps. Sign-off
takes each pad as three points 6 um apart along each such strap, 138 points
on VDD and 132 on VSS (S09). The 40 um pitch is that of a bump array with
16 um pads and 24 um between them, and the block needs no finer feed than
that. The pitch gives each net one bump for every
2,780 um2 of core, about 18 mA a bump at the power listed below, for which
the derivation in the specification, section 11.2, gives about 2.6 mV of
mesh drop.

Static IR drop is limited to 3% of the supply per rail, 21 mV at 0.7 V. The
block is flat, and the specification gives this level the whole budget, so
the drop of the chip's grid down to the bumps comes on top of it. The
figures below are measured from the bump points, at the worst points that
the specification names in section 11.2. The SRAM power is an estimate,
because the sign-off counts each bank at its own Liberty power and adds the
specification's figure for the bank on top.

===============================  ============================  ========
Figure                           Value                         Run
===============================  ============================  ========
Static drop, VDD                 13.3 mV (1.90%), within 3%    S09
Static drop, VSS                 13.9 mV (1.99%), within 3%    S09
Power on the workload run        196.0 mW                      S09
SRAM power (estimate)            About 2.94 mW a bank from     S09
                                 Liberty, plus 3 mW per
                                 256x32 and 6 mW per
                                 256x128, about 119 mW in all
===============================  ============================  ========

The split of the drop by part of the grid is given in the specification,
section 11.2.

=====================
10  Timing views
=====================

Each timing view is written in a session of its own corner, from the
functional constraints with ``scan_en_i`` held at 0 and without port drivers,
because a timing model would count a driver into every arc. The views are
listed below.

=========================  =====================================  ==================  ========
File                       Content                                Corner              Run
=========================  =====================================  ==================  ========
``pomelo_psa_slow.lib``    Timing model                           SS, 0.63 V, 100 C   run 15
``pomelo_psa_fast.lib``    Timing model                           FF, 0.77 V, 0 C     run 15
``pomelo_psa.sdc``         Functional constraints                 both, reference     run 15
                                                                  pins chosen at SS
``pomelo_psa.spef``        Extracted parasitics                   one set for both    run 15
``pomelo_psa.v``           Routed netlist with fill, decap and    any                 run 15
                           tap cells
``pomelo_psa.lef``         Abstract                               any                 run 15
``pomelo_psa.gds``         Layout                                 any                 run 15
``pomelo_psa_slices.txt``  Slice sites (x, y, orientation,        any                 run 15
                           instance)
``slices.tcl``             Slice placement script                 any                 run 15
=========================  =====================================  ==================  ========

There is no typical timing view and no view of the ``shift`` mode.

10.1  Minimum period of the slow view
-------------------------------------

The slow view gives ``clk_i`` a minimum period of 707.5 ps, within the
period of 714 ps, and the fast view gives 416.8 ps (run 15). The timer that
writes the views is stricter than the sign-off timer on the full adders
(``FAx1``), whose carry arcs it makes 7 to 9 ps slower each (run 12). The
last step of the ECO therefore times the block at SS in a session of its
own, as the view writer does, and repairs setup there by threshold swaps.

The slow view may be used as it is. A timing run with the netlist, SDC and
SPEF reads the internal ``core_clk`` paths with the sign-off timer, which
gives them more slack than the view, and its worst setup ends at SS are
the ``dig_`` inputs (section 5).

The view writer also leaves out path exceptions that name a ``-to`` or
``-through`` object. In these constraints these are the bounds between the
two clocks, which lie inside the block.

=================
11  Estimates
=================

The SRAM macros have a typical-only timing view, which the constraints derate
by 10% at both corners. Every figure that involves an SRAM is therefore an
estimate: the SRAM paths inside the timing views, the setup and hold slack of
the block, the SRAM power of section 9 and the IR drop that rests on it. The
insertion delay at TT uses the one extraction of the routed layout.

===============================
12  Reading the views
===============================

The views of run 15 were read once as the chip reads them, with the commands
below, from the project's root after ``make views``.

==================================  ===============================================================
Command                             What it reads
==================================  ===============================================================
``make views-check``                ``scripts/read_views.tcl``: the abstract in OpenROAD on the
                                    kit's technology LEF, then in OpenSTA each timing model in a
                                    wrapper netlist and the netlist with the SDC and SPEF, each
                                    corner in a session of its own
``make insertion-delay``            ``scripts/insertion_delay.tcl`` on the routed database, in the
                                    router's timing engine
``cmp``                             The committed abstract and pin order against the built ones,
                                    byte for byte
==================================  ===============================================================

The results are listed below. Every part of ``make views-check`` passes on
run 15. The check does not judge the port slacks, which are given in
sections 5 and 6.

=================================  ===========================================================  ========
Reading                            Result                                                       Run
=================================  ===========================================================  ========
Abstract on the technology LEF     Loads as class BLOCK, 302.40 x 153.36 um. Its 338 signal     run 15
                                   pins equal the netlist's ports, lie on the edges and
                                   layers of section 2, and the 152 digitizer pins are in
                                   the order of section 2.1. VDD and VSS are on M9.
Timing models, SS and FF           Every ``dig_``, ``res_`` and ``apb_`` data port has its      run 15
                                   setup and hold checks or its clock-to-output arcs (152,
                                   68 and 79 ports). ``apb_paddr_i[1:0]`` has no arc, since
                                   the register map is word aligned. Both views meet their
                                   minimum period (section 10.1).
Netlist, SDC and SPEF, SS and FF   The SDC reads without a warning. Every port budget equals    run 15
                                   the specification's: 464 ps on 152 ``dig_`` ports, 321 ps
                                   on 68 ``res_`` ports, 5 ns on 81 ``apb_`` and 33 ``scan_``
                                   ports, minimum 0. The 117,588 fill, decap and tap cells
                                   have no timing view.
Committed abstract and pin order   Equal byte for byte to the ones built from run 15            run 15
                                   (section 13)
=================================  ===========================================================  ========

The arcs of a few ports in the slow view, with an ideal edge at the pins and
no load, are listed below. A setup check below zero means that data may reach
the pin after the clock edge at ``clk_i``, because the block's tree delays
its registers' clock. Each clock-to-output arc comes as a late and an early
table.

======================  ================  ===================================  ========
Port                    Arc               Rise, fall (ps)                      Run
======================  ================  ===================================  ========
``dig_data_i[0]``       setup             -105.4, -97.8                        run 15
``dig_data_i[0]``       hold              170.2, 172.0                         run 15
``dig_trig_i[0]``       setup             -104.3, -91.2                        run 15
``dig_trig_i[0]``       hold              169.3, 166.3                         run 15
``dig_trig_en_o[0]``    clock to output   350.0, 350.3 late, 335.4, 336.1      run 15
                                          early
``res_tready_i``        setup             26.9, 20.9                           run 15
``res_tready_i``        hold              184.0, 192.4                         run 15
``res_tvalid_o``        clock to output   374.5, 372.8 late, 359.0, 357.6      run 15
                                          early
``apb_pwdata_i[0]``     setup             212.3, 249.6                         run 15
``apb_pwdata_i[0]``     hold              37.7, 55.9                           run 15
======================  ================  ===================================  ========

Each failing input was seen to fail once: the abstract with two digitizer
pins swapped, a slow view whose setup check of ``dig_data_i[0]`` names the
wrong clock, an SDC that gives ``dig_data_i[3]`` 400 ps, an SDC line that
names a port the netlist does not have, and a pin order or abstract that
differs from the committed one or is missing. These inputs were tried on an
earlier run and not again on run 15.

Not read: the GDS, on which DRC and LVS are left to the sign-off, the slice
placement script, which was not run on a chip database, and the SPEF outside
the netlist sessions. The sign-off comparison of the committed abstract and
pin order with the built ones was not run on run 15. The chip's own timing
with these views was not run, so the insertion delay of section 4.1 has not
been balanced against a chip tree.

==============================
13  Changes to the abstract
==============================

The abstract and digitizer pin order committed for the RTL freeze were
written from run 06, and the abstract is refreshed by ``make handoff``. The
pin order built from run 15 is equal byte for byte to the committed
``handoff/digitizer_pin_order.txt`` and to the one of the RTL freeze, so the
signal pins and their order have not changed. The abstract built from run
15, now committed, keeps the class, the outline and the 338 signal pins
with their shapes and layers. It has 13 obstructions where release 1.0 had
15 (M1 to M9 and the LVT and SLVT implant layers, each over the whole
outline), because the path clock gates, the block's last RVT cells, are now
SLVT, so the RVT implant layers are no longer drawn. The supply pins differ
from the RTL freeze as listed below.

=====================  ==================  ==================================================
Item                   RTL freeze          Run 15
=====================  ==================  ==================================================
Signal pins            338                 338, same names, shapes and layers
Digitizer pin order    152 pins            Unchanged
Obstructions           15 layers           13 layers, RVTN and RVTP no longer drawn
VDD shapes on M9       54                  55, one strap added at x 216.01 to 217.61 um
VSS shapes on M9       55                  55, of which 30 now reach from y 2.12 to 151.24 um
                                           (up to 0.031 um longer at each end)
=====================  ==================  ==================================================

All 55 VDD shapes reach from y 2.151 to 151.209 um, as the 54 did at the
RTL freeze. The added VDD strap lies under one of the VDD bumps of section 9.

==========================================
14  Release 1.2: revision 1 as an ECO
==========================================

Release 1.2 delivered revision 1 as release 1.1's routed block with the
saturation flag added as a functional ECO (ECO 1 run record). Its ID reads
0x5053_4112, and STATUS bit 4 of each path holds the flag (pomelo-psa
interface document, sections 4.6 and 4.7). Software that reads bit 4 of a
revision 0 block sees 0 there. Nothing else changes at the ports. This
section describes release 1.2, built from commit f25d64c. Release 1.3
(section 15) replaces it.

At release 1.2, ``make views`` wrote revision 1's views into
``build/views-eco1``, beside revision 0's in ``build/views``, with the same
files and names as section 10 lists. The chip team took the following from
``build/views-eco1``.

========================  =====================================================
View                      Change for revision 1
========================  =====================================================
``pomelo_psa.gds``        New: the added cells and their wiring
``pomelo_psa.v``          New: 19 registers and their logic added, no cell
                          removed
``pomelo_psa.spef``       New, extracted from the ECO layout
``pomelo_psa_slow.lib``,  New timing models. The slow view's minimum period is
``pomelo_psa_fast.lib``   707.6 ps, from 707.5 ps in revision 0 (views)
``pomelo_psa.sdc``        Same constraints, written from the ECO layout
``pomelo_psa.lef``        Unchanged: equal to the committed abstract
Digitizer pin order       Unchanged: equal to the committed order
Slice sites and script    Unchanged: the new registers are not slices
========================  =====================================================

The abstract, the pin order, the outline, the supply pins and the clock
ports are those of revision 0, so a chip floorplan built on the committed
abstract takes revision 1 without change. The block's insertion delay and
the port-register skew are those of section 4 within the figures below,
because the new registers joined existing clock leaves.

The scan chains of revision 1 hold the new registers. Chains 0 to 14 carry
1,439 flip-flops each but chain 4, which carries 1,440, and chain 15 carries
240. The order of every chain is written with the layout
(``8_eco1_scan_chains.txt`` in the flow results), and a chip-level pattern
set for revision 0 does not fit revision 1.

The figures of revision 1, from the sign-off run of the ECO in the
release 1.2 build (S13), the project's checks in that build and the views
that it wrote, are listed below. Revision 0's figures are those of the
earlier sections, which the same build repeated (S12).

=============================  ==========================  ========
Figure                         Value                       Run
=============================  ==========================  ========
Setup slack, func, SS          +12.8 ps (12.1 in rev. 0)   S13
Hold slack, FF                 +8.1 ps                     S13
Port-register skew             9.7 ps at most (FF)         checks
Static drop, VDD               13.3 mV (1.91%)             S13
Static drop, VSS               13.9 mV (1.99%)             S13
Power on the workload run      196.1 mW                    S13
Placed cells                   99,013 (374 added)          S13
Slow view's minimum period     707.6 ps                    views
=============================  ==========================  ========

==============================================
15  Release 1.3: revision 1 with spare cells
==============================================

Release 1.3 is revision 1 laid out again from the sources, with the flow,
outline, pins and limits of release 1.1, and with spare cells for
metal-only changes (pomelo-psa specification, section 13). Its ID reads
0x5053_4112 and its function is that of release 1.2, so software written
for release 1.2 holds; the scan chains differ (section 15.3). The figures
of this section come from run 20 (sign-off run S14 and the release build,
release 1.3 run record). The earlier sections give release 1.1's figures
where this section gives no new one.

15.1  Views
-----------

Every view was renewed from run 20's layout, as listed below, and at
release 1.3 ``make views`` wrote them to ``build/views``.

===========================  ===================================================
View                         Change against release 1.2
===========================  ===================================================
``pomelo_psa.gds``           New placement and routing, with the spare cells
``pomelo_psa.v``             New netlist of the same function, with the spare
                             cells and new scan chains
``pomelo_psa.spef``          New, extracted from run 20
``pomelo_psa_slow.lib``,     New timing models. The slow view's minimum period is
``pomelo_psa_fast.lib``      706.5 ps (release 1.2: 707.6 ps), the fast view's
                             415.1 ps
``pomelo_psa.sdc``           Same constraints, written from the new layout
``pomelo_psa_slices.txt``,   New sites from run 20, the same script; every
``slices.tcl``               scripted register lies on its site (0.000 um)
``pomelo_psa_spares.txt``    New: the spare list (section 15.2)
``pomelo_psa.lef``           Unchanged: equal byte for byte to the committed
                             abstract
Digitizer pin order          Unchanged: equal to the committed order
===========================  ===================================================

The outline, the pins, the supply pins and the obstructions of the abstract
are those of release 1.1, so a chip floorplan built on the committed
abstract takes release 1.3 without change.

15.2  Spare cells
-----------------

The block holds 68 spare modules of 16 cells, 1,088 cells on 150.7 um2 with
1.58 uW of leakage at the typical corner. Each module has two ``INVx2``, two
``NAND2x1``, two ``NOR2x1``, one each of ``AOI21x1``, ``OAI21x1``,
``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``XNOR2x1`` and ``BUFx4``, two
``SDFHx1`` scan flip-flops and a ``TIELOx1``, all LVT. Every register of
the block lies within 34.2 um of a module (the limit is 43 um).

``pomelo_psa_spares.txt`` lists every spare cell with its instance name,
cell, origin in um, module and, for a flip-flop, its clock. The gates' and
the buffer's inputs and each flip-flop's D are tied low by the module's own
tie cell, and their outputs are open. The flip-flops are in the scan chains
and on the clock tree: 134 on the core clock and, in the two modules at the
APB register file, 2 on the APB clock. A metal-only change uses them as the
specification's section 13.6 describes, and releases its own list of the
spares that it used.

15.3  Scan
----------

The spare flip-flops are in the chains, so the chains differ from release
1.2's. Chains 0 to 14 carry 1,448 flip-flops each and chain 15 carries 242,
in an order written with the layout (``scan_chains.txt`` in the flow
results). A chip-level pattern set for release 1.2 does not fit release 1.3.

15.4  Figures
-------------

The figures of release 1.3 are listed below, with release 1.2's beside them.

=============================  ===================  ===================  ========
Figure                         Release 1.3          Release 1.2          Run
=============================  ===================  ===================  ========
Setup slack, func, SS          +20.1 ps             +12.8 ps             S14
Hold slack, FF                 +7.3 ps              +8.1 ps              S14
Port-register skew             12.0 ps at most      9.7 ps at most       checks
Insertion delay, SS (mean)     292.0 ps at the      289.3 ps             checks
                               port registers
Static drop, VDD               13.9 mV (1.98%)      13.3 mV (1.91%)      S14
Static drop, VSS               13.6 mV (1.94%)      13.9 mV (1.99%)      S14
Power on the workload run      200.6 mW             196.1 mW             S14
Placed cells                   103,033              99,013               S14
Slow view's minimum period     706.5 ps             707.6 ps             views
=============================  ===================  ===================  ========

====================================================
16  Release 1.4: revision 2 in the metal layers
====================================================

Release 1.4 is revision 2 made on the layout of release 1.3 in the metal
layers alone, with the spare cells of that layout (pomelo-psa
specification, section 14). The base layers of release 1.3 stay as the chip
team has them. Revision 2 adds the path's saturation flag to bit 16 of the
packet header, and its ID reads 0x5053_4122 (0x5053_4121 with one path),
against 0x5053_4112 for revision 1 (pomelo-psa interface document,
sections 4.6 and 5.2). No port, pin, register field, clock or memory
changes, so software for revision 1 holds, apart from the ID and header
bit 16, which is 0 in revision 1. The figures of this section come from the
change's sign-off run of record (S18) and the release build (release 1.4
run record).

16.1  Masks
-----------

The masks that change and those that stay are listed below.

==========================================  =============================================
Masks                                       Release 1.4 against release 1.3
==========================================  =============================================
Base layers (wells, implants, diffusion,    Unchanged: no cell added, removed, moved,
poly, contacts) and every cell's own        resized or changed in threshold, filler and
layout                                      taps included
M1                                          Changed by the landing pads of new and
                                            removed V1 cuts alone
V1, M2, V2, M3, V3, M4, V4, M5              Changed: the routes of 27 nets
V5, M6, V6, M7, V7, M8, V8, M9              Unchanged
==========================================  =============================================

The sign-off's frozen check compares the release 1.4 layout with release
1.3's and holds the base layers, the ports, the pins, the digitizer pin
order, the outline and every wire and via of M6 to M9 and V5 to V8.

16.2  Views
-----------

Every view was renewed from the changed layout. At release 1.4, built from
commit 0c5ed4e, ``make views`` wrote them to ``build/views-eco2`` beside
release 1.3's in ``build/views``, as listed below.

===========================  ===================================================
View                         Change against release 1.3
===========================  ===================================================
``pomelo_psa.gds``           Same cells, and the routes of the 27 changed nets
``pomelo_psa.v``             Revision 2's netlist: 12 spare cells connected,
                             the same scan chains
``pomelo_psa.spef``          New, extracted from the changed layout
``pomelo_psa_slow.lib``,     New timing models of the same pins
``pomelo_psa_fast.lib``
``pomelo_psa.sdc``           Same constraints
``pomelo_psa_slices.txt``,   Unchanged: no cell moved
``slices.tcl``
``pomelo_psa_spares.txt``    The spare list, with each cell marked used or free
``pomelo_psa.lef``           Unchanged: equal byte for byte to the committed
                             abstract
Digitizer pin order          Unchanged: equal to the committed order
===========================  ===================================================

16.3  Spares that remain
------------------------

The change used 12 spare cells in 8 modules, as listed below. The other 60
modules are untouched, and every register lies within 35.9 um of one of
them (the limit is 43 um), so a later change keeps the reach of section 15.2.

=======  ==================================  ==========================================
Module   Used                                Left in the module
=======  ==================================  ==========================================
53       ``NAND2x1`` x 2, ``INVx2`` x 2      ``NOR2x1`` x 2, ``AOI21x1``, ``OAI21x1``,
                                             ``AOI22x1``, ``OAI22x1``, ``XOR2x1``,
                                             ``XNOR2x1``, ``BUFx4``, ``SDFHx1`` x 2
50       ``OAI22x1``, ``INVx2``              ``INVx2``, ``NAND2x1`` x 2, ``NOR2x1`` x 2,
                                             ``AOI21x1``, ``OAI21x1``, ``AOI22x1``,
                                             ``XOR2x1``, ``XNOR2x1``, ``BUFx4``,
                                             ``SDFHx1`` x 2
58, 43,  ``BUFx4``                           Every gate and both flip-flops
40, 2,
10, 18
=======  ==================================  ==========================================

The spare flip-flops of all 68 modules are unused, so the scan chains keep
their release 1.3 order and lengths (section 15.3).

16.4  Figures
-------------

The figures of release 1.4 are listed below, with release 1.3's beside them.

=============================  ===================  ===================  ========
Figure                         Release 1.4          Release 1.3          Run
=============================  ===================  ===================  ========
Setup slack, func, SS          +20.1 ps             +20.1 ps             S18
Setup slack, header bit 16     +53.9 ps             n/a                  S18
Hold slack, FF                 +7.3 ps              +7.3 ps              S18
Hold slack, header bit 16      +210.3 ps            n/a                  S18
Static drop, VDD               13.9 mV (1.98%)      13.9 mV (1.98%)      S18
Static drop, VSS               13.6 mV (1.94%)      13.6 mV (1.94%)      S18
Power on the workload run      200.6 mW             200.6 mW             S18
Wire length                    989,094 um           988,477 um           S18
Placed cells                   103,033              103,033              S18
Slow view's minimum period     706.5 ps             706.5 ps             views
=============================  ===================  ===================  ========

=====================================================
17  Release 1.5: revision 2 laid out from the sources
=====================================================

Release 1.5 is revision 2 laid out again from the sources for the next
base-layer tape-out, on the outline, pins, digitizer pin order, limits and
spare modules of release 1.3, with the power and area that release 1.3 lost
against release 1.2 won back (pomelo-psa specification, section 15). Its
function and ID are release 1.4's: the saturation flag in bit 16 of the
packet header, and the ID 0x5053_4122 (0x5053_4121 with one path). Software
for release 1.4 holds unchanged. The figures of this section come from the
sign-off run of record (S22) and the release build (release 1.5 run
record).

17.1  Masks and views
---------------------

Every mask is new: the cells are placed, clocked and routed again, so no
layer of release 1.3 or 1.4 carries over. Every view is renewed from the new
layout by ``make views``, as listed below.

===========================  ===================================================
View                         Change against release 1.4
===========================  ===================================================
``pomelo_psa.gds``           New layout
``pomelo_psa.v``             New netlist of the same function; revision 2's
                             logic is synthesized rather than made of spares
``pomelo_psa.spef``          New, extracted from the new layout
``pomelo_psa_slow.lib``,     New timing models of the same pins
``pomelo_psa_fast.lib``
``pomelo_psa.sdc``           Same constraints
``pomelo_psa_slices.txt``,   New slice sites, by the same script and rule
``slices.tcl``
``pomelo_psa_spares.txt``    68 modules at new sites, all free, with each
                             spare flip-flop's clock gate named
``pomelo_psa.lef``           Unchanged: equal byte for byte to the committed
                             abstract
Digitizer pin order          Unchanged: equal to the committed order
===========================  ===================================================

The scan chains are dealt out again in the order of the clock tree (section
8), so a chain's first and last flip-flop and its members differ from
release 1.4's, while the ports, the chain count and the lengths (1,448 on
each core chain, 242 on the APB chain) stay. A test program must take its
chain order from the new layout's ``scan_chains.txt``.

17.2  Power for the chip's budget
---------------------------------

The block draws 195.1 mW on the workload run, against 200.6 mW in
releases 1.3 and 1.4. The figure rests on the testbench's sustained
workload, both paths measuring back to back windows at one point per
cycle, at the typical corner with the activity of a run without cell
delays, so glitch power is left out. 119.4 mW of it is the SRAMs, taken as
their Liberty power plus the specification's 3 mW for each 256x32 and 6 mW
for each 256x128 bank, and is an estimate. Leakage is 2.29 mW at the
typical corner. The static drop from the bump points is listed below; the
chip's grid down to the bumps comes on top of it, as in section 9.

===============================  ============================  ========
Figure                           Value                         Run
===============================  ============================  ========
Power on the workload run        195.1 mW                      S22
Clock power (tree and gates)     17.4 mW                       S22
Leakage, typical corner          2.29 mW                       S22
Static drop, VDD                 13.1 mV (1.87%)               S22
Static drop, VSS                 12.9 mV (1.85%)               S22
===============================  ============================  ========

17.3  Spares
------------

The 68 spare modules stand at the sites that the same script finds on the
new placement, each with its 16 cells, and every register lies within
34.7 um of a complete module (the limit is 43 um). The spare
flip-flops stay on the ungated tree of their clock, 134 on ``core_clk`` and
2 on ``apb_clk``, and every spare cell is free.

17.4  Abstract and pin order
----------------------------

The abstract and the digitizer pin order that ``make views`` writes from
the new layout equal the committed ones byte for byte, which the sign-off's
rebuilt check confirms (S22). The block's outline, pins and supply pins
on M9 are those of release 1.3.

17.5  Figures
-------------

The figures of release 1.5 are listed below, with release 1.4's beside
them. Timing is at the sign-off's corners with 5% OCV.

=============================  ===================  ===================  ========
Figure                         Release 1.5          Release 1.4          Run
=============================  ===================  ===================  ========
Setup slack, func, SS          +4.4 ps              +20.1 ps             S22
Setup slack, func, FF          +111.0 ps            +121.5 ps            S22
Hold slack, FF                 +7.7 ps              +7.3 ps              S22
Hold slack, SS                 +22.7 ps             +23.1 ps             S22
Slow view's minimum period     706.9 ps             706.5 ps             views
Port-register skew             12.0 ps              12.0 ps              checks
Power on the workload run      195.1 mW             200.6 mW             S22
Standard-cell area             16,248 um2           16,750 um2           S22
Placed cells                   99,805               103,033              S22
=============================  ===================  ===================  ========

=====================================================
18  Release 1.6: the 1.5 GHz speed grade
=====================================================

Release 1.6 is one layout of revision 2 for two speed grades, with the
core clock at 1.4 GHz (714 ps) or 1.5 GHz (666 ps). It is closed at 666 ps
and signed off at both grades (pomelo-psa specification, section 16). The
function, the ID (0x5053_4122, 0x5053_4121 with one path), the outline,
pins, digitizer pin order, chain count and spare modules are those of
release 1.5, and software for release 1.5 holds unchanged. Every mask is
new, since the block was synthesized and laid out again. The figures of
this section come from the run of record (S24, run 36) and the release
build (release 1.6 run record).

18.1  Constraints of each grade
-------------------------------

The grades differ in the core clock and the two port budgets that are
shares of it, as listed below. Everything else, section 4's uncertainties,
the APB clock and the shift mode included, is the same.

=============================  ====================  ====================
Figure                         1.4 GHz               1.5 GHz
=============================  ====================  ====================
``core_clk`` period            714 ps                666 ps
``dig_`` budget outside (65%)  464 ps                433 ps
``res_`` budget outside (45%)  321 ps                300 ps
Crossing and reset bounds      714 ps                666 ps
Delivered constraints          ``pomelo_psa.sdc``    ``pomelo_psa_1500.sdc``
=============================  ====================  ====================

The chip reads the block with the constraints of the grade that it is
built for. The transport layer of section 5 must deliver every ``dig_``
input within 433 ps of the port registers' mean clock at 1.5 GHz, and the
results stream's sink must capture within 300 ps. The block's own mode
files (``func.sdc``, ``shift.sdc``, ``func_1500.sdc``, ``shift_1500.sdc``)
share one clock, mode and port description and differ only in these
figures.

18.2  Timing views
------------------

``make views`` writes the timing models, the abstract and the netlist from
the 1.5 GHz view constraints, each corner in a session of its own, and the
SDC of each grade (``pomelo_psa.sdc`` and ``pomelo_psa_1500.sdc``). A
model holds the block's arcs and its own minimum period, not the clock's,
so one pair serves both grades. ``make
views-check`` reads them at 666 ps, and at 714 ps with
``CHECK_GRADE=pomelo_psa``. The slow view gives ``clk_i`` a minimum period
of 656.4 ps and the fast view 388.6 ps (run 36), within 666 ps.

The slack that the block leaves at its ports on the run of record is listed
below, from the sign-off's flat timing at each grade.

======================  ==================  ==================  ============
Ports                   Setup, SS, 1.4 GHz  Setup, SS, 1.5 GHz  Hold, FF
======================  ==================  ==================  ============
``dig_`` inputs         +28.3 ps            +11.3 ps            +12.7 ps
``dig_trig_en_o``       +94.5 ps            +77.5 ps            +45.2 ps
``res_tready_i``        +45.7 ps            +18.7 ps            +38.6 ps
``res_`` outputs        +197.6 ps           +170.6 ps           +39.3 ps
``apb_`` inputs         +666.5 ps           +618.5 ps           +8.3 ps
``apb_`` outputs        +4,538 ps           +4,538 ps           +44.6 ps
======================  ==================  ==================  ============

18.3  Insertion delay
---------------------

The tree is new, so a chip tree balanced to release 1.5 must be balanced
again. The mean arrival at the block's port registers, measured as in
section 4.1 (``make insertion-delay``, run 36), is listed below.

=================================  =========  ========  ========  ========
Registers                          Count      SS (ps)   TT (ps)   FF (ps)
=================================  =========  ========  ========  ========
``dig_`` port registers            152        263.6     207.5     178.1
``res_`` port registers            71         266.8     209.1     179.0
``dig_`` and ``res_`` together     223        264.6     208.0     178.4
All ``core_clk`` flip-flops        21,720     268.9     210.9     180.6
``apb_`` port registers            156        122.5     94.2      79.1
=================================  =========  ========  ========  ========

The port registers lie within 9.5 ps of their mean at SS and 4.8 ps at FF
(the limit is 30 ps).

18.4  Power and IR drop for the chip's budget
---------------------------------------------

Power rests on the testbench's sustained workload at each grade's clock,
both paths measuring back to back windows at one point per cycle, at the
typical corner without cell delays, so glitch power is left out. The SRAM
share is an estimate, taken as their Liberty power plus the
specification's 3 mW for each 256x32 and 6 mW for each 256x128 bank. The
static drop is measured from the bump points of section 9; the chip's grid
down to the bumps comes on top.

===============================  ==================  ==================
Figure                           1.4 GHz             1.5 GHz
===============================  ==================  ==================
Power on the workload run        196.1 mW            204.6 mW
Clock power (tree and gates)     17.6 mW             18.8 mW
SRAMs (estimate)                 119.4 mW            122.6 mW
Leakage, typical corner          2.31 mW             2.31 mW
Static drop, VDD                 13.7 mV (1.96%)     14.4 mV (2.06%)
Static drop, VSS                 13.8 mV (1.97%)     14.7 mV (2.09%)
===============================  ==================  ==================

18.5  Scan
----------

The ports, the chain count and the lengths are those of section 8 (1,448
flip-flops on each core chain, 242 on the APB chain), and the shift mode
is the same at both grades. The chains hold new members in a new order,
so a test program must take its chain order from the new layout's
``scan_chains.txt``. The scan shift simulation passes through all 16
chains of the run of record.

18.6  Spares
------------

The 68 spare modules stand at the sites that the same script finds on the
new placement, with all 1,088 cells free, and every register lies within
33.1 um of a complete module (the limit is 43 um). A metal-only change is
signed off at both grades. At 1.4 GHz it closes on any register, as
before, and at 1.5 GHz by wire alone only on a register within about
15 um of a module or on a path with more slack than the control units'
fifth percentile (specification, section 16.7). A change that closes only
at 1.4 GHz is delivered for that grade.

18.7  Abstract and pin order
----------------------------

The abstract and the digitizer pin order that ``make views`` writes from
the new layout equal the committed ones byte for byte, which both sign-off
runs confirm (S24). The outline, pins and supply pins are those of release
1.5.

18.8  Figures
-------------

The figures of release 1.6 are listed below with release 1.5's. Timing is
at the sign-off's corners with 5% OCV.

=============================  ==========================  ===========  ========
Figure                         Release 1.6                 Release 1.5  Run
=============================  ==========================  ===========  ========
Setup slack, func, SS          +11.3 ps (1.5 GHz),         +4.4 ps      S24
                               +28.3 ps (1.4 GHz)
Hold slack, FF                 +8.1 ps                     +7.7 ps      S24
Hold slack, SS                 +22.8 ps                    +22.7 ps     S24
Slow view's minimum period     656.4 ps                    706.9 ps     run 36
Power at 1.4 GHz               196.1 mW                    195.1 mW     S24
Power at 1.5 GHz               204.6 mW                    n/a          S24
Standard-cell area             16,663 um2                  16,248 um2   S24
Placed cells                   104,276                     99,805       S24
=============================  ==========================  ===========  ========
