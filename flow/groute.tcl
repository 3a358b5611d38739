# ----------------------------------------------------------------------------
# groute.tcl: global route of the placed top level
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set out $::env(BUILD_DIR)/$design_name
set_thread_count $::env(THREADS)

read_physical $hardened_blocks
read_timing $hardened_blocks
read_db $out/5_placed.odb
read_sdc constraints/${design_name}_func.sdc
set_layer_parasitics

# ============================================================================
# Global route
# ============================================================================

set_routing_layers -signal $min_layer-$max_layer -clock met3-$max_layer
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $out/6_groute_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose

write_db $out/6_groute.odb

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

estimate_parasitics -global_routing
set report [open $out/6_groute_channels.rpt w]
puts $report [format "%-32s %d" "congested gcells in channels" $in_channels]
puts $report [format "%-32s %d" "congested gcells elsewhere" $elsewhere]
puts $report [format "%-32s %d" "channels" [llength $channels]]
puts $report [format "%-32s %.3f ns" "setup WNS, global route" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-32s %.3f ns" "setup TNS, global route" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
