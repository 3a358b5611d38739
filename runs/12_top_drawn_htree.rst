.. ----------------------------------------------------------------------------
.. 12_top_drawn_htree.rst: the H-tree drawn on met4 and met5
.. ----------------------------------------------------------------------------

===========================================
Run 12: the top with its H-tree drawn
===========================================

Run 10 left the H-tree's nets to the global router, which took them over met1 to met4 at minimum
width: the root saw 3.3 ns of slew, the taps spread by 1.694 ns at ss and the insertion reached
10.51 ns. In this run the H-tree script places and draws the tree itself, and the top is rebuilt
on the widened floorplan for the 738.76 um sites of run 11.

12.1 Which wiring the tools keep
================================

Three trials on the routed top of run 10 decided how the drawn wires are held.

======================================================  ==========================================
Trial                                                   Result
======================================================  ==========================================
Regular wiring, net marked special, extracted           net extracted as before (0.878 pF, 403
                                                        resistor lines)
Special wiring only, extracted                          net missing from the SPEF (22,070 of
                                                        22,071 nets)
Regular and special wiring, global and detailed route   both routers skip the net; its 8 nets pass
(first draft of the script, run 10 floorplan)           ``make check-htree`` after routing and no
                                                        router marker touches them (173 markers,
                                                        none on an H-tree net)
======================================================  ==========================================

OpenRCX reads only regular wiring, and the global router and the detailed router's pin access
skip special nets, so each H-tree net keeps its drawing twice: as regular wiring, which extraction
reads, and as special wiring of the same shapes, which the routers treat as fixed and route
around. The DEF carries both, and the GDS is streamed from it.

12.2 Extracted spans
====================

The first draft balanced the leaf loads from the layers' unit capacitance in the technology LEF
(0.088 fF/um on met5). Extraction of the routed trial gave four to five times more:

===================  ===========  ===========  =============
Net                  met5 (um)    met4 (um)    Extracted (pF)
===================  ===========  ===========  =============
clk_htree_trunk_0    1,294        2            0.498
clk_htree_root       1,318        15           0.558
clk_htree_level1_0   660          28           0.236
clk_htree_leaf_0     1,071        416          0.554
clk_htree_leaf_1     1,131        352          0.654
clk_htree_leaf_2     1,076        410          0.518
clk_htree_leaf_3     614          840          0.420
===================  ===========  ===========  =============

A met5 span over the boundary strip's routing extracts at about 0.38 fF/um and a met4 run at about
0.2 to 0.33 fF/um, and the spread between the leaves (0.23 pF, about 0.24 ns at ss through a
``clkbuf_16``) does not follow the drawn lengths closely enough to balance from them. The stubs are
therefore sized at the extracted values at placement and lengthened on the extracted layout in
each ECO round, into a lane of each leaf's track kept free of routing (``flow/htree_trim.tcl``).

12.3 Groups and padding
=======================

With every quarter's sinks north of the core band on runs of their own, the placement estimate
put leaf 3 at 541 fF against 131 fF for leaf 0. Those sinks now join the core band's tap of their
quarter, which leaves each leaf at most three runs. Below each tap, registers hang in clusters of
up to 120 sinks on part buffers, and clock gates and SRAM clock pins on the tap net, because the
tree builder does not balance gated against free branches: one tap of the first draft spread its
registers from 1.105 to 2.296 ns below it. Each unit is padded with tap buffers to the middle of
the site's insertion, which brought the top subtrees to 1.84 to 2.20 ns at placement, against the
site's 1.70 to 2.19 ns.

12.4 Site tree
==============

The run 11 site's timing view gave 1.699 to 2.187 ns of clock tree at ss, where run 09's gave 1.903
to 2.134 ns. One flip-flop (``u_broadcast.input_word[51]_reg``) hung on a branch net beside the
buffers of the next level, at 1.961 ns against 2.253 to 2.474 ns for the other 5,333. The site's
clock stage now moves such a flip-flop to the nearest buffer of the next level (run 11).

12.5 Global route
=================

The first global route of the widened top overflowed on 403 gcells with the eight H-tree tracks
packed on neighbouring met5 tracks, and on 440 with them a gcell apart, so the tracks were not the
cause. The overflow lies along the east end of the log macros (x = 900 to 1,100 um, y = 700 to
1,400 um) and at the west edge, where the traffic between the register port and the centre meets
the macros' south pins. A trial with the log macros at the east end of the core band overflowed on
384 gcells, with the same pattern at the macros' west end, and was not taken further.

Antenna repair on the guides placed 4,159 diodes and then ran single-threaded in its incremental
route for over 15 minutes before it was stopped, as in run 09. The top's diodes now go in during
the ECO rounds, with every other cell locked.
