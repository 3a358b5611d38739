# Apapane-MSTG

Apapane-MSTG is the timing ASIC of a parallel-test pin card, in sky130hd. One pattern stream is
played from a 1,024-vector on-chip buffer and broadcast, one vector per 12.0 ns core cycle, to
four identical site partitions. Each site turns the vector and its timing set into 48 edge codes
a cycle for its 16 channels, checks the comparator returns, and reports matches and fails to the
top level, which runs the loop sequencer, the timing-set table, the fail log and a register
port. The site (`mstg_site`) is hardened once and placed four times in the top (`mstg_top`).

![Site layout](doc/images/mstg_site_final.png)

The picture shows the signed-off site of run 19 (record 'Run 19: both levels rebuilt from
synthesis, the top's gates cloned'), drawn by `make pictures` from its final database: each
channel's column, coloured by unit, stands above its slice of the south edge, and the broadcast,
accumulator, configuration and match logic take the band along the north edge.
doc/images/mstg_top_final.png shows the routed top of run 21 (record 'Run 21: a reset tree by
place, twin H-tree buffers, ECO rounds on kept guides').

The site is signed off: rebuilt from synthesis on the port budgets set from flat timing, its
`signoff run` ends SIGNOFF PASS with 28 checks passed, on the 738.76 x 739.84 um outline at 52.7%
placement utilization (run 19, commit defec95's flow). The design as a whole is not signed off:
the top's `signoff run` of run 21 (the top built again from its floorplan on the run 19 site and
synthesis, commit aaa215c's flow but for its first two ECO rounds, which split clock gates before
the incremental global route started) ends SIGNOFF FAIL with 23 checks passed: five clock nets of
gate clones split in the first ECO round are open and have no parasitics (failed), and the
routing, antenna, DRC, LVS, slack and electrical checks are open in signoff/pending. Setup misses
by 0.245 ns on 2 endpoints (run 20: 0.978 ns on 19), recovery now meets, and the antenna nets
fell to 71 (223). The project's flat timing and clock scripts cannot run on this build, for the
open nets' missing parasitics.

## Targets and measured results

Each figure names the run that gave it (runs/index.rst). Bench, mutant and coverage figures were
repeated by `make ci` on a clean checkout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Edge placements per cycle | 192 | 192 | 03, bench `workload` |
| Vector to edge code | at most 6 cycles, equal at all sites | 5 cycles | 03, every bench run |
| Match to post-loop vector | at most 8 cycles | 8 cycles | 03, bench `loops` |
| Coverage, both levels | 90% of lines and branches | site 100% and 98.9%, top 100% and 99.3% | CI |
| Mutants, site | 26 of 30, 14 of 20 | 30 of 30, 15 of 20 | CI |
| Mutants, top | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | CI |
| Site sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 19 |
| Site setup and hold, sign-off (ss and ff, extracted, 5% OCV) | 0 | +0.159 ns, +0.051 ns | 19 |
| Site DRC, LVS, antennas, router markers | clean | clean | 19 |
| Site clock slew (tt), port skew | 150 ps, 300 ps | 146.9 ps, 119 ps | 19 |
| Site IR drop | 1.0% | 0.012% | 19 |
| Site outline | 525,000 to 580,000 um2 | 738.76 x 739.84 um, 546,564 um2 | 19 |
| Site utilization | 52% placed, within 2 points | 52.7% (275,020 um2 of cells) | 19 |
| Hold buffers | 8% of cell area (both levels) | 0.32% of the assembled area | 21 |
| Top setup, sign-off (ss) | 0 | -0.245 ns, 2 endpoints (site 3's fail counter); recovery met; not met | 21 |
| Top hold, sign-off (ff, tt) | 0 | +0.101 ns, +0.174 ns | 21 |
| Top port skew, clock slew (sign-off) | 500 ps, 150 ps | 126 ps, 128.2 ps | 21 |
| Top IR drop | 2.0% | 1.20% | 21 |
| Top outline | at most 7,000,000 um2 | 3,456.76 x 2,010.08 um, 6,948,364 um2 | 20 |
| Top-to-site and site-to-top hold, flat (ff) | met under OCV | not run on run 21 (open nets); +0.215 ns worst in run 20 | 20 |
| Flat timing, whole design | met | not run on run 21 (open nets); run 20: setup -0.978 ns at ss, hold +0.080 ns at ff | 20 |
| Tap-to-tap spread | 100 ps, extracted, ss and ff | not run on run 21 (open nets); run 20: 0.066 ns at ss, 0.039 ns at ff (14 taps) | 20 |
| Insertion to any flop | 6.0 ns | not run on run 21 (open nets; a probe read 5.566 ns at ss); run 20: 6.148 ns at ss, not met | 20 |
| Skew across the core domain | 0.6 ns | not run on run 21 (open nets; a probe read 0.717 ns at ss); run 20: 0.529 ns at ss, 0.240 ns at ff | 20 |
| H-tree nets on met4 and met5 | every net | 11 of 11 (`make check-htree`) | 21 |
| Scan shift, both levels | every chain flushed | top 21 chains, site chains among them | 21 |
| Top DRC, LVS, antennas | clean | 5 open nets, 16 DRC and 22 router markers, 3 shorts, 71 antenna nets; not met | 21 |

## Known misses and open items

Every miss stands in signoff/pending with its figure. The main ones:

- Five clock nets of the top (gate clones split in run 21's first ECO round, before the
  incremental global route started) got no guides and are open; sign-off's parasitics check
  fails on them, and the project's flat timing, clock, site-budget and hand-off checks stop on
  their missing parasitics. The committed ECO round splits inside the incremental route; a clean
  build has not been run with it.
- The top misses setup by 0.245 ns at ss on 2 endpoints: site 3's fail flag to its fail counter
  (23 levels of carry chain). The register read-back paths, which the access FSM gives two
  cycles, carry a multicycle of two, held by two assertions in the register file that `make
  access-bad` shows failing.
- The timing-set table's read logic near x = 1,210 um, y = 960 um holds 22 router markers, 16
  DRC markers and 3 LVS shorts.
- 71 antenna nets, 2 slew pins of a pattern macro's inputs and one log macro output 0.2 fF over
  its capacitance.
- Insertion, tap spread and core skew were last measured on run 20 (insertion 6.148 ns at ss, not
  met); on run 21 a probe read 5.566 ns of insertion and 0.717 ns of core skew at ss, not the
  project's check.

## RTL freeze

The RTL is frozen at this commit. Later RTL changes need a reason from a report, a review or a
failing test. The last changes came from the layout: the register file's lookup cycle for the
registered timing-set read-back (run 05 path), the site's per-column copies of its time base and
compare latency, and the site's registered reset (run 07). After freeze, the fail log's read data
is selected and registered beside the log macros (one cycle more per log read), from the run 10
read-back report, and the register file carries two assertions that hold its access registers
stable for the read-back multicycle (run 14); bench, mutants and coverage passed again on both. The measured areas and the
outlines they give are listed below.

| Level | Synthesized cell area | Placed cell area | Outline |
|---|---|---|---|
| `mstg_site` | 201,565 um2 (19,314 cells) | 275,020 um2, 52.7% (run 19) | 738.76 x 739.84 um at 52% placement utilization |
| `mstg_top` | 168,134 um2 | 364,714 um2, 60.3% of the core with blocks and SRAMs (run 21) | 3,456.76 x 2,010.08 um: bands of 20, 740, 240, 500, 417 and 80 um |

The design is described in doc/spec.rst (function, formats, latency, floorplan, clocking),
doc/interface.rst (ports, registers, resets) and doc/design_review.rst (review findings).

## Tools

The flow needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the sky130A kit
with its SRAM macros in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage at both levels, the site through placement with its placed views, early sign-off of both levels, pin-order and floorplan checks |
| `make site`, `make top` | each level to GDS with its final timing; the site also writes its LEF and per-corner Liberty views |
| `make signoff` | both levels to GDS, `signoff run` on each, then the scan shift simulation, the four-state reset check and the target scripts, each with its faulty-input check |
| `make scan-sim`, `make xcheck`, `make targets` | the project's own checks alone, and `*-bad` the same on faulty inputs |
| `make power-sources`, `make check-power-sources` | the top's supply feed points for sign-off, written or compared |
| `make bench-long` | the bench run past 2^20 vectors, outside CI |
| `make pictures` | the layout pictures in doc/images |
| `make check-htree`, `make check-htree-bad` | the H-tree nets held to met4 and met5 in the top's final DEF, and the same check seen to fail with the trunk on met3 |
| `make site-budgets`, `make site-budgets-bad` | each site port group's flat arrival at the four placements against the site's SDC, scan groups in shift mode and the others in func mode, and the same check seen to fail on a slowed pin of u_site2 |
| `make access-bad` | the bench built on a register file that skips LOOKUP, which must stop on its access assertion |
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

`make handoff` was run on the site's and the top's run 19 databases, and `make
check-handoff` passes 38 checks on the 9 views; `make check-handoff-bad` rejects the damaged
abstract and parasitics. No release is made from them, since the design is not signed off.
