# ----------------------------------------------------------------------------
# htree_trim.tcl: leaf stubs trimmed on the extracted layout
# ----------------------------------------------------------------------------

# Every leaf's taps are brought to the latest leaf's arrival at ss by
# lengthening its met5 stub into the lane kept free beside it. The leaf
# buffers drive the same cells, so their lateness follows their loads, which
# the placement estimate got only to within about 0.2 pF.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set half  [expr {round(0.8 * $dbu)}]
set met5  [[ord::get_db_tech] findLayer met5]

proc net_property {net name} {
  set property [odb::dbIntProperty_find $net $name]
  if {$property eq "NULL"} {
    utl::error FLW 80 "[$net getName] has no $name"
  }
  return [$property getValue]
}

proc set_net_property {net name value} {
  odb::dbProperty_destroy [odb::dbIntProperty_find $net $name]
  odb::dbIntProperty_create $net $name $value
}

# ============================================================================
# Leaf arrivals
# ============================================================================

# The leaves are read at the taps' inputs, or, in a round with ECO_TRIM_OUTPUTS
# (flow/eco.tcl), at their outputs, where the tap spread is measured: run 23's
# sixth round balanced the inputs within 0.014 ns, and the taps' outputs then
# read 3.177 to 3.253 ns, since the longer stubs slow the slew at the inputs.
set trim_pin [expr {[info exists ::env(ECO_TRIM_OUTPUTS)] && $::env(ECO_TRIM_OUTPUTS) ? "X" : "A"}]
set leaves [dict create]
foreach net [$block getNets] {
  if {[odb::dbIntProperty_find $net htree_side] eq "NULL"} continue
  set times {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "A"} continue
    set pin [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/$trim_pin]
    lappend times [get_property $pin arrival_max_rise]
  }
  dict set leaves $net [expr {[tcl::mathfunc::max {*}$times] / 2 + [tcl::mathfunc::min {*}$times] / 2}]
}
if {[dict size $leaves] != 4} {
  utl::error FLW 81 "[dict size $leaves] leaf nets carry a balancing stub, expected 4"
}
set latest [tcl::mathfunc::max {*}[dict values $leaves]]

# ============================================================================
# Stubs
# ============================================================================

set unit [dict get $htree_wire_capacitance met5]
dict for {net time} $leaves {
  set late [expr {$latest - $time}]
  set name [$net getName]
  if {$late <= $htree_trim_tolerance} {
    utl::info FLW 82 [format "%s: taps at %.3f ns, %.3f ns early, kept" $name $time $late]
    continue
  }
  set side  [net_property $net htree_side]
  set track [net_property $net htree_track]
  set end_key [expr {$side > 0 ? "htree_east" : "htree_west"}]
  set end [net_property $net $end_key]
  set junction [net_property $net ${end_key}_junction]

  # The lane beyond the stub's end, which starts within a grid step of it
  set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
  set lane ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $met5 || [$box yMin] != $track - $half} continue
    if {($side > 0 && abs([$box xMin] - $end - $half) <= $grid) || ($side < 0 && abs([$box xMax] - $end + $half) <= $grid)} {
      set lane $obstruction
    }
  }
  # A leaf whose lane the rounds before have used up keeps its stub: in run
  # 25 leaf 3 took 457, 18 and 124 um in rounds 1 to 3, the last of them cut
  # to the lane that was left (FLW-0084), and its taps stood 0.01 ns before
  # the latest leaf's on round 3's extraction, where round 4 stopped on it.
  # The tap spread of the final layout is checked by make targets.
  if {$lane eq ""} {
    utl::warn FLW 83 [format "%s: taps at %.3f ns, %.3f ns early, no free lane left beyond its stub, kept" $name $time $late]
    continue
  }
  set box [$lane getBBox]
  set far [expr {$side > 0 ? [$box xMax] - $half : [$box xMin] + $half}]
  set length [expr {round($late / $htree_trim_slope / $unit * $dbu / $grid) * $grid}]
  set room [expr {abs($far - $end)}]
  if {$length > $room} {
    utl::warn FLW 84 [format "%s: %.0f um of stub wanted, %.0f um of lane left" $name \
      [expr {double($length) / $dbu}] [expr {double($room) / $dbu}]]
    set length $room
  }
  set new_end [expr {$end + $side * $length}]

  # Regular wiring for extraction, its special copy for the routers
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $junction FIXED
  set new_junction [$encoder addPoint $new_end $track]
  $encoder end
  odb::dbSBox_create [lindex [$net getSWires] 0] $met5 [expr {min($end, $new_end) - $half}] [expr {$track - $half}] \
    [expr {max($end, $new_end) + $half}] [expr {$track + $half}] NONE
  set_net_property $net $end_key $new_end
  set_net_property $net ${end_key}_junction $new_junction

  set x0 [$box xMin]
  set x1 [$box xMax]
  odb::dbObstruction_destroy $lane
  if {$side > 0 && $x1 - $new_end - 2 * $half > $dbu} {
    odb::dbObstruction_create $block $met5 [expr {$new_end + $half}] [expr {$track - $half}] $x1 [expr {$track + $half}]
  } elseif {$side < 0 && $new_end - $x0 - 2 * $half > $dbu} {
    odb::dbObstruction_create $block $met5 $x0 [expr {$track - $half}] [expr {$new_end - $half}] [expr {$track + $half}]
  }
  utl::info FLW 82 [format "%s: taps at %.3f ns, %.3f ns early, stub %.0f um longer" $name $time $late \
    [expr {double($length) / $dbu}]]
}
