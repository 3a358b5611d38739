# Apapane-MSTG

Apapane-MSTG is the timing ASIC of a parallel-test pin card, in sky130hd. One pattern stream is
played from a 1,024-vector on-chip buffer and broadcast, one vector per 12.0 ns core cycle, to
four identical site partitions. Each site turns the vector and its timing set into 48 edge codes
a cycle for its 16 channels, checks the comparator returns, and reports matches and fails to the
top level, which runs the loop sequencer, the timing-set table, the fail log and a register
port. The site (`mstg_site`) is hardened once and placed four times in the top (`mstg_top`).

![Site and top placement](doc/images/mstg_top_placed.png)

The picture shows the placed top level of run 04 (runs/04_top_global_route.rst): the four
pattern-buffer macros along the north, the two fail-log macros at the west end of the core band,
the four sites in the south row (drawn as their abstracts), and the top logic coloured by unit.
doc/images/mstg_site_placed.png shows the placed site with its 16 channel columns coloured.

The design is not signed off. It has been synthesized, placed and globally routed at full size
(the trial netlist); clock trees, routing, GDS and the full sign-off come next.

## Targets and measured results

The figures below name the run that gave them (runs/).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Edge placements per cycle | 192 | 192 | run 03, bench `workload` |
| Vector to edge code | at most 6 cycles | 5 cycles | run 03, every bench run |
| Match to post-loop vector | at most 8 cycles | 8 cycles | run 03, bench `loops` |
| Setup at placement, site (ss, ideal clocks) | WNS no worse than -0.6 ns | -0.116 ns | run 01 |
| Setup at placement, top (ss, ideal clocks) | WNS no worse than -0.6 ns | +0.041 ns | run 02 |
| Site cells (first synthesis) | about 16,000 planned | 18,897 | run 01 |
| Top cells at TIMING_SETS = 8 | nearest 11,000 | 11,879 | run 02 |
| Site utilization | 52% | 51.8% synthesized, 66.6% placed | run 01 |
| Macro channels at global route (R7) | no overflow | 221 congested gcells; not met | run 04 |
| Mutants, top | 85% all, 70% control | 28 of 30, 15 of 20 | run 03 |
| Mutants, site | 85% all, 70% control | 30 of 30, 15 of 20 | run 03 |
| Tap spread, insertion, skew, hold buffers, IR drop | spec section 9 and 10 | not built yet | -- |

The figures come from commit history up to the commit that adds this table; the bench and
mutant figures were repeated by `make ci` on a clean checkout.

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
