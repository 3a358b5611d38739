.. ----------------------------------------------------------------------------
.. 28_clock_close.rst: the top's clock set once more on its tenth round, and a last closing round
.. ----------------------------------------------------------------------------

==================================================================
Run 28: the clock set once more on the tenth round, one more round
==================================================================

Run 26 ended with its clock misses traced to three places (record 'Run 26: free tracks beside the
H-tree, clock wires kept in each route', section 26.4): leaf 3 of the H-tree 0.09 ns before the
other leaves with its trim lane used up, one unit of the core band (``clk_part_1_south_2``) at
5.201 ns, and two padded units of tap ``1_core_1`` up to 6.070 ns, while the last three rounds
kept the clock as it stood. Run 28 takes run 26's tenth ECO round as it is, sets those three
places once more on its extraction (a new stage, section 28.1), and routes the result in one more
closing round of the same kind as rounds 8 to 10 (section 28.2). The site, and the top's stages up
to its tenth round, are run 26's: ``flow/mstg_top.tcl`` was put back to run 26's text (the
placement density and the 600 um trim lane), so that every key of those stages matched again and
``make`` redid none of them. All top stages of this run ran at 12 threads. After the build, two
comments of ``flow/clock_close.tcl`` were edited before its commit (a87c7c8); the key of stage
``8_clock`` was written again and its outputs touched, so that ``make`` finds the run's stages up
to date on the committed flow.

28.1 The clock stage
====================

``flow/clock_close.tcl`` (stage ``8_clock``) reads the tenth round's database on the flow's
extraction at ss and changes three things, no more:

- **Leaf stubs.** Each leaf whose taps (middle of their outputs' range) stand more than the trim's
  tolerance (20 ps) before the latest leaf gets its met5 stub lengthened, with the rounds' slope,
  into its lane where one is left, or else into free met5 on its own track: the stage looks for
  the nearest met5 wire, special wire, via landing, obstruction or macro within a spacing of the
  new piece. Leaf 3's lane was used up; its track was free for about 425 um west of its stub
  (the nearest shape, a met5 wire of ``u_fail_merge.record[16]``, ends at x = 1,519 um).
- **Padding.** The window of register insertion ends at the latest register that no padding can
  move (the sites', at their view's insertion plus 0.13 ns, and those of units without padding)
  and is 0.58 ns wide (the core skew limit less 20 ps). A unit with padding that ends after the
  window gives up padding cells, the nearest to its anchor first; a unit that starts before it
  gets one clkbuf_8 in front. Each unit is read with the shift that its leaf's new stub gives
  it.
- **Changed nets.** The nets whose pins changed lose their wires and guides, so that the round
  that follows makes them again inside its incremental global route and routes them with the
  rest.

Its report (``8_clock.rpt``)::

    leaf clk_htree_leaf_0_net: taps at 3.210 ns, 0.000 ns early, kept
    leaf clk_htree_leaf_1_net: taps at 3.188 ns, 0.021 ns early, stub 54 um longer, about 0.021 ns later
    leaf clk_htree_leaf_2_net: taps at 3.210 ns, 0.000 ns early, kept
    leaf clk_htree_leaf_3_net: taps at 3.117 ns, 0.093 ns early, stub 237 um longer, about 0.093 ns later
    window 5.301 to 5.881 ns; registers that no padding moves 5.388 to 5.881 ns
    clk_part_1_south_2       110 registers  5.223 5.244 ns -> 5.442 5.463 ns  padding in: clkbuf_8
    clk_part_1_core_1_27      18 registers  5.977 6.091 ns -> 5.757 5.872 ns  1 padding cells out
    clk_part_1_core_1_20      18 registers  5.950 6.062 ns -> 5.731 5.842 ns  1 padding cells out

One cell was added and two removed; four nets lost their wires and guides (FLW-0198).

28.2 The closing round
======================

Round ``8_close`` is ``flow/eco.tcl`` with the settings of rounds 8 to 10 (``ECO_FINISH``,
``ECO_FREEZE_CLOCK``, ``ECO_UNBUFFER`` and the top's round settings) on the clock stage's
database and its extraction. It made the four nets again inside its incremental global route
(FLW-0159), put 80 diodes on the 20 nets over the antenna ratio on the old wires, found no clock
gate or tap buffer to split, inserted 4 buffers and resized 6 cells for slew, made 3 delay cells
faster, put in 1 hold buffer and buffered 4 log macro outputs; 44 nets had changed before the
incremental global route. The whole route kept the wires of 1,158 routed clock nets (FLW-0185),
went from 24,762 markers to 0 in 12 passes, and left 10 nets over the antenna ratio (run 26's
tenth round: 20).

The final database, written from this round, read on the flow's extraction at ss:

- setup +0.348 ns (run 26: +0.299 ns), hold +0.100 ns at ff (+0.098 ns);
- the taps' outputs 3.170 to 3.253 ns and the sites' clock pins 3.229 to 3.259 ns (run 26: taps
  3.091 to 3.238 ns);
- the units' registers 5.307 to 5.883 ns (run 26: 5.201 to 6.070 ns); the unit below
  ``clk_part_1_south_2`` is no longer the earliest, the two units of tap ``1_core_1`` no longer
  the latest.

28.3 Trials not kept
====================

Each ran on a copy in a folder of its own, at 3 or 4 threads unless named.

- **The clock stage routing only what it changed** (12 threads, on the tenth round in the build
  folder, stopped and its outputs moved out): the same stubs and padding, then the round's repairs
  (4 buffers, 9 resized cells, 1 hold buffer; 28 nets changed), routed among every other wire.
  The router went from 316 markers to 190 in 12 passes and stayed there: 43 markers on
  ``net1907`` and 33 on ``net2489``, long nets of the timing-set table's read logic in the core
  band that the slew repair had changed, and 15 on the new padding net of ``clk_part_1_south_2``,
  routed 140 um north of its cells.
- **Diodes on the final wires with new guides for their nets** (run 26's final): 46 diodes on the
  20 nets, an incremental global route that gave their 21 changed nets new guides, and the router
  on those nets alone. It started at 1,071 markers and ended at 316 after 20 passes; 3 antenna
  nets were left. One diode net took a met1 guide of 835 um along a row where two other nets' met1
  wires of 401 and 366 um lay, and the router's shorts with them stood at every edge of its
  workers, 48.3 um apart.
- **The same with met1 closed to the new guides** (global-route adjustment 0.9 on met1, on the
  tenth round): 1,009 markers after the first pass; stopped.
- **Diodes on the closing round's wires with new guides for their nets** (``8_close``): 15 diodes on
  the 10 nets, 12 nets changed; the router started at 313 markers and stood at 78 from its fourth
  pass to its twentieth, 4 antenna nets left. The markers lie on the nets that it routed again
  (``net10069`` 18, ``net1918`` 8, ``net4666`` 7, ``net3298`` 7) and their neighbours in the core
  band and at the sites' north edge.
- **The same with the diode nets' wires kept** (the router left to join the diodes to them): the
  router routed the nets again as a whole all the same, and ended at the same 78 markers and 4
  antenna nets.

The two runs on ``8_close`` ran while the sign-off below ran at 11 cores.

- **A diode beside every north input pin of the sites before the closing round** (12 threads, in
  the build folder, after the sign-off; its outputs were moved out and run 28's put back). Of the
  nets over the ratio after run 26's rounds and this run's, 2 to 16 a round ended at a site pin,
  all on the north edge (bcast 79 pins in all, scan_in 39, rst_n 15, cfg_wdata 5, test_mode 3,
  scan_en 3, cfg_addr 2, site_en 1), and 5 of this run's 10. A stage between the clock stage and
  the round put 672 diodes 10.5 um north of the pins, legalized with every other cell locked (up
  to 111 um away), and took the wires and guides off their 670 nets, which the round made again
  (674 nets, FLW-0159). The round's route ended at 7 markers and 105 antenna nets: 52 at site
  pins (49 of them bcast, on met3, still judged against 400, the ratio without a diode, so the
  router had joined the diodes above met3) and 70 on nets that the round had made again. The
  stage was not kept.
- **Diodes inside the site, at its north inputs** (8 threads, on the site's last routed round, run
  19's ``8_eco3``): a diode at the first gate of each of the 169 north inputs, legalized with every
  other cell locked, an incremental global route for their nets and the router on those nets
  alone. The router went from 176 markers to 0 in four passes, and the site's antenna check found
  0 nets.
- **The top's check with those diodes declared**: run 28's final read with the site master's 169
  north input pins given a diode's diffusion area (0.4347 um2, in memory, on the same database):
  6 nets over the ratio against 10. The four nets that end at ``u_site1``'s ``scan_en``,
  ``bcast[14]``, ``bcast[30]`` and ``cfg_addr[3]`` pass; ``net3266`` keeps its miss at a repeater's
  scan input, and the three met1 nets and two met3 nets at top cells stay.

28.4 Sign-off
=============

``make signoff SIGNOFF_CORES=11 THREADS=8 SIGNOFF_ARGS=--record`` ran both sign-offs and the
project's own checks in the project's build folder, every stage found up to date. Its site run
(run 19's layout) ended::

    SIGNOFF PASS mstg_site: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

and its top run on this run's final GDS::

    SIGNOFF OPEN mstg_top (not signed off): 29 passed; open: antenna; not applicable: frozen,
    rebuilt, faults, record

=================================  ==========================  ==========================
Check                              Run 28                      Run 26
=================================  ==========================  ==========================
slack: setup at ss (func)          +0.348 ns                   +0.299 ns
slack: hold at ff, tt              +0.100, +0.161 ns           +0.098, +0.160 ns
structure, equiv, lvs, parasitics  passed                      passed
routing, drc                       passed                      passed
electrical                         every pin within its        every pin within its
                                   limits (worst slew 1.227    limits (worst slew 1.211
                                   ns at a pattern macro's     ns, worst capacitance
                                   address pin; worst          24.65 fF of 27.56 fF)
                                   capacitance 26.95 fF of
                                   27.56 fF at a log macro
                                   output)
clocks                             port skew 61 ps at ss,      port skew 140 ps at ss,
                                   clock slew 131.1 ps at tt   clock slew 131.1 ps at tt
                                                               (failed on stale pending
                                                               rows)
antenna nets                       10                          20
ir drop                            1.20%                       1.20%
power at tt (workload)             195.6 mW                    195.6 mW
cell area, utilization             385,587 um2, 60.6%          385,287 um2, 60.6%
wire                               3.70 m (met1 1.37 m)        3.70 m
=================================  ==========================  ==========================

The 10 antenna nets each break a side-area ratio: on met3 4 nets (worst ``net3298`` at
``u_site1/bcast[30]`` and a repeater's scan input, 913 against 400), on met1 3 (worst ``net7122``
at ``u_bcast.g_repeater[1].repeater[56]_reg/D``, 1,129 against 400) and on met2 3 (site pins
``scan_en``, ``bcast[14]`` and ``cfg_addr[3]`` of ``u_site1``, 405 to 423). The three met1 nets
(``net1918``, ``net1942``, ``net7122``) were over the ratio on run 26's final as well and kept
their miss through the diodes that the closing round put on them; the other seven are new from
the round's whole route.

28.5 The project's own checks
=============================

The same ``make signoff`` ran the project's checks after the two sign-offs, on their extractions.

- ``make targets`` passed at both corners: tap spread 0.074 ns at ss over 13 taps
  (``clk_tap_1_south`` to ``u_site3/core_clk``) and 0.029 ns at ff; insertion 5.883 ns at ss (at
  ``u_tset_table.g_set[7].contents[22]_reg``) and 2.134 ns at ff; core skew 0.576 ns at ss over 25,937 flops (from
  ``u_playback.u_seq.fifo_entry[157]_reg``) and 0.212 ns at ff; flat setup +0.159 ns at ss and
  hold +0.100 ns at ff; every boundary group (worst +0.295 ns, u_site1 site to top, at ff); hold
  buffers 0.70% of the assembled cell area; utilization 52.7% (site) and 60.6% (top).
- ``make scan-sim`` flushed all 21 top chains and the site's four; ``make scan-sim-bad`` failed on
  the skipped flip-flop. ``make xcheck`` passed at both levels; ``make xcheck-bad`` and ``make
  access-bad`` were rejected as they must be.
- ``make site-budgets`` passed every port group at the four placements in both modes at ss and ff
  (160 checks); ``make site-budgets-bad`` caught the slowed ``cfg_we`` pin of u_site2 alone.
- ``make check-htree`` held all 11 H-tree nets to met4 and met5 (the via stacks at the buffers'
  pins aside), and ``make check-htree-bad`` rejected the trunk on met3.
- ``make targets-bad`` rejected the late site clock and the extra hold buffers on the lines that
  name them.
- After the run, ``make handoff`` built the views from the site's run 19 and the top's run 28
  databases, ``make check-handoff`` passed 38 checks on the 9 views, and ``make check-handoff-bad``
  rejected the damaged abstract and parasitics. ``make pictures`` drew doc/images/mstg_top_final.png
  from the final database.

The margins are small: the core skew is 24 ps inside its limit and the tap spread 26 ps. A probe
outside the project (the units' registers on the flow's extraction of the final at ss) read the
earliest units below tap ``1_core_1``, padded (from 5.307 ns), and the latest below tap
``2_core``, which have no padding to give up (to 5.883 ns).

28.6 Left open
==============

- 10 antenna nets (sign-off antenna). Every route that this run tried after the last whole route
  stalled on the nets that it routed again (78 markers at best, 4 nets left), in the core band, in
  the sites' north pin band and at the north macros' edge. The top's whole routes lay 1.37 m of
  its 3.70 m of wire on met1, in runs along the rows of up to 400 um, where the three met1 misses
  lie. Keeping signal nets off met1 is no way out: a global route of the placed top (run 26's
  placement, no clock tree, 20 congestion rounds, a probe outside the project) with signal nets
  on met2 to met5 ended with congestion in an 80,000-line report, against 4 lines with met1.
  Five of the 10 nets end at pins of ``u_site1``; diodes beside the pins at the top made it worse,
  while diodes inside the site routed clean there and, declared in its abstract, would clear four
  of them (section 28.3). That takes a site ECO stage, the diodes' diffusion area in the abstract
  (``flow/abstract.tcl`` now writes gate area alone on inputs) and the top built again on the new
  views from its floorplan, since the top's database holds the site master as it was read there;
  the other six nets need a fix of their own.
- The new stage's padding and stub steps were planned on the flow's extraction and held through
  one whole route with the clock wires kept; a next whole route may move the leaves' loads again
  (run 26, section 26.2).
