# ----------------------------------------------------------------------------
# final_eco.tcl: the last misses mended on the routed closing round
# ----------------------------------------------------------------------------

# The closing round's whole route leaves a few misses that sign-off reads on
# the final: router markers, nets over the antenna ratio, a clock gate whose
# registers read over the clock slew limit, a net over the slew limit and a
# macro output over its capacitance limit. A further whole route leaves new
# ones of each kind, so this stage mends them on the routed database and
# holds every other wire as it is. On the input stage's extraction it:
# - gives the farthest register of each clock gate over this stage's clock
#   slew limit at ss to the nearest clone of the same gate (the same enable)
#   that reads under the clones' limit, so that only the two gated nets
#   change and every register keeps a gate of the same cell;
# - buffers the macro outputs over this stage's share of their capacitance
#   limit next to the pin (flow/incremental.tcl);
# - repairs slew and capacitance over the limits with small margins;
# - puts diodes on the nets over the antenna ratio with this stage's margin,
#   with every other cell locked;
# - legalizes only what it changed, and takes the wires off the nets whose
#   pins changed;
# - holds every other routed net: a special copy of its wiring keeps the
#   router off it (as the drawn H-tree nets are kept, flow/htree_wires.tcl),
#   while the marker nets keep their regular wiring for the router's repair;
# - routes, and removes the held copies again.
# The antenna repair and route repeat while nets stay over the ratio, up to
# fix_antenna_rounds times. A marker or antenna net that remains is
# reported, and the sign-off's routing and antenna checks judge them.
# This is a trial, outside the flow: the final database is not written from
# it. On run 31's closing round (8 threads, 2026-12-31), before the diodes on
# wide nets were taken out again, it moved one register of the gate over the
# limit, buffered the log macro output, resized one cell, put 206 diodes on
# 90 nets and held 25,821 nets (516,918 shapes). The router went from 4,866
# markers after its first pass to 432 after its twelfth, on the timing-set
# table's read-back nets, and then stopped (DRT-0300, preferred access point
# not found) before writing its wires. With FIX_MARKER_NETS=0 (30 diodes on
# wide nets taken out) the table's read-back nets were still among those
# routed again, since repair_antennas takes the wires off every net that it
# repairs (90 nets on that database, 40 of over 12 pins); the router went
# from 3,278 to 191 markers and then crashed (signal 11). With FIX_DIODES=0
# as well (7 nets changed) it reached 0 markers and crashed as it wrote the
# pin access back; with FIX_PIN_ACCESS=1 too it wrote its database, at 76
# markers. 'signoff help closing' (ECOs) reports a crash when the held
# copies are made from the database, and makes them in a session read from
# the DEF instead: not tried here.
#   FIX_INPUT   the routed stage (its .odb, _drc.rpt and extractions)
#   FIX_OUTPUT  the stage written

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
source flow/incremental.tcl
set out $::env(BUILD_DIR)/$design_name
set_thread_count $::env(THREADS)
set fix_input  $::env(FIX_INPUT)
set fix_output $::env(FIX_OUTPUT)

# As in the ECO rounds (flow/eco.tcl)
set drive_buffer   sky130_fd_sc_hd__buf_8
# Clock slew (ns at ss) over which a gate gives its farthest register away,
# and under which the clone that takes it must read. Sign-off's limit is
# 0.150 ns at tt; on run 31's closing round the registers of one gate read
# 0.266 ns at ss and 0.154 ns at tt, those of two others 0.225 and 0.229 ns
# at ss and passed at tt.
set fix_gate_slew       0.240
set fix_clone_slew      0.200
# Share of a macro output's capacitance limit over which it is buffered:
# run 31's one miss read 112 % of the limit, the next output 87 %.
set fix_macro_share     0.95
# Margins (%) of this stage's slew and capacitance repair: small, so that it
# changes the nets over their limits and few others.
set fix_slew_margin     5
set fix_cap_margin      5
# Antenna repair: margin (%) on the ratio, and the rounds of repair and
# route while nets stay over it.
set fix_antenna_margin  10
set fix_antenna_rounds  3
# Marker nets, and every net with a wire within this reach (um) of a marker,
# keep regular wiring that the router may repair.
set fix_marker_reach    3.0
# Nets of more pins than this (diodes not counted) get no diodes here: on
# run 31 the timing-set table's read-back selects (30 to 43 pins across the
# table) did not fit again among the held wires.
set fix_antenna_max_pins 12
set antenna_cell        sky130_fd_sc_hd__diode_2
# FIX_MARKER_NETS=0 holds the marker nets and their neighbours as well;
# FIX_DIODES=0 leaves the antenna repair out; FIX_PIN_ACCESS=1 sets pin
# access before the nets are held.
set fix_diodes [expr {![info exists ::env(FIX_DIODES)] || $::env(FIX_DIODES)}]
if {!$fix_diodes} {
  set fix_antenna_rounds 1
}
set fix_pin_access [expr {[info exists ::env(FIX_PIN_ACCESS)] && $::env(FIX_PIN_ACCESS)}]
set fix_marker_nets [expr {![info exists ::env(FIX_MARKER_NETS)] || $::env(FIX_MARKER_NETS)}]

# The timing setup repeats flow/eco.tcl's and flow/clock_close.tcl's: moving it
# into flow/incremental.tcl, an input of every ECO round, would build the
# rounds again.
read_physical $hardened_blocks
read_corners $hardened_blocks
read_db $out/$fix_input.odb
read_spef -corner ss $out/${fix_input}_ss.spef
read_spef -corner ff $out/${fix_input}_ff.spef
set ::clock_tree_built 1
read_sdc constraints/${design_name}_flow.sdc
set_layer_parasitics
set_dont_use $repair_dont_use
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_level_routing_layers

# ============================================================================
# Markers of the input stage
# ============================================================================

# The marker report gives each marker a "violation type:" line, a "srcs:"
# line of "net:NAME" (or "inst:NAME", "obs:...") sources and a "bbox = (x0,
# y0) - (x1, y1) on Layer L" line. A marker without a bounding box, or a
# source net that the database does not hold, stops the stage.
proc read_markers {file_name} {
  set block [ord::get_db_block]
  set report [open $file_name]
  set markers {}
  set sources {}
  foreach line [split [read $report] \n] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      set sources {}
      continue
    }
    if {[string match "srcs:*" $line]} {
      foreach source [regexp -all -inline {net:\S+} $line] {
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
          utl::error FLW 201 "marker source $name is not a net of the database"
        }
        lappend sources $net
      }
      continue
    }
    if {[string match "bbox*" $line]} {
      if {![regexp {\(\s*(\S+),\s*(\S+)\s*\)\s*-\s*\(\s*(\S+),\s*(\S+)\s*\)} $line -> x0 y0 x1 y1]} {
        utl::error FLW 202 "unread marker box: $line"
      }
      lappend markers [list $x0 $y0 $x1 $y1 $sources]
    }
  }
  close $report
  return $markers
}

# The signal nets named by the markers, and those with a wire within the
# reach of one, as a dict of name to net.
proc marker_nets {markers reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set zones {}
  set nets [dict create]
  foreach marker $markers {
    lassign $marker x0 y0 x1 y1 sources
    lappend zones [list [expr {round(($x0 - $reach) * $dbu)}] [expr {round(($y0 - $reach) * $dbu)}] \
      [expr {round(($x1 + $reach) * $dbu)}] [expr {round(($y1 + $reach) * $dbu)}]]
    foreach net $sources {
      if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    if {[dict exists $nets [$net getName]]} continue
    set box [$net getTermBBox]
    set near 0
    foreach zone $zones {
      lassign $zone zx0 zy0 zx1 zy1
      # Wires run inside their guides, which stay near the pins' box: a
      # net whose pins lie far from every zone is passed over.
      if {[$box xMin] - 50 * $dbu < $zx1 && [$box xMax] + 50 * $dbu > $zx0 && \
          [$box yMin] - 50 * $dbu < $zy1 && [$box yMax] + 50 * $dbu > $zy0} {
        set near 1
        break
      }
    }
    if {!$near} continue
    foreach shape [wire_shapes [$net getWire]] {
      lassign [lrange $shape end-3 end] sx0 sy0 sx1 sy1
      foreach zone $zones {
        lassign $zone zx0 zy0 zx1 zy1
        if {$sx0 < $zx1 && $sx1 > $zx0 && $sy0 < $zy1 && $sy1 > $zy0} {
          dict set nets [$net getName] $net
          break
        }
      }
      if {[dict exists $nets [$net getName]]} break
    }
  }
  return $nets
}

# ============================================================================
# Held wires
# ============================================================================

# The shapes of a wire, segments with their extensions and vias (the wire
# path iterator of flow/abstract.tcl), each as {box LAYER X0 Y0 X1 Y1} or
# {via VIA X Y X0 Y0 X1 Y1}, with the via's bounding box.
set ::path_iterator [odb::dbWirePathItr]
set ::wire_path     [odb::dbWirePath]
set ::path_shape    [odb::dbWirePathShape]
proc wire_shapes {wire} {
  set shapes {}
  $::path_iterator begin $wire
  while {[$::path_iterator getNextPath $::wire_path]} {
    while {[$::path_iterator getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Every routed signal net that is not special and not in the given dict gets
# a special copy of its wiring, so that the router neither moves it nor
# routes it again, and loses its guides. Returns the nets held.
proc hold_wires {free} {
  set block [ord::get_db_block]
  set held {}
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $free [$net getName]]} continue
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape kind layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      }
      incr shapes
    }
    $net setSpecial
    # The router reads every net's guides and stops on a special net's
    # (DRT-0218, guide not connected to the design).
    $net clearGuides
    lappend held $net
  }
  utl::info FLW 204 "[llength $held] routed nets held by special copies of $shapes wire shapes, [dict size $free] left free"
  return $held
}

proc release_wires {held} {
  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
  utl::info FLW 205 "[llength $held] held nets released"
}

# The router can stop on a pin without an access point (DRT-1231). The
# pin's net, held or not, is released and its wires removed, and the route
# runs again. This repeats route_changed of flow/incremental.tcl with the
# release added: that file is an input of every ECO round, and a change to
# it would build the rounds again.
proc route_held {drc_report rounds held_name} {
  upvar $held_name held
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 8} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $rounds -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $log -> pin]} {
      utl::error FLW 206 "detailed route failed: $message"
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 207 "detailed route stopped on $pin, which is not a connected pin"
    }
    set net [$iterm getNet]
    set index [lsearch -exact $held $net]
    if {$index >= 0} {
      release_wires [list $net]
      set held [lreplace $held $index $index]
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 208 "no access point on $pin: [$net getName] is routed again"
  }
  utl::error FLW 209 "detailed route stopped on pins without access points $attempt times"
}

# ============================================================================
# Clock gates over the slew limit
# ============================================================================

# Each gate of the given cells whose worst register reads over limit (ns)
# gives its farthest register to the nearest other gate on the same enable
# net, of the same cell, whose own registers read under clone_limit. Returns
# the number of registers moved.
proc rehome_far_registers {gate_cells output_pin limit clone_limit} {
  set moved 0
  set gates {}
  foreach pattern $gate_cells {
    lappend gates {*}[get_cells * -filter "ref_name=~$pattern"]
  }
  foreach cell $gates {
    set worst [gate_worst_slew $cell]
    if {$worst <= $limit} continue
    set inst   [sta::sta_to_db_inst $cell]
    set output [$inst findITerm $output_pin]
    lassign [$output getAvgXY] found gx gy
    set far ""
    set far_distance -1
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$distance > $far_distance} {
        set far $iterm
        set far_distance $distance
      }
    }
    lassign [$far getAvgXY] found fx fy
    set enable [[$inst findITerm GATE] getNet]
    set best ""
    set best_distance -1
    foreach iterm [$enable getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || [$other getMaster] ne [$inst getMaster] || [[$iterm getMTerm] getName] ne "GATE"} continue
      if {[gate_worst_slew [sta::find_instance [$other getName]]] >= $clone_limit} continue
      lassign [[$other findITerm $output_pin] getAvgXY] found ox oy
      set distance [expr {abs($fx - $ox) + abs($fy - $oy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::warn FLW 210 "[$inst getName]: worst load clock slew [format %.3f $worst] ns and no clone under $clone_limit ns"
      continue
    }
    set register [[$far getInst] getName]
    $far disconnect
    $far connect [[$best findITerm $output_pin] getNet]
    utl::info FLW 211 [format "%s: worst load clock slew %.3f ns; %s, %.1f um from it, to %s, %.1f um away" \
      [$inst getName] $worst $register [expr {$far_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}] \
      [$best getName] [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
    incr moved
  }
  utl::info FLW 212 "$moved registers moved to another clone of their gate, over $limit ns of clock slew"
  return $moved
}

proc gate_worst_slew {cell} {
  set output [get_pins -of_objects $cell -filter "direction==output"]
  set worst 0.0
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
    set slew [get_property $load slew_max_rise]
    if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# ============================================================================
# Edits
# ============================================================================

set markers [read_markers $out/${fix_input}_drc.rpt]
set free [expr {$fix_marker_nets ? [marker_nets $markers $fix_marker_reach] : [dict create]}]
utl::info FLW 203 "[llength $markers] markers of $fix_input; [dict size $free] signal nets at them keep regular wiring"

# Fillers and decap come out by name, as in the ECO rounds, so that the
# changed cells can be legalized; they go in again before the database is
# written.
# Diodes that the repair put on nets of more than max_pins other pins are
# taken out again.
proc drop_wide_diodes {before max_pins} {
  set dropped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] || [[$inst getMaster] getName] ne $::antenna_cell} continue
    set net [[$inst findITerm DIODE] getNet]
    if {$net eq "NULL"} continue
    set others 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne $::antenna_cell} {
        incr others
      }
    }
    if {$others > $max_pins} {
      odb::dbInst_destroy $inst
      incr dropped
    }
  }
  utl::info FLW 215 "$dropped new diodes on nets of more than $max_pins pins taken out"
}

proc remove_fillers {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::filler_cells} {
      odb::dbInst_destroy $inst
    }
  }
}
remove_fillers
set cells [cell_places]
set pins  [net_pins]
check_antennas -report_file $out/${fix_output}_antennas_before.rpt
if {$fix_diodes} {
  drop_wide_diodes [locked_diodes $fix_antenna_margin] $fix_antenna_max_pins
}

global_route -start_incremental
# The nets that the diodes changed are joined again inside the incremental
# global route, so that it gives them new guides. flow/eco.tcl does the same
# inline; moving it would build the ECO rounds again.
proc rejoin_changed {before} {
  set block [ord::get_db_block]
  set rejoined 0
  dict for {name list} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $list} continue
    set net [$block findNet $name]
    foreach term [$net getITerms] {
      $term disconnect
      $term connect $net
    }
    incr rejoined
  }
  utl::info FLW 213 "$rejoined nets changed before the incremental global route"
}
rejoin_changed $pins
rehome_far_registers $clock_gate_cells GCLK $fix_gate_slew $fix_clone_slew
buffer_macro_outputs $drive_buffer $fix_macro_share [expr {$macro_halo + 1.0}] $out/${fix_output}_macro_outputs.rpt
repair_design -slew_margin $fix_slew_margin -cap_margin $fix_cap_margin
legalize_changed $cells
clear_changed_wires $pins
global_route -end_incremental -allow_congestion

# ============================================================================
# Route with the other wires held, and antenna rounds
# ============================================================================

set drc_report $out/${fix_output}_drc.rpt
set round 0
while 1 {
  incr round
  # Pin access is set while every net is still regular: the router's own,
  # with the held nets special, stopped on run 31 as it wrote the access
  # points back (DRT-0300, or signal 11 in dbITerm::setAccessPoint).
  if {$fix_pin_access} {
    pin_access
  }
  set held [hold_wires $free]
  require_guides
  route_held $drc_report $route_rounds held
  release_wires $held
  set violators [check_antennas -report_file $out/${fix_output}_antennas.rpt]
  utl::info FLW 214 "route $round: $violators nets over the antenna ratio"
  if {$violators == 0 || $round >= $fix_antenna_rounds} break
  set places [cell_places]
  set pins [net_pins]
  global_route -start_incremental
  drop_wide_diodes [locked_diodes $fix_antenna_margin] $fix_antenna_max_pins
  rejoin_changed $pins
  legalize_changed $places
  clear_changed_wires $pins
  global_route -end_incremental -allow_congestion
  set free [dict create]
}

filler_placement $filler_cells
set_placement_padding -masters [lindex $tie_cell 0] -left 0 -right 0
check_placement
global_connect
write_db $out/$fix_output.odb
