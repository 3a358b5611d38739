# ----------------------------------------------------------------------------
# incremental.tcl: changes to a routed database that keep its other wires
# ----------------------------------------------------------------------------

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach term [$net getITerms] {
      lappend list "[[$term getInst] getName]/[[$term getMTerm] getName] [[$term getInst] getLocation]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Cells that kept their master and place are locked while the new and
# resized ones are legalized, so that their wires stay valid. Cells within
# the given distance of a changed one stay free, for a retry.
proc lock_unchanged {before {free_distance 0}} {
  set changed {}
  set unchanged {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      lappend unchanged $inst
    } else {
      lappend changed $inst
    }
  }
  set reach [expr {round($free_distance * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set locked {}
  foreach inst $unchanged {
    if {$reach > 0} {
      lassign [$inst getLocation] x y
      set near 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set near 1
          break
        }
      }
      if {$near} continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  utl::info FLW 63 "[llength $changed] cells to legalize, [llength $locked] locked"
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# New cells are made movable, so that legalization can also move a diode
# that antenna repair fixed inside a tie cell's padding (40 such diodes
# stopped check_placement in the top's first whole-route ECO).
proc free_new {before} {
  set freed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    if {![dict exists $before [$inst getName]] && $status ni {PLACED NONE UNPLACED}} {
      $inst setPlacementStatus PLACED
      dict incr freed $status
    }
  }
  utl::info FLW 66 "new cells made movable: [expr {[dict size $freed] ? $freed : 0}]"
}

# Diodes by antenna repair with every other cell locked; the new diodes
# are left movable for legalization. Returns the places from before.
proc locked_diodes {ratio_margin} {
  set before [cell_places]
  set locked [lock_unchanged $before]
  repair_antennas -ratio_margin $ratio_margin -allow_congestion
  unlock $locked
  free_new $before
  return $before
}

# Only the changed cells move; if they find no room, their neighbours may
# move too.
# Diodes by antenna repair with the other cells free to make room beside the
# pins that they protect, for a level that routes again as a whole after
# them. With every other cell locked, the diodes of a flop's data pin at the
# sites' north edge went 55 to 65 um from it, and the new route left the
# pin's met3 side area 27 times over the rule with 34 diodes on its net (run
# 22, round 6). Returns the places from before.
proc placed_diodes {ratio_margin} {
  set before [cell_places]
  repair_antennas -ratio_margin $ratio_margin -allow_congestion
  free_new $before
  return $before
}
proc legalize_changed {before} {
  set locked [lock_unchanged $before]
  set failed [catch {detailed_placement} message]
  unlock $locked
  if {$failed} {
    utl::warn FLW 64 "legalization with every unchanged cell locked failed: $message"
    set locked [lock_unchanged $before 10]
    set failed [catch {detailed_placement} message]
    unlock $locked
    if {$failed} {
      utl::error FLW 65 "legalization failed: $message"
    }
  }
}

# The wires of nets whose pins changed or moved are removed, so that the
# router builds them again from the incremental global route.
proc clear_changed_wires {before} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name list} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $list} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  utl::info FLW 62 "$changed nets changed"
}

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the round did not touch, next to a cell that it changed. That net's
# wires are removed as well and the route runs again.
proc route_changed {drc_report rounds} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 8} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $rounds -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $log -> pin]} {
      utl::error FLW 86 "detailed route failed: $message"
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 87 "detailed route stopped on $pin, which is not a connected pin"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 88 "no access point on $pin: [$net getName] is routed again"
  }
  utl::error FLW 89 "detailed route stopped on pins without access points $attempt times"
}

# A driver whose net the extracted parasitics still show over a slew or
# capacitance limit after repair gets a buffer of the given cell at its
# output, which takes over the net's loads: repair judges a net by its
# estimate, which can be half its routed length (a site deskew register drove
# 1,385 um of routed wire, 291 fF, through three rounds, run 17). Returns the
# nets so buffered.
proc buffer_overloaded_drivers {buffer_cell report_file} {
  set block [ord::get_db_block]
  report_check_types -max_slew -max_capacitance -violators > $report_file
  set file [open $report_file]
  set text [read $file]
  close $file
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [string map {\\ {}} [$inst getName]] $inst
  }
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
    if {![dict exists $insts $inst_name]} {
      utl::error FLW 93 "violating pin $inst_name/$pin_name not found in the database"
    }
    set net [[[dict get $insts $inst_name] findITerm $pin_name] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
      lappend nets $net
    }
  }
  set master [[ord::get_db] findMaster $buffer_cell]
  set buffered {}
  foreach net $nets {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} continue
    set driver [lindex $drivers 0]
    lassign [$driver getAvgXY] found x y
    if {!$found} {
      lassign [[$driver getInst] getLocation] x y
    }
    buffer_pins $net $master drive [list $x $y] [lmap iterm [$net getITerms] {expr {$iterm eq $driver ? [continue] : $iterm}}]
    lappend buffered $net
  }
  utl::info FLW 94 "[llength $buffered] of [llength $nets] nets over their limits buffered at their drivers"
  return $buffered
}

# Cells within the given reach (um) of a marker that the router left in its
# report. Returns their names.
proc cells_at_markers {drc_report reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $drc_report]
  set text [read $file]
  close $file
  set boxes {}
  foreach {-> x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [lmap value [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] \
      {expr {round($value * $dbu)}}]
  }
  set names {}
  if {![llength $boxes]} {
    return $names
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend names [$inst getName]
        break
      }
    }
  }
  utl::info FLW 169 "[llength $names] cells within $reach um of [llength $boxes] router markers"
  return $names
}

# An instance by the name that a timing report gives it, whose brackets
# the database escapes; NULL if none.
proc find_inst_named {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    foreach candidate [$block getInsts] {
      if {[string map {\\ {}} [$candidate getName]] eq $name} {
        return $candidate
      }
    }
  }
  return $inst
}

# A buffer of the given master named after the net at a place, driven by the
# net and driving the given pins of it on a new net. Returns the buffer.
proc buffer_pins {net master prefix place iterms} {
  set block [ord::get_db_block]
  set name ${prefix}_[$net getId]
  while {[$block findInst $name] ne "NULL"} {
    append name _
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return $buffer
}

# The point of a 10 um grid around a driver (dx, dy) and a sink (sx, sy)
# that stands clear of every macro by the margin (database units) and whose
# farther end is nearest, the nearer end breaking ties; empty if none.
proc clear_point {dx dy sx sy margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set place ""
  set best ""
  set step [expr {10 * $dbu}]
  set x0 [expr {min($dx, $sx) - 10 * $step}]
  set x1 [expr {max($dx, $sx) + 10 * $step}]
  set y0 [expr {min($dy, $sy) - 10 * $step}]
  set y1 [expr {max($dy, $sy) + 10 * $step}]
  set core [$block getCoreArea]
  for {set x $x0} {$x <= $x1} {incr x $step} {
    if {$x < [$core xMin] || $x > [$core xMax]} continue
    for {set y $y0} {$y <= $y1} {incr y $step} {
      if {$y < [$core yMin] || $y > [$core yMax]} continue
      set clear 1
      foreach box $macros {
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && \
            $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      set near [expr {abs($x - $dx) + abs($y - $dy)}]
      set far  [expr {abs($x - $sx) + abs($y - $sy)}]
      set cost [list [expr {max($near, $far)}] [expr {min($near, $far)}]]
      if {$best eq "" || [lindex $cost 0] < [lindex $best 0] || \
          ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
        set best $cost
        set place [list $x $y]
      }
    }
  }
  return $place
}

# A macro input over its slew limit at the end of a long net gets a repeater
# on the way from the net's driver: the macro pin, and the diodes within the
# given reach (um) of it, move to the repeater's output. The repeater stands
# clear of every macro by the reach. In run 21 two pins of a
# pattern macro read 1.55 ns against 1.5 ns at the far end of 1,150 and
# 1,475 um of wire that also served a macro near the driver. Returns the
# repeaters.
proc repeat_slow_macro_pins {buffer_cell reach report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($reach * $dbu)}]
  report_check_types -max_slew -violators > $report_file
  set file [open $report_file]
  set text [read $file]
  close $file
  set master [[ord::get_db] findMaster $buffer_cell]
  set repeaters {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [find_inst_named $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 165 "violating pin $inst_name/$pin_name not found in the database"
    }
    if {![[$inst getMaster] isBlock]} continue
    # A block's output pin over the limit is left to the slew repair: taken
    # as a sink, the site's cfg_rdata[2] output of run 24 got a repeater
    # driving its own net, and the net that it had driven none.
    set sink [$inst findITerm $pin_name]
    if {![$sink isInputSignal]} continue
    set net [$sink getNet]
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} continue
    lassign [[lindex $drivers 0] getAvgXY] found dx dy
    lassign [$sink getAvgXY] found sx sy
    # The repeater halves the longer of its two wires as far as the macros
    # allow.
    set place [clear_point $dx $dy $sx $sy $margin]
    if {$place eq ""} {
      utl::warn FLW 166 "$inst_name/$pin_name: no place clear of the macros for a repeater"
      continue
    }
    set moved {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $sink && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {$iterm ne $sink && abs($x - $sx) + abs($y - $sy) > $margin} continue
      lappend moved $iterm
    }
    set buffer [buffer_pins $net $master repeat $place $moved]
    set name [$buffer getName]
    set moved [llength $moved]
    lappend repeaters $buffer
    utl::info FLW 167 [format "%s/%s: repeater %s at %.0f, %.0f um, %d pins moved to it" $inst_name $pin_name \
      $name [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}] $moved]
  }
  utl::info FLW 168 "[llength $repeaters] repeaters for macro pins over their slew limit"
  return $repeaters
}

# A macro output whose net reads over the given share of the pin's
# capacitance limit gets a buffer at the clear point nearest to the pin,
# outside every macro by the reach (um), which takes over all of its loads.
# The route lengthens such nets past the repair's margin: on run 24's final
# layout a log macro's dout0[25] drove 27.63 fF against its 27.56 fF limit,
# through 90 um of wire to a wire buffer of the repair, and eight more of
# the log's outputs read over 85 % of the limit. Returns the buffers.
proc buffer_macro_outputs {buffer_cell share reach report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($reach * $dbu)}]
  # The checks come worst slack first, and a macro pin's limit is the
  # lowest of any pin, so the pins over the share come before the list ends.
  set count 5000
  report_check_types -max_capacitance -verbose -max_count $count -digits 5 > $report_file
  set file [open $report_file]
  set text [read $file]
  close $file
  set checks [regexp -all -inline {Pin (\S+) \S+ \(corner \S+\)\s+max capacitance\s+(\S+)\s+capacitance\s+(\S+)} $text]
  if {![llength $checks]} {
    utl::error FLW 178 "no capacitance checks read from $report_file"
  }
  set master [[ord::get_db] findMaster $buffer_cell]
  set buffers {}
  set seen {}
  set listed 0
  set last_over 0
  foreach {-> pin limit cap} $checks {
    incr listed
    set last_over [expr {$cap > $share * $limit}]
    if {!$last_over || $pin in $seen} continue
    lappend seen $pin
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [find_inst_named $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    set driver [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$driver eq "NULL" || ![$driver isOutputSignal]} continue
    set net [$driver getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    lassign [$driver getAvgXY] found dx dy
    set place [clear_point $dx $dy $dx $dy $margin]
    if {$place eq ""} {
      utl::warn FLW 179 "$pin: no place clear of the macros for an output buffer"
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {$iterm eq $driver ? [continue] : $iterm}}]
    set buffer [buffer_pins $net $master drive $place $loads]
    set name [$buffer getName]
    lappend buffers $buffer
    utl::info FLW 180 [format "%s: %.4f pF of its %.4f pF limit, buffer %s at %.0f, %.0f um" $pin $cap $limit \
      $name [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]
  }
  if {$listed >= $count && $last_over} {
    utl::error FLW 181 "all $count capacitance checks listed lie over the share; more may follow"
  }
  utl::info FLW 182 "[llength $buffers] macro outputs over [expr {round(100 * $share)}] % of their capacitance limit buffered"
  return $buffers
}

# Every net of two or more pins but the H-tree's drawn ones must have guides
# before the whole level is routed from them, or the router leaves it open
# without a marker. A net that the incremental global route did not know
# when it started gets none, even when joined again inside it; a net made
# inside it does (trials on run 21's third ECO round, whose five open clock
# nets had been made before it).
proc require_guides {} {
  set unguided {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getSWires]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    utl::error FLW 157 "[llength $unguided] nets without guides before the detailed route: [lrange $unguided 0 9]"
  }
  utl::info FLW 158 "every routed net has guides"
}

# Nets that a round before left without guides are made again, with their
# pins, inside the incremental global route, which then routes them as new
# nets. Returns how many.
proc remake_unguided {} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getSWires]]} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] < 2 || [llength [$net getGuides]]} continue
    lappend nets $net
  }
  foreach net $nets {
    set name [$net getName]
    set fresh [odb::dbNet_create $block ${name}_remade]
    $fresh setSigType [$net getSigType]
    foreach term [$net getITerms] {
      $term disconnect
      $term connect $fresh
    }
    odb::dbNet_destroy $net
    utl::info FLW 159 "$name made again as ${name}_remade"
  }
  return [llength $nets]
}

# Each delay cell of the hold repair on a path below the setup slack (ns) at
# ss takes the fastest of its faster masters that keeps hold through it at
# the margin (ns), judged on the round's parasitics. The hold repair of one
# round puts them where the next round's clock or route makes the path
# critical for setup; on run 24's fourth round all 24 delay cells on failing
# paths could have been buf_2 with hold at +0.23 to +0.49 ns. Returns the
# cells changed.
proc trim_delay_cells {setup_slack hold_margin} {
  set faster {sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd1_1
              sky130_fd_sc_hd__buf_2}
  set delay_cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $setup_slack] {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      set slash [string last / $name]
      if {$slash < 0} continue
      set inst [string range $name 0 [expr {$slash - 1}]]
      if {[get_property [get_cells $inst] ref_name] in [lrange $faster 0 end-1]} {
        dict set delay_cells $inst 1
      }
    }
  }
  set changed {}
  foreach name [dict keys $delay_cells] {
    set output [get_pins $name/X]
    set original [get_property [get_cells $name] ref_name]
    set chosen $original
    foreach master [lreverse $faster] {
      if {$master eq $original} break
      replace_cell $name $master
      if {[get_property $output slack_min] >= $hold_margin} {
        set chosen $master
        break
      }
      replace_cell $name $original
    }
    if {$chosen ne $original} {
      utl::info FLW 183 [format "%s: %s to %s, setup %.3f ns, hold %.3f ns" $name $original $chosen \
        [get_property $output slack_max] [get_property $output slack_min]]
      lappend changed $name
    }
  }
  utl::info FLW 184 "[llength $changed] of [dict size $delay_cells] delay cells on paths below $setup_slack ns of setup made faster"
  return $changed
}

# The routed nets of the clock network: from every register's clock pin up
# through the buffers and clock gates that drive it, to the drawn H-tree's
# special nets. Returns a dict of net name to net.
proc routed_clock_nets {} {
  set found [dict create]
  set todo {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend todo [$iterm getNet]
    }
  }
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[$net isSpecial] || [dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      foreach name {A CLK} {
        set input [$inst findITerm $name]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          lappend todo [$input getNet]
          break
        }
      }
    }
  }
  return $found
}

# Whether every cell on a net keeps the master and place that it had before
proc cells_kept {net before} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      return 0
    }
  }
  return 1
}
