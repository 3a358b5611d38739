.. ----------------------------------------------------------------------------
.. 01_site_first_placement.rst: first synthesis and placement of the site
.. ----------------------------------------------------------------------------

===========================================
Run 01: site, first synthesis and placement
===========================================

The site RTL was synthesized by ``make site`` and taken through floorplan, power grid, global
and detailed placement with scan flops swapped in, then timed at ss_100C_1v60 with ideal clocks,
5% derates and 360 ps of setup uncertainty.

Synthesis gave 18,897 cells against the plan's 16,000. The difference is in the delay lines:
the expect line holds 4 bits per channel for 19 stages (1,216 flip-flops) and the window, log
and tag line 23 bits for 21 stages (483 flip-flops), where the plan's estimate counted about
half. The outline was sized at 52% of the synthesized cell area, 599.84 x 641.92 um, which keeps
the site inside its 600 um slot of the top's site row.

The figures are listed below.

=============================  ==============
Figure                         Value
=============================  ==============
Standard cells, synthesis      18,897
Synthesized utilization        51.8%
With scan flops and taps       62.8%
Placed utilization             66.6%
Setup WNS, func, ss            -0.116 ns
Setup TNS, func, ss            -0.201 ns
Setup WNS, shift, ss           +28.879 ns
Hold WNS, ideal clocks         +0.527 ns
=============================  ==============

The worst paths start at the ``rst_n`` port (6.0 ns input budget) and fan out to about 5,100
flip-flops and 16 clock-gate enables, so the reset tree uses the rest of the period:

.. code-block:: text

      slack  lvl  startpoint  endpoint
     -0.116    9  rst_n       g_column[13].u_column.carry_fire[2]_reg/D
     -0.068    9  rst_n       g_column[13].u_column.own_code[7]_reg/D
     -0.017    9  rst_n       g_column[2].u_column.carry_fire[2]_reg/D

The miss is within the 0.6 ns that the trial netlist allows. Setup repair was then added to the
placement stage (``repair_timing`` after ``repair_design``), which buffers the reset tree and gave
WNS +0.420 ns and TNS 0 at the same corner, the worst path still from ``rst_n``. Registering
``rst_n`` at the north edge would free about 5 ns at the cost of one cycle of reset latency; it is
left for the clock-tree phase, where the reset tree is built anyway. Hold was not judged with a
clock tree.
