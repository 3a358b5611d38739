# ----------------------------------------------------------------------------
# mstg_site_flow.sdc: site partition, repair in the flow
# ----------------------------------------------------------------------------

# The flow repairs both modes at once: functional clocks, with scan enable and
# test mode left free, so that shift paths get hold repair too.
set core_period 12.0
create_clock -name core_clk -period $core_period [get_ports core_clk]

source [file join [file dirname [info script]] mstg_site.sdc]

# Scan enable and test mode are held by the tester in both sign-off modes and
# change only between a shift and a capture, which the tester spaces by the
# shift period. Sign-off holds them constant in each mode, so the flow bounds
# their paths by the shift mode's budget, three quarters of its 40 ns period,
# as the top's flow constraints do, instead of the functional period; their
# hold checks stay. Without it the flow repaired the test-mode gating paths
# for a -0.47 to -0.63 ns miss that sign-off does not time (run 17).
set_max_delay [expr {0.75 * 40.0}] -from [get_ports {scan_en test_mode}]
