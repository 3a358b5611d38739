.. ----------------------------------------------------------------------------
.. 17_site_rebudget_top_clock.rst: site budgets, receiver fence, top clock
.. ----------------------------------------------------------------------------

=================================================================
Runs 17 and 18: site budgets, the receiver's fence and top clocks
=================================================================

Run 16 left the site's comparator, result and scan budgets broken in flat timing, the receiver's
counters 1.2 ns short, the top's subtrees up to 0.7 ns later than placed, 696 antenna nets and 89
SRAM pins held to a slew limit that no cell meets. Run 17 rebuilt the site on new budgets and the
top from synthesis on the new site views; run 18 is a third ECO round of the top. The site was
built at 8 threads and the top at 10, each in a snapshot worktree of the commits named below.

17.1 Site budgets from flat timing
==================================

The budgets come from ``make site-budgets`` on the run 16 layouts (integration notes, section 3.1)
and are written to constraints/mstg_site.sdc and signoff/mstg_site.toml (commit 39db35e):

===============  ====================  ====================  =========================================
Group            Run 16 budget (ns)    Run 17 budget (ns)    Flat figure on the run 16 layouts (ss)
===============  ====================  ====================  =========================================
cmp_ret, max     6.0                   7.5                   7.195 to 7.250 ns at the four placements
cmp_ret, min     0.0                   -0.15                 down to -0.061 ns
results, min     0.0                   -0.25                 -0.160 ns at u_site0 (-0.067 ns at ff)
scan, max        25% (10.0 in shift)   40% (16.0 in shift)   scan_in up to 14.14 ns, scan_out 12.33 ns
===============  ====================  ====================  =========================================

The site's chains also warn above 1,400 flip-flops now, as the specification allows. The site
was rebuilt from synthesis on these budgets. Its detailed route ended clean and its second ECO
round at no router marker, but ``signoff run signoff/mstg_site.toml --record`` on it gave
SIGNOFF FAIL, electrical only: 13 slew and 4 capacitance pins at ss, the worst
``g_column[8].u_column.deskew[0][15]_reg/Q`` driving 291 fF (limit 194 fF) over 1,385 um of
routed wire. A third ECO round (commit ed9d535) left 4 slew pins and 1 capacitance pin, the same
net. A trial that capped the ECO's wires at 500 um (commit 4334e52) buffered 135 nets with 217
small buffers, which the route then loaded with up to 308 fF: 118 slew pins, 16 capacitance pins
and one antenna net. It was reverted (commit 78c0d87) and the third round built again.

The flow's SDC leaves ``test_mode`` and ``scan_en`` free and times them against the 12 ns
functional period, now with the 4.8 ns scan budget, so the site's ECO rounds worked on clock-gate
enable paths from ``test_mode`` (-0.47 to -0.63 ns) that sign-off holds constant in func mode and
times against 40 ns in shift mode. The top's flow SDC bounds these ports by the shift budget; the
site's does not yet (signoff/pending).

17.2 The receiver's fence
=========================

Synthesis names a register that drives a module's output after the net outside it, so seven of
the receiver's output registers (``u_playback.u_pbuf.write_*``, ``u_playback.commit_ptr``,
``u_playback.desc_write_ptr``, ``pl_ready_reg``, ``st_pattern_error_reg``, ``st_buffer_level``)
matched no receiver pattern, and the write registers matched the write pipeline's fence at the
north strip. The unnamed gates that feed both a fenced and a free register stay free, so the
receiver's whole skid and decode logic stayed where global placement had put it, 1,300 um west
of its registers, and the worst path crossed the core band twice (run 16, -1.229 ns). The
receiver's patterns now name these registers. On the run 17 top no receiver register is among
the failing endpoints after the first ECO round.

17.3 The top's clock subtrees
=============================

Three changes to flow/htree.tcl (commit a6f55e6):

- The tree builder places a branch buffer below a top tap at the centre of its share of the
  sinks. For the 0_south tap that lay inside the upper log macro, and legalization moved the
  buffer 580 um north of its part buffers, so that it drove 1,668 um of wire (0.31 pF). Each
  branch buffer below a top tap now goes to the free place nearest the centroid of its loads (16
  moved in run 17).
- The tree builder starts every tree with a root buffer beside its driver, so each part buffer
  drove one ``clkbuf_16`` a few microns away, a stage of 0.29 ns. The part buffer now drives its
  tree's first level itself (52 roots removed), and padding goes in front of the part buffer,
  where each padding cell drives one input.
- The routed subtrees came out 0.1 to 0.6 ns later than placed, about 0.3 ns for most taps. The
  padding now aims 0.25 ns short of the sites' insertion (``htree_route_lateness``).

Free places now leave out the gaps between the row segments of a level: a padding buffer fixed in
such a gap stopped the tree stage's placement check once.

Two trials were not kept. Splitting tap groups beyond 600 um instead of 1,200 um gave 20 top
taps and put every tap 0.4 ns later at placement, from the leaves' load. A core band 40 um taller,
to widen the 32.5 um gap between the log macros' and the pattern macros' read ports, left the
overflow at the lower log macro's north-east corner at 129 against 117 at global route, and was
taken back.

17.4 SRAM pins, slew margin and antennas
========================================

- The SRAMs' address and mask pins are listed under ``[[timing.macro_pin]]`` in the top's
  sign-off configuration, and the top SDC sets the design's slew limit at the cells' own 1.5 ns
  (OpenSTA takes no pin in ``set_max_transition``).
- The top repairs slew to half the limit (``repair_slew_margin`` 50).
- The first ECO round places diodes on the new route's guides as well, after the jumpers and
  before the detailed route. A trial on run 16's scripts took the guides from 731 antenna nets to
  265 without the GRT-0183 stop of earlier diode repairs at global route.

17.5 The top's ECO rounds
=========================

=========================================  ===============  ===============  ===============
Figure                                     Round 1          Round 2          Round 3 (run 18)
=========================================  ===============  ===============  ===============
Repair: slew, capacitance pins found       581, 5           566, 18          --
Repair: cells resized, buffers inserted    192, 92          229, 72          --
Diodes on old wires, jumpers, diodes on    4,574, 1,243,    2,077, 914,      --
the new guides                             2,677            1,501
Route                                      whole            changed nets,    --
                                                            then whole
Router markers at the end                  122              93               --
Antenna nets                               436              288              --
Setup WNS at ss, the flow's report         -1.905 ns        -3.446 ns        --
=========================================  ===============  ===============  ===============

The second round first routed only its changed nets among the old wires. Its legalization with
every unchanged cell locked failed (``DPL-0036``), the retry moved neighbours of the resized cells,
and the incremental route of 553 nets stalled at 12,873 markers, with paths of -12 ns through the
broken wires. A level that routes again as a whole now does so in every round (commit ebe76e5),
and the second round was run again in that form.

Each whole route leaves new repair work on the nets that it lengthened. After round 1 the worst
path ran through a ``clkbuf_1`` wire buffer of that round's repair driving 0.45 pF at 8.3 ns of
slew, and after round 2 through another driving 0.33 pF at 6.0 ns (``lrec_valid_reg`` to
``lrec_data[54]_reg``, -3.446 ns). The top's repair no longer uses ``clkbuf_1`` or ``buf_1``,
and a third round was added (commit 8b39c73, run 18).

Run 18, that third round on the run 17 top, was at its detailed route (11,176 markers in the
router's early passes) when the machine was replaced. Its database and those of run 17 were lost
with the build folder, so the column of round 3 stays empty. The site's third ECO round with
``buffer_overloaded_drivers`` (commit a0efe22, which buffered the one deskew net) was lost in the
same way before its sign-off run. The figures above were read from the runs' own logs and
reports before the loss; the site and the top were rebuilt from synthesis in run 19.

17.6 Clock figures of run 17
============================

Top-only timing of the routed top after round 2 (flow's extraction, ss): the taps arrive at 3.72
to 3.74 ns and the top's registers at 5.575 to 6.215 ns (run 16: 5.78 to 6.44 ns), with 572
registers over the 6.0 ns insertion limit. The latest units are the clock gates' (each gate
drove its tree's root buffer and the tree below it) and the part buffers of the ``1_south``
tap. The site's views carried an insertion of 2.000 to 2.201 ns at ss.
