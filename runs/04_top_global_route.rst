.. ----------------------------------------------------------------------------
.. 04_top_global_route.rst: first global route of the top floorplan
.. ----------------------------------------------------------------------------

==========================================
Run 04: top level, first global route (R7)
==========================================

The placed top (``TIMING_SETS`` at 16, the four sites from the site's placed abstract, the six
SRAMs placed by script) was routed globally by ``make top`` with layer adjustments of 0.45,
0.35 and 0.1 on met1, met2 and met3 to met5, and routing allowed to finish with congestion. The
run took 44 minutes.

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   met1      334264   194788     58.27%        11 /  2 / 33092
   met2      361131   209658     58.06%         1 /  9 / 28579
   met3      373610   157881     42.26%        10 /  1 / 10662
   met4      249134    71567     28.73%         1 /  7 / 8117
   met5       42639    10027     23.52%         2 /  1 / 505
   Total    1360778   643921     47.32%        25 / 20 / 80955

The flow's own count put 221 congested gcells in the seven macro channels and the rest
elsewhere (the report stops at 20,000 gcells), and setup WNS at global route fell to -9.965 ns
from +0.070 ns at placement, so the congestion is not confined to the channels and R7 is not
yet met.

The placement picture of that run showed the cause. The placer packed all
top logic into one block in the core band between x = 1,100 and 1,900 um: the pattern
receiver is not in its column east of the site row, where the link pins are, the per-site
interfaces and repeaters are not in the boundary strip above their sites, and the
pattern-buffer write pipeline is not in the north strip. Every path from that block to the
link pins, the site ports and the macros then crosses the die, over the sites where only met5
is free. The fix is to hold each unit to its band of the plan with placement regions (receiver
column, boundary strip over each site, north strip), which the next floorplan run adds. The
count of 221 congested gcells in the channels is the figure that R7 tracks.
