# ----------------------------------------------------------------------------
# clock_close.tcl: the top's clock set once more on its last routed round
# ----------------------------------------------------------------------------

# Run 26's tenth round left leaf 3 of the H-tree 0.09 ns before the others
# with its lane used up (tap spread 0.135 ns at ss), and the top's units from
# 5.201 to 6.070 ns at ss (core skew 0.869 ns, limit 0.6 ns): one unit in the
# core band early and two padded units of tap 1_core_1 late, while the rounds
# that kept the clock as it stood set none of them again. This stage changes
# only what those misses need, on the round's extraction, and leaves the
# route to a closing round (flow/eco.tcl) that keeps every other clock wire:
# - a leaf that stands early gets its met5 stub lengthened, into its lane or
#   else into free room on its track, as the rounds' stub trim does
#   (flow/htree_trim.tcl);
# - the window of register insertion ends at the latest register that no
#   padding can move (the sites' and those of the units without padding), a
#   unit with padding that ends after it gives up padding cells, and a unit
#   that starts more than the window before it gets one trim cell in front,
#   each unit read with the shift of its leaf's new stub.
# The stub and padding procedures follow flow/htree_trim.tcl and
# flow/pad_trim.tcl, which are inputs of every ECO round and are left as
# they were, so that the rounds stay as they ran.
# Routing only the changed nets among the old wires did not converge here: a
# trial of this stage with that route on run 26's tenth round ended at 190
# router markers, on the new padding net in the core band and on long nets
# of the timing-set table's read logic that its repairs had changed.

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
source flow/incremental.tcl
source flow/pad_trim.tcl
set out $::env(BUILD_DIR)/$design_name
set_thread_count $::env(THREADS)
set clock_input  $::env(CLOCK_INPUT)
set clock_output $::env(CLOCK_OUTPUT)

# Width of the window of register insertion at ss (ns): the core skew limit
# of 0.6 ns less 20 ps for the changed nets' routes.
set close_window 0.58
# As in the ECO rounds (flow/eco.tcl): registers that read over this clock
# slew at ss are left to the gate split, the sites' registers are taken at
# their view's insertion plus this lateness (ns), and padding goes in as
# clkbuf_8 cells.
set close_gate_slew    0.225
set pad_site_lateness  0.13
set close_trim_cells   {sky130_fd_sc_hd__clkbuf_8}

read_physical $hardened_blocks
read_corners $hardened_blocks
read_db $out/$clock_input.odb
read_spef -corner ss $out/${clock_input}_ss.spef
read_spef -corner ff $out/${clock_input}_ff.spef
set ::clock_tree_built 1
read_sdc constraints/${design_name}_flow.sdc
set_layer_parasitics
set_dont_use $repair_dont_use
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [open $out/${clock_output}.rpt w]

# ============================================================================
# Leaf stubs
# ============================================================================

set met5  [[ord::get_db_tech] findLayer met5]
set half  [expr {round(0.8 * $dbu)}]
set met5_spacing [$met5 getSpacing]

proc int_property {object name} {
  set property [odb::dbIntProperty_find $object $name]
  if {$property eq "NULL"} {
    utl::error FLW 190 "[$object getName] has no $name"
  }
  return [$property getValue]
}

proc set_int_property {object name value} {
  odb::dbProperty_destroy [odb::dbIntProperty_find $object $name]
  odb::dbIntProperty_create $object $name $value
}

# Free met5 on a track beyond x = end in the direction of side (dbu), up to
# limit: the nearest met5 wire, special wire, via landing or obstruction
# that comes within a spacing of the stub's outline, less that spacing. The
# obstruction given (a leaf's own lane) is not counted.
proc free_track {track end side limit lane} {
  global block met5 half met5_spacing
  set y0 [expr {$track - $half - $met5_spacing}]
  set y1 [expr {$track + $half + $met5_spacing}]
  set far [expr {$end + $side * $limit}]
  set lo [expr {min($end, $far)}]
  set hi [expr {max($end, $far)}]
  set nearest $limit
  set boxes {}
  set path_iterator [odb::dbWirePathItr]
  set path          [odb::dbWirePath]
  set path_shape    [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $path_iterator begin $wire
      while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
              if {[$box getTechLayer] eq $met5} {
                lappend boxes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                  [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
              }
            }
          } elseif {[$shape getTechLayer] eq $met5} {
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $met5} {
          lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    if {$obstruction eq $lane} continue
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $met5} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # A macro that draws on met5 blocks its whole outline.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
    foreach shape $shapes {
      if {[$shape getTechLayer] eq $met5} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        break
      }
    }
  }
  foreach box $boxes {
    lassign $box x0 by0 x1 by1
    if {$by1 <= $y0 || $by0 >= $y1 || $x1 < $lo - $met5_spacing || $x0 > $hi + $met5_spacing} continue
    # The leaf's own stub ends at end: shapes that reach back over it are its own.
    set distance [expr {$side > 0 ? $x0 - $end - $half - $met5_spacing : $end - $x1 - $half - $met5_spacing}]
    if {$distance < 0} continue
    set nearest [expr {min($nearest, $distance)}]
  }
  return $nearest
}

# Each leaf net's taps at their outputs, the middle of their range (ns)
proc leaf_arrivals {} {
  global block
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[odb::dbIntProperty_find $net htree_side] eq "NULL"} continue
    set times {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "A"} continue
      set pin [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/X]
      lappend times [get_property $pin arrival_max_rise]
    }
    dict set leaves [$net getName] [expr {[tcl::mathfunc::max {*}$times] / 2 + [tcl::mathfunc::min {*}$times] / 2}]
  }
  if {[dict size $leaves] != 4} {
    utl::error FLW 191 "[dict size $leaves] leaf nets carry a balancing stub, expected 4"
  }
  return $leaves
}

# Lengthens each early leaf's stub; returns the planned shift of each leaf (ns)
proc close_stubs {report} {
  global block dbu met5 half htree_wire_capacitance htree_trim_slope htree_trim_tolerance
  set leaves [leaf_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $leaves]]
  set unit [dict get $htree_wire_capacitance met5]
  set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
  set shifts [dict create]
  dict for {name time} $leaves {
    dict set shifts $name 0.0
    set late [expr {$latest - $time}]
    if {$late <= $htree_trim_tolerance} {
      puts $report [format "leaf %s: taps at %.3f ns, %.3f ns early, kept" $name $time $late]
      continue
    }
    set net [$block findNet $name]
    set side  [int_property $net htree_side]
    set track [int_property $net htree_track]
    set end_key [expr {$side > 0 ? "htree_east" : "htree_west"}]
    set end [int_property $net $end_key]
    set junction [int_property $net ${end_key}_junction]
    set lane "NULL"
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne $met5 || [$box yMin] != $track - $half} continue
      if {($side > 0 && abs([$box xMin] - $end - $half) <= $grid) || ($side < 0 && abs([$box xMax] - $end + $half) <= $grid)} {
        set lane $obstruction
      }
    }
    set length [expr {round($late / $htree_trim_slope / $unit * $dbu / $grid) * $grid}]
    set room [free_track $track $end $side $length $lane]
    set room [expr {$room / $grid * $grid}]
    if {$room <= 0} {
      utl::warn FLW 192 [format "%s: taps at %.3f ns, %.3f ns early, no free met5 beyond its stub" $name $time $late]
      puts $report [format "leaf %s: taps at %.3f ns, %.3f ns early, no free met5 beyond its stub" $name $time $late]
      continue
    }
    if {$room < $length} {
      utl::warn FLW 193 [format "%s: %.0f um of stub wanted, %.0f um free" $name \
        [expr {double($length) / $dbu}] [expr {double($room) / $dbu}]]
      set length $room
    }
    set new_end [expr {$end + $side * $length}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $junction FIXED
    set new_junction [$encoder addPoint $new_end $track]
    $encoder end
    if {[llength [$net getSWires]]} {
      odb::dbSBox_create [lindex [$net getSWires] 0] $met5 [expr {min($end, $new_end) - $half}] [expr {$track - $half}] \
        [expr {max($end, $new_end) + $half}] [expr {$track + $half}] NONE
    }
    set_int_property $net $end_key $new_end
    set_int_property $net ${end_key}_junction $new_junction
    if {$lane ne "NULL"} {
      set box [$lane getBBox]
      set x0 [$box xMin]
      set x1 [$box xMax]
      odb::dbObstruction_destroy $lane
      if {$side > 0 && $x1 - $new_end - 2 * $half > $dbu} {
        odb::dbObstruction_create $block $met5 [expr {$new_end + $half}] [expr {$track - $half}] $x1 [expr {$track + $half}]
      } elseif {$side < 0 && $new_end - $x0 - 2 * $half > $dbu} {
        odb::dbObstruction_create $block $met5 $x0 [expr {$track - $half}] [expr {$new_end - $half}] [expr {$track + $half}]
      }
    }
    set shift [expr {$late * double($length) / ($late / $htree_trim_slope / $unit * $dbu)}]
    dict set shifts $name $shift
    utl::info FLW 194 [format "%s: taps at %.3f ns, %.3f ns early, stub %.0f um longer (%s), about %.3f ns later" \
      $name $time $late [expr {double($length) / $dbu}] [expr {$lane eq "NULL" ? "free track" : "lane"}] $shift]
    puts $report [format "leaf %s: taps at %.3f ns, %.3f ns early, stub %.0f um longer, about %.3f ns later" \
      $name $time $late [expr {double($length) / $dbu}] $shift]
  }
  return $shifts
}

# The leaf net above a clock net, through the tap and anything below it
proc leaf_above {net} {
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    if {[odb::dbIntProperty_find $net htree_side] ne "NULL"} {
      return [$net getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [clock_input [$driver getInst]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ============================================================================
# Padding
# ============================================================================

proc close_padding {window shifts max_slew tap_cell trim_cells report} {
  global block
  set units [pad_units]
  set steps [pad_steps $units]
  dict for {master step} $steps {
    puts $report [format "padding step %-28s %.3f ns" $master $step]
  }

  # Registers that no padding moves: the sites' (clock pin, view's insertion
  # and the lateness of run 22's flat layout), each shifted with its leaf
  set views [site_views core_clk]
  lassign [dict get $views [balance_view $views]] insertion_min insertion_max
  set fixed_low {}
  set fixed_high {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::hardened_blocks} continue
    set leaf [leaf_above [[$inst findITerm core_clk] getNet]]
    set shift [expr {$leaf eq "" ? 0.0 : [dict get $shifts $leaf]}]
    set time [expr {[pin_arrival $inst core_clk] + $shift}]
    lappend fixed_low  [expr {$time + $insertion_min + $::pad_site_lateness}]
    lappend fixed_high [expr {$time + $insertion_max + $::pad_site_lateness}]
  }
  set ranges [dict create]
  dict for {name unit} $units {
    lassign $unit anchor pads pins
    set leaf [leaf_above [[clock_input $anchor] getNet]]
    set shift [expr {$leaf eq "" ? 0.0 : [dict get $shifts $leaf]}]
    # Registers over the slew limit are late by their slew, which the
    # closing round's gate split repairs by moving them to a new clone of
    # their gate under the same unit: the unit is read without them (run 30's
    # tenth round: 5 registers at up to 7.230 ns, with 1.381 ns of slew on
    # gated nets of 0.2 to 0.3 pF, drew every padded unit 1.4 ns later).
    set slews [lmap pin $pins {get_property $pin slew_max}]
    set slew  [tcl::mathfunc::max {*}$slews]
    set times {}
    foreach pin $pins pin_slew $slews {
      if {$pin_slew <= $max_slew} {
        lappend times [get_property $pin arrival_max_rise]
      }
    }
    if {![llength $times]} {
      puts $report [format "%-40s %4d registers, each over %.3f ns of slew, left to the gate split" \
        [string map {\\ {}} $name] [llength $pins] $max_slew]
      continue
    }
    set low  [expr {[tcl::mathfunc::min {*}$times] + $shift}]
    set high [expr {[tcl::mathfunc::max {*}$times] + $shift}]
    if {[llength $times] < [llength $pins]} {
      puts $report [format "%-40s %4d of %d registers over %.3f ns of slew (up to %.3f ns), left to the gate split" \
        [string map {\\ {}} $name] [expr {[llength $pins] - [llength $times]}] [llength $pins] $max_slew $slew]
    }
    dict set ranges $name [list $low $high $slew]
    if {![llength $pads]} {
      lappend fixed_low $low
      lappend fixed_high $high
    }
  }
  set end [tcl::mathfunc::max {*}$fixed_high]
  set start [expr {$end - $window}]
  set early [tcl::mathfunc::min {*}$fixed_low]
  puts $report [format "window %.3f to %.3f ns; registers that no padding moves %.3f to %.3f ns" $start $end $early $end]
  if {$early < $start} {
    utl::warn FLW 195 [format "registers that no padding moves start at %.3f ns, before the window at %.3f ns" $early $start]
  }

  set added 0
  set removed 0
  dict for {name range} $ranges {
    lassign $range low high slew
    lassign [dict get $units $name] anchor pads pins
    set was [list $low $high]
    set what ""
    if {$high > $end && [llength $pads]} {
      set gone {}
      while {$high > $end && [llength $pads]} {
        set pad [lindex $pads end]
        set step [dict get $steps [[$pad getMaster] getName]]
        set low  [expr {$low - $step}]
        set high [expr {$high - $step}]
        lappend gone $pad
        set pads [lrange $pads 0 end-1]
      }
      foreach pad $gone {
        remove_pad $pad
        incr removed
      }
      set what "[llength $gone] padding cells out"
    } elseif {$low < $start} {
      lassign [padding_within $steps $tap_cell $trim_cells [expr {$start - $low}] [expr {$end - $high}]] cells delay
      if {![llength $cells] || $high + $delay > $end} {
        utl::warn FLW 196 [format "%s: registers %.3f to %.3f ns, no padding fits the window" $name $low $high]
        continue
      }
      foreach master $cells {
        add_pad $anchor $master
        incr added
      }
      set low  [expr {$low + $delay}]
      set high [expr {$high + $delay}]
      set what "padding in: [lmap master $cells {string map {sky130_fd_sc_hd__ {}} $master}]"
    } else {
      continue
    }
    puts $report [format "%-40s %4d registers  %.3f %.3f ns -> %.3f %.3f ns  %s" [string map {\\ {}} $name] \
      [llength $pins] {*}$was $low $high $what]
  }
  utl::info FLW 197 [format "closing padding: %d units, window %.3f to %.3f ns, %d cells added, %d removed" \
    [dict size $units] $start $end $added $removed]
}

# ============================================================================
# Changes
# ============================================================================

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    odb::dbInst_destroy $inst
  }
}
set cells [cell_places]
set nets  [net_pins]
set shifts [close_stubs $report]
close_padding $close_window $shifts $close_gate_slew $htree_tap_buffer $close_trim_cells $report
legalize_changed $cells
set_placement_padding -masters [lindex $tie_cell 0] -left 0 -right 0

# The nets whose pins changed lose their wires and guides, so that the round
# that follows makes them again inside its incremental global route
# (remake_unguided, flow/incremental.tcl) and routes them with the rest; the
# wires of a removed padding cell's nets would otherwise be kept with the
# clock's unchanged wires.
set changed 0
dict for {name list} [net_pins] {
  if {[dict exists $nets $name] && [dict get $nets $name] eq $list} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  incr changed
}
utl::info FLW 198 "$changed nets changed, their wires and guides removed"
close $report
# The round that follows reads the markers of its input's route.
file copy -force $out/${clock_input}_drc.rpt $out/${clock_output}_drc.rpt
write_db $out/$clock_output.odb
