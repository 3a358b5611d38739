# ----------------------------------------------------------------------------
# resize.tcl: electrical repair and legal placement
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set out $::env(BUILD_DIR)/$design_name
set_thread_count $::env(THREADS)

read_physical $hardened_blocks
read_timing $hardened_blocks
read_db $out/4_global.odb
read_sdc constraints/${design_name}_flow.sdc
set_layer_parasitics
set_dont_use $repair_dont_use

# ============================================================================
# Slew, capacitance and fanout
# ============================================================================

if {[info exists port_buffer_reach]} {
  source flow/port_buffers.tcl
  move_port_buffers $port_buffer_reach
}
# Nets of very high fanout are first split by place (flow/fanout_tree.tcl).
if {[info exists fanout_tree_min]} {
  source flow/fanout_tree.tcl
  build_fanout_trees $fanout_tree_min $fanout_tree_buffer $fanout_tree_leaf
}
if {$repair_gain_buffering} {
  repair_design -pre_placement
}
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_tie_fanout -separation 5 [lindex $tie_cell 0]/[lindex $tie_cell 1]
repair_tie_fanout -separation 5 [lindex $tie_cell 0]/[lindex $tie_cell 2]

# ============================================================================
# Legal placement and setup repair
# ============================================================================

# Setup is repaired on the legal placement, and the few cells that repair
# adds or resizes are legalized again, so that legalization does not undo
# the repair.
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
set channel_blockages {}
if {[info exists channel_masters]} {
  source flow/channels.tcl
  set channel_blockages [clear_channels $channel_masters $macro_halo]
}
detailed_placement

if {$repair_setup} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $repair_setup_margin -sequence "unbuffer,sizeup,swap,buffer"
  detailed_placement
}
optimize_mirroring
if {[llength $channel_blockages]} {
  lift_channel_blockages $channel_blockages
}
check_placement
global_connect

write_db $out/5_placed.odb

# ============================================================================
# Report
# ============================================================================

estimate_parasitics -placement
set report [open $out/5_placed.rpt w]
puts $report [format "%-20s %d" "instances" [llength [[ord::get_db_block] getInsts]]]
puts $report [format "%-20s %.1f %%" "utilization" [expr {100 * [rsz::utilization]}]]
puts $report [format "%-20s %.3f ns" "worst slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-20s %.3f ns" "total negative" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
