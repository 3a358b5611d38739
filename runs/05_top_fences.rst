.. ----------------------------------------------------------------------------
.. 05_top_fences.rst: top level with unit fences and a taller boundary strip
.. ----------------------------------------------------------------------------

==========================================================
Run 05: top level, unit fences and the boundary strip (R7)
==========================================================

Run 04 traced the top's congestion to the top logic packed in the centre of the core band. Two
full placement and global-route runs of ``make top`` followed, at ``TIMING_SETS`` = 8 with the
site interfaces' configuration registers kept apart.

Run 1 added exclusive fences for the pattern receiver (its column east of the site row), each
site interface with its repeater bank (the boundary strip above its site) and the pattern-buffer
write pipeline (the north strip), and raised the boundary strip from 80 to 160 um. The global
placer diverges on small fences (GPL-0307, since it charges each fence with the row-free area of
the whole core), so the fences are lifted while the free cells are placed around temporary
blockages, and the fenced cells are then moved in and legalized. Overflow fell to 9,514, with 83
congested gcells in the channels. What remained was routes forced over site 1, the log macros and
pattern macro 0: on the run-1 placement 600 to 830 nets cross x = 700 to 1,300 um south of the
pattern row, where the log macros leave the strip about 700 horizontal tracks. Run 2 raised the
strip to 240 um and moved the receiver fence to the top of its column, where its buffers no
longer crowd the I/O strip above site 3.

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   met1      416153   153660     36.92%         1 /  0 / 6
   met2      445294   144208     32.38%         0 /  1 / 3
   met3      461934   128692     27.86%         1 /  0 / 3
   met4      307383    34398     11.19%         0 /  0 / 0
   met5       53335     8895     16.68%         0 /  0 / 0
   Total    1684099   469853     27.90%         2 /  1 / 12

The results before and after are listed below.

=================================  ============  ============  ============
Figure                             Run 04        Run 1         Run 2
=================================  ============  ============  ============
Boundary strip                     80 um         160 um        240 um
Total overflow                     31,881        9,514         12
Congested gcells in the channels   282           83            0
Setup WNS at placement             +0.070 ns     +0.064 ns     +0.093 ns
Setup WNS after global route       -9.9 ns       -11.35 ns     -20.23 ns
Global route time                  22.5 min      13.6 min      2.4 min
=================================  ============  ============  ============

R7 is met: no macro channel overflows. Timing after global route is not: the router cleared the
last congestion at the west end with 52 long detours, all between pins at x = 100 to 1,100 um and
y = 720 to 910 um under the log macros, where the timing-set table (about 860 cells) settled
between the register file and the log port. The worst path runs from the register file's address
register through the read multiplexer into ``response_rdata``; one 300 um two-pin net was routed
over about 3.4 mm. Run 06 tried a fence for the timing-set table and the sequencer at the centre
of the core band. The placed top's own floorplan check still fails ``macros:side_pins`` (the west
pattern-buffer macro has pins on both sides, and the plan puts it flush with the core's west
edge) and ``channels:logic`` (9 tie and buffer cells legalized into halos and the mouth of the
log-macro channel).
