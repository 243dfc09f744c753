Run 32: release 1.5's layout timed at 666 ps
=============================================

1 Purpose
---------

The 1.5 GHz grade needs the core clock at 666 ps, the digitizer budget at
433 ps and the results stream at 300 ps. Run 32 times release 1.5's layout
(run 31, S22) against the grade's constraints, to find where the misses lie
before any change (pomelo-psa specification, section 16.2).

2 What was run
--------------

The sign-off's timing checks on run 31's layout with the grade's
configuration, four threads::

  signoff run signoff/pomelo_psa_1500.toml --only slack,clocks -j 4 -v --out build/signoff-r15-666

The failing endpoints were then grouped by unit and register stage with
``scripts/endpoints_by_unit.py`` from the sign-off's endpoint table, and
the worst path of each was classified with ``scripts/path_classes.tcl``, a
session loaded as the sign-off's own, whose worst slacks equal the
sign-off's (-39.449 ps setup at SS, +7.725 ps hold at FF).

3 Results
---------

Setup misses at SS in the functional mode. Every other check passes,
shift mode and FF included::

  fail setup/func/SS: -0.039449 ns (at least 0), g_path[1].u_path.u_welford.w6_delta_q[0][0]$_DFF_P_/QN
       to g_path[1].u_path.u_welford.w7_rows_q[0][0][11]$_DFF_P_/D; 2311 of 45813 endpoints miss, by 36.87 ns in all
  pass hold/func/FF: 0.007725 ns (at least 0)
  pass port_skew/func/SS/core_clk: 0.010918 ns (at most 0.0333)

The failing endpoints by unit, both paths together, are listed below.

================  ==========  ===========  ===========
Unit              Endpoints   Worst (ps)   Total (ns)
================  ==========  ===========  ===========
Welford           925         -39.4        -13.40
Farrow            439         -34.6        -7.96
CORDIC            346         -32.7        -5.99
Halfband          299         -33.3        -4.86
Mixer             146         -29.6        -2.57
NCO               43          -28.8        -0.58
Reciprocal        41          -28.9        -0.88
Results           32          -25.9        -0.18
Compare           22          -27.9        -0.29
Window            10          -27.1        -0.14
Digitizer ports   8           -2.7         -0.01
================  ==========  ===========  ===========

The worst Welford stages are the partial-product rows into ``w7_rows_q``
(109 endpoints, -39.4 ps) and ``w4_rows_q`` (126, -37.0 ps), then
``w3_delta_q`` after the forwarding select (-33.3 ps). Of the 2,311 worst
paths, 2,251 are register to register, with 11 to 19 cells (p10 to p90,
median 15), 534 ps in cells and 6 ps in wires at the median. 37 run through
hold buffers (-28.9 ps), 8 end at clock-gate enables of the window and
results units (-27.1 ps), 7 are fanout paths (``w2_pick_q``, 65 loads,
-18.9 ps) and 8 are digitizer inputs behind four hold buffers (114 ps at
SS, -2.7 ps). None starts or ends at an SRAM (the bank read keeps
+309 ps) or at a results port.

4 Diagnosis
-----------

The misses are spread over every datapath unit at about 7% of their logic
delay, the share of the period that the grade takes. Release 1.5 was closed
at 714 ps with its threshold recovery, which swapped every SLVT cell back
to LVT on a path that kept 15 ps, so the long paths of every unit lie just
above the slack that 714 ps leaves. Whether each unit's deepest stage fits
666 ps with the cells that the specification allows is decided by laying
the same RTL out at the grade's constraints (run 33).

5 Not checked
-------------

The TT corner and the shift mode were not classified. The SRAM figures rest
on the derated typical-only model and are estimates.
