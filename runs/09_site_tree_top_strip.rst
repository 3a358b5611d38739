.. ----------------------------------------------------------------------------
.. 09_site_tree_top_strip.rst: site rebuilt and signed off, top through global route
.. ----------------------------------------------------------------------------

===================================================================
Run 09: site tree, antennas and ECO; top west strip to global route
===================================================================

The site was rebuilt from synthesis with five changes, each from a report of run 08, and signed
off again from its GDS. The top was rebuilt on the site's new views with its boundary strip kept
free at the west end, and reached global route with repair; its detailed route did not start in
this run.

9.1 Site changes
================

The changes and their reasons are listed below.

==========================  ======================================================================
Change                      Reason (run 08)
==========================  ======================================================================
No and2_0 in repair         all 100 npc.2 markers lay on and2_0 cells that repair had sized down to
Shallower clock tree        clock slew 192 ps at tt, latency 2.61 ns and skew 0.41 ns, and the
                            port's buf_4 driver charged 0.09 pF of wire to the core's centre
Repair after diodes         one long net carried a dozen diodes and 3.06 ns of slew
Antennas on routed nets     40 antenna nets after a repair at global route only
20 route rounds             the router still removed about 100 markers a round at its tenth round
==========================  ======================================================================

The tree now has leaves of 40 sinks, a tree of its own for the clock gates with wide clusters,
and its first two buffers beside the clock pin. The routed nets get two antenna passes, and
filler goes in after them.

The tree settings came from trials on the placed site with placement parasitics, which are
summarized below (insertion from the clock pin to the registers).

=====================================  ================  ============  ===============
Trial                                  ss insertion      ss spread     tt clock slew
=====================================  ================  ============  ===============
Run 08 settings (20 sinks, 60 um)      2.01 to 2.42 ns   0.41 ns       168 ps
40 sinks, 100 um                       2.15 to 2.35 ns   0.20 ns       133 ps
and a gate tree of 16, 700 um          2.20 to 2.34 ns   0.14 ns       133 ps
and first buffers beside the pin       2.03 to 2.17 ns   0.14 ns       133 ps
50 sinks, 120 um                       1.89 to 2.09 ns   0.19 ns       159 ps
=====================================  ================  ============  ===============

A leaf clkbuf_16 drives about 40 sinks within the 150 ps limit at tt, so 5,334 sinks need three
buffer stages below the split between registers and gates, at 0.37 to 0.55 ns each at ss. The
site's tree cannot reach the 0.9 ns of the clock budget with clkbuf cells, and the core skew
target stays missed (section 9.3). A tree of clkinv_16 cells placed by script, as the top's
H-tree is, was not tried.

The detailed route ended its first pass with no marker after 12 rounds. The first antenna pass
left 17 of 42 nets, the second 10, and the two passes, each a full route of about 25 minutes,
left 12 markers behind.

9.2 Site sign-off
=================

``signoff run signoff/mstg_site.toml`` on the site's GDS took six and a half minutes at six cores.

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   9 of 13 items passed
   OPEN  slack        29 of 30 items passed
         fail setup/func/ss_100C_1v60: -0.1484 ns, g_column[0].u_column.edges[32]_reg/Q to
         g_column[10].u_column.offset[0][46]_reg/D; 4 of 11452 endpoints miss
   FAIL  clocks       10 of 11 items passed
         fail pending/*: nothing fails under the pending row mstg_site:clocks: remove the row
   OPEN  lvs          8 of 9 items passed
   OPEN  routing      4 of 7 items passed
   OPEN  drc          3 of 4 items passed

The figures of the run are compared with run 08 below.

================================  ====================  ====================
Figure                            Run 08                Run 09
================================  ====================  ====================
Setup slack (func, ss)            -0.265 ns, 2 ends     -0.148 ns, 4 ends
Hold slack (ff)                   +0.045 ns             +0.038 ns
Clock latency, skew (ss)          2.61 ns, 0.41 ns      2.31 ns, 0.26 ns
Clock slew (tt)                   192 ps                149 ps
Port skew                         0.075 ns              0.083 ns
Router markers, LVS shorts        235, 19               5, 2
DRC                               npc.2 100, m1/m2 67   m1.2 2
Antenna nets                      40                    10
Slew, capacitance pins (ss)       383, 46               50, 10
Cell area, utilization            281,925 um2, 66.0 %   275,322 um2, 64.5 %
Power (workload, tt)              30.2 mW               25.3 mW
IR drop                           0.011 %               0.009 %
================================  ====================  ====================

The clocks check now passes, and its pending row was removed. The site's final database holds 47
hold buffers (470 um2, 0.17% of its standard-cell area, counted as tests/cell_area.tcl counts them
but on the site alone, since the top has no final database). The flow's own timing of the final
site read setup +0.080 ns, so the sign-off command reads the site's setup 0.23 ns worse than the
flow does; the cause was not found in this run. The scan shift simulation passed on all four
chains of the final netlist (1,333 and 1,334 flops).

9.3 Top
=======

Run 08's top piled its logic into the boundary strip under the log macros, where only met5 is
left for east-west wires. A soft blockage now keeps global placement out of the strip from 300 um
east of the core's west edge to the log macros' east halo. Nets that cross x = 800 um within the
strip and the core band fell from 754 to 619 after the tree, and global route (its 50 rounds)
ended at a total overflow of 797, against 2,017.

=====================================  ==================  ==================
Figure (ss unless noted)               Run 08              Run 09
=====================================  ==================  ==================
Setup after placement                  -0.100 ns           +0.013 ns
Setup, hold (ff) after the tree        -0.275, +0.101 ns   +0.014, +0.100 ns
Tap spread, placement parasitics       0.099 ns            0.101 ns
Site insertion (site views)            1.63 to 2.01 ns     1.88 to 2.07 ns
Core insertion max, core skew          4.97 ns, 1.61 ns    5.26 ns, 1.92 ns
Global route overflow                  2,017               797
Setup before, after repair             -10.1 ns, --        -7.54 ns, -2.40 ns
=====================================  ==================  ==================

A placement at a density of 0.40 with the placer's timing and routability modes was tried first:
global route (15 rounds) left an overflow of 210,046 on it and repair_design found 27,340 nets to
repair, so it was dropped for a density of 0.55 without those modes.

The top was placed on the site's views written from its global-routed database (1.88 to 2.07 ns
of insertion at ss), since the site's detailed route was still running. Of the 811 overflow that the
router's congestion report lists, 526 lies in gcells of no capacity where macro pins meet their
own obstruction (along the sites' north and south edges and the log macros' pins), which no
round of the router can remove.

Repair on the routed parasitics took about 15 minutes and left 287 endpoints, worst -2.40 ns. The
worst paths, before and after repair, are the register read-back into ``response_rdata`` in the
register file at the west end, whose sources (fail log, counters, site configuration) now stand
1 to 2.5 mm east of it; the other endpoints were not listed in this run. Hold repair added 32
buffers. The antenna repair then found 2,058 violations and inserted 3,778 diodes in its first
round, and the reroute after it was still running after 75 minutes, when the run was stopped
(section 9.5). Detailed route, GDS, the sign-off run, flat timing and the target scripts have
not run on the top.

9.4 ECO round on the routed site, withdrawn
==========================================

An ECO stage was tried on the routed site: repair on its extracted parasitics, an incremental
global route, the detailed route of the changed nets, one antenna pass and filler. Its figures
are listed below.

======================================  =============================================
Step                                    Result
======================================  =============================================
Repair                                  112 slew and 10 capacitance pins, 87 cells
                                        resized, 7 buffers; 4 setup endpoints (0.25 ns
                                        margin), 7 hold buffers
Legalization                            2,392 nets with moved or changed pins
Detailed route                          no marker after 9 rounds
Antenna check after it                  62 nets, against 10 before the ECO
Route after 303 diodes                  stopped on congested guides (DRT-0352)
======================================  =============================================

With the unchanged cells locked, legalization failed (DPL-0036). The stage was withdrawn, and the
site's final stage reads its detailed route. A next ECO must keep the untouched cells in place,
so that only the repaired nets are routed again.

9.5 Router rounds at the top
============================

A trial from the same tree database, with the site's final views and the router's extra rounds
cut from 50 to 15 (``-congestion_iterations``), routed in 1 minute 55 seconds against 8 minutes
34 seconds, and left an overflow of 637 against 797. The extra rounds did not lower the overflow,
most of which sits beside macro pins, so the top's flow now cuts them. Its antenna repair then
stalled in the same way, in the router's incremental rounds after the first 3,743 diodes, for
over 14 minutes before the trial was stopped, and the flow's run did so for over 75 minutes.
The top's antennas are therefore repaired on its routed nets only, in two passes of the detailed
route stage.

The top was then rebuilt with this flow on the site's final views. After the tree, setup was
-0.023 ns and hold +0.100 ns at ff. Global route took 1 minute 55 seconds and left an overflow of
681; repair took setup from -6.48 to -3.02 ns (136 endpoints, TNS -305.6 ns) and added 150 hold
buffers, and the stage wrote its database without an antenna round. Its worst endpoint is now
the scan enable of the register-port reset synchronizer: scan_en, a core_clk input in the flow's
constraints, reaches that reg_clk register under the 12 ns bound of the crossing between the two
clocks. The detailed route had started, and had not finished,
when this record was written.

9.6 Open
========

Every miss is in signoff/pending. At the top, the read-back paths need the register file's
response stage nearer the centre, and the antenna repair's reroutes need a shorter route than the
incremental router's full rounds give.
