# ----------------------------------------------------------------------------
# mstg_site_func.sdc: site partition, functional mode
# ----------------------------------------------------------------------------

set core_period 12.0
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Functional mode: scan shift and test mode are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] mstg_site.sdc]
