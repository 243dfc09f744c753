Sign-off 04: whole run on run 10
================================

1 Purpose
---------

The first whole ``make signoff`` on the bank row, to find every check that
run 10's layout (build 10c) still fails before a run of record.

2 What was run
--------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
032d26f, with ``build/`` empty. The flow to the ECO stage and the views took
about 5 minutes and the sign-off run about 40 minutes at ``-j 4``.

3 Results
---------

The run ended in SIGNOFF FAIL with 29 checks passed, one failed and four
not applicable (frozen, antenna, levels, and record, whose figures were
written and not compared):

::

  FAIL  faults       8 of 9 items passed, 80 s
        fail results_pin_on_west_edge: the command exited with 0 and printed 'FAIL pins on their edges'
  PASS  ir           2 of 2 items passed, 1081 s
  PASS  slack        36 of 36 items passed, 707 s
  PASS  drc          3 of 3 items passed, 2214 s
  PASS  mutants      2 of 2 items passed, 2349 s
  figures: synth_cells=87917 cell_area_um2=16593 power_mw=198.78 setup_slack_ns=0.00954 hold_slack_ns=0.006315

The floorplan check found the planted pin on the west edge and printed its
miss, but exited with 0, because the pending list still held its density
row and the check then reports the misses as open. The project's own checks
did not run, since ``make signoff`` stops after a failing sign-off.

4 What followed
---------------

Run 11 cleared the density miss, so the pending row went and the floorplan
check fails on any miss again. The record of this run was not kept.
