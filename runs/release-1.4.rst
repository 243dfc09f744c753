Release 1.4
===========

1 Purpose
---------

Release 1.4 of pomelo-psa hands the chip team revision 2, the saturation
flag in bit 16 of the packet header, made on the layout of release 1.3 in
the metal layers alone (specification, section 14). It is built from a
clean checkout of commit 0c5ed4e, tagged ``v1.4``, which rebuilds
release 1.3's database from its frozen scripts and then makes the change
(``runs/eco-2.rst``).

2 What was run
--------------

In a clean clone of 0c5ed4e beside the locked limits, with ``build/``
an empty folder:

* ``make signoff``: synthesis and the flow through the ECO stage, revision
  2's patched copy, its synthesis and its metal-only ECO, the views of both
  layouts, the whole sign-off with ``signoff/pomelo_psa.toml`` (S19) and the
  project's own checks on release 1.3's layout, then the whole sign-off with
  ``signoff/pomelo_psa_eco2.toml`` (S20) and the own checks on the ECO
  layout, with the scan shift and four-state reset simulations of both.
  Each run compared its figures with ``runs/signoff.csv``.
* ``signoff run --release -j 4`` on both configurations of the same build,
  beside ``make signoff``, once the views stood (R1.4).
* ``make views-check`` once all had ended.

CI (``.ci/run``) ran on a clean clone of 78bfca8, with an empty ``HOME``,
and passed in 12 minutes. It ran again on a clean clone of 0c5ed4e, beside
the release build and two sign-off runs, and passed in 16 minutes 9 s.

3 Results
---------

``make signoff`` ended with exit 0 after 106 minutes. Its layouts
equal the runs of record: release 1.3's DEF equals run 20's and revision 2's
equals the layout of S18, so every figure of S19 equals S16's and every
figure of S20 equals S18's, and both compared within 2% with
``runs/signoff.csv``::

  SIGNOFF PASS pomelo_psa: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS pomelo_psa_eco2: 31 passed; not applicable: antenna, levels, faults
  figures: synth_cells=87963 cell_area_um2=16750 wire_length_um=9.8909e+05 power_mw=200.56
           setup_slack_ns=0.020102 hold_slack_ns=0.007252 timed_endpoints=91868
  PASS  frozen       13 of 13 items passed
  PASS  goals        8 of 8 items passed
  PASS  record       19 of 19 items passed

The own checks passed on both layouts. On release 1.3's: 80 of 80
floorplan items, slices at 0.000 um (11,966 registers), port-register skew
12.0 ps at most, clock slew, SLVT 24.1%, utilization (62.3% as built) and
the spare check (68 complete modules, 34.2 um at most). On revision 2's the
same, with the spare check on the 12 used cells (60 complete modules,
35.9 um at most). The scan shift simulation passed on all 16 chains of both
netlists, and the four-state reset simulation found no unknown control
output on the RTL and on the ECO netlist.

``make views-check`` read the views of both layouts and passed. The slow
views' minimum period is 706.5 ps and the fast views' 415.1 ps, for release
1.3's layout and for revision 2's alike, and the abstract and digitizer pin
order built from each equal the committed ones byte for byte (rebuilt check
of S19 and S20).

The release runs of the same build ended in SIGNOFF PASS with the release
bars, each reporting ``release`` true and nothing open::

  SIGNOFF PASS pomelo_psa: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS pomelo_psa_eco2: 31 passed; not applicable: antenna, levels, faults

4 Tag and open items
--------------------

The tag ``v1.4`` is on 0c5ed4e, the commit that was built. The README,
this record and wording corrections of the specification, the review and
the run records were committed after it, and change no input of the build.
``signoff/pending`` lists nothing. Global routing's overflow of release
1.3 (841 tracks, run 20) stays listed, since no check of the specification
judges it; the change's chain crosses its south band hot spot, where the
change's own routing closed with no violation. An
abort taken in the very cycle of the grant is not simulated (review finding
R4). DRC judged a sample of the die's windows.
