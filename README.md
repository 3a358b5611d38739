# Apapane-MSTG

Apapane-MSTG is the timing ASIC of a parallel-test pin card, in sky130hd. One pattern stream is
played from a 1,024-vector on-chip buffer and broadcast, one vector per 12.0 ns core cycle, to
four identical site partitions. Each site turns the vector and its timing set into 48 edge codes
a cycle for its 16 channels, checks the comparator returns, and reports matches and fails to the
top level, which runs the loop sequencer, the timing-set table, the fail log and a register
port. The site (`mstg_site`) is hardened once and placed four times in the top (`mstg_top`).

![Site layout](doc/images/mstg_site_final.png)

The picture shows the signed-off site of run 33 (record 'Run 33: the site's port buffers at its
pins'), drawn from its final database as `make pictures` draws it: each channel's column,
coloured by unit, stands above its slice of the south edge, and the broadcast, accumulator,
configuration and match logic take the band along the north edge.
doc/images/mstg_top_final.png shows the signed-off top of run 35 (record 'Run 35: the top's last
misses mended on its routed wires'); the timing-set table is the block right of the centre of
the core band.

Release 1.0 (tag v1.0, doc/release.rst) was made from run 24's top, which was not signed off. The
top's RTL has five mended faults at its ports and registers and the planned 16 timing sets
(commit 4c2c7cb), and registered timing-set selects and loads (commit 61cb3a9). The top on that
RTL is signed off on run 35, on run 33's site: its `signoff run` ends **SIGNOFF PASS** with
30 checks, with setup at +0.416 ns at ss and hold at +0.096 ns at ff, and no row of the top
in signoff/pending; the project's own checks pass on it. The site is signed off on run 33
(record 'Run 33: the site's port buffers at its pins'): SIGNOFF PASS with 28 checks (+0.314 ns
at ss, +0.057 ns at ff, 25.489 mW) on the 738.76 x 739.84 um outline at 52.8% utilization by the
sign-off command; run again on the same database in run 35's session, it ends SIGNOFF PASS with
29 checks, its recorded figures unchanged.

The top's final database is written after three stages on its closing round's wires, none of
which routes the top again as a whole: the antenna stage (flow/antenna_eco.tcl: diodes in free
sites under each net's own wires, joined by via stacks), the mend stage (flow/mend_eco.tcl:
stronger buffers in place for nets over the slew limit, the least input capacitance at a macro
output over its limit, a clock buffer ahead of each clock gate whose flops arrive too early for
the skew target, a buffer of its own for each gate pin that the diodes could not bring under
the antenna ratio, and only the changed nets and those that carry the antenna stage's diodes
routed again) and the antenna stage once more.

Sign-off's antenna check sees a macro only through its LEF, and OpenROAD reads neither a pin's
inner metal (ANTENNAPARTIALMETALSIDEAREA) nor the layer on which its diffusion joins, so the
metal inside the site and the SRAMs is judged by the project's own check on the GDS (`make
antenna-gds-top`, KLayout). It passes the run 33 site and run 35's top (0 nets over the limit on
any layer). `make antenna-tool-probe` shows the tool's reading on a two-pin case; the item stays
as a 'tool:' row in signoff/pending.

Two repairs of a closing round's final wires are trials outside the build and CI that no layout
uses: flow/final_eco.tcl (every other net held; it runs at commit 7cde5e8, `make
build/mstg_top/8_fix.odb`) and flow/electrical_eco.tcl (a buffer at each overloaded driver; it
runs at commit 03af2f0, `make build/mstg_top/8_electrical.odb`).

## Targets and measured results

Each figure names the run that gave it (runs/index.rst). Bench, mutant and coverage figures were
repeated by `make ci` on a clean checkout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Edge placements per cycle | 192 | 192 | 03, bench `workload` |
| Vector to edge code | at most 6 cycles, equal at all sites | 5 cycles | 03, every bench run |
| Match to post-loop vector | at most 8 cycles | 8 cycles | 03, bench `loops` |
| Coverage, both levels | 90% of lines and branches | site 100% and 98.9%, top 100% and 99.54% | CI |
| Mutants, site | 26 of 30, 14 of 20 | 30 of 30, 15 of 20 | CI |
| Mutants, top | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 (4 proved equivalent) | CI |
| Timing sets | planned 16, accepted 8 to 24 | 16, in the RTL and in the signed-off top | 35 |
| Site sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (29, its figures equal, run again in run 35's session) | 33 |
| Site setup and hold, sign-off (ss and ff, extracted, 5% OCV) | 0 | +0.314 ns, +0.057 ns | 33 |
| Site DRC, LVS, antennas, router markers | clean | clean; antennas on the GDS clean (`make antenna-gds-site`) | 33 |
| Site clock slew (tt), port skew | 150 ps, 300 ps | 149.37 ps, 126 ps at ss | 33 |
| Site IR drop | 1.0% | 0.012% | 33 |
| Site outline | 525,000 to 580,000 um2 | 738.76 x 739.84 um, 546,564 um2 | 19 |
| Site utilization | 52% placed, within 2 points | 52.8% by the sign-off command (275,323 um2 of cells with the input diodes) | 33 |
| Hold buffers | 8% of cell area (both levels) | 0.28% of the assembled area | 35 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | 35 |
| Top setup, sign-off (ss) | 0 | +0.416 ns | 35 |
| Top hold, sign-off | 0 | +0.096 ns (ff) | 35 |
| Top port skew, clock slew (sign-off) | 500 ps, 150 ps | 0.094 ns (core_clk, ss), 121.69 ps at tt | 35 |
| Top IR drop | 2.0% | 1.20% (VDD), 1.06% (VSS) | 35 |
| Top outline | at most 7,000,000 um2 | 3,456.76 x 2,010.08 um, 6,948,364 um2 | 20 |
| Top-to-site and site-to-top hold, flat (ff) | met under OCV | +0.215 ns worst boundary group (u_site2, top to site) | 35 |
| Flat timing, whole design | met | setup +0.314 ns at ss (inside a site), hold +0.096 ns at ff | 35 |
| Tap-to-tap spread | 100 ps, extracted, ss and ff | 0.069 ns at ss, 0.035 ns at ff (13 taps) | 35 |
| Insertion to any flop | 6.0 ns | 5.462 ns at ss, 2.030 ns at ff | 35 |
| Skew across the core domain | 0.6 ns | 0.596 ns at ss over 26,489 flops, 0.243 ns at ff | 35 |
| H-tree nets on met4 and met5 | every net | 11 of 11 (`make check-htree`) | 35 |
| Scan shift, both levels | every chain flushed | top 21 chains, site 4 chains, each flushed (`make scan-sim`) | 35 |
| Top DRC, LVS, antennas | clean | clean; antennas on the GDS clean (`make antenna-gds-top`, 0 nets) | 35 |
| Top electrical | no pin over its limits | 0 pins over; worst slew 1.223 ns at ss, worst capacitance 27.32 fF of 27.56 fF (log macro dout0[2]) | 35 |

## Known misses and open items

Every miss stands in signoff/pending with its figure; the top has none there. Open items and
weaknesses:

- The top passes with thin margins in two places: the log macro output `dout0[2]` drives
  27.32 fF of its 27.56 fF limit at ss (sign-off), and the flat skew of the core clock is
  0.596 ns of 0.6 ns at ss (`make targets`), from a flop of the sequencer's queue that the mend
  stage's clock buffers on its neighbours' gates moved earlier (run 35).
- In every run of the mend stage the router stopped once on a pin without an access point
  (`u_playback.u_pbuf.write_addr[1]_reg/RESET_B`, DRT-1231) on a net that the stage had not
  changed; the stage's second session, with that net routed again, routed clean. The cause in
  the router was not found.
- The router, given the antenna stage's via stacks as wires of a net that it touched, dropped
  six of them and left their diodes open with no marker (run 35, second version); the mend
  stage therefore routes every net with such diodes again as a whole. Only sign-off's routing
  and LVS checks showed that open.
- An ABORT that drops a START still held for the previous pattern's results is stated in the
  interface specification but not tested: a START is held for at most about 40 core cycles,
  shorter than the two register writes that the bench needs to send START and then ABORT.
- Four surviving top mutants (21, 104, 109 and 113: reset values and one ABORT address constant)
  were read as equivalent at the ports, and none was shown so in simulation.
- The register read-back paths, which the access FSM gives three cycles (SELECT, LOOKUP and
  EXECUTE), carry a multicycle of two, held by two assertions in the register file that `make
  access-bad` shows failing.

## RTL freeze

The RTL is frozen at this commit. Later RTL changes need a reason from a report, a review or a
failing test. The last changes came from the layout: the register file's lookup cycle for the
registered timing-set read-back (run 05 path), the site's per-column copies of its time base and
compare latency, and the site's registered reset (run 07). After freeze, the fail log's read data
is selected and registered beside the log macros (one cycle more per log read), from the run 10
read-back report, and the register file carries two assertions that hold its access registers
stable for the read-back multicycle (run 14); bench, mutants and coverage passed again on both. The
fail merge registers its issued count's upper bits less one beside the count, so that no decrement
follows the tag compare into the log's write data (run 22's one setup miss, -0.043 ns), with an
assertion that holds the register to the count (run 23); bench, mutants and coverage passed on the
top and the site's sign-off on its unchanged layout. The fail counts, the fail FIFOs' drop counts
and the log's drop count are kept in bytes with registered carries between them (`mstg_counter`),
so that a count's enable passes through one byte's carry chain (run 23's setup misses, the log's
drop count behind its full compare, 20 levels), with an assertion on each carry flag; the bench
counts past 512 fails and 65,536 drops at each site for it (run 24). Commit 4c2c7cb mends five
faults that bench cases with input allowed by the interface specification showed: a LOG_HIGH read
after a LOG_LOW read of an empty log now returns 0, a START waits for the previous pattern's
results so that they keep their counts, an ABORT that meets the HALT sets DONE, the fail-limit
masks clear only on a START that is taken, and the core reset reaches the register port only
through its acknowledge synchronizer. It also sets the planned 16 timing sets. Each mend has a
bench check that fails on the RTL before it (commit ac902af). Commit 61cb3a9 gives each timing
set a registered select and a registered load, with one more core cycle (SELECT) in each register
access, from run 30's setup misses in the table. The core reset's minimum length is 8 core_clk
cycles (commit 7d4b11e, no RTL change), so that an access that the port acknowledges as the reset
begins is not performed again after it; the bench sweeps a reset of that length across a write's
acknowledge. The measured areas and the outlines they give are listed below.

| Level | Synthesized cell area | Placed cell area | Outline |
|---|---|---|---|
| `mstg_site` | 201,565 um2 (19,314 cells) | 275,020 um2, 52.7% (run 19) | 738.76 x 739.84 um at 52% placement utilization |
| `mstg_top` | 190,249 um2 (13,509 cells with 16 timing sets, run 31) | 426,504 um2, 61.2% of the core with blocks and SRAMs (run 30) | 3,456.76 x 2,010.08 um: bands of 20, 740, 240, 500, 417 and 80 um |

The design is described in doc/spec.rst (function, formats, latency, floorplan, clocking),
doc/interface.rst (ports, registers, resets) and doc/design_review.rst (review findings).

## Tools

The flow needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the sky130A kit
with its SRAM macros in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage at both levels, the site through placement with its placed views, early sign-off of both levels, pin-order and floorplan checks, and the two rejection checks marked below |
| `make site`, `make top` | each level to GDS with its final timing; the site also writes its LEF and per-corner Liberty views |
| `make signoff` | both levels to GDS, `signoff run` on each (`SIGNOFF_ARGS=--record` records them), then the scan shift simulation, the four-state reset check, the target scripts and the site budgets at the four placements, each with its faulty-input check |
| `make scan-sim`, `make xcheck`, `make targets` | the project's own checks alone, and `*-bad` the same on faulty inputs |
| `make power-sources`, `make check-power-sources` | the top's supply feed points for sign-off, written or compared |
| `make bench-long` | the bench run past 2^20 vectors, outside CI |
| `make pictures` | the layout pictures in doc/images |
| `make check-htree`, `make check-htree-bad` | the H-tree nets held to met4 and met5 in the top's final DEF, and the same check seen to fail with the trunk on met3 |
| `make site-budgets`, `make site-budgets-bad` | each site port group's flat arrival at the four placements against the site's SDC, scan groups in shift mode and the others in func mode, and the same check seen to fail on a slowed pin of u_site2 |
| `make access-bad` | the bench built on a register file that skips LOOKUP, which must stop on its access assertion |
| `make fail-reset-bad` | the bench built on a site interface whose fail capture keeps its value through a core reset, whose `core_reset` run must fail (in CI) |
| `make antenna-gds-site`, `make antenna-gds-top`, `make antenna-gds-bad` | antenna ratios on each level's GDS by the technology LEF's rules, with the metal inside the macros, and the same check seen to fail on drawn cases (in CI) |
| `make pin-joins-bad` | the layer on which each site pin's diode or driver joins it (read for the abstract), seen to come out above the pin's layer on a DEF copy whose input wires were moved up |
| `make handoff` | the hand-off views of both levels in build/handoff |
| `make check-handoff`, `make check-handoff-bad` | the views read back, and the same check seen to fail on a damaged copy |

## Hand-off views

`make handoff` collects the views of both levels into build/handoff from the final databases and
the build outputs, and `make check-handoff` reads every view back with the tool that uses it.
The SDC files source the sign-off command's helper at /opt/signoff/sdc.tcl, so they are read where
that command is installed. The integration notes are in doc/integration.rst.

| Folder | Level | Content |
|---|---|---|
| abstract | `mstg_site` | LEF with the signal and supply pins, antenna gate and diffusion areas, and obstructions on met1 to met4 that leave an opening at each met2 pin |
| netlist | both | final Verilog with the scan chains, plain and with supply pins (`_pg`) |
| timing | `mstg_site` | Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 |
| parasitics | both | SPEF of the final layout at the same three corners |
| constraints | both | sign-off SDC of the func and shift modes, with the shared file that they source |
| layout | `mstg_top` | assembled GDS with the four sites and the SRAMs merged |
| budgets | `mstg_site` | port budget of each port group, and the register clock arrival from the clock pin at each corner |
| clock | `mstg_top` | H-tree scripts and the tap report of the top's clock-tree stage |
| flat_timing | both | flat timing, boundary and clock-target reports at ss and ff |

`make handoff` was run on the site database of run 33 and the top database of run 35, and `make
check-handoff` passes 38 checks on the 9 views; `make check-handoff-bad` rejects the damaged
abstract and parasitics. Release 1.0 was made from the views of run 24's top, with the design not
signed off (doc/release.rst).
