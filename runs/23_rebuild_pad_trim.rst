.. ----------------------------------------------------------------------------
.. 23_rebuild_pad_trim.rst: the top rebuilt on the registered decrement, with its padding set again in each round
.. ----------------------------------------------------------------------------

===========================================================================
Run 23: the top rebuilt on the registered decrement, padding set each round
===========================================================================

Run 23 rebuilds the top from synthesis on the run 19 site after one RTL change (section 23.1),
with four changes to its ECO rounds (section 23.2), and takes it through six ECO rounds and, after
their sign-off, a fourth closing round (sections 23.3 to 23.5). The build ran at 8 threads in a build folder and
a checkout of its own, with every site file kept by ``make -o``; the tree, global route and
detailed route were kept by ``make -o`` across the round changes below, since none of those
changes is read before the first round (the tree stage's database was written again from the
refactored site-insertion reader and compared equal byte for byte). Its outputs were copied into
the project's build folder for the sign-off runs and the project's own checks.

Round 1 ran on commit 829a229's flow, round 2 on f1b436e's, round 3 on a411e87's, rounds 4 to
6 on 36cd35f's and round 7 on 7310cc6's. The later commits change only what the earlier rounds do not run (the padding
trim from the second round on, the closing rounds' diode margin and buffer split), so that the
flow of commit 36cd35f gives the same rounds.

23.1 The registered decrement
=============================

Run 22's one setup miss (-0.043 ns at ss) ran from the issued count's register through the
20-bit tag compare into a 12-bit decrement and on into the fail log's write data, 17 levels. The
formatter now registers the issued count's upper bits less one beside the count
(``record_issued_less_one``, loaded with it), and the tag compare selects between the two
registers. Assertion ``a_issued_less_one`` holds the register to the count's upper bits less
one in every cycle out of reset. The top's bench (16 items), mutants and coverage checks passed
with ``signoff run --only lock,design,bench,mutants,coverage`` before the build, and again in
both sign-off runs. Synthesis gave 169,636 um2 (12,003 cells; run 22's synthesis 169,014 um2).
On the flow's extraction of the final database the log's write-data registers meet by 1.13 ns.

23.2 Changes to the ECO rounds
==============================

- **Padding set again on the extraction** (``flow/pad_trim.tcl``, from the second round on).
  Each unit below a top tap (the cell below its padding chain) is timed at ss on the round
  before's extraction. A unit that ends more than 0.03 ns after the sites' latest register
  gives up padding cells, at most two a round; a unit that starts before a 0.50 ns window gets
  tap buffers and at most one trim buffer in front. The window ends at the sites' latest
  register (their timing view's insertion plus 0.13 ns for the top's slower pin slew, read on
  run 22's flat layout), or at a later unit with no padding left, by at most 0.20 ns. Units
  whose registers see over 0.225 ns of clock slew are left to the clock-gate split. In the
  first round the first route, timed before any repair, put units 1 to 2 ns late and the window
  that they set took 450 padding cells; that round was stopped and the trim starts from the
  second round.
- **Slew and capacitance repaired on the new guides** before the detailed route, on global-route
  parasitics, with the placement estimate as the fallback where a kept guide does not reach every
  pin of a net (RSZ-0074). The incremental global route starts before that repair, so that it
  knows each net that the repair makes.
- **Diodes beside their pins.** On the old wires the antenna repair now runs with the other cells
  free to make room (``placed_diodes``): with every other cell locked, the diodes of one flop's
  data pin in run 22 stood 55 to 65 um from it, and its new route left the pin 27 times over the
  rule with 34 diodes on the net.
- **Tap tree buffers split** in the closing rounds (``split_slow_tap_buffers``): a buffer of a
  top tap's own tree, the root aside, whose loads read over 0.40 ns of clock slew at ss is split
  as the clock gates are. After the second round the root buffer below tap 1_core_0 drove its
  level-one buffers at up to 0.998 ns of slew, and one of its level-two buffers ten parts at
  0.438 ns in 0.87 ns; those parts read 5.77 to 5.89 ns, 0.2 to 0.3 ns after the sites, with no
  padding left. Round 4 split five buffers, and those parts then read 4.63 to 4.72 ns, which
  rounds 5 and 6 padded back into the window.

Two trials on run 22's last database (a closing round in a folder of its own, 6 threads, the
flow of commit 829a229) are not part of the build:

- A closing round with the padding trim (then without its late-unit limit), the repair on the
  new guides (which fell back to the placement estimate) and diodes beside their pins at a 50 %
  margin: on the flow's extraction the core skew read 0.554 ns at ss (flat view of both levels,
  against run 22's 0.743 ns), setup -0.038 ns, no slew pin and one log macro output 1 fF over
  its capacitance limit; but 85 nets broke the antenna rule (round 6: 49), 51 of which had read
  over half their limit on the old wires and so had diodes. The 50 % margin was withdrawn; the
  closing rounds keep 30 %.
- Diodes after that round's route by ``repair_antennas`` on the routed database (10 % margin,
  364 diodes), with only the 97 nets that lost their wires routed again: the antenna nets fell
  from 85 to 18, but the router stopped at 1,188 markers (1,066 shorts) after 20 rounds and 378
  s without falling below them. Not kept.

A seventh round on run 23's sixth with buffer removal first in its repair sequence left 6
router markers, setup -0.365 ns and 43 antenna nets on the flow's extraction, and was not kept.

23.3 The rounds
===============

Figures are the flow's: the worst setup and hold at the start of each round are the round
before's result on its extraction.

=============================================  ========  ========  ========  ========  ========  ========
Figure                                         Round 1   Round 2   Round 3   Round 4   Round 5   Round 6
=============================================  ========  ========  ========  ========  ========  ========
Setup WNS at ss on the input (ns)              -0.799    -0.366    -0.349    -0.391    -0.367    -0.373
Hold WNS at ff on the input (ns)               +0.028    +0.088    +0.054    +0.075    -0.065    +0.010
Diodes on the old wires                        4,178     1,924     1,021     503       351       310
Nets changed before the incremental route      1,333     570       348       233       178       136
Padding cells added, removed                   --        50, 6     42, 0     14, 0     12, 12    3, 5
Clock gates split                              33        3         1         1         1         1
Tap tree buffers split                         --        --        --        5         1         0
Hold buffers                                   85        9         5         60        42        9
Router markers at the end                      0         2         0         13        0         0
Antenna nets after the detailed route          253       109       98        67        58        58
=============================================  ========  ========  ========  ========  ========  ========

The database written from round 6 with fillers, read setup -0.344 ns and hold +0.076 ns
on the flow's extraction and 56 antenna nets. In each round the setup repair read the worst
path met or nearly so on its input (round 5: -0.367 to -0.017 ns with 6 cells resized and 12
pin swaps), and the route gave it back. On round 6's final database the same repair, run alone,
took the path from -0.344 to +0.060 ns with 4 cells resized and 8 pin swaps; with pin swaps
skipped it resized 2 cells and left the path at -0.344 ns. A swapped pin keeps the old route's
parasitics, on which the swaps' gain was read; the repair's figures on the input are so not what
the route gives.

23.4 A fourth closing round
===========================

After the first sign-off runs (section 23.5), a fourth closing round was added (``8_eco7``,
commit 7310cc6) with two settings of its own, so that rounds 1 to 6 run as before:
``ECO_TRIM_OUTPUTS`` balances the leaves at the taps' outputs, where the tap spread is measured,
and ``ECO_SKIP_PIN_SWAP`` repairs setup without pin swaps. A trial of it (10 threads, on the
final database's extraction) read on its own flat extraction tap spread 0.067 ns at ss, core
skew 0.494 ns, 43 antenna nets, 0 router markers and setup -0.372 ns. The round was then run by
``make top`` in the run's build folder at 14 threads on round 6's database and extraction, with
rounds 1 to 6 kept by ``make -o``:

- The leaves read 3.202 to 3.272 ns at the taps' outputs; three stubs grew by 13, 90 and 177 um.
- Padding: 1 cell added, 2 removed (window 5.164 to 5.664 ns); no gate or tap buffer was split.
- Setup repair without pin swaps: 3 cells resized, the worst path left at -0.344 ns.
- 230 diodes on the old wires, 104 nets changed, 10 hold buffers; the route ended with 0 router
  markers and 43 antenna nets.
- The final database read setup -0.372 ns and hold +0.091 ns on the flow's extraction.

The sign-off and the project's own checks of section 23.6 read this database.

23.5 Sign-off
=============

``signoff run signoff/mstg_top.toml -j 14 --record`` on the sixth round's final GDS ended::

    SIGNOFF OPEN mstg_top (not signed off): 28 passed; open: antenna, slack;
    not applicable: frozen, rebuilt, faults, record

A first run (8 cores) on the same GDS had failed two more checks: electrical, because the pending
row ``mstg_top:electrical`` had nothing left to cover, and levels, because the site's recorded
sign-off predated the change to ``rtl/top/mstg_fail_merge.sv``, which the site's run reads too.
The site's sign-off was then run again on its run 19 layout (``signoff run
signoff/mstg_site.toml --record``): its gate-level bench, which keeps the top in RTL with random
initial values, stopped in every test with seed 3 on ``a_issued_less_one``, since before the
first reset the two registers held any values. The assertion is now checked in the cycle after
each load (commit 1d19e0e; the top's synthesized netlist is the same byte for byte), and the
site's sign-off then ended SIGNOFF PASS with 28 checks passed. The recorded top run followed, and
after the fourth closing round (section 23.4) the top was signed off again with ``--record`` on
its final GDS (14 cores)::

    SIGNOFF OPEN mstg_top (not signed off): 28 passed; open: antenna, slack;
    not applicable: frozen, rebuilt, faults, record

=================================  ====================  ====================  ======================
Check                              Round 7 (recorded)    Round 6               Run 22
=================================  ====================  ====================  ======================
slack: setup at ss (func)          -0.372 ns, 8          -0.344 ns, 6          -0.043 ns, 1 endpoint
                                   endpoints, -1.352 ns  endpoints, -0.939 ns  (issued record to the
                                   in all                in all                log's write data)
slack: hold at ff, tt              +0.091, +0.168 ns     +0.076, +0.153 ns     +0.101, +0.209 ns
electrical                         passed                passed                2 slew pins, 1
                                                                               capacitance pin
antenna nets                       43                    56                    49
routing, drc, lvs, parasitics      passed                passed                passed
clocks: port skew, clock slew      103 ps, 130.2 ps      167 ps, 131.2 ps      134 ps, 128.3 ps
ir drop                            1.20%                 1.20%                 1.20%
power at tt (workload)             194.6 mW              194.6 mW              193.7 mW
cell area, utilization             375,595 um2, 60.5%    374,834 um2, 60.4%    369,667 um2, 60.4%
wire                               3.62 m                3.62 m                3.52 m
=================================  ====================  ====================  ======================

Port skew and clock slew are at tt. The worst path launches at ``log_level[2]`` (5.535 ns of
clock on round 6, late) and is captured at ``log_dropped[28]`` (4.903 ns, early), on clock paths
that part at the H-tree's root. It runs through the log's full compare and the drop counter's
carry chain, and-4 cells with five gain buffers between them, 20 levels. The next paths are the
rest of that counter and the fail counters.

23.6 The project's own checks
=============================

The checks ran with ``make -o`` on every database and view of both levels but the top's final
files, on the recorded sign-off's extraction (``make targets`` reads its parasitics folder), in
two groups at 2 to 3 threads each: first on round 6's final, then on round 7's.

- ``make targets`` on round 7's final failed on one item, flat setup at ss: -0.372 ns, the
  endpoints of ``mstg_top:slack``. Flat hold +0.091 ns at ff and every boundary group met (worst
  +0.298 ns, u_site2 site to top, at ff). It passed tap spread (0.067 ns at ss, 0.038 ns at ff,
  13 taps), core skew (0.494 ns at ss over 25,910 flops; 0.221 ns at ff), insertion (5.679 ns at
  ss, 2.089 ns at ff), hold buffers (0.44% of the assembled cell area) and both utilizations
  (site 52.7%, top 60.5%). On round 6's final it had also failed tap spread at ss (0.109 ns, from
  ``clk_tap_3_south`` at 3.177 ns to ``u_site0``'s first cell behind its pin at 3.286 ns, the
  leaves having been balanced at the taps' inputs within 0.014 ns), with core skew 0.530 ns
  (run 22: 0.743 ns) and insertion 5.686 ns.
- ``make targets-bad`` (round 6) rejected the late site clock and the extra hold buffers.
- ``make site-budgets`` passed every port group at the four placements in both modes at ss and ff
  (160 checks) on both finals, and ``make site-budgets-bad`` (round 6) caught the slowed pin of
  ``u_site2``.
- ``make check-htree`` held all 11 H-tree nets to met4 and met5 on both finals, and ``make
  check-htree-bad`` (round 6) rejected the trunk on met3.
- ``make scan-sim`` flushed all 21 chains (1,590 core_clk and 346 reg_clk cycles) on both finals,
  and ``make scan-sim-bad`` (round 6) failed on chain 2 alone.
- ``make xcheck`` passed the four-state reset check at both levels, and ``make access-bad``
  stopped on ``a_access_stable_at_execute`` (synthesized netlists, run once).
- ``make handoff`` built the views from the site's run 19 and the top's round 7 databases, and
  ``make check-handoff`` passed 38 checks on the 9 views; ``make check-handoff-bad`` (round 6)
  rejected the damaged abstract and parasitics.

23.7 Left open
==============

- Setup at ss: -0.372 ns on 8 endpoints, the fail log's drop counter (20 levels: the full compare
  of the log's level, then a 32-bit carry chain of and-4 cells with five gain buffers). The ECO
  repair cannot move it without pin swaps, and its swaps were judged on the old route's
  parasitics. The counter wants its increment apart from the compare (the drop registered, so
  that the carry chain starts at a register), an RTL change and a new build; the fail counters
  (``fail_count``) have the same shape one level shorter.
- Only the fourth closing round repairs setup without pin swaps and trims the leaves at the taps'
  outputs; a rebuild should run every round so (estimating the swapped nets again instead stopped
  the repair on an inconsistent parasitics state, EST-0104, in this version).
- 43 antenna nets. Diodes beside their pins took the first rounds' counts far below run 21's (253
  and 109 after rounds 1 and 2, against 778 and 261) but the closing rounds still left 58 and 43;
  diodes after the last route do not converge in the router (section 23.2).
- A log macro output read 1 fF over its capacitance limit after round 3 and in the trial round;
  the final is clean, but nothing holds such a pin below its limit before the route.
- Release 1.0 waits for SIGNOFF PASS at the top.
