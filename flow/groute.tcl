# ----------------------------------------------------------------------------
# groute.tcl: global route, repair on routed parasitics, antennas
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set out $::env(BUILD_DIR)/$design_name
set_thread_count $::env(THREADS)

read_physical $hardened_blocks
read_corners $hardened_blocks
read_db $out/6_cts.odb
set ::clock_tree_built 1
read_sdc constraints/${design_name}_flow.sdc
set_layer_parasitics
set_dont_use $repair_dont_use
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1

# ============================================================================
# Global route
# ============================================================================

# The tree's non-default rules are taken off, since with them the incremental
# routes after repair stop on a clock net (GRT-0183, heap underflow).
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

set_level_routing_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $out/7_groute_congestion.rpt
file delete -force $congestion
pin_access
set options {}
if {$route_allow_congestion} {
  lappend options -allow_congestion
}
if {[info exists route_congestion_iterations]} {
  lappend options -congestion_iterations $route_congestion_iterations
}
global_route -congestion_report_file $congestion -verbose {*}$options
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ============================================================================
# Overflow in the macro channels
# ============================================================================

# Every congested gcell in the report is counted where it lies: in a channel
# between neighbouring macros (the soft blockages), or elsewhere.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set in_channels 0
set elsewhere 0
if {[file exists $congestion]} {
  set file [open $congestion]
  foreach line [split [read $file] "\n"] {
    if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\)} $line -> x0 y0 x1 y1]} continue
    set x [expr {($x0 + $x1) / 2 * $dbu}]
    set y [expr {($y0 + $y1) / 2 * $dbu}]
    set inside 0
    foreach channel $channels {
      lassign $channel cx0 cy0 cx1 cy1
      if {$x >= $cx0 && $x <= $cx1 && $y >= $cy0 && $y <= $cy1} {
        set inside 1
      }
    }
    incr [expr {$inside ? "in_channels" : "elsewhere"}]
  }
  close $file
}

# ============================================================================
# Repair on global-route parasitics
# ============================================================================

# Repair on routed parasitics is left out where a level sets groute_repair
# to 0. At the top it ran for over 40 minutes on 1,115 endpoints.
# A repair buffer that the legalizer finds no place for within its reach
# (500 sites and 100 rows) is given a wider reach: on the top built again on
# the site with its input diodes (run 29), one wire buffer of the repair on
# the guides stopped the stage (DPL-0036). A level whose legalization passes
# is legalized as before.
proc legalize_repair {} {
  if {[catch {detailed_placement} message]} {
    utl::warn FLW 206 "legalization failed ($message); again with a reach of 2,000 sites and 400 rows"
    detailed_placement -max_displacement {2000 400}
  }
}

if {![info exists groute_repair] || $groute_repair} {
  # The incremental routes after each repair may leave a little overflow, which
  # the detailed router clears or reports.
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  global_route -start_incremental
  legalize_repair
  global_route -end_incremental -congestion_report_file $congestion -allow_congestion

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $repair_setup_margin -sequence "unbuffer,sizeup,swap,buffer"
  repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $max_hold_buffer_percent
  global_route -start_incremental
  legalize_repair
  global_route -end_incremental -congestion_report_file $congestion -allow_congestion
}

# ============================================================================
# Antennas
# ============================================================================

# Diodes load the nets that they protect, up to a dozen on one long net (3 ns
# of slew at ss in the site's first sign-off), so their drivers are repaired.
# A level with no antenna rounds here repairs them on its routed nets only.
if {$antenna_iterations > 0} {
  repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion -allow_congestion
}
# Jumpers move a net's long lower-layer pieces up a layer on its guides, with
# no cells added.
if {[info exists antenna_jumper_iterations] && $antenna_jumper_iterations > 0} {
  repair_antennas -jumper_only -iterations $antenna_jumper_iterations -ratio_margin $antenna_ratio_margin -allow_congestion
  estimate_parasitics -global_routing
}
check_antennas -report_file $out/7_groute_antennas.rpt
check_placement
global_connect

write_db $out/7_groute.odb

# ============================================================================
# Report
# ============================================================================

estimate_parasitics -global_routing
set report [open $out/7_groute.rpt w]
puts $report [format "%-24s %d" "instances" [llength [[ord::get_db_block] getInsts]]]
foreach corner {ss ff} {
  puts $report [format "%-24s %.3f ns" "setup WNS $corner" [sta::worst_slack -max -corner $corner]]
  puts $report [format "%-24s %.3f ns" "hold WNS $corner" [sta::worst_slack -min -corner $corner]]
}
puts $report [format "%-24s %.3f ns" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "%-24s %d" "congested gcells, channels" $in_channels]
puts $report [format "%-24s %d" "congested gcells, other" $elsewhere]
puts $report [format "%-24s %d" "macro channels" [llength $channels]]
close $report
