Release 1.2
===========

1 Purpose
---------

Release 1.2 of pomelo-psa hands the chip team revision 1: release 1.1's
routed block with the saturation flag added by ECO 1 (``runs/eco-1.rst``).
It is built from a clean checkout of commit f25d64c, whose flow, RTL,
patches and configurations the tag ``v1.2`` carries unchanged.

2 What was run
--------------

In a clean clone of f25d64c, with ``build/`` an empty folder:

* ``make signoff``: synthesis and the flow through release 1.1's ECO stage,
  the patched copy, its synthesis and the ECO 1 stage, the views of both
  layouts, the whole sign-off of release 1.1's layout with
  ``signoff/pomelo_psa.toml`` (S12) and the project's own checks, the scan
  shift and the four-state reset simulations on it, then the whole
  sign-off of the ECO layout with ``signoff/pomelo_psa_eco1.toml`` (S13) and
  the same checks and simulations on it and on the patched copy. Both
  sign-off runs compared their figures with ``runs/signoff.csv``.
* ``signoff run signoff/pomelo_psa.toml --release -j 4`` and ``signoff run
  signoff/pomelo_psa_eco1.toml --release -j 4`` on the same build, each
  beside the sign-off run of the other configuration.
* ``make views-check`` once all had ended.

CI (``.ci/run``) ran on a clean clone of f25d64c with an empty ``HOME`` and
passed in 20 minutes (1,205 s).

3 Results
---------

``make signoff`` ended with exit 0 after 84 minutes. Both sign-off runs
ended in SIGNOFF PASS, with the record compared:

::

  SIGNOFF PASS pomelo_psa: 31 passed; not applicable: frozen, antenna, levels
  figures: synth_cells=87917 cell_area_um2=16285 wire_length_um=8.7848e+05 power_mw=196.03
           setup_slack_ns=0.012123 hold_slack_ns=0.008123
  SIGNOFF PASS pomelo_psa_eco1: 31 passed; not applicable: antenna, levels, faults
  figures: synth_cells=88157 cell_area_um2=16322 wire_length_um=8.837e+05 power_mw=196.14
           setup_slack_ns=0.012772 hold_slack_ns=0.008123
  PASS  frozen       7 of 7 items passed (0 changes to ports, pins, pin order, outline, placement, tree)
  PASS  goals        cells_removed 0, cells_moved 0, cells_added 374 (at most 710)
  PASS  rebuilt      handoff/pomelo_psa.lef and handoff/digitizer_pin_order.txt equal the built ones
  PASS  mutants      29 of 30 and 20 of 20 (survivor 18, path 0's clock gate always open)

S12 repeats every figure of release 1.1 (S10) to the last digit, and the
release 1.1 layout's DEF is equal byte for byte to the one of that release.
S13's layout is equal byte for byte to the ECO layout of S11, whose figures
``runs/signoff.csv`` holds. In S12 the mutants check of the release's own
testbench leaves survivors 18 and 98, as S10 did; the patched testbench
catches 98 (``runs/eco-1.rst``). The faults of the own checks are planted
and seen failing in S12, and the ECO's configuration lists none, since it
runs the same checks on its layout.

The own checks passed on both layouts after their sign-off runs: 80 of 80
floorplan items, slices at 0.000 um (11,966 registers), port skew 9.7 ps at
most, clock slew, the SLVT share (18.0% of 98,639 cells and of 99,013
cells) and utilization. The scan shift simulation passed on all 16 chains
of each layout, and the four-state reset simulation on the released RTL and
on the patched copy found no unknown control output.

``make views-check`` read both sets of views and passed. The slow view's
minimum period is 707.5 ps for revision 0 and 707.6 ps for revision 1 (fast
views 416.8 ps), and each abstract equals the committed one.

The release runs of the same build ended in SIGNOFF PASS on both
configurations with the release bars, reporting ``release`` true and
nothing open:

::

  SIGNOFF PASS pomelo_psa: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS pomelo_psa_eco1: 31 passed; not applicable: antenna, levels, faults

4 Tag and open items
--------------------

The tag ``v1.2`` is on f25d64c, the commit that was built; the README and
the records that describe this release were committed after it and change
no input of the build. ``signoff/pending`` lists nothing. Global routing's
overflow of release 1.1 (436 tracks, run 15) stays as it was, since the ECO
routes incrementally, and no check of the specification judges it. DRC
judged a sample of the die's windows in each run.

