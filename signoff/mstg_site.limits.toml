# mstg_site: the site partition's limits from the specification.
# Port budgets, crossings and goals that follow the implementation are set in signoff/mstg_site.toml.

kind = "block"
kit = "sky130hd"
cells = 32000                       # twice the planned 16,000

[limits]
ir_drop_pct = 1.0                   # the site's share of the 3% per rail

[routing]
top_layer = "met4"
top_supply_layer = "met4"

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

# Outline at RTL freeze: near-square at 52% placement utilization. The frozen
# site places 275,000 to 285,000 um2 of standard cells, and a larger core adds
# taps, so the core is 529,000 to 554,000 um2 and the die about 733 to 750 um
# square. The bounds also allow rounding to rows and sites.

[[goal]]
figure = "die_area_um2"
min = 525000.0
max = 580000.0
