.. ----------------------------------------------------------------------------
.. 03_bench_and_mutants.rst: testbench on the RTL, and mutants at both levels
.. ----------------------------------------------------------------------------

============================================
Run 03: testbench and mutants at both levels
============================================

The twelve runs of the top-level testbench were run by ``signoff run CONFIG --only
lock,design,bench`` on ``mstg_top`` and on ``mstg_site`` (tested where it stands, as
``mstg_tb.dut.u_site0`` to ``u_site3``), then ``--only mutants``.

The first bench run failed two runs on design faults. ``tsets`` and ``registers`` expected 16
timing sets while the RTL had 8 (the specification still said 16; it was brought to the chosen
value), and ``registers`` found ISSUED one short after an ABORT that met an issue:

.. code-block:: text

   registers: ISSUED: expected 0x7b, seen 0x7a (123 vectors reached the pins)

The sequencer now counts the vector issued in the ABORT cycle. All twelve runs then passed at
both levels, in about 20 s of build and run, with ``FIGURE edges_per_cycle 192.00`` from the
workload (192 edge codes checked against the model in every cycle of the sustained window,
with 112 fire flags a cycle on average, since no code enables all three edges of a channel).

The first mutant run of the top caught 23 of 30 in the draw over all modules, under the bar of
26. The survivors were deskew writes that never land, the slot check of one site, and array
index constants of the carry and coarse flags in single columns. The bench then gained
full-range deskew at every channel and edge of every site with read-back, illegal periods
checked at every site, and the fail merge filling the log from four failing sites.

The results before and after are listed below.

=========  ===========  ==========  ==========
Level      Draw         Before      After
=========  ===========  ==========  ==========
mstg_top   all          23 of 30    28 of 30
mstg_top   control      15 of 20    15 of 20
mstg_site  all          26 of 30    30 of 30
mstg_site  control      14 of 20    15 of 20
=========  ===========  ==========  ==========

The remaining survivors were each traced to a change that no port shows: reset values of
registers that are overwritten before the sites leave reset (a repeater, the SRAM read flag, the
expect and tag delay lines, the site enable register), ``res_valid``, which the top uses only
together with ``match``, the address after ABORT, which no read uses before START reloads it,
and three timing details of the fail merge and configuration read whose exact cycle the
specification leaves open. They stay listed as survivors; none was removed by a design change.

A later draw of the top (the RTL after freeze, as signed off in run 26) left one survivor outside
these groups: the register port's acknowledge synchronizer with its reset bypass stuck on, so
that it leaves reset with ``core_rst_n`` instead of two ``reg_clk`` edges later. The
``core_reset`` run now holds a read of ID over a core reset and releases the reset just after a
``reg_clk`` edge, with the next ``core_clk`` edge in each third of its period, and the monitor
fails any ``rp_ack`` that rises before the fifth ``reg_clk`` edge after the release. The mutant
failed it (acknowledges on edges 4, 4 and 5), the design passes (5, 5 and 5), and the sign-off's
mutation check then caught 29 of 30 of the top's mutants and 16 of 20 in its control logic.
The bench takes 8.8 s over the twelve runs; the run past 2^20 vectors (``+test=long``) passes
in 37 s outside CI.
