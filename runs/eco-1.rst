ECO 1: the saturation flag on the release 1.1 layout
====================================================

1 Purpose
---------

Revision 1 adds a saturation flag to STATUS bit 4 of each path and the
revision to the ID (pomelo-psa specification, sections 3.9 and 13). It is
made as a functional ECO on the routed database of release 1.1, the output
of its ECO stage (``7_eco``), which ``make`` rebuilds from the frozen RTL and
scripts. The RTL, model, testbench and case changes are patches in ``eco/``
applied to a copy under ``build/eco1/src``, and the ECO stage
(``flow/scripts/eco_function.tcl``) writes ``8_eco1``.

2 Netlist change
----------------

The patched copy is synthesized with the release's script. Its 19 new
registers (those that the release database lacks) and their logic cones,
taken back to 265 registers of the release database, ports and other new
registers, are copied into the database by ``flow/scripts/eco_patch.py``
and the stage. The cones hold 334 gates, and the port of read data bit 4
takes an inverter and an OR gate ahead of its output buffer, 355 cells in
all, the estimate of the specification's section 13.2. Repair on the new
nets added buffers and rebuilt some cones, all of them new cells.

The cells that the ECO added are listed below by kind (from the stage's
list of added cells and the ECO layout's DEF).

=========================================  =====  ==========================================
Kind                                       Cells  Note
=========================================  =====  ==========================================
Scan flip-flops (``SDFHx1``)               19     the new registers
Gates of the copied cones                  306    125 of them inverters
Gates that repair rebuilt in the cones     18     11 cones restructured for setup
Inverter and OR at read data bit 4         2      ahead of the port's output buffer
Slew and load buffers                      8      ``repair_design`` on new nets
Hold buffers, placed wires                 4
Setup buffers                              7
Hold buffers, routed wires                 10     second round, on extracted wires
Total                                      374    goal: at most 710
=========================================  =====  ==========================================

The stage routed 778 nets again (sign-off's figure), the new nets and the
nets of existing cells that the new cells tap or that lost a scan link.

No start cell was removed, resized or moved, since every start cell and
every untouched net was held during repair. The synthesis of the patched
copy is repeatable: a second run gave the same netlist byte for byte.

Each new register took the clock net of the nearest register that synthesis
put on the same clock (same gate, or the same ungated root) and joined a
chain of its domain on one of the shortest chains. The 16 new core
registers went one to each of the 15 core chains and a second to chain 4,
so the core chains hold 1,439 and 1,440 flip-flops, and the three APB
registers joined chain 15 (240).

3 Timing through the new cells
------------------------------

The stage reports the worst paths that end at the new registers and at
read data bit 4, at each step. Slacks are those of the flow's timer, with
both corners loaded, in ps.

=====================================  ==============  ================================================
Step                                   Setup, hold     Worst ends
=====================================  ==============  ================================================
Placed, before repair (estimates)      -129.6, +15.6   ``u_compare.saturated_o`` from ``pipe_mag_q[3]``;
                                                       ``u_farrow.input_saturated_history[2]``
Placed, after repair                   +30.5, +16.7    the same ends
Routed                                 +35.0, +22.1    the same ends
=====================================  ==============  ================================================

Before repair the compare flag's cone sat 23.9 um from its inputs, where
legalization found free sites, and missed setup by 130 ps on the estimated
wires. Repair sized and buffered it. The APB-domain ends keep over 400 ps of
setup.

4 Trials
--------

The stage was built five times before the sign-off run of record. Each
trial was judged by partial sign-off runs on its layout, and each fix went
into the next.

=====  ==========================================  =====  ============================================
Trial  Stage                                       Added  Result
=====  ==========================================  =====  ============================================
1      Cones copied, nearest clock peer's chain    354    Proved equal to the patched RTL (76 s).
                                                          Electrical: 10 APB ports fed new logic
                                                          without their buffers
2      Input taps on the port buffers, flags       420    Chains 4 and 13 took 3 and 0 new registers,
       renamed, chains chosen among clock peers           since the snapshot flags' peers lie on chain
                                                          4 only
3      Chains chosen in the clock domain, slew     364    Frozen, equiv, rtl, crossings, routing,
       repair on new nets                                 DRC, LVS, clocks and constraints passed.
                                                          Failed: the OR of bit 4 drove its port
                                                          directly, 567 nets had partial parasitics,
                                                          FF hold -5.6 ps on a new scan link, the
                                                          power run missed the patched cases
4      Escaped names, OR ahead of the port         374    Sign-off's netlist reader refused the
       buffer, hold round on routed wires                 layout: the OR gate and its output net
                                                          had one name
5      Trial 4 with the OR's net named apart       374    Frozen, electrical, parasitics and slack
                                                          passed (setup +12.8 ps, hold +8.1 ps), then
                                                          the whole run S11
=====  ==========================================  =====  ============================================

The partial parasitics of trial 3 came from the names of the new cells.
The database keeps the brackets of synthesized names escaped
(``g_path\[0\]``), and cells created with plain brackets were written to the
DEF as bus bits, so sign-off's extraction did not join their pins. The hold
miss sat on the scan link from ``u_farrow.input_saturated_history[2]`` to
its chain successor, whose wire the repair had only estimated; the hold
round on the extracted wires added 10 delay buffers there and on like
links.

5 Sign-off
----------

The layout of trial 5 was signed off whole with
``signoff/pomelo_psa_eco1.toml`` in a build of its own (S11), which also
wrote the ECO's figures to ``runs/signoff.csv``. The release build (S13,
``runs/release-1.2.rst``) made the same ECO layout (equal DEF) and
repeated the run. The lines below are S11's; the lock compares with the
project's locked limits only where those are at hand, which S13 does.

::

  PASS  frozen       7 of 7 items passed (ports, pins, pin_order, outline, placement, clock_tree: 0 changes)
  PASS  goals        cells_removed 0 (at most 0), cells_moved 0 (at most 0), cells_added 374 (at most 710)
  PASS  slack        36 of 36 items passed
  PASS  ir           VDD 1.9053 % (at most 3), 13.3 mV; VSS 1.9854 %, 13.9 mV
  PASS  clocks       port skew 10.8 ps at FF (at most 35.7), clock slew 24.1 ps (at most 60)
  SIGNOFF PASS pomelo_psa_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record

The table compares the ECO layout with release 1.1's (S10, equal to S12).

=======================================  ================  ================
Figure                                   Release 1.1       ECO 1
=======================================  ================  ================
Setup, func, SS / TT / FF (ps)           +12.1 / +78.4 /   +12.8 / +80.4 /
                                         +112.4            +112.2
Setup, shift, SS (ps)                    +370.5            +363.7
Hold, SS / TT / FF (ps)                  +20.8 / +13.7 /   +20.8 / +13.7 /
                                         +8.1              +8.1
Static IR drop, VDD / VSS                1.90% / 1.99%     1.91% / 1.99%
Power on the workload run (mW)           196.0             196.1
Placed cells                             98,639            99,013
Cell area (um2)                          16,285            16,322
Synthesized cells                        87,917            88,157
Port-register skew, sign-off (ps)        9.7               10.8
Slow view's minimum period (ps)          707.5             707.6
Wire length (um)                         878,482           883,701
=======================================  ================  ================

The worst ends are the paths of release 1.1: in func at SS the digitizer
input ``dig_data_i[26]`` into its port register (+12.8 ps, from +12.1), and
in shift at SS the command path from ``u_apb_regs.cmd_path_q[0]`` to
``core_tuning_q[9]`` (+363.7 ps, from +370.5). Both moved by the load that
the new cells add to tapped nets and clock leaves, since no start cell
changed. The ECO's own paths keep 35 ps of setup and 22 ps of hold on the
flow's extraction.

6 Equivalence of the release's layout with its RTL
---------------------------------------------------

The sign-off's rtl check compares the final netlist with the RTL register by
register. Where its proof does not decide a register, the register rests on
64 random runs of 20,000 cycles against the RTL. It said so in a note that
no record of release 1.1 repeated:

::

  note: not a full proof: 1638 of 67978 compare points rest on 20000 random cycles
        (g_path[0].u_path.u_cordic.gain_high_q[10], ... and 1635 more)
  PASS  rtl  registers: 20577 of 22215 registers' next states proved equal to the RTL
             random: 0 differences from the RTL in 64 random runs of 20000 cycles

The note names the CORDIC's ``gain_high_q`` first, but the 1,638 points are
the pipeline registers of the multipliers and their sums, as the check's
list of points (``rtl/points.txt``) gives them for release 1.1 (S10).

======================================================  ========
Registers (both paths, both components)                 Points
======================================================  ========
Halfband ``product_q`` and ``outer_sum_q``              496
Mixer ``partial_high_q`` and ``partial_low_q``          224
Farrow ``coef*``, ``step*``, ``scale*`` and ``term*``   847
CORDIC ``gain_high_q`` and ``gain_low_q``               71
======================================================  ========

The project's own proof of the same netlist (``make -f tools/equiv.mk
equiv-final``, run in CI and in the release build) compares the 105 outputs
and the 1,456 SRAM input pins of the netlist and of the RTL from any start
state, with the registers free rather than paired, and found no difference
(77 s). It therefore covers everything that these registers feed, at the
ports and the banks, though it does not prove them one by one.

On the ECO layout (S11) the rtl check proved the 19 new registers and left
the same kind of points on random cycles, 1,638 of 68,035, with no
difference in the random runs. The project's proof of the ECO netlist
against the patched RTL (``equiv-eco1``) found no difference in 79 s.

7 What failed or went unchecked
-------------------------------

* The sign-off's mutants on the patched copy catch 29 of 30 and 20 of 20.
  Survivor 18 (path 0's clock gate always open) changes nothing at the
  ports: every port-visible step happens with the gate open, and the first
  fill cycle clears what an open gate would have moved. It is left without a
  test. Survivor 98 of release 1.1 (path 1's second CORDIC valid stage not
  cleared by an arm) is caught in revision 1 through the saturation flag,
  and nothing at the ports of release 1.1 can show it.
* The testbench checks the latency bound of the flag at the bound only, so
  a flag that came later than the design's latency but inside the bound
  would pass. The negative end of the halfband's Q output is reached
  unclamped in no case (its saturating end is).
* The ECO's repair rebuilt 11 of the copied cones (the router's own
  restructuring), so 18 gates of the ECO netlist differ from the patched
  synthesis; the proof of the ECO netlist covers them.
* Run on this machine only: the scan shift of all 16 chains and the proof
  of the ECO netlist, in CI and in the release build.
