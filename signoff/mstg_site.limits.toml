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
