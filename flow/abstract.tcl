# ----------------------------------------------------------------------------
# abstract.tcl: site LEF abstract and timing views
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set out $::env(BUILD_DIR)/$design_name
set_thread_count $::env(THREADS)

# One corner only in this session: with several loaded, every view gets the
# slow corner's clock-to-output.
set view_corners {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
set view         $::env(VIEW)
set corner       [dict get $view_corners $view]
read_physical
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib

# Early views, for checks before the site is routed, come from the placed
# database with placement estimates.
set early [expr {[info exists ::env(EARLY)] && $::env(EARLY)}]
if {$early} {
  read_db $out/5_placed.odb
  set out $out/early
  file mkdir $out
} elseif {[info exists ::env(ROUTED_VIEWS)] && !$::env(ROUTED_VIEWS)} {
  read_db $out/7_groute.odb
} else {
  read_db $out/final.odb
  read_spef $out/final_$view.spef
}

# The view is written without a driving cell on the clock port, which would
# otherwise be counted into every arc.
set ::timing_view 1
set ::clock_tree_built [expr {!$early}]
read_sdc constraints/${design_name}_flow.sdc
if {$early} {
  set_layer_parasitics
  estimate_parasitics -placement
} elseif {[info exists ::env(ROUTED_VIEWS)] && !$::env(ROUTED_VIEWS)} {
  set_layer_parasitics
  estimate_parasitics -global_routing
}

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $out/${design_name}_$view.lib
if {$view ne $slow_view} {
  exit
}
write_abstract_lef -bloat_occupied_layers $out/$design_name.lef

# ============================================================================
# Site drawing
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

set file [open $out/$design_name.lef]
set lef [read $file]
close $file

set start [string first "\n  OBS" $lef]
set end   [string first "\n  END" $lef $start]
if {$start < 0} {
  utl::error FLW 20 "no obstructions in the abstract"
}
set obstruction [string range $lef $start $end]
set layer_name ""
set covered {}
foreach line [split $obstruction \n] {
  if {[regexp {^\s*LAYER (\S+)} $line -> layer_name]} continue
  if {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
    set rect {}
    foreach value [list $x0 $y0 $x1 $y1] {
      lappend rect [expr {round($value * $dbu)}]
    }
    dict lappend covered $layer_name $rect
  }
}

# Every shape that the site draws on a routing layer of the obstruction must
# lie inside it. Shapes on the pin layer near the north and south edges are
# kept for the openings below, with the widest one on that layer.
set pin_layer    [$tech findLayer $pin_layer_ns]
set pin_length   [expr {round([lindex $pin_size 1] * $dbu)}]
set edge_reach   [expr {2 * $pin_length + round($pin_clearance * $dbu)}]
set south_reach  [expr {[$die yMin] + $edge_reach}]
set north_reach  [expr {[$die yMax] - $edge_reach}]
set edge_shapes  {}
set widest       0
set uncovered    0
set checked      0
set routing_layers {}
foreach layer_name [dict keys $covered] {
  set layer [$tech findLayer $layer_name]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    lappend routing_layers $layer_name
  }
}

proc check_shape {layer_name net x0 y0 x1 y1} {
  global covered routing_layers pin_layer_ns edge_shapes widest uncovered checked south_reach north_reach
  if {$layer_name ni $routing_layers} {
    return
  }
  incr checked
  set inside 0
  foreach rect [dict get $covered $layer_name] {
    lassign $rect cx0 cy0 cx1 cy1
    if {$x0 >= $cx0 && $y0 >= $cy0 && $x1 <= $cx1 && $y1 <= $cy1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    incr uncovered
    if {$uncovered <= 10} {
      utl::warn FLW 21 "$layer_name shape of $net at $x0 $y0 $x1 $y1 lies outside the obstruction"
    }
  }
  if {$layer_name eq $pin_layer_ns} {
    set widest [expr {max($widest, min($x1 - $x0, $y1 - $y0))}]
    if {$y0 < $south_reach || $y1 > $north_reach} {
      lappend edge_shapes [list $net $x0 $y0 $x1 $y1]
    }
  }
}

proc check_via {via net x y} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      check_shape [$layer getName] $net [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
    }
  }
}

# Signal and supply wiring
set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
foreach net [$block getNets] {
  set name [$net getName]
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
          check_via $via $name {*}[$shape getViaXY]
        } else {
          check_shape [[$shape getTechLayer] getName] $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        check_via $via $name {*}[$sbox getViaXY]
      } else {
        check_shape [[$sbox getTechLayer] getName] $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}

# Cells, by their outline on each routing layer that their master draws on
set master_layers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $master_layers $master_name]} {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    set layers {}
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] ni $layers} {
        lappend layers [$layer getName]
      }
    }
    dict set master_layers $master_name $layers
  }
  set outline [$inst getBBox]
  foreach layer_name [dict get $master_layers $master_name] {
    check_shape $layer_name [$inst getName] [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
  }
}

if {$uncovered} {
  utl::error FLW 22 "$uncovered of $checked site shapes lie outside the abstract's obstruction"
}
utl::info FLW 23 "$checked site shapes on [join $routing_layers {, }] lie inside the obstruction"

# ============================================================================
# Pin access
# ============================================================================

# The bloated obstruction on the pin layer covers every pin, and the site
# routes other nets on the tracks right beside its pins, where the top's
# wires in a free pin band were shorted to them. The obstruction therefore
# keeps the pin bands and leaves each pin an opening one spacing wider than
# the pin on either side, reaching a spacing and half a wire past its inner
# end, where the top's wire ends.
#
# The obstruction carries the width of the site's widest shape on this layer
# as its design-rule width. At its drawn width the top's router keeps the
# wide-metal spacing from it and finds no access point at a pin beside a wide
# stretch of obstruction (DRT-0073 at the end of a pin row).
set spacing   [$pin_layer getSpacing $widest]
set side      $spacing
set reach     [expr {$spacing + [$pin_layer getWidth] / 2}]
set openings  {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $pin_layer} continue
      set x0 [expr {[$box xMin] - $side}]
      set x1 [expr {[$box xMax] + $side}]
      if {[$box yMin] == [$die yMin]} {
        lappend openings [list [$bterm getName] [[$bterm getNet] getName] south $x0 [$die yMin] $x1 [expr {[$box yMax] + $reach}]]
      } elseif {[$box yMax] == [$die yMax]} {
        lappend openings [list [$bterm getName] [[$bterm getNet] getName] north $x0 [expr {[$box yMin] - $reach}] $x1 [$die yMax]]
      } else {
        utl::error FLW 24 "[$bterm getName] on $pin_layer_ns lies on neither the south nor the north edge"
      }
    }
  }
}

set pin_rects [dict get $covered $pin_layer_ns]
if {[llength $pin_rects] != 1} {
  utl::error FLW 25 "[llength $pin_rects] $pin_layer_ns obstructions in the abstract, expected one"
}
lassign [lindex $pin_rects 0] obs_x0 obs_y0 obs_x1 obs_y1

# Obstruction around the openings: a row in each pin band, the core between
set south_top    $obs_y0
set north_bottom $obs_y1
foreach opening $openings {
  lassign $opening pin net edge x0 y0 x1 y1
  if {$edge eq "south"} {
    set south_top [expr {max($south_top, $y1)}]
  } else {
    set north_bottom [expr {min($north_bottom, $y0)}]
  }
}
set rects [list [list $obs_x0 $south_top $obs_x1 $north_bottom]]
foreach {edge y0 y1} [list south $obs_y0 $south_top north $north_bottom $obs_y1] {
  set x $obs_x0
  foreach opening [lsort -integer -index 3 [lsearch -all -inline -index 2 $openings $edge]] {
    lassign [lrange $opening 3 end] opening_x0 opening_y0 opening_x1 opening_y1
    if {$opening_x0 > $x} {
      lappend rects [list $x $y0 $opening_x0 $y1]
    }
    # The row is filled up to the band's edge beside a shorter opening.
    if {$edge eq "south" && $opening_y1 < $y1} {
      lappend rects [list $opening_x0 $opening_y1 $opening_x1 $y1]
    } elseif {$edge eq "north" && $opening_y0 > $y0} {
      lappend rects [list $opening_x0 $y0 $opening_x1 $opening_y0]
    }
    set x [expr {max($x, $opening_x1)}]
  }
  if {$x < $obs_x1} {
    lappend rects [list $x $y0 $obs_x1 $y1]
  }
}

# Site shapes in the openings: the pin's own wiring is expected there, any
# other net would be shorted by the top's wire.
set own     0
set foreign 0
foreach opening $openings {
  lassign $opening pin net edge x0 y0 x1 y1
  foreach shape $edge_shapes {
    lassign $shape shape_net shape_x0 shape_y0 shape_x1 shape_y1
    if {$shape_x0 < $x1 && $shape_x1 > $x0 && $shape_y0 < $y1 && $shape_y1 > $y0} {
      if {$shape_net eq $net} {
        incr own
      } else {
        incr foreign
        if {$foreign <= 10} {
          utl::warn FLW 26 "$shape_net on $pin_layer_ns at $shape_x0 $shape_y0 $shape_x1 $shape_y1 lies in the opening of $pin"
        }
      }
    }
  }
}
if {$foreign} {
  utl::error FLW 27 "$foreign site shapes of other nets lie in the pin openings"
}
utl::info FLW 28 "[llength $openings] pin openings, [microns $side] um beside and [microns $reach] um past each pin: $own site $pin_layer_ns shapes of the pin's own net, $foreign of other nets"

set body "\n    LAYER $pin_layer_ns DESIGNRULEWIDTH [microns $widest] ;"
foreach rect $rects {
  append body "\n     RECT "
  foreach value $rect {
    append body " [microns $value]"
  }
  append body " ;"
}
set pattern "\n\\s*LAYER $pin_layer_ns ;\n\\s*RECT\[^\n\]*;"
if {![regexp -indices -- $pattern $obstruction span]} {
  utl::error FLW 29 "no $pin_layer_ns obstruction in the abstract"
}
set obstruction [string replace $obstruction {*}$span $body]
set lef [string replace $lef $start $end $obstruction]
utl::info FLW 30 "$pin_layer_ns obstruction in [llength $rects] rectangles, design-rule width [microns $widest] um"

# ============================================================================
# Antenna areas
# ============================================================================

# Gate and diffusion areas of the cell pins, from the cell LEF
set cell_areas {}
set file [open $cell_lef]
while {[gets $file line] >= 0} {
  if {[regexp {^MACRO (\S+)} $line -> master_name]} continue
  if {[regexp {^\s*PIN (\S+)} $line -> mterm_name]} continue
  if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)\s*;} $line -> kind area]} {
    dict set cell_areas $master_name/$mterm_name $kind $area
  }
}
close $file

# An input carries the gate area that it reaches inside the site, and the
# diffusion area of the diodes on its net (flow/input_diodes.tcl), an output
# the diffusion area of the cells that drive it. The top's check counts a
# pin's diffusion on every layer, so a pin whose diode or driver the site's
# route joins only above the pin's layer gets none (scripts/pin_joins.py on
# the final DEF, in PIN_JOINS): run 33's top read 530.86 against 400 on met2
# on GDS at bcast[97], whose diode joined it on met3.
set joined_above {}
if {[info exists ::env(PIN_JOINS)]} {
  set file [open $::env(PIN_JOINS)]
  while {[gets $file line] >= 0} {
    lassign $line name direction layer join
    if {$join eq "above"} {
      dict set joined_above $name $direction
    } elseif {$join ne "joined"} {
      utl::error FLW 34 "unreadable line in $::env(PIN_JOINS): $line"
    }
  }
  close $file
  utl::info FLW 35 "[dict size $joined_above] pins whose diffusion joins them only above their layer: [dict keys $joined_above]"
}
set pin_areas {}
set missing {}
set protected 0
foreach bterm [$block getBTerms] {
  set direction [$bterm getIoType]
  if {$direction ni {INPUT OUTPUT} || [$bterm getSigType] ne "SIGNAL"} continue
  set kind [expr {$direction eq "INPUT" ? "GATE" : "DIFF"}]
  set total 0.0
  set found 0
  set diode_area 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne $direction} continue
    set key [[$mterm getMaster] getName]/[$mterm getName]
    if {[dict exists $cell_areas $key $kind]} {
      set total [expr {$total + [dict get $cell_areas $key $kind]}]
      incr found
    }
    if {$direction eq "INPUT" && [dict exists $cell_areas $key DIFF]} {
      set diode_area [expr {$diode_area + [dict get $cell_areas $key DIFF]}]
    }
  }
  if {$kind eq "DIFF" && [dict exists $joined_above [$bterm getName]]} {
    continue
  }
  if {$found} {
    dict set pin_areas [$bterm getName] [list [list ANTENNA${kind}AREA [format %.6f $total]]]
  } else {
    lappend missing [$bterm getName]
  }
  if {$diode_area > 0 && ![dict exists $joined_above [$bterm getName]]} {
    dict lappend pin_areas [$bterm getName] [list ANTENNADIFFAREA [format %.6f $diode_area]]
    incr protected
  }
}

# A pin with no cell area found keeps the flow's gate area, so that the top's
# antenna repair still protects it.
foreach name $missing {
  dict lappend pin_areas $name [list ANTENNAGATEAREA $antenna_gate_area]
}
if {[llength $missing]} {
  utl::warn FLW 31 "[llength $missing] pins with no cell antenna area take $antenna_gate_area um2 of gate: [lrange $missing 0 9]"
}

set text {}
set pin_name ""
set written 0
foreach line [split $lef \n] {
  regexp {^\s*PIN (\S+)$} $line -> pin_name
  lappend text $line
  if {[regexp {^(\s*)DIRECTION (INPUT|OUTPUT) ;$} $line -> indent] && [dict exists $pin_areas $pin_name]} {
    foreach area [dict get $pin_areas $pin_name] {
      lappend text "$indent[join $area] ;"
    }
    incr written
  }
}
if {$written != [dict size $pin_areas]} {
  utl::error FLW 32 "antenna areas written on $written of [dict size $pin_areas] signal pins"
}
utl::info FLW 33 "antenna areas on $written signal pins, [llength $missing] of them the flow's gate area, $protected with a diode's diffusion area"

set file [open $out/$design_name.lef w]
puts -nonewline $file [join $text \n]
close $file
