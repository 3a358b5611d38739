.. ----------------------------------------------------------------------------
.. 08_first_signoff.rst: site sign-off from GDS, top through the clock tree
.. ----------------------------------------------------------------------------

==============================================================
Run 08: first sign-off of the site, top through the clock tree
==============================================================

The site of run 07 was streamed to GDS and signed off in full (``signoff run
signoff/mstg_site.toml``, both modes, ss, tt and ff). The top was rebuilt on the site's views,
through its scripted H-tree and global route; it did not reach detailed routing in this run.

8.1 Site sign-off
=================

The first GDS held only the LEF outlines of the standard cells, so DRC and LVS failed on
gds/cells. The stream script now merges every cell from the kit's GDS, and the second run is the
one recorded (runs/signoff.csv). It took about five minutes at eight cores.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
   FAIL  electrical   5 of 13 items passed
   FAIL  slack        29 of 30 items passed
         fail setup/func/ss_100C_1v60: -0.26546 ns, g_column[0].u_column.edges[32]_reg/Q to
         g_column[5].u_column.offset[0][46]_reg/D; 2 of 11452 endpoints miss
   FAIL  clocks       8 of 10 items passed
   FAIL  routing      4 of 9 items passed
   FAIL  lvs          8 of 9 items passed
   FAIL  drc          3 of 8 items passed
   SIGNOFF FAIL mstg_site (not signed off): 20 passed; failed: routing, antenna, drc, lvs,
   slack, clocks, electrical

The figures of the run are listed below.

================================  ==================================
Figure                            Value
================================  ==================================
Setup slack (func, ss)            -0.265 ns
Hold slack (ff)                   +0.045 ns
Clock latency, skew (ss)          2.61 ns, 0.41 ns
Port skew                         0.075 ns
Clock slew (tt)                   192 ps, 2 pins over 150 ps
Cell area, utilization            281,925 um2, 66.0 %
Wire length                       1,256,293 um
Power (workload, tt)              30.2 mW
IR drop                           0.011 %
Hold buffers                      59 cells, 591 um2 (0.21 % of cell area)
================================  ==================================

Every failed check is in signoff/pending with its figure. The routing, LVS and most DRC misses
are the markers that ten detailed-route rounds left; npc.2 (100) lies beside tie and diode
cells, and the electrical slew misses are on antenna diodes of long nets. The project's scan
shift simulation on the site's final netlist passed on all four chains (1,333 and 1,334 flops)
and rejected the cut chain of tests/cases (``FAIL chain 2``).

8.2 Top through the clock tree
==============================

The top was placed on the site's views written from its global-routed database, since the site's
detailed route was still running; the sites' LEF is the same. The die is 3,040 x 1,909 um. The
tap report of the H-tree (placement parasitics, both corners in one session) is below.

.. code-block:: text

   tap spread                                  0.099 ns
   top subtree insertion min                   0.410 ns
   top subtree insertion max                   1.890 ns
   site insertion min max                      1.628    2.010 ns  mstg_site_ss.lib
   core insertion max                          4.968 ns
   core skew                                   1.611 ns

Tap spread and insertion are within their limits at this stage; core skew is not, because the
site's own tree is 1.6 to 2.0 ns deep at ss while the pattern link's registers sit 0.41 ns below
their tap (R3). A shallower site tree is needed for both. After the tree, setup was -0.275 ns and
hold +0.101 ns at ff. Global route left a total overflow of 2,017 in the west half (boundary
strip above sites 0 and 1, and around the log macros) and setup -10.1 ns before repair. The layout
picture of the tree stage showed why: the fail merge and log logic and the register file pile
up in the boundary strip and under the log macros at the west end, while the east half of the
core band is nearly empty, so the next floorplan must spread them east. Repair on
routed parasitics ran for over 40 minutes on 1,115 endpoints and was stopped; the route without
it, with 4,003 antenna diodes, had not finished when this run was recorded.

Not run on the top: detailed route, GDS, the sign-off command, flat timing, the target scripts
and the top's scan shift simulation.
