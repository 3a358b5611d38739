# ----------------------------------------------------------------------------
# gate_split.tcl: clock gates split where their registers' clock slew is high
# ----------------------------------------------------------------------------

# The tree stage gives each gate clone up to eight registers within 50 um.
# On the routed top of run 19 and its trial with the clones beside their
# registers, the clones that drove eight registers over the longest nets left
# their registers' clock pins at 0.147 to 0.161 ns at tt, against the
# sign-off's 0.150 ns, and at 0.251 to 0.279 ns at ss. A gate whose worst
# register reads over the given slew at the slow corner is split in two: a
# clone of the same cell takes the half of its registers on one side of their
# median, and each gate stands at the centroid of its half, in the registers'
# fence, for legalization to settle.

proc gate_sinks_split {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc gate_centroid {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc gate_stand {inst sinks} {
  set master [$inst getMaster]
  lassign [gate_centroid $sinks] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set group [[[lindex $sinks 0 0] getInst] getGroup]
  if {[$inst getGroup] ne $group && [$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  if {$group ne "NULL" && [$inst getGroup] ne $group} {
    $group addInst $inst
  }
}

# Splits every gate of the given cells whose worst register clock pin reads
# over limit (ns) at the loaded corners, and returns the number split.
proc split_slow_gates {gate_cells output_pin limit} {
  set cells {}
  foreach pattern $gate_cells {
    lappend cells {*}[get_cells * -filter "ref_name=~$pattern"]
  }
  set split [split_slow_cells $cells $output_pin $limit]
  utl::info FLW 131 "$split of [llength $cells] clock gates split, over $limit ns of register clock slew"
  return $split
}

# The buffers of the tree that the tree stage built on each top tap's net,
# split in the same way where their loads read over limit (ns): in the
# rebuild of run 23, after its second round, the root buffer below tap
# 1_core_0 drove its four level-one buffers at up to 0.998 ns of slew, one
# of its level-two buffers ten parts at 0.438 ns in 0.87 ns, and the units
# below that buffer read 5.77 to 5.89 ns, 0.2 to 0.3 ns after the sites'
# latest register, with no padding left to take out. The root buffer of
# each tree stays whole: a clone of it would hang a second long wire on the
# tap's own output, whose arrival the tap spread is measured at.
proc split_slow_tap_buffers {limit} {
  set cells {}
  foreach cell [get_cells -quiet clkbuf_*_clk_tap_*] {
    if {![string match clkbuf_0_* [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  set split [split_slow_cells $cells X $limit]
  utl::info FLW 176 "$split of [llength $cells] tap tree buffers split, over $limit ns of slew at their loads"
  return $split
}

proc split_slow_cells {cells output_pin limit} {
  set block [ord::get_db_block]
  set split 0
  foreach cell $cells {
    set gclk [get_pins -of_objects $cell -filter "direction==output"]
    set net [get_nets -of_objects $gclk]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $loads] < 2} continue
    set worst 0.0
    foreach load $loads {
      set slew [get_property $load slew_max_rise]
      if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $limit} continue

    set inst [sta::sta_to_db_inst $cell]
    set sinks {}
    foreach load $loads {
      set iterm [sta::sta_to_db_pin $load]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend sinks [list $iterm $x $y]
    }
    lassign [gate_sinks_split $sinks] kept moved
    set master [$inst getMaster]
    set name [$inst getName]_split
    set suffix 0
    while {[$block findInst $name$suffix] ne "NULL"} {
      incr suffix
    }
    set clone [odb::dbInst_create $block $master $name$suffix]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm $pin] connect [$iterm getNet]
      }
    }
    set gated [[$inst findITerm $output_pin] getNet]
    set clone_net [odb::dbNet_create $block [$gated getName]_split$suffix]
    $clone_net setSigType CLOCK
    [$clone findITerm $output_pin] connect $clone_net
    foreach sink $moved {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setOrient [$inst getOrient]
    gate_stand $inst $kept
    gate_stand $clone $moved
    utl::info FLW 130 "[$inst getName]: worst load clock slew [format %.3f $worst] ns, [llength $kept] loads kept, [llength $moved] moved to [$clone getName]"
    incr split
  }
  return $split
}
