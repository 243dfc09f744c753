Run 01: first synthesis
=======================

1 Purpose
---------

The first synthesis of the full RTL counts the cells of every unit against
the plan's table and sets the outline of the block.

2 What was run
--------------

``make synth`` with the functional constraints, the slow corner's LVT and SLVT
libraries and the flip-flops without a scan twin barred. At that point the
RTL did not elaborate, because ``psa_path`` connected tag and valid ports of
``psa_nco`` that the unit no longer has; the tag output was unused. The run
used a copy of ``psa_path`` with those connections removed. Once the two
files agreed, synthesis of the RTL as written gave the same figures (87,719
cells, 21,334 registers, 27,073 um2 with the banks).

3 Results
---------

The synthesized block has 87,719 cells, of which 21,334 are registers and 16
are banks. Standard cells take 13,313 um2, and 13,566 of the 87,703 standard
cells (15.5%) are SLVT, within the 35% allowed. Synthesis estimated the core
clock missed by 4 ps on its own model of the layout.

The table compares the cells of each unit with the plan, per path for the
path units. Both paths came out alike.

=================  =======  ===========  =====
Unit               Plan     Synthesized  Ratio
=================  =======  ===========  =====
psa_chan_sel       500      178          0.36
psa_window         1,000    580          0.58
psa_nco            4,000    2,252        0.56
psa_mixer          3,000    2,418        0.81
psa_halfband       9,000    5,333        0.59
psa_farrow         4,500    9,087        2.02
psa_cordic         5,500    6,069        1.10
psa_compare        1,000    1,148        1.15
psa_recip          1,000    944          0.94
psa_welford        9,000    14,551       1.62
path glue          n/a      85           n/a
One path           38,500   42,645       1.11
psa_dig_if         600      309          0.52
psa_apb_regs       2,500    1,019        0.41
psa_results        2,000    1,058        0.53
Top and resets     n/a      27           n/a
Block              82,100   87,703       1.07
=================  =======  ===========  =====

The block lies 7% over the plan, well under the 180,000-cell ceiling. Two
units are far from their estimate: the Farrow aligner at twice its figure and
the Welford unit at 1.6 times. The register count, 21,334 against about
16,000 in the review's estimate, explains most of both.

4 Outline
---------

The outline was derived from this run at 62% of the core for cells, taps and
macros:

=======================  ===========
Item                     um2
=======================  ===========
Standard cells           13,313
Banks                    14,045
Taps and end caps        270
Sum                      27,628
Core at 62%              44,561
=======================  ===========

At 2:1 that is 298.5 x 149.3 um, taken as 298.08 x 149.04 um so that both
sides are multiples of 2.16 um. This is smaller than the plan's estimate of
310 x 155 um, because the standard cells came out at 13,300 um2 rather than
15,500. The state zone keeps its four pairs of 41.44 um and therefore starts
at 132 um from the west edge instead of 135 um, and the reference region moves
west with it.

5 Not checked
-------------

The netlist was not simulated and not compared with the RTL.
