# ----------------------------------------------------------------------------
# htree_wires.tcl: drawn met4 and met5 wiring of the H-tree nets
# ----------------------------------------------------------------------------

# The H-tree nets are drawn, not routed: horizontal runs on met5, vertical
# runs on met4 and a via stack down to each buffer pin. Each net keeps its
# drawing as regular wiring, which extraction reads, and as special wiring
# of the same shapes, which both routers leave alone and route around.

set tech [ord::get_db_tech]

proc layer_named {name} {
  return [[ord::get_db_tech] findLayer $name]
}

# Shapes per layer as {x0 y0 x1 y1 owner}
array set obstacles {}
set wire_spacing [dict create met4 [to_dbu 0.4] met5 [to_dbu 1.6]]

proc add_obstacle {layer x0 y0 x1 y1 owner} {
  lappend ::obstacles($layer) [list $x0 $y0 $x1 $y1 $owner]
}

proc is_clear {layer x0 y0 x1 y1 {owner ""}} {
  if {![info exists ::obstacles($layer)]} {
    return 1
  }
  set gap [dict get $::wire_spacing $layer]
  foreach shape $::obstacles($layer) {
    lassign $shape sx0 sy0 sx1 sy1 other
    if {$owner ne "" && $other eq $owner} continue
    if {$x0 < $sx1 + $gap && $x1 > $sx0 - $gap && $y0 < $sy1 + $gap && $y1 > $sy0 - $gap} {
      set ::blocking $shape
      return 0
    }
  }
  return 1
}

# Power straps, and the macros and sites, which block met4
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set name [[$box getTechLayer] getName]
      if {$name in {met4 met5}} {
        add_obstacle $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [to_dbu $htree_macro_clearance]
    add_obstacle met4 [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]
  }
}

# ============================================================================
# Pin access
# ============================================================================

# Stack points of a buffer pin: the pin's squarest li1 rectangle, a met1 step
# toward the cell's middle and a met3 step toward the wire's track, so that
# every layer of the stack meets its minimum area.
proc pin_stack_points {iterm toward_y} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set best ""
  set best_size -1
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "li1"} continue
      set size [expr {min([$box getDX], [$box getDY])}]
      if {$size > $best_size} {
        set best $box
        set best_size $size
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 70 "[$inst getName]/[[$iterm getMTerm] getName] has no li1 shape"
  }
  set cx [expr {([$best xMin] + [$best xMax]) / 2}]
  set cy [expr {([$best yMin] + [$best yMax]) / 2}]
  set width  [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x0 y0
  switch [$inst getOrient] {
    R0   { set px [expr {$x0 + $cx}];           set py [expr {$y0 + $cy}] }
    MX   { set px [expr {$x0 + $cx}];           set py [expr {$y0 + $height - $cy}] }
    MY   { set px [expr {$x0 + $width - $cx}];  set py [expr {$y0 + $cy}] }
    R180 { set px [expr {$x0 + $width - $cx}];  set py [expr {$y0 + $height - $cy}] }
    default { utl::error FLW 71 "[$inst getName] has orientation [$inst getOrient]" }
  }
  # The stack stands on the manufacturing grid, which a pin's centre can miss
  # by half a step.
  set grid [expr {[[ord::get_db_tech] getManufacturingGrid] > 0 ? [[ord::get_db_tech] getManufacturingGrid] : 1}]
  set px [expr {round(double($px) / $grid) * $grid}]
  set py [expr {round(double($py) / $grid) * $grid}]
  set middle [expr {$x0 + $width / 2}]
  set step1 [expr {$middle > $px ? [to_dbu 0.2] : -[to_dbu 0.2]}]
  set x1 [expr {$px + $step1}]
  # The met3 step keeps the pads of its two vias a met3 spacing apart
  # (0.165 + 0.3 + 0.16 um); at 0.4 um they stood 0.075 um apart, a notch
  # that the rule deck and the router flag (run 13).
  set toward [expr {$toward_y >= $py ? 1 : -1}]
  set step3 [to_dbu 0.63]
  # The met4 piece from the via that lands from met5 at toward_y to the
  # step's end must either let the two met4 pads overlap (0.59 + 0.165 um)
  # or keep them a met4 spacing apart (0.3 um more).
  set overlap [to_dbu 0.755]
  set apart   [to_dbu 1.055]
  set y2 [expr {$py + $toward * $step3}]
  set piece [expr {abs($toward_y - $y2)}]
  if {$piece > $overlap && $piece < $apart} {
    if {($toward_y - $y2) * $toward > 0} {
      set step3 [expr {$step3 + $piece - $overlap}]
    } else {
      set step3 [expr {$step3 + $apart - $piece}]
    }
  }
  return [list $px $py $x1 $py $x1 [expr {$py + $toward * $step3}]]
}

# ============================================================================
# Wire encoding
# ============================================================================

proc wire_begin {net} {
  global drawing
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set drawing [dict create net $net encoder [odb::dbWireEncoder] layer "" x 0 y 0 junctions {} shapes {}]
  [dict get $drawing encoder] begin [odb::dbWire_create $net]
}

proc wire_record {junction} {
  global drawing
  dict set drawing junctions $junction [list [dict get $drawing layer] [dict get $drawing x] [dict get $drawing y]]
  return $junction
}

proc wire_start {layer_name x y} {
  global drawing
  [dict get $drawing encoder] newPath [layer_named $layer_name] FIXED
  dict set drawing layer $layer_name
  dict set drawing x $x
  dict set drawing y $y
  return [wire_record [[dict get $drawing encoder] addPoint $x $y]]
}

proc wire_from {junction} {
  global drawing
  lassign [dict get $drawing junctions $junction] layer x y
  [dict get $drawing encoder] newPath $junction
  dict set drawing layer $layer
  dict set drawing x $x
  dict set drawing y $y
}

proc wire_to {x y} {
  global drawing
  set layer [dict get $drawing layer]
  set half [expr {[[layer_named $layer] getWidth] / 2}]
  set x0 [dict get $drawing x]
  set y0 [dict get $drawing y]
  if {$x0 != $x && $y0 != $y} {
    utl::error FLW 72 "diagonal wire on $layer from $x0 $y0 to $x $y"
  }
  dict lappend drawing shapes [list rect $layer [expr {min($x0, $x) - $half}] [expr {min($y0, $y) - $half}] \
    [expr {max($x0, $x) + $half}] [expr {max($y0, $y) + $half}]]
  dict set drawing x $x
  dict set drawing y $y
  return [wire_record [[dict get $drawing encoder] addPoint $x $y]]
}

proc wire_via {name} {
  global drawing
  set via [[ord::get_db_tech] findVia $name]
  set bottom [[$via getBottomLayer] getName]
  set top [[$via getTopLayer] getName]
  set layer [dict get $drawing layer]
  if {$layer eq $bottom} {
    dict set drawing layer $top
  } elseif {$layer eq $top} {
    dict set drawing layer $bottom
  } else {
    utl::error FLW 73 "via $name does not reach $layer"
  }
  dict lappend drawing shapes [list via $name [dict get $drawing x] [dict get $drawing y]]
  return [wire_record [[dict get $drawing encoder] addTechVia $via]]
}

proc wire_iterm {iterm} {
  global drawing
  [dict get $drawing encoder] addITerm $iterm
}

# Via stack from the current point on met4 down to a pin, whose stack points
# lie below it
proc wire_down_to_pin {iterm points} {
  lassign $points px py x1 y1 x2 y2
  wire_to $x2 $y2
  wire_via M3M4_PR
  wire_to $x1 $y1
  wire_via M2M3_PR
  wire_via M1M2_PR
  wire_to $px $py
  wire_via L1M1_PR
  wire_iterm $iterm
}

# Layer boxes of a recorded shape
proc shape_boxes {shape} {
  if {[lindex $shape 0] eq "rect"} {
    return [lrange $shape 1 end]
  }
  lassign $shape kind name x y
  set boxes {}
  foreach box [[[ord::get_db_tech] findVia $name] getBoxes] {
    lappend boxes [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
  return $boxes
}

# The special copy of every shape, and the shapes as obstacles
proc wire_end {} {
  global drawing
  set net [dict get $drawing net]
  [dict get $drawing encoder] end
  set owner [$net getName]
  set conflicts 0
  foreach shape [dict get $drawing shapes] {
    foreach {layer x0 y0 x1 y1} [shape_boxes $shape] {
      if {$layer in {met4 met5} && ![is_clear $layer $x0 $y0 $x1 $y1 $owner]} {
        lassign $::blocking bx0 by0 bx1 by1 other
        utl::warn FLW 78 [format "%s: %s shape at %.2f %.2f %.2f %.2f is too close to %s at %.2f %.2f %.2f %.2f" \
          $owner $layer [to_microns $x0] [to_microns $y0] [to_microns $x1] [to_microns $y1] $other \
          [to_microns $bx0] [to_microns $by0] [to_microns $bx1] [to_microns $by1]]
        incr conflicts
      }
    }
  }
  # Shapes of the net itself that neither overlap nor keep the layer's
  # spacing form a notch, which the rule deck flags as spacing (m4.2 on a
  # leaf of run 24, a run beside a tap's stub).
  set own {}
  foreach shape [dict get $drawing shapes] {
    foreach {layer x0 y0 x1 y1} [shape_boxes $shape] {
      if {$layer in {met4 met5}} {
        lappend own [list $layer $x0 $y0 $x1 $y1]
      }
    }
  }
  set count [llength $own]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $own $i] layer x0 y0 x1 y1
    set gap [[layer_named $layer] getSpacing]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $own $j] other bx0 by0 bx1 by1
      if {$other ne $layer} continue
      if {!($x0 < $bx1 + $gap && $x1 > $bx0 - $gap && $y0 < $by1 + $gap && $y1 > $by0 - $gap)} continue
      if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} continue
      set abut_x [expr {($x0 == $bx1 || $x1 == $bx0) && $y0 < $by1 && $y1 > $by0}]
      set abut_y [expr {($y0 == $by1 || $y1 == $by0) && $x0 < $bx1 && $x1 > $bx0}]
      if {$abut_x || $abut_y} continue
      # The gap between the two, which another shape of the net may fill
      if {$x0 < $bx1 && $x1 > $bx0} {
        set gap_box [list [expr {max($x0, $bx0)}] [expr {min($y1, $by1)}] [expr {min($x1, $bx1)}] [expr {max($y0, $by0)}]]
      } elseif {$y0 < $by1 && $y1 > $by0} {
        set gap_box [list [expr {min($x1, $bx1)}] [expr {max($y0, $by0)}] [expr {max($x0, $bx0)}] [expr {min($y1, $by1)}]]
      } else {
        set gap_box [list [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}] [expr {max($x0, $bx0)}] [expr {max($y0, $by0)}]]
      }
      lassign $gap_box gx0 gy0 gx1 gy1
      set filled 0
      foreach shape $own {
        lassign $shape fill_layer fx0 fy0 fx1 fy1
        if {$fill_layer eq $layer && $fx0 <= $gx0 && $fy0 <= $gy0 && $fx1 >= $gx1 && $fy1 >= $gy1} {
          set filled 1
          break
        }
      }
      if {$filled} continue
      utl::warn FLW 177 [format "%s: %s shapes at %.3f %.3f %.3f %.3f and %.3f %.3f %.3f %.3f neither overlap nor keep %.2f um" \
        $owner $layer [to_microns $x0] [to_microns $y0] [to_microns $x1] [to_microns $y1] \
        [to_microns $bx0] [to_microns $by0] [to_microns $bx1] [to_microns $by1] [to_microns $gap]]
      incr conflicts
    }
  }
  if {$conflicts} {
    utl::error FLW 79 "$owner: $conflicts drawn shapes break the spacing to other shapes or to the net's own"
  }
  set swire [odb::dbSWire_create $net FIXED]
  foreach shape [dict get $drawing shapes] {
    if {[lindex $shape 0] eq "rect"} {
      lassign $shape kind layer x0 y0 x1 y1
      odb::dbSBox_create $swire [layer_named $layer] $x0 $y0 $x1 $y1 NONE
    } else {
      lassign $shape kind name x y
      odb::dbSBox_create $swire [[ord::get_db_tech] findVia $name] $x $y NONE
    }
    foreach {layer x0 y0 x1 y1} [shape_boxes $shape] {
      if {$layer in {met4 met5}} {
        add_obstacle $layer $x0 $y0 $x1 $y1 $owner
      }
    }
  }
  keep_out_beside [dict get $drawing shapes]
  $net setSpecial
  $net setDoNotTouch 1
}

# The track on each side of every long drawn met4 and met5 piece is kept free
# of routing by an obstruction over the piece and those tracks, so that a
# drawn net's load does not change with the signal wires that each whole
# route lays beside it. In run 25 leaf 3's extracted load went from 0.391 to
# 0.344 pF between the routes of rounds 9 and 10 with the same drawn wires
# (coupling 0.085 to 0.058 pF), and the stub trim, which only lengthens,
# chased that change. The final stage removes these obstructions with the
# other routing obstructions (flow/final.tcl).
proc keep_out_beside {shapes} {
  set block [ord::get_db_block]
  set least [to_dbu $::htree_keep_out_length]
  foreach shape $shapes {
    if {[lindex $shape 0] ne "rect"} continue
    lassign $shape kind layer_name x0 y0 x1 y1
    if {$layer_name ni {met4 met5} || max($x1 - $x0, $y1 - $y0) < $least} continue
    set layer [layer_named $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$x1 - $x0 < $y1 - $y0} {
      lassign [$grid getGridPatternX 0] offset count pitch
      odb::dbObstruction_create $block $layer [expr {$x0 - $pitch}] $y0 [expr {$x1 + $pitch}] $y1
    } else {
      lassign [$grid getGridPatternY 0] offset count pitch
      odb::dbObstruction_create $block $layer $x0 [expr {$y0 - $pitch}] $x1 [expr {$y1 + $pitch}]
    }
  }
}

# ============================================================================
# Net drawing
# ============================================================================

# A net is a spine on one met5 track with branches down to its pins. A
# direct branch drops on met4 to a pin near the track. A run drops on met4
# at its own x to a bridge track near the pin, which carries it on met5 to
# the pin's own stub. Every met4 piece that reaches a gate is then a short
# stub, and the long met4 runs join the net on met5 only, so no gate sees
# them alone.
#
# branches: {pin iterm points} {run iterm points run_x bridge_y}
# extent:   the spine's west and east ends, which may reach past the
#           branches to carry a balancing stub
proc draw_net {net track_y branches west east} {
  set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
  set west [expr {($west / $grid) * $grid}]
  set east [expr {(($east + $grid - 1) / $grid) * $grid}]
  set xs [list $west $east]
  foreach branch $branches {
    set points [lindex $branch 2]
    lappend xs [expr {[lindex $branch 0] eq "run" ? [lindex $branch 3] : [lindex $points 4]}]
  }
  set xs [lsort -integer -unique $xs]

  wire_begin $net
  set at [dict create]
  dict set at [lindex $xs 0] [wire_start met5 [lindex $xs 0] $track_y]
  foreach x [lrange $xs 1 end] {
    dict set at $x [wire_to $x $track_y]
  }

  # The spine's ends, for the balancing stubs trimmed on the routed layout
  foreach {key value} [list htree_track $track_y htree_west [lindex $xs 0] htree_east [lindex $xs end] \
      htree_west_junction [dict get $at [lindex $xs 0]] htree_east_junction [dict get $at [lindex $xs end]]] {
    odb::dbIntProperty_create $net $key $value
  }
  foreach branch $branches {
    lassign $branch kind iterm points run_x bridge_y
    lassign $points px py x1 y1 x2 y2
    if {$kind eq "pin"} {
      wire_from [dict get $at $x2]
      wire_via M4M5_PR
      wire_down_to_pin $iterm $points
    } else {
      wire_from [dict get $at $run_x]
      wire_via M4M5_PR
      wire_to $run_x $bridge_y
      wire_via M4M5_PR
      wire_to $x2 $bridge_y
      wire_via M4M5_PR
      wire_down_to_pin $iterm $points
    }
  }
  wire_end
}

# Capacitance of a spine and its branches, for balancing the leaf loads, at
# the layers' extracted capacitance per micron
proc unit_capacitance {layer_name} {
  return [dict get $::htree_wire_capacitance $layer_name]
}

proc drawn_capacitance {track_y branches west east} {
  set met4 [unit_capacitance met4]
  set met5 [unit_capacitance met5]
  set total [expr {[to_microns [expr {$east - $west}]] * $met5}]
  foreach branch $branches {
    lassign $branch kind iterm points run_x bridge_y
    lassign $points px py x1 y1 x2 y2
    if {$kind eq "pin"} {
      set total [expr {$total + [to_microns [expr {abs($track_y - $y2)}]] * $met4}]
    } else {
      set total [expr {$total + [to_microns [expr {abs($track_y - $bridge_y) + abs($bridge_y - $y2)}]] * $met4 \
        + [to_microns [expr {abs($x2 - $run_x)}]] * $met5}]
    }
  }
  return $total
}

# ============================================================================
# Tracks and runs
# ============================================================================

# The met5 track nearest to y on which a wire from x0 to x1 is clear
proc free_track {y x0 x1 {owner ""}} {
  set grid [$::block findTrackGrid [layer_named met5]]
  lassign [$grid getGridPatternY 0] offset count pitch
  set half [expr {[[layer_named met5] getWidth] / 2}]
  set base [expr {round(double($y - $offset) / $pitch)}]
  for {set step 0} {$step < 200} {incr step} {
    foreach index [lsort -unique [list [expr {$base - $step}] [expr {$base + $step}]]] {
      set track [expr {$offset + $index * $pitch}]
      if {[is_clear met5 [expr {min($x0, $x1) - $half}] [expr {$track - $half}] \
          [expr {max($x0, $x1) + $half}] [expr {$track + $half}] $owner]} {
        return $track
      }
    }
  }
  utl::error FLW 74 "no free met5 track near [to_microns $y] um from [to_microns $x0] to [to_microns $x1] um"
}

# The met4 track nearest to x on which a wire from y0 to y1 is clear
proc free_column {x y0 y1 {owner ""}} {
  set grid [$::block findTrackGrid [layer_named met4]]
  lassign [$grid getGridPatternX 0] offset count pitch
  set half [to_dbu 0.59]
  set base [expr {round(double($x - $offset) / $pitch)}]
  for {set step 0} {$step < 2000} {incr step} {
    foreach index [lsort -unique [list [expr {$base - $step}] [expr {$base + $step}]]] {
      set column [expr {$offset + $index * $pitch}]
      if {[is_clear met4 [expr {$column - $half}] [expr {min($y0, $y1) - $half}] \
          [expr {$column + $half}] [expr {max($y0, $y1) + $half}] $owner]} {
        return $column
      }
    }
  }
  utl::error FLW 75 "no free met4 column near [to_microns $x] um from [to_microns $y0] to [to_microns $y1] um"
}

# Whether a buffer's pin stubs can drop from its pins to the given tracks
proc stubs_clear {inst tracks} {
  foreach {pin track} $tracks {
    lassign [pin_stack_points [$inst findITerm $pin] $track] px py x1 y1 x2 y2
    set half [to_dbu 0.59]
    set reach [expr {$half + [to_dbu 3.4]}]
    if {![is_clear met4 [expr {$x2 - $half}] [expr {min($y2, $track) - $reach}] \
        [expr {$x2 + $half}] [expr {max($y2, $track) + $reach}]]} {
      return 0
    }
  }
  return 1
}
