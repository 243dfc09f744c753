Run 12: the clock tree, hold repair and slow view of release 1.0
================================================================

1 Purpose
---------

Release 1.0 (S06) met setup at SS by +8.4 ps, its slow timing view gave
``clk_i`` a minimum period of 724.6 ps, and the layout held 6,160 hold
buffers. This run reads the routed release layout (a clean rebuild of
c5efb1d, equal to S06) to find why, before the tree is changed. The figures
come from ``scripts/clock_tree_report.tcl`` with the sign-off's extracted
parasitics, SS and FF each in a session of its own, functional mode.

2 Tree
------

Every register is reached from ``clk_i`` through the cells below. Levels
count the buffers and gates from the port, and arrivals are late at SS
(early and late differ by the 5% derates).

===========================  ======  ======  ===============  ===============
Clock pins                   Count   Levels  SS arrival (ps)  FF arrival (ps)
===========================  ======  ======  ===============  ===============
All ``core_clk`` registers   21,570  10-12   314.9-364.0,     199.6-231.9,
                                             mean 339.4       mean 215.9
Port registers               223     11      316.7-340.8,     207.5-225.7,
                                             mean 325.2       mean 212.9
Bank clock pins              16      5-6     178.7-230.4      n/a
Path clock gates             2       2-3     55.2-82.3        36.8-54.6
Inferred clock gates         649     6-10    170.9-316.2,     113.0-204.0,
                                             mean 290.1       mean 185.4
===========================  ======  ======  ===============  ===============

16,346 registers hang behind the two path clock gates, 4,998 behind
inferred gates and 226 on no gate. Each path gate stood at the centre of its
8,438 sinks, at the third level, and drove its datapath through a subtree of
eight more levels. The tree builder balanced the inferred gates, whose own
subtrees are one level deep, against those subtrees with chains of buffers
on the ungated tree, so it reached them eight levels down. Of the tree's
2,444 cells the builder added 1,783 buffers (165 of them drive one or two
pins, the balance delays and repeaters), the synthesis and the RTL gave 651
gates, and the team's scripts added 10 (two bank branches and eight pair
buffers). The port-register balance added none (largest deviation
17.2 ps in its first round), and repair added no clock cell.

3 Worst setup paths
-------------------

The 20 worst ``core_clk`` setup ends at SS are summarised below. Launch is
the late arrival at the launching clock pin and capture the early one, and
shared counts the tree cells that both clock paths pass.

====================================  ======  ======  =======  ======  =======
Paths                                 Slack   Launch  Capture  Shared  Credit
====================================  ======  ======  =======  ======  =======
``res_tready_i`` to a gate enable     8.4     port    n/a      n/a     n/a
Window tuning and state to NCO        13.6-   319-    292      2       7.8
(four paths)                          18.6    325
Halfband, Farrow, Welford stages      13.3-   333-    284-     5-10    24.9-
(twelve paths)                        19.9    346     297              48.0
Digitizer inputs (two paths)          18.1,   port    n/a      n/a     n/a
                                      19.3
====================================  ======  ======  =======  ======  =======

The window's configuration registers hang behind inferred gates on the
ungated tree, and the NCO's behind the path gate, so those paths share two
levels (54 ps) and pay 5% on the remaining 270 ps of each clock path. Their
hold buffers sit on the same D pins (two to four on each of the four
paths).

4 Hold buffers
--------------

The 6,160 hold buffers drive 2,555 scan inputs, 998 functional D pins,
2,536 further hold buffers and 141 other inputs. The four at the D pin of
``g_path[1].u_path.u_nco.theta_q[1][6]`` serve its short path from
``u_window.tuning_q[28]`` through two gates. At FF that register is clocked
at 179.9 ps through the ungated tree and its inferred gate, and
``theta_q[1][6]`` at 218.6 ps through the path gate's subtree: 38.7 ps of
skew between the two trees, which the repair covered with 45 ps of buffers
on the pin that the setup path needs too. The scan shift paths need hold
buffers wherever neighbours of a chain, stitched at placement, hang on
different leaves.

5 Slow view
-----------

The view writer's own timing at SS alone reproduces the view's period
(724.55 ps), and its worst path is
``g_path[1].u_path.u_cordic.g_iteration[1].y_q[18]`` to
``g_iteration[2].z_q[17]`` at -10.6 ps. The sign-off timer gives the same
path +46.0 ps on the same layout.
Both take the same clock paths and the same 34.2 ps of common-path credit,
so the credit is not the cause. The data paths differ in the carry arcs of
the full adders (``FAx1``): the writer's timer makes each 7 to 9 ps slower
than the sign-off's, 57 ps over the eight adders of this path. With both
corners loaded, as in the flow's own reports, the writer's timer does not
show these misses, so no repair saw them. Four ends miss in that session.

6 Conclusions
-------------

* The tree is deep because each path's datapath has a subtree of its own,
  so the rest of the tree is delayed to balance it, and because every level
  of the builder's tree is one BUFx12.
* The on-chip variation on unshared clock paths costs about 27 ps on the
  paths between the configuration and the datapath, and the skew between
  the two trees at FF puts hold buffers on D pins that setup paths share.
* The slow view's period is set by the view timer's full adders, so it is
  mended by slack in a session timed as the view is.
