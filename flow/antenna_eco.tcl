# ----------------------------------------------------------------------------
# antenna_eco.tcl: diodes on routed nets over the antenna ratio, each joined
# to the net's own wire by a via stack, with no route
# ----------------------------------------------------------------------------
# Reads ANTENNA_INPUT.odb, writes ANTENNA_OUTPUT.odb. For each gate pin that
# check_antennas marks over the ratio on a layer, diodes go into free sites
# under the net's own wires in the part that joins the pin up to that layer
# (so that the diode counts for it), nearest the pin first. Each diode is
# joined by vias dropped from the wire onto its li1 pin: from met1 and met2
# straight down; from a met3 wire (along x) on a met2 track, with a met2
# jog to a met1 track; from a met4 wire (along y) on a met3 track, with a
# met3 jog to a met2 track and a met2 jog to a met1 track. One diode at a
# time, until check_antennas passes the net or it has
# antenna_eco_max_diodes.
#
# No wire is taken off and nothing is routed again, so every other net keeps
# the wires that the route left: a whole route after a diode repair made
# new violators of nets that had passed on the old wires, and a route of
# the repaired nets alone among the others' wires stalled in the timing-set
# table (record of run 31, sections 31.6 and 31.8).
#
# A site is free where only filler and decap cells stand and no via of the
# routing reaches li1 inside it. Each new shape
# keeps its layer's spacing from every shape of the routing (special wiring
# too) that it does not touch and from the met1 and mcon of the cells on
# either side, and a micron from every macro's outline; each
# new cut the cut spacing from every cut, the met1 the spacing from the
# row's rails, and the via's li1 box stays inside the diode's pin. A jog's
# layer is held to its minimum area. Nets left over the ratio are listed
# in ANTENNA_OUTPUT_antennas.rpt.

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
source flow/incremental.tcl
source flow/antenna_report.tcl
set out $::env(BUILD_DIR)/$design_name
set_thread_count $::env(THREADS)

read_physical $hardened_blocks
read_db $out/$::env(ANTENNA_INPUT).odb
set output $::env(ANTENNA_OUTPUT)

# A net takes diodes until check_antennas passes it, at most this many; one
# diode_2 (0.4347 um2, 0.98 fF at ss) takes met1 to met5's side-area limit
# from 400 to 2,774, and each further one adds 174.
set antenna_eco_max_diodes 24
set antenna_eco_master     sky130_fd_sc_hd__diode_2

set db     [ord::get_db]
set tech   [$db getTech]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [$db findMaster $antenna_eco_master]
if {$master eq "NULL"} {
  utl::error FLW 240 "antenna_eco: no $antenna_eco_master in the libraries"
}

# ============================================================================
# Layers and vias
# ============================================================================

# The routing layers from li1 up, their order, spacing, width and tracks
set metals {li1 met1 met2 met3 met4 met5}
set order [dict create]
foreach name $metals {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    utl::error FLW 241 "antenna_eco: no layer $name"
  }
  dict set order $name [dict size $order]
  dict set spacing $name [$layer getSpacing]
  dict set width $name [$layer getWidth]
  dict set layers $name $layer
  dict set area $name [expr {round([$layer getArea] * $dbu * $dbu)}]
}
# A cut layer's rule counts the metal below it (via4 as met4); in a part up
# to a metal, a cut counts with the metal above it.
set cut_below {mcon li1 via met1 via2 met2 via3 met3 via4 met4}
foreach {cut below} $cut_below {
  set layer [$tech findLayer $cut]
  if {$layer eq "NULL"} {
    utl::error FLW 241 "antenna_eco: no layer $cut"
  }
  dict set order $cut [expr {[dict get $order $below] + 1}]
  dict set spacing $cut [$layer getSpacing]
  dict set cuts $cut 1
}
# Track positions (dbu, from the die's origin) of met1 (along y), met2
# (along x) and met3 (along y), from the technology LEF
foreach {name axis} {met1 Y met2 X met3 Y} {
  set layer [dict get $layers $name]
  dict set pitch $name [$layer getPitch$axis]
  dict set offset $name [$layer getOffset$axis]
  if {[dict get $pitch $name] <= 0} {
    utl::error FLW 242 "antenna_eco: $name has no pitch"
  }
}
# The tracks of a layer from lo to hi
proc tracks {name lo hi} {
  global pitch offset
  set p [dict get $pitch $name]
  set o [dict get $offset $name]
  set result {}
  for {set t [expr {$o + int(ceil(double($lo - $o) / $p)) * $p}]} {$t <= $hi} {incr t $p} {
    lappend result $t
  }
  return $result
}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# The vias down from each metal, and their boxes about the centre by layer
foreach {name via_name} {met1 L1M1_PR met2 M1M2_PR met3 M2M3_PR met4 M3M4_PR} {
  set via [$tech findVia $via_name]
  if {$via eq "NULL"} {
    utl::error FLW 243 "antenna_eco: no via $via_name"
  }
  dict set down $name $via
  set boxes [dict create]
  foreach box [$via getBoxes] {
    dict set boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set via_boxes $name $boxes
}

# ============================================================================
# The diode
# ============================================================================

# Its li1 pin and its rails (met1), in the master's frame
set diode_width  [$master getWidth]
set diode_height [$master getHeight]
set pin_box {}
set rails {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$mterm getSigType] eq "SIGNAL" && [[$box getTechLayer] getName] eq "li1"} {
        set pin_box $rect
      } elseif {[$mterm getSigType] in {POWER GROUND} && [[$box getTechLayer] getName] eq "met1"} {
        lappend rails $rect
      }
    }
  }
}
if {$pin_box eq "" || [llength $rails] != 2} {
  utl::error FLW 244 "antenna_eco: $antenna_eco_master has no li1 pin or not two met1 rails"
}
lassign $pin_box pin_x0 pin_y0 pin_x1 pin_y1
lassign [dict get $via_boxes met1 li1] li_x0 li_y0 li_x1 li_y1
if {$pin_y0 + $pin_y1 != $diode_height} {
  utl::error FLW 245 "antenna_eco: $antenna_eco_master's pin is not symmetric up the cell"
}
# The stack's foot across the cell (from its origin), where the via's li1
# box stays inside the pin, and the middle of that on the 5 nm grid
set via_x_low  [expr {$pin_x0 - $li_x0}]
set via_x_high [expr {$pin_x1 - $li_x1}]
set via_dx     [expr {($via_x_low + $via_x_high) / 2}]
set via_dx     [expr {$via_dx - $via_dx % 5}]
# The foot up the cell (from the row's base): the widest met1 pad at the
# foot (L1M1_PR's and M1M2_PR's together) the met1 spacing from both rails,
# the li1 box inside the pin. The pin and rails are the same in the flipped
# rows (the master is symmetric in y, checked above).
proc union {a b} {
  lassign $a a0 b0 a1 b1
  lassign $b c0 d0 c1 d1
  return [list [expr {min($a0, $c0)}] [expr {min($b0, $d0)}] [expr {max($a1, $c1)}] [expr {max($b1, $d1)}]]
}
lassign [union [dict get $via_boxes met1 met1] [dict get $via_boxes met2 met1]] pad_x0 pad_y0 pad_x1 pad_y1
set foot_low  [expr {$pin_y0 - $li_y0}]
set foot_high [expr {$pin_y1 - $li_y1}]
foreach rail $rails {
  lassign $rail x0 y0 x1 y1
  if {$y1 <= $diode_height / 2} {
    set foot_low [expr {max($foot_low, $y1 + [dict get $spacing met1] - $pad_y0)}]
  } else {
    set foot_high [expr {min($foot_high, $y0 - [dict get $spacing met1] - $pad_y1)}]
  }
}
utl::info FLW 246 [format "antenna_eco: the stack's foot %.3f to %.3f um up the diode's row, %.3f to %.3f um into it" \
  [expr {double($foot_low) / $dbu}] [expr {double($foot_high) / $dbu}] \
  [expr {double($via_x_low) / $dbu}] [expr {double($via_x_high) / $dbu}]]

# The met1 and mcon of each master in the library's views (pins and
# obstructions), in its own frame, for the cells beside a diode
proc master_shapes {master} {
  global master_cache
  set name [$master getName]
  if {[info exists master_cache($name)]} {
    return $master_cache($name)
  }
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer in {met1 mcon}} {
          lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer in {met1 mcon}} {
      lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set master_cache($name) $shapes
  return $shapes
}
# An instance's met1 and mcon in the block's frame (row orientations)
proc inst_shapes {inst} {
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  lassign [$inst getLocation] ox oy
  set orient [$inst getOrient]
  set result {}
  foreach shape [master_shapes $master] {
    lassign $shape layer x0 y0 x1 y1
    if {$orient in {MY R180}} {
      lassign [list [expr {$w - $x1}] [expr {$w - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$h - $y1}] [expr {$h - $y0}]] y0 y1
    }
    if {$orient ni {R0 MY MX R180}} {
      utl::error FLW 247 "antenna_eco: [$inst getName] has orientation $orient"
    }
    lappend result [list $layer [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]]
  }
  return $result
}

# ============================================================================
# Free sites
# ============================================================================

set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 248 "antenna_eco: $removed filler and decap cells removed"

# Row segments (the macros cut the rows) by "base,x": each with its used
# sites, by the instance on them; and each base's segments {x0 x1 key}
set rows [dict create]
set segments [dict create]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_start {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  if {[$site getHeight] != $row_height} {
    utl::error FLW 249 "antenna_eco: rows of more than one height"
  }
  set x1 [expr {$x + [$row getSiteCount] * [$site getWidth]}]
  dict set rows $y,$x [dict create y $y x $x width [$site getWidth] count [$row getSiteCount] \
    orient [$row getOrient] used [dict create]]
  dict lappend segments $y [list $x $x1 $y,$x]
  if {$row_start eq "" || $y < $row_start} {
    set row_start $y
  }
}
proc row_base {y} {
  global row_start row_height
  return [expr {$y - (($y - $row_start) % $row_height)}]
}
# The segments of a base that overlap x0 to x1, and the one holding x
proc segments_over {base x0 x1} {
  set keys {}
  if {[dict exists $::segments $base]} {
    foreach segment [dict get $::segments $base] {
      lassign $segment a b key
      if {$a < $x1 && $b > $x0} {
        lappend keys $key
      }
    }
  }
  return $keys
}
proc segment_at {base x} {
  return [lindex [segments_over $base $x [expr {$x + 1}]] 0]
}
proc mark_used {x0 y0 x1 y1 owner} {
  global rows row_height
  for {set y [row_base $y0]} {$y < $y1} {incr y $row_height} {
    foreach key [segments_over $y $x0 $x1] {
      set row [dict get $rows $key]
      set site [dict get $row width]
      set first [expr {max(0, ($x0 - [dict get $row x]) / $site)}]
      set last  [expr {min([dict get $row count], ($x1 - [dict get $row x] + $site - 1) / $site)}]
      for {set k $first} {$k < $last} {incr k} {
        dict set rows $key used $k $owner
      }
    }
  }
}
# Cells of one row mark their sites; taller ones (the site, the SRAMs) are
# kept as boxes.
set tall {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box yMax] - [$box yMin] > $row_height} {
    lappend tall [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    mark_used [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]
  }
}
set macro_clearance [um 1]
proc under_tall {x0 y0 x1 y1} {
  foreach box $::tall {
    lassign $box a0 b0 a1 b1
    if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# The routing's shapes, in bins by layer, and each net's pieces
# ============================================================================

set bin_size [um 10]
set bins [dict create]
proc add_shape {layer net_id x0 y0 x1 y1} {
  global bins bin_size
  for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
      dict lappend bins $layer,$bx,$by [list $net_id $x0 $y0 $x1 $y1]
    }
  }
}

# A net's pieces: {layers boxes along}, where layers lists the layers that
# the piece is on, boxes its box on each (a wire one, a via three), and along
# is x or y for a wire of the layer's width along that axis, else empty.
proc net_pieces {net} {
  global order width
  set pieces {}
  set path_iterator [odb::dbWirePathItr]
  set path          [odb::dbWirePath]
  set path_shape    [odb::dbWirePathShape]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $pieces
  }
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
        set names {}
        set boxes {}
        foreach box [$via getBoxes] {
          set name [[$box getTechLayer] getName]
          if {[dict exists $order $name]} {
            lappend names $name
            lappend boxes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
              [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
          }
        }
        lappend pieces [list $names $boxes ""]
      } else {
        set name [[$shape getTechLayer] getName]
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        lassign $rect x0 y0 x1 y1
        set along ""
        if {$y1 - $y0 == [dict get $width $name] && $x1 - $x0 > $y1 - $y0} {
          set along x
        } elseif {$x1 - $x0 == [dict get $width $name] && $y1 - $y0 > $x1 - $x0} {
          set along y
        }
        lappend pieces [list [list $name] [list $rect] $along]
      }
    }
  }
  return $pieces
}

set li1_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set id [$net getId]
  foreach piece [net_pieces $net] {
    lassign $piece names boxes along
    if {[llength $names] == 1 && [lindex $names 0] eq "li1"} {
      incr li1_wires
    }
    foreach name $names box $boxes {
      if {$name ni {met5 via4}} {
        add_shape $name $id {*}$box
      }
    }
  }
}
# Special wiring (the supply grid's straps, rails and via stacks, any
# drawn net's copy) as shapes of its net; a via of it by its boxes
foreach net [$block getNets] {
  set id [$net getId]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          set name [[$box getTechLayer] getName]
          if {[dict exists $order $name] && $name ni {met5 via4}} {
            add_shape $name $id [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
              [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
          }
        }
      } else {
        set name [[$sbox getTechLayer] getName]
        if {[dict exists $order $name] && $name ni {met5 via4}} {
          add_shape $name $id [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
      }
    }
  }
}

# The router's patches (RECT in a net's routing: met3 ends of up to 0.62 um
# along a track) are not given by the wire's path iterator, whose shapes
# left a patch 0.125 um from a stack's met3 on the probe of run 34: they
# are read from a DEF of the input.
set def_file $out/${output}_input.def
write_def $def_file
set file [open $def_file]
set in_nets 0
set net_id -1
set patches 0
while {[gets $file line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS } $line]
    continue
  }
  if {[regexp {^END NETS} $line]} break
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set net [$block findNet $name]
    set net_id [expr {$net eq "NULL" ? -1 : [$net getId]}]
  }
  if {[regexp {(\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> name x y a0 b0 a1 b1]} {
    if {[dict exists $order $name] && $name ni {met5 via4}} {
      add_shape $name $net_id [expr {$x + $a0}] [expr {$y + $b0}] [expr {$x + $a1}] [expr {$y + $b1}]
      incr patches
    }
  } elseif {[string match "* RECT *" $line]} {
    utl::error FLW 261 "antenna_eco: patch not read in $def_file: $line"
  }
}
close $file
if {!$in_nets} {
  utl::error FLW 262 "antenna_eco: no NETS section in $def_file"
}
utl::info FLW 263 "antenna_eco: $patches router patches read from $def_file"

# The routing's li1 is its vias' (mcon) at the cells' pins; a wire on li1
# would not be seen over a free site.
if {$li1_wires} {
  utl::error FLW 250 "antenna_eco: $li1_wires li1 wires in the routing"
}
utl::info FLW 251 "antenna_eco: [dict size $bins] bins of the routing's shapes"

# True where any of the routing's shapes on the layer overlaps the box
proc shape_in {layer x0 y0 x1 y1} {
  global bins bin_size
  for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
      if {![dict exists $bins $layer,$bx,$by]} continue
      foreach item [dict get $bins $layer,$bx,$by] {
        lassign $item other a0 b0 a1 b1
        if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
          return 1
        }
      }
    }
  }
  return 0
}

# True where new shapes {layer x0 y0 x1 y1} keep their layer's spacing:
# metal from every shape that they do not touch (the net's own may touch
# them, since they join), cuts from every cut
proc shapes_clear {net_id shapes} {
  global bins bin_size spacing cuts
  foreach shape $shapes {
    lassign $shape layer p0 q0 p1 q1
    set s  [dict get $spacing $layer]
    set x0 [expr {$p0 - $s}]
    set y0 [expr {$q0 - $s}]
    set x1 [expr {$p1 + $s}]
    set y1 [expr {$q1 + $s}]
    set cut [dict exists $cuts $layer]
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
      for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
        if {![dict exists $bins $layer,$bx,$by]} continue
        foreach item [dict get $bins $layer,$bx,$by] {
          lassign $item other a0 b0 a1 b1
          if {$a0 >= $x1 || $a1 <= $x0 || $b0 >= $y1 || $b1 <= $y0} continue
          if {$cut || $other != $net_id || $a0 > $p1 || $a1 < $p0 || $b0 > $q1 || $b1 < $q0} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

# True where the diode's sites in the row are free of cells and of the
# routing's li1, and the new met1 and mcon keep their
# spacing from the met1 and mcon of the cells on either side
proc sites_free {key k shapes} {
  global rows diode_width row_height spacing block
  set row [dict get $rows $key]
  set base [dict get $row y]
  set count [expr {$diode_width / [dict get $row width]}]
  if {$k < 0 || $k + $count > [dict get $row count]} {
    return 0
  }
  for {set s $k} {$s < $k + $count} {incr s} {
    if {[dict exists $row used $s]} {
      return 0
    }
  }
  set x0 [expr {[dict get $row x] + $k * [dict get $row width]}]
  set x1 [expr {$x0 + $diode_width}]
  set y1 [expr {$base + $row_height}]
  if {[under_tall $x0 $base $x1 $y1]} {
    return 0
  }
  # a via of the routing on li1 inside the cell (at the cells on either
  # side, the vias stand on those cells' own pins)
  if {[shape_in li1 $x0 $base $x1 $y1]} {
    return 0
  }
  # the macros' views are not read: every new shape stays a micron clear
  # of their outlines
  foreach shape $shapes {
    lassign $shape layer p0 q0 p1 q1
    if {[under_tall [expr {$p0 - $::macro_clearance}] [expr {$q0 - $::macro_clearance}] \
          [expr {$p1 + $::macro_clearance}] [expr {$q1 + $::macro_clearance}]]} {
      return 0
    }
  }
  foreach side [list [expr {$k - 1}] [expr {$k + $count}]] {
    if {![dict exists $row used $side]} continue
    set inst [$block findInst [dict get $row used $side]]
    if {$inst eq "NULL"} continue
    foreach cell_shape [inst_shapes $inst] {
      lassign $cell_shape layer a0 b0 a1 b1
      foreach shape $shapes {
        lassign $shape name p0 q0 p1 q1
        if {$name ne $layer} continue
        set gap [dict get $spacing $layer]
        if {$a0 < $p1 + $gap && $a1 > $p0 - $gap && $b0 < $q1 + $gap && $b1 > $q0 - $gap} {
          return 0
        }
      }
    }
  }
  return 1
}

# The met1 tracks of a row where the stack's foot may stand
proc foot_tracks {base} {
  global foot_low foot_high
  return [tracks met1 [expr {$base + $foot_low}] [expr {$base + $foot_high}]]
}

# ============================================================================
# Stacks
# ============================================================================

# A stack: {steps shapes}. Steps draw it with the wire encoder: {path LAYER
# X Y} starts a path, {via METAL} drops the via down from a metal, {point X
# Y} draws a wire to a point. Shapes are {layer x0 y0 x1 y1}.
proc via_at {metal x y} {
  set shapes {}
  dict for {layer box} [dict get $::via_boxes $metal] {
    lassign $box p0 q0 p1 q1
    lappend shapes [list $layer [expr {$x + $p0}] [expr {$y + $q0}] [expr {$x + $p1}] [expr {$y + $q1}]]
  }
  return $shapes
}
proc wire_box {metal xa ya xb yb} {
  set half [expr {[dict get $::width $metal] / 2}]
  return [list $metal [expr {min($xa, $xb) - $half}] [expr {min($ya, $yb) - $half}] \
    [expr {max($xa, $xb) + $half}] [expr {max($ya, $yb) + $half}]]
}
# Straight down from a metal (met1 or met2) at the foot
proc stack_down {metal x y} {
  set steps [list [list path $metal $x $y]]
  set shapes {}
  foreach m [lrange {met2 met1} [expr {$metal eq "met2" ? 0 : 1}] end] {
    lappend steps [list via $m]
    lappend shapes {*}[via_at $m $x $y]
  }
  return [list $steps $shapes]
}
# From a met3 wire at (x, y3) on a met2 track, a met2 jog to the foot at y1
proc stack_met3 {x y3 y1} {
  set steps [list [list path met3 $x $y3] {via met3} [list point $x $y1] {via met2} {via met1}]
  set shapes [concat [via_at met3 $x $y3] [list [wire_box met2 $x $y3 $x $y1]] [via_at met2 $x $y1] [via_at met1 $x $y1]]
  return [list $steps $shapes]
}
# From a met4 wire at (x4, y3) on a met3 track, a met3 jog to x2 on a met2
# track and a met2 jog to the foot at y1; the met3 wire is drawn to met3's
# minimum area about x4.
proc stack_met4 {x4 y3 x2 y1} {
  global patch_half
  set steps [list [list path met4 $x4 $y3] {via met4} [list point $x2 $y3] {via met3} [list point $x2 $y1] \
    {via met2} {via met1} [list path met3 [expr {$x4 - $patch_half}] $y3] [list point [expr {$x4 + $patch_half}] $y3]]
  set shapes [concat [via_at met4 $x4 $y3] [list [wire_box met3 [expr {$x4 - $patch_half}] $y3 [expr {$x4 + $patch_half}] $y3]] \
    [via_at met3 $x2 $y3] [list [wire_box met2 $x2 $y3 $x2 $y1]] [via_at met2 $x2 $y1] [via_at met1 $x2 $y1]]
  return [list $steps $shapes]
}
# The met3 wire's half length about x4 (beyond its end extensions) for
# met3's minimum area, on the 5 nm grid with 5 nm to spare
set met3_half  [expr {[dict get $width met3] / 2}]
set patch_half [expr {int(ceil(double([dict get $area met3]) / [dict get $width met3] / 2.0 / 5)) * 5 + 5 - $met3_half}]

# ============================================================================
# Diodes
# ============================================================================

# The diode's site in a row for a foot at x: the pairs of sites that hold
# the foot's li1 box inside the diode's pin
proc foot_sites {row x} {
  global via_x_low via_x_high
  set site [dict get $row width]
  set rx [dict get $row x]
  set result {}
  for {set k [expr {int(ceil(double($x - $rx - $via_x_high) / $site))}]} {$rx + $k * $site + $via_x_low <= $x} {incr k} {
    lappend result $k
  }
  return $result
}

# The place for a diode on the given wires of a net nearest the point,
# {distance segment site stack}, or empty if none
proc diode_places {net wires point} {
  global rows row_height via_dx via_x_low via_x_high foot_low foot_high via_boxes pitch
  set id [$net getId]
  lassign $point px py
  set places {}
  foreach wire $wires {
    lassign $wire metal along x0 y0 x1 y1
    # the stack's pad on the wire's own layer stays inside its span
    lassign [dict get $via_boxes $metal $metal] p0 q0 p1 q1
    set options {}
    if {$metal in {met1 met2} && $along eq "x"} {
      # along a row at the wire's y, the foot at each pair of sites
      set y [expr {($y0 + $y1) / 2}]
      set base [row_base $y]
      if {$y - $base < $foot_low || $y - $base > $foot_high} continue
      set lo [expr {$x0 - $p0}]
      set hi [expr {$x1 - $p1}]
      foreach key [segments_over $base $lo [expr {$hi + 1}]] {
        set row [dict get $rows $key]
        set site [dict get $row width]
        set rx [dict get $row x]
        for {set k [expr {int(ceil(double($lo - $rx - $via_x_high) / $site))}]} {$rx + $k * $site + $via_x_low <= $hi} {incr k} {
          set origin [expr {$rx + $k * $site}]
          set a [expr {max($lo, $origin + $via_x_low)}]
          set b [expr {min($hi, $origin + $via_x_high)}]
          set x [expr {min(max($origin + $via_dx, $a), $b)}]
          set x [expr {$x - $x % 5}]
          if {$x < $a} {
            incr x 5
          }
          if {$x > $b} continue
          lappend options [list $key $k [stack_down $metal $x $y] $x $y]
        }
      }
    } elseif {$metal in {met1 met2} && $along eq "y"} {
      # across rows at the wire's x, the foot on each met1 track
      set x [expr {($x0 + $x1) / 2}]
      for {set base [row_base $y0]} {$base < $y1} {incr base $row_height} {
        set key [segment_at $base $x]
        if {$key eq ""} continue
        foreach y [foot_tracks $base] {
          if {$y + $q0 < $y0 || $y + $q1 > $y1} continue
          foreach k [foot_sites [dict get $rows $key] $x] {
            lappend options [list $key $k [stack_down $metal $x $y] $x $y]
          }
        }
      }
    } elseif {$metal eq "met3" && $along eq "x"} {
      # on each met2 track along the wire, a met2 jog to the nearest met1
      # track of the row on either side
      set y3 [expr {($y0 + $y1) / 2}]
      set base [row_base $y3]
      set feet [foot_tracks $base]
      set near {}
      foreach y $feet {
        if {$y < $y3} {
          set below $y
        } elseif {![info exists above]} {
          set above $y
        }
      }
      foreach name {below above} {
        if {[info exists $name]} {
          lappend near [set $name]
        }
      }
      unset -nocomplain below above
      foreach x [tracks met2 [expr {$x0 - $p0}] [expr {$x1 - $p1}]] {
        set key [segment_at $base $x]
        if {$key eq ""} continue
        foreach y1 $near {
          foreach k [foot_sites [dict get $rows $key] $x] {
            lappend options [list $key $k [stack_met3 $x $y3 $y1] $x $y1]
          }
        }
      }
    } elseif {$metal eq "met4" && $along eq "y"} {
      # on each met3 track along the wire, a met3 jog to the met2 track on
      # either side and a met2 jog to the nearest met1 track of the row
      set x4 [expr {($x0 + $x1) / 2}]
      foreach y3 [tracks met3 [expr {$y0 - $q0}] [expr {$y1 - $q1}]] {
        set base [row_base $y3]
        set best ""
        foreach y [foot_tracks $base] {
          if {$best eq "" || abs($y - $y3) < abs($best - $y3)} {
            set best $y
          }
        }
        if {$best eq ""} continue
        set p2 [dict get $pitch met2]
        foreach x2 [tracks met2 [expr {$x4 - $p2 + 1}] [expr {$x4 + $p2 - 1}]] {
          set key [segment_at $base $x2]
          if {$key eq ""} continue
          foreach k [foot_sites [dict get $rows $key] $x2] {
            lappend options [list $key $k [stack_met4 $x4 $y3 $x2 $best] $x2 $best]
          }
        }
      }
    }
    foreach option $options {
      lassign $option key k stack x y
      lappend places [list [expr {abs($px - $x) + abs($py - $y)}] $key $k $stack]
    }
  }
  foreach place [lsort -integer -index 0 $places] {
    lassign $place distance key k stack
    set shapes [lindex $stack 1]
    if {[sites_free $key $k $shapes] && [shapes_clear $id $shapes]} {
      return $place
    }
  }
  return ""
}

# A diode at a place, joined to the net by its stack
proc place_diode {net place} {
  global block master rows layers down count
  lassign $place distance key k stack
  lassign $stack steps shapes
  set row [dict get $rows $key]
  incr count
  set name antenna_eco_diode_$count
  while {[$block findInst $name] ne "NULL"} {
    append name _
  }
  set diode [odb::dbInst_create $block $master $name]
  $diode setOrient [dict get $row orient]
  $diode setLocation [expr {[dict get $row x] + $k * [dict get $row width]}] [dict get $row y]
  $diode setPlacementStatus PLACED
  foreach term [$diode getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL"} {
      $term connect $net
    }
  }
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  foreach step $steps {
    switch [lindex $step 0] {
      path {
        $encoder newPath [dict get $layers [lindex $step 1]] ROUTED
        $encoder addPoint [lindex $step 2] [lindex $step 3]
      }
      via {
        $encoder addTechVia [dict get $down [lindex $step 1]]
      }
      point {
        $encoder addPoint [lindex $step 1] [lindex $step 2]
      }
    }
  }
  $encoder end
  set box [$diode getBBox]
  mark_used [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name
  foreach shape $shapes {
    add_shape [lindex $shape 0] [$net getId] {*}[lrange $shape 1 end]
  }
  return $diode
}

# ============================================================================
# The part of a net that joins a pin up to a layer
# ============================================================================

proc touch {a b} {
  lassign $a a0 b0 a1 b1
  lassign $b c0 d0 c1 d1
  return [expr {$a0 <= $c1 && $c0 <= $a1 && $b0 <= $d1 && $d0 <= $b1}]
}
proc pieces_touch {p q} {
  foreach n [lindex $p 0] a [lindex $p 1] {
    foreach m [lindex $q 0] b [lindex $q 1] {
      if {$n eq $m && [touch $a $b]} {
        return 1
      }
    }
  }
  return 0
}
# The indexes of the pieces joined to the pin's shapes through layers up
# to the given one (by its order)
proc pin_part {pieces iterm top} {
  global order
  set box [$iterm getBBox]
  set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set pin_layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend pin_layers [[$geometry getTechLayer] getName]
    }
  }
  set allowed {}
  set index 0
  foreach piece $pieces {
    set ok 1
    foreach name [lindex $piece 0] {
      if {[dict get $order $name] > $top} {
        set ok 0
      }
    }
    if {$ok} {
      lappend allowed $index
    }
    incr index
  }
  set reached [dict create]
  set queue {}
  foreach index $allowed {
    foreach name [lindex $pieces $index 0] box [lindex $pieces $index 1] {
      if {$name in $pin_layers && [touch $box $pin]} {
        dict set reached $index 1
        lappend queue $index
        break
      }
    }
  }
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach index $allowed {
      if {[dict exists $reached $index]} continue
      if {[pieces_touch [lindex $pieces $current] [lindex $pieces $index]]} {
        dict set reached $index 1
        lappend queue $index
      }
    }
  }
  return [dict keys $reached]
}

# ============================================================================
# Reports
# ============================================================================

# The violations of one net, from a report of it alone
proc net_violations {name} {
  set report $::out/${::output}_antennas_net.rpt
  set over [check_antennas -net $name -report_file $report]
  set violations [antenna_violations $report]
  if {$over != [dict size $violations]} {
    utl::error FLW 254 "antenna_eco: $report names [dict size $violations] nets, check_antennas counted $over"
  }
  return [expr {$over ? [dict get $violations $name] : {}}]
}

# ============================================================================
# Repair
# ============================================================================

set count 0
set report $out/${output}_antennas_input.rpt
set over [check_antennas -report_file $report]
set violations [antenna_violations $report]
if {[dict size $violations] != $over} {
  utl::error FLW 254 "antenna_eco: $report names [dict size $violations] nets, check_antennas counted $over"
}
utl::info FLW 255 "antenna_eco: $over nets over the antenna ratio on $::env(ANTENNA_INPUT)"
set mended 0
set left {}
foreach name [lsort [dict keys $violations]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 256 "antenna_eco: net $name not found"
  }
  set pins [dict get $violations $name]
  set added 0
  set tried [dict create]
  while {[dict size $pins] && $added < $antenna_eco_max_diodes} {
    # the first pin still over on a layer that has a place for a diode in
    # the part of the net that joins it up to that layer
    set placed 0
    dict for {pin over_layers} $pins {
      set layer [lindex $over_layers 0]
      if {[dict exists $tried $pin,$layer]} continue
      set slash [string last / $pin]
      set inst  [find_inst_named [string range $pin 0 [expr {$slash - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
      if {$iterm eq "NULL"} {
        utl::error FLW 257 "antenna_eco: pin $pin not found"
      }
      set metal [expr {[dict exists $cut_below $layer] ? [dict get $cut_below $layer] : $layer}]
      set pieces [net_pieces $net]
      set wires {}
      foreach index [pin_part $pieces $iterm [dict get $order $metal]] {
        lassign [lindex $pieces $index] names boxes along
        if {$along ne "" && [lindex $names 0] in {met1 met2 met3 met4}} {
          lappend wires [list [lindex $names 0] $along {*}[lindex $boxes 0]]
        }
      }
      lassign [$iterm getAvgXY] found px py
      if {!$found} {
        lassign [$inst getLocation] px py
      }
      set place [diode_places $net $wires [list $px $py]]
      if {$place eq ""} {
        dict set tried $pin,$layer 1
        continue
      }
      place_diode $net $place
      incr added
      set placed 1
      break
    }
    if {!$placed} break
    set pins [net_violations $name]
  }
  if {[dict size $pins]} {
    lappend left "$name ($added diodes; over at [dict keys $pins])"
  } else {
    incr mended
  }
}
utl::info FLW 258 "antenna_eco: $count diodes; $mended nets mended, [llength $left] left over the ratio"
foreach item $left {
  utl::info FLW 259 "antenna_eco: left $item"
}

filler_placement $filler_cells
set_placement_padding -masters [lindex $tie_cell 0] -left 0 -right 0
check_placement
global_connect
set over [check_antennas -report_file $out/${output}_antennas.rpt]
utl::info FLW 260 "antenna_eco: $over nets over the antenna ratio on $output"

write_db $out/$output.odb
