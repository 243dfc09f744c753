####################
pomelo-psa interface
####################

``pomelo_psa`` takes the digitizer stream on its west edge, sends results
on its east edge and is controlled over APB from its north edge. What is seen
at these ports and in the registers is specified here. The datapath, the
number formats, the clocks and the resets behind them are specified in the
pomelo-psa specification.

==========
1  Ports
==========

Each signal port has one of the prefixes ``dig_``, ``res_``, ``apb_`` or
``scan_``. The ports are listed below.

=================  ===  =====  ==============  =====  ==========================================
Port               Dir  Width  Clock           Edge   Function
=================  ===  =====  ==============  =====  ==========================================
``clk_i``          in   1      core_clk        North  Core clock, 1.4 or 1.5 GHz
``rst_ni``         in   1      asynchronous    North  Core domain reset, active low
``dig_data_i``     in   96     core_clk        West   Two samples per channel per cycle
``dig_trig_i``     in   4      core_clk        West   Trigger strobe per channel
``dig_frac_i``     in   48     core_clk        West   Trigger fraction per channel
``dig_trig_en_o``  out  4      core_clk        West   Trigger enable per channel
``res_tdata_o``    out  64     core_clk        East   Results beat
``res_tvalid_o``   out  1      core_clk        East   Beat offered
``res_tlast_o``    out  1      core_clk        East   Last beat of a packet
``res_tid_o``      out  1      core_clk        East   Path of the packet
``res_tready_i``   in   1      core_clk        East   Beat accepted
``apb_pclk_i``     in   1      apb_clk         North  APB clock, 100 MHz
``apb_presetn_i``  in   1      asynchronous    North  APB domain reset, active low
``apb_psel_i``     in   1      apb_clk         North  APB select
``apb_penable_i``  in   1      apb_clk         North  APB access phase
``apb_pwrite_i``   in   1      apb_clk         North  APB write
``apb_paddr_i``    in   12     apb_clk         North  Byte address
``apb_pwdata_i``   in   32     apb_clk         North  Write data
``apb_prdata_o``   out  32     apb_clk         North  Read data
``apb_pready_o``   out  1      apb_clk         North  Access complete
``apb_pslverr_o``  out  1      apb_clk         North  Access error
``scan_en_i``      in   1      static          North  Selects ``shift`` mode
``scan_in_i``      in   16     shift clocks    North  Chain inputs
``scan_out_o``     out  16     shift clocks    North  Chain outputs, 0 in ``func``
=================  ===  =====  ==============  =====  ==========================================

1.1  Digitizer pin order
------------------------

Sample s (0 or 1) of channel c carries bit b on ``dig_data_i[24c + 12s + b]``,
and the channel's fraction bit b is ``dig_frac_i[12c + b]``. The 152
digitizer pins are grouped by channel, channel 0 southmost, 38 pins to a
channel. Within channel c they run from south to north in the order below.

=========  ======================================  =====
Position   Pins                                    Count
=========  ======================================  =====
0 to 23    ``dig_data_i[24c]`` to ``[24c + 23]``   24
24 to 35   ``dig_frac_i[12c]`` to ``[12c + 11]``   12
36         ``dig_trig_i[c]``                       1
37         ``dig_trig_en_o[c]``                    1
=========  ======================================  =====

Pin 38c + position, counted from the south end of the west edge, is the pin
at that position of channel c. This order goes to the chip team at RTL
freeze.

================
2  Port timing
================

Port budgets count from the mean clock arrival at the registers of the
port's clock domain, which the constraints take from the built tree at every
corner. The port registers of ``dig_`` and ``res_`` are balanced as stated in the
pomelo-psa specification, section 11.1, and their mean arrival lies within
about 10 ps of the domain's, as the pomelo-psa integration notes, section
4.1, give for each corner. The block is sold in two speed grades on one
layout, with the core clock at 1.4 GHz (714 ps) or 1.5 GHz (666 ps). The
budgets of each grade are listed below, with the part left inside the
block.

=============================  ========  =================  =================  ============================
Ports                          Clock     1.4 GHz            1.5 GHz            Used inside for
                                         outside, inside    outside, inside
=============================  ========  =================  =================  ============================
``dig_`` inputs                core_clk  464 ps, 250 ps     433 ps, 233 ps     Pin to port register
``dig_trig_en_o``              core_clk  464 ps, 250 ps     433 ps, 233 ps     Port register to pin
``res_`` inputs and outputs    core_clk  321 ps, 393 ps     300 ps, 366 ps     Register to pin and back
``apb_`` inputs and outputs    apb_clk   5 ns, 5 ns         5 ns, 5 ns         APB file
``scan_`` ports in ``func``    chain     5 ns, 5 ns         5 ns, 5 ns         Static in ``func``
Every port in ``shift``        shift     5 ns, 5 ns         5 ns, 5 ns         Scan shift at 100 MHz
=============================  ========  =================  =================  ============================

The inside share is the period less the outside delay (714 - 464 = 250 ps
and 666 - 433 = 233 ps for the digitizer, 714 - 321 = 393 ps and
666 - 300 = 366 ps for the results stream, 10 - 5 = 5 ns). The digitizer
and results budgets are 65% and 45% of the period in both grades. The
minimum external delay is 0 on all ports, and the hold check runs against
a zero delay. The digitizer's outside delay is used by the chip's transport
layer, which drives across the die unregistered. Inputs are driven by a
``BUFx2_ASAP7_75t_R`` and outputs loaded with 4 fF, except the clock ports,
which are driven by a ``BUFx4_ASAP7_75t_R``.

Of the 233 ps of a digitizer input at 1.5 GHz, the setup uncertainty
(21 ps) and the port register's setup (about 24 ps) leave about 188 ps for
the wire from the pin and the hold padding (205 ps of 250 ps at 1.4 GHz).
The port registers therefore stand in the 6 um port column, within 10 um
of their pins. Of the 366 ps of a results output, the uncertainty, the
clock to Q (about 53 ps) and the clock OCV (about 20 ps) leave about 270 ps
from the output register to the east pins.

Every latency in core cycles, every rule of sections 3 to 7 and the ID are
the same in both grades. Only the period changes, so a time given in core
cycles is 714 ps or 666 ps a cycle.

========================================
3  Digitizer stream and trigger enable
========================================

3.1  Samples
------------

A port cycle is one core clock cycle at the digitizer port. In each port
cycle, each channel presents sample 0 and then sample 1 in time, with its
trigger strobe and fraction of the same cycle. The fraction is the trigger's
position within the output point period, in units of 1/4,096.

3.2  Arm, fill and enable
-------------------------

When an arm reaches a path, the path enters its fill state and selects the
arm's channel. The trigger enable of the path itself (the path enable) rises
FILL = 8 port cycles later,
in port cycle e (pomelo-psa specification, section 2.1). Port cycle e - 8 is
not before the arm's setup phase on APB, and e is at most 8 port cycles after
the arm completes.

``dig_trig_en_o[c]`` is the OR of the path enables of the paths that select
channel c. It comes from a register, and the value it shows in cycle t is the
value by which a trigger in cycle t is judged. The enable of a path is
seen at the port only where no other path selects the same channel.

Let t_N be the port cycle of the trigger that starts burst N. The path
enable stays 1 through t_N + 3 and is 0 from t_N + 4 on. Triggers at t_N + 1
to t_N + 3 therefore meet an open window (W is at least 8) and count as
missed. The enable also falls when the path is aborted or reset, and it stays
0 until the next accepted arm.

3.3  Trigger acceptance
-----------------------

A path judges ``dig_trig_i[c]`` of its channel in each port cycle t as listed
below, where t_prev is the cycle of the path's previous accepted trigger.

=========================================  ==========================================
Condition in cycle t                       Outcome
=========================================  ==========================================
Path enable 0                              Ignored and not counted
Path enable 1, no window open              Accepted. Points 0 to W - 1 are taken at
                                           point cycles t to t + W - 1, with the
                                           fraction of cycle t.
Path enable 1, window open                 Not used. MISSED increases by 1 and
(t < t_prev + W)                           saturates at 65,535.
=========================================  ==========================================

A trigger at t_prev + W is accepted, so windows can follow each other with no
gap. The first accepted trigger after an arm starts the reference burst, and
the next N start measured bursts 1 to N. A trigger inside the reference
burst's window is missed in the same way as one inside a measured window.

=========
4  APB
=========

4.1  Protocol
-------------

The register file is an APB slave with ``apb_pready_o`` and
``apb_pslverr_o``. Each transfer is a whole 32-bit word, and
``apb_paddr_i[1:0]`` is ignored. An access completes at the rising edge at
which ``apb_psel_i``, ``apb_penable_i`` and ``apb_pready_o`` are 1, and
``apb_pslverr_o`` and ``apb_prdata_o`` are valid only then. Accesses complete
in their first access-phase cycle, without wait states, except in the cases
below:

* an arm or abort, which waits for the core (section 4.4);
* a read of STATUS or MISSED after an APB reset, which waits for the first
  status snapshot (section 4.5);
* any access while the APB side is in reset, when ``apb_pready_o`` is 0.

4.2  Register map
-----------------

The map is listed below. Path i has its block at 0x100 + 0x40 i, so path 0
starts at 0x100 and path 1 at 0x140.

=============  ==========  ======  ============  ===========================================
Address        Register    Access  Reset         Fields
=============  ==========  ======  ============  ===========================================
0x000          ID          RO      see 4.6       [31:8] 0x5053_41, [7:4] revision,
                                                 [3:0] ``PATHS``
block + 0x00   CONTROL     WO      0             [0] ARM, [1] ABORT, read as 0
block + 0x04   CHANNEL     RW      0             [1:0] digitizer channel
block + 0x08   TUNING      RW      0             [31:0] NCO tuning word F
block + 0x0C   WINDOW      RW      8             [10:0] window length W, 8 to 1,024
block + 0x10   BURSTS      RW      1             [11:0] burst count N, 1 to 4,095
block + 0x14   STATUS      RO      see 4.5       [0] busy, [1] reference done, [2] done,
                                                 [3] core in reset, [4] saturated,
                                                 [27:16] measured bursts
block + 0x18   MISSED      RO      see 4.5       [15:0] missed triggers
=============  ==========  ======  ============  ===========================================

Unlisted bits read as 0. All other addresses are unmapped, including the
block of path 1 when ``PATHS`` is 1.

4.3  Access outcomes
--------------------

Each kind of access ends as listed below.

==================================================  ========  ==================================
Access                                              PSLVERR   Effect
==================================================  ========  ==================================
Read of a mapped register                           0         Returns its value
Read of STATUS or MISSED, core seen in reset        1         Returns idle values (4.5)
Write of CHANNEL or TUNING                          0         Field taken, other bits ignored
Write of WINDOW or BURSTS, whole word in range      0         Value taken
Write of WINDOW or BURSTS, whole word out of range  1         None
Write of CONTROL with bits 1:0 = 0                  0         None, no wait
Write of CONTROL with bit 0 = 1 and bit 1 = 0       see 4.4   Arm
Write of CONTROL with bit 1 = 1                     see 4.4   Abort
Write of ID, STATUS or MISSED                       1         None
Read of an unmapped address                         1         Returns 0
Write of an unmapped address                        1         None
==================================================  ========  ==================================

The range of WINDOW and BURSTS is judged on the whole 32-bit word, so a word
with any bit set above the field is out of range. The configuration
registers therefore always hold legal values. They can be written at any
time, and a write while the path is measuring changes only what the next arm
carries.

4.4  Arm and abort
------------------

An arm carries the values of CHANNEL, TUNING, WINDOW and BURSTS, as left by
the accesses completed before it, into the core, which keeps them for the
whole measurement. Arm and abort hold ``apb_pready_o`` low until the core
acknowledges the request, and complete within 16 APB cycles of their setup
phase unless a reset intervenes.

An arm is accepted when the core, as it takes the request, finds the path
idle (neither measuring nor sending a packet). The access then completes with
``apb_pslverr_o`` = 0. In the same cycle the APB copy of the path's status
is set to busy 1, reference done 0, done 0, saturated 0, measured bursts 0
and MISSED 0.

An abort completes with ``apb_pslverr_o`` = 0. A path commits to its packet
in the core cycle after the one in which it is granted the results port
(section 5.2), at most 4 core cycles before the header is first offered. The
effect of an abort depends on the path's state when the core takes it:

* Idle: none.
* Armed, filling, measuring or waiting for the results port, up to and
  including the cycle of the grant: the path stops and sends no packet, and
  no header of the measurement is offered. Busy and done are 0, reference
  done, saturated, measured bursts and MISSED keep their values, and the path
  enable is 0 before the abort completes. The path can be armed again at once.
* Committed to its packet: none. The packet completes, and done follows its
  last beat.

The acknowledge of an abort crosses back to the APB clock, so the access
completes at least two APB periods after the core takes it. At the ports an
abort and the first offer of the header are therefore in free order, and a
header can be offered while the abort is in progress. The outcome is settled
when the abort completes. Either the header has been offered and the packet
completes, or the path has stopped and no header of the measurement follows.

Refused arms and aborts are listed in section 7.

4.5  Status copy
----------------

STATUS and MISSED of both paths are read from a copy in the APB domain. The
core takes a snapshot of all status fields of both paths in one core cycle
and sends it across with a four-phase handshake, and the copy is loaded only
with whole snapshots. The fields of one read therefore belong to one core
cycle. A new snapshot is started as soon as the previous one has been
acknowledged, so the copy shows the core's state of a cycle at most 16 APB
periods before the start of the access's setup phase. This follows from a
transfer of at most 4 APB periods (one to sample, three synchronizer flops)
and a four-phase round trip of at most 8 APB periods plus 8 core cycles,
126 ns in all. A missed trigger in port cycle t is in every snapshot taken
in core cycle t + 3 or later, and the end of a window whose last point is in
port cycle t in every snapshot taken in core cycle t + 4 or later.

After an accepted arm the copy of that path ignores all snapshots taken
before the core accepted the arm, and keeps the values set by the arm and
drops the next snapshot to arrive, which may be older than the arm. A done
of the previous measurement therefore cannot appear after a second arm. An
abort that stops the path works the same way. From the next access the copy
shows busy 0 and done 0, its other fields keep their values, and snapshots
taken before the core took the abort are ignored. For 17 APB periods after
an arm or an abort of a path completes, a read of that path may still return
the values that the command set, and after an abort the other fields as they
were. From then on the bound of 16 APB periods holds.

The status fields have the meaning listed below.

======================  ==============================================================
Field                   Meaning
======================  ==============================================================
busy                    1 from an accepted arm until the last beat of the packet has
                        been accepted, or until the path stops without a packet
reference done          1 once the window of the reference burst has ended
done                    1 once the last beat of the packet has been accepted, until
                        the next accepted arm or a core reset
core in reset           1 while the APB side sees the core domain in reset
saturated               1 once a saturating rescale of the path has saturated for a
                        point of the measurement, until the next accepted arm or a
                        core reset (section 4.7)
measured bursts         Measured bursts whose window has ended, N when done
MISSED                  Missed triggers of the measurement (section 3.3)
======================  ==============================================================

While the APB side sees the core in reset, a read of STATUS returns
0x0000_0008 and a read of MISSED returns 0, and both complete at once with
``apb_pslverr_o`` = 1. Otherwise, after an APB reset, a read of STATUS or
MISSED waits until the first snapshot taken after the reset has arrived,
which is within 16 APB periods of the later of the APB side leaving reset
and STATUS bit 3 clearing. After a core reset the copy shows no snapshot
taken before the reset.

4.6  Revision
-------------

ID bits 7:4 hold the revision of the block, which is 2 for the block
specified here. The ID of each revision reads as listed below.

==========  ===========  ===========  ==========================================
Revision    PATHS = 1    PATHS = 2    Difference
==========  ===========  ===========  ==========================================
0           0x5053_4101  0x5053_4102  First release
1           0x5053_4111  0x5053_4112  STATUS bit 4, saturated (section 4.7)
2           0x5053_4121  0x5053_4122  Header bit 16, saturated (section 5.2)
==========  ===========  ===========  ==========================================

In revision 0, STATUS bit 4 reads 0, and in revisions 0 and 1 header bit 16
is 0. The ID is the only register that tells revisions 1 and 2 apart.
Revision 2 was first delivered as release 1.4, made in the metal layers of
the release 1.3 layout (pomelo-psa specification, section 14).

4.7  Saturation flag
--------------------

Every saturating rescale of a path, as listed in the pomelo-psa
specification, section 3.9, reports whether it saturated, that is, whether
its rounded value lay outside its field before the clamp. A result that
equals the end of its field without being clamped does not count. A
saturation counts for the flag when it belongs to a point of the
measurement, which is a point of the reference burst or of a measured burst,
as follows:

* halfband output: any of the four outputs y[b - 1] to y[b + 2] that the
  point interpolates (pomelo-psa specification, section 3.4);
* Farrow output: the point's own output z;
* amplitude deviation: the point's deviation, in measured bursts only.

Outputs of the halfband that no point reads, and samples between windows,
do not count.

The flag is held in the core for each path. It is cleared when the core
accepts an arm and by a core reset, and it is kept by an abort and by an APB
reset, like reference done, measured bursts and MISSED. It travels in the
status snapshot with the other fields, so a read still returns the fields
of one core cycle. A saturation of point k of a burst whose trigger was
accepted in port cycle t is in every snapshot taken in core cycle
t + k + 54 or later, until the flag is cleared. With the age of the copy
(section 4.5), a STATUS read that starts 54 core cycles and 16 APB periods
after port cycle t + k returns it, if it also starts 17 APB periods or more
after the last arm or abort of the path completed. The last point of burst N
is processed before the packet is offered, so a read that shows done 1 shows
the flag of the whole measurement. The packet's header carries the same flag
(section 5.2).

A saturation of a point that is still in the datapath when the core takes
an abort, or the abort of an APB reset, is dropped, because the path stops
and its datapath is cleared by the next arm. The flag keeps the value that
it had when the abort was taken.

===================
5  Results stream
===================

5.1  Stream rules
-----------------

The results port is an AXI4-Stream master on core_clk. A beat is transferred
at a rising edge at which ``res_tvalid_o`` and ``res_tready_i`` are 1.
``res_tvalid_o`` never waits for ``res_tready_i``. Once a beat is offered,
``res_tvalid_o``, ``res_tdata_o``, ``res_tlast_o`` and ``res_tid_o`` hold
until it is transferred. A core reset is the only exception, and it ends the
packet. ``res_tready_i`` may stay low for any time. Beats can be separated by
cycles with ``res_tvalid_o`` = 0, and all 8 bytes of a beat are valid.
While ``res_tready_i`` is 1, a packet in progress has at most 6 cycles
without a beat, and its last beat is transferred at most 4.5 W + 4 core
cycles after its header is first offered.

5.2  Packet
-----------

Each completed measurement gives one packet of 1 + 2W beats. The header beat
comes first, laid out as follows.

=======  ==========  =======================================================
Bits     Field       Value
=======  ==========  =======================================================
63:48    Marker      0xFFFF
47       Path        i, as on ``res_tid_o``
46:36    W           Window length of the arm
35:24    N           Burst count of the arm
23:17    Reserved    0
16       Saturated   Saturation flag of the measurement (section 4.7)
15:0     Missed      MISSED at the end of the measurement
=======  ==========  =======================================================

The header takes the saturation flag in the core cycle in which the path is
granted the results port, the cycle in which it also takes W, N and MISSED.
That is after the last point of burst N has been processed, and the flag
cannot change again before the next arm. The header's bit 16 therefore
equals bit 4 of every STATUS read of the path that shows done 1 for the same
measurement, and a packet carries the flag of its own measurement only, even
when both paths' packets follow each other with different flags.

Point p (0 to W - 1) follows in beats 2p + 1 and 2p + 2. The first holds the
amplitude half of the point's state word (bits 63:0) and the second its phase
half (bits 127:64), laid out as follows.

=======  ==============================================
Bits     Field
=======  ==============================================
63:20    M2, unsigned 42.2 (1/4 LSB^2)
19:0     Mean, signed 16.4
=======  ==============================================

``res_tlast_o`` is 1 on the last beat, the phase beat of point W - 1, and
``res_tid_o`` carries the path on all beats of the packet. The header is
offered only after the last update of burst N has been made, and it counts as
offered from the first cycle in which ``res_tvalid_o`` is 1 with it.

5.3  Marker
-----------

The marker lets a sink find the next header after a packet that a core reset
cut short. It cannot occur in a data beat. Bits 63:48 of a data beat hold
M2[43:28], and the marker would need M2 of at least 0xFFFF x 2^28 =
2^44 - 2^28. M2 is at most 4,095 x 65,535^2 quarter-LSB^2 units
(pomelo-psa specification, section 3.8), and::

    4,095 x 65,535^2 = 2^44 - 2^32 - 2^29 + 2^17 + 2^12 - 1
                     = 17,587,354,341,375

which is more than 2^32 below 2^44. M2[43:28] is therefore at most 0xFFEE.

5.4  Packet order and done
--------------------------

The paths are served in turn, one whole packet at a time. A path's packet
starts waiting 70 core cycles after port cycle t_N + W - 1, the last point
of its burst N, the same for both paths. On a free port its header is first
offered 5 core cycles later. The packet that started waiting first is sent
first. When both started in the same cycle, path 0 is sent first. The other
packet's header follows within 8 core cycles of the first packet's last
beat. A path sets done, and clears busy, at the core edge after the one at
which its last beat is transferred.

=========================
6  Resets at the ports
=========================

A reset pin acts on the outputs of its domain at edge 4 and on the other
domain within 5 APB periods, as defined in the pomelo-psa specification,
section 8.2. Both pins must be held low for at least 80 ns (same document,
section 8.3). While a reset is applied, the outputs listed below take these
values.

=====================  ====================  =======================================
Output                 Reset                 Value
=====================  ====================  =======================================
``dig_trig_en_o``      ``rst_ni``            0
``res_tvalid_o``       ``rst_ni``            0
``res_tlast_o``        ``rst_ni``            0
``res_tid_o``          ``rst_ni``            0
``apb_pready_o``       ``apb_presetn_i``     0
``apb_pslverr_o``      ``apb_presetn_i``     0
=====================  ====================  =======================================

``res_tdata_o`` and ``apb_prdata_o`` are not defined while their valid or
ready signal is 0. ``res_tlast_o`` and ``res_tid_o`` keep the value of the
last beat once ``res_tvalid_o`` has fallen.

Accesses at each port during and just after each reset end as listed below.
"First cycle after" means the cycle in which the pin is first sampled high.

=================  ===========================================  =============================================
Reset              During the reset                             First cycle after, and later
=================  ===========================================  =============================================
``rst_ni``         Triggers ignored. No beat offered, and       Enables stay 0 until an accepted arm. STATUS
                   ``res_tready_i`` ignored. Once the APB       bit 3 stays 1 for at least 3 and at most 5
                   side sees the reset, configuration writes    APB periods. An arm or abort whose setup
                   are taken, arm and abort are refused, and    phase falls while STATUS bit 3 is 1 is
                   STATUS and MISSED read as in 4.5.            refused. A later arm is accepted and runs
                                                                with the configuration registers as written.
``apb_presetn_i``  No APB access completes. The core aborts     An access in progress completes after edge 4
                   each path as in 4.4. A packet to which the   with its usual effect, except that a STATUS
                   path has committed completes on the stream   or MISSED read waits as in 4.5. Registers
                   port.                                        read their reset values.
Both               As for each reset alone. The block is idle,  As for each reset alone
                   and no packet continues.
=================  ===========================================  =============================================

==================================
7  Requests that meet
==================================

Wherever two requests can meet on one address or resource, the outcome is
listed below. Where the order between them is free, both permitted outcomes
are given, and no mixture of them occurs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - STATUS or MISSED read while the core updates the status
     - The read returns one whole snapshot, at most 16 APB periods old,
       except as section 4.5 gives after an arm or an abort. Which snapshot
       is returned is free within that bound.
   * - Configuration write while the path measures
     - The register takes the value. The measurement and its header keep the
       values of their arm.
   * - Arm while the path measures or sends a packet, or after an APB reset
       while a packet completes
     - Refused with ``apb_pslverr_o`` and no effect. The core judges busy, so
       the arm is refused until the last beat has been accepted, whatever the
       APB copy shows.
   * - Second arm after done
     - Accepted. STATUS reads busy 1 and done 0 from the next access, and the
       old done does not return (section 4.5).
   * - Arm or abort while the core is in reset, or a core reset before the
       core acknowledges
     - If the APB side sees the core reset before the acknowledge, the access
       completes with ``apb_pslverr_o`` and no effect. A core that had taken
       the request is reset, so the path is idle either way.
   * - Abort of an idle path
     - Completes without error and has no effect. Done stays as it was.
   * - Abort while armed, filling or measuring (including the reference
       burst)
     - The path stops and sends no packet (section 4.4). Later triggers are
       ignored, and an arm right after the abort is accepted.
   * - Abort or APB reset while the path waits for the results port or
       sends its packet
     - Taken up to and including the cycle in which the path is granted the
       port, the abort stops the path. No header of the measurement is
       offered and the path is free. Taken later, it finds the packet
       committed (section 4.4). The packet completes, STATUS shows busy (also
       after an APB reset), arms are refused until the last beat is accepted,
       and done is then set. At the ports the order between an abort and the
       first offer of the header is free.
   * - Saturation while the status snapshot is taken
     - A snapshot taken in core cycle t + k + 54 or later shows the flag
       (section 4.7). A STATUS read that starts less than 54 core cycles and
       16 APB periods after port cycle t + k, or less than 17 APB periods
       after the last arm or abort of the path completed, may return the
       flag either set or not set.
   * - Trigger inside an open window
     - Missed (section 3.3). The open window is not changed.
   * - Trigger during the reference burst
     - Missed, as inside any window
   * - Trigger while the path enable is 0 (fill, from t_N + 4, idle)
     - Ignored and not counted
   * - Both paths on one channel
     - Each path judges the trigger by its path enable. The port shows the OR.
   * - Read and write of one state bank in one cycle
     - Internal. The write waits in the bank's queue (pomelo-psa
       specification, section 4.3), nothing is seen at the ports, and the
       results are exact.
   * - Results readout and updates of the same path
     - Internal. The readout starts after the last update, and the results
       are exact.
   * - ``res_tready_i`` low while a beat is offered
     - The beat is held unchanged and is never withdrawn. Measurements of
       both paths go on, and only the readout and done of the waiting path
       are delayed.
   * - Both paths finish together
     - When both last windows end in the same cycle, path 0 is sent first and
       path 1 after it. Otherwise the path whose last window ended first is
       sent first (section 5.4).
   * - Marker pattern in a data beat
     - Cannot occur (section 5.3).
   * - Core reset while a packet is sent
     - ``res_tvalid_o`` falls at edge 4 and the packet ends without
       ``res_tlast_o``. Both paths are idle with busy and done 0. A packet that
       was waiting is not sent.
   * - A reset in any cycle of an arm, abort or snapshot transfer
     - Both ends return to idle with no spurious event. The path is idle
       after the reset, except that a committed packet completes after an
       APB reset. A status read does not return a mixture of two
       snapshots.
