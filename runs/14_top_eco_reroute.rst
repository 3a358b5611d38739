.. ----------------------------------------------------------------------------
.. 14_top_eco_reroute.rst: read-back multicycle, stacks and the top's ECO
.. ----------------------------------------------------------------------------

=================================================
Runs 14 and 15: read-back paths and the top's ECO
=================================================

Run 13 left the top with its setup misses on the register file's read-back paths, the H-tree's
pin stacks behind 74 DRC markers, 1,278 antenna nets and 167 slew pins, and an ECO stage that
had never finished a round on the top. Run 14 rebuilt the top from synthesis with the fixes of
sections 14.1 to 14.4 (commit 5381955, 9 threads) and stopped after the detailed route. Run 15
rebuilt it with the ECO of section 14.5 and the tree roots of section 14.6 (commit b38bfa0, 14
threads), through the ECO to sign-off.

14.1 Read-back paths
====================

The register file takes an access's address and direction in IDLE, spends LOOKUP on the
timing-set table's read-back word and loads the response register in EXECUTE, so the paths from
the address register into the response register have two core cycles. The sign-off SDC now
gives them a multicycle of two for setup, and two assertions in the register file fail any bench
run in which the address or direction changes on the edge that begins a cycle in which the
response loads. ``make access-bad`` builds the bench on a register file that skips LOOKUP, and
the registers test stops at 738 ns on ``a_access_stable_at_execute``. The sign-off bench passes
with the assertions in (16 of 16 items).

Synthesis names the address register after the nets that it drives, so the SDC lists
``u_reg_file.access_address[*]_reg`` (bits 6 to 15), ``access_offset[*]_reg`` (bits 1 to 5) and
``u_fail_merge.log_read_high_reg`` (bit 0). On run 13's layout the constraint takes the
read-back paths from -1.741 ns to +10.26 ns. The worst left is the fail log's clear path,
``clear_log_reg`` to ``u_fail_merge.u_log.read_pointer[6]_reg`` at -1.15 ns, through eight
wire buffers that the routed top never repaired.

14.2 Scan enable in the flow
============================

The flow's SDC leaves ``scan_en`` and ``test_mode`` free, so that shift paths get hold repair,
and timed them against the 12 ns functional period with a 3 ns input budget. The first ECO round
of run 13 therefore saw 2,758 failing endpoints, the worst -2.93 ns at a scan enable pin, and
spent its repair there, although sign-off holds both ports constant in each mode. The flow now
bounds their paths by the shift mode's budget (30 ns of the 40 ns period), and the same round on
the same layout finds 51 failing endpoints.

14.3 Pin stacks
===============

Every DRC marker of run 13 at the H-tree (54 m3.2 and 20 m4.2) was a notch inside one stack,
not a neighbour. The met3 step between the M2M3 and M3M4 vias was 0.4 um, which left their pads
0.075 um apart beside the 0.3 um wire, and a met4 piece of 0.755 to 1.055 um between the M4M5
landing and the M3M4 via left its two pads less than a met4 spacing apart. The step is now
0.63 um, and it grows where the met4 piece would fall in that window. Run 14's detailed route
ends with 86 markers, none on an H-tree net (run 13: 105, of them 37 at the stacks).

The ECO's leaf trim stopped on run 13's layout (``FLW-0083 clk_htree_leaf_1_net has no free lane
beyond its stub``), since the kept lane was made from the spine end before it was rounded to the
grid. The lane now starts at the rounded end and is found within a grid step.

14.4 Clock wiring and antenna jumpers
=====================================

The top's subtrees came out 0.15 to 0.6 ns later than their placement estimate in run 13, the
farthest-reaching tap (0_south, 1,095 um) the most. Run 14 tried the subtrees' nets on met3 to
met5, where the wire has the resistance of the estimate (met4). Their resistance fell by about
four times (2,789 to 661 ohm summed over ``clknet_1_0__leaf_clk_tap_0_south_net``), but their
capacitance rose by about 15% (0.312 to 0.362 pF), and the registers' arrivals stayed where they
were:

=========================================  ============  ============
Figure, routed top at ss, before the ECO   Run 13        Run 14
=========================================  ============  ============
Top registers, earliest to latest          5.74-6.58 ns  5.76-6.60 ns
Latest group (0_south part buffers)        6.58 ns       6.60 ns
Tap 0_south output                         3.833 ns      3.911 ns
=========================================  ============  ============

The lateness is load, not resistance, so run 15 routes the clock nets on every layer again.

Jumpers to a higher layer on the guides cost no cells and no incremental route. A trial on run
13's global route, reloaded from its database, went from 1,410 antenna nets to 744 in one round
of 30 s (more rounds added 19 jumpers and nothing else). In the flow's own global route the round
took run 14 from 2,044 antenna nets to 1,089 and run 15, with its clock nets on every layer
again, from 2,078 to 1,133, so the clock layers did not change the count. Run 14's detailed route
ends with 776 antenna nets, against 1,278 in run 13. Diodes at global route were tried on the
same database and stopped on ``GRT-0183`` (heap underflow) after 3,884 diodes, as in earlier
runs.

14.5 The top's ECO
==================

The ECO's detailed route of only the changed nets, on run 13's route, started from 13,776
markers and stalled at 5,465 (run 13) or 3,529 (with the fixes above), nearly all shorts between
unchanged signal nets over the lower log macro, the receiver column and the core band. The
round's incremental global route also ran without the level's routing layers. The top's ECO now
repairs on the extracted parasitics, places its first diodes on the old wires with every other
cell locked, and then routes the whole top again: global route, jumpers and detailed route. On
run 13's layout that round ended at 66 markers after 12 rounds (6 threads), with 675 antenna nets
left after 6,932 diodes, and then stopped in ``check_placement`` on 40 diodes beside tie cells,
inside their padding. The repair places its diodes FIRM, so the ECO now makes every new cell
movable and legalizes the diodes with the padding before the route.

In run 15 the round repaired 277 slew, 58 capacitance, 85 setup and 103 hold endpoints
(337 cells legalized, 685 nets changed), placed 4,443 diodes on the old wires and routed the
whole top again, which ended at 158 markers and 696 antenna nets. A second diode round on the new
route placed 4,269 more diodes, and the incremental route of their 1,093 nets started from 57,964
markers, as the changed-net routes of run 13 had, so it was stopped. A level routed again as a
whole now takes its diodes before that route only, and the round was run again in that form.

14.6 Tree roots beside the top taps
===================================

The tree builder puts its root buffer below a top tap at the tree's centre, so each top tap
drove up to 0.21 pF of wire while a site tap drives one pin nearby, and the taps' outputs spread
by 0.23 ns at ss. The root buffer now moves beside its tap, which then drives one buffer input
over a short wire.

14.7 Run 15: sign-off after the first round
===========================================

Run 15's detailed route ended at 25 markers and 762 antenna nets, and the tree roots beside the
taps brought the top taps' outputs to 3.630 to 3.692 ns at ss (run 14: 3.629 to 3.911 ns). Its
whole-route ECO round (commit 10d55df for the round, with the padding check of commit f9da84a)
ended at 158 markers and 696 antenna nets. ``signoff run`` on it, started from a worktree where
the locked limits were not found, so without the lock comparison and the record, gave SIGNOFF
FAIL with 22 checks passed. The levels check failed because the site's report predates the
register file's assertions, and the site's sign-off was then run again (section 14.8). The other
fails were open items:

=================================  ============================================================
Check                              Run 15, first ECO round
=================================  ============================================================
Setup, ss                          -1.522 ns, 65 endpoints (receiver counters)
Recovery, ss                       -2.547 ns on 12 fail-log registers from the core reset
Slew, ss                           472 pins, worst 7.76 ns on the reset pins above
Router markers, DRC, LVS shorts    162, 18, 4
Antenna nets                       697
Port skew, clock slew              0.352 ns, 138 ps (both pass)
=================================  ============================================================

The whole new route left the core reset's tree to the fail log with 7.76 ns of slew, on the
round's repair made on the old route's parasitics, so a second round repairs on the new route.

14.8 Run 16: the second round
=============================

The second round (commit f9da84a, 5 threads, in a build folder of its own from run 15's first
round) repaired 271 slew, 80 capacitance, 75 setup and 9 hold endpoints (179 cells legalized,
375 nets changed) and routed only the changed nets, which converged from 6,170 markers to 100 in
12 rounds. Its outputs were copied into the main build folder, the site's sign-off was run again
on its run 11 layout (SIGNOFF PASS, 28 checks), and the top's ``signoff run
signoff/mstg_top.toml --record`` ran from the checkout.
It ends SIGNOFF OPEN with 24 checks passed: every check that fails is on the pending list, and
the lock, levels, clocks, hold, IR drop and crossings checks pass.

========================================  ==================  ==================  ==================
Figure                                    Run 13              Run 15              Run 16
========================================  ==================  ==================  ==================
Setup, ss (endpoints)                     -1.741 ns (71)      -1.522 ns (65)      -1.229 ns (37)
Recovery, ss                              met                 -2.547 ns           met
Hold, ff                                  +0.058 ns           +0.054 ns           +0.090 ns
Port skew, clock slew (tt)                0.435 ns, 148 ps    0.352 ns, 138 ps    0.311 ns, 139 ps
Slew pins over, ss                        167                 472                 271 (89 SRAM pins)
Router markers, DRC                       105, 79             162, 18             94, 7
LVS faults                                2 shorts            4 shorts            1 short, 4 at a macro edge
Antenna nets                              1,278               697                 696
Cell area, utilization                    352,338 um2, 61.9%  365,215 um2, 62.1%  366,288 um2, 62.1%
========================================  ==================  ==================  ==================

The worst setup paths left are in the pattern receiver (skid_count_q to commit_q and desc_new to
body_count_q, 17 to 19 levels), with the fail merge's counters. Every router marker, DRC marker and
LVS fault lies over the lower log macro: wires shorting its supply rings on met3 at its north
edge, met2 and met4 inside it, and met5 signal wires against the straps above it. Of the 271 slew
pins, 89 are SRAM address and mask pins held to the kit's 0.04 ns, which no cell meets, and the
rest are mostly the fail log's reset pins and their diodes.

``make targets`` on the run 16 layouts, extracted by the sign-off run:

=====================================  ============  ============  =========
Figure                                 ss            ff            Limit
=====================================  ============  ============  =========
Tap-to-tap spread, 12 taps             0.063 ns      0.042 ns      0.1 ns
Insertion to any flop                  6.438 ns      2.336 ns      6.0 ns
Core skew, 25,898 flops                0.656 ns      0.240 ns      0.6 ns
Flat setup WNS                         -1.229 ns     +3.695 ns     0
Flat hold WNS                          +0.377 ns     +0.090 ns     0
Worst boundary hold                    +0.602 ns     +0.145 ns     0
=====================================  ============  ============  =========

The tap spread is met at both corners, from 0.227 ns at ss in run 13, and flat hold now holds at
ff. Hold buffers are 0.21% of the assembled cell area, and the utilization checks pass (site
52.7%, top 62.1%). ``make check-htree`` passes on the final DEF. The insertion and the core skew
still miss at ss: the latest registers hang on the part buffers of the widest tap (0_south,
1,095 um), whose input wires from the tree builder's buffers took up to 0.99 ns with the part
buffer, 0.4 to 0.7 ns more than the placement estimate on which the padding was chosen, and
those part buffers carry no padding to remove.

``make site-budgets`` on the same layouts finds the comparator returns' -max broken at every
placement at ss (7.195 to 7.250 ns against 6.0 ns, with 3.15 ns of flat slack), their -min and
u_site0's results -min slightly below zero, and in shift mode the scan budgets broken at every
placement (scan_in up to 14.14 ns against 10.0 ns, with at least 23.3 ns of flat slack). The
locked limits hold the top's scan ports to a quarter of the period as well, so the scan split
has to come from the site's budgets, at the site's next build.

The scan shift simulation (``make scan-sim``) flushed all 21 chains of the run 16 netlists and
rejected its faulty case. The four-state reset check (``make xcheck``) passed on the synthesized
netlists of both levels and rejected its two faulty cases. ``make handoff`` built the views of
the site's run 11 and the top's run 16 databases, and ``make check-handoff`` passes 38 checks on
its 9 views.

14.9 Not done
=============

- The site was not rebuilt, so its budgets were not set again and its chains still warn above
  1,000 flip-flops.
- The SRAM pins' 0.04 ns slew limit has no SDC limit or ``[[timing.macro_pin]]`` entry yet.
- The top's antennas, the congestion over the lower log macro and the receiver's setup paths are
  open, as are the insertion and the core skew at ss.
