# ----------------------------------------------------------------------------
# mstg_site.sdc: site partition clocks, derates and port budgets
# ----------------------------------------------------------------------------

# ============================================================================
# core_clk
# ============================================================================

set_clock_uncertainty -setup 0.36 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Port environment
# ============================================================================

# A timing view is written without a driver on the clock port, which would
# otherwise be counted into every arc of the view.
if {[info exists ::timing_view] && $::timing_view} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ============================================================================
# Broadcast and control (north edge)
# ============================================================================

set north_inputs [get_ports {bcast[*] rst_n site_en}]
set_input_delay {*}$outside -max 6.0 $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs

# ============================================================================
# Configuration (north edge)
# ============================================================================

set cfg_inputs [get_ports {cfg_valid cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$outside -max 6.0 $cfg_inputs
set_input_delay  {*}$outside -min 0.0 $cfg_inputs
set_output_delay {*}$outside -max 6.0 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_rdata[*]}]

# ============================================================================
# Results (north edge)
# ============================================================================

# The minimum is set from flat timing (run 16): the top's result registers
# hold on u_site0's outputs as if their outside delay were -0.160 ns at ss
# and -0.067 ns at ff, so the site holds its results to -0.25 ns.
set results [get_ports {res_valid match fail_valid fail_mask[*] res_tag[*]}]
set_output_delay {*}$outside -max 6.0 $results
set_output_delay {*}$outside -min -0.25 $results

# ============================================================================
# Vernier (south edge)
# ============================================================================

# edge_code: the top's budget (4.8 ns out) plus 0.6 ns for its port buffer
# and wire. cmp_ret is set from flat timing (run 16): the returns reach the
# four sites' pins at 7.195 to 7.250 ns at ss and as early as -0.061 ns, so
# the site takes them at 7.5 ns latest and -0.15 ns earliest.
set_output_delay {*}$outside -max 5.4 [get_ports {edge_code[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {edge_code[*]}]
set_input_delay  {*}$outside -max 7.5 [get_ports {cmp_ret[*]}]
set_input_delay  {*}$outside -min -0.15 [get_ports {cmp_ret[*]}]

# ============================================================================
# Scan
# ============================================================================

# The scan budgets are set from flat timing in shift mode (run 16): the
# sites' scan inputs arrive up to 14.14 ns and their outputs are wanted up
# to 12.33 ns before the edge, of a 40 ns period, so each side takes 40%.
set scan_budget [expr {0.40 * $core_period}]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -max $scan_budget $scan_inputs
set_input_delay  {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
