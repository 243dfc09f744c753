#########################
pomelo-psa specification
#########################

==========
1  Design
==========

pomelo-psa measures the pulse-to-pulse amplitude and phase stability of a
power amplifier under test. It sits beside the digitizer front end of a test
set's measurement ASIC and is closed as one flat ASAP7 block, ``pomelo_psa``,
at 1.4 GHz. The block holds about 90,000 cells and 16 SRAM macros.

The digitizer delivers four channels, each with two 12-bit real samples per
cycle, a trigger strobe and a 12-bit sub-sample trigger fraction. The block
returns one trigger enable per channel. An analysis path selects one
channel, mixes it down to complex baseband, aligns each burst to the
fraction of its trigger, converts each point to magnitude and phase, and
compares it with a reference burst. The deviations update a running mean and
M2 for each point of the window by Welford's method. APB registers and a
64-bit AXI4-Stream results port serve all paths. A path sustains one complex
point per core cycle.

1.1  Measurement sequence
-------------------------

A measurement on one path runs as follows:

1. The host writes the channel, the NCO tuning word, the window length W
   (8 to 1,024 points) and the burst count N (1 to 4,095), then arms the
   path.
2. The path fills its datapath with samples taken after the arm and then
   raises its trigger enable.
3. The first accepted trigger starts the reference burst. Its magnitude and
   phase are written to the reference banks.
4. Each of the next N accepted triggers starts measured burst n (n = 1 to N).
   The amplitude and phase deviations of each point update its state.
5. When burst N has been taken, the path sends one results packet on the
   stream port and reports done over APB.

The register and stream behaviour seen at the ports, including the conflicts
between requests, is specified in the pomelo-psa interface document.

1.2  Sizing parameter
---------------------

The parameter ``PATHS`` of ``pomelo_psa`` sets the number of analysis paths.
It is planned at 2, and 1 to 2 are accepted. With ``PATHS`` = 1 the
registers of path 1 are unmapped and its eight SRAMs are absent.

1.3  Throughput
---------------

With a trigger each W cycles, a path takes all bursts and misses no trigger.
It then processes one point per cycle. The workload run of the
testbench arms both paths with windows of 8 points, triggers back to back
and N = 300. It reports ``points_per_cycle``, the measured points of a path
divided by the port cycles from its first measured trigger to the last point
of burst N, taking the lower of the two paths. The figure must be at least 1.0.

=======================
2  Units and pipeline
=======================

Each path contains the units below, in data-flow order. The planned cell
counts sum to 82,100 for two paths before scan and repair, and the first
synthesis is compared with them unit by unit. Where a latency is free, the
rule in the last column is what the ports show.

=================  ======================================  =======  =========================================
Unit               Function                                Cells    Latency or rule
=================  ======================================  =======  =========================================
``psa_dig_if``     Port registers of all digitizer inputs    600    One register stage, common to the paths.
                   and of the trigger enables                       Inputs are registered before any logic.
``psa_chan_sel``   4:1 channel select, second register       500    One register stage per path
                   copy per path
``psa_window``     Arm, fill, trigger acceptance, window   1,000    Enable and acceptance as in the interface
                   and burst counters                               document, section 3
``psa_nco``        32-bit phase accumulator, two phases    4,000    Free
                   per cycle, sine and cosine
``psa_mixer``      Two real samples times the complex      3,000    Free
                   NCO output
``psa_halfband``   23-tap halfband, decimation by 2        9,000    Free
``psa_farrow``     Cubic Lagrange interpolation at the     4,500    Point k leaves after y[t + k + 7] arrives
                   trigger fraction
``psa_cordic``     Vectoring CORDIC, 18 iterations         5,500    Free, one point per cycle
``psa_compare``    Reference capture and read, deviations  1,000    Free
``psa_recip``      1/n once per burst                      1,000    One value every 8 cycles
``psa_welford``    Mean and M2 update, bank control,       9,000    Fixed, W0 to W13 (section 4)
                   forwarding, readout
=================  ======================================  =======  =========================================

The common units are ``psa_apb_regs`` (2,500 cells, APB clock domain with
both crossings) and ``psa_results`` (2,000 cells, readout of both paths and
the AXI4-Stream port). A per-path module ``psa_path`` groups the units of one
path. SRAMs, clock gates and synchronizers are instantiated only through the
wrappers in the table below.

====================  ===========================================================
Wrapper               Contents
====================  ===========================================================
``psa_sram_256x32``   ``fakeram7_256x32``, instance ``u_macro``
``psa_sram_256x128``  ``fakeram_256x128``, instance ``u_macro``, no write mask
``psa_clock_gate``    ``ICGx2_ASAP7_75t_R`` (pins CLK, ENA, SE, GCLK), instance ``u_icg``
``psa_sync``          Three-flop level synchronizer
``psa_reset_sync``    Three-flop reset synchronizer
====================  ===========================================================

Both SRAM macros take ``clk``, ``ce_in``, ``we_in``, ``addr_in[7:0]`` and
``wd_in``, and their read data on ``rd_out`` is valid after the clock edge
that follows the access.

The layout scripts find objects by the instance names below. Pipeline
registers that are placed as slices have plain names ending in ``_q``.

===============  ===============================================================
Module           Instances
===============  ===============================================================
``pomelo_psa``   ``u_dig_if``, ``u_apb_regs``, ``u_results``, ``g_path[p].u_path``
``psa_path``     ``u_chan_sel``, ``u_window``, ``u_nco``, ``u_mixer``, ``u_halfband``,
                 ``u_farrow``, ``u_cordic``, ``u_compare``, ``u_recip``,
                 ``u_welford``, ``u_clock_gate``
``psa_welford``  ``g_bank[b].u_bank`` (``psa_sram_256x128``)
``psa_compare``  ``g_bank[b].u_bank`` (``psa_sram_256x32``)
===============  ===============================================================

2.1  Stream timing and fill
---------------------------

Time in the datapath is counted in lines. Line j is the port cycle
e - FILL + j, where e is the first port cycle in which the path's trigger
enable is 1 after an arm. The path enters its fill state in the port cycle
e - FILL, which is also the phase origin of its NCO. The equations of
section 3 index samples and triggers by line. Samples of port cycles before
line 0 have no influence on any result.

FILL is 8 port cycles. A window point k of a trigger on line t reads the
halfband outputs y[t + k + 4] to y[t + k + 7] (section 3.4), and y[c] reaches
back to sample 1 of line c - 11 (section 3.3). The earliest sample that a
window uses is therefore sample 1 of line t - 7. The first trigger that can
be accepted is on line FILL, and FILL must therefore be at least 7. It is set
to 8, one line more. Samples before line 0 are taken as zero in the
equations, and no window reaches them.

A tag travels with each point through the path. It holds a valid bit, a
reference bit, a last-point bit, the point index (10 bits) and the burst
number (12 bits), and it is delayed by the latency of each unit it passes.

===================
3  Number formats
===================

The formats below hold at all unit boundaries.

=================================  ==============================================
Quantity                           Format
=================================  ==============================================
Digitizer sample                   Signed 12 bits, sample 0 earlier in time
Trigger fraction f                 Unsigned 12 bits, fraction of one point period
NCO tuning word F                  Unsigned 32 bits, phase step per real sample
Mixer and halfband output          Signed 16 bits per component
Magnitude                          Unsigned 16 bits after CORDIC gain correction
Phase                              16 bits, full circle 2^16, wraps
Amplitude and phase deviation      Signed 16 bits
Mean                               Signed 16.4 (20 bits)
M2                                 Unsigned 42.2 (44 bits), units of 1/4 LSB^2
1/n                                Unsigned 0.18 (18 bits), for n of 2 or more
=================================  ==============================================

3.1  Rounding and saturation
----------------------------

Each rescale rounds to nearest with ties away from zero and then saturates.
The RTL is bit-exact against the reference model. The operators used in
this section are defined as follows::

    rnd(v, s) = (v + 2^(s-1)) >> s          for v >= 0
              = -((-v + 2^(s-1)) >> s)      for v < 0
    satS(v, B) = v clamped to [-2^(B-1), 2^(B-1) - 1]
    satU(v, B) = v clamped to [0, 2^B - 1]

3.2  NCO and mixer
------------------

Sample 0 of line j is mixed with phase P_j = 2 F j mod 2^32 and sample 1
with P_j + F mod 2^32, where F is the tuning word carried by the arm. The NCO
runs from line 0 without a break, and all bursts of a measurement are
measured against one continuous phase.

The top ten bits of a phase form theta = P[31:22], with quadrant
q = theta[9:8] and index i = theta[7:0]. The quarter-wave table holds 256
entries::

    S[k] = round(32767 * sin(2 pi (k + 0.5) / 1024)),   k = 0 to 255

Sine and cosine are read from the table as shown below.

=======  ==========  ==========
q        sine        cosine
=======  ==========  ==========
0        S[i]        S[255-i]
1        S[255-i]    -S[i]
2        -S[i]       -S[255-i]
3        -S[255-i]   S[i]
=======  ==========  ==========

The table is written by a committed generator into a package. For a check of
the generator, S[0] = 101, S[1] = 302, S[127] = 23099, S[128] = 23241,
S[254] = 32766 and S[255] = 32767, and the 256 entries sum to 5,340,196.

Each real sample x is mixed to one complex sample::

    I = satS(rnd(x * cos, 11), 16)
    Q = -satS(rnd(x * sin, 11), 16)

Because rnd is odd-symmetric and x * sin never equals -2^26, the form
satS(rnd(-x * sin, 11), 16) gives the same Q.

3.3  Halfband
-------------

The I and Q components are filtered separately. Let x0[c] and x1[c] be the
mixer outputs for samples 0 and 1 of line c, with values before line 0 taken
as zero. The decimated output of line c is::

    acc[c] = 65536 * x0[c-5] + sum over i = 0 to 11 of g_i * x1[c-i]
    y[c]   = satS(rnd(acc[c], 17), 16)

Tap g_i lies at offset o = 2i - 11 input samples from the centre and takes
the coefficient listed for that offset below (18-bit signed, scale 2^17).
Taps at even offsets other than the centre are zero. The centre tap is
65,536, one half, and all 23 taps sum to 2^17, so the DC gain is exactly 1.

=======  ===========
Offset   Coefficient
=======  ===========
±1       40,607
±3       -10,880
±5       4,124
±7       -1,378
±9       317
±11      -22
=======  ===========

3.4  Farrow aligner
-------------------

The I and Q components are interpolated separately. For a trigger accepted on
line t with fraction f, window point k uses b = t + 5 + k and the four outputs
ym = y[b-1], y0 = y[b], y1 = y[b+1] and y2 = y[b+2]. The fraction of the
burst's trigger is held for the whole burst::

    a3 = -ym + 3 y0 - 3 y1 + y2
    a2 = 3 ym - 6 y0 + 3 y1
    a1 = -2 ym - 3 y0 + 6 y1 - y2
    a0 = 6 y0
    t2 = a2 + rnd(a3 * f, 12)
    t1 = a1 + rnd(t2 * f, 12)
    t0 = a0 + rnd(t1 * f, 12)
    z  = satS(rnd(t0 * 10923, 16), 16)

The constant 10,923 is 2^16 / 6 rounded, which removes the factor of 6 of
the Lagrange coefficients. Its gain is 1 + 2^-15, so at a fraction of 0 an
input of magnitude 2^14 or more can leave one code larger (16,384 gives
16,385).

3.5  CORDIC
-----------

The CORDIC takes the aligned point (I, Q) and runs 18 vectoring iterations.
The shift is arithmetic (floor division by 2^i), and each iteration uses the
old X and Y::

    if I < 0:  X = -8 I,  Y = -8 Q,  Z = 2^19
    else:      X = 8 I,   Y = 8 Q,   Z = 0
    for i = 0 to 17:
        if Y >= 0:  X, Y, Z = X + (Y >>> i), Y - (X >>> i), Z + A[i]
        else:       X, Y, Z = X - (Y >>> i), Y + (X >>> i), Z - A[i]
    phase = rnd(Z, 4) mod 2^16
    mag   = satU(rnd(X * 39797, 19), 16)

The angle table holds A[i] = round(2^20 atan(2^-i) / 2 pi), with the full
circle at 2^20, as listed below.

=====  ========  =====  ======  =====  ====
i      A[i]      i      A[i]    i      A[i]
=====  ========  =====  ======  =====  ====
0      131,072   6      2,607   12     41
1      77,376    7      1,304   13     20
2      40,884    8      652     14     10
3      20,753    9      326     15     5
4      10,417    10     163     16     3
5      5,213     11     81      17     1
=====  ========  =====  ======  =====  ====

The gain of 18 iterations is K = 1.646760, and the correction 39,797 equals
2^19 / (8 K) rounded, which also removes the input scale of 8. X stays below
2^20 and Z within 21 bits signed.

3.6  Compare
------------

In the reference burst, point k stores its magnitude and phase as ref[k]. In a
measured burst, point k gives::

    amp_dev = satS(mag - ref_mag[k], 16)
    ph_dev  = (phase - ref_phase[k]) mod 2^16, read as signed

Reference points do not go on to the Welford unit.

3.7  Reciprocal
---------------

For n = 2 to 4,095, ``psa_recip`` delivers::

    r_n = floor((2^19 + n) / (2 n))

which is 2^18 / n rounded to nearest (no ties occur in this range). The
largest value, r_2, is 2^17 and fits 18 bits. A value must be ready each 8
cycles, the shortest window. 1/(n + 1) is therefore computed while burst n
runs, with at least 3 quotient bits per cycle or with two dividers on
alternate bursts.

3.8  Welford update
-------------------

Amplitude and phase are updated alike. With x = 16 dev (signed 16.4)::

    n = 1:   mean = x,  M2 = 0
    n >= 2:  d     = x - mean                              (21 bits)
             mean' = satS(mean + rnd(d * r_n, 18), 20)
             d2    = x - mean'
             M2'   = satU(M2 + rnd(d * d2, 6), 44)

Burst 1 loads the state without a multiply and without reading the bank,
because 1/1 is not representable as an 18-bit fraction. The shift of 6 turns
products in 1/256 LSB^2 into the 1/4 LSB^2 of M2. M2 keeps two fraction bits
because deviations of one LSB give terms of about a quarter LSB^2, which whole
units would round away. Once d * r_n falls below 2^17 in magnitude the mean
stops moving. The mean therefore drifts from the exact mean (4,095 bursts
alternating between -32,768 and +32,767, starting with -32,768, end at
-18.6 LSB against an exact -8.5 LSB). Results are compared bit for bit with
the reference model, never with exact statistics.

N deviations that span at most 65,535 LSB have M2 of at most
N x 65,535^2 / 4 LSB^2, which is N x 65,535^2 in quarter-LSB^2 units. For
N = 4,095 this is 17,587,354,341,375 = 2^44 - 4,831,703,041, and M2 cannot
saturate. Rounding in the recurrence moves M2 by far less than this margin,
and the same alternating bursts give M2 = 17,587,353,929,554. Because r_n is
at most one half, the new mean lies between the old mean and x, and d * d2 is
never negative. The saturation of the mean, the saturation of M2 and its
clamp at 0 therefore cannot be reached with legal inputs. They are kept for
bit-exactness with the model.

3.9  Saturation flag
--------------------

The block reports, for each path, whether a rescale saturated during the
measurement (pomelo-psa interface document, section 4.7). Each rescale of a
path is listed below with the range of its rounded value. A rescale whose
range lies inside its field cannot saturate and is not wired to the flag. Rescales that round without a clamp, such as the
Farrow steps t2, t1 and t0, the CORDIC phase and the phase deviation, which
wraps, are sized to hold their whole range.

=====================  =============================  =====================  =====
Rescale                Rounded value                  Range                  Wired
=====================  =============================  =====================  =====
Mixer I and Q          rnd(x * cos, 11), field 16     -32,767 to 32,767      No
Halfband y             rnd(acc, 17), field 16         -45,048 to 45,048      Yes
Farrow z               rnd(t0 * 10923, 16), field 16  -40,961 to 40,961      Yes
CORDIC magnitude       rnd(X * 39797, 19), field 16U  0 to 46,341            No
Amplitude deviation    mag - ref_mag, field 16        -46,341 to 46,341      Yes
Welford mean           mean + rnd(d * r_n, 18), 20    between mean and x     No
Welford M2             M2 + rnd(d * d2, 6), 44U       0 to 2^44 - 4.8e9      No
=====================  =============================  =====================  =====

The ranges that keep a rescale off the flag follow from its inputs. The
mixer's sample is at most 2,048 in magnitude and the table at most 32,767,
and 2,048 x 32,767 / 2^11 = 32,767 exactly. The CORDIC's X reaches
610,501 at most after 18 iterations, which scales to 46,341. The
Welford mean and M2 cannot saturate, for the reasons given in section 3.8.
The halfband's taps sum in magnitude to 180,192, about 1.375 times 2^17, so
a full-scale input with the signs of the taps gives up to 45,048. The
Farrow's Lagrange weights sum in magnitude to 1.25 at a fraction of one
half, which gives up to 40,961, and at a fraction of 0 its gain is
1 + 2^-15 (section 3.4). The amplitude
deviation spans the difference of two magnitudes of 0 to 46,341, and
magnitudes above 32,767 need both components large, which the halfband's
overshoot provides.

A saturation counts for a point as follows. The halfband flag belongs to an
output y[c] and is not qualified. A point reads y[b - 1] to y[b + 2], so the
aligner keeps the flags of the three outputs before the current one and
counts their OR when the point's valid bit leaves its look-ahead delay. The
aligner's own flag and the deviation's flag are qualified by the valid bit of
their stage, and the deviation's flag by a measured point only, since
reference points stop before the subtraction. The aligner's two flags and
the deviation's flag set the path's flag in the window unit. It takes them
only while the path measures (from the end of its fill until its last
trigger window ends) and drains (until the Welford unit has taken the last
point of burst N), because the gated datapath holds its last outputs while
the path is idle and shows them in the first fill cycle of the next arm,
before the clear reaches it. The drain ends after the last point's flags,
since the last point leaves the compare unit before the Welford unit takes
it. An abort ends both, so the saturations of points still in the datapath
are dropped.

The latest flag is the deviation's. The tag of point k of a trigger accepted
in port cycle t meets the samples of line t + k at the mixer in cycle
t + k + 3. The mixer (2), the halfband (5), the aligner (17, of which 7 wait
for the look-ahead to y[b + 2]), the CORDIC (20) and the compare unit (6)
bring its deviation flag out at cycle t + k + 53. The path's flag is set one cycle later, so a
snapshot taken in core cycle t + k + 54 or later holds it. The arm clears the
flag in the cycle in which the core accepts it, with the other status
fields, and a core reset clears it at edge 4 of the reset.

The packet's header carries the flag as bit 16 (pomelo-psa interface
document, section 5.2). The results unit copies it, with W, N and
MISSED, at the edge at which it grants the port to a requesting path, that
is, in a cycle in which the port is free and the path's registered request
is 1. The window raises its request only in state STREAM, which it enters
from DRAIN once the last point of burst N has been seen and the datapath is
idle, and the request reaches the results unit one cycle later. The window
states in which the flag can change are listed below.

=========  =====================================================
State      Flag
=========  =====================================================
IDLE       Cleared by an accepted arm, which only IDLE takes
FILL       Kept
RUN        Set by a saturation of a point
DRAIN      Set by a saturation of a point
STREAM     Kept. An abort goes to IDLE and keeps the flag
SEND       Kept
=========  =====================================================

A core reset clears the flag and frees the port at edge 4 of the reset. At
the grant the window has been in STREAM for at least one cycle, and it stays
in STREAM and SEND until its packet has gone, so no saturation of the
measurement reaches the flag after the grant, and the header's bit equals
the flag that a STATUS read showing done 1 returns.

The grant is a proposal. The window takes it by going from STREAM to SEND,
and the results unit offers the header only after it has seen SEND. An
abort in STREAM before the window takes the grant sends the window to IDLE
and drops its request, and the results unit then withdraws the grant. A
header copied from an aborted measurement is therefore never offered, and
the next grant copies the header again.

======================
4  Welford recurrence
======================

The state of point p is one 128-bit word (section 5). Windows of 8 points can
follow each other without a gap, and the next update of a point can read its
state 8 cycles after the previous update read it. The new mean is complete 7
cycles after the read and the new M2 only 12 cycles after it. The state is
therefore forwarded between updates in flight.

4.1  Stages
-----------

The pipeline has the fixed stages below. Stage Wk of an update whose read
starts in cycle r falls in cycle r + k.

=========  ==================================================================
Stage      Work
=========  ==================================================================
W0         Address and chip enable at bank p[1:0], which reads at the edge
           ending W0
W1         Bank data registered
W2         Operand select, d = x - mean
W3 to W5   d times r_n
W6         Round, add, saturate, giving the new mean
W7         d2 = x - new mean
W8 to W10  d times d2
W11        Round, add to M2, saturate, giving the new M2
W12        New word registered
W13        Write to the bank, or into the bank's write queue
=========  ==================================================================

4.2  Forwarding
---------------

Two updates of one point start their reads D >= 8 cycles apart, and any
distance from 8 upwards occurs (a window length plus a gap). The rule is that
each field carried by an update is replaced, before the stage that consumes
it, by any newer value of the same point, wherever that value is held: in a
later stage, in a write queue, or in a bank write in that cycle. The compares
are placed as follows:

* W1 compares with the bank write of its cycle, direct or drained from the
  queue, and replaces the whole word. W0 needs no compare, because a bank is
  not read and written in one cycle, and the data it reads already holds
  every earlier write.
* W2 selects from W10 and W11 (mean only), from W12 and W13 (whole word) and
  from the bank's write queue, including an entry that is written to the bank
  in that cycle, and takes the newest value of the point.
* W3 and W4 take the M2 of an older update that reaches W12 while they hold
  the point, because that M2 was not complete when they passed W2.
* No later stage can match, and none carries a compare.

The sources for each distance are listed below. Only the mean is read in W2
and used again in W6. No older update can change it after W2, and a mean
taken in W2 is final.

========  ========================================  ============================
D         Mean                                      M2
========  ========================================  ============================
8         W10 of the older update, in W2            W12, taken in W4
9         W11, in W2                                W12, taken in W3
10        W12, in W2                                as the mean
11        W13, in W2                                as the mean
12        Bank write, in W1, or the queue in W2     as the mean
13        The write waits behind this read.         as the mean
          Drain in W1, or the queue in W2
14 up     Bank, drain in W1, or the queue in W2     as the mean
========  ========================================  ============================

4.3  Write distance and queues
------------------------------

The write is placed 13 cycles after the read. Inside a window, point p is
written in the cycle in which point p + 13 is read, and that point lies in
bank p + 1 modulo 4. A write therefore meets no read inside a window. A
distance of 12, the earliest at which the word is ready, is a multiple of the
four-way interleave and would meet a read on each write. Meets happen only
where a window ends or a gap falls.

Reads keep their fixed slots. A write that meets a read of its bank waits in
that bank's write queue, and the queue drains one entry in each later cycle
in which the bank is not read. Writes to one bank leave in the order they
arrive. A W13 write goes straight to the bank only when the queue is empty.
Because no bank is read in more than two consecutive cycles, an entry
waits at most two cycles.

Two entries per queue are planned. The queue depth of the RTL is the deepest
queue reported by the model's sweep over all W from 8 to 1,024 and all gaps
from 0 to 16 cycles, with further runs whose gaps change from burst to burst.
The sweep also checks that each update sees the state a sequential Welford
computation would give it. With constant gaps the queue compare of W2 never
matches, and only changing gaps (for example W = 9 with gaps of 2 and then 1)
leave a write queued while the next update of its point is in W2. The measured depth is kept in
the run record "Welford pipeline sweep" in runs/.

The results readout reads the state banks through the same bank ports, only
while the path has no update in flight, and it cannot meet an update.

================
5  SRAM banking
================

Each path has four state banks and four reference banks, as listed below.

============  ====================  =========  ==========  ==========  =========
Banks         Wrapper               Words      Bank        Address     Per path
============  ====================  =========  ==========  ==========  =========
State         ``psa_sram_256x128``  256 x 128  p[1:0]      p[9:2]      4
Reference     ``psa_sram_256x32``   256 x 32   p[9:8]      p[7:0]      4
============  ====================  =========  ==========  ==========  =========

Consecutive points use different state banks, which gives the interleave of
section 4. A reference bank needs one access per cycle (a write in the
reference burst, a read in measured bursts), so one reference bank is enabled
at a time. The words are laid out as follows.

===========  =========  ====================
Word         Bits       Field
===========  =========  ====================
State        19:0       Amplitude mean
State        63:20      Amplitude M2
State        83:64      Phase mean
State        127:84     Phase M2
Reference    15:0       Magnitude
Reference    31:16      Phase
===========  =========  ====================

The SRAM contents are not initialized and survive both resets. Burst 1
loads each state word without reading it, and the reference burst writes
each reference word before it is read.

========================
6  Registers and results
========================

The APB register file holds the ID register and, for each path, the
configuration (channel, tuning word, W, N), the control bits (arm, abort) and
the status (busy, reference done, done, core in reset, saturated, measured
bursts, missed triggers). An arm carries the whole configuration into the
core, which keeps it for the measurement. Status comes back as whole snapshots.
The map, the fields and the outcome of each access are given in the
pomelo-psa interface document, section 4.

Each completed measurement gives one packet on the results port. It opens
with a header beat that holds a fixed marker, the path, W, N, the saturation
flag and the missed triggers, and continues with two beats per point, the
amplitude half and the phase half of the point's state word. The paths are served in turn, one whole
packet at a time, and a path reports done when the last beat of its packet
has been accepted. The layout is given in the pomelo-psa interface document,
section 5.

==========================
7  Clocks and crossings
==========================

The block has two clocks, listed below. They are asynchronous to each other.

============  ==============  ==========  ===============================================
Clock         Port            Period      Domain
============  ==============  ==========  ===============================================
core_clk      ``clk_i``       714 ps      Datapath, SRAMs, digitizer and results ports
apb_clk       ``apb_pclk_i``  10 ns       APB register file, APB side of the crossings
============  ==============  ==========  ===============================================

Configuration crosses into the core as held data with a request, and status
crosses back the same way. Both use four-phase handshakes whose request and
acknowledge pass through ``psa_sync``. The raw reset pins go only to
``psa_reset_sync`` and to the synchronizers that carry each reset into the
other domain. Held data and reset pins must reach their first flops within
one core period of the speed grade in both directions (714 ps, or 666 ps at
1.5 GHz), because a request takes at least two receiving edges to cross.
Into the APB side that bound is far inside the 10 ns that the APB clock
would allow, and it keeps the wires of both directions alike.

=============
8  Resets
=============

``rst_ni`` resets the core domain and ``apb_presetn_i`` the APB domain. Both
are active low and asynchronous at the pins. The ASAP7 scan flip-flops have
no asynchronous reset, so ``psa_reset_sync`` samples each pin with three
flip-flops of its own clock and the reset acts synchronously. Both clocks
must run while a reset is applied.

Only control, valid and handshake flip-flops are reset. Datapath registers
are not, because a valid bit qualifies them and a reset gate on each of about
16,000 flip-flops would cost a cell per flip-flop and a gate level per stage.
Each handshake end is reset by its own domain's reset or by the other
domain's reset seen through a three-flop synchronizer. Both ends then return
to idle together, and no spurious event is seen.

8.1  What each reset does
-------------------------

Each reset alone has the effect below. The port-level details, including
accesses during and just after each reset, are in the pomelo-psa interface
document, section 6.

=================  ===========================================================
Reset              Effect
=================  ===========================================================
``rst_ni``         Both paths stop, their port outputs go idle, and a packet
                   in progress ends without its last beat. Core status
                   returns to idle with all counts 0. SRAM
                   contents and the APB configuration registers are kept. The
                   APB side reports the core in reset and refuses arm and
                   abort until the reset has ended.
``apb_presetn_i``  The APB registers return to their reset values. The core
                   aborts each path as for an abort command, so a packet that
                   has started completes. SRAM contents are kept.
Both               The block returns to idle with default registers. SRAM
                   contents are kept.
=================  ===========================================================

8.2  Synchronizer latency
-------------------------

Let edge 1 be the first rising edge of a domain's clock at which the reset
pin is sampled at its new level. The synchronizer output changes after edge
3. At edge 4 the flip-flops under reset take their reset values, and after a
release edge 4 is the first edge at which the domain acts on its inputs.
Outputs that have a reset value come from reset flip-flops and follow the
reset pin of their domain at edge 4. The other domain sees the
reset through one more three-flop synchronizer and acts on it within 5 APB
periods (50 ns) of the pin change.

8.3  Minimum length
-------------------

A reset must last until both ends of each crossing have been reset and the
idle levels have passed the synchronizers. If it ended sooner, the end that
is released first could still see a request level from the other end,
raised before that end was reset, and act on it after the reset. The slowest
step is the APB clock in either direction, as listed below.

=================================================  ===========
Item                                               APB periods
=================================================  ===========
First APB edge that samples the pin                1
Three-flop reset synchronizer to the APB end       3
Idle level through the other end's ``psa_sync``    1
(3 core cycles, rounded up)
Need                                               5 (50 ns)
Margin for a metastable first flop and for a       3
synchronizer chained through the other domain
Minimum length                                     8 (80 ns)
=================================================  ===========

Both ``rst_ni`` and ``apb_presetn_i`` must therefore be held low for at least
80 ns, which is 8 APB periods or 113 core cycles. The core pipelines need no
more. All valid and control flip-flops are reset in parallel, and the path
clock gate passes the clock during reset (section 9.2), so one core edge with
the reset applied clears a pipeline of any depth. The core domain alone needs
4 core cycles (2.9 ns).

=======================================
9  Modes, scan and clock gating
=======================================

The block has two modes. In ``func`` (``scan_en_i`` = 0) it runs at the
clocks of section 7. In ``shift`` (``scan_en_i`` = 1) both clock ports carry
the 100 MHz shift clock under the same clock names, core_clk and apb_clk.

9.1  Scan
---------

All flip-flops are scan flip-flops. The chains are listed below. No chain
crosses a clock domain, and the core chains differ in length by at most one
flip-flop.

======================  ================  ==========================================
Chains                  Clock             Flip-flops per chain (planned estimate)
======================  ================  ==========================================
0 to 14                 core_clk          About 1,030, of about 15,500 in the domain
15                      apb_clk           About 500
======================  ================  ==========================================

Chain c runs from ``scan_in_i[c]`` to ``scan_out_o[c]``. The scan outputs are
gated by ``scan_en_i`` and are 0 in ``func`` mode. The SRAMs are
not in the chains.

The chains are stitched by placement, before the clock tree exists. Once the
tree is built, the core_clk flip-flops are dealt out again among chains 0
to 14 in the order of the tree, because a shift path between two leaves
needs hold buffers at the fast corner for the on-chip variation of the
clock paths below their last common cell. The tree is walked depth first
from ``clk_i`` through its buffers and clock gates, and at each net the
nearest leaf or subtree is taken next, so that the flip-flops of one leaf,
and the leaves of one parent, are consecutive. Within a leaf the flip-flops
are taken nearest first. The sequence is cut into 15 chains that differ in
length by at most one flip-flop, and each part goes to the chain whose ports
give the shortest wire to its first and last flip-flop. The stages of a
synchronizer stay together and in order in one chain, and no chain ends on
a first stage. Chain 15 keeps its flip-flops and its first and last
flip-flop, and is put in order by leaf.

9.2  Clock gating
-----------------

Each path has one ``psa_clock_gate`` at the root of its datapath subtree. Its
enable is the path's activity or the synchronized core reset, to let a reset
reach the registers behind the gate. Its test enable is ``scan_en_i``, and all
gates pass the clock in ``shift``. Synthesis infers further gates for
register banks with enables, with the same test enable.

The gate passes a rising edge of core_clk when, in the cycle that the edge
ends, the path is active (its window is not in IDLE), the synchronized core
reset is 1 or ``scan_en_i`` is 1. At every other edge it is closed, and the
path's gated clock must not rise. The window becomes active at the edge at
which it takes an accepted arm, and idle at the edge at which it takes an
abort or the sent flag of its packet's last beat. Behind a closed gate the
datapath, the reciprocal unit and the eight SRAMs of the path hold their
state, while the window and the results unit run on core_clk. The gate in
each state of a path is listed below, with edges counted in core_clk.

===============================================  ===========================================
State of the path                                Gate
===============================================  ===========================================
Idle: before the first arm, after done, after    Closed
an abort or a reset
Fill, from the edge after the arm is taken       Open. The first gated edge clears the
                                                 valid bits
Reference burst, measured bursts, drain          Open
Waiting for the results port, sending the        Open. The readout reads the state banks
packet
Last beat transferred at edge E                  Open up to E + 1, closed from E + 2,
                                                 because the window takes the sent flag
                                                 at E + 1
Abort taken at edge A (an abort command, or an   Open up to A, closed from A + 1
APB reset seen through its synchronizer)
Core reset                                       Open from edge 4 after ``rst_ni`` falls,
                                                 closed from edge 4 after it rises
                                                 (section 8.2)
``shift``                                        Open
===============================================  ===========================================

At the ports these rules give the times below, in which the gated clock of
a path must not rise while ``scan_en_i`` is 0. The core cannot take an arm
before its setup phase on APB, so each time runs until the setup phase of
the path's next arm. A refused arm leaves the path as it was.

* From edge 4 after ``rst_ni`` rises.
* From the second edge after the edge at which the last beat of the path's
  packet is transferred.
* From the completion of an abort of the path with ``apb_pslverr_o`` = 0,
  if no beat of the path has been offered since its arm. A path that the
  abort does not stop offers its header within 4 edges of taking it, and the
  acknowledge takes at least three APB edges to return.
* From 12 edges after ``apb_presetn_i`` falls, if no beat of the path has
  been offered since its arm. The window takes the reset's abort at edge 4
  after the pin falls, and a path that goes on to send offers its header by
  edge 8.

A checker bound to the design holds both path gates to these times in
every run of a second build of the testbench. It reads only the ports of
``pomelo_psa`` and the pins of the gate cells, so it also runs on a flat
netlist.

==============
10  Floorplan
==============

10.1  Outline
-------------

The core is a 2:1 rectangle with its long edges north and south, at 62%
starting utilization (cells, taps and macros over the core). It is sized as
follows:

* Macros: 8 x 8.36 x 42 um^2 = 2,809 um^2 of reference banks and
  8 x 16.72 x 84 um^2 = 11,236 um^2 of state banks, 14,045 um^2 in all.
* Standard cells: the 82,100 planned cells and about 4,000 repair buffers,
  clock buffers and taps, at an average of 0.18 um^2 per cell with scan
  flip-flops, give about 15,500 um^2.
* Core: (14,045 + 15,500) / 0.62 = 47,650 um^2. At 2:1 the height is
  (47,650 / 2)^0.5 = 154.4 um.

The core was planned at about 310 x 155 um (574 rows of 0.27 um). At RTL
freeze it was fixed from the first synthesis (87,703 cells, 13,313 um^2 of
standard cells, with plain flip-flops) and 270 um^2 of taps and end caps:
(14,045 + 13,313 + 270) / 0.62 = 44,561 um^2, which on sides that are
multiples of 2.16 um gives a core of 298.08 x 149.04 um (552 rows) at 62.2%
and a die of 302.40 x 153.36 um. The scan flip-flops, the clock tree,
repair and the spare cells add about 6 points after the freeze (68.7% in
release 1.5's run of record, S22), which the density rule of section 10.3
holds region by region.

10.2  Macros
------------

A state bank (16.72 x 84 um) is taller than half of the core, so the state
banks of the two paths cannot share an x range. In the first arrangement they
stood in a south and a north row, staggered, and every space between them was
closed on three sides by banks. The logic there could be reached only across
banks on M5 to M7, where the banks' supply stacks need the same tracks, and
global routing overflowed at the pockets' mouths.

All 16 banks therefore stand in one row across the middle of the core. The
state banks span y = 34.66 to 118.66 um and the reference columns to
118.90 um, which leaves bands of 31.4 um (south) and 31.2 um (north) of rows
along the long edges. A reference bank (8.36 x 42 um) is half as tall,
so each reference column holds path 0's bank of one index at the bottom and
path 1's bank of the same index above it, 0.24 um apart. That gap puts the
supply lines of every bank on one lattice of 0.768 um (section 11.2). Each
macro has its pins on one vertical edge on M4 and blocks M1 to M4 only, with
its read pins at its foot (``rd_out`` in y = 0 to 36.6 um of a state bank),
its write pins above them, and address, enables and clock at its head. Banks
are placed in face-to-face pairs, MY on the west and R0 on the east, with
their pins across an 8 um channel. Neighbouring pairs stand back to back,
0.12 um apart.

The abstracts also allow MX and R180, and path 1's banks mirrored about the
x axis would read towards path 1's band. That was built in run 13 and not
kept. With the supply lines on the lattice, every pin of a mirrored bank
lies midway between two M4 tracks, and the router found no access to 1,368
of them. With the pins on the tracks instead, path 1's write and address
pins face the south band, and global routing overflowed by 1,020 tracks
along the bands beside the middle pairs, against 476 with every read pin at
the foot. Every bank therefore reads to the south, in R0 or MY.

A reference pair draws 12 mW at the specification's 3 mW a bank, and 24 mW
as the sign-off counts it (section 11.2), in 25 um of the row: 1.7 times
the power of a state pair for its width at the specification's power, and
2.2 times as the sign-off counts it.
The two reference pairs therefore stand apart, each between two state pairs.
Back to back with their neighbours, they share those banks' supply straps
(section 11.2). The pairs stand as follows, from west to east.

=====================  ===================  =========================================
Pair                   x (um)               Banks
=====================  ===================  =========================================
State pair 1           75.82 to 117.27      Path 0 state banks 0 and 1
Reference pair A       117.40 to 142.12     Reference banks 0 and 1 of both paths
State pair 2           142.24 to 183.69     Path 1 state banks 0 and 1
Reference pair B       183.82 to 208.54     Reference banks 2 and 3 of both paths
State pair 3           208.66 to 250.11     Path 0 state banks 2 and 3
State pair 4           250.24 to 291.69     Path 1 state banks 2 and 3
=====================  ===================  =========================================

The row ends 8.55 um from the east core edge. That east column is kept free
of logic by a soft blockage, so that it serves as a routing channel between
the bands and as the way in for the results pins that face it.

10.3  Regions
-------------

Path 0 occupies the south half and path 1 the north half, and data flows from
west to east. Every region that holds logic has a channel to its data source
and sink that crosses no bank: the bands join the west region along their
whole height, each pin channel opens into both bands, and the east column
joins the bands at the east edge. Each region is held to at most 65% cell
density at placement with the scan flip-flops in, to leave room for slices,
repair and the clock tree where the logic is.

The regions and their planned content are listed below. The cell areas are
those of a placement of this floorplan (run 09, scan flip-flops included),
and the row areas exclude the rows that the 1.08 um halo round every bank
removes.

=======================  ==================  ==============================================  ========  =======
Region                   x (um)              Content                                         Cells     Rows
                                                                                             (um^2)    (um^2)
=======================  ==================  ==============================================  ========  =======
Port column              2.16 to 8.16        ``psa_dig_if``, within 10 um of the pins           150       894
West region              8.16 to 75.82       Both paths' selector, window, NCO, mixer,        5,700     9,990
                                             halfband and most of the Farrow aligner, the
                                             APB file under the north edge
South band               75.82 to 300.24     Path 0's CORDIC, compare, reciprocal and         4,100     7,080
                         (y 2.16 to 33.58)   Welford core, ``psa_results`` at the east end
North band               75.82 to 300.24     The same units of path 1                         4,200     7,060
                         y 119.98 to 151.2
Pin channels             6 channels, 5.84    Each pair's bank interface logic, and logic      1,600     2,940
                         um of rows each     for which the bands have no room
East column              292.77 to 300.24    Routing and repair buffers only                      0       630
                         (beside the row)
=======================  ==================  ==============================================  ========  =======

The rows outside the east column hold 27,960 um^2 and the cells about
15,800 um^2 at placement, 57% on average, so the pin channels must take a
share of the logic: without them the average would be 63%, with no room
left for the stretches that draw more than their share. The scripted
slices keep out of the channels, which leaves them for the banks' interface
logic and the buses to the pins. The density check also takes every band in
stretches of one pair's width and every channel alone, so that no stretch
hides behind the average of its band.

The Welford core of each path spans its band under all four of its banks,
because consecutive points use different banks (section 5) and each bank's
interface logic lies in its pin channel. Path 1's results words reach
``psa_results`` in the south-east through the east column or a pin channel,
not across a bank.

10.4  Pins
----------

The pins are placed on the edges below.

=======  ============================================  =====  =============
Edge     Ports                                         Pins   Layer
=======  ============================================  =====  =============
West     ``dig_``, by channel, channel 0 south          152   M4
East     ``res_``, in y 6.2 to 63.2 um                   68   M4
North    ``clk_i``, resets, ``apb_``, ``scan_``         118   M5
=======  ============================================  =====  =============

The west edge holds 152 pins in 149 um, about 1 um apart. The digitizer pin
order is given in the pomelo-psa interface document, section 1.1, and went
to the chip team at RTL freeze, when the pins were placed for the first
arrangement. They stay where they were: the results pins below y = 34.7 um
face the south band, where ``psa_results`` lies, and the 34 above it face the
east column, which is kept free of logic. ``clk_i`` enters
at the middle of the north edge, and the APB pins lie above the APB file.

10.5  Layers and slices
-----------------------

Signals use M1 to M7, and power uses M8 and M9. The slice placement script
places the ``_q`` pipeline registers of ``psa_nco``, ``psa_mixer``,
``psa_halfband``, ``psa_farrow``, ``psa_cordic`` and ``psa_welford`` as bit
slices, in bit order from south to north within each path, and marks them
fixed. The tag, valid and trigger fraction pipes and the Welford unit's bank
ports, held words and write queues are left to the placer, because their
bits do not line up with the data bits and because the bank interface lies in
the pin channels, which the slices keep out of. The saturation flags of
section 3.9 are left to the placer as well, and those of the halfband and
the aligner are named outside the ``_q`` pattern so that the slice script
does not take them. A register wider than the 116 rows of a band (the
Welford unit's 128-bit words) takes two bits to a row. The placer puts the
remaining logic around the slices, with its routability rounds at their
default strength (section 15.3). After routing, each scripted register
must lie within 1 um of its scripted site, as measured by the project's
slice check.

===============================
11  Clock tree and power grid
===============================

11.1  Clock tree
----------------

The tree is built from ``clk_i`` by the tree builder, over the registers,
the inferred clock gates and the two path clock gates. Each path's gate (the
SLVT ICGx3 in place of the wrapper's RVT cell) stands at the centre of its
path's registers (about 8,440), so that its subtree is balanced by
construction across the path's datapath. Its output also drives the path's eight banks,
through a branch buffer beside the gate and one buffer for each pair, which
are added after the tree so that the builder does not balance the banks
against the registers. The builder starts each gated net with a root
buffer of its largest size and drives every leaf with a ``BUFx12`` at
least. A root buffer that drives only flip-flops, eight or fewer, and a
leaf buffer that drives twelve or fewer, is then taken down to the smallest
buffer that keeps their arrival within 2 ps of the built tree's. Where none
does, a leaf stays as built, and so does a root over a port register or a
register that drives a bank input, while any other root takes the buffer
that comes nearest (section 15.4). The targets below apply at all corners.

=====================================  ==============================================
Target                                 Value
=====================================  ==============================================
Skew of ``dig_`` and ``res_`` port     Within 15 ps of their mean arrival, half of
registers                              the sign-off limit of 30 ps
SRAM clock pins                        At least 40 ps ahead of their interface
                                       registers at FF, planned at 50 ps (estimate)
=====================================  ==============================================

The port registers lie 300 um apart, at the west edge and in the south-east,
but both groups are about 150 um in x from the root, where matched branches
can balance them.

The depth of the tree follows from its sinks. A leaf buffer drives up to 24
registers, which keeps the slew at a register under 60 ps at TT, so the
registers of a path need 352 leaves. With up to eight loads a level, as the
builder sizes its BUFx12 to BUFx24 levels, 352 leaves take three levels
above them, and the spans of a path's registers (about 300 by 75 um) add
about two repeaters. Above the gate stand the root and one level, so the
path registers lie about nine levels from the port. The 649 inferred gates
and their registers are balanced against them. At 30 to 35 ps
a level at SS, with the wire of each level, the tree is expected at about
290 ps at SS and about two thirds of that, 195 ps, at FF. The table gives
the late arrival at the registers, with the constraints' clock driver and
derates and the sign-off's extracted parasitics, as
``scripts/clock_tree_report.tcl`` reads it.

=====================================  ============  ============  ============
Insertion at the registers             Levels        SS (ps)       FF (ps)
=====================================  ============  ============  ============
Expected                               9             290           195
Run 11 (release 1.0)                   10 to 12      339 (mean)    216 (mean)
Run 15                                 9 to 10       295 (mean),   199 (mean),
                                                     282 to 311    185 to 209
=====================================  ============  ============  ============

Copies of the path gate were tried in run 15, one for each cluster of 24,
192 or 384 registers and one for all of a path's registers beside the
original for the banks. Copies for clusters let the configuration
registers and the datapath share the tree down to the copies, and took it
to 7 or 8 levels and 274 to 299 ps at SS. But they parted neighbouring
pipeline stages, whose short paths then needed 4,400 to 9,500 hold buffers
against about 2,300 with the whole gate, and missed hold at FF by up to
5.4 ps before repair. With either kind of copy the equivalence of the
layout with the RTL was left without an answer, and the sign-off's rtl
check left registers unpaired. The gate is therefore kept whole. The
configuration registers reach the datapath over paths that share only the
first levels, and these paths carry the on-chip variation of the rest of
the tree (section 12).

The SRAM clock advance is derived as follows, with the SRAM figures of section
12, which are estimates. The SRAM input hold of 55 ps plus the hold
uncertainty of 8 ps must be covered at FF,
where the fastest scan flip-flop launches in about 23 ps. Taking the SRAM
clock from the tree ahead of the interface registers covers the remaining
63 - 23 = 40 ps by skew rather than by delay buffers. At SS the same branch
difference grows with the cell delays, about 1.8 times, to about 90 ps. The write path pays it and keeps
714 - 21 - 55 - 90 - 53 - 20 - 26 = 449 ps for wire and buffers (period,
uncertainty, SRAM setup, advance, clock to Q, clock OCV, and 5% OCV on the
data path). The read path gains it and keeps
714 - 21 - 240 + 90 - 24 - 32 - 24 = 463 ps after the 240 ps read.

Branched off the gate's output, the banks are clocked at 122 to 135 ps at
FF and 185 to 198 ps at SS, and the registers at 182 to 207 and 277 to
310 ps (run 15, on the flow's extraction). The lead of about 60 ps at FF covers the 40 ps needed,
and at SS the lead of about 100 ps leaves the write path
449 - (100 - 90) = 439 ps.

11.2  Power grid and IR drop
----------------------------

Static IR drop must stay within 3% of the supply on each rail, which is
21 mV at 0.7 V in the typical corner. The block is flat, and the whole budget
belongs to this level. The grid is built as follows.

=====================  ============================================================
Part                   Construction
=====================  ============================================================
Rails                  M1 and M2 followpins, 0.018 um, on every row boundary
M9 straps              North to south, 1.6 um wide, 5.4 um apart for each net,
                       VDD and VSS 2.7 um apart, over the whole core
Rail stacks            M2 to M9 at every crossing of a rail with an M9 strap of its
                       net, two cuts wide (0.114 um cut pitch) on every via layer
Rail ends              M2 of a rail lengthened into the halo wherever an M9 strap
                       of its net covers less than 0.3 um of the rail's end
M8 over the rows       One strap over every rail, of the rail's net, 0.22 um wide,
                       so 0.05 um from the straps of the rails beside it
M8 over the banks      One strap over every supply line of a bank, of the line's
                       net, 0.30 um wide, reaching 0.2 um past the bank
Bank stacks            M9 to every M4 supply line of every bank, at each M9 strap
                       of the line's net that crosses the bank, up to six cuts
                       wide on every via layer
Bank edge vias         M8 to M9 wherever a bank's M8 strap crosses a whole M9
                       strap of its net that has no stack, at the bank's edges
Halo spines            M8, up to 0.4 um wide, in the halo at each bank's pin
                       edge, joining the bank's M8 straps of one net to the M8
                       straps of the channel's rails: VSS beside a bank whose
                       pins face east, VDD beside one whose pins face west
Feed                   Bumps on a 40 um array, VDD and VSS alternating as on a
                       chessboard, centred on the core. Every bump whose 16 um
                       pad lies wholly over the core feeds the M9 straps of its
                       net under it: 8 x 4 bumps, 16 of each net.
=====================  ============================================================

M8 runs in the direction of the rails and of the banks' supply lines, so a
stack passes M8 exactly above its own line. A wide M8 strap would cover lines
of the other net and cut their stacks off, which left the first grid with
almost no M8 (run 08). Each M8 strap therefore lies over a line of its own
net and is joined to every M9 strap that crosses it by that line's stacks.
M8 then carries current across the M9 straps, of which only those under a
bump are fed directly. Every bank supply line draws current, so every line
gets stacks. A reference bank is crossed by only one or two M9 straps of each
net, and its M8 straps join those of the state bank that stands back to back
with it (section 10.2), whose lines lie on the same 0.768 um lattice.

Banks that stand back to back share their M8 straps, so the row forms
islands of bank M8, each a state bank and a reference column (17 to 26 um
wide) or, between state pairs 3 and 4, two state banks (33.6 um). The rails' M8 follows the rows (0.54 um) and
the banks' M8 their lines (0.768 um), so an island meets the rest of the
grid only through the M9 straps that cross it. Three things decide how an
island is fed. A strap at the edge of a bank crosses the bank's M8 beyond
its lines and gets no stack, so it gets a via of its own there. A spine in
the halo joins one net of the island to the channel beside it, whose rail
straps meet every M9 strap over the channel. And the bumps: with the 40 um
array, every island but the one of state bank 1 of path 0 and the west
reference column of path 0 and 1 (x = 100.6 to 125.8 um) has a bump of each
net over one of its straps. That island drew both nets' current down its
straps from the bands, 20 to 40 um away, which gave the worst drops of the
row, 34 mV on VDD and 33 mV on VSS, before the edge vias and spines
(run 10).

The stacks take routing tracks. A rail stack is about 0.2 um wide on M3 to
M7, and one stands under every M9 strap, so about 7% of the vertical tracks
of M3, M5 and M7 are taken, and the horizontal tracks at the rails are
crossed every 2.7 um. A second cut halves the stack's resistance (from 81 to
40 ohm over seven via layers), and a third would take another track on each
layer for a saving of 0.1 mV. The bank stacks take up to six cuts, since no
signal needs the tracks over the banks. Six is the most for which the
stack's pads on M7 stay within the deck's 0.64 um across a vertical layer
(M7.W.2); twelve broke that rule. Their M5 pads, 0.62 um across, exceed the
0.48 um of M5.W.2, which the platform's own grids break too and which
sign-off does not judge.

The kit's generated V5 via holds M5 to its minimum width of 0.024 um, which
leaves room for one cut in a stack's 0.054 um high pads whatever the cut
pitch. The grid therefore leaves that via rule out and arrays the kit's
fixed V5 via instead, so that V5 has as many cuts as the other layers of
the stack. In a rail stack the two V5 cuts (0.024 x 0.032 um) stand 0.09 um
apart, against the 0.033 um of V5.S.1-2-3, with 0.011 um of M5 and M6 above
and below them (V5.M5.EN.1), in pads of 0.16 x 0.054 um.

Where the edge of an M9 strap lies just past the end of a row, it covers too
little of the rail for a stack. In the channel of reference pair B the VSS
strap at x = 191.7 to 193.3 um covers the last 0.044 um of the rails, and
the generator left out its 156 stacks there. In the channel of state pair 3
the VDD strap at x = 232.2 to 233.8 um covers 0.098 um, and its 156 stacks
there had one cut on every layer. Such a rail is lengthened on M2 into the
halo, at least 0.2 um short of the bank, until 0.3 um of it lies under the
strap, and its stack is drawn there with two cuts. The grid script then
holds every crossing of a rail with an M9 strap of its net to a stack of
two cuts on each via layer, and stops the flow where one is missing.

The drop is derived below with the sign-off's sheet and cut resistances
(0.401 ohm a square on M8 and M9, 17.2 to 6.3 ohm a cut).

* Load. The workload run gives the cells 76 mW. The banks draw their own
  Liberty power of about 3 mW each and the specification's 3 mW per 256x32
  and 6 mW per 256x128 on top, 120 mW for the 16 banks as the sign-off
  counts them (estimate). In all 195 mW, or 279 mA on each rail.
* Mesh. M9 gives 0.401 x 5.4 / 1.6 = 1.35 ohm a square north to south, and
  the M8 straps 0.401 x 0.54 / 0.22 = 0.98 ohm a square east to west, about
  1.15 ohm a square together. Each bump feeds 279 / 16 = 17.4 mA over
  2,780 um^2 (radius 29.7 um) from a pad of radius 8 um, which gives
  17.4 mA x 1.15 / (2 pi) x (ln(29.7 / 8) - 0.5) = 2.6 mV.
* Rail stacks. The cells draw 3.6 uA/um^2 on average, so a stack feeds
  5.4 x 0.54 um^2 of rows, 10.5 uA, through 40 ohm: 0.4 mV.
* Rails. 1.95 uA/um along a rail, fed every 5.4 um through 28 ohm/um of M1
  and M2 together: 1.95 uA x 5.4^2 x 28 / 8 = 0.2 mV.
* Banks. A 256x128 bank at 9 mW draws 12.9 mA on each rail over its 110
  lines and three straps of each net: 39 uA a stack through 7.7 ohm (six
  cuts on each of V4 to V8), 0.3 mV. A 256x32 bank at 6 mW draws 8.6 mA
  over 55 lines and one or two straps: up to 150 uA a stack, 1.2 mV, and
  its line up to 0.3 mV.

The median cell is thus derived at about 3.2 mV. The worst points lie where
the load is densest, at the reference pairs, which draw 24 mW in 25 um of the
row (four times the average density of the block), so that the mesh there
carries about four times the median's current density: about 4 x 2.6 + 1.5 =
12 mV before the distance from the nearest bump, which adds up to half again,
18 mV at most. This holds only where each bank island has a bump of each net
over its straps or is joined to a channel whose straps have one (see above).
An island without either draws its current down its straps from the bands:
30 mA on four 1.6 um straps over 20 um is 7.5 mA x 0.25 ohm/um x 20 um / 2 =
19 mV on top, as run 10 found before the joins.

The measured map of the sign-off run of record (S06, run 11) agrees with
this within 0.3 mV for the median and within the stated range for the worst
points. The parts of the drop below come from that run's drop analysis
repeated with one group of layers made ideal, so that a part is the drop
that its group removes. Parts in
parallel (rails and mesh) add up to more than the whole.

=====================  ========  =====  ======  ===  ====  ===  ==========
Point                  Drop, mV  Rails  Stacks  V8   Mesh  M4   Derived
=====================  ========  =====  ======  ===  ====  ===  ==========
VDD, median cell       3.4       1.1    0.6     0.3  2.8   0.1  3.2
VSS, median cell       3.5       1.1    0.7     0.3  2.9   0.1  3.2
VDD, worst bank        13.4      0.7    3.8     0.5  8.8   2.5  12 to 18
VSS, worst bank        12.8      0.7    4.0     0.7  9.5   1.0  12 to 18
VDD, worst cell        12.5      4.4    2.9     0.8  6.2   0.4  12 to 18
VSS, worst cell        14.7      5.0    4.7     0.6  7.6   1.0  12 to 18
=====================  ========  =====  ======  ===  ====  ===  ==========

In that run the stacks took 4 mV of the worst banks' drop, more than the
2.6 mV then derived for one stack, since the lines of a reference bank
share one or two straps of each net and every stack still had a single V5
cut. The worst VSS cell was a clock buffer in the channel of reference
pair B, where the rail stacks under the VSS strap at x = 191.7 to 193.3 um
were missing, so that the rails carried their current to the next strap
(the 5 mV of rails in the table).

With V5 as wide as the other layers of every stack and the rail ends
lengthened (run 14), the run of record of release 1.1 (run 15, S10) gives
the drops below, split as above. The stacks now take about 2 mV of the
worst banks' drop, half of what they took in run 11, and no cell draws its
current past a strap without stacks. The worst cells are clock buffers, the
VSS one a bank pair buffer in a channel, where the rails take the larger
part.

=====================  ========  =====  ======  ===  ====  ===
Point                  Drop, mV  Rails  Stacks  V8   Mesh  M4
=====================  ========  =====  ======  ===  ====  ===
VDD, median cell       3.3       1.1    0.5     0.2  2.6   0.2
VSS, median cell       3.4       1.2    0.6     0.3  2.8   0.1
VDD, worst bank        11.4      0.7    1.8     0.6  8.4   3.0
VSS, worst bank        10.8      0.8    2.0     0.7  9.1   1.1
VDD, worst cell        13.3      3.1    2.9     0.6  8.5   1.4
VSS, worst cell        13.9      6.6    3.9     0.8  4.3   0.4
=====================  ========  =====  ======  ===  ====  ===

11.3  Threshold voltage mix
---------------------------

At most 35% of the cells are SLVT. Synthesis maps to LVT first and uses SLVT
only where LVT misses timing. The use of LVT is not limited.

==================
12  Timing budget
==================

Setup is met at SS (0.63 V, 100 C) and hold also at FF. A
register-to-register stage has the budget below, and each multiply is
therefore split over two or three stages. Section 16.3 gives the budget of
the 1.5 GHz grade.

=================================================  ========
Item                                               ps
=================================================  ========
Period                                             714
Setup uncertainty                                  21
OCV, 5% of a data path of about 600 ps             30
OCV on the clock paths after their common point    20
Clock to Q and setup (LVT scan flip-flop)          80
Logic and wire                                     563
=================================================  ========

The OCV on the clock paths is 5% of about 400 ps of launch and capture
clock path after their common point. Within a path's datapath, where
neighbouring stages share most of the tree (section 11.1), it is under
10 ps. Between the configuration registers and the datapath, whose clock
paths share only the first levels of a tree of about 290 ps at SS, it is
about 26 ps. The LVT scan flip-flop gives about
53 ps clock to Q and 24 ps setup at SS. The hold uncertainty is 8 ps at both corners.

No combinational path runs from one SRAM output to an SRAM input in one
cycle, and all outputs but ``apb_prdata_o[4]`` are registered. That bit is
the OR of the read data register and a one-bit register that holds the
saturation flag of a STATUS read and 0 for every other access. The ID's
revision comes from the read data register. The OR fits well within
the 5 ns of the APB output budget. The SRAMs have a typical-only model
(read 218 ps, setup and hold 50 ps), which is derated by 10% to a read of
240 ps and setup and hold of 55 ps at both corners. All SRAM figures in this
document are therefore estimates. The port budgets are derived in the
pomelo-psa interface document, section 2.

=================
13  Spare cells
=================

The layout carries spare cells, so that a fix found after tape-out can be
made in the metal layers alone. They are grouped in modules, each a small
set of gates, a buffer and two scan flip-flops on one tie cell, placed in a
regular pattern over the standard-cell rows. A metal-only change cuts a
spare input from its tie net, joins it to the logic and takes its output to
the loads. Spares serve no function of this revision, and they are counted
apart from the synthesized cells.

13.1  Module
------------

A fix of this design is most likely a changed condition or compare in the
control logic: an enable that gains or loses a term, a compare against a
different bound, a status bit that is set or cleared in one more case, or a
new state bit. The module holds the cells listed below, all LVT, so that
they add nothing to the SLVT share.

=================  =====  ===========================================================
Cell               Count  Use in a fix
=================  =====  ===========================================================
``INVx2``          2      A condition of the other polarity, and the true output of a
                          flip-flop, which has only QN
``NAND2x1``        2      A term added to or removed from an enable
``NOR2x1``         2      The same for an active-low condition or an OR of two terms
``AOI21x1``        1      A term added to an existing AND-OR condition
``OAI21x1``        1      The dual of the above, as for a clear beside a set
``AOI22x1``        1      A 2:1 select with the inverters, or two gated terms
``OAI22x1``        1      The dual of the above
``XOR2x1``         1      A changed compare bit, or a toggle
``XNOR2x1``        1      An equality bit of a compare against a new value
``BUFx4``          1      The return leg of a long connection (section 13.2)
``SDFHx1``         2      A new state bit, of the design's own scan flip-flop kind
``TIELOx1``        1      Ties every gate input and each flip-flop's D low
=================  =====  ===========================================================

The two flip-flops allow a flag with a registered set, or a two-bit state,
without reaching a second module. A module is 16 cells and 2.21 um^2, laid
in two rows 4.32 um long.

13.2  Distance
--------------

A metal-only connection runs from the fix point in the logic to a module at
distance D and back. The outgoing leg is driven by the logic's own cell,
taken as an x1 gate (5.1 ps per fF at SS), and the return leg by the
module's ``BUFx4`` (about 30 ps and 1.3 ps per fF). Signal wire has
0.173 fF and 32 ohm per um. The two legs add
30 + 1.10 D + 0.0056 D^2 ps, D in um.

The registers of the control units keep at least 135 ps of setup slack at
SS in 95 out of 100 cases (run 16: window counters 135 ps, compare 153 ps,
APB file 351 ps at the fifth percentile). With two spare gates (about 20 ps
each) and the 5% derate on all that the fix adds, 1.05 x (40 + 30 +
1.10 D + 0.0056 D^2) <= 135 ps gives D = 43 um. No register may therefore
lie further than 43 um, in Manhattan distance, from the centre of the
nearest complete module. The datapath units keep less slack (the aligner
32 ps, the Welford unit 63 ps at the fifth percentile), so a fix there
closes by metal alone only where its own path has the room, and every path
through a net that a fix taps is timed again.

13.3  Pattern
-------------

The script finds the banks, the pin channels between facing banks and the
row edges by query, after the first global placement and before the logic
is placed again around the slices. Each target below is moved to the
nearest place within 12 um where both rows are free of taps, slices,
blockages and the mouths described below. A target with no such place is
reported and left out, and the distance check still judges every register.
The sites are listed below.

=====================  ===========================================================  =======
Area                   Sites                                                        Modules
=====================  ===========================================================  =======
South and north band   At half the band's height, at each channel's axis, halfway       24
                       between neighbouring axes and halfway from the last axis
                       to the row's east end
Pin channels           At a quarter and three quarters of the bank height, and at       10
                       half of it in the two channels of the tightest mouths
West region            A staggered lattice east of the port column, 22 by 25 um         21
Control logic          One more for each 200 registers of the APB file, each            13
                       path's window counters and compare, and the results unit,
                       at the centres of their registers in the first placement
=====================  ===========================================================  =======

Global routing without spares (run 16) found the most overflow at the
mouths of two pin channels: reference pair B (26% of the overflow lay in and
before that channel) and state pair 4 (17%). State pair 3 followed with
13%, and the other channels with 5% or less. The mouths of those two
channels, the band within 8 um of the bank row before each and the first
16 um inside, hold no module. One module stands at the middle of each of
the two channels,
where run 16 found no overflow, because their 330 registers would otherwise
lie 51 to 56 um from a module, beyond the distance of section 13.2.

The 68 modules hold 1,088 cells on 150.7 um^2, about 1.1% of the
placed cells. The distance alone would need far fewer. The site budget of
about 1% of the placed cells gives the pitch of the bands (17 um on
average) and of the west lattice, so that 99% of the registers lie within
30 um of a module, where an x1 spare gate can drive both legs itself. The
modules are placed before the logic, so that the region density of section
10.3 counts them.

13.4  Connection
----------------

Every input of a gate and of the buffer, and the D input of each
flip-flop, is on the module's own tie net, ``spare_M_tie_lo``. The outputs
of the gates and the buffer are left open. The cells are named
``spare_M_KIND_K`` and the tie cell ``spare_M_tie``, for module M. All
cells of a module are placed FIRM, so the placer, the legalizer and the
tree builder leave them where they are. Gates, the buffer, the tie cell and
the tie net are marked dont_touch, so that repair, resizing and
restructuring leave them as they are. The flip-flops are not marked, because
the tree builder stops on a dont_touch sink.

The flip-flops are scan flip-flops like all others (section 9.1): SE is on
the scan enable, and they are stitched into the chains and ordered by clock
leaf with the rest. Unused spares are then tested by scan, the shift paths
get their hold repair from the flow, and a fix that uses one touches only
its D and the loads of its QN, and leaves the chains as they are.

Their clock pins are on the core clock root before the tree is built, so
that the tree builder drives and balances them as registers of the ungated
tree. The first flip-flop of each module placed for the APB file is on the
APB clock root instead, because a new bit of the APB domain needs a
flip-flop of that clock and that domain's chain. A new state bit behind a
path's clock gate or an inferred gate has its clock moved in metal to a
leaf net of that gate nearby, or keeps its value through the module's
``AOI22x1`` with the gate's enable, so that it holds when its neighbours
hold.

13.5  Checks
------------

The project's spare check reads the routed layout and fails unless every
module is complete with the cells of section 13.1 (none resized, missing or
moved out of its 10 um box), every gate and buffer input and every
flip-flop's D lies on its own module's tie net, the flip-flops' SE, SI,
clock and QN are on the scan enable, the chains and a clock tree, no gate
or buffer output is connected, and every register lies within 43 um of the
centre of a complete module. A list of spares used by a change exempts
those from the tie and open-output rules and their modules from the
distance rule. The check runs in CI and in ``make signoff``, and ``make
views`` writes the list of spares beside the hand-off views.

13.6  Metal-only change
-----------------------

A fix takes the nearest complete module to its logic. Each input it uses is
cut from the tie net in M1 or M2 beside the pin and joined to its new
source, and the output is taken to its loads. A tie net whose remaining pins
are split by the cut is joined again in metal. No cell or diode can be
added, so a long new wire changes layer near its gate input to stay within
the antenna rules. The change has its own sign-off configuration with the
same limits and a frozen-layout table that holds the base layers, and is
signed off in every check, the crossings and the scan shift simulation
included. The spare check then runs with the list of the spares it used.

==========================================
14  Revision 2 in the metal layers
==========================================

Revision 2 adds the saturation flag to the packet header and sets the ID's
revision field to 2 (section 3.9, and the pomelo-psa interface document,
sections 4.6 and 5.2). It was first made on the routed layout of release
1.3 with the spare cells of section 13 alone, and delivered so as release
1.4. No cell was added, removed, moved, resized or changed in threshold,
and the base layers, the pins and the outline stayed as they were. This
section records that change. From release 1.5 on, revision 2 is in the
sources and the block is laid out from them (section 15), so the netlist
names below are those of release 1.3.

14.1  Logic change
------------------

The RTL change copies ``saturated_i[pick]`` into bit 16 of the results unit's
header register at the grant, drops the ID term from STATUS bit 4's read
data and ORs it into bit 5. In the netlist of release 1.3 the three
registers concerned take the following form.

============================  ================================================  ======================================
Register                      Release 1.3                                       Revision 2
============================  ================================================  ======================================
``u_results.header_q[16]``    D tied low, clock from the header's gate          D = OAI22(~req0, ~sat0, req0, ~sat1)
``u_apb_regs.rdata_q[5]``     D = NAND2(a, b) in ``_1378_``, b from ``_1377_``  b replaced by AND(b, id_read_n)
``u_apb_regs.rdata_bit4_q``   D = ``_0524_`` from ``_1152_``                    D = AND(``_0524_``, id_read_n)
============================  ================================================  ======================================

Here req0 is ``u_results.req_q[0]`` (pick is 0 when it is 1), sat0 and sat1
are the windows' ``saturated_q``, taken from their QN pins, and id_read_n is
``u_apb_regs._0522_``, the output of ``_1150_``, which is 0 only for a read
of the ID address. The header register is loaded through its clock gate, so
its D needs no hold term. Equivalence of the changed netlist with the
patched RTL is proved in CI and by the sign-off's equiv and rtl checks.

The grant is a proposal, as in release 1.3, and revision 2 leaves it as it
is. The results unit grants a free port to a registered request and copies
the header. The window takes the grant by going from STREAM to SEND, and the
header is offered only after the results unit has seen SEND. A window that
is aborted in STREAM, in the grant's cycle or earlier, goes to IDLE and
drops its request, and the results unit then withdraws the grant without
offering the header, so an aborted measurement's header never reaches the
port and a new arm never meets its readout.

14.2  Spares and pins
---------------------

The change script finds every existing pin by its instance and pin name in
the release 1.3 netlist, and checks its master before it connects to it.
Each group of gates takes the nearest complete module to the pins that it
joins, and each long connection takes spare ``BUFx4`` cells, one a module,
on the fewest hops of at most 80 um, with the bank row and its pin
channels kept clear. The spares used are listed below.

=======  ================================  ========================================================
Module   Cells                             Use
=======  ================================  ========================================================
53       ``NAND2x1`` x 2, ``INVx2`` x 2    AND of bit 5's term b and of bit 4's data with id_read_n
50       ``OAI22x1``, ``INVx2``            Header bit 16 select, and req0 from ``req_q[0]``'s QN
58       ``BUFx4``                         req0's QN on its way to module 50, off the arbiter's net
43, 40   ``BUFx4``                         Header bit 16, west region
2, 10,   ``BUFx4``                         Header bit 16, south band
18
=======  ================================  ========================================================

Every input of these 12 cells is cut from its module's tie net. The
modules keep their other cells on the tie net, and a tie net that the cut
would split is routed again as a whole. The existing pins that change are
``_1378_/B`` (from ``_0749_`` to the new AND), ``rdata_bit4_q/D`` (from
``_0524_``) and ``header_q[16]/D`` (from its tie cell, which is then left
with no load). The nets ``_0749_``, ``_0524_``, ``_0522_``, ``u_results._0003_``
and both windows' ``_0019_`` gain spare inputs as loads.

14.3  Connections and timing
----------------------------

The registers and modules of the header select lie as listed below, in um.

==========================================  ===============
Cell                                        Place
==========================================  ===============
``saturated_q``, path 0 and path 1          (66, 110), (68, 122)
``req_q[0]``, north of the banks            (144, 123)
Module 50 (select), module 58               (64, 114), (120, 122)
Modules 43, 40 (west region)                (64, 64), (73, 40)
Modules 2, 10, 18 (south band)              (113, 18), (180, 18), (250, 18)
``header_q[16]``, by the results port       (295, 10)
==========================================  ===============

Each leg of the change is listed below with its driver, its Manhattan
length and its length as routed, the slow-corner delay by the wire model of
section 13.2 (an x1 driver 5.1 ps per fF, the buffer 30 ps and 1.3 ps per
fF, 0.173 fF and 32 ohm per um, clock to QN 45 ps) and the stage delay of
the routed layout in the stage's timing report at SS.

====================================  ==========  ======  =====  ======  ======
Leg                                   Driver      Manh.   Route  Model   Layout
====================================  ==========  ======  =====  ======  ======
``saturated_q`` path 0 to module 50   QN, x1      7       n/a    50 ps   n/a
``saturated_q`` path 1 to module 50   QN, x1      14      n/a    61 ps   n/a
``req_q[0]`` to module 58             QN, x1      25      n/a    71 ps   101 ps
Module 58 to module 50                ``BUFx4``   65      72     58 ps   69 ps
Module 50 inverter to select          ``INVx2``   2       2      20 ps   26 ps
Select to module 43                   ``OAI22``   51      51     75 ps   54 ps
Module 43 to 40                       ``BUFx4``   33      34     41 ps   63 ps
Module 40 to 2                        ``BUFx4``   63      63     56 ps   48 ps
Module 2 to 10                        ``BUFx4``   66      78     58 ps   72 ps
Module 10 to 18                       ``BUFx4``   70      89     60 ps   82 ps
Module 18 to ``header_q[16]``         ``BUFx4``   53      53     50 ps   84 ps
====================================  ==========  ======  =====  ======  ======

A stage's delay in the layout is that of the driver's input and output
slews with the next wire, so it shifts the model's figures from leg to
leg. The taps' own wire is not routed apart from the tapped net. The hops are
at most 80 um in Manhattan distance, and the first from ``req_q[0]`` at most
25 um, so that the new load hangs off the arbiter's net on one buffer.

The budget of a path into ``header_q[16]`` follows section 12, with the
header's clock gate counted in. The path from ``req_q[0]`` is the longest.

=================================================  ==========
Item                                               ps
=================================================  ==========
Period                                             714
Setup uncertainty                                  21
Setup of the scan flip-flop at SS                  33
Capture clock through the header's gate, early     38
OCV, 5% of the data path and of the clock paths    30 and 20
Left for clock to Q, logic and wire                572
Model, path from ``req_q[0]``                      488
Layout, path from ``req_q[0]``, stage report       606
=================================================  ==========

The stage's report on extracted parasitics, without OCV, gives +26.5 ps on
that path. The change's own sign-off, with its extraction and 5% OCV, gives
the slacks below in func mode. Shift mode has the 10 ns shift clock for
setup, and the same hold.

===================================  ==============  ==============
Path into                            Setup at SS     Hold at FF
===================================  ==============  ==============
``header_q[16]``, from ``req_q[0]``  +53.9 ps        n/a
``header_q[16]``, from a flag        n/a             +210.3 ps
``rdata_q[5]``, ``rdata_bit4_q``     +4,251 ps       (APB clock)
===================================  ==============  ==============

The paths run between registers of one clock, so hold gains the delay of
the spare gates and wire, and no cell is needed for it. The taps add load to
six existing nets, and every path through them is timed before and after
the change in the stage's report, the arbiter's through ``_0003_`` behind
the buffer of module 58.

14.4  Clock and scan
--------------------

No register is added, and no clock or scan connection changes. The header
register stays on its clock gate and the two read-data registers on the APB
file's gates, each in its chain at its place. The spare flip-flops stay
unused, on their tie nets and in their chains, and the scan shift
simulation runs through every chain of the changed netlist.

The spare check runs on the changed layout with the list of the 12 used
cells. A module with a used cell no longer counts as complete, so the
distance rule of section 13.2 rests on the 60 untouched modules. The worst
register then lies 35.9 um from one, within the 43 um of section 13.2.

14.5  Layers
------------

The change routes on M2 to M5 and reaches the cells' M1 pins through V1,
where the tie nets are also cut. Each new or removed V1 cut has its landing
pad on M1, so the M1 mask changes by those pads alone, and the change's
masks are M1 to M5 and V1 to V4. M6 to M9 and V5 to V8 stay as released,
and the frozen table of the change's sign-off holds them. In release 1.3
the touched nets have no M1 wire, only V1 cuts onto their pins, and most
lie on M2 and M3. The tie nets
of modules 2, 40, 43 and 58 and path 1's ``_0019_`` reach M4, and ``_0522_``
reaches M6.
The wires of the release are held fixed during the change's routing, so
the router moves no other net. A tapped net whose wiring lies on the
change's layers may have its own wires moved there, and ``_0522_`` keeps
all its wiring and gets its branch from its driver pin. A tie net that a cut
would split is routed again as a whole, on the change's layers. Three layer
sets were routed in turn, and the lowest that closed was taken.

=========  ========================================================================
Layers     Result
=========  ========================================================================
M2 to M3   No route: the bank row blocks M1 to M4, and the south band and the APB
           file left 30 to 50 violations
M2 to M4   15 to 38 violations, at the south band's buffers (modules 10 and 18)
           and at module 53
M2 to M5   None on the layout, with the chain through the west region and the
           south band. A chain north of the banks left one short near module 50
=========  ========================================================================

The new wires stay within the antenna rule, which the changed layout's
antenna check confirms, so no layer jump was needed. Since M6 is held, a
wire that broke it would be split by a spare buffer instead. No module of
the change stands in a channel or before a clear mouth, and the chain keeps
to the west region and the south band, away from the pin channels of
state pairs 2 to 4 and reference pair B. It crosses the south band's hot
spot under state pairs 2 and 3, where its routing among the held wiring
closed with no violation.

14.6  Count of changed nets
---------------------------

The change touches 27 nets: 12 new nets, 10 routed again as a whole (eight
tie nets, ``_0749_`` and ``_0524_``), 4 tapped nets that keep their wiring,
and ``net127``, whose tie cell loses its only load. Since every other wire is
held, no neighbour is expected to move, and the change's goal for rerouted
nets is 27.

==========================================
15  Recovery of power and area
==========================================

Release 1.5 lays revision 2 out again from the sources, on the outline,
pins, digitizer pin order, limits and spare modules of release 1.3, at the
same 1.4 GHz. Release 1.3 lost power, area and wire against release 1.2
when revision 1 was laid out again. This section finds where from the
layouts and sign-off reports of both releases, and derives the measures and
the targets of the respin. The RTL stays as it is.

15.1  Power
-----------

The sign-off reads power at the typical corner on the workload run, whose
activity sets every figure here, so a gain on a gate that the workload
seldom opens counts only as often as it opens. The clock power is that of
every cell with a clock at its output, the tree buffers and the clock
gates, with the switching of the nets that they drive. The register clock
pins' internal power counts as sequential. The split below comes from the
per-cell power of S16 (release 1.3) and S13 (release 1.2). The register
clock pins are split off with the energy per clock edge of the registers
whose data never toggles in the workload, so that row is an estimate.
Figures are in mW.

==============================================  =======  =======  =======
Group                                           S16      S13      Change
==============================================  =======  =======  =======
SRAMs (Liberty and the specification's)         119.41   119.42   -0.01
Clock tree buffers                              20.27    17.54    +2.74
Clock gates                                     0.64     0.67     -0.03
Register clock pins (estimate)                  22.97    22.69    +0.27
Registers, other                                11.68    11.71    -0.03
Synthesized logic                               19.98    19.42    +0.55
Repair buffers                                  4.44     3.57     +0.86
Hold buffers                                    0.69     0.67     +0.02
Remapped gates, port buffers, spare gates       0.50     0.45     +0.05
Total                                           200.56   196.14   +4.42
Leakage (within the rows above)                 2.51     2.43     +0.07
==============================================  =======  =======  =======

Most of the loss is in the tree, which has 1,186 leaf buffers in S16
against 925, and 839 branch buffers against 783. The 136 spare flip-flops,
which S13 lacks, hang on the ungated root, and it grew from 34 to 77 leaves
to reach the modules. Every one of the 678 inferred clock gates drives its
registers through a root buffer of the tree's largest size (``BUFx24``),
although 622 of them serve eight flip-flops or fewer. The logic and the
repair buffers follow the longer wires of 15.3. By unit, the paths' own
logic changed by at most 0.2 mW each (the Welford units +0.11 and +0.20
mW), the results unit by +0.08 mW, and the spare modules draw 0.24 mW, all
in the clock pins of their flip-flops.

15.2  Hold buffers
------------------

The hold buffers of the flow's repair are counted by name in the final
layout and classed by the pins that each chain of them drives. The skew is
the capture clock less the launch clock on the worst hold path at FF, with
OCV and the common-path credit.

================================  =======  =======  ===============
Chain ends at                     S16      S13      Median skew S16
================================  =======  =======  ===============
Register D pin                    1,587    1,313    44.8 ps
Scan input                        1,451    940      36.8 ps
Output port                       70       4        n/a
Gate input                        58       76       not timed
Scan input or D, and a gate       40       10       n/a
Total                             3,206    2,343
================================  =======  =======  ===============

Every shift path that needed a buffer joins two leaves. The chains were
stitched as strips before the tree existed, so a leaf of up to 30 um spans
two strips, and the chains crossed 1,973 times between leaves. The skew
that the hold check sees on such a link is the spread of arrivals across
the tree (up to about 20 ps at FF between leaves) and the 5% OCV of the
clock paths below the last common cell, which grows the higher the two
leaves part. 422 of the held links part at the root of the tree, between
the two paths' gates or between a gate and the ungated tree. The spare
flip-flops' own shift paths took 76 buffers. Of the D pins, the 148
digitizer port registers take about 4 buffers each at FF, because the input
arrives at the port registers' mean clock while their own clock is taken
late by 5% of its insertion, about 10 ps at FF, on top of the 8 ps of hold
uncertainty and the flow's 8 ps margin. The other D-pin buffers lie on short
paths inside a unit, mostly the Welford and aligner pipelines. The 70 output
port buffers of S16 are not a trend: the trial runs of 15.4 have 1 to 11.

15.3  Wire
----------

Release 1.3 routed 988,477 um against 883,701 um. Release 1.2 kept release
1.1's placement, so the difference is a new placement of almost the same
netlist. The routed length of each net was summed from both layouts and
grouped by the unit that drives it, through repair buffers.

=======================================  =======  =======  ========
Driver                                   S16 um   S13 um   Change
=======================================  =======  =======  ========
Path 1 Welford unit                      293,722  253,945  +39,777
Path 0 Welford unit                      247,111  243,454  +3,657
Digitizer inputs, through repair         70,992   51,351   +19,641
Clock tree                               40,781   31,937   +8,844
Aligners                                 75,927   67,136   +8,791
Results unit                             30,100   21,464   +8,636
Other units                              229,844  214,414  +15,430
Total                                    988,477  883,701  +104,776
=======================================  =======  =======  ========

The placement around the slices (section 10.5) runs routability-driven, with
cells inflated from 75% of the estimated routing capacity and up to five
times their size. In the placement log of release 1.3 these rounds took
the estimated wire from 849,000 to 906,000 um, while the global-route
overflow stayed where path 0's Welford words run along the south band
under reference pair B and state pairs 2 and 3: 841 tracks against 436,
and there the band's cells are less dense than in release 1.2. The
overflow lies on horizontal gcell edges in columns at the power grid's
rail stacks, where the stacks' pads on M4 and M6 take tracks, and the
global router reports that every such edge still has free tracks beyond
the capacity that its layer adjustments hold back. The inflation therefore
lengthens every net but does not reach the cause of the overflow.

15.4  Measures
--------------

The measures below follow from 15.1 to 15.3. Each keeps the slices, the
spare modules and their sites, the outline, the pins and the pin order. The
gains were measured in trial runs of the flow on revision 2, each against
the run before it, with the sign-off's power check on the workload for the
power figures. Run 21, the flow of release 1.3 on revision 2, is their
start: 198.1 mW, 19.47 mW of clock, 923,710 um of wire, 868 tracks of
overflow, 2,911 hold buffers and 17.0% SLVT. It does not reproduce S16's
figures, since a new placement of a slightly different netlist moves them
(15.3), and the targets of 15.5 are therefore judged on the run of record
alone.

======================================  ==========================================  ====================================
Measure                                 Cause (15.1 to 15.3)                        Gain in the trial runs
======================================  ==========================================  ====================================
Gated roots sized to their load         A ``BUFx24`` that drives eight flip-flops   Root buffers' power 2.06 to 0.50 mW
(11.1)                                                                              (run 25, 623 roots)
Small leaves sized to their load        A ``BUFx12`` that drives a few flip-flops   Power 196.10 to 195.15 mW (runs 29
(11.1)                                                                              and 30, 211 leaves)
Scan chains dealt out in tree order     Shift paths across leaves that part high    Scan-input hold buffers 1,338 to
after the tree is built (9.1)           in the tree                                 144, all 2,594 to 1,625 (run 25)
Routability swelling from 75% of        Inflation that lengthens nets without       Routed wire 925,192 to 890,738 um
capacity, coefficient 1.5 (10.5)        reaching the overflow                       (runs 25 and 31)
Threshold recovery on the routed        SLVT left on paths that have slack          SLVT 21.4% to 7.4% (run 24)
database (12)
======================================  ==========================================  ====================================

A root that drives only flip-flops, eight or fewer, gets the smallest
buffer whose arrival at those flip-flops stays within 2 ps of the built
tree's. No buffer of the kit is as slow as the ``BUFx24`` into so small a
load, so most roots would arrive early. A root over a port register or a
register that drives a bank input is therefore taken down only on such a
match, because the port registers' balance and the banks' clock lead (11.1)
are set by the tree as built. Every other root takes the buffer that comes
nearest, most of them ``BUFx2``, up to 11 ps early at SS. The timing repair
after the tree sees them where they then arrive, the port registers'
balance is made after them, and the clock slew and port skew checks of the
final layout hold them to their limits. A leaf buffer of twelve flip-flops
or fewer is taken down only on a match within 2 ps.

The threshold recovery runs in the ECO stage on extracted parasitics, after
its setup and hold repair. Every SLVT cell outside the tree whose worst path
has 15 ps of setup slack or more by the flow's timing at SS is taken to its
LVT twin, from the most slack down, and a swap that leaves its worst path
under 15 ps or its output over the slew limit is taken back. LVT is slower
at both corners, so hold only gains. The twins share footprints and pins,
so no wire changes. The step that follows times the slow corner alone,
as the slow timing view is written, and may swap a few cells back to SLVT
where a path misses there. Since that makes cells faster, a last step
times the final database at both corners with the extracted wires, shift
paths included, and stops the flow on a negative setup or hold slack.

The placer's own routability strength, which swells cells from 100% of the
estimated capacity, routed 881,918 um (run 26), but left two band stretches
at 65.2 and 65.4% against the floorplan's 65%. Swelling from 75% with a
coefficient of 1.5 keeps every stretch within 65% (run 31).

Two further measures were tried and left out. Hanging the spare flip-flops
on the nearest leaf after the tree saved tree cells, but a spare bit on a
path's gate would lose an arm's clear while the gate is closed, and moving
its clock in metal later would part its shift links at the root (pomelo-psa
design review, section 8). The spare flip-flops therefore stay on the ungated
root. Placement routability on the global router's own congestion, and
narrower rail stacks on M4 and M6, were tried against the overflow and did
not lower it (runs 27 and 28).

15.5  Targets
-------------

The respin's targets are listed below with the figures of both releases.
Where the sign-off reports the figure, the target is a goal of the block's
sign-off configuration. The others were checked by the project's own script
of that release on the final layout. Every target of the
specification holds as well.

===========================  ===========  ===========  ==========  ================================
Figure                       S16 (1.3)    S13 (1.2)    Target      Measured by
===========================  ===========  ===========  ==========  ================================
Power, workload run          200.6 mW     196.1 mW     196.0 mW    Sign-off goal ``power_mw``
Clock power                  20.9 mW      18.2 mW      19.0 mW     Sign-off goal ``clock_power_mw``
Standard-cell area           16,750 um2   16,322 um2   16,450 um2  Sign-off goal ``cell_area_um2``
Routed wire                  988,477 um   883,701 um   900,000 um  Sign-off goal ``wire_length_um``
Hold buffers                 3,206        2,343        2,400       Own check
SLVT share of cells          24.1%        18.0%        20%         Own check (specification: 35%)
Global-route overflow        841          436          500         Own check, before routing
Slow view's minimum period   706.5 ps     707.6 ps     714 ps      ``make views-check``
===========================  ===========  ===========  ==========  ================================

15.6  Slack
-----------

Release 1.3 signed off with +20.1 ps of setup at SS. The threshold
recovery spends slack only where a path keeps 15 ps by the flow's timing,
which reads the datapath 10 to 15 ps worse than the sign-off does (release
1.3: +5.1 ps in the flow's last step against +20.1 ps at sign-off), so it
slows no path below the worst one. The run of record (S22) signs off with
+4.4 ps at SS. Its worst path runs from the results port's ``res_tready_i``
into the output register ``u_results.tdata_q[37]``, within the results
stream's budget of 321 ps. The Welford rows follow at +8.6 ps, and the
digitizer inputs, behind the hold buffers that pad them at FF (15.2), keep
+30.6 ps (``dig_data_i[1]``). These figures come from a session loaded as
the sign-off's on run 31's layout (release 1.6, run 32); release 1.5's
records had named the digitizer input as the worst path. The slow view's
minimum period stays under 714 ps, since the slow-corner step holds the
view's worst slack at 5 ps or more.

=============================
16  Speed grade at 1.5 GHz
=============================

The block is also sold as a 1.5 GHz speed grade, for a test set whose
digitizer delivers 3.0 GS/s per channel, two samples per cycle as before.
One layout serves both grades. It keeps revision 2's function and ID, the
outline, pins, digitizer pin order, scan chains and spare modules, and it
is signed off at 1.4 GHz against the limits of this specification and at
1.5 GHz against the grade's. Release 1.6 is therefore a new layout closed
at 666 ps. This section derives the grade from the layouts and sign-off
reports listed below, which the run records in runs/ describe.

=========  ==================================================================
Run        Layout and timing
=========  ==================================================================
Run 32     Release 1.5's layout (S22), timed at 666 ps by the sign-off
Run 33     First layout at 666 ps, same RTL, flow of release 1.5
Run 34     Run 33 with the barred cells set before the floorplan repair
Run 35     Run 34 with the synthesis buffers removed in place of that repair
Run 36     Run 34 without threshold swaps in that repair, the flow of record
S24        Sign-off of run 36's layout at both grades (run of record)
=========  ==================================================================

16.1  Limits of the grade
-------------------------

The grade changes the core clock and the two port budgets that are shares
of its period. Every other limit is the same in both grades, as the table
below lists.

==============================  ==================  ==================
Limit                           1.4 GHz             1.5 GHz
==============================  ==================  ==================
Core clock period               714 ps              666 ps
Digitizer budget (65%)          464 ps              433 ps
Left inside for the digitizer   250 ps              233 ps
Results stream budget (45%)     321 ps              300 ps
Setup and hold uncertainty      21 ps, 8 ps         21 ps, 8 ps
APB clock, scan shift           100 MHz, 100 MHz    100 MHz, 100 MHz
Welford recurrence              8 cycles, 5.71 ns   8 cycles, 5.33 ns
Digitizer data, a third left    238 ps              222 ps (see below)
==============================  ==================  ==================

The last row restates the requirement that the digitizer bus arrives with
a third of the cycle left. The constraints give the block the period less
the budget, 233 ps at 1.5 GHz, which is the figure that sign-off binds.
SLVT share, IR drop, layers, macro power, the cell ceiling, the points per
cycle and the die area are unchanged. Each grade has its own mode files,
which set the grade's period and budgets before they read the common
clock, mode and port files (``func.sdc`` and ``shift.sdc`` at 714 ps,
``func_1500.sdc`` and ``shift_1500.sdc`` at 666 ps). The crossing bound,
in both directions, and the raw resets' bound are one core period of the
grade in both modes (section 7). The
layout flow and synthesis read the 1.5 GHz mode files.

The chip team sees the timing below at each grade.

==================================  ====================  ====================
Figure at the block's edge          1.4 GHz               1.5 GHz
==================================  ====================  ====================
Digitizer inputs and enables        464 ps outside        433 ps outside
Results stream                      321 ps outside        300 ps outside
APB                                 5 ns outside          5 ns outside
Latency in core cycles              Interface, 3 to 7     Same as 1.4 GHz
Reset length                        80 ns (113 cycles)    80 ns (121 cycles)
Slow view's minimum period          Under 714 ps          Under 666 ps
==================================  ====================  ====================

The reset length of 80 ns rests on the APB clock (section 8.3) and covers
more core cycles at the higher rate, so it stays.

16.2  Release 1.5 at 666 ps
---------------------------

Release 1.5's layout was closed at 714 ps, and its threshold recovery
swapped every SLVT cell back to LVT whose path kept 15 ps, so most long
paths lie just above the slack that 714 ps leaves. Timed at 666 ps with
the grade's budgets (run 32), it misses setup at SS in the functional mode
by 39.4 ps on 2,311 of 45,813 endpoints, 36.9 ns in all. The shift mode,
FF and every hold check pass. The table below gives the failing endpoints
by unit, both paths together.

=====================  ==========  ===========  ==============
Unit                   Endpoints   Worst (ps)   Total (ns)
=====================  ==========  ===========  ==============
``psa_welford``        925         -39.4        -13.40
``psa_farrow``         439         -34.6        -7.96
``psa_cordic``         346         -32.7        -5.99
``psa_halfband``       299         -33.3        -4.86
``psa_mixer``          146         -29.6        -2.57
``psa_nco``            43          -28.8        -0.58
``psa_recip``          41          -28.9        -0.88
``psa_compare``        22          -27.9        -0.29
``psa_window``         10          -27.1        -0.14
``psa_results``        32          -25.9        -0.18
``psa_dig_if``         8           -2.7         -0.01
=====================  ==========  ===========  ==============

No endpoint fails in the channel selectors, the APB file or at the output
ports. The worst path of each failing endpoint falls into one of the
classes below, in that order of precedence. A wire or fanout path is one
where a single net, or a stage that drives eight loads or more, takes 15%
of the data path.

====================================  ======  ===========  ==========================
Class                                 Paths   Worst (ps)   Note
====================================  ======  ===========  ==========================
Register to register, logic depth     2,251   -39.4        11 to 19 cells (p10 to p90)
Through hold buffers                  37      -28.9        78 hold buffers
Clock-gate enable                     8       -27.1        Window and results gates
Wire or fanout                        7       -18.9        ``w2_pick_q``, 65 loads
Digitizer port                        8       -2.7         4 hold buffers, 114 ps
SRAM clock to output or input setup   0       none         Bank read +309 ps
Results port                          0       none         Behind internal paths
====================================  ======  ===========  ==========================

The register-to-register paths that fail have a median of 15 cells, 534 ps
in cells against 6 ps in wires, and 71 ps of clock to output. They spread
evenly from -40 to 0 ps. Their capture clock arrives a median 12 ps before
the launch clock after the common path is credited. The results port's
``res_tready_i`` paths into ``u_results.tdata_q`` lose 27 ps with the
grade's period and budget, which takes the worst of them from +4.4 ps at
714 ps to -22.6 ps, but an internal path from ``skid_valid_q`` misses more
at each of those registers, so they are counted there. The misses are
therefore spread over every datapath unit, at about 7% of the logic delay,
which is the share that the period lost. None comes from an SRAM, a port
budget or a long wire. The question for each unit is whether its deepest
stage fits the grade's stage budget with the threshold and sizing that the
specification allows (16.3).

16.3  Stage budget at 666 ps
----------------------------

A register-to-register stage at 666 ps has the budget below, by the same
items as section 12.

=================================================  ========  ========
Item                                               714 ps    666 ps
=================================================  ========  ========
Period                                             714       666
Setup uncertainty                                  21        21
OCV, 5% of the data path                           30        28
OCV on the clock paths after their common point    20        20
Clock to Q and setup (LVT scan flip-flop)          80        80
Logic and wire                                     563       517
=================================================  ========  ========

The grade takes 46 ps, 8%, from the logic of every stage. Synthesis at the
grade's constraints maps 91,309 cells against 87,963 at 714 ps, with 19.5%
SLVT against 13.4%, and the layout flow's repairs and threshold recovery
then keep SLVT only where a path needs it. The SRAM stages keep wide
margins. A bank read of 240 ps (the derated typical figure) leaves
666 - 21 - 240 + 90 - 24 - 32 - 24 = 415 ps after the bank's clock lead of
section 11.1, and a bank input 666 - 21 - 55 - 90 - 53 - 20 - 26 = 401 ps.
Both are estimates, as every SRAM figure is.

The table below sets each unit's deepest stage against the budget, from
the first layout closed at 666 ps (run 33) and release 1.5's layout at the
same period (run 32). Slacks are the sign-off's at SS, the worse of the two
paths. Levels and delays are those of the unit's worst path in run 33.

===================  =======  ===========  ===========  ==========  ==========  =========  ==========
Unit                 Levels   Logic, wire  Clock to Q  Run 33      Run 32      SLVT,      Measure
                              (ps)         and setup   slack (ps)  slack (ps)  run 33
                                           (ps)
===================  =======  ===========  ===========  ==========  ==========  =========  ==========
``psa_chan_sel``     9        434          101          +91.8       +60.2       0.0%       None
``psa_window``       7        405          142          +14.9       -27.1       1.5%       Sizing, Vt
``psa_nco``          17       493          108          +20.1       -28.8       2.1%       Sizing, Vt
``psa_mixer``        19       517          94           +18.4       -29.6       18.8%      Sizing, Vt
``psa_halfband``     20       528          83           +13.1       -33.3       9.2%       Sizing, Vt
``psa_farrow``       18       534          91           +13.9       -34.6       11.8%      Sizing, Vt
``psa_cordic``       16       512          100          +14.0       -32.7       6.5%       Sizing, Vt
``psa_compare``      16       498          95           +18.6       -27.9       2.0%       Sizing, Vt
``psa_recip``        16       508          98           +19.1       -28.9       9.6%       Sizing, Vt
``psa_welford``      13       501          115          +9.1        -39.4       4.5%       Sizing, Vt
``psa_dig_if``       4        119          18           +21.2       -2.7        1.0%       Padding
``psa_results``      14       503          99           +18.9       -25.9       0.4%       Sizing, Vt
``psa_apb_regs``     7        372          96           +197.8      +256.9      0.0%       None
===================  =======  ===========  ===========  ==========  ==========  =========  ==========

Every unit meets the grade with the cells and thresholds of synthesis and
repair, and none needs a change of its logic. The deepest stages have 13 to
20 cells and take 493 to 534 ps in cells and wires, their 5% derate
included, of the 545 ps that the budget leaves for logic, wire and their
OCV. The budget's 80 ps of clock to Q and setup holds for a lightly loaded
flip-flop. On the worst paths it runs from 83 ps (halfband) to 115 ps
(Welford, whose ``w3_delta_q`` drives every Booth row of its multiply and
whose row registers see a slow data edge). The rest of each unit's balance
is the skew between launch and capture with the clock paths' 5% derate,
after the common path is credited, 6 to 34 ps (84 ps for the window's
worst path, which ends at a clock gate's enable, clocked earlier in the
tree). The Welford unit therefore has the least slack with short logic. The
near-critical paths of run 33 have as many levels as the failing paths of
run 32 (median 16 against 15) but 24 ps less cell delay (510 against
534 ps), which is the share of sizing and threshold. SLVT is 8.9% of the
cells, against the specification's 35%, and no unit exceeds 20%.

The measures that the grade could take in the RTL were each weighed
against these figures, and none is taken.

* An extra pipeline stage or a moved stage boundary would go into the
  Welford multiplies (the carry-save rows ``w4_rows_q`` of d times r_n and
  ``w7_rows_q`` of d times d2), the halfband's sums or the Farrow terms,
  whose worst stages have 9 to 14 ps in run 33. It would change the
  Welford schedule (16.5) or a latency that is free but fixed by the
  tags, and it is not needed. Should a later layout of the grade miss on
  the Welford rows, splitting each reduction over one more stage is the
  first change, and it needs the forwarding of section 4.2 and the model's
  pipeline sweep again.
* A restructured adder or multiplier would serve the same stages and is
  not needed for the same reason.
* A duplicated register for the digitizer's fan-out to both channel
  selectors would shorten the port register's outgoing paths, which have
  +91.8 ps. The inputs' own margin is set by the hold padding (16.6), not
  by the fan-out.

Placement, the clock tree and its skew bound are built by the scripts of
release 1.5, and no useful skew is used. The tree itself is new with the
new netlist, so its port-register skew and the banks' clock lead were
measured on the run of record (16.9). Sizing and threshold choice at 666 ps
are the only measures.

16.4  Flow at the grade
-----------------------

The flow of release 1.5 closed the first layout at 666 ps (run 33), with
+9.1 ps of setup at SS at sign-off and +6.0 ps by the flow's own last
timing step. It had one fault. The figures of the other runs below are the
flow's own, which reads the datapath up to 15 ps worse than the sign-off
(15.6). The stock floorplan
step repairs setup under wire-load models before placement, and at 714 ps
it had found no path to repair. At 666 ps it found four, and the repair,
which does not bar the flow's unused cells at that step, turned 9,124
cells into RVT ones, 5,731 of them ``INVxp33`` inverters. Of these, 3,828
reached the routed layout (3,138 ``INVxp33``), with RVT fill beside them
and RVT implant obstructions in the abstract. The barred cells are now set before that step (run 34). The
repair then swapped 9,857 of synthesis's SLVT cells to LVT instead, and
placement, reading 3.5 times the negative slack, placed 12% more wire
(1,007,215 um routed, +1.3 ps by the flow's timing). Without threshold
swaps in that step the flow routes 896,948 um and ends at +11.1 ps (run
36, +11.3 ps at sign-off). Removing the synthesis buffers in place of the
repair gave +5.6 ps and 915,051 um (run 35). One run each separates these
variants, so the choice rests on the wire, which differs by more than any
run-to-run spread seen, and on the rule that the flow bars its unused
cells at every step. The flow of record is run 36's.

16.5  Welford recurrence
------------------------

The schedule of section 4 stays as it is. Two updates of a point start
their reads at least 8 cycles apart, 5.33 ns at 666 ps, and the new mean is
forwarded from W10 of the older update into W2 of the newer at the
shortest distance, as in section 4.2. The stages and the forwarding are
unchanged, so the model's pipeline sweep, whose record stands in runs/, is
not run again. The table below gives the worst setup at SS of the paths
that start or end in each part of the recurrence, the worse of the two
paths, in run 32 and run 33.

==============================================  ===========  ===========
Part                                            Run 32 (ps)  Run 33 (ps)
==============================================  ===========  ===========
Bank read into ``bank_data_q``                  +309.1       +268.4
Into ``bank_data_q`` (write compare)            -21.7        +16.5
From the W2 registers (forwarding select, d)    -33.3        +18.5
Rows of d times r_n (into ``w4_rows_q``)        -37.0        +9.1
Into the new mean's round, add, saturate        -32.7        +21.1
Rows of d times d2 (into ``w7_rows_q``)         -39.4        +9.3
From ``w10`` to ``w12_word_q`` (forwarding)     -15.8        +21.7
From the write queue and bank write data        +207.1       +196.6
==============================================  ===========  ===========

Rows are named by their registers, which the RTL numbers by the stage that
reads them. The bank read is not on the critical path. The worst paths are
the partial-product rows of the two multiplies, then the forwarding select
through the operand mux into ``w3_delta_q``. Every part keeps 9 to 22 ps
in run 33.

16.6  Digitizer inputs at 433 ps
--------------------------------

An input runs from its pin through a port buffer and the hold padding into
its port register in the port column. The minimum input delay of 0 at FF
needs padding of about 30 ps there, the hold time and the 8 ps hold
uncertainty on top of the clock's early and late derates. The same
buffers take about 1.8 times as long at SS, where the path has
666 - 433 - 21 = 212 ps less the register's setup and the clock derates.
Moving the port registers' clock early or late shifts setup and hold alike
against the ports' mean reference. The padding that a late clock needs at
FF costs at SS about what the late clock gains there, since the clock and
the padding slow down alike. The registers therefore stay near the mean,
within the port-register skew target of section 11.1, and the padding is
kept as short as hold at FF allows. The table below gives the
worst input of each group.

=================  =========================  =========================
Figure             Run 32 (release 1.5)       Run 33
=================  =========================  =========================
Setup at SS        -2.7 ps, 4 hold buffers    +21.2 ps, 3 hold buffers
Hold at FF         +16.9 ps                   +13.3 ps
Hold buffers       535                        383
=================  =========================  =========================

The new layout pads most inputs with two or three buffers where release
1.5 used three or four, because repair at 666 ps sees the setup cost of
each. In run 36 the digitizer inputs are the block's worst setup paths,
at +11.3 ps (16.9).

16.7  Spare modules at the grade
--------------------------------

The spare modules, their sites and the distance rule of section 13.2 stay
as they are. The rule rests on the control units' setup slack, which the
grade takes down. At 666 ps the fifth percentile of the control registers'
setup slack at SS is 92 ps in the window units, 124 ps in the compare
units and 326 ps in the APB file (run of record, S24), against 140, 172
and 374 ps of the same layout at 714 ps. With the window's 92 ps the rule
of section 13.2, 1.05 x (70 + 1.10 D + 0.0056 D^2) <= 92, gives
D = 15 um at 1.5 GHz, and the same layout gives D = 47 um at 1.4 GHz. A
metal-only change therefore closes at 1.4 GHz for every register, as
before, while at 1.5 GHz it closes by wire alone only on a register within
15 um of a module, or on one whose own path has more than the fifth
percentile's slack. Every metal-only change is signed off at both grades,
and one that closes only at 1.4 GHz is delivered for that grade.

16.8  Cost at 1.4 GHz
---------------------

The grade's layout also serves 1.4 GHz, where it carries the cells that
666 ps needs. From synthesis, the standard-cell area was estimated at 2.2%
over release 1.5's (13,402 against 13,112 um2 synthesized, with 3.8% more
cells), about 360 um2 after layout. Power at 1.4 GHz was estimated within
1 mW of release 1.5's, since the SRAMs' 119 mW and the clock tree do not
change, and the part of the logic, the repair buffers and the registers'
data of about 36 mW (section 15.1) grows with its area. Hold
buffers were expected fewer, since repair at 666 ps pads the digitizer
inputs less.

At 1.5 GHz the specification's 72 mW of bank power and the leakage of about
2.3 mW stay, and the rest of release 1.5's 195.1 mW, 120.8 mW, grows with
the clock to 129.5 mW, which with the larger area gives about 205 mW
against the grade's goal of 215 mW. The static drop grows with the current
from 1.87% to about 2.0% on VDD, against the limit of 3%. The measured
figures are in 16.9.

16.9  Targets and figures
-------------------------

The grade's goals stand in its sign-off configuration, and the hold
buffers in the project's own check (``make check-grade``). Release 1.5's
own goals were that release's, and its figures at 1.4 GHz are listed
beside the new layout's. Every figure below comes from the run of record
(run 36, sign-off S24 at both grades, the project's checks and
``make views-check`` on the same layout).

====================================  ==========  ============  ============
Figure                                Goal        S22 (1.5)     S24
====================================  ==========  ============  ============
Power on the workload at 1.5 GHz      215 mW      n/a           204.6 mW
Power on the workload at 1.4 GHz      none        195.1 mW      196.1 mW
Standard-cell area                    17,500 um2  16,248 um2    16,663 um2
Hold buffers                          2,400       1,664         1,766
SLVT share of cells                   35%         7.7%          8.9%
Slow view's minimum period            666 ps      706.9 ps      656.4 ps
Static drop, VDD and VSS, 1.5 GHz     3%          n/a           2.06%, 2.09%
====================================  ==========  ============  ============

The timing of the run of record at both grades is listed below, in ps at
the sign-off's corners.

====================================  ============  ============
Figure                                1.4 GHz       1.5 GHz
====================================  ============  ============
Setup, func, SS                       +28.3         +11.3
Setup, func, FF                       +117.6        +100.6
Setup, shift, SS                      +361.5        +313.5
Hold, func and shift, SS              +22.8         +22.8
Hold, func and shift, FF              +8.1          +8.1
====================================  ============  ============

The worst setup path at SS is ``dig_data_i[8]`` into its port register in
both grades, 17.0 ps apart as the budgets give (16.6). By unit, the worst
setup at 1.5 GHz is +13.0 ps in the Welford rows (``w7_rows_q``), +15.8 ps
in the NCO, +16.1 ps in the Farrow aligner, +16.4 ps in the CORDIC and
+17.7 ps in the halfband and the results unit. The shift mode's worst path
is a crossing into the core, bounded by one period of the grade.

The new tree was measured as below (``scripts/clock_tree_report.tcl`` and
the port skew check). The port registers lie within 9.5 ps of their mean at
SS and 4.8 ps at FF, against the target of 15 ps. At FF the banks are
clocked at 119 to 153 ps and the path registers at 191 to 211 ps, and every
SRAM input keeps at least +14.9 ps of hold at FF in the sign-off. The
registers sit 9 to 10 levels from the port, at 300.3 ps at SS on average
(release 1.5: 8 to 10 levels, 293.0 ps).

The outline is fixed, so utilization grows with the cells. The floorplan
check counts the synthesized cells by their footprint, 13,687 um2 (their
Liberty area is 13,402 um2), and finds 62.9% of the core for cells, taps
and banks against the 62% planned, 0.1 point (44 um2) inside its
tolerance of 1%; with scan flip-flops it is 66.6%. The fullest band
stretch holds 62.6% against the floorplan's 65% at placement. Synthesis
keeps all 21,826 registers of release 1.5, and the slice check finds the
same 11,966 scripted registers within 0.000 um of their sites.
