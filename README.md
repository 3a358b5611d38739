# Apapane-MSTG

Apapane-MSTG is the timing ASIC of a parallel-test pin card, in sky130hd. One pattern stream is
played from a 1,024-vector on-chip buffer and broadcast, one vector per 12.0 ns core cycle, to
four identical site partitions. Each site turns the vector and its timing set into 48 edge codes
a cycle for its 16 channels, checks the comparator returns, and reports matches and fails to the
top level, which runs the loop sequencer, the timing-set table, the fail log and a register
port. The site (`mstg_site`) is hardened once and placed four times in the top (`mstg_top`).

![Top placement](doc/images/mstg_top_placed.png)

The picture shows the placed top level of run 05 (runs/05_top_fences.rst), drawn by
`make pictures`: the four pattern-buffer macros along the north, the two fail-log macros at the
west end of the core band, the four sites in the south row (drawn as their abstracts), and the
top logic coloured by unit, with the receiver fenced east of the site row and each site
interface above its site. doc/images/mstg_site_placed.png shows the placed site.

The design is not signed off. Both levels are synthesized and placed at full size and the top is
globally routed (the trial netlist); scan stitching, the clock trees, detailed routing, GDS and the
full `signoff run` come next, and no miss of those is known yet because they have not been run.

## Targets and measured results

Each figure names the run that gave it (runs/index.rst). The figures come from commit 8764f19 and
the runs recorded up to it; the bench and mutant figures were repeated by `make ci` on a clean
checkout of that commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Edge placements per cycle | 192 | 192 | 03, bench `workload` |
| Vector to edge code | at most 6 cycles, equal at all sites | 5 cycles | 03, every bench run |
| Match to post-loop vector | at most 8 cycles | 8 cycles | 03, bench `loops` |
| Setup at placement, site (ss, ideal clocks, 5% OCV, 360 ps) | WNS no worse than -0.6 ns | +0.420 ns | 01 (first -0.116 ns) |
| Setup at placement, top (same conditions) | WNS no worse than -0.6 ns | +0.093 ns | 05 |
| Setup after global route, top | met | -20.23 ns; not met | 05 |
| Macro channels at global route (R7) | no overflow | 0 congested gcells, total overflow 12 | 05 |
| Site cells at first synthesis | 16,000 planned | 18,897 | 01 |
| Top cells, TIMING_SETS = 8 | nearest 11,000 within 8 to 24 sets | 11,925 | 02, 05 |
| Site utilization | 52% | 51.8% of synthesized area; 66.6% placed | 01 |
| Mutants, top | 85% of 30, 70% of 20 | 28 of 30, 15 of 20 | 03 |
| Mutants, site | 85% of 30, 70% of 20 | 30 of 30, 15 of 20 | 03 |
| Tap spread, insertion, skew, hold buffers, IR drop | spec sections 9 and 10 | not built yet | -- |

## Known misses and open items

- Top timing after global route: 52 nets detour under the log macros (run 05); a centre fence for the
  sequencer and timing sets did not converge in global route and was withdrawn (run 06).
- The top's floorplan check fails `macros:side_pins` and `channels:logic` (run 05).
- The top die is 3,040 x 1,852 um against the plan's 1,670, for a 240 um boundary strip (run 05).
- Site cells do not yet stand in columns above their pin slices (doc/images/mstg_site_placed.png).
- Mutant survivors that no port shows are listed in run 03.

The design is described in doc/spec.rst (function, formats, latency, floorplan, clocking),
doc/interface.rst (ports, registers, resets) and doc/design_review.rst (review findings).

## Tools

The flow needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, KLayout and the sky130A kit
with its SRAM macros in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and mutants at both levels, the site through placement with its views, early sign-off of both levels, pin-order and floorplan checks |
| `make site`, `make top` | each level through placement and timing; the top also through global route |
| `make bench-long` | the bench run past 2^20 vectors, outside CI |
