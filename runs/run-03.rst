Run 03: scan and bit slices at placement
========================================

1 Purpose
---------

Scan and the slice placement join the flow. Every flip-flop becomes a scan
flip-flop after the floorplan, the datapath stage registers are fixed as bit
slices after the first global placement, the rest of the logic is placed
again around them, and the chains are stitched on the final places. The run
decides the slice geometry by comparing placements with and without slices.

2 What was run
--------------

``make place`` on the netlist of the RTL as it then stood (87,629 cells,
21,639 registers), in three variants that differ only in the steps after the
first global placement. Timing is at the slow corner with ideal clocks and
placement parasitics, after detailed placement.

3 Scan
------

The swap turned all 21,639 flip-flops into SDFH scan flip-flops and moved the
test enable of the 657 inferred clock gates from a tie cell to ``scan_en_i``.
The stitch built 15 core chains of 1,426 or 1,427 flip-flops and one APB
chain of 235, with 11 synchronizer first stages kept off the chain ends.

4 Slice geometry
----------------

The slice script as first written placed 18,142 flip-flops, tag, valid and
queue registers included, and stacked whole stages into columns spread over
each unit's band of rows, with stage columns pushed east until they found
room. The Welford unit then spanned x = 15 to 292 um. The placer could not
recover from that.

The script was rewritten. It now slices only the data registers of the six
units (11,966 flip-flops) and leaves tag, valid, point and address pipes, the
trigger fraction's delay line and the Welford bank ports and write queue to
the placer. Each register becomes one column, bit 0 at the south, packed one
bit a row about the register's own placed centre and kept inside its path's
half. Stages keep their data-flow order from west to east by taking the
placed x positions of the stages in that order, and the Welford stages are
ordered by the stage number in their names, since its forwarding hides the
order from the feed graph. The mean move of a sliced flip-flop is 17 um.

The table compares the three placements.

========================  ==========  ===========  ==========  ===============
Variant                   WNS (ps)    TNS (ps)     HPWL (um)   Top 1% routing
========================  ==========  ===========  ==========  ===============
No slices                 -61.2       -1,831       577,142     0.88
Slices as first written   -425.2      -110,976     1,998,598   2.04
Slices as rewritten       -123.7      -1,304       723,809     0.98
========================  ==========  ===========  ==========  ===============

The rewritten slices cost 25% of wire length against no slices but lower the
total negative slack. The worst path then lay in the second path's Welford
unit, from ``w4_rows_q`` to ``w5_quotient_q`` through 17 levels of adder
cells, whose last full adder drove a long wire to a register that the slices
had moved from the south half into the north half:

::

  Startpoint: g_path[1].u_path.u_welford.w4_rows_q[0][1][5]$_DFF_P_
  Endpoint: g_path[1].u_path.u_welford.w5_quotient_q[0][12]$_DFF_P_
     1    6.0  207.1  139.6  759.5 ^ g_path[1].u_path.u_welford._22044_/SN (FAx1_ASAP7_75t_SL)
                            -123.7   slack (VIOLATED)

Repair after the clock tree removes it (run 04).

5 Not checked
-------------

A bit pitch of more than one row and shared bit rows for the registers of
one stage were not tried. A region holding each Welford unit between its own
state pairs was tried in a later run and raised the wire length to 1.32 M um,
with 364 sliced registers outside it, so it was dropped.
