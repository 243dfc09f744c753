Run 15: the clock tree, hold repair and the slow view
=====================================================

1 Purpose
---------

Run 12 found the release tree deep (10 to 12 levels, 339 ps at SS) because
each path gate drove a subtree of its own that the rest of the tree was
balanced against, hold buffers on D pins that setup paths share, 2,555 hold
buffers on scan inputs, and a slow view whose period came from the view
timer's full adders. This run changes the tree, the scan order and the ECO,
with the grid of run 14, and is the layout of the run of record (S07).

2 Trials
--------

Each trial ran from the floorplan to the ECO stage at 8 threads. The tree
figures come from ``scripts/clock_tree_report.tcl`` and the slacks from the
sign-off timer on the flow's extraction (``7_eco.spef``), so they are
estimates of the sign-off figures. Levels and insertion are those of the
``core_clk`` registers, the insertion a mean.

=====  ===========================================  ======  =====  =====  =====  ======  ======  ======
Trial  Change                                       Levels  SS     FF     Hold   Hold    Setup   View
                                                            (ps)   (ps)   bufs   FF      SS      (ps)
=====  ===========================================  ======  =====  =====  =====  ======  ======  ======
Rel.   Release 1.0 (run 12, sign-off parasitics)    10-12   339.4  215.9  6,160  7.6     8.4     724.6
B      Path gate copied for clusters of 24 sinks    8-10    341.3  n/a    7,276  10.5    7.5     n/a
C      B with BUFx12 to BUFx24 levels               7-10    274.1  182.9  9,453  -5.4    6.3     731.5
D      C with clusters of 192 sinks                 7-9     286.7  183.2  7,505  2.9     6.9     708.3
E      D with 384 sinks and HB delay cells          8-10    299.4  202.8  7,609  5.5     3.6     739.3
F      D with scan order, grid, view step           7-8     283.0  186.9  4,449  -2.2    5.5     708.6
G      F with one copy a path                       9-10    298.4  201.1  2,233  2.8     12.0    709.0
H      G, ECO hold repair at missed ends            9-10    298.3  201.0  2,268  8.1     14.4    708.7
J      H with the whole gate in SLVT, no copy       9-10    294.0  197.1  2,329  8.5     7.0     707.5
=====  ===========================================  ======  =====  =====  =====  ======  ======  ======

Copies of the path gate for clusters of sinks shortened the tree, since the
builder no longer balanced a deep subtree under each gate, and let the
configuration registers share the tree with the datapath down to the
copies. But each cluster boundary parts neighbouring pipeline stages, whose
short paths then need hold buffers for the skew between the copies'
subtrees: with clusters of 24 sinks the hold buffers rose to 9,453, and the
fast corner missed hold by 5.4 ps before the ECO. The HB delay cells (trial
E), which the platform bars with the other fractional cells, took the place
of buffers one for one and saved nothing. One copy a path (trial G) keeps
each datapath under one subtree, and with the scan order by leaf it needed
a third of the release's hold buffers. The larger buffer levels took about
40 ps off the tree in every structure.

The layouts with copies could not be signed off. On H's ECO netlist the
equivalence run with the RTL ended after 899 s without an answer::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
    diagnosis: suspect: g_path[0].u_path.u_clock_gate.u_icg (ICGx2_ASAP7_75t_R) net g_path[0].u_path._0025_

and the sign-off's rtl check (S07, on the layout before the port hold
padding) left 95 registers of path 1's Welford unit without a partner and 44
next states unmatched, although the check of the final netlist against the
synthesized one passed. Most of G's gain came from the copy being an SLVT
ICGx3, where the wrapper instantiates an RVT ICGx2: J keeps the gate whole,
takes it to the SLVT ICGx3 and hangs the banks on its output as release 1.0
did. Its tree is as short as G's, and its ECO netlist was proved equal to
the RTL in 79 s.

3 Design
--------

* Each path gate stays whole, at the centre of its 8,438 registers, and is
  taken from the wrapper's RVT ICGx2 to the SLVT ICGx3. The banks hang on
  its output through a branch buffer and one buffer a pair, added after the
  tree.
* The builder picks BUFx12, BUFx16f or BUFx24 at each level, BUFx24 at the
  root.
* After the tree, each scan chain is ordered by clock leaf
  (``scan_reorder.tcl``). The shift paths between leaves fell from 7,282 to
  1,778 on the release tree.
* The ECO pads the ends that miss the 8 ps hold margin on the extracted
  wires, and only those: 15 ends and 6 buffers on H, where a repair that
  also padded ends with margin in hand took 731. The digitizer and results
  inputs are padded against a minimum input delay 5 ps lower, since the
  delivered constraints' reference register arrives 13 ps early at FF
  (``res_tready_i`` missed hold by 1.9 ps in H's fast netlist view, +7.2 ps
  after).
* The last ECO step (``eco_slow.tcl``) times the block at SS alone, as the
  view writer does, and repairs setup there by threshold swaps: 9 cells, the
  worst end from -22.0 to +5.3 ps in that session. With the clock
  uncertainty raised to 60 ps on a copy of the constraints it stops::

      Error: eco_slow.tcl, 33 eco_slow.tcl: setup misses by 24.7 ps at the slow corner after threshold swaps

4 Result
--------

The layout of J is the run of record. Its tree, read with the sign-off's
parasitics, and its other figures against the release are listed below.

====================================  ===================  ===================
Figure                                Release 1.0          Run 15 (J)
====================================  ===================  ===================
Levels to the registers               10 to 12             9 to 10
Insertion at SS, late, mean (range)   339.4 (314.9-364.0)  295.3 (281.7-310.7)
Insertion at FF, late, mean (range)   215.9 (199.6-231.9)  198.5 (185.2-209.1)
Port-register skew, largest           16.6 ps              9.7 ps
Hold buffers                          6,160                2,329
Hold buffers on scan inputs           2,555                634
Setup, func SS (sign-off)             +8.4 ps              +12.1 ps (S09)
Hold, func FF (sign-off)              +7.6 ps              +8.1 ps (S09)
Slow view's minimum period            724.6 ps             707.5 ps
Netlist's period, with credit         708.0 ps             705.1 ps
Netlist's period, without credit      749.6 ps             739.2 ps
Global-route overflow                 476 tracks           436 tracks
Cell area                             16,545 um2           16,285 um2
SLVT share                            21.6%                18.0%
====================================  ===================  ===================

The netlist's periods are OpenSTA's ``report_clock_min_period`` at SS on the
flow's extraction, with the common-path credit and with it turned off. The
four hold buffers at the D pin of ``g_path[1].u_path.u_nco.theta_q[1][6]``
in run 12 are down to one, and the window-to-NCO paths are no longer among
the 20 worst setup ends. The worst setup ends at SS are now the digitizer inputs, and the
worst hold ends at FF scan inputs between leaves (S09).

Global routing overflows by 436 tracks, tightest at (228.0, 33.1) um, 111%,
the same channel mouth as run 11. No check of the specification judges it,
and the router closes it with no violation.

Not checked: the copies of the path gate were not taken through sign-off
beyond S07, and the tree's slew limit is the sign-off's own (20.5 ps at the
registers at TT).
