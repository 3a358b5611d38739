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

The trial extraction above gave the drawn nets four to five times the layers' unit capacitance
(0.498 pF on the 1,294 um trunk), and the first ECO round of this run then timed the leaf taps
0.33 ns apart. Both were wrong, for two reasons found in the run:

- Nets named after their driving instance lost their parasitics in the SPEF reader, which took
  their nodes for the instance's pins (``STA-1652 pin clk_tap_0_south:16 not found``). The H-tree
  script now names every net it makes apart from its cells.
- OpenRCX extracted each drawn net's special copy on top of its regular wiring: the capacitance
  doubled, and the branches came out as separate pieces, so ``report_parasitic_annotation`` listed
  6 of the 8 H-tree drivers as partially unannotated (on ``clk_htree_root_net`` 15 of 52 nodes were
  reachable from the driver, and neither load). The extraction session now drops the special copy
  before it extracts, and the final database keeps the regular wiring only.

With both fixed, every H-tree net's network reaches all its pins. The routed top extracts as
follows at ss (``build/mstg_top/8_route_ss.spef``):

======================  ===========  ===========  =============
Net                     met5 (um)    met4 (um)    Extracted (pF)
======================  ===========  ===========  =============
clk_htree_trunk_0_net   1,492        3            0.465
clk_htree_root_net      1,512        3            0.389
clk_htree_level1_0_net  759          35           0.221
clk_htree_level1_1_net  770          54           0.236
clk_htree_leaf_0_net    918          109          0.301
clk_htree_leaf_1_net    670          420          0.278
clk_htree_leaf_2_net    308          884          0.238
clk_htree_leaf_3_net    442          728          0.243
======================  ===========  ===========  =============

The unit values in the top's settings (0.38 fF/um on met5, 0.28 on met4) came from the doubled
trial and are about twice the true ones. The stubs sized at placement do not depend on that scale,
but each trim round lengthens a stub by about half of what its lateness asks for, so the second
round finishes the balance. At the start of the first ECO round the leaves' taps arrived at 3.230
to 3.256 ns at ss, 26 ps apart.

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
