Run 13: path 1's banks mirrored, judged at global route
=======================================================

1 Purpose
---------

Run 11 left 476 tracks of global-route overflow at the south mouths of the
channels of the second state pairs (tightest at (228.0, 33.1) um, 112%).
Every bank reads at its foot, so path 1's read-side logic, whose band is
north, was pulled to the south mouths. The abstracts declare SYMMETRY X Y
R90, so path 1's banks may also be mirrored about the x axis (R180 on the
west of a pair, MX on the east) and read towards the north band. The
revised floorplan sections were reviewed first (design review, section 4)
and then built to global routing at 4 threads.

2 Pin map
---------

The macro abstracts give the pin groups below, in R0 (y from the foot, um).

=================  ===============  ===============
Pins               256x32 (42 um)   256x128 (84 um)
=================  ===============  ===============
``rd_out``         0.05 to 16.44    0.05 to 36.65
``wd_in``          17.71 to 34.10   39.22 to 75.82
``addr_in``        35.38 to 39.10   78.38 to 80.42
``we_in ce_in``    40.37 to 40.92   82.99 to 83.30
``clk``            41.42 to 41.45   83.57 to 83.59
=================  ===============  ===============

3 Trials
--------

Trial 1 kept every bank's supply lines on the lattice of 0.768 um. A
mirrored line at d from the foot lands at h - d - 0.096, so path 1's state
banks moved 0.192 um down (y = 34.464 um) and its reference banks to
y = 77.232 um. Every move that keeps the lattice is a multiple of
0.048 um, while a mirrored bank's pins lie 0.024 um off the M4 tracks, so
the router found no access point for 1,368 pins::

    [ERROR DRT-0073] No access point for g_path\[1\].u_path.u_compare.g_bank\[2\].u_bank.u_macro/rd_out[0] (fakeram7_256x32). 1368 pins have none

Trial 2 moved the mirrored banks 0.024 um up, onto the tracks, and joined
the back-to-back M8 straps, now 0.024 um apart, by M8 bridges across the
0.12 um gap. Pin access was complete (48,436 access points), but the
overflow doubled.

=====================  =================  ====================
Figure                 Run 11             Trial 2
=====================  =================  ====================
Overflow, first route  476                1,020 (M6 438, M2
                                          390, M4 189)
After repairs          435                842
Tightest area          (228.0, 33.1) um,  (148.2, 31.9) um,
                       112%               103%
Densest stretch        63.9%              64.6%
=====================  =================  ====================

Path 1's logic left the south band (320 um2 of its Welford unit remained
there, against 670 um2 in run 11), but its write and address pins now face
the south mouths, and the bands overflowed along their length beside
reference pair B and state pairs 2 and 3 (south band under state pair 3:
266 tracks, under state pair 2: 200). The congestion map is in
``pictures/run-13-trial-2.png`` (``flow/scripts/layout_picture.py`` with the
global router's congestion report).

4 Outcome
---------

The banks stay in R0 and MY, every bank reading to the south, and section
10.2 of the specification gives the reason. The floorplan check now holds
each bank's pin edge and read end, and every bank's supply lines on one
lattice. Run on trial 2's placement it fails::

    FAIL g_path[1].u_path.u_welford.g_bank[0].u_bank.u_macro placed R180 (FIXED), pins east and read pins north (planned east and south)
    FAIL supply lines of every bank on one lattice of 0.768 um (8 off): g_path[1].u_path.u_compare.g_bank[0].u_bank.u_macro (+0.024), ...
    71 passed, 9 failed

This is the fourth attempt at the overflow, and it did not lower it. The
overflow of the run of record and its hot spots are kept in the run table
and the README's open items.

Not run: detailed routing, the router's DRC and sign-off on either trial.
