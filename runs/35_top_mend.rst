.. ----------------------------------------------------------------------------
.. 35_top_mend.rst: the top's last misses mended on its routed wires
.. ----------------------------------------------------------------------------

==============================================================
Run 35: the top's last misses mended on its routed wires
==============================================================

Run 34 finished the top on run 33's site and ended sign-off with two checks open: electrical (11
pins of ``net9318`` at up to 1.588 ns of slew at ss, limit 1.5 ns; the log macro output
``u_fail_merge.u_log.u_log_low.g_256.u_macro/dout0[2]`` at 31.54 fF, limit 27.56 fF) and antenna
(``net5143`` on met5 at an SRAM's csb0, ``net7058`` on met3 at a broadcast repeater's D pin).
This run adds two stages after run 34's antenna stage, on the same routed database, and writes
the final from the second: ``8_mend`` (``flow/mend_eco.tcl``) and ``8_antenna2`` (the antenna
stage once more, on the mend's output). The RTL is that of commit 61cb3a9; the ECO rounds, the
clock stage and the closing round are run 34's, reused from the build folder (their inputs are
unchanged), and ``8_antenna`` was run again because its script changed (the report parser moved
to ``flow/antenna_report.tcl``), with the same result: 36 diodes, 2 nets left. Every stage ran at
8 threads (``make THREADS=8 top``).

35.1 What the closing round left, read
======================================

On run 34's extraction of the antenna stage's output (the flow's own, at ss):

- ``net9318`` is driven by ``wire9319``, a buf_8 that the closing round's repair put in on its
  estimate. It drives 26 pins (the timing-set table's read decode and one site-interface
  register 800 um east) through 0.514 pF of wire: 1.398 ns of slew at its output, 1.588 ns at
  the far pins. It is cap-bound; the sites east of the buffer are filler, 8.74 um of them.
- ``dout0[2]`` of the log macro drives 0.024 pF of wire (104 um routed, 76 um straight) and the
  6.86 fF input of ``drive_12693``, the buf_8 that the rounds put next to the macro; the rows
  between it and the macro are full.
- ``net5143`` runs 654 um on met5 from ``wire5143`` to the log SRAM's csb0. The run-time LEF
  gives that input 0.06 um2 of gate, so its met5 side-area ratio (26,292.80) is out of reach of
  any number of diodes (limit 10,624.40 with the 40 it has). Routed on met4 instead, the same
  length would read about 18,400 against 9,555.
- ``net7058``'s part from the flop's D pin up to met3 is 41 um of met3 (465.50 against 400),
  split off from the rest of its met3 by a met4 jog, in the broadcast repeaters' full rows.

35.2 The mend stage
===================

``flow/mend_eco.tcl`` reads the antenna stage's database and its extraction and, inside an
incremental global route with met5 closed to the nets it changes:

- gives a buffer that drives a net over its slew or capacitance limit the strongest of buf_16
  and buf_12 that fits where it stands (``wire9319``: buf_8 to buf_16, in place);
- gives a macro output over its capacitance limit that drives one buffer the buffer of least
  input capacitance, buf_2 (``drive_12693``: 6.86 to 1.69 fF);
- moves each gate pin that the antenna stage left over the ratio to a buf_8 of its own, so that
  the long net ends at a gate of 0.7425 um2: for the SRAM's csb0 at the clear point nearest to
  it (``mend_20547``, at 59.3, 1058.1 um), for the flop's D pin at the pin, legalized with
  every other cell locked (``mend_22462``, 80 um north, at 631.1, 865.0 um);
- takes the wires off the changed nets and off every net that carries a diode of the antenna
  stage, and routes them again among the other nets' wires (64 passes, as the closing round).

The router stopped after its first pass on ``u_playback.u_pbuf.write_addr[1]_reg/RESET_B``
(DRT-1231, no access point), on a net (``net1995``) that the stage did not touch, in every
version; the stage then names the net in ``8_mend_reroute.txt`` and ends with exit code 3, and
the make rule runs it again with that net routed again too. The second session routed clean
each time (run 34's electrical trial had retried in the same session and made no progress for
70 minutes).

Five versions ran (the fourth and fifth are described in 35.4):

==========================================  =======  =========  ==================================
Version                                     Markers  Antenna    After ``8_antenna2``
==========================================  =======  =========  ==================================
net7058 routed again, pins unchanged        0        4 nets     8 diodes, net7058 left at 465.50
each gate pin left over moved to a buffer   0        3 nets     8 diodes, 0 nets; net156 open
nets with the stage's diodes routed again   0        3 nets     3 diodes, 0 nets
and clock gates weakened for the skew       0        3 nets     3 diodes, 0 nets
and delay buffers at those gates instead    0        2 nets     2 diodes, 0 nets (the final)
==========================================  =======  =========  ==================================

Routed again with its pins unchanged, ``net7058`` took the same wires. On the second version the
router, which had kept the antenna stage's via stacks as wires of the nets it met, dropped six
met4 stacks of ``net156`` and left their diodes (``antenna_eco_diode_6`` to ``_11``) unconnected,
with no marker: sign-off's routing and LVS checks failed on that open (35.3). The third version
routes every net with such diodes again as a whole (16 nets), so that the router joins their
diodes itself, and the antenna stage after it puts its stacks on the new wires. The third
version took 25 minutes (02:48 to 03:13 UTC, both sessions).

On the flow's extraction of the third version's final (at ss): ``wire9319`` 0.854 ns of slew at
its output and 1.074 ns at its far pins; ``dout0[2]`` 26.51 fF against 27.56 fF (its net also
took one diode of ``8_antenna2``, 0.98 fF, for the small buffer's gate); setup +0.416 ns at ss,
hold +0.096 ns at ff (``9_timing``), as in run 34.

35.3 Sign-off of the second version
===================================

``signoff run signoff/mstg_top.toml -j 10 --record`` on the second version's final (02:35 to 03:20
UTC; not recorded, the tree was not committed): SIGNOFF FAIL with 25 checks passed. Antenna and
electrical passed on the layout and failed only on their pending rows; routing, LVS and
parasitics failed on ``net156`` alone (``antenna_eco_diode_11/DIODE on li1 at 3427.000 588.880 um
does not reach input156/X``; ``net156 is in 7 pieces``); DRC passed (2,676 s). ``make
antenna-gds-top`` on that GDS: ANTENNA_GDS PASS (1,209.5 s, 2,120 MB).

35.4 The project's checks on the third version, and the clock skew
===================================================================

``signoff run signoff/mstg_top.toml -j 10 --record`` on the third version's final (03:22 to 04:02
UTC): **SIGNOFF PASS** with 30 checks (setup +0.416 ns at ss, hold +0.096 ns at ff, 197.48 mW,
0 antenna nets, no pin over a slew, capacitance or fanout limit, the log macro's ``dout0[2]`` at
26.51 fF of 27.56 fF, clock slew 121.69 ps at tt, DRC 2,271 s). Its figures went to
runs/signoff.csv and were replaced there by the final's run (35.5). ``make antenna-gds-top`` on
its GDS: ANTENNA_GDS PASS, 0 nets on every layer (1,057.1 s, 2,074 MB). The site's sign-off,
run again in the same session on its unchanged database (without ``--record``), ended SIGNOFF
PASS with 29 checks, its 21 recorded figures equal to run 33's (the ``record`` check).

The project's own checks on that layout: ``make check-htree`` (11 of 11 nets), ``scan-sim``
(both levels), ``scan-sim-bad``, ``xcheck``, ``xcheck-bad``, ``access-bad``,
``fail-reset-bad``, ``antenna-gds-bad``, ``pin-joins-bad``, ``site-budgets`` (func and shift,
ss and ff), ``site-budgets-bad`` and ``targets-bad`` passed. ``make targets`` failed one
check:

.. code-block:: text

   FAIL skew:core_clk: 0.630 ns over 26489 flops, limit 0.6 ns,
        u_playback.u_seq.issue_vector_q[12]_reg/CLK to u_playback.u_seq.issue_left_q[2]_reg/CLK

Flat timing (setup +0.314 ns at ss inside a site, hold +0.096 ns at ff), the boundary groups
(worst hold 0.215 ns at ff), tap spread (0.069 ns at ss, 0.035 ns at ff), insertion (5.462 ns
at ss) and skew at ff (0.254 ns), hold-buffer share (0.28%) and utilization (site 52.8%, top
60.9%) passed. Read flop by flop at ss, 22 flops arrived more than 0.6 ns before the latest,
all behind five sdlclkp_4 clock gates of the sequencer that drive 3 to 6 flops each (4.832 to
4.855 ns), and 113 flops arrived later than 0.6 ns after the earliest. The clock stage had set
the window at 4.862 to 5.442 ns on the second round; the closing round's route moved its ends.

The mend stage was then given a skew rule. In a fourth version a clock gate whose flops arrive
more than 0.6 ns less 0.02 ns before the latest flop of the core clock at ss took the first
weaker master of its family (sdlclkp_2, then sdlclkp_1) that brought them inside, judged by
the timer on the same extraction. On the flow's extraction the top's 5,241 flops ran from 4.832
to 5.461 ns (window from 4.881 ns); eight sdlclkp_4 gates became sdlclkp_2 (six) or sdlclkp_1
(two), their flops moving to 4.874 to 4.958 ns, and ``make targets`` on the new final's
sign-off extraction passed every check (skew 0.588 ns at ss, 0.236 ns at ff). Its sign-off run
failed the clock slew: 269.49 ps at tt at ``u_playback.u_seq.u_queue.entry[142]_reg/CLK``, 19
of 5,241 pins over 150 ps. That run was stopped during its DRC and not recorded.

In the fifth version, the final, each such gate keeps its sdlclkp_4 and gets a clock buffer on
its clock input instead, the one of clkbuf_2, clkbuf_4 and clkbuf_8 that brings its flops inside
with the least delay (clkbuf_2 for all eight):

=======================================================  ==========  =====  ===============  ===============
Clock gate (sdlclkp_4)                                   Buffer      Flops  Before (ns)      After (ns)
=======================================================  ==========  =====  ===============  ===============
``u_playback.u_seq.u_issue_gate.u_cell``                 clkbuf_2    3      4.832            5.007
``u_playback.u_seq.u_issue_gate.u_cell_clone3``          clkbuf_2    4      4.864 to 4.865   5.016 to 5.017
``u_playback.u_seq.u_queue.g_entry[1].u_gate.u_cell``    clkbuf_2    6      4.831            5.002 to 5.003
``...g_entry[1].u_gate.u_cell_clone1``                   clkbuf_2    5      4.822 to 4.823   4.986 to 4.987
``...g_entry[1].u_gate.u_cell_clone2``                   clkbuf_2    5      4.855            5.020
``u_playback.u_seq.u_queue.g_entry[2].u_gate.u_cell``    clkbuf_2    3      4.851 to 4.852   5.016
``...g_entry[2].u_gate.u_cell_clone1``                   clkbuf_2    5      4.874 to 4.875   5.048 to 5.049
``...g_entry[2].u_gate.u_cell_split0``                   clkbuf_2    4      4.856 to 4.857   5.025
=======================================================  ==========  =====  ===============  ===============

The times are the flow's, at ss, read as each buffer was put in; a buffer on a clock net moves
the other gates on that net by up to 15 ps, which is why some "before" times lie below the
first reading. The worst setup and hold slack read +0.416 and +0.096 ns before and after. The
stage then routed 15 changed nets and the 16 nets with the antenna stage's diodes (two sessions,
the first stopping on ``net1995`` again; 0 markers; 2 nets over the ratio), and ``8_antenna2``
mended those 2 with 2 diodes. The final's ``9_timing``: setup +0.416 ns at ss, hold +0.096 ns
at ff. The fifth version ran from 05:03 to 05:24 UTC (both sessions).

A second ``make`` (for the hand-off views) was started on the same build folder while the mend
stage ran; it removed the stage's log and its list of router stops before it was stopped, so
``8_mend.log`` of this version was copied back from the running session's open file.


35.5 Sign-off of the final
==========================

``signoff run signoff/mstg_top.toml -j 10 --record`` on the fifth version's final (05:29 to 06:03
UTC; runs/signoff.csv):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 1845 s
   figures: ... cell_area_um2=4.0537e+05 power_mw=197.51 period_ns=12 setup_slack_ns=0.41613
            hold_slack_ns=0.09632 ...
   SIGNOFF PASS mstg_top: 30 passed; not applicable: frozen, rebuilt, faults, record

From its report: worst pin slew 1.223 ns at ss (an SRAM address pin), worst capacitance 27.32
fF of 27.56 fF at ss (``dout0[2]``; 24.78 fF at tt), clock slew 121.69 ps at tt, core port skew
0.094 ns at ss, IR drop 1.20% (VDD) and 1.06% (VSS), 0 antenna nets, 0 opens and shorts, 0 DRC
markers, utilization 60.9%.

``make antenna-gds-top`` on the final GDS: ANTENNA_GDS PASS, 0 nets on every layer (833.1 s,
2,053 MB). On the sign-off extraction of the final: ``make targets`` passed every check (flat
setup +0.314 ns at ss, hold +0.096 ns at ff; boundary hold 0.215 ns; tap spread 0.069 and 0.035
ns; insertion 5.462 ns at ss; skew 0.596 ns at ss from ``u_playback.u_seq.u_queue.entry[86]_reg``
to ``issue_left_q[2]_reg``, 0.243 ns at ff; hold buffers 0.28%; utilization 52.8% and 60.9%),
and ``site-budgets`` (func and shift, ss and ff), ``site-budgets-bad``, ``targets-bad``,
``check-htree`` (11 of 11), ``scan-sim`` (21 top chains, 4 site chains) passed. ``xcheck``,
``xcheck-bad``, ``access-bad``, ``fail-reset-bad``, ``antenna-gds-bad``, ``scan-sim-bad`` and
``pin-joins-bad``, which read the RTL, the synthesized netlists or the site, passed earlier in the
same session on the same inputs. ``make handoff`` built the views from the site of run 33 and
this top; ``make check-handoff`` passed 38 checks on the 9 views and ``make check-handoff-bad``
rejected the damaged abstract and parasitics.

35.6 Left open
==============

- Thin margins: ``dout0[2]`` of the log macro at 27.32 fF of 27.56 fF (its route differs from
  version to version: 26.51 fF on the third), and the flat skew at 0.596 ns of 0.6 ns, whose
  earliest flop (``entry[86]_reg``) sits behind a gate on a clock net that the mend stage's
  buffers changed.
- The mend stage judges the skew on the top's flops alone, with the flow's extraction; the flat
  check (``make targets``) is the judge, and it was run after the stage, not inside it.
- The router stopped on ``u_playback.u_pbuf.write_addr[1]_reg/RESET_B`` (DRT-1231) in every
  version, on a net the stage had not changed; the cause in the router was not found.
- The router dropped the antenna stage's via stacks on a net that it touched, with no marker;
  the stage now routes every such net again as a whole, and only sign-off's routing and LVS
  checks would show an open of that kind.
- The electrical rules cover a buffer driver with room to grow and a macro output that drives
  one buffer; other kinds are listed by the stage and left.
- Two makes on one build folder (the GDS antenna check and the scan simulation, both started
  at 04:44) wrote the site's ECO key at once and left 3 of its 13 lines; both started the site's
  first ECO round again and were stopped before it wrote its database. The key was written
  again from its inputs, with the date it had, and ``flow/input_key.sh`` now writes each run's
  list into a file of its own. A later ``make handoff``, started while the mend stage ran,
  removed that stage's log (35.4).
- ``antenna_gds_top`` stays a 'tool:' row in signoff/pending (check_antennas' reading of a
  macro pin); the GDS check stands in and passes.
