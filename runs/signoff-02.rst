Sign-off 02: whole run on run 06
================================

1 Purpose
---------

The whole ``signoff run`` after the supply stacks onto the banks, the
crossing entries and the port buffers, to confirm the block against every
check in both modes and to record its figures (``runs/signoff.csv``).

2 What was run
--------------

``signoff run --record`` with ``-j 4`` on a copy of run 06's layout as
built from commit "Join every SRAM bank to the grid, list the handshake
crossings, buffer the ports", which still carried a 10% slew margin in the
repairs. It took about 45 minutes. The layout of the next commit, built
without that margin, was then checked with ``--only
grid,macros,slack,electrical``; every other input of the two layouts is the
same.

3 Results
---------

The whole run ended in SIGNOFF FAIL with 26 checks passed and two failed:

::

  FAIL  ir           fail drop/VDD: 14.071 % (at most 3), 98.5 mV at g_path[0].u_path.u_compare.g_bank[0]
                     fail drop/VSS: 20.079 % (at most 3), 141 mV at g_path[1].u_path.u_welford.g_bank[3]
  FAIL  electrical   slew/func/SS, slew/shift/SS: 4 pins over; worst g_path[1].u_path.u_welford._20274_/A
                     0.3695 ns (at most 0.32); port_buffers: res_tready_i meets logic with no buffer
  PASS  slack        36 of 36 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed (survivors: path clock-gate enable, a CORDIC valid bit)
  PASS  drc          70,587 markers in the 14 rules that stock blocks also break, none in any other

Lock, size, placement, structure, design, grid, lvs, equiv, rtl, crossings,
parasitics, corners, clocks, sdc, constrained, exceptions, routing, power,
coverage, bench, macros, goals and drc passed too. The figures were
recorded: setup slack +16.7 ps, hold slack +6.5 ps, power 195.1 mW on the
workload run, 89,178 synthesized cells, wire length 0.88 m.

Without the slew margin the partial run gave:

=======================  ====================  ======================
Check                    With margin           Without margin
=======================  ====================  ======================
Setup slack, SS (ps)     +16.7                 +15.3
Hold slack, FF (ps)      +6.5                  +7.3
Slew pins over 320 ps    4 (worst 369.5 ps)    1 (326 ps)
Port buffers             res_tready_i missing  all present
Grid, macros             pass                  pass
=======================  ====================  ======================

4 Diagnosis
-----------

The static drop is the grid of the standard cells, not the banks alone: the
median cell already sees 19 mV on VDD and 22 mV on VSS against a budget of
21 mV, because the rails are joined to M8 and M9 only through sparse stacks
and the worst drops lie along the east edge, 25 um from the nearest bumps.
Closing it needs a denser M8 and M9 mesh with more rail stacks, which costs
M5 to M7 tracks that the routing over the banks has little of. It stays
open. The slew pin at 326 ps is left to an ECO on the routed database.
