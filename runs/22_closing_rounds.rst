.. ----------------------------------------------------------------------------
.. 22_closing_rounds.rst: the third ECO round again and three closing rounds on the top
.. ----------------------------------------------------------------------------

==============================================================
Run 22: the third round again, and three closing rounds
==============================================================

Run 22 continues run 21's top (record 'Run 21: a reset tree by place, twin H-tree buffers, ECO
rounds on kept guides') from its second ECO round's database, on the run 19 site; nothing before
the ECO rounds was built again. The third round was run again with the unguided nets made anew
(section 22.1), two ways of closing on the old wires were tried and withdrawn (section 22.2),
and three closing rounds that route the whole top again were added after the third (section
22.3); a fourth was tried and withdrawn. The final database is the sixth round's, and its
sign-off ends SIGNOFF OPEN with 27 checks passed: routing, DRC, LVS and parasitics now pass, and
antenna, slack and electrical stay open (section 22.4).

22.1 The third round again
==========================

Run 21's third round was run again from the second round's database with the committed round
of commit d08701c, which makes nets without guides again inside the incremental global route
(``remake_unguided``, FLW-0159 and FLW-0162) and stops on any net still without guides
(FLW-0157). The five open clock nets of gate clones were made again, every net had guides
(FLW-0158), and the flow's final report read setup -0.180 ns at ss and 81 antenna nets. Two
sign-off runs read its final GDS without ``--record``: one whole run at 8 cores, stopped at the
end of the last session after its placement check, and one of the layout checks alone
(``--only``, 8 cores) in this session, whose figures stand below.

=================================  =============================================================
Check                              Third round again (``--only``, out folder ``mstg_top_r3c``)
=================================  =============================================================
parasitics                         every net annotated; failed only because the pending row
                                   ``mstg_top:parasitics`` had nothing left to cover
slack: setup at ss (func)          -0.180 ns, 2 endpoints (site 3's fail flag to its counter)
slack: hold at ff                  +0.101 ns
electrical                         2 slew pins (pattern bank 0 high macro addr0[2] 1.558 ns,
                                   din0[3] 1.552 ns)
antenna nets                       81
routing                            24 router markers (13 met1 shorts, 11 met1 spacing), 5 shorts
drc                                9 (2 m1.1, 7 m1.2)
lvs                                3 shorts
clocks                             passed (port skew 121 ps, clock slew 132.6 ps)
=================================  =============================================================

All 24 router markers, the DRC markers and the shorts lay on the pins of two ``a222oi_1`` cells of
the timing-set table's read logic, on rows next to each other at x = 1,212 um, y = 950 and 953 um
(``_08827_`` and ``_08834_``), where the contents bit 62 of four of the eight sets meet. The two
slew pins sit at the far ends of two nets that also serve a macro near the driver: the address
net runs from a ``buf_6`` at x = 1,210 um to pattern macros at x = 60 and 803 um, the data net
from a ``buf_16`` at x = 1,662 um to macros at x = 193 and 1,679 um (1,475 um), and each far end
reads 0.4 to 0.6 ns of wire delay.

22.2 A last round on the old wires, tried and withdrawn
=======================================================

Each whole route undoes part of its own round's repair: the third round repaired setup from
-0.188 to +0.049 ns on the second round's wires, and its route left -0.180 ns on the same
endpoint. A fourth round that keeps every wire that it does not change and routes only the
changed nets among them (``route_changed``, the ECO mode of runs 15 to 17) was tried twice on
the third round's database, in a build folder of its own at 8 threads. Neither was kept.

- With the other rounds' repair: ``repair_design`` (10 % slew margin) buffered 13 nets, two
  drivers got a ``buf_8`` at their output, two clock gates were split, and setup reached +0.057
  ns. Among the changed nets were two of 84 and 67 pins; routed among the old wires they left
  914 markers (802 shorts), 162 of them on the 84-pin net. The antenna repair after the route,
  at the rounds' 30 % margin, put 616 diodes on 187 nets, and the route of those nets began at
  14,453 markers. The run was stopped.
- With sizing and pin swaps alone (4 cells resized, 8 nets changed) and diodes at 10 %: the
  router stopped three times on a reset pin without an access point (DRT-1231,
  ``u_fail_merge.record_issued[1]_reg/RESET_B`` and two more, pins of cells that the round had
  not touched), so those three reset nets of 26 pins were routed again as well. The route went
  from 239 markers to 94 and held there for five rounds (82 shorts, at x = 1,400 to 2,000 um,
  y = 800 to 1,150 um, around the fail counters' logic). Diodes on 103 nets (302 cells) then
  began their route at 7,764 markers and were at 1,532 after two rounds. The run was stopped.

Routing a few nets among the old wires does not converge on this top, as runs 15 and 17 found
at a larger scale, so the fourth round routes the whole top again as the others do.

22.3 Closing rounds
===================

The top now takes three closing rounds after the third (``finish_round`` in the Makefile,
``ECO_FINISH`` in ``flow/eco.tcl``, settings in ``flow/mstg_top.tcl``). Each routes the whole
top again from kept guides, as the first three do, and adds three repairs:

- A macro input over its slew limit gets a repeater (``repeat_slow_macro_pins`` in
  ``flow/incremental.tcl``): a ``buf_8`` at the clear point, 20 um from every macro on a 10 um
  grid, whose farther wire end is nearest, takes the pin and the diodes within 20 um of it. On
  the third round the two pattern-macro pins got repeaters at x = 540 and 903 um, y = 1,973 and
  1,983 um, above the macros.
- The cells within 1 um of the round before's router markers are legalized again with two sites
  of padding on each side (``cells_at_markers``): eight cells of the third round, among them the
  two ``a222oi_1`` cells.
- Setup is repaired with a margin of 0.35 ns against 0.05: each whole route moved the worst slack
  by 0.23 to 0.35 ns (section 22.1).

Each round ran on the round before's database and extraction, at 8 threads in a build folder of
its own (the fourth by ``make top`` with the earlier stages kept by ``make -o``, the fifth and
sixth by the Makefile's commands by hand); their outputs were copied into the project's build
folder, where ``make`` wrote the final GDS. The fourth column of the table is the withdrawn
round of the next paragraph.

================================================  ==========  ==========  ==========  ==========
Figure (flow's extraction)                        Round 4     Round 5     Round 6     Trial 7
================================================  ==========  ==========  ==========  ==========
Setup WNS at ss on the input                      -0.180 ns   -0.331 ns   -0.073 ns   -0.043 ns
Hold WNS at ff on the input                       +0.101 ns   +0.070 ns   +0.092 ns   +0.101 ns
Diodes on the old wires                           591         434         332         211
Nets changed before the incremental route         195         145         118         92
Repeaters                                         2           0           0           1
Cells placed again at markers                     8           0           0           0
Repair: slew, capacitance pins found              218, 16     227, 18     212, 20     206, 15
Repair: cells resized, buffers inserted           38, 23      40, 24      23, 14      15, 16
Setup: endpoints, cells upsized                   16, 42      10, 10      7, 2        8, 0
Setup reached on the input                        +0.170 ns   +0.200 ns   +0.131 ns   +0.154 ns
Hold buffers                                      0           5           2           0
Router markers at the end                         0           0           0           0
Antenna nets after the detailed route             73          56          49          41
Setup WNS at ss after the route                   -0.331 ns   -0.073 ns   -0.043 ns   -0.011 ns
================================================  ==========  ==========  ==========  ==========

The setup repair stopped short of the 0.35 ns margin in each round (+0.131 to +0.200 ns). Each
route moved some paths by far more than that: in round 4, the record register
``u_fail_merge.record[6]`` drove its gain buffer 300 um away, which the repair had resized and
moved 8 um, and the new route made that net 174 fF at 1.58 ns of slew (-0.331 ns at the log's
write data). From round 5 on, the worst path is ``u_fail_merge.record_issued[9]`` to
``u_fail_merge.u_log.port_wdata_low[31]`` (17 levels), and site 3's fail counter stays between
+0.05 and +0.10 ns. From round 5 on, one electrical miss comes back on a scan path into
``u_site2/scan_in[3]``, whose chain runs from buffers along the die's south edge to the site's
scan pins north of it: each round's repair buffered it on the route before, on an estimate that
runs straight over the site, and the next route gave the new net more. After round 6 a
``clkbuf_2`` at the south edge (y = 13.6 um) drives 0.26 pF to a ``buf_6`` at y = 857 um (2.15
and 2.25 ns of slew). The closing rounds took about 20 to 25 minutes each.

A fourth closing round (trial 7) gave a repeater to any cell input over its slew limit as well,
diodes aside (an option of ``repeat_slow_macro_pins`` set for that round alone). It put one
before that ``buf_6``, at x = 1,167 um, y = 795 um, the nearest clear point north of the sites,
and that path met; its repair and route then left the same pattern on the sibling path into
``u_site2/scan_in[2]`` (1.943 and 2.024 ns, 234.4 fF). A sign-off run with ``--record`` on its
final GDS (14 cores) read setup -0.011 ns on the same one endpoint and 41 antenna nets, and had
passed routing, LVS, parasitics and 22 more checks when it was stopped in its DRC check, before
it wrote its record; ``make targets`` on its extraction read tap spread 0.112 ns at ss against
the limit of 0.100 ns (round 6: 0.095 ns) and core skew 0.732 ns. The round was withdrawn, and
the option with it: it traded a met target, tap spread, for smaller figures on checks that stay
open.

22.4 The top's sign-off
=======================

``signoff run signoff/mstg_top.toml -j 14 --record`` on the sixth round's final GDS (the flow
of commit 2e91545, with the pending rows for parasitics, routing, DRC and LVS taken out) ended::

    SIGNOFF OPEN mstg_top (not signed off): 27 passed; open: antenna, slack, electrical;
    not applicable: frozen, rebuilt, faults, record

It was the second such run on that GDS: the first (10 cores) ended the same way with the same
figures, and it was run again after trial 7's sign-off, whose outputs had taken the place of the
first one's in the build folder. A run without ``--record`` on the fourth round's final GDS (out
folder ``mstg_top_r4``) had found routing, DRC, LVS and parasitics clean as well, with setup at
-0.331 ns, 30 slew pins and 73 antenna nets.

=================================  ======================================  =====================
Check                              Run 22                                  Run 21
=================================  ======================================  =====================
slack: setup at ss (func)          -0.043 ns, 1 endpoint (the issued       -0.245 ns, 2 endpoints
                                   record to the log's write data)         (site 3's fail counter)
slack: hold at ff, tt              +0.101 ns, +0.209 ns                    +0.101 ns, +0.174 ns
electrical: slew pins at ss        2 (one scan path into u_site2)          2 (pattern macro)
electrical: capacitance pins       1 (the same path, 258.4 fF against      1 (log macro dout0[10])
                                   181.3 fF)
antenna nets                       49                                      71
routing                            clean                                   5 opens, 22 markers
parasitics                         every net annotated (passed)            5 nets without
                                                                           (failed)
drc                                clean                                   16
lvs                                clean                                   5 opens, 3 shorts
clocks: port skew, clock slew      134 ps, 128.3 ps at tt (passed)         126 ps, 128.2 ps
ir drop                            1.20% (limit 2.0%)                      1.20%
power at tt (workload)             193.7 mW                                193.6 mW
cell area, utilization             369,667 um2, 60.4%                      364,714 um2, 60.3%
wire                               3.52 m, 239,475 vias                    3.51 m
=================================  ======================================  =====================

The mutants check passed (93.3% of the mutants and 75% of the control mutants killed).

22.5 The project's own checks on run 22
=======================================

The checks ran with ``make -o`` on every database and view of both levels but the top's final
files, on the sign-off's extraction of the sixth round (``make targets`` reads the sign-off's
parasitics folder), at 4 threads.

- ``make targets`` failed on two items. Flat setup at ss: -0.043 ns, the one endpoint of
  ``mstg_top:slack``; flat hold +0.101 ns at ff and every boundary group met. Core skew at ss:
  0.743 ns over 25,898 flops against 0.6 ns (0.298 ns at ff), from a timing-set register
  (``u_tset_table.g_set[1].contents[7]``) to the pattern buffer's bank 0 write pipeline
  (``u_playback.u_pbuf.g_bank[0].u_high.p0_wdata[19]``, the latest flop at 5.622 ns). It passed
  insertion (5.622 ns at ss, 2.061 ns at ff, limit 6.0 ns), tap spread (0.095 ns at ss and
  0.037 ns at ff over 14 taps, limit 0.100 ns), hold buffers (0.33% of the assembled cell area)
  and both utilizations (site 52.7%, top 60.4%).
- ``make targets-bad`` rejected the late site clock and the extra hold buffers, as before.
- ``make site-budgets`` passed every port group at the four placements in both modes, and
  ``make site-budgets-bad`` caught the slowed pin of ``u_site2``.
- ``make check-htree`` held all 11 H-tree nets to met4 and met5 (the trunk 1,513 um on met5), and
  ``make check-htree-bad`` rejected the trunk on met3.
- ``make scan-sim`` flushed all 21 chains (1,590 core_clk and 346 reg_clk cycles), and ``make
  scan-sim-bad`` failed on chain 2 alone.
- ``make handoff`` built the views from the site's run 19 and the top's run 22 databases, ``make
  check-handoff`` passed 38 checks on the 9 views, and ``make check-handoff-bad`` rejected the
  damaged abstract and parasitics.

``make xcheck`` and ``make access-bad`` were not run: the RTL and the synthesis did not change.

22.6 Left open
==============

- Setup at ss: -0.043 ns on one endpoint, the issued record to the log's write data (17 levels).
  A whole route moved a path by 0.5 ns or more after its repair (round 4); the log's
  write-data logic needs a shorter path (synthesis or its placement), not another round.
- Electrical: one scan path into ``u_site2`` from buffers along the die's south edge, which
  each round's repair buffers on an estimate that crosses the site. The chain's buffers need a
  path that the estimate and the route share (the channel beside the site or placement north of
  it).
- 49 antenna nets. Diodes on the old wires before each whole route leave about 50 to 80 nets that
  the new route makes; diodes after the last route, with only their nets routed again, did not
  converge (section 22.2).
- Core skew 0.743 ns at ss against 0.6 ns: the pattern buffer's bank 0 write pipeline is clocked
  about 0.74 ns after the earliest timing-set registers. On the sign-off's extraction (read with
  OpenSTA on the final database after the checks), the tree below tap ``clk_tap_2_core_1``
  spends 0.94 ns from its root buffer through the wire to its level-1 buffer
  (``clkbuf_1_1__f_clk_tap_2_core_1_net``), and the partition below still carries the four delay
  pads that the tree stage set on placement parasitics; the pads want setting again on the routed
  tree.
- Release 1.0 waits for SIGNOFF PASS at the top.
