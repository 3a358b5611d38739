# ----------------------------------------------------------------------------
# finish.tcl: the top's closing round (ECO_FINISH in flow/eco.tcl)
# ----------------------------------------------------------------------------
# Sourced by flow/eco.tcl in the closing round only, after its database and
# constraints are read. It is an input of that round alone, so that a change
# here routes no earlier round again. The site's last stage
# (flow/input_diodes.tcl) also takes finish_routed from it.

# Clock gates are split over this register clock slew at ss, below the
# rounds' limit: run 31's closing round read clone
# u_tset_table.g_set[14].u_clock_gate.u_cell_clone17 under 0.225 ns before
# its route and 0.266 ns on its final (4 registers at 153.76 ps at tt, over
# the sign-off's 150 ps).
set eco_gate_slew 0.20

# Macro outputs are buffered next to the pin over this share of their
# capacitance limit: run 31's closing round read the log macro's dout0[0]
# under 80% before its route and at 31.01 fF of 27.56 fF on its final.
set macro_output_share 0.60

# The closing route runs the router's default of 64 rounds in place of the
# rounds' 12: run 31's closing round stopped at its twelfth with 14 markers
# on met1, 12 of them among the timing-set table's read-back nets.
set route_rounds 64

# On the new guides, nets over the antenna ratio less this margin (%) take
# jumpers to a higher layer, and those still over it less the second margin
# take diodes, legalized with every other cell locked, before the route
# (finish_guides). On a probe of this round (record of run 32), 78 nets were
# over the ratio after the route with these diodes and 118 without them.
set finish_jumper_margin 30
set finish_diode_margin  10

# After the route, each net still over the ratio with at most this many pins
# gets a diode at each gate pin that the antenna report marks, and only
# those nets are routed again among the other wires (finish_routed). Wider
# nets are left to the report: the incremental global route takes the wires
# off every net it routes again, and the table's 30- to 40-pin read-back
# nets, routed again, did not fit among the other wires (run 31, section
# 31.8; on the probe of this round, 7,391 markers after the first pass).
set finish_diode_max_pins 12
set finish_diode_master   sky130_fd_sc_hd__diode_2

# ============================================================================
# Steps
# ============================================================================

# After the clock-gate and tap-buffer splits: the gates whose registers
# still read over the split limit are listed (none are expected, since each
# split is judged on the estimate before the route).
proc finish_clock {} {
  set over 0
  foreach pattern $::clock_gate_cells {
    foreach cell [get_cells * -filter "ref_name=~$pattern"] {
      set gclk [get_pins -of_objects $cell -filter "direction==output"]
      foreach load [get_pins -of_objects [get_nets -of_objects $gclk] -filter "direction==input"] {
        set slew [get_property $load slew_max_rise]
        if {$slew ne "" && $slew ne "INF" && $slew > $::eco_gate_slew} {
          utl::warn FLW 216 "[get_full_name $cell]: [get_full_name $load] at [format %.3f $slew] ns of clock slew after the splits"
          incr over
          break
        }
      }
    }
  }
  utl::info FLW 217 "$over clock gates over $::eco_gate_slew ns of register clock slew after the splits"
}

# On the new guides, with the old wires gone: jumpers, then diodes for what
# the jumpers leave over the ratio. The antenna check and repair read the
# guides only where no net has wires, so the kept clock nets' wires are
# detached meanwhile and attached again after, unless the net changed.
proc finish_guides {} {
  set block [ord::get_db_block]
  set held [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set wire [$net getWire]
      $wire detach
      dict set held [$net getName] $wire
    }
  }
  set nets [net_pins]
  set over [check_antennas]
  utl::info FLW 218 "$over nets over the antenna ratio on the new guides ([dict size $held] clock nets' wires held aside)"
  if {$over > 0} {
    repair_antennas -jumper_only -iterations 1 -ratio_margin $::finish_jumper_margin -allow_congestion
    require_guides
    set over [check_antennas]
    utl::info FLW 219 "$over nets over the antenna ratio after the jumpers"
  }
  if {$over > 0} {
    set before [locked_diodes $::finish_diode_margin]
    global_route -start_incremental
    legalize_changed $before
    global_route -end_incremental -allow_congestion
    require_guides
    utl::info FLW 220 "[expr {[dict size [cell_places]] - [dict size $before]}] diodes on the guides;\
      [check_antennas] nets over the antenna ratio"
  }
  set pins [net_pins]
  set dropped 0
  dict for {name wire} $held {
    set net [$block findNet $name]
    if {$net ne "NULL" && [dict exists $pins $name] && [dict get $pins $name] eq [dict get $nets $name]} {
      $wire attach $net
    } else {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  utl::info FLW 227 "[expr {[dict size $held] - $dropped}] clock nets' wires attached again, $dropped routed anew"
}

# The nets over the ratio in a check_antennas report, each with the gate pins
# that the report marks VIOLATED under it (inst/pin, as the report spells
# them).
proc antenna_report_pins {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set pins [dict create]
  set net ""
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*Net:\s*(\S+)} $line -> name]} {
      set net $name
      set pin ""
      dict set pins $net {}
    } elseif {$net ne "" && [regexp {^\s*Pin:\s*(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [string match *(VIOLATED)* $line]} {
      if {$pin ni [dict get $pins $net]} {
        dict lappend pins $net $pin
      }
    }
  }
  dict for {net list} $pins {
    if {![llength $list]} {
      utl::error FLW 228 "$report marks no pin of net $net VIOLATED"
    }
  }
  return $pins
}

# After the route: a diode at each gate pin that the report marks, on the
# nets over the ratio of at most finish_diode_max_pins pins, placed at the
# pin and legalized with every other cell locked; those nets are routed
# again among the other wires.
proc finish_routed {drc_report} {
  set block  [ord::get_db_block]
  set report $::out/${::eco_output}_antennas_routed.rpt
  set over   [check_antennas -report_file $report]
  utl::info FLW 221 "$over nets over the antenna ratio after the route"
  if {$over == 0} {
    return
  }
  set pins [antenna_report_pins $report]
  if {[dict size $pins] != $over} {
    utl::error FLW 222 "$report names [dict size $pins] nets, check_antennas counted $over"
  }
  set master [[ord::get_db] findMaster $::finish_diode_master]
  if {$master eq "NULL"} {
    utl::error FLW 223 "no $::finish_diode_master in the libraries"
  }
  set half   [expr {[$master getWidth] / 2}]
  set nets   [net_pins]
  set before [cell_places]
  set count 0
  set wide {}
  dict for {name gates} $pins {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 224 "antenna net $name not found in the database"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $::finish_diode_max_pins} {
      lappend wide $name
      continue
    }
    foreach pin $gates {
      set slash [string last / $pin]
      set inst  [find_inst_named [string range $pin 0 [expr {$slash - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
      if {$iterm eq "NULL"} {
        utl::error FLW 225 "antenna pin $pin not found in the database"
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
      incr count
      set suffix $count
      while {[$block findInst finish_diode_$suffix] ne "NULL"} {
        incr suffix
      }
      set diode [odb::dbInst_create $block $master finish_diode_$suffix]
      $diode setLocation [expr {$x - $half}] $y
      $diode setPlacementStatus PLACED
      foreach term [$diode getITerms] {
        if {[[$term getMTerm] getSigType] eq "SIGNAL"} {
          $term connect $net
        }
      }
    }
  }
  utl::info FLW 226 "$count diodes on [expr {$over - [llength $wide]}] nets; [llength $wide] nets of more than\
    $::finish_diode_max_pins pins left: [lrange $wide 0 19]"
  if {!$count} {
    return
  }
  global_connect
  global_route -start_incremental
  dict for {name list} [net_pins] {
    if {[dict exists $nets $name] && [dict get $nets $name] eq $list} continue
    set net [$block findNet $name]
    foreach term [$net getITerms] {
      $term disconnect
      $term connect $net
    }
  }
  legalize_changed $before
  global_route -end_incremental -allow_congestion
  clear_changed_wires $nets
  route_changed $drc_report $::route_rounds
}
