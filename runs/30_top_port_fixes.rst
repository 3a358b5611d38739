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
The session that started the build ended in round 7; the next ``make THREADS=10 top`` went on from
round 7, since each stage's key is the content of its inputs. Setup and hold below are the flow's
at ss and ff on the round's input; markers and antenna nets are on its output.

=====  ==============  =============  =======  ============
Round  Setup in (ns)   Hold in (ns)   Markers  Antenna nets
=====  ==============  =============  =======  ============
1      -0.588          +0.010         3        225
2      -0.522          +0.084         0        129
3      -0.994          +0.093         4        68
4      -1.088          +0.069         12       46
5      -0.530          +0.059         1        48
6      -1.404          +0.067         19       38
7      -0.857          +0.069         6        51
8      -1.244          -0.079         14       29
9      -0.750          -0.033         96       24
10     -0.433          -0.068         26       60
close  -3.895          -0.174         9        51
=====  ==============  =============  =======  ============

Setup did not converge over the rounds. Each round's repair reached about 0 ns on its own
estimate (round 7: -0.006 ns) and the whole route that followed gave back 0.4 to 1.4 ns on the
same paths. Every path below -0.3 ns after round 7 starts at the register file's access offset
or at the playback's timing-set select and ends in the timing-set table, which holds twice the
registers with 16 sets.

**The clock stage.** Read on round 10, 5 registers of the timing-set table had 1.18 to 1.38 ns of
clock slew at ss, behind gate clones whose nets the route had detoured (``set_clk_clone15`` of
set 11: 0.281 pF for 3 loads about 100 um apart), and arrived at up to 7.230 ns. The stage took
them as registers that no padding moves, so its window became 6.650 to 7.230 ns and it put in 950
padding cells; the closing round read -4.177 ns on that input and was stopped. Commit e516a94
reads each unit without its registers over the slew limit, which the closing round's gate split
moves to a new clone (it split all three such gates). Run again, the stage's window was 5.459 to
6.039 ns (the latest units without padding, three of tap ``3_core``), with 88 cells added and 19
removed. The -3.895 ns on the closing round's input is a route detour of round 10 into
``u_bcast.central[102]`` (an a31oi_4 driving 0.384 pF with 4.2 ns of slew), which the round
buffered.

30.4 Sign-off
=============

``make signoff SIGNOFF_CORES=12 THREADS=8 SIGNOFF_ARGS=--record`` on the final databases
(runs/signoff.csv written by it):

- Site: SIGNOFF PASS, 28 checks, as run 29.
- Top: **SIGNOFF FAIL**, 24 checks passed; failed routing, DRC, LVS, slack and electrical; antenna
  open. Bench 16 of 16, coverage (100% of lines, 99.54% of branches) and mutants (29 of
  30, 17 of 20, 4 more proved equivalent by the command) pass on this RTL.

  - Slack: setup -2.497 ns at ss, 210 of 12,384 endpoints, -141.1 ns in all; access offset bit
    3 to the clock gate of set 13. Hold +0.047 ns. The failing endpoints: 127 clock-gate
    enables of the timing-set table, 29 timing-set read-back registers (``tset_rdata``), and 54
    registers of the broadcast's central word, from ``lrec_valid`` and the post-loop queue's
    drain index through the table's set select.
  - Electrical: 242 pins over the 1.5 ns slew limit at ss (worst 2.303 ns, 7 at tt), and one
    log macro output at 32.85 fF against 27.56 fF.
  - Routing, DRC, LVS: the closing round's 9 markers, all on met1 in the timing-set table: 3
    shorts (one to VSS, one to a leaf clock net), 4 spacing markers, 3 m1.2 errors.
  - Antenna: 51 nets over the ratio (run 28: 10).

- The project's own checks on the same extraction: flat setup -2.497 ns at ss (same paths),
  flat hold +0.047 ns at ff, boundary hold worst +0.224 ns (u_site1, site to top), tap spread
  0.050 ns at ss and 0.046 ns at ff, **insertion 6.466 ns at ss** (limit 6.0; a register of set
  0), **core skew 1.173 ns at ss** (limit 0.6; 0.398 ns at ff), hold buffers 0.65%, utilization
  52.8% (site) and 61.2% (top with macros), site budgets 160 checks, H-tree 11 of 11, scan shift
  21 chains, four-state reset check pass. Each faulty-input case was rejected.

``make pictures`` drew doc/images/mstg_top_final.png from this final. ``make handoff`` was not
run on it: the hand-off views in build/handoff stay of run 28's layout.

30.5 Reading
============

The timing-set table with 16 sets is the cause of every setup miss, the insertion and skew misses
and the router's last markers. Its registers sit below tap ``3_core``, whose first tree buffer
drives 0.517 pF at 0.774 ns of slew, so they are the design's latest (6.2 to 6.4 ns before the
clock stage); the write strobe and the set select fan out to 16 sets' gate clones spread over
about 500 x 150 um, from registers 4 long-wire buffers away; and the route detours nets in and
around the table (see 30.3). The layers of the detoured nets were not measured. The global route's -0.148 ns did not predict the routed
result. What was not tried: moving the per-set write decode into the table behind a register
(one more cycle for a timing-set write, which the register file's access sequence has), a second
lookup cycle for the read-back, a fence that keeps the table together beside its tap, and a
split of tap ``3_core``'s first buffer. Each changes the top's RTL or placement and needs a new
build from synthesis or placement.

30.6 Build keys
===============

A probe checkout made for the next run showed that a new checkout ran every extraction again,
since the SPEF rules go by the date of ``flow/extract.tcl``, and that each new SPEF differed from
the old one in its header's date alone, which changed the keys of every ECO round that reads it:
the whole chain from the first route would have run again. Commit aa414d6 writes a fixed date
into the header; two extractions of the site's first route then gave the same file. The SPEF
files in the build folder at this commit still carry their dates, so the next ``make`` there
runs every extraction and every ECO round of both levels once more.
