# ----------------------------------------------------------------------------
# fix.tcl: last repairs on the routed database, keeping its other wires
# ----------------------------------------------------------------------------

# After the ECO rounds a few nets may still be over their slew or
# capacitance limit on the extracted wires, and a few router markers may
# remain. This stage buffers the overloaded drivers and routes those nets,
# and the nets of the markers, again among the old wires; no other net is
# touched. On the top of run 20 the third ECO round left 10 markers on four
# nets and 28 slew pins at ss, 23 of them the diodes of one scan net at
# 10.5 ns.

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
source flow/incremental.tcl
set out $::env(BUILD_DIR)/$design_name
set_thread_count $::env(THREADS)

set fix_input  $::env(FIX_INPUT)
set fix_output $::env(FIX_OUTPUT)
set drive_buffer sky130_fd_sc_hd__buf_8

read_physical $hardened_blocks
read_corners $hardened_blocks
read_db $out/$fix_input.odb
read_spef -corner ss $out/${fix_input}_ss.spef
read_spef -corner ff $out/${fix_input}_ff.spef
set ::clock_tree_built 1
read_sdc constraints/${design_name}_flow.sdc
set_layer_parasitics
set_dont_use $repair_dont_use
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    odb::dbInst_destroy $inst
  }
}
set cells [cell_places]
set nets  [net_pins]

# ============================================================================
# Overloaded drivers
# ============================================================================

set_level_routing_layers
global_route -start_incremental
set buffered [buffer_overloaded_drivers $drive_buffer $out/${fix_output}_overloaded.rpt]
utl::info FLW 140 "[llength $buffered] overloaded drivers buffered"
legalize_changed $cells
clear_changed_wires $nets

# ============================================================================
# Nets of the router's last markers
# ============================================================================

# Every net named in the input's marker report is routed again.
set marker_nets {}
set file [open $out/${fix_input}_drc.rpt]
foreach line [split [read $file] \n] {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
  foreach source [split [string trim $sources] " "] {
    if {[regexp {^net:(.+)$} $source -> name] && $name ni $marker_nets} {
      lappend marker_nets $name
    }
  }
}
close $file
set cleared 0
foreach name $marker_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 141 "marker net $name not found in the database"
  }
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 142 "$cleared of [llength $marker_nets] marker nets routed again"

global_route -end_incremental -allow_congestion
set drc_report $out/${fix_output}_drc.rpt
route_changed $drc_report $route_rounds
check_antennas -report_file $out/${fix_output}_antennas.rpt

filler_placement $filler_cells
set_placement_padding -masters [lindex $tie_cell 0] -left 0 -right 0
check_placement
global_connect

write_db $out/$fix_output.odb
