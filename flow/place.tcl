# ----------------------------------------------------------------------------
# place.tcl: port buffers and global placement
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set out $::env(BUILD_DIR)/$design_name
set_thread_count $::env(THREADS)

read_physical $hardened_blocks
read_timing $hardened_blocks
read_db $out/3_pdn.odb
read_sdc constraints/${design_name}_func.sdc
set_layer_parasitics
set_dont_use $repair_dont_use

# ============================================================================
# Buffers
# ============================================================================

# The weak buffer trees that ABC builds are removed, so that repair_design
# buffers the placed nets instead.
remove_buffers
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4

# ============================================================================
# Global placement
# ============================================================================

global_placement -density $place_density -pad_left $place_pad -pad_right $place_pad
global_connect


write_db $out/4_global.odb

# ============================================================================
# Report
# ============================================================================

estimate_parasitics -placement
set report [open $out/4_global.rpt w]
puts $report [format "%-20s %d" "instances" [llength [[ord::get_db_block] getInsts]]]
puts $report [format "%-20s %.1f %%" "utilization" [expr {100 * [rsz::utilization]}]]
puts $report [format "%-20s %.3f ns" "worst slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-20s %.3f ns" "total negative" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
