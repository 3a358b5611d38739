.. ----------------------------------------------------------------------------
.. 19_rebuild_gate_clones.rst: both levels rebuilt, clock gates cloned at the top
.. ----------------------------------------------------------------------------

=====================================================================
Run 19: both levels rebuilt from synthesis, the top's gates cloned
=====================================================================

The machine that held the run 17 and 18 databases was replaced, and the build folder came back
empty. Both levels were rebuilt from synthesis from committed files: the site at commit defec95
(8 threads), the top at commit 7a6bba0 (12 threads), each with ``make site`` and ``make top`` in
the project's build folder. Two changes went in before the rebuild:

- The site's flow SDC bounds ``scan_en`` and ``test_mode`` by the shift budget, as the top's does
  (commit defec95). The site's ECO rounds of run 17 had worked on clock-gate enable paths from
  ``test_mode`` at -0.47 to -0.63 ns that sign-off holds constant in func mode. In run 19 the
  first ECO round started at +0.152 ns.
- Each clock gate below a top tap hangs on part buffers of its own and drives its registers
  through clones of the gate (section 19.2).

19.1 Site
=========

The site was built at commit defec95 with its third ECO round and the driver buffering of commit
a0efe22. Stage by stage (the flow's reports; ss unless named):

============================  ==========  ==========  ==========================================
Stage                         Setup (ns)  Hold (ns)   Other
============================  ==========  ==========  ==========================================
Placed (ideal clocks)         +1.173      --          50.4% utilization, 28,438 instances
Clock tree                    +0.993      +0.051 ff   52.2% utilization
Global route                  +0.085      +0.059 ff   no overflow
Detailed route                --          --          0 markers after 20 rounds; 6 antenna nets,
                                                      69 diodes, then 0 markers
ECO round 1                   +0.152      +0.051      114 slew and 3 capacitance pins; 92 cells
                                                      resized, 5 buffers; 0 markers
ECO round 2                   +0.161      +0.051      24 slew, 5 capacitance pins; 0 markers
ECO round 3                   +0.159      +0.050      16 slew, 7 capacitance pins found by repair,
                                                      none left over on the extracted wires; 0
                                                      markers, 0 antenna nets
============================  ==========  ==========  ==========================================

The ECO rounds' slack is the flow's report on the previous round's extraction. ``signoff run
signoff/mstg_site.toml --record`` on the final GDS ended::

    SIGNOFF PASS mstg_site: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

with setup +0.159 ns and hold +0.051 ns (ss and ff, extracted, 5% OCV), 275,020 um2 of cells,
25.5 mW, clock slew 146.88 ps at tt (limit 150) and port skew 0.119 ns at ss (limit 0.3). The
site's views insert 2.018 to 2.212 ns at ss and 0.744 to 0.844 ns at ff from the clock pin to
the registers.

19.2 The top's clock gates
==========================

On the routed top of run 17 the latest registers were those behind the clock gates: each gate sat
on its tap net and drove its tree's root buffer, which drove the tree's first level. A gate's
registers so came out about a gate's delay after those of the part buffers, whose root buffers
had been removed. Three structures were timed at the tree stage on a trial top placed against
the site's placed views (placement parasitics, ss), on one gate of the sequencer's queue:

=============================================================  =======================================
Structure below the tap                                        Register's clock arrival
=============================================================  =======================================
gate (drive 2), root buffer, first level, register (run 17)    3.202 ns
gate (drive 2) driving the first level itself                  3.848 ns
gate (drive 4) driving the first level itself                  3.420 ns
gate (drive 4), root buffer, first level, register             3.192 ns
part buffer, clones of the gate (drive 4), registers           2.556 ns at the clone, 3.059 ns at the
                                                               register (10 registers a clone)
=============================================================  =======================================

Each gate's registers now hang in clusters of at most 120 um on part buffers of their own, and each
part buffer drives clones of the gate at the strongest ``sdlclkp`` size, each driving up to eight
registers within 50 um with no tree (commit b2c5699). A gated register is then as deep as a
part's: part buffer, gate clone, register against part buffer, leaf buffer, register. The clones
take the gate's enable and test enable; the sign-off's equivalence check handles cloned clock
gates as enables. In run 19 the 23 gates below the top taps became 297 gates on 79 part buffers
for 1,353 registers. With ten registers a clone and 60 um, the gated registers' clock slew was
0.28 ns at ss in the trial; at eight and 50 um, 0.227 ns (0.165 ns for the tree's leaves).

19.3 Top
========

============================  ==========  ==========  ==========================================
Stage                         Setup (ns)  Hold (ns)   Other
============================  ==========  ==========  ==========================================
Placed (ideal clocks)         +0.141      --          61.4% utilization, 58,915 instances
Clock tree                    +0.051      +0.100 ff   61.8%; subtrees 1.639 to 1.995 ns below
                                                      their taps at placement, padding aimed at
                                                      1.865 ns
Global route                  -0.007      +0.110 ff   overflow 455 (met1 197, met3 127, met2 96)
Detailed route                -1.071      +0.005      67 markers after 12 rounds, 844 antenna
                                                      nets (the flow's extraction)
============================  ==========  ==========  ==========================================

Top-only timing of the detailed route on the flow's extraction at ss: the site clock pins arrive at
3.716 to 3.736 ns, so that with the site views' 2.018 to 2.212 ns the site registers lie at 5.734
to 5.948 ns. The top's core registers arrive at 5.541 to 6.022 ns (run 17 after two ECO rounds:
5.575 to 6.215 ns, 572 over 6.0 ns), with 29 over the 6.0 ns insertion limit, all behind the
timing-set table's gates of sets 2 and 7.

19.4 A trial of routing obstructions over the SRAMs
===================================================

The router markers of the top stand at the lower log macro, as in runs 10 to 17: after the first
ECO round 61 of 84 were shorts of top wires with the macro's met4 strip and met2 along its south
edge (y = 1,018 um) and 18 with its met3 ring at its north edge. The SRAM views obstruct met1 and
met2 over the whole macro but met3 and met4 only at the rings and a few strips. A trial
obstructed each SRAM's body on met3 and met4, 2 um inside its edges, on a copy of the run 19 tree
database, and ran the global and detailed route stages on it at 3 threads:

==========================  ==============================  ==============================
Figure                      Run 19 (no obstruction)         Trial
==========================  ==============================  ==============================
Global route overflow       455                             453
Setup at global route (ss)  -0.007 ns                       -0.127 ns
Router markers              67 (12 rounds)                  82 (12 rounds)
Markers at the lower log    61: 29 at its south edge, 32    76: 5 at its south edge, 71 at
macro                       at its north edge               its north edge (met3 and met2,
                                                            x = 900 to 1,000 um)
==========================  ==============================  ==============================

The shorts moved from the south edge to the north edge, where the macro's second port faces the
pattern buffers' across a 32.5 um gap, and did not go away. The cause is the crowding at that
gap, not the views' open met4; the trial was not kept.

19.5 The top's ECO rounds
=========================

Round 1 ran at commit 7a6bba0. Round 2 of that build stopped at its end, after its detailed
route, when flow/eco.tcl was edited while it ran (the interpreter read the changed file, ``invalid
command name "te_rounds"``), and no database was written. Rounds 2 and 3 then ran at commit
df9a3d7, whose rounds repair again on their new guides before the detailed route; the stages up
to round 1 were kept with ``make -o`` (their scripts unchanged but for flow/eco.tcl, which round 1
read before that commit).

=========================================  ===============  ===============  ===============
Figure                                     Round 1          Round 2          Round 3
=========================================  ===============  ===============  ===============
Setup WNS at ss on the input's extraction  -1.071 ns        -3.528 ns        -1.932 ns
Repair: slew, capacitance pins found       578, 6           536, 12          414, 8
Repair: cells resized, buffers inserted    200, 69          186, 65          90, 38
Drivers buffered on the extraction         7                15               1
Hold buffers                               60               2                4
Diodes on old wires                        4,177            2,266            1,625
Repair on the new guides: slew,            --               178, 29;         132, 15;
capacitance; buffers                                        125              105
Diodes on the new guides; antenna nets     2,509; 193       1,679; 123       1,223; 64
left on the guides
Router markers at the end                  84               79               66
of them at the lower log macro             82               78               61
Antenna nets after the detailed route      430              314              213
=========================================  ===============  ===============  ===============

After round 1 the worst path ran through a ``buf_6`` wire buffer of that round driving 0.75 pF at
2.1 ns of slew (``log_read_reg`` to ``u_fail_merge.u_log.read_pointer[7]``, -3.528 ns); the
repair on the new guides took round 2's worst path to -1.932 ns and round 3's to -1.047 ns (the
flow's final report). The antenna nets fall by about a hundred a round, and the router markers
stay at the lower log macro.

19.6 The top's sign-off
=======================

``signoff run signoff/mstg_top.toml --record`` on the top's final GDS (round 3, on the run 19
site views) ended::

    SIGNOFF FAIL mstg_top (not signed off): 23 passed; failed: clocks; open: routing, antenna,
    drc, lvs, slack, electrical; not applicable: frozen, rebuilt, faults, record

=================================  =================================  ============================
Check                              Run 19                             Run 16
=================================  =================================  ============================
slack: setup at ss (func)          -1.047 ns, 51 endpoints,           -1.229 ns, 37 endpoints
                                   TNS -31.0 ns (log read path)       (receiver, fail counters)
slack: hold at ff; recovery        +0.024 ns; +0.869 ns               +0.090 ns
electrical: slew pins at ss        51 (scan_out[9] 5.04 ns)           271 (89 SRAM pins)
electrical: capacitance pins       0                                  20
antenna nets                       214                                696
routing: markers                   60 (55 at the lower log macro)     94
drc                                17 (9 m5.2, 3 m3.2, 5 m1.2)        7 m5.2
lvs                                1 short, 4 macro-edge faults       1 short, 4 macro-edge faults
clocks: port skew at ss            134 ps (limit 500)                 311 ps
clocks: clock slew at tt           250.21 ps (limit 150), failed      139 ps
ir drop                            1.20% (limit 2.0%)                 1.20%
power at tt (workload)             193.9 mW                           --
=================================  =================================  ============================

The clock slew failure is new: the receiver's gate clones stood at free places, which the tree
stage keeps outside the fences, 100 to 147 um from their registers inside the receiver's fence.
Commit 7e75be8 places each clone at its registers' centroid, in their fence, and legalizes it with
the rest; a tree-stage trial on the run 19 placement put every clone within 65 um of its
registers (mean 36.5 um against 42.4 um). That change has not been through a routed run.

19.7 The project's own checks on run 19
=======================================

``make targets`` on the sign-off's extraction of both levels:

=========================================  ==================  ==================  ========
Check                                      ss                  ff                  Limit
=========================================  ==================  ==================  ========
Flat setup WNS                             -1.047 ns (FAIL)    +3.668 ns
Flat hold WNS                              +0.206 ns           +0.024 ns
Boundary hold, worst                       +0.967 ns           +0.256 ns
Tap spread over 12 taps                    0.120 ns (FAIL)     0.043 ns            0.100 ns
Insertion to the latest flop               6.374 ns (FAIL)     2.265 ns            6.0 ns
Core skew over 25,898 flops                0.771 ns (FAIL)     0.260 ns            0.6 ns
Hold buffers (assembled cell area)         0.27%               --                  8%
Site utilization (placed)                  52.7%               --                  52 +/- 2
=========================================  ==================  ==================  ========

The insertion and the skew are set by the timing-set table's gated registers, the latest units at
the tree stage (1.999 ns below their tap against the padding's aim of 1.865 ns), and by
``site_reset_n_reg``, the earliest. On the flow's extraction of the detailed route, before the
ECO rounds, the same registers arrived at up to 6.022 ns.

The checks that the project writes were each seen to fail on their faulty input in the same run:
``make targets-bad`` rejected the resistive via at u_site2's clock pin (boundary hold, tap spread,
insertion and skew at both corners) and the site database with a hold buffer beside every flop
(hold-buffer share and site utilization); ``make site-budgets-bad`` found the slowed ``cfg_we``
of u_site2 alone broken at ss and ff.

``make site-budgets`` passed at every placement in both modes and at both corners (integration
notes, section 3.1). ``make check-htree`` held all 8 H-tree nets to met4 and met5 and ``make
check-htree-bad`` rejected the trunk moved to met3. ``make scan-sim`` flushed all 21 chains of
the top's final netlist with the sites' netlists (1,590 core_clk and 346 reg_clk cycles), and
``make scan-sim-bad`` failed on chain 2 alone. ``make xcheck`` and ``make xcheck-bad`` passed and
rejected the reset-less netlists (site ``cfg_rdata``, top ``pl_ready``) on the run 19 synthesis.
``make handoff`` collected the views of both run 19 databases; ``make check-handoff`` passed 38
checks on the 9 views, and ``make check-handoff-bad`` rejected the cut abstract and parasitics.

A routed trial of commit 7e75be8 took the run 19 placement through the tree, global route and
detailed route stages at 10 threads (no ECO round), with the flow's extraction:

===========================================  =====================  =====================
Figure, detailed route                       Run 19 (clones at      Trial (clones at
                                             free places)           their registers)
===========================================  =====================  =====================
Router markers                               67                     34
Antenna nets                                 844                    865
Clock slew at tt, worst register             167 ps, 62 over 150    161 ps, 22 over 150
Top core registers, ss                       5.541 to 6.022 ns      5.497 to 6.961 ns
Registers over 6.0 ns                        29                     938
===========================================  =====================  =====================

The trial's late registers all hang below the ``1_core`` tap, whose tree root (at the same place
in both) drove 0.534 pF of routed wire to its four branch buffers against 0.225 pF in run 19: the
route of that net, not the clones, moved. The tree's upper nets are routed like any signal net
(their non-default rules are taken off before global routing), so a small change of placement can
detour them. The clock slew of run 19 grew from 167 ps at the detailed route to 250 ps over the
three whole-route ECO rounds, which reroute the clock nets too.

``make access-bad`` rejected the register file that skips LOOKUP on its access assertion.

19.8 Left open
==============

- The top's clock-tree stage of commit 7e75be8 (gate clones beside their registers) has been run
  to the detailed route only; the top is to be built again from that stage and signed off, with
  the tree's upper nets kept from detours (a routing rule or drawn wires like the H-tree's).
- The fail log's read path from ``log_read_reg`` (-1.047 ns) crosses about 2 mm of the core band;
  its register or the log's pointer logic is to be placed beside the other, or the path cut by a
  register, which would be an RTL change after freeze with this run as its reason.
- The router markers, DRC markers and LVS faults at the lower log macro, and 214 antenna nets.
- The tap spread at ss (0.120 ns) and the timing-set table's gated units, which take no padding.
