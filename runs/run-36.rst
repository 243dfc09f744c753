Run 36: run of record of release 1.6 (S24)
===========================================

1 Purpose
---------

Run 36 is the layout of record of the 1.5 GHz grade: revision 2's RTL laid
out at 666 ps with the flow of runs 33 to 36, and signed off on the same
layout at 1.4 GHz (``signoff/pomelo_psa.toml``) and at 1.5 GHz
(``signoff/pomelo_psa_1500.toml``).

2 What was run
--------------

``make signoff SIGNOFF_FLAGS=--record`` in the checkout at commit 05a12c6:
synthesis at the grade's constraints, the flow to the ECO stage (eight
threads), the views, and both sign-off runs side by side, four threads
each (S24, 55 minutes). The layout's DEF equals run 36's trial byte for
byte. Both runs ended in SIGNOFF PASS and wrote their figures to
runs/signoff.csv::

  SIGNOFF PASS pomelo_psa: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS pomelo_psa_1500: 30 passed; not applicable: frozen, antenna, levels, record

The recipe's summary line then stopped make (a ``tail`` with two files
and ``-3``, which this shell's tail refuses), so the project's checks, the
scan shift simulation and the four-state reset simulations were run by
hand on the same build (``make checks test-scan test-reset-x
test-reset-x-final``), and the recipe was mended. All passed::

  check_floorplan: 80 passed, 0 failed
  check_slices: 11966 scripted registers, largest distance 0.000 um (limit 1.000 um)
  check_port_skew: largest deviation 9.5 ps at u_dig_if.data_o[1]$_DFF_P_      (func slow)
  check_vt_share: SLVT 8.9% of 104276 cells (limit 35.0%)
  check_utilization: utilization 62.9% synthesized (target 62.0% +- 1.0), 66.5% with scan flops, 66.6% final
  check_spares: 68 modules (68 complete), 1088 spare cells, 150.70 um2, worst register 33.05 um from a module centre
  check_grade: pass hold buffers   1766       goal at most 2400
  scan_tb: 16 passed, 0 failed
  reset_x_tb: 5988 samples over 400 APB cycles after the reset, 0 with an unknown control output   (RTL and final netlist)

``make views-check`` read the views at 666 ps, and again at 714 ps with
``CHECK_GRADE=pomelo_psa``::

  read_views: model slow clk_i minimum period 656.42 ps against 666.0 ps of pomelo_psa_1500.sdc
  read_views: model fast clk_i minimum period 388.60 ps against 666.0 ps of pomelo_psa_1500.sdc

3 Results
---------

The table compares run 36 with release 1.5's run of record (S22, run 31),
whose timing at 666 ps is run 32's. Slacks are in ps. Power is the
sign-off's on the workload run at TT; tree figures come from
``scripts/clock_tree_report.tcl``, hold buffers and tree cells are counted
by name in the final DEF, and the port-register skew is the project's
check at SS.

===================================  ================  ================
Figure                               Run 36 (S24)      Run 31 (S22)
===================================  ================  ================
Setup, func, SS, 666 ps              +11.3             -39.4
Setup, func, SS, 714 ps              +28.3             +4.4
Setup, func, FF, 666 / 714 ps        +100.6 / +117.6   +94.0 / +111.0
Setup, shift, SS, 666 / 714 ps       +313.5 / +361.5   +283.3 / +331.3
Setup, shift, FF, 666 / 714 ps       +464.5 / +512.5   +457.4 / +505.3
Hold, func and shift, SS             +22.8             +22.7
Hold, func and shift, FF             +8.1              +7.7
Slow view's minimum period           656.4 ps          706.9 ps
Power at 1.5 GHz                     204.60 mW         n/a
Power at 1.4 GHz                     196.09 mW         195.08 mW
Clock power, 1.5 / 1.4 GHz           18.80 / 17.57     n/a / 17.42
Sequential power, 1.5 / 1.4 GHz      37.12 / 34.70     n/a / 34.49
Combinational power, 1.5 / 1.4 GHz   26.11 / 24.43     n/a / 23.79
SRAM power, 1.5 / 1.4 GHz            122.57 / 119.38   n/a / 119.38
Leakage                              2.31 mW           2.29 mW
Synthesized cells                    91,309            87,963
Placed cells                         104,276           99,805
Standard-cell area                   16,663 um2        16,248 um2
Utilization, synthesized             62.9%             62.2%
Wire length                          897,343 um        890,833 um
Hold buffers                         1,766             1,664
Tree cells                           1,793             1,786
Tree levels (registers)              9 to 10           8 to 10
Tree insertion, SS (mean)            300.3 ps          293.0 ps
SLVT share                           8.9%              7.7%
IR drop, VDD, 1.5 / 1.4 GHz          2.06% / 1.96%     n/a / 1.87%
IR drop, VSS, 1.5 / 1.4 GHz          2.09% / 1.97%     n/a / 1.85%
Global-route overflow                843 tracks        847 tracks
Port-register skew (check)           9.5 ps            12.0 ps
===================================  ================  ================

The worst setup path at SS is ``dig_data_i[8]`` into its port register at
both grades (+11.3 and +28.3 ps, 17.0 ps apart as the budgets give).
Behind it come the Welford rows of path 1 (+13.0 ps at 666 ps). Every SRAM
input keeps +14.9 ps of hold at FF or more. The bench covers 99.3% of the
lines and 99.2% of the branches; both benches together catch 30 of 30
drawn mutants and 20 of 20 in control logic, and the design's own bench
alone 29 of 30 (the survivor is mutant 18, the path clock gate held open,
which the second bench catches) and 20 of 20.

4 Cost at 1.4 GHz
-----------------

Against release 1.5 at 1.4 GHz the grade's layout draws 1.0 mW more
(196.1 against 195.1 mW), has 2.6% more standard-cell area (16,663
against 16,248 um2), 4,471 more placed cells and 102 more hold buffers.
The estimate of section 16.8 of the specification had 2.2% more area and
at most 1 mW more power. Release 1.5's own goals of 196.0 mW and
16,450 um2 were that release's and are not goals of this one.

5 Not checked
-------------

DRC judged the sign-off's default sample of windows. SRAM timing, power
and drop rest on the typical-only SRAM model and are estimates. The
utilization's synthesized figure lies 0.1 point inside the floorplan
check's tolerance.
