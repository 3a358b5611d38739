# ----------------------------------------------------------------------------
# mstg_top_flow.sdc: top level, repair in the flow
# ----------------------------------------------------------------------------

# The flow repairs both modes at once: functional clocks, with scan enable and
# test mode left free, so that shift paths get hold repair too.
set core_period 12.0
set reg_period  40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]

source [file join [file dirname [info script]] mstg_top.sdc]
