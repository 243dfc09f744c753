Release 1.5
===========

1 Purpose
---------

Release 1.5 of pomelo-psa hands the chip team revision 2 laid out from the
sources for the next base-layer tape-out, with the power and area that
release 1.3 lost against release 1.2 won back (specification, section 15).
It is built from a clean checkout of commit 7df21d9, tagged ``v1.5``.

2 What was run
--------------

In a clean clone of 7df21d9 beside the locked limits, with ``build/`` an
empty folder:

* ``make signoff``: synthesis and the flow through the ECO stage and its
  last timing step, the views, the whole sign-off with
  ``signoff/pomelo_psa.toml`` (S23), which compared its figures with
  ``runs/signoff.csv``, the project's own checks, the scan shift
  simulation and the four-state reset simulations of the RTL and of the
  final netlist.
* ``signoff run --release -j 4`` on the same build, beside ``make
  signoff``, once the views stood (R1.5).
* ``make views-check`` once both had ended.

CI (``.ci/run``) ran on a clean clone of c505e6b, whose inputs to the build
equal the release commit's, with an empty ``HOME``, and passed in 12
minutes 28 s.

3 Results
---------

``make signoff`` ended after 70 minutes, run beside the release run. Its
final DEF equals run 31's byte for byte, so every figure of S23 equals
S22's, and the record check passed against the figures that S22 wrote::

  SIGNOFF PASS pomelo_psa: 31 passed; not applicable: frozen, antenna, levels
  PASS  goals        7 of 7 items passed
  PASS  record       19 of 19 items passed
  figures: power_mw=195.08 clock_power_mw=17.42 cell_area_um2=16248 wire_length_um=890833
           setup_slack_ns=0.004356 hold_slack_ns=0.007725 synth_cells=87963

The own checks passed: 80 of 80 floorplan items, slices at 0.000 um
(11,966 registers), port-register skew 12.0 ps at most at SS, clock slew at
every corner and mode, SLVT 7.7%, utilization, the spare check (68 complete
modules, 34.7 um at most) and the respin's figures, with the overflow open
as listed::

  check_recovery: PASS, 1 open and listed in signoff/pending

The scan shift simulation passed on all 16 chains, and the four-state reset
simulation found no unknown control output on the RTL and on the final
netlist. ``make views-check`` read the views and passed, with the slow
view's minimum period at 706.9 ps and the fast view's at 422.2 ps, and the
abstract and digitizer pin order built from the layout equal the committed
ones byte for byte (rebuilt check of S23).

The release run of the same build ended in SIGNOFF PASS with the release
bars, reporting ``release`` true and nothing open (61 minutes)::

  SIGNOFF PASS pomelo_psa: 31 passed; not applicable: frozen, antenna, levels

4 Tag and open items
--------------------

The tag ``v1.5`` is on 7df21d9, the commit that was built. The integration
notes of release 1.5, run 31's record and the README were committed after
it, and this record too; none changes an input of the build.
``signoff/pending`` lists one own figure of the respin, the global-route
overflow (847 tracks against 500), which no check of the specification
judges and which the router closes with no violation.

5 Not checked
-------------

DRC judged the sign-off's default sample of windows. The SRAM figures rest
on a typical-only model and the specification's power per bank, and are
estimates. The power rests on the workload's activity without cell delays.
