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
