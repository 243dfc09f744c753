Sign-off 06: whole run of record on run 11
==========================================

1 Purpose
---------

The sign-off run of record of pomelo-psa: one whole ``make signoff`` from a
clean checkout, from synthesis through the ECO stage and the views to every
check of the sign-off command in both modes at every corner, and the
project's own checks after it. Its figures are recorded in
``runs/signoff.csv``.

2 What was run
--------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 673b8f3,
with ``build/`` an empty folder. The flow took about 5 minutes at 8 threads,
the sign-off run about 41 minutes at ``-j 4``, and the own checks, the scan
shift simulation and the four-state reset simulation about 5 minutes.

3 Results
---------

The sign-off run ended in SIGNOFF PASS:

::

  SIGNOFF PASS pomelo_psa: 30 passed; not applicable: frozen, antenna, levels, record
  figures: synth_cells=87917 cell_area_um2=16545 wire_length_um=9.013e+05 power_mw=197.22
           period_ns=0.714 setup_slack_ns=0.008443 hold_slack_ns=0.007556

Frozen, levels and antenna have nothing to judge on a flat ASAP7 block with
no frozen configuration, and record wrote its 17 figures. The worst slack of
each mode and corner is listed below (ps).

======  ======  ======  ======  ===========  ===========
Mode    Corner  Setup   Hold    Output       Output
                                setup        hold
======  ======  ======  ======  ===========  ===========
func    SS      +8.4    +22.2   +68.6        +83.0
func    TT      +84.7   +13.3   +116.1       +58.5
func    FF      +117.3  +7.6    +142.6       +41.5
shift   SS      +342.1  +22.2   +4,446.6     +83.0
shift   TT      +448.9  +13.3   +4,509.0     +58.5
shift   FF      +507.3  +7.6    +4,544.5     +41.5
======  ======  ======  ======  ===========  ===========

Other lines of the report:

::

  PASS  ir           drop/VDD: 1.9087 % (at most 3), 13.4 mV at g_path[1].u_path.u_compare.g_bank[1].u_bank.u_macro
                     drop/VSS: 2.096 % (at most 3), 14.7 mV at clkbuf_3_0_0_clk_i (193.806, 89.64)
  PASS  drc          3 of 3; 65893 markers in the 18 rules that stock blocks break too, 100 of 496 windows
  PASS  lvs          7 of 7
  PASS  routing      6 of 6
  PASS  electrical   13 of 13
  PASS  rebuilt      handoff/pomelo_psa.lef and handoff/digitizer_pin_order.txt equal the built ones
  PASS  faults       9 of 9, each planted fault failed its own check
  PASS  mutants      2 of 2 (survivors 18, a path clock-gate enable stuck at 1, and 98, a CORDIC
                     valid bit stuck at 1)

The project's own checks then passed (79 of 79 in the floorplan check, with
every stretch at most 63.9%):

::

  check_slices: 11966 scripted registers, largest distance 0.000 um (limit 1.000 um)
  check_port_skew: func slow, largest deviation 16.6 ps, 0 beyond the 30 ps limit
  check_vt_share: SLVT 21.6% of 103205 cells (limit 35.0%)
  check_utilization: utilization 62.2% synthesized, 65.8% with scan flops, 65.8% final
  check_clock_slew: worst slew 71.1 ps (func slow), no clock-path limit set
  scan_tb: 16 chains, lengths 237 to 1438: 16 passed, 0 failed
  reset_x_tb: 5988 samples over 400 APB cycles after the reset, 0 with an unknown control output

4 Open
------

Two misses stay in ``signoff/pending``, neither a check of the sign-off
command: global routing leaves 476 tracks of overflow before detailed
routing (run 11), and the slow timing view gives ``clk_i`` a minimum period
of 724.6 ps against 714 ps (``make views-check``). The two mutant survivors
are caught by the unit tests of the path and the CORDIC, not by the
testbench. DRC ran on a sample of the windows; two further samples found no
marker either: ``--seed 3`` on a build of the same commit, and ``--seed 2``
on the same layout before its port buffer.
