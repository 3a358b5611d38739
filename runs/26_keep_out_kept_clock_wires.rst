.. ----------------------------------------------------------------------------
.. 26_keep_out_kept_clock_wires.rst: the top's tree and ECO rounds with free tracks beside the H-tree and kept clock wires
.. ----------------------------------------------------------------------------

=====================================================================
Run 26: free tracks beside the H-tree, clock wires kept in each route
=====================================================================

Run 26 takes the top again from its tree stage, on run 24's placement and the run 19 site, with
the two changes that run 25's misses called for (section 26.1): the tracks beside the drawn H-tree
are kept free of routing, and each ECO round's whole route keeps the wires of the clock nets whose
cells the round did not change. It runs the same ten ECO rounds as run 25 (section 26.2) and ends
in one ``make signoff`` (sections 26.3 and 26.4). The top's stages from the tree on ran at 12
threads in the project's build folder, in two parts (tree stage to first detailed route, then the
rounds and the final), with every site file and the top's stages before the tree kept by ``make
-o``. After the build, the keys of the stages whose inputs had changed only in code or settings
that they do not use were written again and their outputs touched (``make -t``): the site's ECO
rounds, for ``flow/eco.tcl`` and ``flow/incremental.tcl`` (the new code runs only at the top), and
the top's stages 1 to 5, for ``flow/mstg_top.tcl`` (only its tree and trim settings changed).
``make site top`` then found every stage up to date.

26.1 Changes
============

- **Free tracks beside the drawn tree** (``flow/htree_wires.tcl``, ``flow/htree.tcl``, commit
  969a4ea). Each drawn met4 or met5 piece of 5 um or more, and each stub's lane, gets a routing
  obstruction one track pitch wide on each side, which the final stage removes with the other
  non-instance obstructions. A leaf within 20 ps of the latest keeps its stub (the trim's tolerance
  was 5 ps). In a trial on run 25's placement, tree stage to first detailed route, the leaves'
  coupling at ss was 0.114, 0.047, 0.030 and 0.017 pF against run 25's 0.145, 0.101, 0.052 and
  0.012 pF on its first route, and the first detailed route ended at 0 markers.
- **Clock wires kept** (``ECO_KEEP_CLOCK_WIRES`` in every top round, ``flow/eco.tcl`` and
  ``routed_clock_nets``, ``cells_kept`` in ``flow/incremental.tcl``, commit d5864ec). Before the
  round's whole detailed route, the routed clock nets whose cells all kept their master and place
  keep their wires (FLW-0185), so that a unit's clock delay, which the padding balanced, is not
  changed by a new route of its net. Run 25's last route had taken one part net along the pattern
  buffer's south edge (0.426 pF), the cause of its port-skew and core-skew misses.
- **Gate splits in the rounds that keep the clock** (``ECO_FREEZE_CLOCK``, rounds 8 to 10). They
  still keep the padding and the stubs, but now split slow clock gates and tap tree buffers: run
  25's last three rounds, which did not, left five registers of one gate clone at 190 ps of clock
  slew at tt.

Trials not kept, each on a copy in a folder of its own:

- **Run 25's tenth round again** on its ninth round's database, with 1,158 routed clock nets
  keeping their wires: 0 router markers, 31 antenna nets (run 25: 24); its late unit stayed at
  6.350 ns, since the detour was already in round 9's kept route.
- **Jumpers at a 50% margin** on the same round (``ECO_JUMPER_MARGIN=50``, 3 threads): 0 router
  markers after 13 passes, 35 antenna nets.
- **Diodes after the last whole route, judged on the guides** (run 25's final database): the
  incremental global route's antenna repair saw 56 nets over the ratio (24 on the wires) and put 98
  diodes on them; the router, on those nets alone, started at 1,757 markers, stopped once on a pin
  without access point (DRT-1231, handled by routing that pin's net again) and stood at about
  1,100 markers after five passes, where it was stopped. A detailed route of the same database with
  no net to route ended at 0 markers, so the markers came from the new routes.
- **Diodes after the last whole route, judged on the wires** (this run's final database, fillers
  removed, 4 threads; section 26.5).

26.2 The rounds
===============

Figures are the flow's: the worst setup and hold at the start of each round are the round before's
result on its extraction. The tree stage's leaf estimates on placement parasitics were 307.8,
365.5, 262.4 and 474.9 fF with stubs of 440, 288, 559 and 0 um. The global route ended with 19
gcells over (13 on met3); the flow's report on it read setup +0.050 ns at ss and hold +0.103 ns at
ff. The first detailed route ended at 0 markers.

=============================================  =======  =======  =======  =======  =======
Figure                                         Round 1  Round 2  Round 3  Round 4  Round 5
=============================================  =======  =======  =======  =======  =======
Setup WNS at ss on the input (ns)              -0.274   -0.174   -0.731   -0.226   -0.630
Hold WNS at ff on the input (ns)               +0.024   +0.065   +0.093   +0.101   +0.012
Diodes on the old wires                        3,673    1,812    794      554      358
Nets changed before the incremental route      1,210    396      241      170      276
Clock gates split                              26       0        3        4        0
Tap tree buffers split                         --       --       --       2        2
Padding cells added, removed                   --       17, 0    5, 0     1, 0     78, 17
Macro outputs buffered                         5        10       2        3        4
Hold buffers                                   132      34       4        265      160
Router markers at the end                      0        11       0        1        0
Antenna nets after the detailed route          214      102      66       56       43
=============================================  =======  =======  =======  =======  =======

=============================================  =======  =======  =======  =======  ========
Figure                                         Round 6  Round 7  Round 8  Round 9  Round 10
=============================================  =======  =======  =======  =======  ========
Setup WNS at ss on the input (ns)              -3.458   -0.171   -1.114   +0.175   +0.352
Hold WNS at ff on the input (ns)               -0.285   +0.033   +0.068   +0.096   +0.100
Diodes on the old wires                        333      123      124      99       108
Nets changed before the incremental route      108      85       62       60       53
Clock gates split                              0        2        1        0        0
Tap tree buffers split                         1        0        0        0        0
Padding cells added, removed                   3, 34    7, 2     kept     kept     kept
Delay cells made faster                        --       --       20       3        0
Macro outputs buffered                         4        3        3        3        3
Hold buffers                                   92       28       9        4        0
Router markers at the end                      5        4        0        9        0
Antenna nets after the detailed route          27       27       25       18       20
=============================================  =======  =======  =======  =======  ========

Rounds 2 to 10 kept the wires of 1,025 to 1,137 routed clock nets through their whole route
(FLW-0185). Round 1 reads the first route before any repair, and its padding is not set (as in
run 25). In rounds 2 to 7 the incremental global route's repair failed on the new guides
(RSZ-0074) and repaired on the placement estimate (FLW-0175), as in run 25.

- **The tap-buffer splits moved one tap's units.** Round 4 split two buffers of tap ``2_core``'s
  own tree (0.735 and 0.895 ns of slew at their loads), round 5 split both new halves again and
  round 6 a third buffer. Tap ``2_core``'s units moved from 5.21 to 5.30 ns to 5.56 to 5.72 ns, the
  window of the padding moved from 5.092 to 5.251 ns, and round 5's padding added 78 cells and
  removed 17, round 6's added 3 and removed 34. Round 6's input (round 5's result) read setup
  -3.458 ns and hold -0.285 ns, from which rounds 6 and 7 recovered.
- **The H-tree trim.** The trim lengthened leaf 3's stub by 459 um in round 1 and by 140 um in
  round 2, where the lane ended (178 um wanted, FLW-0084); from round 5 on leaf 3 stood 0.039,
  0.043 and 0.079 ns before the latest leaf with no lane left (FLW-0083). Leaves 0, 1 and 2 were
  lengthened by 177 and 218 um (round 1), 105 and 217 um (round 2), 94 and 70 um (round 3), 90 um
  (round 4), 100 um (round 5) and 140 and 135 um (round 7): the latest leaf changed from round to
  round, and the trim, which only lengthens, followed it.
- **The drawn wires' load still moves.** On the flow's extraction at ss the leaves read 0.302,
  0.296, 0.311 and 0.230 pF after the first route and 0.425, 0.395, 0.405 and 0.358 pF on the final
  (coupling 0.092, 0.049, 0.028, 0.019 pF and 0.122, 0.081, 0.060, 0.058 pF). Between the first
  route and round 1, level-1 net ``level1_1_0`` went from 0.122 to 0.104 pF of capacitance to
  ground with the same drawn wires (coupling 0.033 and 0.032 pF): the wires that cross it on the
  layers below and above change with each whole route, which the free tracks beside it do not
  hold. Leaves 1 and 3, with near-equal drawn lengths (met4 881 and 921 um, met5 541 and 525 um),
  read 0.296 and 0.230 pF on the first route, so that a calibration of capacitance per unit length
  cannot predict a leaf.

The final database, written with fillers from round 10, read setup +0.299 ns at ss and hold +0.098
ns at ff on the flow's extraction, with 0 router markers and 20 antenna nets.

26.3 Sign-off
=============

``make signoff SIGNOFF_CORES=15 THREADS=8 SIGNOFF_ARGS=--record`` ran both sign-offs and the
project's own checks in the project's build folder, every stage found up to date. The pending file
then held run 25's rows; the rows as committed were written after the run from its reports. Its
site run (run 19's layout) ended::

    SIGNOFF PASS mstg_site: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

and its top run on this run's final GDS::

    SIGNOFF FAIL mstg_top (not signed off): 27 passed; failed: clocks, electrical; open: antenna;
    not applicable: frozen, rebuilt, faults, record

The clocks and electrical checks passed every item on the layout and failed only on their pending
rows, which then listed run 25's misses ("nothing fails under the pending row ...: remove the
row"); both rows were removed after the run. The antenna check is open on 20 nets.

=================================  ==========================  ==========================
Check                              Run 26                      Run 25
=================================  ==========================  ==========================
slack: setup at ss (func)          +0.299 ns                   +0.352 ns
slack: hold at ff, tt              +0.098, +0.160 ns           +0.096, +0.145 ns
structure, equiv, lvs, parasitics  passed                      passed
routing, drc                       passed                      passed
electrical                         every pin within its        4 slew pins, 1.531 ns,
                                   limits (worst slew 1.211    and their driver, 88.14 fF
                                   ns at a pattern macro's
                                   address pin; worst
                                   capacitance 24.65 fF of
                                   27.56 fF at a log macro
                                   output)
clocks                             port skew 140 ps at ss,     port skew 727 ps at ss;
                                   clock slew 131.1 ps at tt   clock slew 190.1 ps at tt
antenna nets                       20                          24
ir drop                            1.20%                       1.20%
power at tt (workload)             195.6 mW                    195.1 mW
cell area, utilization             385,287 um2, 60.6%          388,387 um2, 60.6%
wire                               3.70 m                      3.72 m
=================================  ==========================  ==========================

The 20 antenna nets each break a side-area ratio, at gates of repair buffers, scan inputs and
other cells (worst ``access_wdata[19]`` on met3 at ``wire8945/A``, 715 against 400): on met3 on 10
nets, met1 on 4, met2 on 3, met5 on 2 and met4 on 1.

26.4 The project's own checks
=============================

The same ``make signoff`` ran the project's checks after the two sign-offs, on their extractions.

- ``make targets`` failed at ss on tap spread (0.135 ns over 13 taps, limit 0.100 ns,
  ``clk_tap_3_south`` to ``u_site2/core_clk``), insertion (6.070 ns at
  ``u_playback.u_seq.fifo_entry[128]_reg``, limit 6.0 ns) and core skew (0.869 ns over 25,937
  flops, limit 0.6 ns, from ``u_bcast.g_repeater[1].repeater[100]_reg`` to the same register). It
  passed flat setup (+0.159 ns at ss) and hold (+0.098 ns at ff), every boundary group (worst
  +0.252 ns, u_site1 top to site, at ff), tap spread, insertion and skew at ff (0.055, 2.208 and
  0.295 ns), hold buffers (0.70% of the assembled cell area) and both utilizations (site 52.7%,
  top 60.6%).
- Leaf 3's taps read 3.091 to 3.135 ns at ss on the flat layout, the other nine taps and three
  sites 3.162 to 3.226 ns.
- The late registers are the gated ones. A probe on the same flat layout at ss (a script outside
  the project, reading every top flop's clock arrival) counted 4,601 top flops from 5.201 to 6.070
  ns: 3,989 between 5.2 and 5.6 ns, 576 between 5.6 and 5.9 ns and 36 over 5.9 ns. All 36 are
  behind clones of the clock gates of the sequencer's FIFO entries ``u_playback.u_seq.g_fifo[0]``
  and ``[2]`` (``entry_clk_clone3`` to ``clone11``), about 0.5 ns after the bulk of the top's
  registers.
- The earliest registers, 110 of the broadcast repeater below part ``clk_part_1_south_2``, were
  moved there by round 7's padding. The padding reports read that unit at 5.150 to 5.169 ns on
  round 5's input (a clkbuf_16 put in, for 5.41 ns), at 5.816 to 5.846 ns on round 6's (its padding
  set again with a clkbuf_8, for 5.48 ns) and at 6.099 to 6.129 ns on round 7's (two padding cells
  taken out, for 5.62 ns); on the final it reads 5.201 ns behind a clkbuf_16 and a clkbuf_4 of
  padding. Each change made new padding cells, whose nets a round's route lays anew and which the
  kept clock wires therefore do not hold, and the unit moved 0.4 to 0.7 ns from the padding's
  prediction each time; rounds 8 to 10 kept the padding as round 7 left it. The clock paths on the
  rounds' own databases and extractions (a probe outside the project) show where the time went.
  Round 5's new clkbuf_16 stood at 941.6, 878.6 um, 27 um north of the part buffer, yet the net
  into it carried 0.064 pF and 0.313 ns of slew, and the net out of it 0.052 pF; round 6's new
  clkbuf_8 at 939.3, 875.8 um drove 0.047 pF. Wires of that size are some 300 um long, so the
  route took these 27 um nets round a crowded spot: nine diodes of one net (``net9925``) stand at
  937 to 946, 879 to 884 um, and 234 of the 288 markers of the diode trial of section 26.5 lie
  between y = 850 and 1,000 um. Without the two new cells (round 7's result) the unit's nets read
  0.004 to 0.011 pF.
- ``make scan-sim`` flushed all 21 top chains and the site's four; ``make scan-sim-bad`` failed on
  the skipped flip-flop. ``make xcheck`` passed at both levels; ``make xcheck-bad`` and ``make
  access-bad`` were rejected as they must be.
- ``make site-budgets`` passed every port group at the four placements in both modes at ss and ff;
  ``make site-budgets-bad`` caught the slowed ``cfg_we`` pin of u_site2 alone.
- ``make check-htree`` held all 11 H-tree nets to met4 and met5, and ``make check-htree-bad``
  rejected the trunk on met3.
- ``make targets-bad`` rejected the late site clock and the extra hold buffers on the lines that
  name them.
- After the run, ``make handoff`` built the views from the site's run 19 and the top's run 26
  databases, ``make check-handoff`` passed 38 checks on the 9 views, and ``make check-handoff-bad``
  rejected the damaged abstract and parasitics. ``make pictures`` drew doc/images/mstg_top_final.png
  from the final database.

26.5 Diodes on the final wires
==============================

A trial on this run's final database (4 threads, fillers removed, every other cell locked): the
antenna repair judged on the detailed route's own wires found 21 violations on the 20 nets and put
46 diodes on them; the router, with every other wire kept, stopped once on a pin without access
point (``u_fail_merge.record_issued[18]_reg/RESET_B``, whose net was routed again), then went from
991 markers to 288 in 11 passes and stayed at 288 through 20. Two more repairs put 5 diodes on the
4 nets then left and 1 diode on the last, and the router ended each at 288 markers; one antenna net
was left. The markers lie on the nets that the router laid anew, which are long nets of the
timing-set table's read logic and the site interfaces with 17 to 42 pins each (``net1910``, 42
pins, 40 markers; ``net9925``, 42 pins, 33); 234 of the 288 markers lie between y = 850 and 1,000
um. Taking the wires off the 126 nets named in those markers and routing them again among the
rest (the same database, 4 threads) ended at 871 markers after 20 passes, and a second such step on
368 nets started at 6,447; it was stopped there.

26.6 Left open
==============

- 20 antenna nets (sign-off antenna). Diodes judged on the final wires reach all but one of them,
  but the router leaves markers on the nets that it routes again among the kept wires.
- Tap spread (leaf 3 0.09 ns early; its lane is used up, and the trim only lengthens), insertion
  and core skew (the gated clones of two FIFO entries 0.5 ns behind the bulk of the top's
  registers; the latest, below ``clk_part_1_core_1_27``, has five padding cells in front of its
  part buffer). A trim that can shorten a stub,
  the tap-buffer split off in the rounds that keep the padding, and padding set per gate clone are
  the next steps, with the padding cells kept out of crowded spots (or their nets routed ahead of
  the signal nets), since a new padding cell's 27 um net took 0.06 pF through the route.
