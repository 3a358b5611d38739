.. ----------------------------------------------------------------------------
.. 21_reset_tree_kept_guides.rst: the top with a placed reset tree, twin H-tree buffers and ECO rounds on kept guides
.. ----------------------------------------------------------------------------

=============================================================================
Run 21: a reset tree by place, twin H-tree buffers, ECO rounds on kept guides
=============================================================================

The top was built twice from its floorplan at 12 threads with ``make top`` in the project's build
folder, on the run 19 site and the run 19 synthesis of the top (both kept with ``make -o``). The
first build carried two new fences and was stopped after its global route (section 21.1); the
second, without them, was taken through three ECO rounds to sign-off. The changes of the second
build against run 20:

- The core reset and the scan enable, the two nets of over 1,000 sinks (4,281 and 4,680), are
  split by place before gain buffering (``flow/fanout_tree.tcl``): their sinks are halved across
  the longer side of their box, twice a level, until a group holds at most 80, and each group gets
  a ``buf_16`` beside the sink nearest its centroid. In run 20 the gain buffering and the wire
  buffers after it carried the reset from ``u_core_reset_sync`` through 18 buffers and 10.3 ns,
  back and forth across the die (x = 37, 766, 1,115, 1,289, 1,563, 20, 631 and 1,154 um), and 5
  recovery endpoints missed by up to 0.182 ns.
- The channels between neighbouring macros are kept free of cells at legalization
  (``flow/channels.tcl``): each cell that placement left in one is moved past its nearer end,
  and hard blockages over the channels hold the legalizer off until ``check_placement``.
- Port buffers farther than 500 um from their pins are moved to them before repair, at placement
  and in each ECO round (``flow/port_buffers.tcl``): in run 20 the last buffers of ``scan_out[8]``
  to ``scan_out[11]`` stood 2.2 to 2.7 mm from their west-edge pins, and the ports read 2.2 to
  3.7 ns of slew at ss.
- The H-tree's root and level-1 nodes hold one buffer for each branch (section 21.4).
- Each ECO round keeps the guides of the round before (section 21.3).

21.1 The first build: two more fences, stopped at global route
==============================================================

Against the two setup misses of run 20 (the fail merge's record to the log's write data, -0.978
ns; site 0's fail flag to its counter, -0.718 ns) the first build fenced the fail merge's record
registers in the log's fence (1,277 cells against 633) and site k's fail counters
(``fail_count``, ``fail_dropped``, ``fail_limit_mask``) in site k's interface fence (514 to 520
cells against 208). The global placer does not see fences: it places with them lifted and
blocked, and their cells are then mapped in (``flow/place.tcl``). The newly fenced cells left
their drivers and loads where the placer had put them. The placed wire grew from 3.07 m to 3.86 m
(the legalizer's HPWL), repair inserted 5,858 buffers against 4,076, and the global route, at 50
congestion rounds, ran 110 minutes and ended with 155,283 gcells over (run 20: 264) and 8.98 m of
wire. The build was stopped there. A second global placement of the other cells around the
mapped ones (``-skip_initial_place``, fenced cells held ``FIRM``), tried on the same database,
diverged (GPL-0305, overflow held at 0.34). The two fences were taken out again (commit
1f1be1d); the floorplan keeps the means (``site_bit_units``, empty).

21.2 The second build
=====================

=============================  ==========  ==========  ============================================
Stage                          Setup (ns)  Hold (ns)   Other
=============================  ==========  ==========  ============================================
Placed (ideal clocks)          +0.103      --          59.6%, 61,706 instances, 2.84 m of wire
                                                       (run 20: 3.07 m); 16 port buffers moved to
                                                       their pins, 23 cells out of the channels
Clock tree                     -0.028      +0.100 ff   60.0%; taps at 2.19 to 2.35 ns on placement
                                                       parasitics (run 20: 2.48 to 2.64 ns)
Global route                   -0.426      +0.101 ff   overflow 0 (run 20: 264), 1.5 minutes
Detailed route                 -0.715      +0.057      0 markers, 778 antenna nets (the flow's
                                                       extraction)
=============================  ==========  ==========  ============================================

The floorplan check (``tests/check_floorplan.tcl``) passed all 20 items on the placed top,
``channels:logic`` among them (0 cells; run 20: 7 tie cells). The core reset now reaches its
farthest register 2.70 ns before the recovery check at ss in the flow's final report, through 14
cells (run 20: -0.182 ns at sign-off, through 18 buffers).

21.3 ECO rounds on kept guides
==============================

Each ECO round of run 20 routed the whole top again from a new global route, so every net took a
new path and the round's repair, judged on the round before, missed the new wires: the rounds'
input setup went -0.643, -0.819 and -1.999 ns, and 222 antenna nets were left after the third.
From this run a round keeps the guides of the round before (``flow/eco.tcl``,
``eco_keep_guides``): the diodes go onto the old wires first, the incremental global route then
gives new guides only to the nets that the round changed (each is joined again inside it, so that
the router sees the change), all wires are removed, and the router routes the whole top from the
guides, as its first detailed route did. Tried as a fourth round on run 20's third-round database
(at 3 threads, not kept), it left 70 antenna nets (222 before), 29 router markers and -0.836 ns
of setup on the flow's extraction (-0.978 before).

================================================  ==============  ==============  ==============
Figure                                            Round 1         Round 2         Round 3
================================================  ==============  ==============  ==============
Setup WNS at ss on the input's extraction         -0.715 ns       -0.259 ns       -0.287 ns
Clock gates split                                 25 of 308       4 of 333        1 of 337
Diodes on the old wires                           3,928           2,108           1,159
Nets changed before the incremental route         1,242           486             288
Repair: slew, capacitance pins found              301, 5          273, 17         241, 14
Repair: cells resized, buffers inserted           125, 56         81, 36          51, 33
Hold buffers                                      82              42              1
Router markers at the end                         16              0               23
Antenna nets after the detailed route             261             144             71
================================================  ==============  ==============  ==============

A sign-off run on the second round's output was stopped after its routing check found five
nets open, all of them nets of clock-gate clones split in the first round
(``u_playback.u_seq.g_fifo[1].entry_clk_clone1_split0`` and four more). The split ran before
the incremental global route started, which then knew nothing of the new nets: they kept no
guides, and the router left pins of them unconnected without a marker. The split and the
port-buffer moves now run inside the incremental route (commit aaa215c), and at first a round
also joined again every net of two or more pins that had no guides and no drawn wiring. The third
round was run with that change on the second round's database, at 14 threads, and the final database is
written from it (the Makefile's ``route_stages``). It did not mend the five nets: the
incremental global route gave them no guides in the third round either, and they are open in the
final database (section 21.5). Two trials on the third round's database, global route alone,
then showed the rule: a net that the incremental route knew when it started but that had no
guides got none when joined again inside it, while a gate clone and net made inside it got 9
guides. The rejoining of unguided nets was taken out again, and each round now stops before its
detailed route when a net of two or more pins, the H-tree's drawn nets aside, has no guides
(``require_guides`` in ``flow/incremental.tcl``, FLW-0157): on the third round's database it
named the five nets and stopped, on the first detailed route's database it passed. A round now
also makes each net that has no guides again, with its pins, inside the incremental route
(``remake_unguided``): on the third round's database the five nets so got guides and
``require_guides`` passed (global route alone). The third round was started again with it at the
end of the session; its result is not part of this record. The first round of a clean build, with
the split inside the incremental route, was not run.

The flow's final report on the third round: setup -0.245 ns at ss (TNS -0.303 ns, 2 endpoints),
hold +0.101 ns at ff. The worst path is site 3's fail flag to its fail counter
(``g_site_if[3].u_site_if.m4_fail`` to ``fail_count[125]``, 23 levels); the record to the log's
write data, run 20's worst, is at +0.150 ns.

21.4 The H-tree with one buffer a branch
========================================

Run 20's tree took 3.72 ns from the port to a tap at ss in the sign-off's extraction: the trunk
and the root each drove about 0.43 pF of met5 (the root both level-1 spans, 1,506 um), at 0.64 to
0.66 ns of slew, and each stage's delay rose with its input slew. The root and each level-1 node
now hold one ``clkbuf_16`` for each branch, side by side on the same input net, 16.6 um apart on
the branch's side (``flow/htree.tcl``): the trunk drives two root buffers, each root buffer one
span to its pair's two level-1 buffers, and each level-1 buffer one span to its leaf. Every
branch from the port to a tap still passes trunk, root, level 1, leaf and tap, all of one type.
The tree has 11 drawn nets (8 before). Placed side by side on the same target, the two root
buffers' pin stubs came within spacing of each other (FLW-0079), hence the offset.

==========================================  ==================  ==================
Tap arrival at ss                           Run 20              Run 21
==========================================  ==================  ==================
Clock tree, placement parasitics            2.48 to 2.64 ns     2.19 to 2.35 ns
First ECO round's input, flow's extraction  3.22 to 3.27 ns     2.63 to 2.67 ns
==========================================  ==================  ==================


21.5 The top's sign-off
=======================

``signoff run signoff/mstg_top.toml -j 14 --record`` on the final GDS of the third round ended::

    SIGNOFF FAIL mstg_top (not signed off): 23 passed; failed: parasitics; open: routing,
    antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, faults, record

The parasitics check failed because it had no pending row: its five nets without parasitics are
the five open clock nets, and the row is added (signoff/pending).

=================================  ======================================  =====================
Check                              Run 21                                  Run 20
=================================  ======================================  =====================
slack: setup at ss (func)          -0.245 ns, 2 endpoints, TNS -0.303 ns   -0.978 ns, 19
                                   (site 3's fail flag to its counter)     endpoints, TNS -6.34
slack: recovery at ss              met                                     -0.182 ns, 5
                                                                           endpoints
slack: hold at ff, tt              +0.101 ns, +0.174 ns                    +0.080 ns
electrical: slew pins at ss        2 (pattern macro addr0[2] 1.590 ns,     28
                                   din0[3] 1.552 ns)
electrical: capacitance pins       1 (log macro dout0[10], 27.78 fF        1
                                   against 27.56 fF)
antenna nets                       71                                      223
routing: opens                     5 (clock nets of split gate clones)     0
routing: markers                   22 (7 met1 shorts)                      10
parasitics                         5 nets without parasitics (failed)      passed
drc                                16 (2 m1.1, 12 m1.2, 2 m2.2)            7
lvs                                5 opens, 3 shorts                       1 short
clocks: port skew, clock slew      126 ps, 128.2 ps at tt (passed)         112 ps, 131.9 ps
ir drop                            1.20% (limit 2.0%)                      1.20%
power at tt (workload)             193.6 mW                                193.7 mW
cell area, utilization             364,714 um2, 60.3%                      397,704 um2, 60.8%
wire                               3.51 m                                  4.44 m
=================================  ======================================  =====================

The router's markers, the DRC markers and the three shorts all but one lie in one spot of the
timing-set table's read logic, x = 1,209 to 1,260 um, y = 942 to 984 um, where run 20's markers
also stood (x = 1,215 um, y = 973 um): the eight sets' contents registers and their read select
crowd met1 there. The sign-off's mutants check passed with survivors named in its notes (among
them ``u_fail_merge.load_allowed`` and ``record_issued``); they are not new in this run and were
not worked on.

21.6 The project's own checks on run 21
=======================================

The checks ran with ``make -o`` on every database and view of both levels but the top's final
files. ``make targets``, ``make targets-bad``, ``make site-budgets`` and ``make
site-budgets-bad`` failed: their flat timing stops on the five open nets' missing parasitics
before it reports, as a check that cannot run must. Their area part ran: hold buffers 0.32% of
the assembled cell area (limit 8%), site utilization 52.7%, the top 60.3%, and ``targets-bad``
still rejected the extra hold buffers (12.40%, site 62.7%). A probe of the clock scripts with
that stop taken out (a scratch copy, not committed and not the check) read insertion 5.566 ns at
ss and 2.042 ns at ff (the latest flop a write-pipeline register of the pattern buffer), tap
spread 0.066 and 0.031 ns over 14 taps, and core skew 0.717 ns at ss and 0.291 ns at ff, its
earliest flop a timing-set register beside the open nets, whose wires the probe left out.

``make check-htree`` held all 11 H-tree nets to met4 and met5 (the trunk 1,513 um on met5) and
``make check-htree-bad`` rejected the trunk on met3. ``make scan-sim`` flushed all 21 chains
(1,590 core_clk and 346 reg_clk cycles), and ``make scan-sim-bad`` failed on chain 2 alone.
``make handoff`` stopped at the flat timing view, and ``make check-handoff`` failed the top's
parasitics view on the same five nets (its other views passed); ``make check-handoff-bad``
rejected the cut abstract and parasitics. ``make xcheck`` and ``make access-bad`` were not run:
the RTL and the synthesis did not change.

21.7 Left open
==============

- Five open clock nets of gate clones split in the first ECO round. The committed round splits
  inside the incremental global route, makes unguided nets again and stops on any net still
  without guides; neither a clean build nor a sign-off has been run with it.
- Setup at ss (-0.245 ns): site 3's fail counter, 23 levels of and4 carry chain. The count needs a
  faster increment (synthesis) or its site's placement; fencing it after global placement does
  not serve (section 21.1).
- The timing-set table's read logic at x = 1,210 um, y = 960 um: 22 router markers, 16 DRC
  markers and 3 shorts; its cells need room (padding or a density limit there).
- 71 antenna nets; 2 slew pins of a pattern macro's inputs and one log macro output 0.2 fF over
  its capacitance.
- The project's flat timing, tap spread, insertion, skew and site budgets could not run on this
  build.
