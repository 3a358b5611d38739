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

12.6 ECO and final database
===========================

The first ECO round on the routed top repaired 286 slew and 64 capacitance violations and set
about 2,758 setup endpoints of the flow's constraints, which leave the scan enables free. Its
detailed route then stopped on a pin without an access point:

::

    [ERROR DRT-1231] Pin u_playback.u_rx.desc_entry\[31\]_reg/RESET_B does not have access point

The ECO stage now removes that pin's net's wires and routes again (``FLW-0088``). In this run the
retry ran, but the route then stalled at 5,467 markers after ten rounds, so the round was stopped,
and the top's final database is written from its detailed route (69 markers at its end) until the
ECO route converges. Its antennas and slew pins are therefore unrepaired.

12.7 Sign-off
=============

``signoff run signoff/mstg_top.toml --record`` on the site's run 11 views ends SIGNOFF FAIL with
22 checks passed; clocks and levels fail only on their stale pending rows, which are removed.

======================================  ======================  =====================================
Figure                                  Run 10                  Run 12
======================================  ======================  =====================================
Setup, ss (func)                        -3.804 ns, 60 endpts    -1.744 ns, 71 endpoints
Hold, ff                                -0.076 ns               +0.058 ns
Port skew, clock slew (tt)              1.97 ns, 1,192 ps       435 ps, 148 ps (clocks check passes)
IR drop                                 1.05%                   1.20%
Router markers                          115                     389 (284 off-grid at H-tree stacks)
DRC                                     81                      1,635 (1,448 off-grid at the stacks)
LVS shorts                              50                      2
Antenna nets                            1,352                   1,278
Slew pins (ss)                          212                     167
======================================  ======================  =====================================

The H-tree's pin stacks stood at pin centres that can miss the 5 nm manufacturing grid by half a
step, and the balancing stubs' ends at arbitrary lengths, which gave the off-grid markers; the
script now rounds both to the grid (commits 41dfab3 and ef97e1e), and the top has not been rebuilt
with it. The worst setup path runs from ``access_address[0]`` (named
``u_fail_merge.log_read_high_reg`` by synthesis) through the register file's read-value mux into
``response_rdata``, not through the log's read-data select that this run registered: the access
FSM gives it two cycles (LOOKUP, then EXECUTE), which a multicycle constraint with a bench
assertion, or a registered read value, can claim.

12.8 Flat timing and targets
============================

``make targets`` on the sign-off runs' extracted layouts of runs 11 and 12:

=====================================  ============  ============  =========
Figure                                 ss            ff            Limit
=====================================  ============  ============  =========
Tap-to-tap spread, 12 taps             0.227 ns      0.099 ns      0.100 ns
Insertion to the latest flop           6.580 ns      2.386 ns      6.0 ns
Core skew, 25,898 flops                0.840 ns      0.302 ns      0.6 ns
Flat setup / hold                      -1.744 ns     -0.028 ns     0
Worst boundary hold                                  +0.101 ns     0
=====================================  ============  ============  =========

Hold buffers are 0.15% of the assembled cell area, the site's placed utilization is 52.7% and the
top's 62.1% with macros. The sites' clock pins arrive at 3.635 to 3.694 ns at ss, within 59 ps,
and the leaves' tap buffers within 26 ps, so the spread comes from the top tap buffers, each of
which drives its group's part buffers over up to 1.2 mm of routed wire. The insertion is 3.25 ns
from the port to the taps, through one trunk stage that drives 0.465 pF at the root's 0.93 ns
input slew, plus the site's 2.0 ns tree. The scan shift simulation passed on all 21 chains, and
``make check-htree`` holds all 8 H-tree nets to met4 and met5 in the final DEF.

``make site-budgets`` finds the site's scan budgets (3.0 ns) broken at all four placements (up to
6.48 ns), cmp_ret's -max at three (up to 6.045 ns against 6.0), its -min at all four and results
and cfg_rdata -min at u_site0. The rebudget from flat timing, and the site's closure on it, were
not done in this run.

12.9 Run 13: pin stacks on the grid
===================================

The top was rebuilt from its clock-tree stage with the pin stacks and stub ends on the 5 nm grid
(commit 625c83f, 12 threads), its final database again from the detailed route (69 markers at its
end). ``signoff run signoff/mstg_top.toml --record`` ends SIGNOFF OPEN with 24 checks passed:
everything that fails is on the pending list, and the clocks and levels checks pass.

===========================  ==================  ==================
Figure                       Run 12              Run 13
===========================  ==================  ==================
Router markers               389                 105
DRC                          1,635               79 (54 m3.2, 20 m4.2, 5 m5.2)
Setup, ss                    -1.744 ns           -1.741 ns
Hold, ff                     +0.058 ns           +0.058 ns
LVS shorts, antenna nets     2, 1,278            2, 1,278
===========================  ==================  ==================

The remaining m3.2 and m4.2 markers lie at the H-tree's pin stacks (the met3 step and the met4
stub beside a neighbour's shape), and the shorts at the lower log macro's east edge.

``make targets`` on run 13's extracted layout gives the figures of section 12.8 again within
1 ps (tap spread 0.227 ns and 0.099 ns, insertion 6.579 ns at ss, core skew 0.840 ns and
0.302 ns, flat hold -0.027 ns at ff).
