# ----------------------------------------------------------------------------
# mstg_site_flow.sdc: site partition, repair in the flow
# ----------------------------------------------------------------------------

# The flow repairs both modes at once: functional clocks, with scan enable and
# test mode left free, so that shift paths get hold repair too.
set core_period 12.0
create_clock -name core_clk -period $core_period [get_ports core_clk]

source [file join [file dirname [info script]] mstg_site.sdc]
