# ----------------------------------------------------------------------------
# eco.tcl: repair round on the routed database
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set out $::env(BUILD_DIR)/$design_name
set_thread_count $::env(THREADS)

read_physical $hardened_blocks
read_corners $hardened_blocks
read_db $out/8_route.odb
set ::clock_tree_built 1
read_sdc constraints/${design_name}_flow.sdc
set_layer_parasitics
set_dont_use $repair_dont_use
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1

# ============================================================================
# Extracted parasitics
# ============================================================================

read_spef $out/8_route.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ============================================================================
# Repair
# ============================================================================

# Each net's pins and their places, to find the nets that the repair touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach term [$net getITerms] {
      lappend list "[[$term getInst] getName]/[[$term getMTerm] getName] [[$term getInst] getLocation]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Setup is repaired with a margin, since the sign-off command read the
# site's setup 0.23 ns worse than the flow's own timing did (run 09).
set eco_setup_margin 0.25

remove_fillers
set before [net_pins]
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -sequence "unbuffer,sizeup,swap,buffer"
if {[catch {repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $max_hold_buffer_percent} message]} {
  utl::warn FLW 61 "hold repair stopped: $message"
}

# With the other cells locked, legalization failed (DPL-0036), so every
# cell may move and the nets of moved cells are routed again.
detailed_placement

# Wires of the changed nets are removed, so that the router builds them anew
# from the incremental global route.
set block [ord::get_db_block]
set after [net_pins]
set changed 0
dict for {name list} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $list} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::info FLW 62 "$changed nets changed by the repair"
global_route -end_incremental -allow_congestion

# ============================================================================
# Detailed route, antennas and filler
# ============================================================================

set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set drc_report $out/8_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_rounds -verbose 1
if {[check_antennas] > 0} {
  repair_antennas -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $drc_report -droute_end_iter $route_rounds -verbose 1
}
check_antennas -report_file $out/8_eco_antennas.rpt

filler_placement $filler_cells
check_placement
global_connect

write_db $out/8_eco.odb
