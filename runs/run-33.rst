Runs 33 to 36: the same RTL laid out at 666 ps
===============================================

1 Purpose
---------

Run 32 found release 1.5's layout 39.4 ps short at 666 ps in every datapath
unit. Runs 33 to 36 lay the same RTL out again with synthesis and the flow
at the grade's constraints, to find whether sizing and threshold choice
close each unit or whether a stage needs a change of its logic, and then
mend what the first layout showed in the flow (pomelo-psa specification,
sections 16.3 and 16.4).

2 What was run
--------------

``make eco`` in separate work trees, eight threads each, from synthesis
(run 33) and from the floorplan (runs 34 to 36, with run 33's synthesized
netlist). The sign-off's timing checks ran on runs 33 and 36 with
``signoff/pomelo_psa_1500.toml --only slack,clocks,electrical``, and its
power and drop checks on run 33 with both configurations.

3 Results
---------

Synthesis at 666 ps maps 91,309 cells with 19.5% SLVT, against 87,963 with
13.4% at 714 ps; the synthesized standard-cell area grows by 2.2%
(13,402 against 13,112 um2). Every run closed at 666 ps, as listed below.
Slack is the flow's last timing step at SS unless marked.

=========================================  =========  =========  =========  =========
Figure                                     Run 33     Run 34     Run 35     Run 36
=========================================  =========  =========  =========  =========
Floorplan repair                           stock      cells      buffers    cells
                                                      barred     removed    barred,
                                                                            no swaps
Placement TNS at the last round (ns)       -13.3      -45.0      -23.6      -12.9
Placed wire, HPWL (um)                     803,224    903,278    825,569    806,537
Routed wire (um)                           891,316    1,007,215  915,051    896,948
Global-route overflow (tracks)             372        539        309        843
Router violations                          0          0          0          0
Setup at SS after routing (ps)             +8.3       -5.6       +3.3       +9.7
Setup at SS, final (ps)                    +6.0       +1.3       +5.6       +11.1
Setup at SS, sign-off (ps)                 +9.1       n/a        n/a        +11.3
Hold at FF, sign-off (ps)                  +7.7       n/a        n/a        +8.1
Hold buffers                               1,427      2,020      1,652      1,766
SLVT share                                 8.9%       11.2%      9.6%       8.9%
RVT cells                                  3,828      0          0          0
Standard-cell area (um2)                   16,600     16,834     16,687     16,663
=========================================  =========  =========  =========  =========

Run 33's sign-off power on the workload is 195.3 mW at 1.4 GHz and
203.8 mW at 1.5 GHz, with a static drop of 2.16% (VDD) and 1.94% (VSS) at
1.4 GHz and 2.28% and 2.05% at 1.5 GHz::

  pass total: 203.8 mW on the run test=workload, mode func, corner TT
  pass drop/VDD: 2.2756 % (at most 3), 15.9 mV at clkbuf_leaf_1_g_path_1__u_path__0025_ (127.548, 109.35)
  pass power_mw: 203.8 (at most 215)

Run 36's sign-off timing at 666 ps::

  pass setup/func/SS: 0.011265 ns (at least 0), dig_data_i[8] to u_dig_if.data_o[8]$_DFF_P_/D
  pass hold/func/SS: 0.022822 ns (at least 0)
  pass hold/func/FF: 0.008096 ns (at least 0)

4 Diagnosis
-----------

Run 33 closes every unit at 666 ps with 8.9% SLVT. Its near-critical
paths have as many cells as run 32's failing ones (median 16 against 15)
but 24 ps less cell delay (510 against 534 ps at the median), so the
grade is a matter of sizing and threshold, and no stage needs a change of
its logic (section 16.3 gives the unit-by-unit figures).

Run 33 held 3,828 RVT cells, 3,138 of them ``INVxp33``, which the flow
bars. The stock floorplan step repairs setup under wire-load models before
placement, and it does so before any cell is barred. At 714 ps it had found
nothing to repair; at 666 ps it found four endpoints and turned 9,124 cells
into RVT ones, 5,731 of them ``INVxp33``. The abstract built from run 33
obstructs the RVT implant layers and no longer equals the committed one.
The barred cells are now set in the pin script, which that step runs first
(run 34). The repair then swapped 9,857 of synthesis's SLVT cells to LVT,
placement read 3.5 times the negative slack of run 33, weighted more nets
for timing and placed 12% more wire, and routed setup fell to -5.6 ps.
Removing synthesis's buffers in place of the repair (run 35) placed 3% more
wire than run 33. Run 36 keeps the repair but allows it no threshold swaps,
which leaves synthesis's threshold choice to placement and to the flow's
own repairs after it; it places as run 33 did and ends with the most slack.

Run 36's overflow of 843 tracks lies mostly in the south band under state
pair 3 (390 tracks), and most of it is shared by the Welford units' nets
(344 tracks path 0, 207 path 1), as in release 1.5 (run 31: 847 tracks).
The router closes with no violation, and the overflow is not a target of
the grade (``scripts/congestion_by_region.py`` on run 36's report).

5 Decision
----------

The RTL stays as it is. The flow bars its unused cells and makes no
threshold swaps in the floorplan step (commits 2393514 and 05a12c6), and
run 36's flow is that of the run of record (S24).

6 Not checked
-------------

Runs 34 and 35 were judged on the flow's own timing and were not signed
off. Run 33's per-unit analysis (section 16.3) was not repeated on run 36.
