Sign-off 05: whole run on run 11 before the port buffer
=======================================================

1 Purpose
---------

The whole ``make signoff`` on run 11's placement, before a run of record.

2 What was run
--------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
6e47b16, with ``build/`` empty, at ``-j 4``. It took about 45 minutes.

3 Results
---------

The run ended in SIGNOFF FAIL with 29 checks passed, one failed and four
not applicable (frozen, antenna, levels, record):

::

  FAIL  electrical   12 of 13 items passed, 777 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: res_tready_i
  PASS  slack        36 of 36 items passed, 780 s
  PASS  ir           2 of 2 items passed, 1307 s
  PASS  drc          3 of 3 items passed, 2161 s
  PASS  faults       9 of 9 items passed, 78 s
  figures: cell_area_um2=16545 wire_length_um=9.013e+05 power_mw=197.22 setup_slack_ns=0.013264 hold_slack_ns=0.007556

In the routed netlist ``res_tready_i`` drives its hold buffer and, beside
it, an OR gate that a repair had remapped onto the port net:

::

  BUFx2_ASAP7_75t_L hold21438 (.A(res_tready_i), ...
  OR2x2_ASAP7_75t_SL remap12792 (.A(\u_results._0016_ ), .B(res_tready_i), ...

4 What followed
---------------

The ECO stage now gives every input port whose net reaches logic one buffer
for all its loads (commit 673b8f3), and S06 is the run of record on that
layout. The project's own checks did not run here, since ``make signoff``
stops after a failing sign-off.
