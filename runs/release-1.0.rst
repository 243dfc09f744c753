Release 1.0
===========

1 Purpose
---------

Release 1.0 of pomelo-psa, the block and its hand-off views, from a clean
checkout of the release commit c5efb1d (tagged ``v1.0``).

2 What was run
--------------

In a clean clone of c5efb1d, with ``build/`` an empty folder:

* ``make signoff``: the flow through the ECO stage, the views, the whole
  sign-off run at ``-j 4`` (record compared, not written) and the project's
  own checks, the scan shift simulation and the four-state reset
  simulation.
* ``signoff run signoff/pomelo_psa.toml --release -j 4``, on the same build,
  started once the views stood, beside the run above.
* ``make views`` again, once both had ended.

CI (``.ci/run``) ran on another clean clone of the same commit with an empty
``HOME``.

3 Results
---------

Both sign-off runs ended in SIGNOFF PASS with 31 checks passed and three not
applicable (frozen, antenna, levels):

::

  SIGNOFF PASS pomelo_psa: 31 passed; not applicable: frozen, antenna, levels
  figures: synth_cells=87917 cell_area_um2=16545 wire_length_um=9.013e+05 power_mw=197.22
           period_ns=0.714 setup_slack_ns=0.008443 hold_slack_ns=0.007556
  PASS  record       19 of 19 items passed
  PASS  faults       9 of 9 items passed, 73 s
  PASS  drc          3 of 3 items passed, 2339 s
  PASS  coverage     99.091 % (at least 90), 1090 of 1100 covered

Every figure equals that of the sign-off run of record (S06, commit
673b8f3), to the last digit, so the figures in the README hold for the
release: setup +8.4 ps at SS and hold +7.6 ps at FF, IR drop 1.91% on VDD
(13.4 mV) and 2.10% on VSS (14.7 mV), 197.2 mW on the workload run. The own
checks passed after the whole run (79 of 79 floorplan items, slices, port
skew, clock slew, SLVT share, utilization, 16 scan chains, no unknown
control output after reset). ``make views`` wrote the GDS, the abstract,
both Liberty views, the netlist, SPEF, SDC and the slice placement script
with its sites, and the abstract and digitizer pin order it wrote equal the
committed ones. CI ended with exit 0 after 14 minutes 45 seconds.

4 Open
------

The release bars of the sign-off command allow nothing open, and none of its
checks failed. Two of the project's own items stay in ``signoff/pending``:
global routing leaves 476 tracks of overflow before detailed routing, and
``make views-check`` fails on the slow view's minimum period on ``clk_i``
(724.6 ps against 714 ps). The block is therefore released with these two
misses and is not signed off against them. DRC judged a sample of 100 of
the die's 496 windows in each run.
