# ----------------------------------------------------------------------------
# mstg_site_shift.sdc: site partition, scan shift mode
# ----------------------------------------------------------------------------

set core_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Scan shift: scan enable and test mode are held high by the tester.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] mstg_site.sdc]
