Run 20: spare cells after the review, run of record of release 1.3
===================================================================

1 Purpose
---------

Run 20 carries the spare plan as the design review (section 6) left it:
a distance of 43 um from a two-leg wire model, one module at mid-height in
each of the two channels whose mouths stay clear, the first flip-flop of
each APB-file module on the APB clock, and every spare flip-flop in the
scan chains. The placer around the slices runs on to 5% overflow, after
runs 17 to 19 (``runs/run-17.rst``). It is the layout of S14 and of
release 1.3.

2 What was run
--------------

``make eco`` at commit 5724217, 8 threads, from synthesis to the ECO stage
(7 minutes), then ``make views``, the whole sign-off (S14,
``signoff run signoff/pomelo_psa.toml -j 4``, 41 minutes), ``make checks``,
``make test-scan``, ``make test-reset-x``, the proof of the final netlist
(``equiv-final``) and ``make views-check``. The layout was built twice, in
a separate work tree and in the checkout, and the two DEFs are equal.

3 Results
---------

The spare script placed every target::

  spares: 68 modules of 16 cells, band 24, channel 10, west 21, control 11, apb 2
  scan_stitch: 21962 flops in 16 chains, core chains 1448 to 1448, scan_en_i drives 17 pins
  check_spares: 68 modules (68 complete), 1088 spare cells, 150.70 um2, worst register
                34.18 um from a module centre (g_path[1].u_path.u_recip.result_q[6][16]), limit 43 um
  check_spares: 136 spare flip-flops, 134 on clk_i (core), 2 on apb_pclk_i (apb)

The floorplan check passed all 80 items, with 64.7% in the south band under
state pair 1 and 63.9% in the west region as the densest. The slices lie on
their sites (0.000 um, 11,966 registers), the port-register skew is 12.0 ps
at most (SS), SLVT is 24.1% of 103,033 cells, the scan shift simulation
passed on all 16 chains, the four-state reset simulation found no unknown
control output, and the proof of the final netlist ended EQUIVALENT (74 s).
``make views-check`` passed, with a slow view minimum period of 706.5 ps
(fast 415.1 ps), and the built abstract and digitizer pin order equal the
committed ones byte for byte.

S14 ended in SIGNOFF FAIL with 29 checks passed. Two failed::

  FAIL  crossings    5 of 6 items passed
        fail unlisted/func: 2 crossings with no [[crossing]] entry:
             u_apb_regs.status_snapshot_saturated_q[1] (core_clk) to u_apb_regs.copy_saturated_q[1] (apb_clk)
  FAIL  record       15 of 19 items passed
        fail cell_area_um2: 16750, recorded as 16285 (within 326)
        fail power_mw: 200.56, recorded as 196.03 (within 3.92)
        fail wire_length_um: 9.8848e+05, recorded as 8.7848e+05 (within 1.76e+04)
        fail excepted_endpoints: 552, recorded as 544 (within 0.02)

The crossing of revision 1's snapshot flag stood in the retired ECO
configuration, and now stands in ``signoff/pomelo_psa.toml`` (commit
1f49202). The record held release 1.1's figures. Both were renewed by a
run of the affected checks with ``--record`` (S15), after which the whole
sign-off of the release build passes (``runs/release-1.3.rst``).

4 Against release 1.2
---------------------

The table compares run 20 (S14) with release 1.2's ECO layout (S13, commit
f25d64c). Slack is in ps, from the sign-off runs; the tree figures are those
of the ``core_clk`` registers at SS from ``scripts/clock_tree_report.tcl``;
hold buffers are counted by name in the final DEF.

===============================  ======================  ======================
Figure                           Release 1.2 (S13)       Run 20 (S14)
===============================  ======================  ======================
Setup, func, SS                  +12.8                   +20.1
Setup, func, FF                  +112.2                  +121.3
Setup, shift, SS                 +363.7                  +354.2
Setup, shift, FF                 +521.2                  +505.4
Hold, func and shift, SS         +20.8                   +23.1
Hold, func and shift, FF         +8.1                    +7.3
Slow view's minimum period       707.6 ps                706.5 ps
Power, workload run              196.1 mW                200.6 mW
Leakage                          2.43 mW                 2.51 mW
Clock power                      18.2 mW                 20.9 mW
Placed cells                     99,013                  103,033
Spare cells                      0                       1,088 in 68 modules
Standard-cell area               16,322 um2              16,750 um2
Wire length                      883,701 um              988,477 um
Hold buffers                     2,343                   3,206
Tree levels (registers)          9 to 10                 7 to 9
Tree insertion, SS (mean)        294.1 ps                301.1 ps
IR drop, VDD                     1.91% (13.3 mV)         1.98% (13.9 mV)
IR drop, VSS                     1.99% (13.9 mV)         1.94% (13.6 mV)
Global-route overflow            436 tracks (run 15)     841 tracks
SLVT share                       18.0%                   24.1%
Port-register skew (check)       9.7 ps                  12.0 ps
Synthesized cells                88,157                  88,157
===============================  ======================  ======================

The spares add 150.7 um2 of cells and 136 clock pins. Most of the other
differences come from laying revision 1 out again rather than from the
spares: run 16, the same sources without spares, has 998,426 um of routed
wire, 2,558 hold buffers, 519 tracks of overflow and 25.5% SLVT, where
release 1.2 kept release 1.1's placement and routed only its new nets. The
placement of revision 1's netlist came out with longer wires under the
same flow, and the power and hold buffers follow. The clock power rises
by 2.7 mW with the 317 more tree cells (2,025 against 1,708) and the spare
clock pins.

5 Open items of release 1.1, measured again
--------------------------------------------

Global routing leaves 841 tracks of overflow before detailed routing, with
the same hot spots as in release 1.1 and in runs 16 to 19 (the south band
under pair 2 to pair 3, the north mouths of reference pair B and state pair
4), where the Welford words fan out. None lies at a module, and the router
closes them with no violation. Over runs 16 to 20 the figure moved between
493 and 841 with placement alone, so no run showed a cause that a change
could take away without another target at risk, and it stays listed.

The configuration registers and the datapath still share only the first
levels of the tree. Among the 20 worst setup paths of run 20 at SS, one from
a configuration register shares one level (the root buffer, 7.9 ps of
common-path credit), where datapath paths share 3 to 8. The path gates
stand at the first level (68 ps). The gate is kept whole for the reason of
run 15.

6 Not checked
-------------

DRC judged the sign-off's default sample of windows. The spare list's
leakage is Liberty's state-independent figure at the typical corner; the
spares' inputs are tied low, so their real leakage differs a little.
