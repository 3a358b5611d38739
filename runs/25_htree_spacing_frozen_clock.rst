.. ----------------------------------------------------------------------------
.. 25_htree_spacing_frozen_clock.rst: the top's tree and ECO rounds again, on the causes of run 24's misses
.. ----------------------------------------------------------------------------

=====================================================================
Run 25: the H-tree drawn with its own spacing, the clock kept at last
=====================================================================

Run 25 takes the top again from its tree stage, on run 24's placement and the run 19 site, after
the causes of run 24's misses were traced on its layout (section 25.1) and the flow changed for
them (section 25.2). It runs ten ECO rounds, the last three with the clock kept as the seventh left
it (section 25.3), and ends in one ``make signoff`` (sections 25.4 and 25.5). The top's stages from
the tree on ran at 12 threads in the project's build folder; every site file and the top's stages
before the tree were kept by ``make -o``, since their inputs did not change.

The build ran in four parts. The first (commit 4039cf9) took the tree, the global and detailed
routes and rounds 1 to 3. Round 4 then stopped at its start, the H-tree trim finding no lane left
for leaf 3 (FLW-0083); with commit c0478e5 rounds 4 to 7 ran with rounds 1 to 3 kept by ``make
-o``. Rounds 8 and 9 (commit 4ebefb9) and round 10 (commit 32ab5c5) followed, the rounds before
each kept by ``make -o``. A first start of round 8 read an extraction of run 24's seventh round
that ``make -o`` on the new round 7 database had kept from being made again; it was stopped within
seconds, the stale files deleted, and the round started again. After the build the keys of the
stages whose inputs had changed only in code that they do not run (the site's ECO rounds, and the
top's rounds 1 to 9, for ``flow/eco.tcl``, ``flow/incremental.tcl`` and ``flow/htree_trim.tcl``)
were written again and their outputs touched (``make -t``); ``make site top`` then found every
stage up to date.

25.1 Causes on run 24's layout
==============================

- **The met4 marker and leaf 1's antenna ratio.** The marker at 1347.55, 1093.99 um is a notch of
  0.125 um between two shapes of ``clk_htree_leaf_1_net`` itself: a met4 run of the leaf from 943
  to 1447 um passed beside the via stack that drops to tap ``clk_tap_1_core_0``, whose met4 pad
  it touched. The same contact put the run's met4 on the tap's input, which the sign-off's
  antenna check listed (``clk_tap_1_core_0/A``, met4). The tree stage had drawn it so: each branch
  of a net chose its run's column against the other nets' shapes only. The marker was not made by
  the last round's stub trim, as run 24's record assumed.
- **The late unit.** Run 24's last round put a clkbuf_2 in front of unit ``clk_part_1_south_2``,
  27 um from the unit's first buffer. The route took that net over 350 um (met2 201 um, met1 118
  um, met3 31 um; 70 fF), so that the clkbuf_2 ran at 0.656 ns of slew and the unit ended 0.86 ns
  later than the trim had planned from the mean step of a clkbuf_2 (0.224 ns).
- **The macro output.** ``u_log_low`` ``dout0[25]`` drove 90 um of wire to a wire buffer of the
  repair (25.4 fF of wire); on run 24's final extraction 12 SRAM outputs read over 80% of their
  27.56 fF limit, the share that the repair's 20% margin keeps.

25.2 Changes
============

- **Tree stage** (``flow/htree.tcl``, ``flow/htree_wires.tcl``, commit 4039cf9). A net's direct
  stubs are laid first and its runs and bridges then keep the spacing from them and from each other,
  as from other nets. The drawing stops (FLW-0079) on two shapes of one net that neither overlap nor
  keep the layer's spacing, unless a third shape of the net fills the gap between them. With run 24's
  planning and this check, the tree stage on run 24's placement stopped on leaf 1 with the two
  shapes of the marker (FLW-0177 at 1347.190 943.350 1347.490 1446.850 and 1347.630 1092.950
  1347.930 1094.005 um); with the new planning it draws leaf 1's run at 1345.35 um, 2 um from the
  stub, and leaves the other nets' loads within 0.3 fF of run 24's.
- **Macro outputs** (``ECO_MACRO_OUTPUTS``, every top round). A macro output whose net reads over
  80% of its capacitance limit gets a buf_8 at the clear point nearest to the pin, 11 um outside
  the macros, which takes all of its loads. On run 24's round-7 input it buffered 13 outputs.
- **Padding** (``flow/eco.tcl``). The rounds' padding takes clkbuf_8 as its only trim cell; the
  steps measured on run 24's layout differed little between the cells (0.224 ns for a clkbuf_2,
  0.228 ns for a clkbuf_8, 0.264 ns for a clkbuf_16).
- **H-tree trim** (``flow/htree_trim.tcl``, commit c0478e5). A leaf whose lane is used up keeps its
  stub with a warning (FLW-0083) instead of stopping the round.
- **Clock kept in the last rounds** (``ECO_FREEZE_CLOCK``, rounds 8 to 10, commit 4ebefb9). No stub
  or padding trim and no clock-gate or tap-buffer split, and every delay cell of the hold repair on
  a path short of the setup margin takes the fastest master that keeps hold at the hold margin
  (``trim_delay_cells`` in ``flow/incremental.tcl``). Each closing round's padding had moved units
  by a step, and the next round read the paths between them anew; on round 6's database all 81
  delay cells on paths short of setup could become buf_2 with hold at +0.18 ns or more, and setup
  went from -0.804 to -0.103 ns before any other repair.
- **Make** (``Makefile``). The stub and padding trims are inputs of the ECO rounds alone, an
  ``ECO_ANTENNA_MARGIN`` setting can replace the antenna margin of a round, and the final is
  written from the tenth round (commit 32ab5c5).

Trials not kept, each on a copy in a folder of its own:

- **A wider antenna margin.** On run 24's sixth-round database, the antenna repair gave diodes to
  92 nets (277 diodes) at its margin of 30% and to 888 nets (2,286 diodes) at 50%; at 70% it counted
  2,399 violations. Of the 24 nets among round 7's 30 that had not been over after round 6, 2 would
  have had diodes at 30% and 5 at 50%: the last route makes new violators out of nets far under the
  ratio on the old wires. The setting was not used.
- **A sizing stage on the routed database** (round 9's database, 3 threads): the setup repair with
  sizing alone made ``_13983_`` an o21bai_4 (the path of section 25.3) and the four nets of the
  changed cell were routed again among the kept wires. The router ended at 76 markers (68 shorts,
  30 of them with one net, ``net3921``, and most in the band below the log macros, y = 965 to 994
  um), where it stood through its last passes.
  Round 10 was run instead.
- **An eleventh round** on round 10's database (6 threads), with the padding and stubs kept but the
  clock-gate and tap-buffer splits on (a setting of the trial's own copy of the flow): it split 3
  gates, ``u_tset_table.g_set[3]`` clone 3 among them, and ended with 10 router markers and 32
  antenna nets.

25.3 The rounds
===============

Figures are the flow's: the worst setup and hold at the start of each round are the round before's
result on its extraction.

=============================================  =======  =======  =======  =======  =======
Figure                                         Round 1  Round 2  Round 3  Round 4  Round 5
=============================================  =======  =======  =======  =======  =======
Setup WNS at ss on the input (ns)              -0.433   -0.790   -0.206   -0.433   -0.936
Hold WNS at ff on the input (ns)               +0.044   +0.035   +0.044   +0.026   -0.251
Diodes on the old wires                        3,818    1,963    1,054    565      455
Nets changed before the incremental route      1,213    650      332      203      199
Clock gates split                              24       7        2        0        0
Padding cells added, removed                   --       98, 1    29, 1    7, 11    8, 47
Macro outputs buffered                         10       12       5        6        5
Hold buffers                                   87       218      64       259      97
Router markers at the end                      0        19       0        0        10
Antenna nets after the detailed route          252      137      79       79       50
=============================================  =======  =======  =======  =======  =======

=============================================  =======  =======  =======  =======  ========
Figure                                         Round 6  Round 7  Round 8  Round 9  Round 10
=============================================  =======  =======  =======  =======  ========
Setup WNS at ss on the input (ns)              -0.143   -0.804   -0.045   +0.129   -0.693
Hold WNS at ff on the input (ns)               -0.116   -0.022   +0.017   +0.101   +0.098
Diodes on the old wires                        338      296      224      154      121
Nets changed before the incremental route      119      130      86       69       65
Clock gates split                              0        1        kept     kept     kept
Padding cells added, removed                   0, 28    0, 0     kept     kept     kept
Delay cells made faster                        --       --       4        10       9
Macro outputs buffered                         5        5        4        4        5
Hold buffers                                   17       9        26       0        2
Router markers at the end                      0        0        15       0        0
Antenna nets after the detailed route          57       42       36       31       24
=============================================  =======  =======  =======  =======  ========

The H-tree trim lengthened leaf 3's stub by 457, 18 and 124 um in rounds 1 to 3, the last cut to the
lane that was left (FLW-0084); in rounds 4, 6 and 7 leaf 3 stood 0.013, 0.037 and 0.042 ns before
the latest leaf and kept its stub. Round 7's padding added and removed nothing. Round 9's
legalization moved ``_13984_``, the input cell of ``log_level[8]``, 8 um, and the route gave the
net into it from an o21bai_1 54 fF against 10 fF before (1.75 ns of slew), which left setup at
-0.693 ns; round 10 sized the path. The final database, written with fillers from round 10, read
setup +0.352 ns at ss and hold +0.096 ns at ff on the flow's extraction, with 0 router markers and
24 antenna nets.

25.4 Sign-off
=============

``make signoff SIGNOFF_CORES=15 THREADS=8 SIGNOFF_ARGS=--record`` ran both sign-offs and the
project's own checks in the project's build folder, every stage found up to date. The pending file
then held run 24's antenna, insertion and core-skew rows; the rows as committed were written after
the run from its reports. Its site run (run 19's layout) ended::

    SIGNOFF PASS mstg_site: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

and its top run on this run's final GDS::

    SIGNOFF FAIL mstg_top (not signed off): 27 passed; failed: clocks, electrical; open: antenna;
    not applicable: frozen, rebuilt, faults, record

=================================  ==========================  ==========================
Check                              Run 25                      Run 24 (release run)
=================================  ==========================  ==========================
slack: setup at ss (func)          +0.352 ns                   +0.046 ns
slack: hold at ff, tt              +0.096, +0.145 ns           +0.011, +0.032 ns
structure, equiv, lvs, parasitics  passed                      passed
routing, drc                       passed                      1 met4 spacing marker on
                                                               clk_htree_leaf_1_net
electrical                         4 slew pins, 1.531 ns       1 capacitance pin (log
                                   (limit 1.5 ns), and         macro dout0[25], 27.63 fF,
                                   their driver _08794_/Y,     limit 27.56 fF)
                                   88.14 fF (limit 85.15 fF)
clocks                             port skew 0.727 ns at ss    passed (83 ps, 131.5 ps)
                                   (limit 0.5 ns); clock
                                   slew 190.1 ps at tt on 5
                                   pins (limit 150 ps)
antenna nets                       24                          31
ir drop                            1.20%                       1.20%
power at tt (workload)             195.1 mW                    194.5 mW
cell area, utilization             388,387 um2, 60.6%          382,374 um2, 60.6%
wire                               3.72 m                      3.68 m
=================================  ==========================  ==========================

- The electrical misses are one net, ``_05285_``, from ``_08794_`` (a211oi_4, at 991, 971 um) to
  three cells 20 to 50 um away: 74.7 fF of wire, a detour of some 300 um in the band below the log
  macros, where round 9's path of section 25.3 also lay.
- The port skew is ``u_playback.u_pbuf.bank_rdata[103]_reg`` at 6.057 ns against a mean of 5.33 ns
  at ss (464 ps at tt and 279 ps at ff, within the limit):
  in its unit below tap ``1_core_1``, buffer ``clkbuf_3_1_0_clk_part_1_core_1_0_net`` reads 1.251
  ns behind ``clk_part_1_core_1_0``, whose net carries 0.426 pF of wire to eight buffers that lie
  within 250 um of each other along the pattern-buffer macros' south edge (y = 1,480 to 1,495 um),
  so that the branch reaches that buffer at 1.39 ns of slew; the same unit holds the latest
  register of ``make targets`` (section 25.5).
- The clock slew is at the registers of clock-gate clone ``u_tset_table.g_set[3].u_clock_gate.
  u_cell_clone3`` (0.338 ns at ss), behind tap ``2_core``'s first buffer, which drives 0.676 pF on
  eleven branches at 1.0 ns of slew at ss. The gate split, which would have split that clone at its
  0.225 ns limit, was off in rounds 8 to 10 (the eleventh-round trial split it).

25.5 The project's own checks
=============================

The same ``make signoff`` ran the project's checks after the two sign-offs, on their extractions;
``make pictures`` ran beside it on the same databases (doc/images/mstg_top_final.png).

- ``make targets`` failed at ss on tap spread (0.155 ns over 13 taps, limit 0.100 ns,
  ``clk_tap_3_south`` to ``u_site2/core_clk``), insertion (6.361 ns at
  ``u_playback.u_pbuf.bank_rdata[115]_reg``, limit 6.0 ns) and core skew (1.005 ns over 25,937
  flops, limit 0.6 ns, to the same register). It passed flat setup (+0.159 ns at ss) and hold
  (+0.096 ns at ff), every boundary group (worst +0.282 ns, u_site1 top to site, at ff), tap
  spread, insertion and skew at ff (0.050, 2.320 and 0.395 ns), hold buffers (0.73% of the
  assembled cell area) and both utilizations (site 52.7%, top 60.6%).
- Leaf 3's taps read 3.181 and 3.185 ns at ss on the flat layout, 0.10 ns before the other core
  taps (3.280 to 3.294 ns). On the flow's extractions leaf 3's wire read 0.391 pF after round 9 and
  0.344 pF after round 10 with its drawn wires unchanged (1,129.4 um of met5 in both): its coupling
  to other nets fell from 0.085 to 0.058 pF and its capacitance to ground, which takes in the
  wires of other layers, from 0.306 to 0.286 pF. Its taps moved from 3.278 to 3.185 ns: the drawn wires' coupling to the signal wires that each whole route
  lays beside them changes from round to round, and the trim, which only lengthens stubs, chases it.
- ``make scan-sim`` flushed all 21 top chains and the site's four; ``make scan-sim-bad`` failed on the
  skipped flip-flop. ``make xcheck`` passed at both levels; ``make xcheck-bad`` and ``make
  access-bad`` were rejected as they must be.
- ``make site-budgets`` passed every port group at the four placements in both modes at ss and ff
  (160 checks); ``make site-budgets-bad`` caught the slowed ``cfg_we`` pin of u_site2 alone.
- ``make check-htree`` held all 11 H-tree nets to met4 and met5, and ``make check-htree-bad`` rejected
  the trunk on met3.
- ``make targets-bad`` rejected the late site clock and the extra hold buffers on the lines that name
  them.
- After the run, ``make handoff`` built the views from the site's run 19 and the top's run 25
  databases, ``make check-handoff`` passed 38 checks on the 9 views, and ``make check-handoff-bad``
  rejected the damaged abstract and parasitics.

25.6 Left open
==============

- 24 antenna nets: each whole route leaves new nets over the ratio, and a wider margin would reach
  few of them (section 25.2).
- Clock slew and port skew (sign-off clocks), tap spread, insertion and core skew (make targets):
  the tree's drawn wires change their load with the signal wires that each route lays beside them,
  the trim only lengthens stubs and has used up leaf 3's lane, and the rounds that keep the clock
  leave the gate split off. The next step is to keep the tracks beside the drawn wires free of
  routing, so that their load holds from round to round, and to let the stub trim shorten as well.
- One net with a 300 um detour below the log macros (electrical); the last route of a round can
  still give a net a detour that its repair did not see, and routing only the changed nets of a
  sizing stage did not converge (section 25.2).
