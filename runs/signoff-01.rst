Sign-off 01: first whole run on a routed layout
===============================================

1 Purpose
---------

The first whole ``signoff run`` of the block, on the first GDS of run 05
(scan, bit slices, the team's clock tree, routed with no router violation),
to see every class of failure at once before the layout work goes on.

2 What was run
--------------

``signoff run`` with ``-j 4`` on a copy of that layout's ``6_final.def``,
``6_final.gds`` and synthesized netlist, in both modes (func, shift) at the
SS, TT and FF corners. It took about 47 minutes. The
RTL was that of the commit "Register res_tready_i at the results port and
pipeline the window handoff".

3 Results
---------

The verdict was SIGNOFF FAIL, with 20 checks passed. The summary lines of
the failing and open checks were:

::

  FAIL  structure    fail unread_input: 2 unread inputs not listed under [[allow]]: apb_paddr_i[0], apb_paddr_i[1]
  FAIL  grid         fail connected/VDD: 220 pins and shapes are cut off:
                     g_path[0].u_path.u_welford.g_bank[0].u_bank.u_macro/VDD, ...g_bank[3]...
  FAIL  lvs          fail opens: 1 of 110313 nets open: VDD
  FAIL  electrical   slew/func/SS: 12 pins over; worst u_results._1821_/B1 0.413 ns (at most 0.32)
                     port_buffers: 17 ports meet logic with no buffer: res_tready_i, scan_out_o[0], ...
  OPEN  slack        setup/func/SS: -4.5259 ns, scan_in_i[9] to u_results.header_q[33]/SI; 15 endpoints
  FAIL  crossings    unlisted/func: 300 crossings with no [[crossing]] entry (configuration and
                     status handshakes of u_apb_regs); other/rst_ni matches no crossing
  FAIL  macros       supply/fakeram_256x128: 2 banks do not reach the grid of VDD
  FAIL  ir           drop/VSS: 56.924 % (at most 3), 398 mV at g_path[0].u_path.u_compare.g_bank[3]
  ERROR record       runs/signoff.csv has no row for pomelo_psa

These checks passed: lock, size (89,078 cells of 180,000), placement,
design, equiv, rtl, parasitics, corners, clocks (port registers within the
limit at every corner), coverage, power (196.8 mW on the workload run),
bench, gatesim (24 of 24: every run on the synthesized and the final netlist
from three random starts and from all ones), exceptions, constrained, sdc,
routing, drc (70,404 markers in the 14 rules that stock blocks also break,
none in any other), mutants (29 of 30 and 19 of 20; survivors: the path
clock gate's enable stuck at 1, and a CORDIC valid bit stuck at 1, neither
visible at a port) and goals (points per cycle 1.000). Hold slack was
+2.2 ps at its worst.

4 Diagnosis and fixes
---------------------

* The 15 failing setup endpoints are the first scan input of each core
  chain. In the functional mode the scan enable is held at 0, so no
  flip-flop selects its scan input, and the 5 ns input budget on a 714 ps
  clock cannot be met or matter. Run 05 gives those inputs a setup false
  path in the functional mode, with that reason.
* The two cut-off banks and the drop on VSS come from the grid: the stacks
  from the M9 straps to the banks' M4 supply stripes were dropped wherever
  an M8 strap of the other net lay in their way. The grid over the banks is
  redesigned in the next run.
* The crossing entries for the configuration and status handshakes, the
  unread low address bits and the missing port buffers are added to the
  configuration and the flow.

5 Not checked
-------------

The SRAM timing and power rest on typical-only views and are estimates. The
deck ran on 100 of the die's 496 windows, as the command samples them.
