# Apapane-MSTG

Apapane-MSTG is the timing ASIC of a parallel-test pin card, in sky130hd. One pattern stream is
played from a 1,024-vector on-chip buffer and broadcast, one vector per 12.0 ns core cycle, to
four identical site partitions. Each site turns the vector and its timing set into 48 edge codes
a cycle for its 16 channels, checks the comparator returns, and reports matches and fails to the
top level, which runs the loop sequencer, the timing-set table, the fail log and a register
port. The site (`mstg_site`) is hardened once and placed four times in the top (`mstg_top`).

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
