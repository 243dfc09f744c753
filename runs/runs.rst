Runs
====

Every run that decided something is listed below, failed ones too, with a
record of its own. Slack is at the slow corner (SS, 0.63 V, 100 C) in ps, and
area is the standard-cell area in um2; the banks add 14,045 um2. SRAM figures
rest on a typical-only model and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `01 <run-01.rst>`_
     - synthesis
     - -4 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,313
   * - `02 <run-02.rst>`_
     - placement
     - -168.8
     - -2,931
     - -21.2 (ideal clocks)
     - 0.0995 (global placement)
     - not routed
     - 13,505
   * - `03 <run-03.rst>`_
     - placement, scan and slices
     - -123.7
     - -1,304
     - n/a (ideal clocks)
     - n/a
     - not routed
     - n/a
   * - `04 <run-04.rst>`_
     - detailed route, no GDS
     - +0.3 (placement estimate)
     - 0
     - +8.0
     - 427
     - 12
     - n/a
   * - `05 <run-05.rst>`_
     - GDS
     - +3.8
     - 0
     - +6.8 (fast)
     - 322
     - 0
     - 15,089
   * - `06 <run-06.rst>`_
     - GDS
     - +9.7
     - 0
     - +7.1 (fast)
     - 280
     - 0
     - 15,089
   * - `07 <run-07.rst>`_
     - GDS, slew repair
     - +15.3 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 280
     - 0
     - 15,089
   * - `08 <run-08.rst>`_
     - drop analysis of run 07
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `09 <run-09.rst>`_
     - global route, 13 floorplans
     - +2 to +14 (after the tree)
     - n/a
     - n/a
     - 415 to 3,002
     - not routed
     - n/a
   * - `10 <run-10.rst>`_
     - GDS, slew and setup repair
     - +9.5 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 641
     - 0
     - 16,593
   * - `11 <run-11.rst>`_
     - GDS, port buffer and setup repair
     - +8.4 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 476
     - 0
     - 16,545
   * - `12 <run-12.rst>`_
     - reading of run 11's layout (tree, hold, slow view)
     - +8.4 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 476
     - 0
     - 16,545
   * - `13 <run-13.rst>`_
     - global route, path 1's banks mirrored, 2 trials
     - n/a
     - n/a
     - n/a
     - 1,020 (trial 2); trial 1 stopped at pin access
     - not routed
     - n/a
   * - `14 <run-14.rst>`_
     - GDS on the release tree, grid holes mended
     - -9.5 (flow, before the ECO)
     - n/a
     - +0.1 (flow, FF)
     - not read
     - 0
     - n/a
   * - `15 <run-15.rst>`_
     - GDS, tree, scan order, ECO hold and slow-corner steps
     - +12.1 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 436
     - 0
     - 16,285
   * - `ECO 1 <eco-1.rst>`_
     - GDS, saturation flag added on run 15's database (trial 5)
     - +12.8 (sign-off)
     - 0
     - +8.1 (sign-off)
     - n/a (incremental routing of 778 nets)
     - 0
     - 16,322
   * - `16 <run-16.rst>`_
     - GDS, revision 1 from the sources, no spares
     - +6.4 (flow)
     - 0
     - +8.4 (flow)
     - 519
     - 0
     - 16,532
   * - `17 <run-17.rst>`_
     - GDS, first spare pattern (density 65.5%, missed)
     - +16.5 (sign-off timing only)
     - 0
     - +7.8 (sign-off timing only)
     - 702
     - 0
     - n/a
   * - `18 <run-17.rst>`_
     - GDS, control modules out of the clear channels (density 65.1%, missed)
     - +9.2 (flow)
     - 0
     - +8.1 (flow)
     - 602
     - 0
     - n/a
   * - `19 <run-17.rst>`_
     - GDS, placer target one point lower (density 65.5%, missed)
     - +9.7 (flow)
     - 0
     - +2.9 (flow)
     - 493
     - 0
     - n/a
   * - `20 <run-20.rst>`_
     - GDS, spares after the review, run of record of release 1.3
     - +20.1 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 841
     - 0
     - 16,750
   * - `ECO 2 <eco-2.rst>`_
     - GDS, revision 2 in the metal layers on run 20's database (trial 4 of 4)
     - +20.1 (sign-off); +53.9 on the new paths
     - 0
     - +7.3 (sign-off); +210.3 on the new paths
     - n/a (26 nets routed among held wiring)
     - 0
     - 16,750
   * - `21 <run-21.rst>`_
     - GDS, revision 2 from the sources with release 1.3's flow
     - +5.9 (flow)
     - 0
     - +8.7 (flow)
     - 868
     - 0
     - 16,585
   * - `22 <run-22.rst>`_
     - GDS, spare flip-flops on leaves, gated roots at ``BUFx4f``
     - +5.3 (flow)
     - 0
     - +9.3 (flow)
     - 902
     - 0
     - 16,362
   * - `23 <run-22.rst>`_
     - GDS, gated roots matched in arrival
     - +9.1 (flow)
     - 0
     - n/a
     - 690
     - 0
     - 16,336
   * - `24 <run-24.rst>`_
     - GDS, threshold recovery in the ECO stage
     - +8.8 (flow)
     - 0
     - +8.3 (flow)
     - 690
     - 0
     - 16,336
   * - `25 <run-25.rst>`_
     - GDS, scan chains in clock-tree order
     - +9.4 (flow)
     - 0
     - +8.3 (flow)
     - 858
     - 0
     - 16,272
   * - `26 <run-26.rst>`_
     - GDS, placement at the placer's routability strength
     - +7.9 (flow)
     - 0
     - +8.3 (flow)
     - 637
     - 0
     - 16,223
   * - `27 <run-27.rst>`_
     - GDS, placement on the global router's congestion (overflow missed)
     - n/a
     - n/a
     - n/a
     - 1,057
     - n/a
     - n/a
   * - `28 <run-27.rst>`_
     - floorplan, minimum-width pads in the rail stacks (grid check failed)
     - n/a
     - n/a
     - n/a
     - 637 (M4 and M6 alone)
     - n/a
     - n/a
   * - `29 <run-29.rst>`_
     - GDS, the review's fixes (spares on the root, roots kept, last timing)
     - +3.9 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 767
     - 0
     - 16,323
   * - `30 <run-29.rst>`_
     - GDS, small clock leaves taken down
     - +6.7 (flow)
     - 0
     - +8.1 (flow)
     - 539
     - 0
     - 16,287
   * - `31 <run-31.rst>`_
     - GDS, swelling from 75% (coefficient 1.5), run of record of release 1.5
     - +4.4 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 847
     - 0
     - 16,248
   * - `32 <run-32.rst>`_
     - run 31's layout timed at 666 ps (1.5 GHz grade)
     - -39.4 (sign-off)
     - -36,871
     - +7.7 (sign-off)
     - 847
     - 0
     - 16,248
   * - `33 <run-33.rst>`_
     - GDS at 666 ps, flow of release 1.5 (3,828 RVT cells)
     - +9.1 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 372
     - 0
     - 16,600
   * - `34 <run-33.rst>`_
     - GDS at 666 ps, cells barred in the floorplan repair
     - +1.3 (flow)
     - 0
     - +8.3 (flow)
     - 539
     - 0
     - 16,834
   * - `35 <run-33.rst>`_
     - GDS at 666 ps, synthesis buffers removed in its place
     - +5.6 (flow)
     - 0
     - +8.4 (flow)
     - 309
     - 0
     - 16,687
   * - `36 <run-36.rst>`_
     - GDS at 666 ps, no threshold swaps in the floorplan repair, run of record of release 1.6
     - +11.3 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 843
     - 0
     - 16,663

The whole sign-off runs, each with a record of its own, are listed below,
with the Welford pipeline sweep that set the write distance and queue depth
(``welford_sweep.txt``, generated by the model). The timing of the status
copy and of the results stream that the interface document states is
recorded in `Status and stream timing <interface-timing.rst>`_.

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Layout
     - Verdict
     - Checks passed
     - Failed
   * - `S01 <signoff-01.rst>`_
     - first GDS of run 05
     - FAIL
     - 20
     - structure, grid, lvs, electrical, crossings, macros, ir, record; slack open
   * - `S02 <signoff-02.rst>`_
     - run 06 (with the repair slew margin)
     - FAIL
     - 26
     - ir, electrical
   * - `S03 <signoff-03.rst>`_
     - run 07 (ECO), partial
     - PARTIAL
     - 11 of 12 run
     - none; ir open
   * - `S04 <signoff-04.rst>`_
     - run 10 (build 10c)
     - FAIL
     - 29
     - faults (the floorplan check's pending row hid a planted miss)
   * - `S05 <signoff-05.rst>`_
     - run 11 before the port buffer
     - FAIL
     - 29
     - electrical (``res_tready_i`` without its own buffer)
   * - `S06 <signoff-06.rst>`_
     - run 11, run of record
     - PASS
     - 30
     - none; overflow and the slow view's minimum period open
   * - `R1.0 <release-1.0.rst>`_
     - run 11 at the release commit, with ``--release``
     - PASS
     - 31
     - none; overflow and the slow view's minimum period open
   * - `S07 <signoff-07.rst>`_
     - run 15 with the path gate copied
     - FAIL
     - 29
     - rtl (95 registers unpaired); S08 stopped after 19 checks
   * - `S09 <signoff-09.rst>`_
     - run 15, commit 37dd933
     - FAIL
     - 29
     - rebuilt (the committed abstract still had the RVT obstructions)
   * - `S10 <release-1.1.rst>`_
     - run 15, run of record, release commit b85d4a8
     - PASS
     - 31
     - none; overflow open
   * - `R1.1 <release-1.1.rst>`_
     - run 15 at the release commit, with ``--release``
     - PASS
     - 31
     - none; overflow open
   * - `S11 <eco-1.rst>`_
     - ECO 1 (trial 5), ``pomelo_psa_eco1``, figures recorded
     - PASS
     - 29
     - none; lock not at hand in that build
   * - `S12 <release-1.2.rst>`_
     - run 15 at release commit f25d64c, ``pomelo_psa``
     - PASS
     - 31
     - none; overflow open
   * - `S13 <release-1.2.rst>`_
     - ECO 1 at release commit f25d64c, ``pomelo_psa_eco1``
     - PASS
     - 31
     - none
   * - `R1.2 <release-1.2.rst>`_
     - both layouts at the release commit, with ``--release``
     - PASS
     - 31 and 31
     - none; overflow open
   * - `S14 <run-20.rst>`_
     - run 20, ``pomelo_psa``
     - FAIL
     - 29
     - crossings (the snapshot flag's entry), record (release 1.1's figures)
   * - `S15 <run-20.rst>`_
     - run 20, the crossings and the recorded figures' checks, ``--record``
     - PARTIAL
     - 7 of 7 run
     - none
   * - `S16 <release-1.3.rst>`_
     - run 20 at release commit 27b09c7
     - PASS
     - 31
     - none; overflow open
   * - `R1.3 <release-1.3.rst>`_
     - run 20 at the release commit, with ``--release``
     - PASS
     - 31
     - none; overflow open
   * - `S17 <eco-2.rst>`_
     - ECO 2 (trial 4), ``pomelo_psa_eco2``, first whole run
     - FAIL
     - 28
     - frozen (M1 held, but the V1 cuts' pads lie on it), rebuilt (supply pins first in
       the abstract), record (no row yet)
   * - `S18 <eco-2.rst>`_
     - ECO 2 (trial 4) after both fixes, ``pomelo_psa_eco2``, figures recorded
     - PASS
     - 30
     - none
   * - `S19 <release-1.4.rst>`_
     - run 20 at release commit 0c5ed4e, ``pomelo_psa``
     - PASS
     - 31
     - none; overflow open
   * - `S20 <release-1.4.rst>`_
     - ECO 2 at release commit 0c5ed4e, ``pomelo_psa_eco2``
     - PASS
     - 31
     - none
   * - `R1.4 <release-1.4.rst>`_
     - both layouts at the release commit, with ``--release``
     - PASS
     - 31 and 31
     - none; overflow open
   * - `S21 <run-29.rst>`_
     - run 29, ``pomelo_psa``
     - FAIL
     - 27
     - rtl (Welford product registers unpaired), goals (196.1 mW), faults (floorplan
       density), record (release 1.3's figures)
   * - `S22 <run-31.rst>`_
     - run 31, run of record of release 1.5, figures recorded
     - PASS
     - 30
     - none; overflow open
   * - `S23 <release-1.5.rst>`_
     - run 31 at release commit 7df21d9
     - PASS
     - 31
     - none; overflow open
   * - `R1.5 <release-1.5.rst>`_
     - run 31 at the release commit, with ``--release``
     - PASS
     - 31
     - none; overflow open
   * - `S24 <run-36.rst>`_
     - run 36, run of record of release 1.6, both grades, figures recorded
     - PASS and PASS
     - 30 and 30
     - none
   * - `S25, S26 <release-1.6.rst>`_
     - run 36 at release commit 2ff1066, ``pomelo_psa`` and ``pomelo_psa_1500``
     - PASS and PASS
     - 31 and 31
     - none
   * - `R1.6 <release-1.6.rst>`_
     - run 36 at the release commit, both configurations with ``--release``
     - PASS and PASS
     - 31 and 31
     - none
