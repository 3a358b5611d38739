# ----------------------------------------------------------------------------
# check_floorplan.tcl: placed design against the floorplan settings
# ----------------------------------------------------------------------------

source flow/platform.tcl
# A faulty case may name its own copy of the level's settings.
if {[info exists ::env(SETTINGS)]} {
  source $::env(SETTINGS)
} else {
  source flow/$::env(LEVEL).tcl
}
source flow/vernier_pins.tcl

read_physical $hardened_blocks
read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set tech  [ord::get_db_tech]

set passed 0
set failed 0

proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc contains {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  set slack 0.01
  return [expr {$ix0 >= $ox0 - $slack && $iy0 >= $oy0 - $slack && $ix1 <= $ox1 + $slack && $iy1 <= $oy1 + $slack}]
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# ============================================================================
# Pins
# ============================================================================

# Edge, layer and centre of a port's first pin
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
    return {}
  }
  set box [lindex [$bpin getBoxes] 0]
  lassign [box_um $box] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set edge inside
  if {abs($y0 - $::die_y0) < 0.01} { set edge south }
  if {abs($y1 - $::die_y1) < 0.01} { set edge north }
  if {abs($x0 - $::die_x0) < 0.01} { set edge west }
  if {abs($x1 - $::die_x1) < 0.01} { set edge east }
  return [list $edge [[$box getTechLayer] getName] $x $y]
}

# Ports matching the glob patterns, in pattern order and by bit
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} {
        regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
        lappend found [list $base [expr {$bit eq "" ? -1 : $bit}] $name]
      }
    }
    foreach entry [lsort -integer -index 1 [lsort -index 0 $found]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# Every name on the edge and layer, strictly in order along the edge
proc check_pin_row {label names edge layer} {
  set misses {}
  set previous -1e9
  foreach name $names {
    set place [pin_place $name]
    if {![llength $place]} {
      lappend misses "$name unplaced"
      continue
    }
    lassign $place pin_edge pin_layer x y
    set along [expr {$edge in {south north} ? $x : $y}]
    if {$pin_edge ne $edge} {
      lappend misses "$name on $pin_edge"
    } elseif {$pin_layer ne $layer} {
      lappend misses "$name on $pin_layer"
    } elseif {$along <= $previous} {
      lappend misses "$name out of order"
    }
    set previous $along
  }
  check "pins:$label" [expr {[llength $names] > 0 && ![llength $misses]}] \
    "[llength $names] pins on the $edge edge in order[expr {[llength $misses] ? ", [lrange $misses 0 4]" : ""}]"
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [pin_place [$bterm getName]]]} {
    lappend unplaced [$bterm getName]
  }
}
check pins:placed [expr {![llength $unplaced]}] "[llength $unplaced] ports without a pin [lrange $unplaced 0 4]"

# ============================================================================
# Routing layers
# ============================================================================

set max_level [[$tech findLayer $max_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {![$wire isVia] && $layer ne "NULL" && [$layer getRoutingLevel] > $max_level} {
        lappend high [$net getName]
        break
      }
    }
  }
}
check layers:top [expr {![llength $high]}] "no pin or supply wire above $max_layer [lsort -unique [lrange $high 0 4]]"

# ============================================================================
# Placement
# ============================================================================

set unplaced {}
set outside {}
set cell_area 0.0
set macro_area 0.0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$inst getName]
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  if {![contains [list $core_x0 $core_y0 $core_x1 $core_y1] [concat $centre $centre]]} {
    lappend outside [$inst getName]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {__e?df} [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
check placement:placed [expr {![llength $unplaced]}] "[llength $unplaced] unplaced instances [lrange $unplaced 0 4]"
check placement:core [expr {![llength $outside]}] "[llength $outside] instances centred outside the core [lrange $outside 0 4]"
check scan:flops [expr {![llength $plain_flops]}] "[llength $plain_flops] flip-flops without scan [lrange $plain_flops 0 4]"

set utilization [expr {($cell_area + $macro_area) / $core_area}]
check utilization:placed [expr {$utilization <= $max_placed_utilization}] \
  [format "%.1f %% of the core, limit %.1f %%" [expr {100 * $utilization}] [expr {100 * $max_placed_utilization}]]

# ============================================================================
# Site partition
# ============================================================================

if {$design_name eq "mstg_site"} {
  # Specification, section 8.1: 52 % placement utilization at the end of
  # the flow, within 2 points. At global placement the cells that later
  # stages add are still missing, 6.7 % of the core in run 29's site.
  set specified_utilization 0.52
  set later_share           0.067
  set utilization_tolerance 0.02
  check utilization:setting [expr {abs($core_utilization - $specified_utilization) < 0.0005}] \
    [format "core_utilization %.3f, specified %.3f" $core_utilization $specified_utilization]
  set expected [expr {$specified_utilization - $later_share}]
  set placed   [expr {$cell_area / $core_area}]
  check utilization:global_place [expr {abs($placed - $expected) <= $utilization_tolerance}] \
    [format "%.0f um2 of standard cells fill %.2f %% of the core, expected %.2f +- %.1f %%" $cell_area \
      [expr {100 * $placed}] [expr {100 * $expected}] [expr {100 * $utilization_tolerance}]]

  set width  [expr {$die_x1 - $die_x0}]
  set height [expr {$die_y1 - $die_y0}]
  set aspect [expr {$height / $width}]
  check outline:square [expr {$aspect >= 0.9 && $aspect <= 1.1 && $width <= $die_max_width + 0.001}] \
    [format "%.2f x %.2f um, aspect %.3f, width limit %.1f um" $width $height $aspect $die_max_width]

  check_pin_row vernier $site_south_pins south $pin_layer_ns
  set south_extra {}
  foreach bterm [$block getBTerms] {
    set place [pin_place [$bterm getName]]
    if {[lindex $place 0] eq "south" && [$bterm getName] ni $site_south_pins} {
      lappend south_extra [$bterm getName]
    }
  }
  check pins:south_only_vernier [expr {![llength $south_extra]}] "other pins on the south edge [lrange $south_extra 0 4]"

  set bcast [ports_matching {bcast*}]
  set north [concat [ports_matching $north_pins_west] [lrange $bcast 0 [expr {$north_bcast_split - 1}]] \
    $clock_port [lrange $bcast $north_bcast_split end] [ports_matching $north_pins_east]]
  check_pin_row north $north north $pin_layer_ns

  set clock_x [lindex [pin_place $clock_port] 2]
  set centre [expr {($die_x0 + $die_x1) / 2}]
  check pins:clock_tap [expr {$clock_x ne "" && abs($clock_x - $centre) <= 1.0}] \
    "$clock_port at x = $clock_x um, centre $centre um"

  set supply_pins {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layers {}
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
    }
    lappend supply_pins $net_name=[lsort -unique $layers]
  }
  check power:pins [expr {$supply_pins eq [list VDD=$strap_layer VSS=$strap_layer]}] "supply pins $supply_pins"
}

# ============================================================================
# Top level
# ============================================================================

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Blockages as boxes in microns, hard or soft
proc blockages {soft} {
  set boxes {}
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft] == $soft} {
      lappend boxes [box_um [$blockage getBBox]]
    }
  }
  return $boxes
}

proc covered {area boxes} {
  lassign $area x0 y0 x1 y1
  if {$x1 - $x0 < 0.01 || $y1 - $y0 < 0.01} {
    return 1
  }
  foreach box $boxes {
    if {[contains $box $area]} {
      return 1
    }
  }
  return 0
}

# Free distance from a macro side to the nearest macro or the die edge
proc side_clearance {inst side others} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set gap [expr {$side eq "west" ? $x0 - $::die_x0 : $::die_x1 - $x1}]
  foreach other $others {
    if {$other eq $inst} continue
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    if {$oy0 >= $y1 || $oy1 <= $y0} continue
    if {$side eq "west" && $ox1 <= $x0} { set gap [expr {min($gap, $x0 - $ox1)}] }
    if {$side eq "east" && $ox0 >= $x1} { set gap [expr {min($gap, $ox0 - $x1)}] }
  }
  return $gap
}

# Sides of a placed macro that carry signal pins
proc pin_sides {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    if {$px0 - $x0 < 1.0} { lappend sides west }
    if {$x1 - $px1 < 1.0} { lappend sides east }
  }
  return [lsort -unique $sides]
}

# Side (south or north) of the placed macro nearest a pin
proc pin_face {inst pin} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set iterm [$inst findITerm $pin]
  lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
  return [expr {$py0 - $y0 < $y1 - $py1 ? "south" : "north"}]
}

if {$design_name eq "mstg_top"} {
  set sites    [instances_of mstg_site]
  set patterns [instances_of $pattern_master]
  set logs     [instances_of $log_master]
  set macros   [concat $sites $patterns $logs]
  set hard     [blockages 0]
  set soft     [blockages 1]

  # Site row
  set index 0
  set misses {}
  foreach inst $sites {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set expected [expr {$site_x0 + $index * $site_pitch}]
    if {[$inst getName] ne [lindex $site_instances $index] || abs($x0 - $expected) > 0.01 || [$inst getOrient] ne "R0"} {
      lappend misses "[$inst getName] at $x0 [$inst getOrient]"
    }
    incr index
  }
  check sites:row [expr {[llength $sites] == [llength $site_instances] && ![llength $misses]}] \
    "[llength $sites] sites at x = $site_x0 + $site_pitch k, R0 [lrange $misses 0 3]"

  set wide {}
  foreach left [lrange $sites 0 end-1] right [lrange $sites 1 end] {
    set gap [expr {[um [[$right getBBox] xMin]] - [um [[$left getBBox] xMax]]}]
    if {$gap < 0 || $gap > $max_channel} {
      lappend wide [format "%s-%s %.2f" [$left getName] [$right getName] $gap]
    }
  }
  check sites:channels [expr {![llength $wide]}] "channels between sites within 0 to $max_channel um $wide"

  # Macro orientation, row and port sides
  set misses {}
  set index 0
  foreach inst $patterns {
    set x0 [um [[$inst getBBox] xMin]]
    set expected [expr {$core_x0 + $pattern_west_gap + $index * ([um [[$inst getMaster] getWidth]] + $pattern_gap)}]
    if {[$inst getOrient] ne "MX" || abs($x0 - $expected) > 0.01} {
      lappend misses "[$inst getName] [$inst getOrient] at $x0"
    }
    if {[pin_face $inst {dout1[0]}] ne "south" || [pin_face $inst {din0[0]}] ne "north"} {
      lappend misses "[$inst getName] ports face the wrong way"
    }
    incr index
  }
  check macros:pattern_row [expr {[llength $patterns] == 4 && ![llength $misses]}] \
    "[llength $patterns] pattern-buffer macros FS from $pattern_west_gap um east of the core's west edge, read port south $misses"

  set misses {}
  foreach inst $logs {
    if {[$inst getOrient] ne "R0" || [pin_face $inst {dout0[0]}] ne "south"} {
      lappend misses "[$inst getName] [$inst getOrient]"
    }
  }
  check macros:log [expr {[llength $logs] == 2 && ![llength $misses]}] "[llength $logs] log macros R0, port 0 south $misses"

  set misses {}
  foreach inst [concat $patterns $logs] {
    foreach side [pin_sides $inst] {
      set gap [side_clearance $inst $side $macros]
      if {$gap < $min_side_channel} {
        lappend misses [format "%s %s %.1f" [$inst getName] $side $gap]
      }
    }
  }
  check macros:side_pins [expr {![llength $misses]}] "side pins face at least $min_side_channel um of channel $misses"

  # Halos: a hard blockage along every side of every macro, and no cell in it
  set misses {}
  foreach inst $macros {
    set halo [expr {[[$inst getMaster] getName] eq "mstg_site" ? $site_halo : $macro_halo}]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set ring [list \
      [list [expr {$x0 - $halo}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + $halo}] $y1] \
      [list $x0 [expr {$y0 - $halo}] $x1 $y0] [list $x0 $y1 $x1 [expr {$y1 + $halo}]]]
    foreach strip $ring {
      lassign $strip sx0 sy0 sx1 sy1
      set strip [list [expr {max($sx0, $core_x0)}] [expr {max($sy0, $core_y0)}] \
        [expr {min($sx1, $core_x1)}] [expr {min($sy1, $core_y1)}]]
      if {![covered $strip $hard]} {
        lappend misses "[$inst getName] $strip"
      }
    }
  }
  check halos:blockages [expr {![llength $misses]}] "hard blockages cover every halo [lrange $misses 0 2]"

  # Channels between neighbouring macros: a soft blockage and no logic
  set channels {}
  foreach row [list $sites $patterns $logs] {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
      lassign [box_um [$left getBBox]] lx0 ly0 lx1 ly1
      lassign [box_um [$right getBBox]] rx0 ry0 rx1 ry1
      lappend channels [list $lx1 [expr {max($ly0, $ry0)}] $rx0 [expr {min($ly1, $ry1)}]]
    }
  }
  set misses {}
  foreach channel $channels {
    if {![covered $channel $soft]} {
      lappend misses "no soft blockage $channel"
    }
  }
  set keepout [concat $channels]
  foreach inst $macros {
    set halo [expr {[[$inst getMaster] getName] eq "mstg_site" ? $site_halo : $macro_halo}]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  }
  set intruders {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in [list $tap_cell $endcap_cell]} continue
    if {[string match *buf* [$master getName]]} continue
    set box [box_um [$inst getBBox]]
    foreach area $keepout {
      if {[overlaps $area $box]} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  check channels:blockages [expr {![llength $misses]}] "[llength $channels] channels have soft blockages [lrange $misses 0 2]"
  check channels:logic [expr {![llength $intruders]}] "[llength $intruders] logic cells in halos and channels [lrange $intruders 0 4]"

  # Unit fences: receiver, one above each site, write pipeline, fail log
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set expected [concat receiver [lmap inst $sites {format site_if%d [lsearch $sites $inst]}] write log]
  set misses {}
  set strays {}
  foreach name $expected {
    set region [$block findRegion $name]
    if {$region eq "NULL" || [llength [$region getGroups]] != 1} {
      lappend misses "$name missing"
      continue
    }
    set box [box_um [lindex [$region getBoundaries] 0]]
    set cells [[lindex [$region getGroups] 0] getInsts]
    if {![llength $cells]} {
      lappend misses "$name empty"
    }
    foreach inst $cells {
      if {![contains $box [box_um [$inst getBBox]]]} {
        lappend strays [$inst getName]
      }
    }
    if {[string match site_if* $name]} {
      lassign [box_um [[lindex $sites [string range $name 7 end]] getBBox]] sx0 sy0 sx1 sy1
      lassign $box rx0 ry0 rx1 ry1
      if {$rx0 < $sx0 - 0.5 || $rx1 > $sx1 + 0.5 || $ry0 < $sy1 || $ry0 > $sy1 + $site_halo + $row_height} {
        lappend misses "$name not above its site"
      }
    }
  }
  check regions:fences [expr {![llength $misses]}] "[llength $expected] unit fences $misses"
  check regions:members [expr {![llength $strays]}] "[llength $strays] fenced cells outside their fence [lrange $strays 0 4]"

  # South edge: vernier pins under the matching site pins, then the link
  check_pin_row south $top_south_pins south $pin_layer_ns
  set site_master [[ord::get_db] findMaster mstg_site]
  set misaligned {}
  set index 0
  foreach inst $sites {
    set origin [um [lindex [$inst getLocation] 0]]
    foreach site_pin $site_south_pins {
      set top_pin [lindex $top_south_pins $index]
      set box [[lindex [[$site_master findMTerm $site_pin] getMPins] 0] getBBox]
      set expected [expr {$origin + ([um [$box xMin]] + [um [$box xMax]]) / 2}]
      set x [lindex [pin_place $top_pin] 2]
      if {$x eq "" || abs($x - $expected) > 0.5} {
        lappend misaligned $top_pin
      }
      incr index
    }
  }
  check pins:vernier_alignment [expr {![llength $misaligned]}] "[llength $misaligned] vernier pins away from their site pin [lrange $misaligned 0 4]"

  set west [concat [ports_matching $west_pins_south] core_clk [ports_matching $west_pins_north]]
  check_pin_row west $west west $pin_layer_we

  # met5 straps over every site
  set over {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "met5"} {
          lappend over [box_um $wire]
        }
      }
    }
  }
  set bare {}
  foreach inst $sites {
    set crossed 0
    foreach strap $over {
      if {[overlaps $strap [box_um [$inst getBBox]]]} {
        incr crossed
      }
    }
    if {$crossed < 2} {
      lappend bare [$inst getName]
    }
  }
  check power:met5_over_sites [expr {![llength $bare]}] "met5 straps cross every site $bare"
}

# ============================================================================
# Verdict
# ============================================================================

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
