Run 02: floorplan and placement
===============================

1 Purpose
---------

The first layout of the full netlist of run 01 tries the floorplan, the pins,
the power grid and the placement against the plan, and reads timing at the
slow corner before scan and clock tree.

2 What was run
--------------

``make place``, then ``make check-floorplan`` and ``make early``. The flip-flops
are not yet swapped for scan flip-flops and no chain is stitched, clocks are
ideal, and parasitics are estimated from placement. Scan will add about 18 ps
to each path through the scan multiplexer, and the tree's skew and on-chip
variation are still missing, so these slacks are optimistic.

3 Floorplan
-----------

The core is 298.08 x 149.04 um inside a 302.40 x 153.36 um die, at 62.2%
utilization at the floorplan and 62.6% after placement (cells, taps and
banks over the core). The banks stand as planned, in face-to-face pairs with
soft blockages over their pin channels:

=====================  =================  ==============
Banks                  x from west (um)   Edge
=====================  =================  ==============
Reference, path 0      84.4 to 131.9      south
Reference, path 1      84.4 to 131.9      north
State, path 0, 0 to 1  132.0 to 173.4     south
State, path 1, 0 to 1  173.5 to 214.9     north
State, path 0, 2 to 3  214.9 to 256.4     south
State, path 1, 2 to 3  256.4 to 297.8     north
=====================  =================  ==============

The reference pairs have 7 um channels, since two pairs with 8 um channels
(49.4 um) do not fit the 48 um region; the state pairs have 8 um. The grid
has 1.6 um straps every 5.4 um per net on M8 and M9, with stacks to the
rails and to the banks' M4 supply lines, and 1,547 taps and 6,648 end caps
were placed.

4 Placement
-----------

Placement added 302 port buffers and 63 repair buffers, for 90,548 standard
cells and 13,505 um2. The project's check passed all 67 items; its density
figures are:

=============================  =======
Region                         Density
=============================  =======
Port column                    7.6%
Datapath rows                  52.0%
State zone                     47.0%
Pocket over path 0 banks 0-1   55.0%
Pocket over path 0 banks 2-3   55.1%
Pocket over path 1 banks 0-1   55.8%
Pocket over path 1 banks 2-3   54.0%
=============================  =======

Every region stays under the 65% limit. After placement 9,959 standard cells
are SLVT, 11% of the logic cells.

5 Timing
--------

Setup misses by 168.8 ps at worst, with a total of -2,931 ps over 62
endpoints. Hold reads -21.2 ps with ideal clocks, which the tree and hold
repair will change. The failing endpoints fall in these units:

=================  ==========  ========
Unit               Worst (ps)  Failing
=================  ==========  ========
psa_welford path1  -168.8      29
psa_results        -78.2       7
psa_welford path0  -38.2       19
psa_window path0   -25.9       3
psa_window path1   -16.8       2
psa_farrow path0   -15.6       1
psa_farrow path1   -2.9        1
=================  ==========  ========

The worst path runs in the Welford unit from the point number in W2, through
the forwarding compare and operand select, into the delta of W3, in 26
levels of logic:

::

  Startpoint: g_path[1].u_path.u_welford.w2_point_q[1]$_DFF_P_
  Endpoint: g_path[1].u_path.u_welford.w3_delta_q[0][14]$_DFF_P_
    13   22.0  124.6   40.4  387.1 ^ rebuffer4303/Y (INVx2_ASAP7_75t_SL)
    12   14.5   96.5  111.3  498.4 ^ load_slew4498/Y (BUFx2_ASAP7_75t_L)
                               839.3   data arrival time
                               670.1   data required time
                              -169.2   slack (VIOLATED)

The select fans out to every bit of both deltas, and the compare, select and
subtraction share one stage; they need a stage boundary or a one-hot select
computed a cycle earlier. The results unit misses on the path from the
window's state to its path arbitration (``u_results.path_q``), and the
window misses on ``res_tready_i``, which reaches the window's state machine
through logic after the 321 ps that the port budget leaves outside. Both are
RTL matters; the Farrow and the second Welford path are within the reach of
repair.

6 Early sign-off
----------------

``make early`` on the placed DEF passed every item that it judges:

::

  PASS  placement    2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
          note: timed by set_max_delay alone, with no port budget: apb_presetn_i, rst_ni
  PASS  sdc          21 of 21 items passed
  SIGNOFF PARTIAL pomelo_psa (not signed off)

7 Not checked
-------------

No clock tree, routing, extraction or static IR drop has run yet. The bump
sources in the sign-off configuration were generated from this floorplan's
straps and have not yet been used by an IR run.
