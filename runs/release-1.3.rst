Release 1.3
===========

1 Purpose
---------

Release 1.3 of pomelo-psa hands the chip team revision 1 laid out from the
sources, with 68 spare modules for metal-only changes (specification,
section 13). It is built from a clean checkout of commit 27b09c7, whose
flow, RTL and configuration the tag ``v1.3`` carries unchanged. Its layout
is run 20 (``runs/run-20.rst``).

2 What was run
--------------

In a clean clone of 27b09c7 beside the locked limits, with ``build/`` an
empty folder:

* ``make signoff``: synthesis and the flow through the ECO stage, the
  views, the whole sign-off with ``signoff/pomelo_psa.toml`` (S16), which
  compared its figures with ``runs/signoff.csv``, and the project's own
  checks, the scan shift and the four-state reset simulations.
* ``signoff run signoff/pomelo_psa.toml --release -j 4`` on the same build,
  beside S16, once the views stood (R1.3).
* ``make views-check`` once both had ended.

CI (``.ci/run``) ran on a clean clone of a118071, which differs from
27b09c7 in records only (the run records, the sign-off record and the
integration notes), with an empty ``HOME``, and passed in 743 s.

3 Results
---------

``make signoff`` ended with exit 0 after 44 minutes. S16 ended in SIGNOFF
PASS, with every figure within 2% of ``runs/signoff.csv``::

  SIGNOFF PASS pomelo_psa: 31 passed; not applicable: frozen, antenna, levels
  figures: synth_cells=88157 cell_area_um2=16750 wire_length_um=9.8848e+05 power_mw=200.56
           setup_slack_ns=0.020102 hold_slack_ns=0.007252 timed_endpoints=91866
  PASS  mutants      2 of 2 items passed
        note: survivor 18 (all): rtl/psa_clock_gate.sv:12: g_path[0].u_path.u_clock_gate.en_i
              stuck at 1 at pin ENA of g_path[0].u_path.u_clock_gate.u_icg
  PASS  faults       10 of 10 items passed
  PASS  rebuilt      2 of 2 items passed

The layout's DEF is equal to run 20's, so every figure of S16 equals S14's
and the record that S15 wrote. The spare fault (``spare_output_connected``)
was planted and caught with the other nine faults of the own checks.
Mutant 18 survives, as in release 1.2: it only opens path 0's clock gate,
which changes when the path's registers are clocked but never a value at
the ports. Coverage was 99.3% of lines and 99.2% of branches.

The own checks passed after S16: 80 of 80 floorplan items (64.7% at most),
slices at 0.000 um (11,966 registers), port-register skew 12.0 ps at most,
clock slew, SLVT 24.1% of 103,033 cells, utilization (62.3% as built) and
the spare check (68 complete modules, farthest register 34.2 um, 134
spare flip-flops on the core clock and 2 on the APB clock). The scan shift
simulation passed on all 16 chains (1,448 flip-flops each and 242), and the
four-state reset simulation found no unknown control output.

``make views-check`` read the views and passed. The slow view's minimum
period is 706.5 ps (fast view 415.1 ps), and the built abstract and
digitizer pin order equal the committed ones byte for byte.

The release run of the same build ended in SIGNOFF PASS with the release
bars, reporting ``release`` true and nothing open::

  SIGNOFF PASS pomelo_psa: 31 passed; not applicable: frozen, antenna, levels

4 Tag and open items
--------------------

The tag ``v1.3`` is on 27b09c7, the commit that was built; the README and
this record were committed after it and change no input of the build.
``signoff/pending`` lists nothing. Global routing's overflow (841 tracks,
run 20) stays listed, since no check of the specification judges it and no
run showed a cause that a change could remove without risk to a target.
The configuration registers still share only the first level of the clock
tree with the datapath. DRC judged a sample of the die's windows.
