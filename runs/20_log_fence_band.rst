.. ----------------------------------------------------------------------------
.. 20_log_fence_band.rst: the top with the fail log fenced and a taller core band
.. ----------------------------------------------------------------------------

=======================================================
Run 20: the fail log's fence and a taller core band
=======================================================

The top was built again from its floorplan at 12 threads with ``make top`` in the project's build
folder, on the run 19 site (its databases and views kept with ``make -o``) and the run 19
synthesis of the top (kept likewise: the top's synthesis inputs are unchanged but for the
floorplan and route settings in ``flow/mstg_top.tcl``). Three changes went in:

- The floorplan (section 20.1): the core band is 500 um high instead of 440 um, which makes the
  die 3,456.76 x 2,010.08 um (6.95 mm2, goal at most 7.0 mm2), and the fail log's port logic
  takes a fence of its own under the log macros' port 0 pins.
- Each ECO round splits the top's clock gates whose registers read over 0.225 ns of clock slew
  at ss (``flow/gate_split.tcl``, section 20.3).
- The global route's congestion rounds went from 15 to 50 (section 20.4). The change was made
  while the build ran: the global-route stage and the first ECO round ran with 15, the second and
  third ECO rounds with 50. A clean build uses 50 in every stage, so its global route and first
  round will differ from this run's.

20.1 The floorplan
==================

In run 19 the log macros stood 60 um from the core's west edge, flush with the core band's
south edge, 32.5 um below the pattern-buffer row, and a soft blockage kept global placement out
of the boundary strip below them east of x = 320 um. The log's port logic was split: its
registers stood from x = 23 to 1,914 um, the read pointer's increment at x = 29 to 571 um and the
read pointer at x = 1,107 um, and the worst path (-1.047 ns) ran 2 mm from ``log_read_reg`` to the
read pointer through nine wire buffers, some of them in the north strip. Of the 60 router
markers 54 lay at the east log macro, and in a trial of run 19 a tree net detoured through the
32.5 um gap above it.

Each floorplan below was taken to global route from the same synthesis, with the log's fence
(633 cells: ``u_fail_merge.u_log``, the fail merge's ``log_read_high`` register and the register
file's log read strobe, read data, level and drop count registers) 50 um high under the macros'
port 0 pins:

=============================================  ==========  ==================================
Floorplan                                      Overflow    Other
=============================================  ==========  ==================================
Run 19: band 440 um, macros 60 um from the     455         no log fence
west edge
Macros 60 um lower, into the boundary strip,   24,874      groute's repair stopped: 5 wire
280 um from the west edge                                  buffers found no place (DPL-0036)
Band 500 um, macros 280 um from the west edge  1,155       setup -0.087 ns after repair; the
                                                           detailed route was stopped
Band 500 um, macros 60 um from the west edge   264         built (sections 20.2 onwards)
=============================================  ==========  ==================================

The overflow is the global route's at 15 congestion rounds. Lowering the macros took the strip's
east-west tracks below them, which then held the site interfaces and the log's fence as well;
moving them east moved the corner where the west end's traffic turns north, and the overflow
gathered there (x = 1,100 to 1,400 um). The built floorplan leaves 92.5 um between the log
macros and the pattern row. On the placed top the log's registers all stand between x = 299 and
1,305 um, y = 897 and 943 um, and the floorplan check finds 7 logic cells in halos and channels
(25 in run 19), all tie cells of the macros' unused second ports.

20.2 Top stages
===============

============================  ==========  ==========  ==========================================
Stage                         Setup (ns)  Hold (ns)   Other
============================  ==========  ==========  ==========================================
Placed (ideal clocks)         +0.090      --          59.6% utilization, 61,543 instances
Clock tree                    +0.011      +0.100 ff   60.0%
Global route                  -0.274      +0.101 ff   overflow 264 (met1 114, met3 73, met2 55)
Detailed route                -0.643      +0.001      65 markers after 12 rounds, 782 antenna
                                                      nets (the flow's extraction)
============================  ==========  ==========  ==========================================

The worst path after the detailed route was the fail merge's record to the log's write data
(``u_fail_merge.u_log.port_wdata_low[31]``, -0.643 ns); ``log_read_reg`` no longer appears among
the worst. Of the 65 markers 54 lay at the east log macro's south edge (47 met2 to met4 shorts, most with
the macro's pin-row obstruction at y = 1,017.7 um, and 7 met5 spacing markers), and 11 at x =
1,454 um, y = 1,152 um (met1 and met2).

20.3 The top's ECO rounds
=========================

The three rounds ran as in run 19 (whole route in each, repair again on the new guides, diodes
before the detailed route). New in this run, each round first splits the clock gates whose
registers read over 0.225 ns of clock slew at ss on the round's input extraction
(``flow/gate_split.tcl``, commit of this run): a clone of the gate takes the registers on one
side of their median along the longer axis, and both gates stand at their halves' centroids in
the registers' fence. The limit comes from the run 19 trial, where the registers at 0.147 to
0.161 ns at tt read 0.251 to 0.279 ns at ss. Tried on that trial's database without writing it,
the split found 25 of 297 gates.

=========================================  ===============  ===============  ===============
Figure                                     Round 1          Round 2          Round 3
=========================================  ===============  ===============  ===============
Setup WNS at ss on the input's extraction  -0.643 ns        -0.819 ns        -1.999 ns
Clock gates split                          34 of 295        8 of 329         2 of 337
Repair: slew, capacitance pins found       545, 8           409, 10          376, 9
Repair: cells resized, buffers inserted    211, 79          117, 64          73, 42
Hold buffers                               98               4                8
Diodes on old wires                        3,911            1,908            1,589
Repair on the new guides: slew,            180, 10;         222, 23;         145, 11;
capacitance; buffers                       110              233              98
Diodes on the new guides; antenna nets     2,587; 174       1,667; 110       1,099; 73
left on the guides
Global route congestion rounds             15               50               50
Router markers at the end                  27               1                10
Antenna nets after the detailed route      364              300              222
=========================================  ===============  ===============  ===============

The flow's final report on round 3: setup -0.978 ns at ss (TNS -6.96 ns), hold +0.080 ns at ff
(run 19: -1.047 ns, TNS -31.0 ns). The worst paths are the fail merge's record to the log's write
data (``u_fail_merge.record[17]`` to ``u_fail_merge.u_log.port_wdata_low[31]``, 21 levels,
-0.978 ns) and site 0's fail flag to the fail counters (``fail_count[29]``, 25 levels, -0.718
ns). After round 2 the first ran 6.9 to 10.8 ns through four wire buffers that the round's
repair had put along a global route from x = 1,561 um up through the north strip (y = 1,977 um)
and back down to x = 1,000 um: the record registers stand in the fail merge, east of the log
macros, and the subtract that forms the record's issue count stands in the log's fence, whose
unit takes every gate that feeds only its registers.


20.4 The top's clock
====================

Register clock arrivals at ss on the flow's extraction (core and reg_clk registers; the top's
core registers are the latest):

======================  ==================  ================  ================================
Database                Latest register     Over 6.0 ns       Clock slew at tt, worst (over
                                                              150 ps)
======================  ==================  ================  ================================
Detailed route          6.963 ns            571               --
ECO round 1             6.053 ns            37                163 ps (16 pins)
ECO round 2             6.075 ns            121               139 ps (0)
ECO round 3 (final)     6.048 ns            24                131.9 ps (sign-off)
======================  ==================  ================  ================================

The late registers of the detailed route all hung below the ``1_core_0`` tap, whose tree root
``clknet_0_clk_tap_1_core_0_net`` routed to 2,673 um of wire between pins 477 um apart (a
bounding box's half perimeter), through the pattern row's channel at x = 780 um, the north strip
and the channel at x = 1,470 um: the same detour as in run 19's routed trial. A trial on the tree
database of this run, global route alone at 2 threads, cleared the overflow with 50 congestion
rounds (0 gcells against 264 with 15), and no clock net's guides then ran longer than 1,125 um;
with clock nets kept to met3 to met5 as well (``clock_min_layer``), the overflow was also 0 but
more clock nets ran long. From the second ECO round on, the whole routes took 50 rounds. The
first round's whole route (still 15) routed the root net to 765 um, and in the final database no tap
net and no tree net of the first two levels below a tap (``clknet_0_*``, ``clknet_1_*``) has
more than 1.75 times the half perimeter of its pins in wire.

The clock slew at tt after round 1 came from one leaf net of the receiver
(``clkbuf_3_1__f_clk_part_3_south_5_net``, 17 registers and a dummy load, 644 um of wire in a 39
x 103 um box); after round 2 no clock pin was over 150 ps at tt.


20.5 A last routed stage, withdrawn
===================================

After the first sign-off run (below) a scripted stage on the third round's database buffered the
drivers still over their limits on its extraction (2) and routed those nets and the four nets of
its ten router markers again among the old wires (commit 3923231). Its detailed route stopped on
a pin without an access point (``fail_dropped[10]_reg/RESET_B``, DRT-1231), routed that net again
and then ended at 263 markers after twelve rounds (591 after the first). The stage was withdrawn
(commit 5994c95) and the final database written from the third round again. An incremental route among the old
wires had stalled in run 17 too.

20.6 The top's sign-off
=======================

``signoff run signoff/mstg_top.toml --record`` on the final GDS of round 3 first ended SIGNOFF
FAIL with 23 passed: the clocks check passed every item, and failed only because its pending row
was still listed; the routing check counted four met5 shorts where the H-tree's trimmed stubs end
against the lanes kept free for them, which are routing obstructions only. The final database
now drops those lanes (``flow/final.tcl``), the clocks row left signoff/pending, and the run on
the final database written again from round 3 ended::

    SIGNOFF OPEN mstg_top (not signed off): 24 passed; open: routing, antenna, drc, lvs, slack,
    electrical; not applicable: frozen, rebuilt, faults, record

=================================  ====================================  ========================
Check                              Run 20                                Run 19
=================================  ====================================  ========================
slack: setup at ss (func)          -0.978 ns, 19 endpoints, TNS -6.34    -1.047 ns, 51 endpoints,
                                   ns (record to log write data, fail    TNS -31.0 ns (log read
                                   counters)                             path)
slack: recovery at ss              -0.182 ns, 5 endpoints (core reset    +0.869 ns
                                   tree to record_issued)
slack: hold at ff                  +0.080 ns                             +0.024 ns
electrical: slew pins at ss        28 (22 diodes of one scan net at      51 (scan_out[9] 5.04 ns)
                                   10.5 ns, scan_out[10] 3.59 ns)
electrical: capacitance pins       1 (log macro dout0[24], 27.62 fF      0
                                   against 27.56 fF)
antenna nets                       223                                   214
routing: markers                   10 (at one short in the core band)    60 (55 at the lower log
                                                                         macro)
drc                                7 (1 ct.2, 6 m1.2)                    17
lvs                                1 short                               1 short, 4 macro-edge
                                                                         faults
clocks: port skew at ss            112 ps (limit 500)                    134 ps
clocks: clock slew at tt           131.9 ps (limit 150), passed          250.21 ps, failed
ir drop                            1.20% (limit 2.0%)                    1.20%
power at tt (workload)             193.7 mW                              193.9 mW
cell area, utilization             397,704 um2, 60.8%                    395,736 um2, 62.6%
=================================  ====================================  ========================

The recovery miss is new: the core reset's buffer tree runs 17 buffers from the west end to the
fail merge's record registers.


20.7 The project's own checks on run 20
=======================================

``make targets`` on the sign-off's extraction of both levels (the run 19 site, the run 20 top):

=========================================  ==================  ==================  ========
Check                                      ss                  ff                  Limit
=========================================  ==================  ==================  ========
Flat setup WNS                             -0.978 ns (FAIL)    +3.722 ns
Flat hold WNS                              +0.442 ns           +0.080 ns
Boundary hold, worst                       +0.973 ns           +0.215 ns
Tap spread over 14 taps                    0.066 ns            0.039 ns            0.100 ns
Insertion to the latest flop               6.148 ns (FAIL)     2.243 ns            6.0 ns
Core skew over 25,898 flops                0.529 ns            0.240 ns            0.6 ns
Hold buffers (assembled cell area)         0.33%               --                  8%
Site utilization (placed)                  52.7%               --                  52 +/- 2
=========================================  ==================  ==================  ========

The latest flop at ss is now a register inside ``u_site3``
(``g_column[10].u_column.expect_tap[9][1]``), no longer the timing-set table's gated registers,
and the earliest core register is the sequencer's (``u_playback.u_seq.u_exit.cycle_q[7]``).

The checks that the project writes were each seen to fail on their faulty input in the same run:
``make targets-bad`` rejected the late clock at u_site2's pin (boundary hold, tap spread,
insertion and skew at both corners) and the hold buffers beside every site flop (hold-buffer
share and site utilization). ``make check-htree`` held all 8 H-tree nets to met4 and met5 and
``make check-htree-bad`` rejected the trunk on met3. ``make scan-sim`` flushed all 21 chains of the
top's final netlist with the sites' netlists (1,590 core_clk and 346 reg_clk cycles), and ``make
scan-sim-bad`` failed on chain 2 alone. ``make site-budgets`` passed every group at the four placements, in both
modes and at both corners (160 checks), on the run 20 top. ``make site-budgets-bad``
found the slowed ``cfg_we`` of u_site2 alone broken at ss and ff. ``make handoff`` collected the
views of the run 19 site and the run 20 top, ``make check-handoff`` passed 38 checks on the 9
views, and ``make check-handoff-bad`` rejected the cut abstract and parasitics. ``make xcheck``
and ``make access-bad`` were not run again: their inputs, the RTL and the synthesis, did not
change since run 19.


20.8 Left open
==============

- Setup at ss (-0.978 ns): the fail merge's record registers are to join the log's fence, or the
  record's issue-count subtract to move to the fail merge's side, so that the cross-unit wire
  carries a register output; and site 0's fail flag to the fail counters (25 levels).
- The router's short of two nets in the core band (10 markers, 7 DRC markers, 1 LVS short) is to
  be cleared by a scripted stage that routes the whole level again from the third round's
  database (an incremental route among the old wires failed, section 20.5).
- 223 antenna nets, 28 slew pins (a scan net with 22 diodes) and one SRAM output 0.06 fF over its
  capacitance.
- The tree nets are routed like signal nets; 50 congestion rounds removed the detour of this run,
  but nothing holds the tree's upper nets to their shortest route.
- The floorplan check's `channels:logic` (7 tie cells of the macros' unused ports).
- A clean build will differ from this run: its global route and first ECO round take 50
  congestion rounds where this run's took 15.

