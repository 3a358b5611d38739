# ----------------------------------------------------------------------------
# floorplan_top.tcl: top outline, sites, SRAMs, blockages and pins
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/pins.tcl
source flow/fences.tcl
source flow/$::env(LEVEL).tcl
source flow/vernier_pins.tcl
set out $::env(BUILD_DIR)/$design_name
set_thread_count $::env(THREADS)

read_physical $hardened_blocks
read_timing $hardened_blocks
read_verilog $out/1_synth.v
link_design $design_name
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set tap [[ord::get_db] findMaster $tap_cell]
set row_height [expr {[[$tap getSite] getHeight] / double($dbu)}]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instances of a master, by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Bands, south to north
# ============================================================================

lassign [master_size mstg_site] site_width site_height
lassign [master_size $pattern_master] pattern_width pattern_height
lassign [master_size $log_master] log_width log_height

set site_y     [expr {$core_y0 + ceil($io_strip_height / $row_height) * $row_height}]
set boundary_y [expr {$site_y + $site_height}]
set band_y     [expr {$boundary_y + $boundary_height}]
set pattern_y  [expr {$band_y + $core_band_height}]
set north_y    [expr {$pattern_y + $pattern_height}]
set core_y1    [expr {$core_y0 + ceil(($north_y + $north_strip_height - $core_y0) / $row_height) * $row_height}]
set core_area  [list $core_x0 $core_y0 $core_x1 $core_y1]

initialize_floorplan -site $place_site -die_area [list 0 0 $die_width [expr {$core_y1 + $core_top_margin}]] \
  -core_area $core_area
source $platform_dir/make_tracks.tcl

# ============================================================================
# Site row
# ============================================================================

set sites [instances_of mstg_site]
if {[lmap inst $sites {$inst getName}] ne $site_instances} {
  utl::error FLW 11 "site instances are [lmap inst $sites {$inst getName}], expected $site_instances"
}
set channel [expr {$site_pitch - $site_width}]
if {$channel < 0 || $channel > $max_channel} {
  utl::error FLW 13 "site pitch $site_pitch leaves a channel of $channel um beside $site_width um sites"
}
set index 0
foreach inst $sites {
  place_fixed $inst [expr {$site_x0 + $index * $site_pitch}] $site_y R0
  incr index
}

# ============================================================================
# Pattern-buffer row
# ============================================================================

# Flipped so that the read port (port 1) faces the sequencer in the core band
# and the write port faces the north strip. The west macro's side pins face
# a channel to the core's west edge.
set pattern_macros [instances_of $pattern_master]
set index 0
foreach inst $pattern_macros {
  place_fixed $inst [expr {$core_x0 + $pattern_west_gap + $index * ($pattern_width + $pattern_gap)}] $pattern_y FS
  incr index
}

# ============================================================================
# Fail-log macros
# ============================================================================

# Upright, port 0 south toward the boundary strip, east of the register-port
# column at the west end of the core band.
set log_macros [instances_of $log_master]
set log_y [expr {$band_y + $macro_halo}]
set index 0
foreach inst $log_macros {
  place_fixed $inst [expr {$core_x0 + $log_west_column + $index * ($log_width + $log_gap)}] $log_y R0
  incr index
}

# ============================================================================
# Halos and channel blockages
# ============================================================================

proc block_area {x0 y0 x1 y1 soft} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
  return $blockage
}

# Hard halos around every macro and site
foreach inst [concat $pattern_macros $log_macros $sites] {
  set halo [expr {[[$inst getMaster] getName] eq "mstg_site" ? $site_halo : $macro_halo}]
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  block_area [expr {$x0 - $halo}] [expr {$y0 - $halo}] $x0 $y1 0
  block_area $x1 [expr {$y0 - $halo}] [expr {$x1 + $halo}] $y1 0
  block_area [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] $y0 0
  block_area [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [expr {$y1 + $halo}] 0
}

# Soft blockages keep logic out of the channels between neighbouring macros,
# whose mouths would otherwise overflow in global routing.
proc block_channels {instances} {
  set previous ""
  foreach inst $instances {
    if {$previous ne ""} {
      set left  [$previous getBBox]
      set right [$inst getBBox]
      block_area [microns [$left xMax]] [microns [expr {max([$left yMin], [$right yMin])}]] \
        [microns [$right xMin]] [microns [expr {min([$left yMax], [$right yMax])}]] 1
    }
    set previous $inst
  }
}
block_channels $sites
block_channels $pattern_macros
block_channels $log_macros

# The log macros leave only met5 for east-west wires across the west part of
# the core band, so every unit placed in the boundary strip below them adds to
# the strip's east-west traffic. Global placement keeps the strip free there,
# but for the log's own fence under the macros' port 0 pins, and the centre
# units settle east of the macros. Repair and clock buffers may still be
# legalized into it.
set west_x0 [expr {[microns [[[lindex $log_macros 0] getBBox] xMin]] - $macro_halo}]
set west_x1 [expr {[microns [[[lindex $log_macros end] getBBox] xMax]] + $macro_halo}]
block_area $west_x0 $boundary_y $west_x1 $band_y 1

# ============================================================================
# Unit regions
# ============================================================================

# Units by name pattern
set patterns {}
foreach pattern $receiver_units {
  lappend patterns $pattern receiver
}
for {set index 0} {$index < [llength $sites]} {incr index} {
  foreach pattern $site_units {
    lappend patterns [string map [list K $index] $pattern] site_if$index
  }
  foreach {name width} $site_bit_units {
    set bits {}
    for {set bit [expr {$index * $width}]} {$bit < ($index + 1) * $width} {incr bit} {
      lappend bits $bit
    }
    lappend patterns "^$name\\\[([join $bits |])\\\]_reg\$" site_if$index
  }
}
foreach pattern $write_units {
  lappend patterns $pattern write
}
foreach pattern $log_units {
  lappend patterns $pattern log
}

assign_units $patterns

# Receiver in the upper part of its column, under the boundary strip
set receiver_x0 [expr {[microns [[[lindex $sites end] getBBox] xMax]] + $site_pitch - $site_width}]
set region_sizes [list receiver [fence receiver \
  [list $receiver_x0 [expr {$boundary_y - $receiver_region_height}] $core_x1 $boundary_y] [members_of receiver]]]

# Interface and repeater of site k in the lower boundary strip above it
set index 0
foreach inst $sites {
  set box [$inst getBBox]
  set y0 [expr {$boundary_y + $site_halo}]
  lappend region_sizes site_if$index [fence site_if$index \
    [list [microns [$box xMin]] $y0 [microns [$box xMax]] [expr {$y0 + $site_region_height}]] [members_of site_if$index]]
  incr index
}

# Fail log's port logic under the log macros' port 0 pins, from the west
# macro's west edge to the east macro's east edge
set log_x0 [microns [[[lindex $log_macros 0] getBBox] xMin]]
set log_x1 [microns [[[lindex $log_macros end] getBBox] xMax]]
set y1 [expr {$log_y - $macro_halo}]
lappend region_sizes log [fence log [list $log_x0 [expr {$y1 - $log_region_height}] $log_x1 $y1] [members_of log]]

# Pattern-buffer write pipeline above the row's port 0
set y0 [expr {$north_y + $macro_halo}]
lappend region_sizes write [fence write [list $core_x0 $y0 $core_x1 [expr {$y0 + $write_region_height}]] [members_of write]]

# ============================================================================
# Pins
# ============================================================================

# Vernier pins sit directly below the matching site pin, so that each
# channel's wires run straight south through the I/O strip.
proc site_pin_x {master name} {
  set box [[lindex [[$master findMTerm $name] getMPins] 0] getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set site_master [[ord::get_db] findMaster mstg_site]
set site_pins   [llength $site_south_pins]
set index 0
foreach inst $sites {
  set origin [microns [lindex [$inst getLocation] 0]]
  foreach name [lrange $top_south_pins $index [expr {$index + $site_pins - 1}]] site_name $site_south_pins {
    place_pin_at $name south $pin_layer_ns [expr {$origin + [site_pin_x $site_master $site_name]}]
  }
  incr index $site_pins
}

# Pattern link at the east end, centred over the receiver column
set link_pins [lrange $top_south_pins $index end]
set step [expr {[site_pin_x $site_master [lindex $site_south_pins 1]] - [site_pin_x $site_master [lindex $site_south_pins 0]]}]
set receiver_x0 [expr {[microns [[[lindex $sites end] getBBox] xMax]] + $site_pitch - $site_width}]
set centre [expr {($receiver_x0 + $core_x1) / 2}]
place_pin_row $link_pins south $pin_layer_ns [expr {$centre - $step * ([llength $link_pins] - 1) / 2}] $step

# West edge: the core clock at the boundary strip's height, scan below it,
# resets and the register port above it
set clock_y [expr {$boundary_y + $boundary_height / 2}]
set below [ordered_bterms $west_pins_south]
set above [ordered_bterms $west_pins_north]
place_pin_at core_clk west $pin_layer_we $clock_y
place_pin_row $below west $pin_layer_we [expr {$clock_y - $west_pin_step * [llength $below]}] $west_pin_step
place_pin_row $above west $pin_layer_we [expr {$clock_y + $west_pin_step}] $west_pin_step

set unplaced {}
foreach bterm [$block getBTerms] {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 12 "ports without a pin: $unplaced"
}

# ============================================================================
# Taps and end caps
# ============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $endcap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Scan flops
# ============================================================================

set_dft_config -max_length $scan_max_length -clock_mixing no_mix
scan_replace

# ============================================================================
# Checkpoint and report
# ============================================================================

write_db $out/2_floorplan.odb

set report [open $out/2_floorplan.rpt w]
puts $report [format "%-28s %s" "die" [ord::get_die_area]]
puts $report [format "%-28s %s" "core" $core_area]
foreach {label value} [list "site row y" $site_y "boundary strip y" $boundary_y "core band y" $band_y \
    "pattern-buffer row y" $pattern_y "north strip y" $north_y "north strip top" [expr {$north_y + $north_strip_height}]] {
  puts $report [format "%-28s %.2f um" $label $value]
}
foreach inst [concat $sites $pattern_macros $log_macros] {
  set box [$inst getBBox]
  puts $report [format "%-28s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach {name count} $region_sizes {
  set box [lindex [[$block findRegion $name] getBoundaries] 0]
  puts $report [format "%-28s %-4s %9.2f %9.2f %9.2f %9.2f %6d cells" "region $name" "" \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $count]
}
close $report
