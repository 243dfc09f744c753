Sign-off 07 and 08: run 15 with the path gate copied
====================================================

1 Purpose
---------

S07 was the first whole ``make signoff SIGNOFF_FLAGS=--record`` of run 15,
in a clean clone of commit 2b06dbc, with each path gate copied for its
registers and the original kept for the banks (run 15, trial H before the
port hold padding). S08 repeated it at commit de2f431, with the ECO's hold
padding of the digitizer and results inputs.

2 Results
---------

S07 ended in SIGNOFF FAIL on the rtl check alone, with 29 checks passed:

::

  FAIL  rtl          5 of 6 items passed, 1282 s
        fail registers: 44 of 22122 registers' next states differ from the RTL: g_path[1].u_path.u_welford.w9_word_q[20], ...
        note: 95 registers of the RTL have no partner: g_path[1].u_path.u_welford.w8_high_q[0][43], ...
        note: 95 registers of the final netlist have no partner: g_path[1].u_path.u_welford.w4_rows_q[0][0][38], ...
  SIGNOFF FAIL pomelo_psa (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, record
  figures: synth_cells=87917 cell_area_um2=16310 wire_length_um=8.7941e+05 power_mw=196.73
           period_ns=0.714 setup_slack_ns=0.019901 hold_slack_ns=0.007017

The equiv check, which proves the final netlist equal to the synthesized
one, passed, and the synthesized netlist was the release's, whose layout
passed rtl in S06. The project's equivalence run of the ECO netlist with the
RTL ended without an answer after 899 s and named the bank gate as a
suspect. S08 was stopped after its first 19 checks, all passed, once the
copy was dropped.

3 Outcome
---------

Each path gate is kept whole and taken to the SLVT ICGx3 (run 15, trial
J), and the run of record is S09. Not run in S08: rtl, drc, gatesim,
mutants, faults and record.
