.. ----------------------------------------------------------------------------
.. 06_top_centre_fence.rst: a fence for the sequencer and timing sets, withdrawn
.. ----------------------------------------------------------------------------

=====================================================
Run 06: top level, centre fence for the sequencer
=====================================================

Run 05 left 52 nets detoured under the log macros, where the timing-set table had settled. This
run added a seventh fence, 440 x 240 um at the centre of the core band, for the timing-set
table, the central broadcast register and the sequencer (3,184 cells), with the flow of run 05
otherwise unchanged.

Placement gave a setup WNS of -0.020 ns (TNS -0.020 ns, hold +0.189 ns with ideal clocks), within
the trial's 0.6 ns. Global route did not converge: after 21 of its extra iterations, at about a
minute each, overflow was still being removed, against 2.4 minutes for the whole route of run 05.
The placement picture showed why: the flow moves each fence's cells in from where global
placement left them, keeping their relative places, and for this fence that mapping packed the
cells into two triangles in half of its box, far denser than the rest of the band.

The run was stopped and the fence withdrawn; the flow is that of run 05. A fence of this size
needs the cells placed inside it by the placer rather than mapped in, which the global placer's
handling of regions (GPL-0307) does not allow yet; a register stage on the register file's read
path, which forms the worst detoured path, is the other way and needs an RTL change with its
reason from run 05.
