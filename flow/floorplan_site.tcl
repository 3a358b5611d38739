# ----------------------------------------------------------------------------
# floorplan_site.tcl: site outline, pins, taps and scan flops
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/pins.tcl
source flow/fences.tcl
source flow/$::env(LEVEL).tcl
source flow/vernier_pins.tcl
set out $::env(BUILD_DIR)/$design_name
set_thread_count $::env(THREADS)

read_physical
read_timing
read_verilog $out/1_synth.v
link_design $design_name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

# The core is sized for the placed cell area; the synthesized area is kept
# for the report and the floorplan check.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set tap [[ord::get_db] findMaster $tap_cell]
set site_width  [expr {[[$tap getSite] getWidth] / double($dbu)}]
set row_height  [expr {[[$tap getSite] getHeight] / double($dbu)}]

set margin_x    [expr {ceil($core_margin / $die_grid) * $die_grid}]
set margin_y    [expr {ceil($core_margin / $row_height) * $row_height}]
set core_width  [expr {sqrt($core_placed_area / $core_utilization * $core_aspect)}]
set core_width  [expr {min($core_width, $die_max_width - 2 * $margin_x)}]
set core_width  [expr {floor($core_width / $die_grid) * $die_grid}]
set core_height [expr {ceil($core_placed_area / $core_utilization / $core_width / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $place_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl

# ============================================================================
# Pins
# ============================================================================

# Vernier on the south edge, spread evenly in the vernier array's order
set pitch_ns [track_pitch $pin_layer_ns]
set usable   [expr {$die_width - 2 * $pin_edge_margin}]
# The step is not a whole number of tracks: each pin takes the track nearest
# its even position, so the row spans the edge at 1.38 and 1.84 um gaps.
set step     [expr {$usable / [llength $site_south_pins]}]
set span     [expr {$step * ([llength $site_south_pins] - 1)}]
set start    [expr {($die_width - $span) / 2}]
place_pin_row $site_south_pins south $pin_layer_ns $start $step

# North edge: the clock tap at the centre, the broadcast on both sides of it
set centre [expr {$die_width / 2}]
set bcast  [ordered_bterms {bcast*}]
set west   [concat [ordered_bterms $north_pins_west] [lrange $bcast 0 [expr {$north_bcast_split - 1}]]]
set east   [concat [lrange $bcast $north_bcast_split end] [ordered_bterms $north_pins_east]]
place_pin_row [list $clock_port] north $pin_layer_ns $centre $step
place_pin_row $west north $pin_layer_ns [expr {$centre - $step * [llength $west]}] $step
place_pin_row $east north $pin_layer_ns [expr {$centre + $step}] $step

set unplaced {}
foreach bterm [$block getBTerms] {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 2 "ports without a pin: $unplaced"
}

# ============================================================================
# Taps and end caps
# ============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $endcap_cell

# ============================================================================
# Scan flops
# ============================================================================

# Flops are swapped for their scan twins here, so that placement and timing
# see them; chains are stitched in a later stage.
set_dft_config -max_length $scan_max_length -clock_mixing no_mix
scan_replace

# ============================================================================
# Column fences
# ============================================================================

# Each channel's column stands above its slice of the south edge, so that its
# edge codes and comparator returns run straight down to their pins. A fence
# is sized from its cells at a density that leaves room for repair and the
# clock tree, and the fences keep a strip along the south edge free for the
# port buffers and lanes between them for repair and clock buffers.
set core_x0 $margin_x
set core_y0 $margin_y
set patterns {}
set code_bits [expr {[llength [ordered_bterms {edge_code*}]] / $columns}]
for {set column 0} {$column < $columns} {incr column} {
  lappend patterns "^g_column\\\[$column\\\]\\." column$column
  lappend patterns "^u_acc\\.g_copy\\\[$column\\\]\\." column$column
  lappend patterns "^u_cfg\\.g_latency\\\[$column\\\]\\." column$column
  for {set bit [expr {$column * $code_bits}]} {$bit < ($column + 1) * $code_bits} {incr bit} {
    lappend patterns "^edge_code\\\[$bit\\\]_reg" column$column
  }
}
assign_units $patterns

set slice     [expr {$step * $channel_pins}]
set column_y0 [expr {$margin_y + $column_pin_strip}]

# Every column gets the median height, since a column's cells differ only by
# shared logic that synthesis happened to name after it.
set heights {}
for {set column 0} {$column < $columns} {incr column} {
  set area 0.0
  foreach inst [members_of column$column] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  lappend heights [expr {$area / $column_density / ($slice - $column_lane)}]
}
set column_height [lindex [lsort -real $heights] [expr {$columns / 2}]]
set column_y1 [expr {min($column_y0 + $column_height, $margin_y + $core_height)}]

set column_sizes {}
for {set column 0} {$column < $columns} {incr column} {
  set x0 [expr {max($start - $step / 2 + $column * $slice, $margin_x) + $column_lane / 2}]
  set x1 [expr {min($start - $step / 2 + ($column + 1) * $slice, $margin_x + $core_width) - $column_lane / 2}]
  lappend column_sizes column$column [fence column$column [list $x0 $column_y0 $x1 $column_y1] [members_of column$column]]
}

# ============================================================================
# Checkpoint and report
# ============================================================================

# The synthesized area travels with the database for the floorplan check.
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area
write_db $out/2_floorplan.odb

set flops 0
set scan_flops 0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {__s?e?df} $name]} {
    incr flops
    if {[regexp {__se?df} $name]} {
      incr scan_flops
    }
  }
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {$core_width * $core_height}]

set report [open $out/2_floorplan.rpt w]
puts $report [format "%-28s %.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-28s %.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-28s %.0f um2" "synthesized cell area" $cell_area]
puts $report [format "%-28s %.1f %%" "synthesized utilization" [expr {100 * $cell_area / $core_area}]]
puts $report [format "%-28s %.1f %%" "with scan flops and taps" [expr {100 * $placed_area / $core_area}]]
puts $report [format "%-28s %d of %d" "scan flops" $scan_flops $flops]
puts $report [format "%-28s %.3f um" "south pin step" $step]
foreach {name count} $column_sizes {
  set box [lindex [[$block findRegion $name] getBoundaries] 0]
  puts $report [format "%-28s %9.2f %9.2f %9.2f %9.2f %6d cells" "region $name" \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $count]
}
close $report
