Status and stream timing at the interface
=========================================

1 Purpose
---------

The pomelo-psa interface document states when port events enter the
status copy, how old a read may be after an arm or an abort, how fast a
packet is read out while ``res_tready_i`` is 1, and when a packet starts
waiting for the results port (sections 4.5, 4.7, 5.1, 5.4, 6 and 7). This
record gives what each statement rests on: a probe run on the RTL of
commit 0176b07, a reading of the register file, or a probe that is not in
the repository.

2 Probe bound into the bench
----------------------------

``scripts/stream_timing_probe.sv`` is bound into the main bench and prints
one line per event; it judges nothing. Build and runs, Verilator 5.046, core
clock 0.714 ns::

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-ZERODLY -j 4 \
    --top-module pomelo_psa_tb -Mdir build/probe -f tests/rtl.f \
    tb/psa_tb_pkg.sv tb/psa_tb_apb.sv tb/psa_tb_digitizer.sv \
    tb/psa_tb_stream.sv tb/pomelo_psa_tb.sv scripts/stream_timing_probe.sv
  build/probe/Vpomelo_psa_tb +test=T +period_ns=0.714 [+probe_ready]

for T in workload, windows, long, triggers and backpressure, each with the
bench's own sink and with ``+probe_ready`` (sink ready throughout). All ten
runs ended in BENCH PASS. Core cycle n ends at the n-th rising edge; port
cycle t_N is the cycle of the trigger of burst N at the port.

=================================================  ==========================================
Event                                              Found in every case
=================================================  ==========================================
Miss in port cycle t shows in the status           from core cycle t + 3 (72 misses)
Measured bursts N shows, last point in port        from core cycle t + 4 (88 measurements)
cycle t
Request reaches the results unit's register        70 core cycles after port cycle
                                                   t_N + W - 1 (88); its input 69
Header first offered, port free                    5 core cycles after that (77 of 88; the
                                                   others waited for the other path)
Done 1 and busy 0 show                             2 cycles after the cycle whose ending
                                                   edge transfers the last beat (88), so
                                                   both are set at the next edge
Last beat after the header's first offer,          4.5 W + 1 for W = 8, 10, 12, 16, 32, 64
``res_tready_i`` 1 throughout (62 packets)         and 1,024 (4,609 cycles at 1,024);
                                                   4.5 W + 3.5 for W = 9, 11, 13
Longest run without a beat in those packets        6 cycles
=================================================  ==========================================

3 Read in the register file
---------------------------

``rtl/psa_apb_regs.sv`` was read for the statements that follow from its
logic alone:

* A command's result sets the path's skip flag and the copy's fields, and
  the next snapshot to arrive is dropped whatever its age; a snapshot that
  arrives in the cycle of the result is not loaded either, because the
  result takes priority (interface, section 4.5).
* The copy is held in reset while the APB side sees the core reset, so no
  snapshot taken before a core reset is shown after it; a read waiting
  after an APB reset is answered only by a snapshot that arrives while the
  APB side no longer sees the core reset (section 4.5).
* An arm or abort is refused when its first selected cycle, normally the
  setup phase, sees the core reset, the signal that STATUS bit 3 shows
  (section 6).
* Read data are registered at the end of the setup phase from the copy as
  it stood during it (section 4.5).

4 Not repeated here
-------------------

The status copy's age after an arm or an abort (sections 4.5, 4.7 and 7)
rests on probe runs made when the behaviour was found, which are not in the
repository and were not repeated for this record: with path 0 on channel 1,
W = 64, N = 2 and a trigger in every port cycle, MISSED read back to back
from an arm's completion returned 0 in accesses starting up to 18.6 APB
periods after the core accepted the arm; after an abort of W = 16, N = 200
with back-to-back triggers, STATUS showed fewer measured bursts than the
windows ended before the abort's setup phase in reads starting up to 21 APB
periods after it; over 1,800 arms and aborts at random phases, the first
snapshot taken after the core took the command was loaded at most 15.0 APB
periods after the access completed. The handshake bounds that at 15 APB
periods plus 16 core cycles (161.4 ns at 1.4 GHz, 160.7 ns at 1.5 GHz), inside
the 17 APB periods that the interface gives. The register file unit test
(``make units``) checks the saturation flag against these rules from 500 ns
after the flag settles and 250 ns after a command, and does not measure
the bound.
