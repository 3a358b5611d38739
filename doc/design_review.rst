.. ----------------------------------------------------------------------------
.. design_review.rst: review findings on the Apapane-MSTG plan
.. ----------------------------------------------------------------------------

========================
Apapane-MSTG plan review
========================

The plan was reviewed before design work by working concrete cases through it. Findings R1 to
R10 came from the first review and were fixed in the plan.
R11 to R16 came from a second review of the plan and were fixed in the specification, and R17 to
R21 from a review of the plan's revision at RTL freeze. Each
finding is listed below with its failing case, severity, fix and the test or run that covers it.
A test named here is a run of the top-level testbench (``+test=NAME``) unless it says otherwise.

1 Findings
==========

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A two-vector match loop at full rate uses port 1 in every cycle, so the post-loop vector
       can only be read after the exit decision and reaches the sites a cycle late, with a gap.
     - High
     - Banks interleaved on address bit 0, a post-loop queue of four vectors filled from free
       port-1 slots, one-vector bodies held in the issue register, tag and timing set applied at
       M6.
     - ``loops``
   * - R2
     - Matches still in flight from an earlier loop end the next loop before any of its own
       compares.
     - High
     - Each site returns the compared vector's tag, and the sequencer ignores matches older than
       the loop's first vector.
     - ``tags``
   * - R3
     - The top's port-skew check counts the site clock pins, at the taps, against link registers
       deep in a subtree, 1.5 ns apart at ss.
     - High
     - Link port registers clocked at tap level, within 500 ps of the site clock pins.
     - Top sign-off, timing group; the link tap of the H-tree (run 09: link registers 0.67 to
       0.69 ns below their tap); the top sign-off has not run yet
   * - R4
     - An edge pushed past its slot by deskew never fires.
     - Medium
     - A carry register per channel and edge fires a next-slot edge in the next code cycle.
     - ``edges``
   * - R5
     - A 16-entry expect line reaches a compare latency of 13 only, and the window, log and tag
       bits are not delayed.
     - Medium
     - The line covers latencies 1 to 16 and carries the window, log and tag bits.
     - ``compare``
   * - R6
     - After match loops of unknown length a 20-bit tag no longer maps to its source vector.
     - Medium
     - A 32-bit count restored at the top in every fail record, and a loop record at every
       match-loop exit.
     - ``locate``; the run past 2^20 vectors is ``make bench-long``
   * - R7
     - Four macros 40 um apart leave an east channel too narrow for the write path.
     - Medium
     - Top about 3,040 um wide, 60 um between macros, an 80 um east channel, side pins toward a
       channel.
     - Global route of the top floorplan; floorplan check
   * - R8
     - Top taps in the boundary strip reach sinks 1,270 to 1,690 um away, against 900 um inside a
       site, and skew nears 0.7 ns.
     - Medium
     - Top taps at the centroids of their sink groups, matched delay on the site-tap branches.
     - Insertion, skew and tap-spread scripts; run 10 extracted: spread 1.385 ns at ss,
       insertion 10.32 ns, skew 3.25 ns (not met, since the H-tree's nets are routed on the
       lower layers)
   * - R9
     - The site's Liberty hold arcs carry its insertion without the late derate, so top-side hold
       repair sees half the boundary OCV.
     - Medium
     - Top-to-site hold repaired with an extra margin of 5% of the site's insertion.
     - Flat timing script against the top's report (``make targets``); run 10 at ff: every
       boundary path holds (worst +0.208 ns), flat 52 to 106 ps below the top alone, with the
       top's hold repaired at a 100 ps margin (``flow/mstg_top.tcl``)
   * - R10
     - A timing set written as two words is used torn between the writes.
     - Medium
     - The first word is staged and the set loads whole on the second; the post-loop queue holds
       selects only.
     - ``tsets``
   * - R11
     - One compare latency per site checks a carried strobe against the next vector's expect
       code, so a good device fails on alternating data.
     - High
     - Each strobe's slot bit travels with its expect code; the compare is one cycle later and
       takes the previous return for own-slot strobes. The match path becomes 8 cycles.
     - ``compare``
   * - R12
     - A match in the first pass of a long match loop finds the post-loop queue empty, because
       the loop's end is read only at the end of the first pass.
     - High
     - The receiver records each loop's end as it is written; a match loop becomes readable only
       when its end and the next four vectors are buffered, and the exit waits for a full queue.
     - ``loops`` (a 64-vector body matched in its first pass)
   * - R13
     - The modular tag filter rejects valid matches once a loop has run for 2^19 cycles.
     - Medium
     - The tag filter applies only in the first 64 cycles of a loop.
     - ``tags`` (a match later than 64 cycles after the start); the 600,000-cycle case is ``make bench-long``
   * - R14
     - Any constant period other than 128 places edges at the wrong real time with no flag.
     - Medium
     - The slot must advance by exactly one per vector, else overrun; the model checks edges in
       absolute time.
     - ``edges``
   * - R15
     - After a mid-body exit the loop record cannot tell where the post-loop vectors start.
     - Medium
     - The loop record holds the issued count of the first post-loop vector.
     - ``locate``
   * - R16
     - Link registers clocked at tap level sit 1.0 ns or more from the flip-flops at 4.0 ns,
       against the 0.6 ns core skew limit.
     - Medium
     - Subtrees held to 0.9 ns at ss, link registers clocked 0.4 to 0.5 ns after the taps and
       counted in the core skew.
     - Skew figures after the clock tree; run 09: the site's own tree is 1.9 to 2.1 ns deep at
       ss, not 0.9 ns, so core skew is 1.92 ns (not met); site port skew 83 ps
   * - R17
     - The pattern link's port registers, clocked at tap level, stand about 2 ns before every
       other core flip-flop, which is clocked at tap plus the 1.9 to 2.1 ns site tree; the core
       skew is then about 2 ns at ss against 0.6 ns.
     - High
     - Every top core register, the link registers included, is padded below its tap to the
       site registers' depth. The sites' clock pins, which lead their registers by the insertion
       that the site's timing view carries, are listed as clocked apart for the sign-off's port
       register check.
     - The core skew script over every core flip-flop at ss and ff, and the sign-off's clocks
       check, on the routed top (run 12)
   * - R18
     - Each leaf drives its site tap and its quarter's top taps, whose runs reach 340 to 1,300 um,
       so leaf 3 (with the receiver column) arrives about 185 ps after leaf 0 and the site clock
       pin sees about 0.48 ns of slew at tt.
     - High
     - Every leaf ends in buffers of one type: one north of its site's clock pin and one at the
       end of each top tap's drawn run. Sinks north of the core band join the core band's tap, so
       that each leaf carries at most three runs, and the leaf loads are balanced with met5 stubs.
     - The tap-spread script at ss and ff, extracted, and the sign-off's clock slew at tt (run 12)
   * - R19
     - The plan's 1.8 ns from the port to the taps is below what the kit's buffers give over the
       drawn spans (2.3 ns, and 2.8 to 3.2 ns with the tap runs).
     - Medium
     - The clock budget is derived again from the kit's Liberty tables and the site's measured
       tree: one trunk stage, a root, two level-1 nodes and four leaves of ``clkbuf_16``.
     - The insertion script at ss and ff on the routed top (run 12)
   * - R20
     - The locked site outline of 555,000 um2 holds 52% only up to 284,300 um2 of cells, while the
       frozen site already places about 284,400 um2.
     - Medium
     - The site is sized for 280,000 um2 of placed cells at 52% (738.76 x 739.84 um), within the
       locked range of 525,000 to 580,000 um2; the top widens to 3,456.76 um.
     - The utilization script on the final site, within two points of 52%, and the sign-off goal
       on die_area_um2 at both levels (run 11)
   * - R21
     - Eight timing sets are below the planned 16.
     - Medium
     - The top is built with the planned 16 sets, 13,567 cells after synthesis against the
       planned 11,000 and the locked limit of 22,000.
     - ``tsets``
