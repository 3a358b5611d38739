.. ----------------------------------------------------------------------------
.. 31_tset_select_registers.rst: the top on registered timing-set selects
.. ----------------------------------------------------------------------------

=====================================================================
Run 31: the top rebuilt on registered timing-set selects
=====================================================================

Run 30 missed setup only in or through the 16-set timing-set table. The register file's access
offset fanned out to the 16 per-set write decodes and to the read-back's 16 x 64 AND-OR over
about 500 x 150 um, and the route detoured the wires in and around the table. The table now
starts both from registers of its own, and the top is built again from synthesis. The build
folder started empty, so the site was built again from its committed files.

31.1 Changes
============

RTL (commit 61cb3a9):

- Each set registers whether the access's index names it (``set_selected``), in a SELECT cycle
  that the register file now spends before LOOKUP. The read-back word is registered from these
  selects in LOOKUP.
- Each set registers its load from that select and the write strobe, so its clock-gate enable
  comes from a register and a TSET_HIGH write changes the set two cycles after EXECUTE.
- The read-back multicycle of two is kept, and the paths now have three cycles. ``make
  access-bad`` (the register file sent from IDLE straight to EXECUTE) still stops the bench on
  ``a_access_stable_at_execute``.

Top synthesis: 190,249 um2 (run 30: 190,080). The documented core reset minimum of 8 cycles
(commit 7d4b11e) changes no RTL.

The sign-off command's bench, coverage and mutant checks (``--only``, run outside CI) on commit
7d4b11e gave bench 16 of 16, 100% of lines and 99.55% of branches, and mutants 29 of 30 and 17 of
20, as on run 30's RTL.

31.2 The site
=============

``make THREADS=8 site`` on the committed files rebuilt the site from synthesis in about 2 h 40 min
(the first detailed route and its two antenna passes took 28 minutes each). Its final timing reads
setup +0.159 ns at ss and hold +0.050 ns at ff, as in runs 29 and 30.

The sign-off command on the rebuilt site (``signoff run signoff/mstg_site.toml -j 6 --record``,
2026-12-31, 6 cores, about 18 minutes) read SIGNOFF PASS with 28 checks passed: setup +0.159 ns,
hold +0.051 ns, power 25.415 mW, 23,790 timed endpoints. The bench's figures moved with the
longer core reset of commit 7d4b11e (16,669 cycles against 15,876), and the recorded figures in
runs/signoff.csv with them.

31.3 A probe through the first route
====================================

While the site was routing, a copy of the repository at commit 7d4b11e built the top through its
first detailed route at 6 threads, on views of the site written from its global-routed database
(``ROUTED_VIEWS=0``) instead of its final one, in a build folder of its own. It is a probe and not
a run of the flow: its figures judge the table's change early and are not the top's.

=========================  ==============  ==============
Stage                      Run 30          Probe
=========================  ==============  ==============
Placement, setup at ss     +0.082 ns       +0.685 ns
Tree, setup at ss          --              +0.550 ns
Global route, setup at ss  -0.148 ns       +0.013 ns
Global route overflow      0               0
First route, markers       28              0
First route, antenna nets  760             851
Round 1 input, setup       -0.588 ns       -0.668 ns
=========================  ==============  ==============

On the first route's extraction, 6 endpoints fail setup, all the pattern receiver's body count
(``u_playback.u_rx.desc_new[15]`` to ``body_count_q[4..9]``, 21 cells with four wire buffers in a
row). No path into or out of the timing-set table is within 0.2 ns of failing at global route,
nor failing after the first route.

31.4 The top
============

``make THREADS=8 top`` on commit 7d4b11e started from synthesis at 8 threads (run 30 had 10,
and a later session must go on at 8 for the same result). It read:

=========================  ==============  ==============
Stage                      Run 30          Run 31
=========================  ==============  ==============
Placement, setup at ss     +0.082 ns       +0.685 ns
Tree, setup at ss          --              +0.532 ns
Global route, setup at ss  -0.148 ns       +0.035 ns
Global route, hold at ff   +0.101 ns       +0.101 ns
Global route overflow      0               0
=========================  ==============  ==============

The first detailed route began at 23:05 and ended at 7 markers and 784 antenna nets. The session
that started the run stopped during the second ECO round; the next one (2026-12-31) ran ``make
THREADS=8 top`` again, which found every stage up to the first round unchanged by its keys and
went on from the second round. Each round routed the whole top again in 60 to 85 minutes at 8
threads, so the ten rounds would have taken some 13 hours. On the second round's extraction setup
read -0.428 ns, within the closing round's margin of 0.35 ns, and the third round was stopped as it
started. Commit c696730 gives the clock stage the second round (``TOP_LAST_ROUND``) in place of the
tenth; rounds 3 to 10 stay defined. ``make THREADS=8 top`` then ran the clock stage, the closing
round, the final database, its extractions, GDS and timing.

=============================  ==========  ==========  ==========  ============  ==========
Stage (flow's extraction)      Setup, ss   Hold, ff    Markers     Antenna nets  Time
=============================  ==========  ==========  ==========  ============  ==========
First route (round 1 input)    -1.079 ns   -0.027 ns   7           784           39 min
Round 1                        -0.985 ns   +0.092 ns   9           213 (lines)   59 min
Round 2                        -0.428 ns   +0.101 ns   32          102           85 min
Closing round (final)          +0.247 ns   +0.100 ns   14          70            70 min
=============================  ==========  ==========  ==========  ============  ==========

The first two rows are read at the start of the round that follows each (its ``worst slack``
lines); the round 1 antenna figure counts the report's ``Net`` lines. After round 1, the 15
endpoints that failed all started at ``u_reg_file.access_address[12]``; the worst (-0.985 ns)
ran to ``g_site_if[0].u_site_if.site_enable_reg`` through 8 wire buffers in a row and a 12-load net
of about 1.1 ns of wire delay. The closing round's repair left this path at +0.324 ns on its
estimate, and the final reads it first, at +0.247 ns.

The clock stage on round 2 lengthened three leaf stubs by 103 to 128 um (0.040 to 0.050 ns) and
set the window of register insertion to 4.997-5.577 ns with one padding cell added; in run 30 it
had been 6.650-7.230 ns with 950 cells. The closing round split 2 clock gates, buffered 2 log macro
outputs and kept the wires of 1,405 clock nets.

31.5 Sign-off
=============

``signoff run signoff/mstg_top.toml -j 10 --record`` on the final (2026-12-31, about 57 minutes):

    SIGNOFF FAIL mstg_top (not signed off): 23 passed; failed: clocks, electrical, levels; open:
    routing, antenna, drc, lvs; not applicable: frozen, rebuilt, faults, record

=================================  ==========================  ==========================
Check                              Run 31                      Run 30
=================================  ==========================  ==========================
slack: setup at ss                 +0.247 ns (45 items)        -2.497 ns, 210 endpoints
slack: hold                        +0.101 ns                   +0.047 ns
clocks                             4 pins at 153.76 ps of      passed
                                   150 ps clock slew (tt)
electrical                         6 pins of one net at 1.56   242 pins over the slew
                                   ns of 1.5 ns (ss); one log  limit; 3 log macro outputs
                                   macro output at 31.01 fF    over capacitance
                                   of 27.56 fF
routing                            14 markers on met1, 3       9 markers, 3 shorts
                                   shorts
drc, lvs                           8 m1.2; the 3 shorts        3 m1.2; 3 shorts
antenna nets                       70                          51
levels                             failed: no run of the       passed
                                   site's own in its folder
bench, coverage, mutants           16 of 16; passed; passed    the same
power at tt (workload)             95.5 mW                     --
cell area                          406,200 um2                 --
=================================  ==========================  ==========================

The ``levels`` item asks that a run of the site's own has judged the site's GDS: this session's
site sign-off had written to a folder of its own (section 31.2). ``signoff run
signoff/mstg_site.toml -j 8 --out build/signoff/mstg_site`` then ended SIGNOFF PASS with 29
checks, and ``signoff run signoff/mstg_top.toml --only levels`` (its own folder) passed levels, 1
of 1 items. The whole top run was not repeated, so its verdict above stands as it was printed.

The 8 met1 spacing markers and one short lie in the timing-set table at about 2001-2013, 1021-1024
um, among its read-back nets (net1878, net1916, net1920, net2635, net2653, net2655); the other two
shorts join a signal net to a rail (``_07081_`` to VDD at 1924.9, 949.3 um, ``net1889`` to VSS at
2392.2, 1033.6 um). The clock slew miss is behind clock-gate clone
``u_tset_table.g_set[14].u_clock_gate.u_cell_clone17`` (0.266 ns at ss, over the rounds' split
limit of 0.225 ns, after the closing route that no later round read). The slew miss is one net at
``g_site_if[3].u_site_if.request_address_q[0]_reg/D``; the capacitance miss is
``u_fail_merge.u_log.u_log_low.g_256.u_macro/dout0[0]``, which the closing round had read under 80%
of its limit before its route.

31.6 A repair on the final wires, not kept
==========================================

``flow/final_eco.tcl`` (commit of this record; ``make build/mstg_top/8_fix.odb``, outside the
flow) took the closing round's database and extraction, split the 3 clock gates over 0.225 ns
(including the one above), buffered 3 macro outputs (including ``dout0[0]``), resized one cell for
slew, legalized the 10 cells it changed with every other cell locked, took the wires off the
changed nets and the 11 signal nets of the 14 markers, and routed them among the other wires. The
router stopped twice on a reset pin without an access point (``DRT-1231``) and took that net's
wires off too, then went from 2,010 markers after its first pass to 1,789 after its twelfth:
1,253 shorts and 388 spacing markers, on the same read-back nets of the table (net9355, net1878,
net9361, net1889, net2655, net1920, 130 to 186 each) between 1900-2500 um and 900-1100 um. The
nets do not fit among the table's old wires, as in runs 26 and 28. The final was not written from
it.

The same stage with ``FIX_MARKER_NETS=0`` (the marker nets keep their wires; 6 threads, output
``8_fixb`` in the build folder, outside the flow) made the same 3 splits, 3 macro output buffers
and one resize. Its router stopped twice on the same reset pins without access points, took
their nets' wires off, and went from 929 markers after its first pass to 819 after its twelfth,
with 72 antenna nets. Neither stage is in the flow: a repair on the final wires that moves or adds
cells in or near the table will need room made for it there first.

31.7 The project's own checks
=============================

On the top's sign-off extraction, after the site's sign-off had been run again into its standard
folder (``make THREADS=4`` of each target, 2026-12-31):

- ``make targets`` passed at both corners: flat setup +0.159 ns at ss (inside a site) and +3.602
  ns at ff, flat hold +0.101 ns at ff; every boundary group (worst +0.250 ns, u_site2 top to site,
  at ff); tap spread 0.070 ns at ss and 0.029 ns at ff over 13 taps; insertion 5.559 ns at ss (at
  ``u_playback.u_seq.u_addr.desc_valid_q_reg``) and 2.056 ns at ff; core skew 0.474 ns at ss and
  0.211 ns at ff over 26,489 flops; hold buffers 0.28% of the assembled cell area; utilization
  52.8% (site) and 60.9% (top). Run 30 had missed flat setup (-2.497 ns), insertion (6.466 ns)
  and core skew (1.173 ns).
- ``make targets-bad`` rejected the late site clock and the extra hold buffers on the lines that
  name them.
- ``make site-budgets`` passed every port group at the four placements in both modes at ss and ff;
  ``make site-budgets-bad`` was rejected as it must be.
- ``make check-htree`` held the H-tree nets to met4 and met5 (the via stacks at the buffers' pins
  aside); ``make check-htree-bad`` was rejected.
- ``make scan-sim`` flushed all 21 top chains (1,590 core_clk and 344 reg_clk cycles); ``make
  scan-sim-bad`` failed on the skipped flip-flop.
- ``make xcheck`` (four-state reset simulation) passed at both levels; ``make xcheck-bad`` was
  rejected on the site's ``cfg_rdata`` and the top's ``pl_ready``; ``make access-bad`` was rejected
  on ``a_access_stable_at_execute``.

After these, ``make handoff`` built the views from the site and top of run 31, ``make
check-handoff`` passed 38 checks on the 9 views, and ``make check-handoff-bad`` rejected the
damaged abstract and parasitics. ``make pictures`` drew doc/images/mstg_top_final.png from the
final database.

31.8 A repair with the other wires held, not kept
=================================================

``flow/final_eco.tcl`` was rewritten (``make build/mstg_top/8_fix.odb``, outside the flow, 8
threads, 2026-12-31) so that the router would route only what the stage changed: every other
routed signal net got a special copy of its wiring and lost its guides, as the drawn H-tree nets
are held, and the copies were removed after the route. In place of a gate split, which had
rerouted the table's 60- to 70-pin scan-enable nets in section 31.6, the gate over the clock slew
limit (``u_tset_table.g_set[14].u_clock_gate.u_cell_clone17``, 0.266 ns at ss) gave its farthest
register (``contents[46]``, 50.1 um away) to the clone ``u_cell_clone19`` of the same enable, 31.5
um from it. The stage also buffered ``dout0[0]`` of the log macro (31.0 fF of 27.6 fF), resized
one cell for slew, and put 206 diodes on 90 nets with a 10% margin on the ratio.

- With the marker nets and every net with a wire within 3 um of a marker left free (124 nets),
  25,821 nets were held (516,918 shapes, 97 nets changed). The router went from 4,866 markers
  after its first pass to 432 after its twelfth, most on the table's read-back select nets
  (net1889, net2634, net1878, net1877, net1866: 20 to 28 each), and then stopped with
  ``DRT-0300`` (preferred access point not found) before writing its wires.
- With ``FIX_MARKER_NETS=0`` (output ``8_fixc``) and the 30 diodes that had gone on nets of more
  than 12 pins taken out again, 25,940 nets were held (535,492 shapes, 77 changed). The table's
  read-back selects were still among the nets routed again (net1877 32 markers, net2653 26,
  net2640 21): a probe on the closing round's database (fillers out, every other cell locked,
  ``repair_antennas -ratio_margin 10``) showed that the repair takes the wires off every net it
  gives a diode, 90 nets, 40 of them of more than 12 pins, so taking a diode out again leaves
  its net to be routed anew. The router went from 3,278 markers to 191 after its twelfth
  pass and then crashed (signal 11).

- With ``FIX_DIODES=0`` as well (output ``8_fixd``, 6 threads): the register move, the macro
  output buffer and the resize changed 7 nets, and 26,030 nets were held (546,585 shapes). The
  router went from 37 markers after its first pass to 0 after its sixth, and then crashed
  (signal 11) in ``dbITerm::setAccessPoint``, under ``io::Writer::updateDbAccessPoints``, as it
  wrote its pin access points back to the database.
- With ``FIX_PIN_ACCESS=1`` as well (output ``8_fixe``, 8 threads), pin access was set while every
  net was still regular. The router then stopped twice on a reset pin without an access point
  (``DRT-1231``, the same two pins as in section 31.6), and their nets (net1995, net1998) were
  released and routed again. It ran to its end and wrote the database, with 76 markers (50
  shorts, 26 spacing) stuck from the tenth pass on. They included the closing round's own markers
  in the table (net2653, net1916, ``g_set[12].contents[58]``), which it now reported, and new
  ones on ``_05295_`` (21), the moved register's gated net ``set_clk_clone19`` (8) and the macro
  output's new net ``u_log_low.p0_dout[0]`` (4). Its antenna check read 70 nets, as before, since
  this run put in no diodes.

Only the last wrote a database, and the final is still written from the closing round. The help of
the sign-off command (``signoff help closing``, ECOs) reports this crash when the held copies are
made from the database and makes them in a scratch session read from the DEF, splicing the
routed nets back into the DEF; that was not tried. Both runs also show that the table's read-back
nets, once routed again, do not fit among the others' wires.

31.9 Left open
==============

- The top's sign-off: clocks (4 registers at 153.76 ps), electrical (one net, one macro output),
  routing, DRC and LVS (14 met1 markers, 3 shorts, 12 of the markers in the timing-set table) and
  70 antenna nets. Every repair on the final wires tried here (sections 31.6 and 31.8) stalled
  the router in the table.
  Not tried: room for the table (a fence with a lower density, or its read-back nets kept off
  met1) before the closing round's whole route; a closing round with a wider slew and clock
  slew margin on the table's nets; the held-wire repair from a session read from the DEF, with
  diodes placed by the project's own script only on nets outside the table, since OpenROAD's
  ``repair_antennas`` takes the wires off every net it repairs.
- Rounds 3 to 10 were not run; a run with more rounds would take about 80 minutes a round at 8
  threads.
