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
read_sdc constraints/${design_name}_flow.sdc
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

# The global placer charges every fence with the row-free area of the whole
# core and diverges in a small one (its utilization goes below zero), and a
# second pass of the fenced cells alone inside blockages diverged too. So the
# fences are lifted and blocked for global placement, and each fence's cells
# are then mapped into it, keeping their relative places, for detailed
# placement to legalize.
set block [ord::get_db_block]
set fences {}
foreach region [expr {$place_lift_fences ? [$block getRegions] : {}}] {
  set box [lindex [$region getBoundaries] 0]
  set group [lindex [$region getGroups] 0]
  set cells [$group getInsts]
  lappend fences [list [$region getName] [$region getRegionType] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cells]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

proc block_boxes {boxes} {
  set made {}
  foreach box $boxes {
    lappend made [odb::dbBlockage_create [ord::get_db_block] {*}$box]
  }
  return $made
}

# Coordinates of one axis onto [low, high]: the middle 90% of them keep their
# spacing, or shrink to fit, and are moved in as a whole; the rest are held at
# the edges.
proc map_axis {values low high} {
  set sorted [lsort -integer $values]
  set last [expr {[llength $sorted] - 1}]
  set from_low  [lindex $sorted [expr {int(0.05 * $last)}]]
  set from_high [lindex $sorted [expr {int(0.95 * $last)}]]
  set scale [expr {min(1.0, ($high - $low) / double(max($from_high - $from_low, 1)))}]
  set half [expr {($from_high - $from_low) * $scale / 2}]
  set centre [expr {min(max(($from_low + $from_high) / 2.0, $low + $half), $high - $half)}]
  set source [expr {($from_low + $from_high) / 2.0}]
  return [lmap value $values {expr {round(min(max($centre + ($value - $source) * $scale, $low), $high))}}]
}

proc map_into_fences {fences} {
  foreach fence $fences {
    lassign [lrange $fence 2 6] x0 y0 x1 y1 cells
    if {![llength $cells]} continue
    set width  [lindex [lsort -integer [lmap inst $cells {[$inst getBBox] getDX}]] end]
    set height [lindex [lsort -integer [lmap inst $cells {[$inst getBBox] getDY}]] end]
    set xs [map_axis [lmap inst $cells {[$inst getBBox] xMin}] $x0 [expr {$x1 - $width}]]
    set ys [map_axis [lmap inst $cells {[$inst getBBox] yMin}] $y0 [expr {$y1 - $height}]]
    foreach inst $cells x $xs y $ys {
      set box [$inst getBBox]
      lassign [$inst getLocation] origin_x origin_y
      $inst setLocation [expr {$origin_x + $x - [$box xMin]}] [expr {$origin_y + $y - [$box yMin]}]
    }
  }
}

set blockages [block_boxes [lmap fence $fences {lrange $fence 2 5}]]
global_placement -density $place_density -pad_left $place_pad -pad_right $place_pad
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

foreach fence $fences {
  lassign $fence name type x0 y0 x1 y1 cells
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
}
map_into_fences $fences

# Fences that only guide global placement are removed, so that repair and
# clock buffers can be placed beside the cells that they serve.
if {$place_release_fences} {
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# ============================================================================
# Scan chains
# ============================================================================

source flow/scan_chains.tcl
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
