.. ----------------------------------------------------------------------------
.. release.rst: Apapane-MSTG release notes
.. ----------------------------------------------------------------------------

==========================
Apapane-MSTG release notes
==========================

1 Release 1.0
=============

Release 1.0 is the commit that carries this note and version 1.0 of the README (tag ``v1.0``). It
rests on one ``make signoff`` run in the project's build folder (``make signoff SIGNOFF_CORES=15
THREADS=8 SIGNOFF_ARGS=--record``, record 'Run 24: the top rebuilt on counters with registered
group carries'), on the site's layout of run 19 and the top's layout of run 24. The run read the
flow and sources of commit 56fcfed with the antenna row of signoff/pending as committed here; the
release commit adds documents and the pending rows written from the run's reports.

**The design is not signed off.** The site ends SIGNOFF PASS; the top ends SIGNOFF FAIL. The
release is made from the best routed databases at hand, as they stand, so that integration can
start on the views. Its open items are listed below, and each stands in signoff/pending.

1.1 Verdicts
------------

The verdict of each level and of the project's own checks in the release run is given below.

=========================  =====================================================================
Level or check             Result of the release run
=========================  =====================================================================
``mstg_site`` sign-off     SIGNOFF PASS, 28 checks passed
``mstg_top`` sign-off      SIGNOFF FAIL, 26 checks passed; failed: routing, drc, electrical;
                           open: antenna
``make targets``           failed: insertion 6.381 ns and core skew 1.073 ns at ss (one late unit);
                           flat setup and hold, boundary groups, tap spread, hold buffers and
                           utilization passed
scan, reset, access        ``scan-sim``, ``xcheck`` passed; their faulty-input cases and
                           ``access-bad`` rejected
``make site-budgets``      passed, 160 checks at the four placements; faulty case caught
``make check-htree``       passed, 11 nets on met4 and met5; faulty case rejected
=========================  =====================================================================

1.2 Open items
--------------

Every open row of signoff/pending at the release commit is listed below.

=======================  ============================================================================
Row                      Item
=======================  ============================================================================
``mstg_top:antenna``     31 nets over the antenna ratio
``mstg_top:electrical``  one log macro output (``u_log_low`` ``dout0[25]``) at 27.63 fF, limit 27.56 fF
``mstg_top:routing``     one met4 spacing marker on the drawn H-tree leaf ``clk_htree_leaf_1_net``
``mstg_top:drc``         the same marker as m4.2 (0.3 um) at 1347.55, 1093.99 um
``insertion``            6.381 ns at ss to the ten registers of one unit below tap 1_south (limit 6.0 ns)
``core_skew``            1.073 ns at ss from the same unit (limit 0.6 ns)
=======================  ============================================================================

1.3 Views
---------

``make handoff`` builds the hand-off views of both levels into build/handoff from the same
databases, and ``make check-handoff`` reads each back with the tool that uses it (38 checks on the 9 views passed; ``make check-handoff-bad`` rejected the damaged
abstract and parasitics).
The views are listed in the README, and the integration notes give the site's outline, clock,
budgets, supplies, scan chains, resets and south edge.
