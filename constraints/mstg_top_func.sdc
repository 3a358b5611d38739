# ----------------------------------------------------------------------------
# mstg_top_func.sdc: top level, functional mode
# ----------------------------------------------------------------------------

set core_period 12.0
set reg_period  40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]

# Functional mode: scan shift and test mode are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] mstg_top.sdc]
