Run 29 and 30: the review's fixes, and small clock leaves
==========================================================

1 Purpose
---------

The review of the recovery plan (pomelo-psa design review, section 8)
withdrew the spare flip-flops' move to leaves (R2), had the roots of gates
over port registers or bank interface registers keep their arrival (R1),
and asked for hold at both corners after the slow-corner step (R6). Run 29
carries these fixes on run 26's placement. Its whole sign-off, S21, missed
the power goal by 0.1 mW, so run 30 also takes small clock leaves down to
the smallest buffer that keeps their arrival within 2 ps.

2 What was run
--------------

Run 29: ``make eco`` from the placement (the stitch now keeps its own chain
record, so that a new tree compares against the stitched sets), ``make
views`` and the whole sign-off (S21, ``signoff run signoff/pomelo_psa.toml
-j 4``, 36 minutes), then ``make equiv-final``. Run 30: ``make eco`` in a
separate work tree with the small leaves, and the sign-off's power and rtl
checks alone.

3 Results
---------

::

  post_cts.tcl: 1417 port and bank interface registers, whose roots need a match
  post_cts.tcl: 487 gated roots taken down (BUFx2_ASAP7_75t_L 483, BUFx2_ASAP7_75t_SL 4), ...
  post_cts.tcl: 211 small leaf buffers taken down (BUFx3_ASAP7_75t_L 42, BUFx3_ASAP7_75t_SL 68,
                BUFx2_ASAP7_75t_L 61, BUFx4f_ASAP7_75t_SL 7, BUFx4f_ASAP7_75t_L 32, BUFx2_ASAP7_75t_SL 1),
                mean clock arrival at their flip-flops moved -1.6 to +2.0 ps
  final_timing: worst setup slack 8.0 ps
  final_timing: worst hold slack 8.1 ps

S21 ended in SIGNOFF FAIL with 27 checks passed::

  FAIL  rtl          5 of 6 items passed
        fail registers: 44 of 22169 registers' next states differ from the RTL: g_path[0].u_path.u_welford.w9_word_q[100], ...
        note: 95 registers of the RTL have no partner: g_path[0].u_path.u_welford.w4_rows_q[1][78], ...
  FAIL  goals        6 of 7 items passed
        fail power_mw: 196.1 (at most 196)
  ERROR faults       9 of 10 items passed
        error results_pin_on_west_edge: the command fails without the fault: make: *** [Makefile:188: check-floorplan] Error 1
  FAIL  record       15 of 19 items passed

The rtl check could not pair 95 of path 0's Welford product registers, the
carry-save rows, Booth digits and product halves whose sum alone is used,
and the 44 registers that they feed differed through them. The project's
proof of the same netlist (``make equiv-final``, registers free) ended
EQUIVALENT in 84 s, and run 30's netlist gave the same finding, so the
registers are listed under ``[[retimed]]`` with that reason (commit
22f9d1a), and the check then passes. The fault check failed because the
floorplan check itself failed on run 26's placement: two stretches ended at
65.2% and 65.4% against the 65% of the floorplan (run 31). The record held
release 1.3's figures.

Run 29's worst setup at SS was +3.9 ps, on the digitizer inputs into their
port registers, each behind four hold buffers and clocked up to 18 ps
before the ports' reference register. Hold was +7.6 ps at FF, the IR drop
1.93% (13.5 mV) on VDD, and the clock power 18.46 mW. Run 30 read 195.15 mW
on the workload (run 29: 196.10 mW).

4 Decision
----------

The fixes and the small leaves were kept. The placement had to meet the
floorplan's density rule again (run 31).
