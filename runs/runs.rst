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
