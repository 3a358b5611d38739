.. ----------------------------------------------------------------------------
.. 11_site_outline.rst: the site at 52 % placement utilization
.. ----------------------------------------------------------------------------

==============================================
Run 11: the site at 52 % placement utilization
==============================================

Runs 07 to 09 sized the site at 46% of its synthesized area, which placed it at 62.8 to 64.9% and
left router markers, antenna nets and slew pins. In this run the core is sized for the frozen
site's placed cell area at the specification's 52%, and the ECO stage runs in two rounds.

11.1 Outline
============

The core is sized for 280,000 um2 of placed cells at 52%, with the die's width on the met4 pitch.

========================  ====================  ====================
Figure                    Run 09                Run 11
========================  ====================  ====================
Die                       639.86 x 696.32 um    738.76 x 739.84 um
Die area                  445,547 um2           546,563 um2
Core                      634.42 x 690.88 um    733.24 x 734.40 um
Vernier pin step          1.380 um              1.747 um (1.38 and 1.84 um gaps)
Column fence density      62%                   55%
Placed utilization        61.5% (placement)     50.4% (placement), 52.2% (clock tree)
========================  ====================  ====================

The first build of the new outline (scripts of commit 31fd593) met setup at global route by
+0.113 ns with no congested gcell, and the detailed route ended with no marker and four antenna
nets, where run 09 ended with five markers and ten antenna nets.

11.2 First ECO
==============

The first ECO round began at +0.154 ns of setup and +0.046 ns of hold on the extracted layout.
It resized 103 cells and added 5 buffers for 129 slew and 6 capacitance violations, and 3 hold
buffers; the reroute of its 215 changed nets and one antenna round ended with one marker and two
antenna nets. Its final timing then missed setup by 0.112 ns on one path:

::

     1    0.082    1.917    1.633   10.279 v _15034_/Y (sky130_fd_sc_hd__nand3_1)
     1    0.031    1.008    1.513   11.793 ^ _15035_/Y (sky130_fd_sc_hd__a2111oi_4)
                                    13.628   data arrival time
                                    -0.112   slack (VIOLATED)

A ``nand3_1`` drove 82 fF after the reroute, which no repair saw, since each round repairs before
it routes. The ECO stage now runs in two rounds, the second on the first round's routed and
extracted database, and the final database comes from the second (commit 1247329).

11.3 Site tree
==============

The same build's timing view gave 1.699 to 2.187 ns of clock tree at ss. At the 5,334 flip-flops
the extracted arrival ran from 2.253 to 2.474 ns except one, ``u_broadcast.input_word[51]_reg``,
at 1.961 ns: the tree builder had left it on the branch net ``clknet_4_13__leaf_core_clk_regs``
beside 12 buffers of the next level. The site's clock stage now moves such a flip-flop to the
nearest buffer of that level; in this build it moved exactly that one (``FLW-0064``).
