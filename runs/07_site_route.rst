.. ----------------------------------------------------------------------------
.. 07_site_route.rst: site through the clock tree and routing
.. ----------------------------------------------------------------------------

===================================================
Run 07: site partition, clock tree and routing
===================================================

This run took the site from its placed netlist through scan stitching, the clock tree, global
and detailed routing to GDS and its timing views (``make site``). Five attempts were needed
before global routing was clean; each was judged at global route.

7.1 Core utilization
====================

The first attempt kept the plan's outline (599.84 x 641.92 um, 52% of synthesized area). After
scan stitching, repair and the clock tree the core was 73.1% full, global routing needed 31 extra
iterations, and the incremental route after repair stopped with GRT-0232 (congestion too high).
Setup after global route was -3.1 ns. The site was widened to 640 um and sized at 46% of its
synthesized area (639.86 x 699.04 um), and the top's site pitch went from 620 to 660 um.

7.2 Merged registers
====================

The worst path after global route started at a register named ``g_column[0].u_column.time_fine``:
synthesis had merged the accumulator's time base into one register that drove all 48 edge adders
across the site through six buffers.

.. code-block:: text

   Startpoint: g_column[0].u_column.time_fine[1]_reg
   Endpoint: g_column[11].u_column.own_code[23]_reg
        1    0.047    0.688    1.155    3.700 ^ g_column[0].u_column.time_fine[1]_reg/Q
       24    0.243    0.429    0.615    6.813 ^ gain1331/X (sky130_fd_sc_hd__buf_12)
        2    0.102    3.274    2.595   15.060 ^ _17136_/Y (sky130_fd_sc_hd__a21oi_1)
                                       -3.326   slack (VIOLATED)

The accumulator now gives each column its own kept copy of ``time_valid`` and ``time_fine``, and
the configuration block each column its own copy of CMP_LATENCY, which had the same form.

7.3 Columns
===========

On the larger outline global routing overflowed again (total 435, then 1,089), all in the middle
of the site. The placement picture showed why: each channel's column had settled as a blob far
from its pin slice, so deskew, offset and edge-code nets of many columns crossed each other. The
columns are now fenced above their slices for global placement (16 exclusive regions, 3 um lanes,
a 16 um strip over the south pins) and the fences are released before repair. With the columns
in place the congestion moved to vertical tracks inside the columns (607 of 843 congested gcells),
and the met1 and met2 adjustments were lowered from 0.45 and 0.35 to 0.3 and 0.2. The tree's
non-default rules were then taken off, since the incremental route after repair stopped on a
clock net with GRT-0183 (heap underflow).

7.4 Reset
=========

With routing clean, the worst paths all started at ``rst_n``: from its 6 ns port budget to every
register of the site, -1.67 ns after global route. The site now registers ``rst_n`` at its north
edge, one cycle before its logic, which the interface specification states.

7.5 Results
===========

The attempts are listed below. Setup and hold are the worst at ss and ff with global-route
parasitics, after repair.

=============================  ==========  ==========  ==========  ===========  ==========
Figure                         52 %        46 %        Columns     Adjustments  Reset
=============================  ==========  ==========  ==========  ===========  ==========
Utilization after the tree     73.1 %      65.0 %      65.0 %      65.0 %       65.1 %
Global route overflow          stopped     435         1,089       0            0
Setup WNS, ss                  -3.1 ns     --          --          -1.669 ns    +0.053 ns
Hold WNS, ff                   --          --          --          +0.053 ns    +0.056 ns
=============================  ==========  ==========  ==========  ===========  ==========

The overflow of the 46 % and columns attempts is from global routes with five congestion
iterations, run to find where the overflow lay; the flow's own routes of those attempts were
stopped.

7.6 Detailed route
==================

The first detailed route went down to 59 markers after 14 rounds, the last four at about four
minutes each on one region in the middle columns, and then stopped in antenna repair: with the
filler cells in place the diodes found no room (DPL-0036), and the database was lost. Antennas are
now repaired at global route only, and the router stops after ten rounds. That route left 244
markers (met1 and met2 spacing and shorts, at x = 210 to 460 um and y = 230 to 440 um) and 40
antenna nets. The flow's own extraction then gave setup -0.017 ns at ss and hold +0.030 ns at ff
in functional mode. Sign-off of this layout is run 08.

Not done here: the markers were not cleared by an ECO, and the hotspot's cause (the columns'
vertical crossing or the clock tree's leaf buffers) was not traced.
