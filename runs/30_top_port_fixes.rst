.. ----------------------------------------------------------------------------
.. 30_top_port_fixes.rst: the top rebuilt on the mended ports and 16 timing sets
.. ----------------------------------------------------------------------------

=====================================================================
Run 30: the top rebuilt on the mended ports and registers, 16 sets
=====================================================================

Five faults at the top's ports and registers were found with input that the interface
specification allows, and the top was built with 8 timing sets against the planned 16. Both are
RTL changes to the laid-out top, so the top is built again from synthesis on them. The site is
unchanged and was built again from its committed files, since the build folder started empty.

30.1 Changes
============

RTL (commit 4c2c7cb):

- **Fail log.** A LOG_HIGH read that follows a LOG_LOW read of an empty log returns 0 and removes
  nothing. Before, a record logged between the two reads was removed with its high word only,
  and the host held a record of count 0.
- **START.** The sequencer takes a START once no vector has been issued for 31 cycles and every
  site's fail FIFO is empty. Before, START cleared the issued count while the previous
  pattern's last results were still in the compare path, and they were restored against a count
  near 0 (0xFFF000A7 for 167). STATUS reads RUNNING 1, DONE 0 and ISSUED 0 from the write. An
  assertion (``a_results_within_drain``) holds every M4 result within the drain count.
- **ABORT at the HALT.** An ABORT in the cycle that issues the HALT sets DONE, since the HALT is
  issued and counted.
- **Fail-limit masks** clear on the START that the sequencer takes. Before, the raw CONTROL bit
  cleared them during a running pattern or together with ABORT.
- **Register port.** The acknowledge synchronizer has no reset and follows the core's acknowledge
  level. Before, the core reset cleared it asynchronously, so ``complete`` could change between
  reg_clk edges under 35 registers that only the register reset clears.
- ``TIMING_SETS`` is 16 (synthesis: 13,567 cells and 190,080 um2, against 12,136 cells and
  170,690 um2 with 8 sets in run 24).

Bench (commit ac902af): checks for each fault, which fail on the RTL before the change (log_poll,
start_after_done, abort_at_halt, start_while_running, core_reset_port), and two more that kill
mutants 14 and 96. The sign-off command's bench, coverage and mutant checks (``--only``, run outside
CI) gave bench 16 of 16, 100% of lines and 99.54% of branches, and mutants 29 of 30 and 17 of 20.

30.2 The site
=============

``make THREADS=8 site`` on the committed files rebuilt the site from synthesis. Its final
timing reads setup +0.159 ns at ss and hold +0.050 ns at ff, as in run 29, and its final database
holds 284,460 um2 of standard cells with taps, 52.83% of the core (248,404 um2 and 46.13% at
global placement). The sign-off command was not run on it again.

30.3 The top
============

``make THREADS=10 top`` ran from synthesis. The placement read setup +0.082 ns at ss (the
loop record's valid flag into the post-loop queue's fill address, 21 levels). The global route
had no overflow, with setup -0.148 ns at ss and hold +0.101 ns at ff. The first detailed route left
28 markers and 760 nets over the antenna ratio (run 29's build of the same flow on 8 sets: 696).
The rounds so far are listed below (setup at ss on the round's input, markers and antenna nets
on its output).

=====  ==============  =======  ============
Round  Setup in (ns)   Markers  Antenna nets
=====  ==============  =======  ============
1      -0.588          3        225
2      -0.522          0        129
3      -0.994          4        68
4      -1.088          12       46
5      -0.530          1        48
6      -1.404          --       --
=====  ==============  =======  ============

The build was in its sixth round when this record was written, and rounds 7 to 10, the clock
stage and the closing round were still to run. The top has not been through the sign-off command,
the project's clock and flat-timing checks or ``make handoff`` on the new RTL. Until it has, the
top's last sign-off, run 28's, is of the RTL before commit 4c2c7cb, with 8 timing sets.
