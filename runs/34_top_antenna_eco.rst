.. ----------------------------------------------------------------------------
.. 34_top_antenna_eco.rst: the top finished on run 33's site, with diodes on its final wires
.. ----------------------------------------------------------------------------

=====================================================================
Run 34: the top finished on run 33's site, with diodes on its wires
=====================================================================

Run 33 signed off the site with its port buffers at its pins and gave its abstract no diffusion
on a pin whose diode or driver joins only above the pin's layer. The top begun on that abstract
had reached its first route when that session ended. This run finishes it (the ECO rounds, the
clock stage and the closing round, at 8 threads, as before) and adds a last stage,
``flow/antenna_eco.tcl`` (``8_antenna``), that mends the nets that the closing round's route
leaves over the antenna ratio without taking any wire off: run 31's top had failed sign-off's
antenna check on 70 nets, and every repair on its final wires had stalled the router in the
timing-set table (record of run 31, sections 31.6 and 31.8). The RTL is that of commit 61cb3a9,
unchanged; the build folder is the one of run 33, on the same machine.

34.1 The antenna stage
======================

For each gate pin that check_antennas marks over the ratio on a layer, the stage forms the part
of the net that joins the pin up to that layer (the net's wires and vias, joined through layers
no higher than it), so that a diode placed there counts for that pin and layer. It puts a
``sky130_fd_sc_hd__diode_2`` into a free pair of sites under a wire of that part, nearest the
pin first, and joins it by vias dropped from the wire onto the diode's li1 pin:

- from a met1 wire, ``L1M1_PR``; from a met2 wire, ``M1M2_PR`` and ``L1M1_PR`` stacked;
- from a met3 wire (along x), on a met2 track, ``M2M3_PR``, a met2 jog to the nearest met1 track
  of the row, then ``M1M2_PR`` and ``L1M1_PR``;
- from a met4 wire (along y), on a met3 track, ``M3M4_PR``, a met3 jog to the met2 track on
  either side, a met2 jog to the nearest met1 track, and the two lower vias; the met3 is drawn
  out to met3's minimum area (0.24 um2).

After each diode, check_antennas is read for that net alone; a net takes diodes until it passes
or has 24 (each diode_2 adds 0.98 fF at ss and 174 to the side-area limit of met1 to met5).
A site is free where only filler and decap cells stand (they are removed first and placed again
last) and no via of the routing reaches li1 inside it. Every new shape keeps its layer's spacing
from every shape of the routing that it does not touch (the nets' wires, the router's patches,
read from a DEF of the input since the path iterator leaves them out, and the special wiring),
from the met1 and mcon of the cells on either side, and a micron from every macro's outline;
every new cut keeps the cut spacing from every cut, the net's own included. No wire is taken
off and nothing is routed again.

34.2 The stage on a copy of the first route
===========================================

Before the closing round existed on this run, the stage was developed on a copy of the top's
first route (783 nets over the ratio), outside the build folder, at 4 threads. Each version was
streamed to GDS (``scripts/stream_gds.py``), a window of 6 x 6 um was cut around each diode,
and the kit's KLayout deck (``sky130A_mr.drc``, front end, back end and grid) was run on the
windows; a marker counted where it touched the diode's box grown by 0.3 um and lay 0.8 um inside
its window (the cut edges make markers of their own: 86,866 on the last version). Those probe
scripts stayed in the scratch folder.

==============================================  ========  ==========  ==============================
Version                                         Diodes    Nets left   Deck markers at the diodes
==============================================  ========  ==========  ==============================
met1 wires only, any net's wires                1,648     445         not run
the pin's own part, met1 to met4, one way each  1,743     135         not run
both axes on met1 and met2                      1,912     123         436 m3.6, 16 via2.1a, 6 via3.1
met3 minimum area, cut spacing to every cut     1,907     124         0
met2 and met3 jogs to the tracks                2,187     74          4 m3.2 (on the supply grid)
special wiring among the shapes                 2,187     74          0
row segments (macros cut the rows)              2,292     66          1 m3.2 (at a router patch)
the router's patches among the shapes           2,291     66          0
==============================================  ========  ==========  ==============================

On the fourth version, ``signoff run`` with its files pointed at that copy (``--only routing,
antenna,placement``) passed placement (4 of 4 items) and routing (6 of 6: the technology LEF's
rules, no open, no short), and its antenna check named the same 124 nets as the stage.
Of the 66 nets left on the last version, 29 had no place at all: their part runs through rows
that are full (the broadcast repeaters along the sites' north edge) or over a macro; 20 took 24
diodes and stayed over (ratios of up to 7,471 against 4,174 on met5).

34.3 The build
==============

``make THREADS=8 top`` on run 33's site and abstract (the flow's own extraction; the antenna
figures are check_antennas' counts):

============================  ==========  ==========  =======  ============  =========================
Stage                         Setup, ss   Hold, ff    Markers  Antenna nets  Time (UTC, 2027-01-01)
============================  ==========  ==========  =======  ============  =========================
First route                   -0.196 ns   +0.039 ns   0        783           17:24 to 18:05
Round 1                       -0.041 ns   +0.100 ns   36       226           19:00 to 19:45
Round 2                       -0.755 ns   +0.097 ns   1        97            19:45 to 20:31
Clock stage                   -0.731 ns   +0.101 ns   0        (as round 2)  20:31 to 20:33
Closing round                 see final   see final   0        19            20:33 to 21:41
Antenna stage                 see final   see final   0        2             21:42 to 21:44
Final (``9_timing``)          +0.416 ns   +0.096 ns                          21:44 to 21:47
============================  ==========  ==========  =======  ============  =========================

The setup and hold of a round are read at the start of the stage that follows it (its ``worst
slack`` lines). Run 31 had read -1.079, -0.985 and -0.428 ns after the first route and rounds 1
and 2, with 7, 9 and 32 markers. The clock stage set the window of register insertion to 4.862 to
5.442 ns with no padding cell added. The closing round had 159 nets over the ratio on its new
guides, 60 after the jumpers and 5 after 127 diodes; its route ended at 0 markers with 42 over,
and its diodes after the route (28 on 27 nets of at most 12 pins) left 19 and routed clean.

The antenna stage put 36 diodes on 17 of the 19 nets and left 2 (its report,
``8_antenna_antennas.rpt``):

========================================================  =======  ==========  ==========
Net, pin                                                  Layer    Ratio       Limit
========================================================  =======  ==========  ==========
``net5143``, ``u_fail_merge.u_log.u_log_high.g_256.``     met5     26,292.80   10,624.40
``u_macro/csb0``
``net7058``, ``u_bcast.g_repeater[0].repeater[86]_reg/D``  met3     465.50      400.00
========================================================  =======  ==========  ==========

``net5143`` runs to an SRAM's chip select, whose gate area the run-time LEF copy gives as 0.06
um2 (the sign-off help's value; the GDS probe of run 33 measured 0.6 um2 on the SRAMs' inputs):
no number of diodes reaches its ratio. ``net7058``'s part lies in the full rows of the broadcast
repeaters.

34.4 Sign-off
=============

``signoff run signoff/mstg_top.toml -j 10 --record`` on the final (2027-01-01, 21:49 to about
22:30 UTC; runs/signoff.csv):

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
         fail nets: 2 nets break an antenna rule: net5143 on met5 at
         u_fail_merge.u_log.u_log_high.g_256.u_macro/csb0 (ratio 26292.80, at most 10624.40),
         net7058 on met3 at u_bcast.g_repeater[0].repeater[86]_reg/D (ratio 465.50, at most 400.00)
   OPEN  electrical   13 of 19 items passed
         fail slew/func/ss_100C_1v60: 11 pins over; worst _10872_/A 1.588 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst
         u_fail_merge.u_log.u_log_low.g_256.u_macro/dout0[2] 31.54 fF (at most 27.56)
   FAIL  clocks, routing, lvs, drc: "nothing fails under the pending row ...: remove the row"
   figures: ... power_mw=197.48 period_ns=12 setup_slack_ns=0.41582 hold_slack_ns=0.096168
   SIGNOFF FAIL mstg_top (not signed off): 24 passed; failed: routing, drc, lvs, clocks;
   open: antenna, electrical

Routing, DRC (the kit's deck, 2,456 s), LVS (with the antenna stage's 36 diodes, each joined by
its stack) and clocks passed on the layout and
failed only on run 31's pending rows, which are now removed. Setup +0.416 ns at ss and hold
+0.096 ns at ff equal the flow's own figures. The 11 slew pins are the loads of one net,
``net9318``.

``make antenna-gds-top`` on the final GDS (1,097 s, 2,071 MB) failed 1 net:

.. code-block:: text

   met3: 1 nets over the limit (156.7 s)
     ratio 465.50 limit 400.00 at (630.925, 785.575) in mstg_top, gate 0.1440 um2,
     diffusion 0.0000 um2, side area 67.0320 um2
   met5: 0 nets over the limit (147.3 s)
   ANTENNA_GDS FAIL 1 nets

That is net7058, which check_antennas reports as well. net5143 passes on the GDS, where the
SRAM's drawn gates count. None of the nets that the issue named on commit 75307c1's top
(``net3471``, ``fail_mask[14]`` of site interface 2, ``net3707``, ``cfg_rdata[2]`` of site
interface 3) is over the limit here, and no net is over on the GDS that check_antennas passes.

A repair of the electrical misses on the closing round's wires (``flow/electrical_eco.tcl``, a
buffer_8 at each of the two drivers, legalized with every other cell locked, the 4 changed nets
routed again among the others' wires) ended at 103 router markers, 97 of them on the slow
driver's new net along met5 over the supply straps and the H-tree's lanes. A second try with
the level's layer settings and met5 closed to the new nets was stopped after 80 minutes in the
router. Neither is used; the stage stays a trial outside the flow.

The project's own checks (make targets, site-budgets, check-htree, scan-sim, xcheck) were not
run on this layout.

34.5 Left open
==============

- The top's sign-off: electrical (net9318 at 1.588 ns, the log macro's dout0[2] at 31.54 fF)
  and antenna (net5143 on met5 with the LEF copy's gate area, net7058 on met3 in the
  repeaters' full rows).
- The GDS check: net7058.
- The antenna stage leaves nets whose part lies in full rows or over a macro, and nets whose
  ratio no 24 diodes reach; it has no jumper.
- The project's own checks and ``make handoff`` were not run on this layout.
