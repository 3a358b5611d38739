.. ----------------------------------------------------------------------------
.. 24_grouped_counters.rst: the top rebuilt on counters with registered carries
.. ----------------------------------------------------------------------------

=================================================================
Run 24: the top rebuilt on counters with registered group carries
=================================================================

Run 24 rebuilds the top from synthesis on the run 19 site after one RTL change (section 24.1),
with every ECO round trimming the leaves at the taps' outputs and repairing setup without pin
swaps, and the closing rounds also removing buffers from failing paths (section 24.2). It takes
the top through seven ECO rounds, the four closing ones twice (section 24.3), to the release's
sign-off (section 24.4). The build ran in the project's build folder, with every site file kept by
``make -o``.

Rounds 1 to 3 ran at 8 threads on the flow of commit 1f3449b less its ``ECO_UNBUFFER`` option,
which they do not use. A first pass of the closing rounds 4 to 7 (8 threads, commit 1f3449b)
gave a final whose sign-off found its netlist broken (section 24.3); with the repeater fix of
commit 56fcfed the closing rounds were run again at 14 threads from round 3's database, and the
final comes from that second pass. A first attempt at round 4 of the first pass stopped at its
end, because ``flow/eco.tcl`` was edited while it ran (OpenROAD reads a script as it goes).
After the build, the stages whose inputs had changed only by options that they do not use (the
site's ECO rounds and the top's rounds 1 to 3, for ``flow/eco.tcl`` and ``flow/incremental.tcl``)
had their keys written again and their outputs touched (``make -t``), so that ``make signoff``
found every stage up to date.

24.1 Counters with registered group carries
===========================================

Run 23's setup misses were the fail log's drop count (-0.372 ns at ss, 20 levels) and the fail
counts: synthesis took each count's enable in as the carry of its increment, so that the log's
full compare, or the fail and its masks, ran through a 32-bit ripple chain. Written out as a
separate increment (each bit toggled by the AND of the bits below it) the chain came back, and a
tighter synthesis target (5.0 ns against 8.0 ns for ABC) moved the worst slack at placement only
from +0.041 to +0.088 ns. Both were dropped.

The counts now sit in ``mstg_counter``: bytes with a registered flag each that says the byte
holds all ones, so that a byte counts when the enable is high and every byte below it is full.
An enable passes through one byte's carry chain. The count reads as a plain binary counter in
every cycle, and assertion ``a_group_full`` holds each flag to its byte after every change. The
module serves the four fail counts, the four FIFO drop counts and the log's drop count.

=====================================  ==============  ===================
Figure (8 threads)                     Run 23          Run 24
=====================================  ==============  ===================
Synthesized cell area                  169,636 um2     170,690 um2
Standard cells after synthesis         12,003          12,136
Setup WNS at placement (ss)            +0.041 ns       +0.909 ns
Worst endpoint at placement            log_dropped     fill_read_addr[8]
                                       (25 levels)     (21 levels)
Setup WNS after the tree (ss)          --              +0.788 ns
=====================================  ==============  ===================

The mutation check's first run on the new RTL left two survivors in the counter: site 1's fail
count wrong at its 256th fail, and a byte flag of site 1's drop count left set by a clear.
The bench's compare run now counts 640 fails at each site after ``CLEAR_COUNTS`` and over
65,536 drops at each site after a second clear, and reads ``FAIL_COUNT``, ``DROPPED``,
``LOG_LEVEL`` and ``LOG_DROPPED`` exactly against the model; both mutants are caught (mutants
28 of 30 and 16 of 20). Each new check was seen to fail with its expected value off by one. The
compare run grew from 0.26 to 2.38 s. The site's sign-off, whose bench reads the top's RTL, was
run again on its run 19 layout: SIGNOFF PASS, 28 checks.

24.2 Changes to the ECO rounds
==============================

- Every round trims the leaves at the taps' outputs and repairs setup without pin swaps, as run
  23's fourth closing round did alone.
- The closing rounds may remove buffers from failing paths (``ECO_UNBUFFER``). Round 2's hold
  repair, run after that round's clock edits on estimated clock wires, put two delay cells (1.2
  to 1.3 ns each at ss) at the data pin of a timing-set read register, ``tset_rdata[14]``, whose
  hold then read +0.66 ns at ff; the path read -0.947 ns after round 2 and -0.257 ns after round
  3's sizing. In the closing rounds the removal found nothing to remove, and sizing brought the
  read paths back.

Trials not kept, each on a copy of a round's database in a folder of its own:

- Jumpers to a higher layer on the kept guides (``ECO_JUMPER_MARGIN`` at 30 %, 6 threads, run
  23's last closing round): 43 antenna nets, as without them.
- Diodes after the last route with every other cell locked and only their nets routed again (run
  23's final, 4 to 6 threads): the antenna repair removed the wires of the 51 nets that it
  repaired, and their new routes left 633 to 712 router markers, mostly met1 shorts, which did
  not fall with diode padding, a new global route of the changed nets, or two passes that also
  freed every net at a marker.
- A scripted stage that gives each delay cell on a failing setup path the fastest master that
  keeps hold through it at +0.10 ns (round 4's database): all 24 such cells could become buf_2
  with hold at +0.23 to +0.49 ns. Routing only their nets left 32 met1 shorts at pin access
  through two more passes; a whole route from the guides left 2 markers. Round 7 has no failing
  path through a delay cell, so the stage was not kept.

24.3 The rounds
===============

Figures are the flow's: the worst setup and hold at the start of each round are the round
before's result on its extraction. Rounds 1 to 3 (8 threads) are shared by both passes of the
closing rounds.

=============================================  =======  =======  =======
Figure                                         Round 1  Round 2  Round 3
=============================================  =======  =======  =======
Setup WNS at ss on the input (ns)              -0.616   -0.221   -0.947
Hold WNS at ff on the input (ns)               +0.066   +0.087   +0.100
Diodes on the old wires                        3,605    1,916    1,015
Nets changed before the incremental route      1,188    467      294
Clock gates split                              25       1        4
Hold buffers                                   133      45       9
Router markers at the end                      1        0        0
Antenna nets after the detailed route          261      125      101
=============================================  =======  =======  =======

The first pass of the closing rounds (8 threads) is given in the first four columns below, the
second pass (14 threads, repeaters only for block input pins) in the last four.

=============================================  =======  =======  =======  =======  =======  =======  =======  =======
Figure                                         1st: 4   1st: 5   1st: 6   1st: 7   2nd: 4   2nd: 5   2nd: 6   2nd: 7
=============================================  =======  =======  =======  =======  =======  =======  =======  =======
Setup WNS at ss on the input (ns)              -0.257   -0.358   -0.153   -0.276   -0.257   -0.425   -0.048   -0.097
Hold WNS at ff on the input (ns)               +0.102   +0.013   -0.323   -0.241   +0.102   +0.015   +0.010   -0.043
Diodes on the old wires                        732      452      357      300      732      475      368      277
Nets changed before the incremental route      233      235      129      195      233      246      126      146
Repeaters at block pins                        1        0        0        0        0        1        0        0
Hold buffers                                   236      89       26       48       236      88       27       48
Router markers at the end                      1        2        0        2        0        1        0        0
Antenna nets after the detailed route          57       54       53       38       68       51       46       30
=============================================  =======  =======  =======  =======  =======  =======  =======  =======

The first pass ended at setup -0.059 ns (one endpoint, ``ctl_abort`` to ``fill_read_addr[3]``,
23 levels) and hold +0.022 ns on the flow's extraction, with 38 antenna nets. Its sign-off
(stopped once the failures below were in) found the netlist broken: round 4 had taken the
site's ``cfg_rdata[2]`` output pin, over its slew limit, as a sink, and its repeater drove the
site pin's own net, so that the net that the pin had driven (``_13068_/A1``) had no driver. The
structure check named both nets and the equivalence check ``cfg_rdata[18]_reg``. The repeaters
now go to block input pins only (commit 56fcfed). The same sign-off read an SRAM data input,
``u_pbuf.g_bank[0].u_high`` ``din0[20]``, at 1.581 ns of slew (limit 1.5 ns). An eighth round on the
first pass stopped at its start: the H-tree trim found no free lane to lengthen
``clk_htree_leaf_3_net``'s stub (FLW-0083).

The final database, written with fillers from the second pass's round 7, read setup +0.046 ns
at ss (``ctl_abort`` to ``fill_read_addr[3]``, 23 levels) and hold +0.011 ns at ff on the flow's
extraction, with no slew or capacitance pin over its limit, 0 router markers and 30 antenna nets.

24.4 Sign-off
=============

The release's ``make signoff SIGNOFF_CORES=15 THREADS=8 SIGNOFF_ARGS=--record`` ran both sign-offs
and the project's own checks in the project's build folder, every stage found up to date. Its
site run (run 19's layout) ended::

    SIGNOFF PASS mstg_site: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

and its top run on this run's final GDS::

    SIGNOFF FAIL mstg_top (not signed off): 26 passed; failed: routing, drc, electrical; open: antenna;
    not applicable: frozen, rebuilt, faults, record

The pending file then held only the antenna row: the electrical, routing and DRC rows below were
written after the run, from its reports.

=================================  ==========================  ==========================
Check                              Run 24 (release run)        Run 23 (round 7)
=================================  ==========================  ==========================
slack: setup at ss (func)          +0.046 ns (ctl_abort to     -0.372 ns, 8 endpoints
                                   fill_read_addr[3])
slack: hold at ff, tt              +0.011, +0.032 ns           +0.091, +0.168 ns
structure, equiv                   passed                      passed
electrical                         1 capacitance pin: log      passed
                                   macro dout0[25], 27.63 fF
                                   (limit 27.56 fF)
routing, drc                       1 met4 spacing marker on    passed
                                   clk_htree_leaf_1_net
antenna nets                       31                          43
lvs, parasitics                    passed                      passed
clocks: port skew, clock slew      83 ps, 131.5 ps             103 ps, 130.2 ps
ir drop                            1.20%                       1.20%
power at tt (workload)             194.5 mW                    194.6 mW
cell area, utilization             382,374 um2, 60.6%          375,595 um2, 60.5%
wire                               3.68 m                      3.62 m
=================================  ==========================  ==========================

Port skew and clock slew are at tt. The marker at 1347.55, 1093.99 um (m4.2, 0.3 um) lies on leaf
1 of the drawn H-tree, which the last round kept while it lengthened the stubs of leaves 0, 2 and
3 by 53, 53 and 25 um; the detailed router does not report it, since the tree's wires are drawn
before it and kept. The flow's own slew and capacitance check on its extraction of the final
found no pin over its limits; the sign-off reads the log macro output 0.07 fF over.

24.5 The project's own checks
=============================

The release's ``make signoff`` ran the project's checks after the two sign-offs, on their
extractions. ``make pictures``, ``make handoff``, ``make check-handoff`` and ``make
check-handoff-bad`` ran beside it on the same databases.

- ``make targets`` failed on two items at ss, insertion (6.381 ns, limit 6.0 ns) and core skew
  (1.073 ns over 25,937 flops, limit 0.6 ns), both at
  ``g_site_if[1].u_site_if.request_address_q[2]_reg``: its unit ``clk_part_1_south_2`` is fed by
  a padding chain that ends in a clkbuf_2 (``clk_pad_clk_part_1_south_2_2``) driving 78 fF at
  0.656 ns of slew, so that the unit's ten registers read about 6.37 ns against about 5.3 ns for the
  others. It passed flat setup (+0.046 ns at ss) and hold (+0.011 ns at ff), every boundary group
  (worst +0.304 ns, u_site2 top to site, at ff), tap spread (0.074 ns at ss, 0.041 ns at ff, 13
  taps), insertion and core skew at ff (2.298 ns, 0.400 ns), hold buffers (0.63% of the
  assembled cell area) and both utilizations (site 52.7%, top 60.6%).
- ``make scan-sim`` flushed all 21 top chains (chains 16 to 19 now 1,150 and 1,151 flip-flops)
  and the site's four; ``make scan-sim-bad`` failed on the skipped flip-flop, as it must.
- ``make xcheck`` passed the four-state reset check at both levels; ``make xcheck-bad`` and
  ``make access-bad`` were rejected as they must be.
- ``make site-budgets`` passed every port group at the four placements in both modes at ss and
  ff (160 checks); ``make site-budgets-bad`` caught the slowed ``cfg_we`` pin of u_site2 alone.
- ``make check-htree`` held all 11 H-tree nets to met4 and met5, and ``make check-htree-bad``
  rejected the trunk on met3.
- ``make targets-bad`` rejected the late site clock and the extra hold buffers on the lines that
  name them.
- ``make handoff`` built the views from the site's run 19 and the top's run 24 databases, ``make
  check-handoff`` passed 38 checks on the 9 views, and ``make check-handoff-bad`` rejected the
  damaged abstract and parasitics.

24.6 Left open
==============

- 31 antenna nets. Each whole route of a closing round leaves new nets over the ratio, and the
  trials of section 24.2 (jumpers on the kept guides, diodes after the last route) did not take
  them down.
- One met4 spacing marker on a drawn H-tree leaf (routing and DRC): the H-tree trim checks its
  own lanes but nothing checks the drawn wires against their neighbours after the route.
- One log macro output 0.07 fF over its capacitance limit at ss (electrical).
- The hold repair of a round that edits the clock judges hold on estimated clock wires and can
  leave delay cells that the next extraction shows to be unneeded (section 24.2); the removal in
  the closing rounds found none to remove in this run.
- An eighth closing round cannot run on this tree: the trim finds no free lane beyond a leaf's
  stub (FLW-0083).
