.. ----------------------------------------------------------------------------
.. 27_spread_core_band.rst: the top placed at a lower density, stopped at global route
.. ----------------------------------------------------------------------------

=====================================================
Run 27: the core band spread, stopped at global route
=====================================================

Run 26 traced its clock and antenna misses to one crowded stretch of the core band, where the
timing-set table's read logic stands (x = 1,100 to 1,900 um, y = 900 to 1,050 um). A probe of
cell density in 100 x 50 um bins (standard cells without fillers, decaps and taps) read 55 to 61%
there on the placed database and up to 79% on the final one, while the band east of x = 2,000 um
held under 10%. Run 27 placed the top again at a lower density to spread that logic, and was
judged at its global route.

27.1 Placement trials
=====================

Each trial placed the top from run 26's power-grid database on a copy of the flow at 4 threads,
with the placement density (``place_density`` in ``flow/mstg_top.tcl``) or the cell padding
changed, and timed the placed design in func mode at ss. The settings of run 26 at 4 threads gave
run 24's placement again exactly.

=================================  ==========  ==========  =========  =========  ==========
Setting                            Density     Padding     Wire       Setup WNS  Band peak
                                                           (HPWL, m)  (ns)       (bins)
=================================  ==========  ==========  =========  =========  ==========
run 24 and 26 placement            0.55        1 site      2.797      +0.909     61%
trial                              0.45        1 site      3.024      +0.887     53%
trial                              0.40        1 site      3.253      +1.014     49%
trial                              0.35        1 site      3.315      +0.508     45%
trial                              0.55        2 sites     3.026      +0.716     59%
=================================  ==========  ==========  =========  =========  ==========

27.2 The run
============

The top was built from its placement at a density of 0.40, with a trim lane of 1,000 um for each
H-tree leaf (600 um before, which leaf 3 had used up by run 26's second round), at 12 threads in
the project's build folder, with the site and the top's first three stages kept by ``make -o``.
The placement matched the trial (3.253 m, setup +1.014 ns). The tree stage drew the leaves at
237.8, 244.3, 233.5 and 379.0 fF with stubs of 372, 354, 383 and 0 um and laid the longer lanes
without error.
The first global route ended its 50 congestion rounds with 56,612 gcells over (24,162 on met1,
25,124 on met2, 4,567 on met3) and 5.57 m of wire, against 19 gcells and 4.39 m in run 26; met1
and met2 were 46% and 41% used against 32% and 29%. The run was stopped there, and run 26's databases were put back into the
build folder from a copy.

A global route of each trial's placed database alone (no clock tree, 20 congestion rounds, 3
threads) gave congestion reports of 4 lines at 0.55, 11,356 at 0.45 and 78,596 at 0.40. The wider
spread added more met1 and met2 demand than the core carries. The density stays at 0.55,
and the trim lane stays at 1,000 um for the next build; it has not yet been through an ECO round.

27.3 Left open
==============

The crowded stretch of the band remains. Ways to relieve it that keep the rest of the placement
are padding or a density screen over the read logic alone, or a partial blockage there; none was
tried.
