Release 1.6
===========

1 Purpose
---------

Release 1.6 of pomelo-psa hands the chip team one layout of revision 2 for
two speed grades, with the core clock at 1.4 GHz and at 1.5 GHz, closed at
666 ps and signed off at both (specification, section 16). It is built
from a clean checkout of commit 2ff1066, tagged ``v1.6``.

2 What was run
--------------

In a clean clone of 2ff1066 beside the locked limits, with ``build/`` an
empty folder:

* ``make signoff``: synthesis at the grade's constraints and the flow
  through the ECO stage and its last timing step (eight threads), the
  views, both sign-off runs side by side with ``signoff/pomelo_psa.toml``
  (S25) and ``signoff/pomelo_psa_1500.toml`` (S26), four threads each,
  which compared their figures with ``runs/signoff.csv``, then the
  project's own checks, the scan shift simulation and the four-state reset
  simulations of the RTL and of the final netlist.
* ``make views-check`` once ``make signoff`` had ended.
* ``signoff run --release -j 4`` with each configuration on the same build,
  side by side (R1.6).

CI (``.ci/run``) ran on a clean clone of 2663c46, whose inputs to the build
equal the release commit's, with an empty ``HOME``, and passed in 11
minutes 26 s, and again on b8db1f7 with the third bench in 12 minutes 6 s.

3 Results
---------

``make signoff`` ended with exit 0 after 47 minutes. Its final DEF equals
run 36's byte for byte, so every figure of S25 and S26 equals S24's, and
both record checks passed against the figures that S24 wrote::

  SIGNOFF PASS pomelo_psa: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS pomelo_psa_1500: 31 passed; not applicable: frozen, antenna, levels
  PASS  goals        5 of 5 items passed       (1.5 GHz: power 204.6 mW, cell area 16,663 um2)
  PASS  record       19 of 19 items passed     (each configuration)

The own checks passed: 80 of 80 floorplan items, slices at 0.000 um
(11,966 registers), port-register skew 9.5 ps at most at SS, clock slew at
every corner and mode, SLVT 8.9%, utilization, the spare check (68 complete
modules, 33.1 um at most) and the grade's hold buffers::

  check_grade: pass hold buffers   1766       goal at most 2400

The scan shift simulation passed on all 16 chains, and the four-state reset
simulation found no unknown control output on the RTL and on the final
netlist. ``make views-check`` read the views at 666 ps and passed::

  read_views: model slow clk_i minimum period 656.42 ps against 666.0 ps of pomelo_psa_1500.sdc
  read_views: model fast clk_i minimum period 388.60 ps against 666.0 ps of pomelo_psa_1500.sdc

The abstract and digitizer pin order built from the layout equal the
committed ones byte for byte (rebuilt check of S25 and S26).

The release runs of the same build, with each configuration side by side,
ended in SIGNOFF PASS with the release bars, each reporting ``release``
true and nothing open (35 minutes)::

  SIGNOFF PASS pomelo_psa: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS pomelo_psa_1500: 31 passed; not applicable: frozen, antenna, levels

At a release only the bench of ``design.json`` counts for mutants: 29 of
30 and 20 of 20 at both grades, the survivor being mutant 18 (path 0's
gate held open), which the gate check of the second bench catches.

4 Tag and open items
--------------------

The tag ``v1.6`` is on 2ff1066, the commit that was built. A refinement of
the specification's section 16.2 (the results port's paths at 666 ps), the
tests for the survivors of a second mutant draw (a sharper gate check and
a third bench of its own, with three model cases) and this record were
committed after it; none changes an input of the layout.
``signoff/pending`` lists nothing.

5 Not checked
-------------

DRC judged the sign-off's default sample of windows. The SRAM figures rest
on a typical-only model and the specification's power per bank, and are
estimates. The power rests on the workload's activity without cell delays.
A second draw of mutants (seed 2) outside the release bars is recorded in
the README with what became of its survivors.
