# Apapane-MSTG

Apapane-MSTG is the timing ASIC of a parallel-test pin card, in sky130hd. One pattern stream is
played from a 1,024-vector on-chip buffer and broadcast, one vector per 12.0 ns core cycle, to
four identical site partitions. Each site turns the vector and its timing set into 48 edge codes
a cycle for its 16 channels, checks the comparator returns, and reports matches and fails to the
top level, which runs the loop sequencer, the timing-set table, the fail log and a register
port. The site (`mstg_site`) is hardened once and placed four times in the top (`mstg_top`).

![Site layout](doc/images/mstg_site_final.png)

The picture shows the routed site of run 09 (runs/09_site_tree_top_strip.rst), drawn by `make
pictures` from its final database: each channel's column, coloured by unit, stands above its
slice of the south edge, and the broadcast, accumulator, configuration and match logic take the
band along the north edge. doc/images/mstg_top_cts.png shows the top after its clock tree.

The design is not signed off. The site has been through a whole `signoff run` from its GDS (run
09, SIGNOFF FAIL, every miss in signoff/pending). The top has been placed on the site's views,
given its scripted H-tree and clock trees and globally routed with repair; its detailed route,
GDS, sign-off and the flat-timing and target scripts have not run yet.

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
| Site setup, sign-off (ss, extracted, 5% OCV, 360 ps) | 0 | -0.148 ns, 4 endpoints; not met | 09 |
| Site hold, sign-off (ff) | 0 | +0.038 ns | 09 |
| Site DRC, LVS, antennas | clean | 5 router markers, 2 shorts, 10 antenna nets; not met | 09 |
| Site clock slew (tt) | 150 ps | 149 ps | 09 |
| Site IR drop | 1.0% | 0.009% | 09 |
| Site port skew | 300 ps | 83 ps | 09 |
| Hold buffers | 8% of cell area (both levels) | site alone 0.17% (47 cells, 470 um2); both levels not measured | 09 |
| Site utilization | 52% | 46% of synthesized area, 64.5% placed; not met | 09 |
| Tap-to-tap spread | 100 ps, extracted, ss and ff | 101 ps with placement parasitics; not measured extracted | 09 |
| Insertion to any flop | 6.0 ns | 5.26 ns at ss, placement parasitics | 09 |
| Skew across the core domain | 0.6 ns | 1.92 ns at ss, placement parasitics; not met | 09 |
| Top setup after global route and repair | met | -3.02 ns, 136 endpoints; not met | 09 |
| Top sign-off, flat timing, top hold buffers | see spec sections 9 and 10 | not run | -- |

## Known misses and open items

Every miss stands in signoff/pending with its figure. The main ones:

- The site's sign-off leaves 5 routing markers, 2 shorts, 10 antenna nets, 50 slew pins and 4
  setup endpoints (-0.148 ns), and reads its setup 0.23 ns worse than the flow does (run 09).
- Core skew: the site's own tree is 1.9 to 2.1 ns deep at ss, since three clkbuf_16 stages are
  needed at the clock slew limit, against the plan's 0.9 ns, so the pattern link's tap-level
  registers and the site registers are 1.9 ns apart (run 09).
- The top's global route leaves an overflow of 681, much of it beside macro pins, and its repair
  leaves -3.02 ns on 136 endpoints, the worst on the scan enable of a reset synchronizer. Its antenna repair at global route
  was stopped after 75 minutes, so the top has not been detailed-routed; its antennas are now
  repaired on the routed nets only (run 09).
- The H-tree nets are not held to met4 and met5, for want of a per-net layer range in the router.
- The site is sized at 46% of its synthesized area, not 52%, and its scan chains are 1,333 flops
  long, against about 1,000.
- The top's floorplan check fails `macros:side_pins` and `channels:logic` (run 09).

## RTL freeze

The RTL is frozen at this commit. Later RTL changes need a reason from a report, a review or a
failing test. The last changes came from the layout: the register file's lookup cycle for the
registered timing-set read-back (run 05 path), the site's per-column copies of its time base and
compare latency, and the site's registered reset (run 07). The measured areas and the outlines
they give are listed below.

| Level | Synthesized cell area | Placed cell area | Outline |
|---|---|---|---|
| `mstg_site` | 201,565 um2 (19,314 cells) | 275,322 um2, 64.5% (run 09) | 639.86 x 696.32 um, 46% of synthesized area |
| `mstg_top` | 168,134 um2 | 64.2% of the core with blocks and SRAMs (run 09) | 3,040 x 1,909 um: bands of 20, 699, 240, 440, 417 and 80 um |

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
