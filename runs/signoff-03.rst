Sign-off 03: partial run on the ECO layout
==========================================

1 Purpose
---------

To check the ECO layout of run 07 (one inverter sized up and its two nets
routed again) in every check that its change could touch, before it
replaced run 06 in the sign-off configuration.

2 What was run
--------------

``signoff run signoff/pomelo_psa.toml --only placement,structure,equiv,grid,
macros,lvs,routing,electrical,slack,clocks,drc,ir -j 8`` on ``7_eco.def`` and
``7_eco.gds``. It took about 16 minutes.

3 Results
---------

The verdict was SIGNOFF PARTIAL with 11 checks passed and IR drop open, as
``signoff/pending`` lists it:

::

  PASS  placement    4 of 4     PASS  lvs          7 of 7
  PASS  structure    7 of 7     PASS  electrical  13 of 13
  PASS  grid         7 of 7     PASS  slack       36 of 36
  PASS  macros      11 of 11    PASS  clocks      16 of 16
  PASS  equiv        6 of 6     PASS  routing      6 of 6
  PASS  drc          3 of 3     OPEN  ir (pending)

Setup slack +15.3 ps and hold slack +7.3 ps, as before the ECO. The checks
that read only the sources or the synthesized netlist (lock, design, bench,
coverage, mutants, gatesim, size, rtl, crossings, sdc, constrained,
exceptions, corners, parasitics, power, goals) were not run again; the ECO
changed neither, and they passed on run 06 in sign-off run 02.
