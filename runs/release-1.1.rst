Release 1.1
===========

1 Purpose
---------

Release 1.1 of pomelo-psa, the block and its hand-off views, from a clean
checkout of the release commit b85d4a8 (tagged ``v1.1``). It carries the
clock tree, hold repair, slow view and grid of runs 12 to 15.

2 What was run
--------------

In a clean clone of b85d4a8, with ``build/`` an empty folder:

* ``make signoff``: the flow through the ECO stage, the views, the whole
  sign-off run at ``-j 4`` (record compared, not written), which is S10, the
  sign-off run of record, and the project's own checks, the scan shift
  simulation and the four-state reset simulation.
* ``signoff run signoff/pomelo_psa.toml --release -j 4``, on the same build,
  started once the views stood, beside the run above.
* ``make views-check`` once both had ended.

CI (``.ci/run``) ran on a clean clone of c840228, whose flow, constraints
and tests equal the release commit's, with an empty ``HOME``.

3 Results
---------

Both sign-off runs ended in SIGNOFF PASS with 31 checks passed and three not
applicable (frozen, antenna, levels); the second ran with the release bars
and reported ``release`` true, with nothing open:

::

  SIGNOFF PASS pomelo_psa: 31 passed; not applicable: frozen, antenna, levels
  figures: synth_cells=87917 cell_area_um2=16285 wire_length_um=8.7848e+05 power_mw=196.03
           period_ns=0.714 setup_slack_ns=0.012123 hold_slack_ns=0.008123
  PASS  rebuilt      handoff/pomelo_psa.lef and handoff/digitizer_pin_order.txt equal the built ones
  PASS  record       19 of 19 items passed
  PASS  faults       9 of 9 items passed, 96 s
  PASS  drc          3 of 3 items passed, 2416 s
  PASS  mutants      2 of 2 (survivor 18, a path clock-gate enable stuck at 1)

Every figure equals that of S09 (commit 37dd933) to the last digit, so the
figures of S09's record and of the README hold for the release: setup
+12.1 ps at SS and hold +8.1 ps at FF, IR drop 1.90% on VDD (13.3 mV) and
1.99% on VSS (13.9 mV), 196.0 mW on the workload run. The own checks passed
after the whole run (80 of 80 floorplan items, slices at 0.000 um, port
skew 9.7 ps at most, clock slew, SLVT share 18.0%, utilization), the scan
shift simulation passed on all 16 chains, and the four-state reset
simulation found no unknown control output. ``make views-check`` passed:
the slow view gives ``clk_i`` a minimum period of 707.5 ps and the fast
view 416.8 ps, and the abstract and digitizer pin order built by ``make
views`` equal the committed ones. CI ended with exit 0 after 13 minutes 39
seconds.

4 Worst paths
-------------

S10 signed off the routed layout of S09, byte for byte the same DEF, and
gave every slack below to the last digit. The five worst ends of each
kind were read with OpenSTA on the sign-off's parasitics of S09.

The worst slack of each mode and corner is listed below (ps).

======  ======  ======  ======  ===========  ===========
Mode    Corner  Setup   Hold    Output       Output
                                setup        hold
======  ======  ======  ======  ===========  ===========
func    SS      +12.1   +20.8   +121.3       +76.4
func    TT      +78.4   +13.7   +155.8       +53.9
func    FF      +112.4  +8.1    +171.1       +37.8
shift   SS      +370.5  +20.8   +4,412       +76.4
shift   TT      +469.3  +13.7   +4,476       +53.9
shift   FF      +524.6  +8.1    +4,512       +37.8
======  ======  ======  ======  ===========  ===========

The five worst setup ends at SS in ``func`` are listed below, with the
sign-off's parasitics. Each starts at a digitizer input, whose budget of
464 ps counts from the reference register's clock (295.3 ps, late), so the
data part is the time inside the block from the pin to the D pin; the
capture clock is the early arrival at the capturing register after the
period.

===================  ===============================  ======  ======  =======
Start                End                              Slack   Data    Capture
                                                                      clock
===================  ===============================  ======  ======  =======
``dig_data_i[26]``   ``u_dig_if.data_o[26]``          +12.1   160.5   257.6
``dig_frac_i[44]``   ``u_dig_if.frac_o[44]``          +12.4   152.1   249.2
``dig_data_i[27]``   ``u_dig_if.data_o[27]``          +12.8   159.9   257.7
``dig_data_i[14]``   ``u_dig_if.data_o[14]``          +13.3   160.2   258.7
``dig_data_i[2]``    ``u_dig_if.data_o[2]``           +13.8   162.1   260.9
===================  ===============================  ======  ======  =======

The five worst hold ends at FF in ``func`` are listed below. Each is a scan
input, whose hold stays checked in ``func``, from a neighbour of its chain
on another leaf. Launch and capture are the clock arrivals at the two
registers.

========================================================  ==========================  ======  ======  =====  =======
Start                                                     End                         Slack   Launch  Data   Capture
========================================================  ==========================  ======  ======  =====  =======
``g_path[0].u_path.u_recip.result_q[6][12]``              ``result_q[1][12]`` (SI)    +8.1    168.3   28.1   197.8
``g_path[0].u_path.u_recip.result_q[6][13]``              ``result_q[0][13]`` (SI)    +8.2    168.2   28.3   197.7
``g_path[1].u_path.u_welford.queue_word_q[0][0][56]``     ``port_wd_q[0][42]`` (SI)   +8.2    160.5   28.9   190.1
``g_path[0].u_path.u_welford.queue_word_q[3][0][20]``     ``port_wd_q[3][22]`` (SI)   +8.4    174.3   28.4   205.5
``g_path[1].u_path.u_welford.port_wd_q[0][96]``           ``port_wd_q[0][95]`` (SI)   +8.5    164.3   29.6   194.8
========================================================  ==========================  ======  ======  =====  =======

5 Open
------

The release bars of the sign-off command allow nothing open, none of its
checks failed, and ``signoff/pending`` lists nothing. Global routing leaves
436 tracks of overflow before detailed routing (run 15), which no check of
the specification judges and the router closes with no violation. DRC
judged a sample of 100 of the die's 496 windows in each run, and one more
sample (``--seed 2``) on the same layout. Not met from the design goals of
release 1.1: the configuration registers and the datapath share only the
first levels of the tree, since every copy of the path gate that would let them share more
was left unproved by equivalence (run 15).

6 Random cycles in the rtl check
--------------------------------

The sections above do not say that S10's rtl check rested part of its
comparison on random cycles. Its notes read, for this build::

  note: not a full proof: 1638 of 67978 compare points rest on 20000 random cycles
        (g_path[0].u_path.u_cordic.gain_high_q[10], ... and 1635 more)
  registers: 20577 of 22215 registers' next states proved equal to the RTL
  random: 0 differences from the RTL in 64 random runs of 20000 cycles

The 1,638 undecided points are the pipeline registers of the multipliers
and their sums: 496 in the halfbands, 224 in the mixers, 847 in the Farrow
aligners and 71 in the CORDICs' gain correction (``gain_high_q`` and
``gain_low_q``), which the check's note names first. The project's own
proof of the ECO netlist (``equiv-final``) compares the outputs and the SRAM
input pins with the registers free and found no difference, so it covers
what these registers feed, though not each register one to one. This
section was added with release 1.2, whose record gives the same figures
again (``runs/eco-1.rst``, section 6).
