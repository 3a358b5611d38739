.. ----------------------------------------------------------------------------
.. 02_top_first_synthesis.rst: top-level cell count and TIMING_SETS
.. ----------------------------------------------------------------------------

===========================================================
Run 02: top level, first synthesis and the timing-set count
===========================================================

The top level was synthesized by ``make top`` with ``mstg_site`` and the SRAMs as black boxes,
first with ``TIMING_SETS`` at its planned 16 and then at 8. The count sets ``TIMING_SETS``: the
value within 8 to 24 whose top level comes nearest 11,000 cells is chosen, without padding or
cutting function.

The counts are listed below. A set costs about 150 cells (13,067 less 11,879 over 8 sets), so each
step of ``TIMING_SETS`` above 8 moves the count further from 11,000.

=============  ===============  =========================================================
TIMING_SETS    Top cells        Note
=============  ===============  =========================================================
16             12,851           first flow synthesis, earlier playback RTL
16             13,067           flow synthesis with the final playback RTL
8              11,879           the same RTL; chosen value
8              11,925           site interfaces keep their configuration registers (run 05)
=============  ===============  =========================================================

Even at 8 sets the top lies about 900 cells above the plan, so 8 is the value nearest
11,000. The excess is in the fail merge (about 3,800 cells against 2,000 planned: eight 32-bit
counters and 576 FIFO flip-flops with reset) and the playback path (about 4,400 against
3,600). The four broadcast repeater banks stay distinct in the netlist (136 registers each,
none shared), as the flow's synthesis report checks.

Placement of the top at 16 sets, at ss_100C_1v60 with ideal clocks, gave a setup WNS of +0.041
ns (register read data into ``response_rdata``, 25 levels) and hold WNS +0.194 ns. The flow had
overridden the parameter to 16; the override was removed, so the flow now builds the RTL's 8.
