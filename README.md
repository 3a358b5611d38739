# Apapane-MSTG

Apapane-MSTG is the timing ASIC of a parallel-test pin card, in sky130hd. One pattern stream is
played from a 1,024-vector on-chip buffer and broadcast, one vector per 12.0 ns core cycle, to
four identical site partitions. Each site turns the vector and its timing set into 48 edge codes
a cycle for its 16 channels, checks the comparator returns, and reports matches and fails to the
top level, which runs the loop sequencer, the timing-set table, the fail log and a register
port. The site (`mstg_site`) is hardened once and placed four times in the top (`mstg_top`).

![Site layout](doc/images/mstg_site_final.png)

The picture shows the signed-off site of run 11 (runs/11_site_outline.rst), drawn by `make
pictures` from its final database: each channel's column, coloured by unit, stands above its
slice of the south edge, and the broadcast, accumulator, configuration and match logic take the
band along the north edge. doc/images/mstg_top_final.png shows the routed top of run 16.

The site is signed off: its `signoff run` ends SIGNOFF PASS with 28 checks passed, on the
738.76 x 739.84 um outline at 52.7% placement utilization (run 11, run again on the same layout
in run 16). The design as a whole is not signed off: the top's `signoff run` of run 16
(runs/14_top_eco_reroute.rst), after two ECO rounds, ends SIGNOFF OPEN with 24 checks passed and
the routing, antenna, DRC, LVS, slack and electrical checks open in signoff/pending. The site
figures below come from commit a17114c's flow, the top's from commit f9da84a's (run 16; its
stages up to the detailed route were built at b38bfa0, whose inputs to them are the same).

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
| Site sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 11 |
| Site setup and hold, sign-off (ss and ff, extracted, 5% OCV) | 0 | +0.271 ns, +0.050 ns | 11 |
| Site DRC, LVS, antennas, router markers | clean | clean | 11 |
| Site clock slew (tt), port skew | 150 ps, 300 ps | 148 ps, 142 ps | 11 |
| Site IR drop | 1.0% | 0.012% | 11 |
| Site outline | 525,000 to 580,000 um2 | 738.76 x 739.84 um, 546,564 um2 | 11 |
| Site utilization | 52% placed, within 2 points | 52.7% (274,741 um2 of cells) | 11 |
| Hold buffers | 8% of cell area (both levels) | 0.21% of the assembled area | 16 |
| Top setup, sign-off (ss) | 0 | -1.229 ns, 37 endpoints (receiver and fail counters); not met | 16 |
| Top hold, sign-off (ff, tt) | 0 | +0.090 ns | 16 |
| Top port skew, clock slew (sign-off) | 500 ps, 150 ps | 311 ps, 139 ps | 16 |
| Top IR drop | 2.0% | 1.20% | 16 |
| Top outline | at most 7,000,000 um2 | 3,456.76 x 1,950.24 um, 6,741,512 um2 | 12 |
| Top-to-site and site-to-top hold, flat (ff) | met under OCV | +0.145 ns worst | 16 |
| Flat timing, whole design | met | setup -1.229 ns at ss, hold +0.090 ns at ff; setup not met | 16 |
| Tap-to-tap spread | 100 ps, extracted, ss and ff | 0.063 ns at ss, 0.042 ns at ff | 16 |
| Insertion to any flop | 6.0 ns | 6.438 ns at ss, 2.336 ns at ff; not met at ss | 16 |
| Skew across the core domain | 0.6 ns | 0.656 ns at ss, 0.240 ns at ff; not met at ss | 16 |
| H-tree nets on met4 and met5 | every net | 8 of 8 (`make check-htree`) | 16 |
| Scan shift, both levels | every chain flushed | top 21 chains, site chains among them | 16 |
| Top DRC, LVS, antennas | clean | 7 DRC and 94 router markers, 1 short and 4 macro-edge faults, 696 antenna nets; not met | 16 |

## Known misses and open items

Every miss stands in signoff/pending with its figure. The main ones:

- The top misses setup by 1.229 ns at ss on 37 endpoints, most in the pattern receiver
  (`skid_count_q` to `commit_q` and `desc_new` to `body_count_q`, 17 to 19 levels). The register
  read-back paths, which the access FSM gives two cycles, carry a multicycle of two, held by two
  assertions in the register file that `make access-bad` shows failing.
- The insertion (6.438 ns) and the core skew (0.656 ns) miss at ss: the subtrees below the widest
  top taps come out 0.4 to 0.7 ns later than the placement estimate on which their padding was
  chosen. The tap spread is met (0.063 ns at ss).
- 696 antenna nets remain at the top after 4,443 diodes and jumpers, and all 94 router markers,
  the 7 DRC markers and the LVS faults lie over the lower log macro (its supply rings and the
  met5 straps above it).
- 271 slew pins at ss, 89 of them SRAM address and mask pins held to the kit's 0.04 ns, which
  has no SDC limit or `[[timing.macro_pin]]` entry yet.
- The site's port budgets break in the flat view for the comparator returns and, in shift mode,
  for the scan ports at every placement (`make site-budgets`); the site is to be rebudgeted from
  flat timing at its next build.
- The top's floorplan check fails `channels:logic` (26 cells of the log's port logic between the
  log macros).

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
| `mstg_site` | 201,565 um2 (19,314 cells) | 274,741 um2, 52.7% (run 11) | 738.76 x 739.84 um at 52% placement utilization |
| `mstg_top` | 168,134 um2 | 366,288 um2, 62.1% of the core with blocks and SRAMs (run 16) | 3,456.76 x 1,950.24 um: bands of 20, 740, 240, 440, 417 and 80 um |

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

`make handoff` was run on the site's run 11 and the top's run 16 databases, and `make
check-handoff` passes 38 checks on the 9 views; `make check-handoff-bad` rejects the damaged
abstract and parasitics. No release is made from them, since the design is not signed off.
