# mstg_top: the top level's limits from the specification.
# Crossings, macros, modes and sources follow the implementation and are set in signoff/mstg_top.toml.

kind = "block"
kit = "sky130hd"
cells = 22000                       # twice the planned 11,000 of top logic; the sites are hardened blocks

[limits]
ir_drop_pct = 2.0                   # the top's share of the 3% per rail

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

# Port budgets

[[timing.port]]
name = ["edge_code_*"]
modes = ["func", "shift"]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["cmp_ret_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = ["pl_*"]
modes = ["func", "shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["rp_*"]
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Throughput

[[goal]]
figure = "bench_edges_per_cycle"
min = 192.0

# Outline at RTL freeze: the bands of the floorplan (20, site row, 240, 440,
# 417 and 80 um) over four sites of 733 to 750 um with 20 um channels and the
# receiver column, about 3,413 x 1,946 um for 733 um sites.

[[goal]]
figure = "die_area_um2"
max = 7000000.0
