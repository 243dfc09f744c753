Sign-off 09: whole run on run 15
================================

1 Purpose
---------

The whole sign-off run of run 15 (trial J, the path gate kept whole in
SLVT): ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
37dd933, with ``build/`` an empty folder. The flow took about 7 minutes at 8
threads and the sign-off run about 47 minutes at ``-j 4``.

2 Results
---------

The run ended in SIGNOFF FAIL on the rebuilt check alone, with 29 checks
passed, and wrote its figures to ``runs/signoff.csv``:

::

  FAIL  rebuilt      1 of 2 items passed, 0 s
        fail handoff/pomelo_psa.lef: differs from build/views/handoff/pomelo_psa.lef
  SIGNOFF FAIL pomelo_psa (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record
  figures: synth_cells=87917 cell_area_um2=16285 wire_length_um=8.7848e+05 power_mw=196.03
           period_ns=0.714 setup_slack_ns=0.012123 hold_slack_ns=0.008123

The abstract built from run 15 no longer obstructs the RVT implant layers,
since the path clock gates, the block's last RVT cells, are now SLVT. The
committed abstract was renewed in 3a4bde2 and the integration notes list the
change. The project's own checks did not run after the failed sign-off, and
were run on the same layout (``make checks``, 80 of 80 floorplan items,
slices, port skew, clock slew, SLVT share, utilization).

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

Other lines of the report:

::

  PASS  ir           drop/VDD: 1.9039 % (at most 3), 13.3 mV at clkbuf_5_13__f_g_path_0__u_path__0025_ (127.386, 86.13)
                     drop/VSS: 1.9851 % (at most 3), 13.9 mV at bank_clock_pair_0_3 (227.016, 118.26)
  PASS  clocks       port_skew/func/SS/core_clk: 0.0093674 ns (at most 0.0357); slew/func/TT: 20.49 ps (at most 60)
  PASS  rtl          7 of 7 items passed
  PASS  drc          3 of 3 items passed, 100 of 496 windows
  PASS  mutants      2 of 2 (survivor 18, a path clock-gate enable stuck at 1, as before)
  PASS  faults       9 of 9 items passed

A second DRC sample (``--seed 2``) on the same layout passed as well.
