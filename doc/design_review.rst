#############
Design review
#############

The architecture of pomelo-psa was worked through with concrete cases (area and pins, budgets
across boundaries and corners, clocks, power and the design's own hazards) before design work
started. Every finding has a failing case, and the architecture was fixed before the RTL.

=================
1  First review
=================

The findings on the architecture are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - W = 12 back to back. A queued write drained late and W2 took stale data. Failures
       occurred only at W + gap of 11 to 13.
     - Serious
     - Any newer value replaces every field before use, bank writes included. Write distance 13.
     - Model sweep (runs/welford_sweep.txt), bench run windows (W of 11 to 13, gaps of 3 and 4)
   * - R2
     - Deviations alternating 0 and 1 for 4,095 bursts gave M2 = 1 against a true 1,023.75.
     - Serious
     - M2 is unsigned 42.2 in 1/4 LSB^2, and the worst case stays below 2^44.
     - Model unit tests (one-LSB patterns, full scale at N = 4,095), bench run saturation
   * - R3
     - Datapath rows at 72% of their free area, state zone at 24%, one pocket empty.
     - Serious
     - Port column 6 um, rows to x = 135, 8 um channels, every pocket used, 65% per region.
     - Floorplan check in CI (density per region), placement run, layout picture
   * - R4
     - A core reset mid-measurement left STATUS armed, and a re-arm ran on reset defaults.
     - Serious
     - STATUS reads idle with bit 3 and an error, arm and abort refused, arms carry all settings.
     - Bench run reset_core (core reset mid-run, then STATUS read, arm and re-arm as written)
   * - R5
     - Trigger one cycle after the arm. Reference points 0 to 5 mixed in samples from before it.
     - Serious
     - The enable stays low for FILL = 8 cycles, so no earlier sample is used.
     - Bench run triggers (a trigger in each cycle from the arm to FILL)
   * - R6
     - Back-to-back 8-point windows need one 1/n every 8 cycles. Radix 2 takes 18 cycles.
     - Serious
     - One 1/n every 8 cycles (3 quotient bits per cycle, or two dividers).
     - Bench run workload (``points_per_cycle`` at least 1.0)
   * - R7
     - A write 12 cycles after its read met the read of point p + 12 in every window.
     - Minor
     - Write distance 13
     - Model sweep (meet count, queue depth)
   * - R8
     - A reset on each of about 16,000 flip-flops cost a gate per flip-flop.
     - Minor
     - Only control, valid and handshake flip-flops are reset.
     - First synthesis count by unit, four-state reset simulation
   * - R9
     - A core reset in mid-packet left no last beat, and done preceded the packet.
     - Minor
     - Done on the accepted last beat, early arms refused, header marker.
     - Bench runs reset_core (core reset mid-packet) and abort (arm at done under long back-pressure)
   * - R10
     - A path clock gate enabled only by activity blocked its own reset.
     - Minor
     - The gate enable includes the synchronized reset.
     - Four-state reset simulation, gate-level runs from random and all-ones starts
   * - R11
     - The output latency after a reset pin was not stated.
     - Minor
     - Outputs follow at edge 4, and ``apb_pready_o`` is 0 in reset.
     - Bench runs reset_core, reset_apb and reset_both (each output checked at edge 4)
   * - R12
     - The stage budget lacked clock OCV, the port skew target was loose, the SRAM hold was
       both 50 and 55 ps, and the units summed to 82,100 cells, not 84,000.
     - Minor
     - 563 ps of logic, 15 ps about the mean, 55 + 8 ps at FF (estimate), 82,100 cells.
     - Routed timing at both corners, port-register skew script

==================
2  Second review
==================

The interface rules were worked through once more, and the four cases below
are settled as the pomelo-psa interface now specifies.

.. list-table::
   :header-rows: 1
   :widths: 5 27 43 25

   * - Case
     - Failing case
     - Outcome now specified
     - Covered by
   * - 1
     - Abort or APB reset during readout
     - No packet before the header is offered. After it, the packet completes, STATUS stays busy
       (even after an APB reset) and arms fail until the last beat. An aborted path re-arms at once.
     - Bench runs abort and reset_apb
   * - 2
     - Stale done after a second arm
     - The APB copy takes busy 1, done 0 and counts 0 at the arm and ignores older snapshots.
     - Bench run registers, and the late status snapshot run of the register file unit test,
       which holds the status request back until 0 to 3 APB cycles after the arm completes.
       That run failed with the rule disabled by a temporary patch and passes as built.
   * - 3
     - Arm accepted while the core is already in reset
     - Arm and abort wait for the core. If its reset is seen first, they fail with no effect.
     - Bench runs reset_core and reset_both
   * - 4
     - Header marker in a data beat
     - Cannot occur. Data beats carry M2[43:28] there, and M2 is at most 4,095 x 65,535^2 =
       2^44 - 4,831,703,041, more than 2^32 below 2^44.
     - Model unit test of the bound, bench run saturation

==========================
3  Review of the bank row
==========================

The revised floorplan (all banks in one row across the middle of the core,
section 10 of the pomelo-psa specification) was worked through by a reviewer
who had no part in it and had only the requirements and the specification.
The findings and what followed are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The coordinates use a 298.08 x 149.04 um core, while the outline section still gave the
       planned 310 x 155 um; at the planned cell area the core would be 66.5% full.
     - Serious
     - None to the outline, which is fixed and locked at 62.2% from the first synthesis. The
       outline section now gives that derivation, and the growth after the freeze is held by
       the 65% rule per region.
     - Floorplan check (utilization at floorplan, density per region), run 10
   * - F2
     - The 534 signal pins of a state pair leave its 8 um channel through 513 vertical tracks,
       if the bank interface registers are sliced into the bands.
     - Serious
     - The bank ports, held words and write queues are not sliced and lie in the channels
       (section 10.5), and buses may also cross over the banks on M5 to M7. Stated in the
       specification.
     - Global routing of runs 09 and 10 (no channel over capacity), detailed routing of run 10
   * - F3
     - Each path's state banks are 108 to 133 um apart along the row, and the W2 select
       takes words from both channels in one stage.
     - Minor
     - None. The interleaved order spreads each Welford core over its band, which the
       density needs; no failing slack was shown.
     - Routed timing of run 10 (setup met at SS)
   * - F4
     - The north band is 31.2 um (reference columns 84.24 um tall), not 31.4.
     - Minor
     - Band heights and row areas corrected; row areas are those the floorplan check reads.
     - Floorplan check
   * - F5
     - Four 256x32 banks at 3 mW draw 12 mW, not 24.
     - Minor
     - The text gives 12 mW at the specification's power and 24 mW as sign-off counts it.
     - Sign-off ir of run 10
   * - F6
     - Section 10.2 cited the grid section for the strap lattice, which it did not give.
     - Minor
     - Section 11.2 now gives the straps, their widths and how they meet the bank lines.
     - Sign-off grid and ir of run 10
   * - F7
     - The results pins were said to lie below pair D, which no longer exists; 36 of them face
       the east column.
     - Minor
     - Pins stay as handed off. The east column beside the row is kept free of logic for them.
     - Floorplan check (pins, keep-outs), detailed routing of run 10
   * - F8
     - The SRAM write and read budgets left out 5% OCV on the data path (26 and 24 ps).
     - Minor
     - Budgets corrected to 449 and 463 ps (estimates).
     - Routed timing of run 10
   * - F9
     - The sine table check values were one index off (S[127] is 23,099).
     - Minor
     - Corrected; the generator and the model agree with the new values.
     - Model unit tests
   * - F10
     - 80 ns is 112.04 core cycles, so 112 cycles fall short.
     - Minor
     - Stated as 113 core cycles.
     - Bench runs reset_core and reset_both (resets of the minimum length)
