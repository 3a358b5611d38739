# ----------------------------------------------------------------------------
# mstg_top.sdc: top level clocks, crossings, derates and port budgets
# ----------------------------------------------------------------------------

# ============================================================================
# core_clk and reg_clk
# ============================================================================

set_clock_uncertainty -setup 0.36 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk reg_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# The SRAMs' views limit the slew at their address and write-mask pins to
# 0.04 ns, the last point of their tables, which no cell of the kit drives
# over any wire. The sign-off configuration lists those pins under
# [[timing.macro_pin]], which holds them to this limit instead: the kit
# cells' own 1.5 ns, so that no cell pin's limit changes.
set_max_transition 1.5 [current_design]

# ============================================================================
# Crossings between core_clk and reg_clk
# ============================================================================

# The register port's request and acknowledge cross through two-stage
# synchronizers, and its address, write data and read data are held stable
# while they cross. The clocks are asynchronous, so every crossing is bounded
# to one core period instead of timed against the other clock.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]

# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# ============================================================================
# Resets
# ============================================================================

set resets [get_ports {core_rst_n reg_rst_n}]

# The resets assert asynchronously and are released through synchronizers,
# so their paths are bounded rather than timed to a clock.
set_max_delay 12.0 -ignore_clock_latency -from $resets

# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from $resets

# ============================================================================
# Register file read-back
# ============================================================================

# An access's address and direction are taken in IDLE and hold until the next
# IDLE, and the response register loads from them in EXECUTE, after a SELECT
# and a LOOKUP cycle, or later still in WAIT_READ: the paths between them have
# at least two core cycles, and are given two. The register file's assertions a_access_stable_at_execute and
# a_access_stable_at_read hold every bench run to this. Synthesis names the
# address register after the nets that it drives: bit 0 after the fail log's
# read_high, bits 1 to 5 after access_offset, and bits 6 to 15 keep
# the register file's name.
set access_registers [get_cells {u_reg_file.access_address[*]_reg access_offset[*]_reg u_fail_merge.log_read_high_reg access_write_reg}]
set_multicycle_path 2 -setup -from $access_registers -to [get_cells {response_rdata[*]_reg}]
# The hold check stays on the launch edge, as for a one-cycle path.
set_multicycle_path 1 -hold -from $access_registers -to [get_cells {response_rdata[*]_reg}]

# ============================================================================
# Port environment
# ============================================================================

# A timing view is written without a driver on the clock ports.
if {[info exists ::timing_view] && $::timing_view} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# ============================================================================
# Vernier (south edge, core_clk)
# ============================================================================

set_output_delay {*}$core_outside -max 4.8 [get_ports {edge_code_s*[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {edge_code_s*[*]}]
set_input_delay  {*}$core_outside -max 5.4 [get_ports {cmp_ret_s*[*]}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {cmp_ret_s*[*]}]

# ============================================================================
# Pattern link (south edge, core_clk)
# ============================================================================

set link_inputs [get_ports {pl_valid pl_data[*]}]
set_input_delay  {*}$core_outside -max 6.0 $link_inputs
set_input_delay  {*}$core_outside -min 0.0 $link_inputs
set_output_delay {*}$core_outside -max 6.0 [get_ports pl_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports pl_ready]

# ============================================================================
# Register port (west edge, reg_clk)
# ============================================================================

set port_inputs [get_ports {rp_req rp_we rp_addr[*] rp_wdata[*]}]
set port_outputs [get_ports {rp_ack rp_rdata[*]}]
set_input_delay  {*}$reg_outside -max 18.0 $port_inputs
set_input_delay  {*}$reg_outside -min 0.0 $port_inputs
set_output_delay {*}$reg_outside -max 18.0 $port_outputs
set_output_delay {*}$reg_outside -min 0.0 $port_outputs

# ============================================================================
# Scan (west edge)
# ============================================================================

# Chains 0 to 19 shift on core_clk, chain 20 on reg_clk.
set core_scan_in  [get_ports {scan_en test_mode}]
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set core_budget [expr {0.25 * $core_period}]
set_input_delay  {*}$core_outside -max $core_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $core_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

set reg_budget [expr {0.25 * $reg_period}]
set_input_delay  {*}$reg_outside -max $reg_budget [get_ports {scan_in[20]}]
set_input_delay  {*}$reg_outside -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$reg_outside -max $reg_budget [get_ports {scan_out[20]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[20]}]
