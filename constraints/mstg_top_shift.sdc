# ----------------------------------------------------------------------------
# mstg_top_shift.sdc: top level, scan shift mode
# ----------------------------------------------------------------------------

set core_period 40.0
set reg_period  40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]

# Scan shift: scan enable and test mode are held high by the tester.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] mstg_top.sdc]
