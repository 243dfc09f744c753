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
     - No packet when the abort is taken up to the cycle of the grant. Once the path has committed
       to its packet, the packet completes, STATUS stays busy (even after an APB reset) and arms
       fail until the last beat. An aborted path re-arms at once.
     - Bench runs abort and reset_apb, and the grant-abort bench (aborts from one cycle before to
       five after the grant)
   * - 2
     - Stale done after a second arm
     - The APB copy takes busy 1, done 0 and counts 0 at the arm and ignores older snapshots.
     - Bench run registers, and the late status snapshot run of the register file unit test
       (``make units``, in CI), which holds the status request back until 0 to 3 APB cycles
       after the arm completes. That run failed with the rule disabled by a temporary patch
       and passes as built.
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
     - The results pins were said to lie below pair D, which no longer exists; 34 of them face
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

==================================
4  Review of the mirrored banks
==================================

A revision of the floorplan placed path 1's banks mirrored about the x axis
(R180 on the west of a pair, MX on the east), so that their read pins would
face the north band, and shifted them in y to keep every bank's supply
lines on one lattice of 0.768 um. It was worked through by a reviewer who
had no part in it and had only the requirements and the specification. The
findings are listed below. The revision was then built (run 13) and not
adopted, so most fixes are settled by the return to R0 and MY.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Path 1's state banks at y = 34.464 um cut row 115 of the south band beside them, and the
       reference columns cut row 437 of the north band, so a band has 114 or 115 whole rows, not
       the 116 that the slice rule of section 10.5 counts on.
     - Medium
     - Void with the banks back in R0 and MY. The slice rule counts the rows at each slice's x.
     - Run 13 (floorplan check), slice check of every later run
   * - M2
     - With the lines on the lattice, every pin of a mirrored bank lies midway between two M4
       tracks (the clock pin of path 1's state bank 0 at y = 34.884 um, tracks at 34.860 and
       34.908 um), and the revision did not say how the router reaches them.
     - Medium
     - Confirmed: the router found no access point for 1,368 pins (DRT-0073). A variant with
       the pins on the tracks and the lines 0.024 um off the lattice reached global routing.
     - Run 13, trials 1 and 2
   * - M3
     - A macro placement that snaps pins to tracks would undo the lattice shift silently.
     - Medium
     - Banks are placed exactly, and the floorplan check holds every bank's lines on the
       lattice.
     - Floorplan check in CI
   * - M4
     - Mirrored, path 1's address, enable, clock and write pins face the south band, which
       pulls its write queues (about 1,090 flip-flops a path) to the south mouths, the same
       pull that run 11 blamed for the overflow there.
     - Medium
     - Confirmed by trial 2: path 1 left the south band, but the bands beside reference pair B
       and state pairs 2 and 3 overflowed along their length, 1,020 tracks against 476. The
       banks stay in R0 and MY.
     - Run 13, trial 2 (congestion map)
   * - M5
     - The drop figures of section 11.2 predate the revision, and the reference channels would
       hold four clock pins within 2 um of each other, next to the worst cells of run 11.
     - Medium
     - The missing rail stacks were restored (run 14), and the drop is measured again on the
       final layout.
     - Sign-off ir of the run of record
   * - M6
     - The cell areas of section 10.3 come from run 09, when path 1's read-side registers lay
       in the south band.
     - Low
     - Void with the banks back in R0 and MY.
     - Floorplan check (density per stretch) of every run
   * - M7
     - Four figures elsewhere were wrong: one island of bank M8 is 33.6 um wide (pair 3's east
       and pair 4's west bank), the reference pairs draw 2.2 times the power of a state pair
       for their width as sign-off counts it, a 256x32 bank has 55 lines of each net, and 34
       results pins lie above y = 34.7 um.
     - Low
     - Corrected in sections 10.2, 10.4 and 11.2.
     - None needed

5  Review of revision 1
=======================

Revision 1 adds the saturation flag to STATUS and the revision to the ID, as
a functional ECO on the layout of release 1.1. The new and changed sections
of the specification (3.9, 6, 12 and 13) and of the interface document (4.2
and 4.4 to 4.7, and section 7) were worked through, before the ECO's layout
was built for sign-off, by a reviewer who had no part in them and had only
the requirements, the specification and the interface document. The
reviewer recomputed every range of section 3.9 and found each "No"
unreachable and each "Yes" reachable at both ends, and found the ID values
and the cell estimate correct. The findings are listed below, and the
documents were fixed before the sign-off run of the ECO. Section 13 of the
specification, which described the ECO, stood as cited below up to release
1.2 (commit f25d64c). It was removed when revision 1 was built from the
sources for release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The title of the interface's section 5 was lost when sections 4.6 and 4.7 were added,
       so 5.1 to 5.4 became subsections of 4.7 and the references to section 5 pointed at
       nothing.
     - Minor
     - Title restored. The documents are parsed without an error.
     - Parse of the documents
   * - E2
     - The bound of 54 cycles could not be rebuilt from the stated latencies: counted from the
       last sample that a point uses, the deviation flag comes out at t + k + 59.
     - Minor
     - Section 3.9 says that the bound counts from the point's tag meeting line t + k at the
       mixer, and that 7 of the aligner's 17 cycles wait for the look-ahead.
     - Testbench check of the bound on the RTL
   * - E3
     - An abort taken while a saturating point is still in the datapath drops that point's
       saturation, so "every snapshot from t + k + 54 on" is false across an abort.
     - Minor
     - Interface 4.7 and specification 3.9 state that such saturations are dropped and that
       the flag keeps its value at the abort.
     - Testbench abort run
   * - E4
     - The flag is taken in the RUN and DRAIN states, which the specification never defined, so
       "done 1 covers every point" could not be checked.
     - Minor
     - Section 3.9 defines the two states and shows that the drain ends after the last
       point's flags.
     - Testbench check of the flag with done 1
   * - E5
     - The section 7 row allowed either flag value only before cycle t + k + 54, but a read
       that starts later can still return an older snapshot, and b was not defined.
     - Minor
     - The row allows either value to a read that starts less than 54 core cycles and 16 APB
       periods after port cycle t + k, and 4.7 cites the specification for b.
     - Testbench check of the bound
   * - E6
     - Section 13.3 gave the snapshot register both the core clock and the read data's
       inferred gate, which is in the APB domain. Read the second way, a core register would
       sit on the APB clock without a synchronizer.
     - Serious
     - Section 13.3 lists each new register with the clock of its peers. The snapshot flags
       are on the inferred gate of the status snapshot, in the core domain.
     - ECO 1 run (clock of each new register in its log), sign-off crossings and equivalence
   * - E7
     - Figures of section 3.9: the halfband reaches 45,048, not 45,054, the Farrow's range is
       about -40,961 to 40,961 from weights that sum to 1.25, and the CORDIC's X reaches
       610,501.
     - Minor
     - Figures corrected. The classification is unchanged.
     - Model unit tests of the flag
   * - E8
     - Registers joined to the nearest chained peer would pile onto few chains, and section 9.1
       keeps the core chains within one flip-flop of each other.
     - Minor
     - The ECO joins each new register next to the nearest register of its clock domain on one
       of the shortest chains, so the 16 new core registers go one to each core chain and a
       second to one of them (chains of 1,439 and 1,440).
     - ECO 1 run (chain lengths), scan shift simulation of the ECO layout
   * - E9
     - The timing argument of section 13.4 covered only the new paths, but 265 register
       outputs gain load and 19 leaves gain sinks, which moves existing paths and possibly the
       port-register skew.
     - Minor
     - Section 13.4 says so. All paths and the skew are judged again on the ECO layout.
     - Sign-off slack of the ECO, port skew check of the ECO layout
   * - E10
     - Fill cells are taken out and placed again, against "no start cell removed".
     - Minor
     - Section 13.3 explains that fill carries no function and that fill the new cells do not
       displace returns under its own name to its own site.
     - Sign-off frozen check of the ECO (placement kept, no fill change reported)
   * - E11
     - ``apb_prdata_o[4]`` is the OR of two registers, against "all outputs are registered" in
       section 12.
     - Minor
     - Section 12 notes the exception, which meets the 5 ns APB budget.
     - Sign-off slack of the ECO
   * - E12
     - Section 13.1 described bit 4 as the ID's revision or the flag, which would let a STATUS
       read during a core reset return 0x18 instead of 0x8.
     - Minor
     - Section 13.1 gives bit 4 as 1 for the ID, the path's flag for a STATUS read outside core
       reset, and 0 otherwise.
     - Testbench reads of STATUS during and after a core reset
   * - E13
     - The halfband and aligner flags were named ``saturated_q`` and ``input_saturated_q``,
       which the slice script's ``_q`` pattern would take as slices if it ran on the revision 1
       netlist.
     - Minor
     - Renamed ``saturated_o`` and ``input_saturated_history``, outside the pattern.
     - Slice check of the ECO layout
   * - E14
     - The new crossing from the snapshot flag to its APB copy had no stated constraint.
     - Minor
     - Section 13.4 states that the bound on every path between the two clocks covers it.
     - Sign-off constrained and slack checks of the ECO

=============================
6  Review of the spare cells
=============================

Release 1.3 builds revision 1 from the sources and adds spare cells for
metal-only changes. Section 13 of the specification, and the floorplan
rows that it uses (sections 10.1 to 10.5), were worked through by a
reviewer who had no part in them and had only the requirements and the
specification. The reviewer recomputed the module's area and widths, the
count and its share of the placed cells, the distances in the bands, the
channels and the west region from the floorplan's geometry, the density
that the modules add to each region and stretch, and the wire-delay
derivation of the distance. Fixes that needed a new pattern or connection
were built in run 20. The findings are listed below, with the cases that
worked: the APB file, the window counters and the band logic within the
distance, the tie cuts, filler and repair, power, IR drop and LVS.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A fix on a Welford bank port in the state pair 4 channel, which held no module. The
       distance of 60 um assumed the module's buffer drives the wire out and back, but the
       outgoing leg is driven by the logic's own cell: at 56 um the fix adds 158 ps with two
       gates and the 5% derate, against 135 ps of slack.
     - Serious
     - Section 13.2 models both legs and the derate, which gives 43 um. The two channels of
       the tightest mouths keep their mouths clear and hold one module at mid-height.
     - Spare check at 43 um on the run of record (S14), and in CI
   * - S2
     - A new status bit in the APB file needs an APB-clock flip-flop, but every spare
       flip-flop was on the core clock, which would make an unsynchronized crossing and put
       it on a core chain.
     - Serious
     - The first flip-flop of each module placed for the APB file is on the APB clock root and
       joins the APB chain.
     - Spare check (flip-flops by clock), floorplan check of the chains' clocks, sign-off
       crossings (S14)
   * - S3
     - A new state bit in a gated unit on the ungated root loads every cycle while its
       neighbours hold, and "gets the skew of its neighbours" was false.
     - Moderate
     - Section 13.4 moves its clock in metal to a leaf of that gate, or holds it through the
       module's AOI22 with the gate's enable.
     - None until a change uses one; its own sign-off then times and proves it
   * - S4
     - The requirements ask that every cell serve the function, and the spares serve none of
       this revision.
     - Serious
     - None in the design. Spares are asked for by the chip team for fixes after tape-out,
       hold no logic that synthesis made, and are counted and listed apart from the
       synthesized cells in the README and the hand-off views.
     - Sign-off structure, equiv and rtl checks with the spares in (S14)
   * - S5
     - Nothing planned for 136 registers without an RTL partner in the equivalence proofs.
     - Moderate
     - The spare layout is proved against the RTL by the sign-off's equiv and rtl checks and by
       the project's own proof before release. A change that uses a spare carries its own
       proof.
     - S14 equiv and rtl, proof of the final netlist in CI
   * - S6
     - Spare flip-flops outside the chains went against full scan, left unused spares
       untested and made a used one break chain balance and shift hold.
     - Moderate
     - The spares are scan flip-flops in the chains, ordered by leaf with the rest, so that
       the flow repairs their shift hold.
     - Scan shift simulation through every chain, floorplan check of the chains
   * - S7
     - The modules were not said to be fixed, so placement could scatter a module.
     - Moderate
     - Section 13.4 places every module cell FIRM, and the spare check holds each module to a
       10 um box.
     - Spare check (box rule, tried on a spread module)
   * - S8
     - The spare check would fail on the layout of any metal-only change, whose used spares
       are no longer tied or open.
     - Moderate
     - The check takes a list of the used spares, exempts them, and drops their modules from
       the distance rule.
     - Spare check with a used list, tried on a damaged copy
   * - S9
     - Section 13.4 gave about 12,000 registers, against section 9.1 and 11.1.
     - Minor
     - The figure is removed from section 13.4.
     - None needed
   * - S10
     - The distance metric was not stated, and a target with no free place was not covered.
     - Minor
     - Section 13.2 states the Manhattan distance, and 13.3 that such a target is reported
       and the distance check still judges every register.
     - Spare check
   * - S11
     - Section 13.6 listed only timing and the base layers for a metal-only change.
     - Minor
     - Section 13.6 gives it its own sign-off configuration in every check, with antenna
       repair by layer change, crossings and the scan shift simulation.
     - None until a change is made

=========================
7  Review of revision 2
=========================

Revision 2 carries the saturation flag in the packet header and is made in
the metal layers alone, on the spare cells of release 1.3. The new parts of
the specification (the end of section 3.9, section 14) and of the interface
document (sections 4.6, 4.7, 5.2) were worked through by a reviewer who had
no part in them and had only the requirements, the specification and the
interface document, after the change's first trial layout and before the
layout of record. The reviewer worked the cases below, recomputed the wire
model, the derate and the budget of section 14.3, and counted the changed
nets against the lists of section 14.2.

The cases that worked were the last point of the last burst saturating (its
flag is set at t + k + 54 and the request comes after the Welford unit is
idle), a saturation in the reference burst only, both paths' packets back
to back with different flags (the select takes path 0 only when it
requests, and a sending path's request is low long before the port is free
again), a core reset between the grant and the header, the header flag
against the STATUS read of the same measurement, and hold at FF, which the
paths meet by 56 ps or more with no cell added. The hot spots worked too:
no module of the change stands in a pin channel or a clear mouth, and the
chain, which crosses the south band's hot spot, routed with no violation
among the held wiring. So did the antennas, by the changed layout's antenna
check, with a spare buffer as the fix if a wire broke the rule, since M6 is
held.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The connection table of section 14.3 gave only sums. Without the sites of the modules
       and registers, the request's leg could be read as over 200 um with one buffer, against
       the 80 um hop rule, and the 401 and 488 ps estimates could not be rebuilt. The leg from
       path 0's flag was missing.
     - Moderate
     - Section 14.3 lists every leg with its sites, driver, Manhattan and routed length, and
       the model's and the layout's delay. The request's register sits north of the banks, 89
       um from module 50, with one buffer 25 um from it.
     - Stage timing report of the layout of record, ECO sign-off (S17)
   * - R2
     - The budget of 660 or 693 ps left out the capture setup, the clock OCV of section 12 and
       the 38 ps by which the header's gated clock arrives early. The +26.5 ps of the flow's
       report does not hold the 5% data OCV, which is larger than the margin.
     - Moderate
     - Section 14.3 builds the budget from the items of section 12 and takes the worst path's
       slack from the change's own sign-off at SS with its OCV.
     - ECO sign-off setup at SS in func and shift (S17, R1.4)
   * - R3
     - Section 14.5 said M1 stays as released while allowing a tapped net's own wires to move
       on M1, the layers of the nets routed again as a whole were not given, and a tie joined
       pin to pin in M1 could not be freed at V1. Nothing checked the list of held masks.
     - Moderate
     - Section 14.5 lists the release layers of every touched net: none holds an M1 wire
       (only V1 cuts onto the pins), and none but ``_0522_``, which keeps all its wiring,
       reaches above M4. M1 changes by the landing pads of the V1 cuts, which the first
       sign-off of the change showed (26 new pads), so M1 is given to the change. The frozen
       table holds M6 to M9 and V5 to V8, so a change on any of them fails it.
     - Frozen layers in the ECO sign-off (S17, R1.4)
   * - R4
     - An abort taken at the edge of the grant: section 3.9 cited section 6 for the grant's
       withdrawal, which section 6 does not describe, so it was open whether an aborted
       path's header could be offered and a new arm meet its readout.
     - Moderate
     - None in the design: the results unit offers the header only after the window has taken
       the grant in state SEND, and a window aborted in STREAM drops its request, which
       withdraws the grant. Section 14.1 now states this handshake of release 1.3, which
       revision 2 does not change, and 3.9 cites it.
     - Abort run of the patched bench (aborts 100 cycles after the measurement ends). From
       release 1.5 the grant-abort bench places aborts in each cycle from one before to five
       after the grant (section 8)
   * - R5
     - Section 13.5 did not say whether a module with used spares still counts for other
       registers' distance, and section 14 gave no result for the spare check, LVS or the
       scan shift simulation.
     - Minor
     - A module with a used cell no longer counts as complete, so the distance rule uses the
       60 untouched modules. Section 14.4 gives the spare check's result and names the checks
       that the change's sign-off runs.
     - Spare check with the used list in CI and ``make signoff``, LVS and scan shift on the
       ECO layout (S17)

==================================
8  Review of the recovery plan
==================================

The recovery of release 1.5 (specification, section 15, with the changes it
makes to sections 9.1, 10.5, 11.1 and 12) was worked through by a reviewer
who had no part in it and had only the requirements and the specification,
after the trial runs and before the run of record. The reviewer recomputed
the tables of section 15 and worked the cases that the recovery could
break: a threshold or size change that takes hold or slew past its limit at
the other corner or mode, a tree change that moves port registers or bank
interface registers, a scan order that breaks the chain list or the spare
flip-flops' use, a placement that moves a slice or a spare module, a stage
that leaves the layout unequal to the RTL, and a power figure that rests on
an activity the workload does not give.

The cases that held were hold and slew of the threshold recovery (LVT only
slows a cell, and a swap over the slew limit is taken back), setup in shift
mode (10 ns against 714 ps), the slow view's period, the SLVT limit of the
specification, the IR drop at a lower power, the slices and spare modules,
which stay fixed, the region densities at the recovered area, the chains'
clock domains and gated scan outputs, equivalence (no measure changes
logic), and the SRAM power, which no measure claims.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A gated root taken down to ``BUFx2`` arrives up to 11 ps early, so the 2 ps rule did
       not hold as written. A gate over port registers would then take them off their mean,
       and one over an address register would cut the banks' clock lead of about 47 ps at FF
       under the 40 ps of section 11.1.
     - Serious
     - A gate keeps its root when one of its flip-flops is a port register or drives a bank
       input (1,417 registers in the run of record), and section 15.4 states that the other
       roots take the buffer nearest in arrival, most arriving up to 10 ps early at SS. The
       port registers' balance is made after the roots, and the timing repair after the tree
       sees them where they arrive.
     - Sign-off clocks (port skew) and slack at SS and FF in both modes, the project's port
       skew and clock slew checks at every corner and mode (run of record)
   * - R2
     - A spare flip-flop hung on a leaf of its path's gate loses an arm's clear while the
       gate is closed, so a new control bit made from it fails. Moving its clock to an ungated
       leaf in metal parts its shift links at the root, and a metal-only change cannot add
       the hold buffers that this needs.
     - Serious
     - The measure is withdrawn. The spare flip-flops stay on the ungated root as in release
       1.3 (section 13.4), at the cost measured in 15.4.
     - Spare check of the run of record, scan shift simulation
   * - R3
     - A spare flip-flop hung on the nearest leaf could land on a port register's leaf or on
       a bank pair's clock net, which is clocked 47 to 85 ps ahead of the registers.
     - Moderate
     - Withdrawn with R2.
     - As R2
   * - R4
     - The new chain order could split a synchronizer at a cut, since the cuts are fixed to
       within one flip-flop, or put another flip-flop between its stages.
     - Moderate
     - None in the design: the reorder walks each synchronizer as one item in stage order, moves
       it whole across a cut and fills the gap with plain flip-flops, and stops the flow on a
       split, out-of-order or last-stage synchronizer or an unbalanced cut. Each of these
       checks was seen to fail on a planted fault in a copy of the script.
     - The reorder's own checks in every run, the floorplan check's chain lengths and the scan
       shift simulation through every chain (run of record)
   * - R5
     - The trials' start, run 21, does not reproduce S16 (918,000 against 988,477 um of wire,
       19.5 against 20.9 mW of clock), so the targets cannot rest on the trials' relative
       gains, and no trial gave an overflow under 500 tracks.
     - Moderate
     - Section 15.4 gives run 21's own figures as the trials' start and names the power check
       as the sign-off's on the workload. The targets are judged on the run of record alone,
       and a target missed after three attempts stays listed with its figure and cause.
     - Sign-off goals and ``make check-recovery`` on the run of record
   * - R6
     - The slow-corner step after the threshold recovery swaps cells back to SLVT, which makes
       them faster, and hold at FF and in shift mode was not timed again in the flow.
     - Moderate
     - A last step times the final database at both corners with the extracted wires, shift
       paths included, and stops the flow on a negative setup or hold slack.
     - The final timing step of every run, sign-off hold at SS and FF in both modes
   * - R7
     - Output port hold buffers rose from 4 in S13 to 70 in S16, and section 15.2 gave no
       cause.
     - Moderate
     - None in the design: the trial runs of release 1.5 have 1 to 11 such buffers, so the 70
       belong to release 1.3's placement. Section 15.2 says so.
     - Hold buffer classes of the run of record
   * - R8
     - Figures: the groups of 15.1 and the classes of 15.2 did not add up to their totals, 11.1
       and 15.1 counted 649 and 680 gates, the skew of 15.2 was more than 5% OCV can give at
       FF, the port registers' late clock used the SS insertion, the spares were counted for
       S13 too, and section 10.1 gave 4 points of growth after the freeze.
     - Minor
     - The missing rows are added (remapped gates, port buffers and spare gates, and chains
       that end at both kinds of pin), 678 inferred gates are named, the skew is the spread of
       arrivals with the OCV below the common cell, the late clock is about 10 ps at FF, the
       spares are S16's alone, and 10.1 gives the growth of the run of record.
     - Section 15 and 10.1 as now written
   * - R9
     - Spare flip-flops hung after the tree could be resized by repair, which fails the spare
       check.
     - Minor
     - Withdrawn with R2: on the root the tree builder needs them free, as before.
     - Spare check of the run of record

================================
9  Review of the 1.5 GHz grade
================================

The 1.5 GHz speed grade (specification, section 16, with the changes it
makes to sections 7 and 12) was worked through by a reviewer who had no
part in it and had only the requirements and the specification, after the
trial runs 32 to 36 and before the figures of the run of record were
written into it. The reviewer recomputed the stage budget, the SRAM
budgets, the digitizer budget and the spare distance, and worked the
cases that a faster clock on one layout could break: a stage that gains a
register while its partner does not, back-to-back 8-point windows through
the Welford forwarding, hold at FF after upsizing and threshold swaps, the
port-register skew and the banks' clock lead on a new tree, SLVT and IR
drop at 1.5 GHz, the digitizer inputs with their hold padding, registers
in scan, behind the path gates and as slices, and the outline at the
grade's cell count.

The cases that held were the latencies in core cycles (no register is
added, and the fraction travels with its tag), the Welford recurrence at
5.33 ns with the schedule unchanged (the mean is ready at r + 7 and read at
r + 8, so the model's sweep need not run again), hold at FF, which does
not depend on the period and which the flow's last step times at both
corners, the argument that moving the port registers' clock gains nothing,
the scan chains, path gates and slices, which no change touches, the band
densities, and barring the flow's unused cells before the floorplan
repair.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The unit, recurrence and digitizer tables came from run 33, a layout that the section
       itself rejects for its RVT cells, and the run of record's column held no figures. The
       grade's goals and the slow view were thus unshown for the delivered layout.
     - Serious
     - The run of record's figures are written into 16.9 from S24 at both grades: slack per
       unit, the Welford rows, the digitizer inputs, power at both grades, IR drop, area, hold
       buffers, SLVT, port skew, bank lead and the slow view. Section 16.4 names the timer of
       each figure.
     - S24 (both configurations), ``make checks``, ``make views-check`` on the run of record
   * - V2
     - The stage budget did not reconcile with the unit table: logic plus slack left 545 ps
       less -3 to +35 ps by unit, and the Welford unit, with the shortest logic, had the least
       slack (+9.1 ps), below the spread between layouts of one RTL.
     - Moderate
     - Section 16.3 adds each worst path's clock to Q and setup (83 to 115 ps against the
       budget's 80) and the clock skew after the common path (6 to 34 ps), which account for
       the balance. The Welford rows keep +13.0 ps in the run of record, and splitting their
       reductions over one more stage is named as the first change should a later layout of the
       grade miss.
     - S24 slack by unit (16.9)
   * - V3
     - Release 1.5's records gave its worst setup as a digitizer input at +4.4 ps, which at
       666 ps must read 17 ps worse, while run 32 read -2.7 ps on the digitizer inputs.
     - Moderate
     - The worst path of S22 is ``res_tready_i`` into ``u_results.tdata_q[37]`` (+4.4 ps);
       ``dig_data_i[1]`` had +30.6 ps at 714 ps and +13.6 ps at 666 ps on the same layout,
       17.0 ps apart as the budgets give. Section 15.6 and run 31's record are corrected. In
       S24, ``dig_data_i[8]`` reads +28.3 ps at 1.4 GHz and +11.3 ps at 1.5 GHz.
     - Run 32 at both periods, S24 at both grades
   * - V4
     - The port-register skew and the banks' clock lead were claimed unchanged, but the tree is
       new. With the arrivals of section 11.1 the worst bank and register pairing at FF keeps
       only 7 ps over the 40 ps that the SRAM input hold needs.
     - Moderate
     - Measured on the run of record: banks at 119 to 153 ps and path registers at 191 to
       211 ps at FF, and every SRAM input keeps at least +14.9 ps of hold at FF in the
       sign-off; the port registers lie within 30 ps of their mean at every corner (16.9).
     - S24 hold at FF and clocks, ``scripts/clock_tree_report.tcl`` at SS and FF
   * - V5
     - The spare distance of 43 um rests on 135 ps of control-register slack at 714 ps. At
       666 ps the slack falls by about 46 ps and the same rule gives about 12 um, while the
       spare check still holds 43 um.
     - Moderate
     - Section 16.7 derives the distance at both grades from the run of record's control
       slack: 15 um at 1.5 GHz and 47 um at 1.4 GHz. The modules stay as required, a
       metal-only change is signed off at both grades, and one that closes only at 1.4 GHz is
       delivered for that grade.
     - Spare check and S24's control slack at both grades
   * - V6
     - Release 1.5's goals at 1.4 GHz (196.0 mW, 16,450 um2) are dropped, and the estimates of
       16.8 would miss the area.
     - Minor
     - They were that release's own targets for its respin, not limits of the specification,
       and none is in the locked limits. The new layout's figures at 1.4 GHz stand beside
       release 1.5's in 16.9.
     - S24 at 1.4 GHz
   * - V7
     - The 62.9% utilization could not be reproduced from the synthesized area (62.4%), and
       it lies 0.1 point under the check's bound of 63%.
     - Minor
     - The check counts the synthesized cells by their footprint (13,687 um2), 2% over their
       Liberty area (13,402 um2); 16.9 says so and gives the margin. A synthesis that grows
       by 44 um2 fails the utilization check, which is then the signal to revisit the outline.
     - ``make check-utilization`` on the run of record
   * - V8
     - The Welford stages were labelled W6 to W8 and W6 to W7 for the second multiply, which
       section 4.1 places at W8 to W10, and run 32's worst row read -39.5 ps against the
       block's -39.4 ps.
     - Minor
     - The rows are named by their registers (``w4_rows_q``, ``w7_rows_q``), which the RTL
       numbers by the stage that reads them, and the figure is -39.4 ps.
     - Section 16.5 as now written
   * - V9
     - 80 ns at 666 ps is 120.1 cycles, which section 8.3's rounding makes 121, not 120.
     - Minor
     - 121 cycles.
     - Section 16.1
   * - V10
     - The grade gave the digitizer 233 ps and 222 ps inside the block, and the crossing
       bound read as 666 ps into the APB side, where section 7 said 10 ns.
     - Minor
     - 222 ps is the requirement's description and 233 ps the constraint that sign-off binds;
       section 7 now states the bound of one core period in both directions, as the
       constraints have it.
     - Sections 7 and 16.1, S24 exceptions check
   * - V11
     - Power and IR drop at 1.5 GHz were neither derived nor measured.
     - Minor
     - Section 16.8 derives about 205 mW and 2.0% drop, and 16.9 gives the measured figures.
     - S24 power and ir at 1.5 GHz
