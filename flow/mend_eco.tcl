# ----------------------------------------------------------------------------
# mend_eco.tcl: the slew, capacitance and antenna misses that the closing
# round and the antenna stage leave, mended on the routed database
# ----------------------------------------------------------------------------
# Reads MEND_INPUT.odb and its extraction at ss and ff, writes
# MEND_OUTPUT.odb. Every other net keeps its wires; the nets changed here
# are routed again among them.
#
# Electrical, from the extraction (report_check_types):
# - a net over its limit whose driver is a buffer: the driver takes the
#   strongest buffer of mend_upsize_buffers that fits where it stands, with
#   no cell moved. On run 34 such a net was a wire buffer of the closing
#   round's repair (a buf_8) driving 0.577 pF to 26 pins over 800 um, 1.398
#   ns of slew at its output and 1.588 ns at its far pins at ss; the repair
#   had judged it on the estimate.
# - a macro output over its capacitance limit that drives one buffer: the
#   buffer becomes mend_small_buffer, of the least input capacitance. On run
#   34 a log macro's dout0[2] drove 31.54 fF, 6.86 fF of it the buf_8 that
#   the rounds had put 76 um from it (the rows nearer are full).
# Any other kind is listed and left.
#
# Clock skew, from the extraction: a clock gate whose registers arrive more
# than the specification's skew (mend_skew_limit, less mend_skew_margin)
# before the latest register of the core clock at ss gets a clock buffer
# on its clock input (of mend_clock_buffers, the one that brings them
# inside with the least delay, judged by the timer on the same parasitics;
# none if no buffer does), so that the gate keeps its drive and its
# registers their clock slew. On run 35's sign-off extraction the flat skew
# over 26,489 flops was 0.630 ns at ss (limit 0.6), from 22 flops behind
# five lightly loaded sdlclkp_4 gates of the sequencer (4.832 to 4.855 ns)
# to its latest flop at 5.462 ns (tests/clock_targets.tcl); weaker gates in
# their place met the skew and gave 19 of those flops 269.49 ps of clock
# slew at tt (limit 150 ps).
#
# Antenna, from check_antennas on the input (the nets that the antenna stage
# could not mend with diodes): each gate pin over the ratio moves to a
# buffer (mend_gate_buffer) of its own, and the long net ends at that
# buffer's gate. A macro input's buffer stands at the clear point nearest to
# it, outside every macro by the halo and a micron; a cell's is put at the
# pin and legalized with every other cell locked, so that it goes to the
# nearest free sites, where the antenna stage that follows
# (flow/antenna_eco.tcl) finds room for diodes. The run-time LEF gives an
# SRAM input 0.06 um2 of gate, so that on run 34 the log SRAM's csb0 at the
# end of 654 um of met5 read 26,292.80 against 10,624.40 with 40 diodes; a
# buf_8 gate (0.7425 um2) takes the same wire to about 2,100. net7058's part
# on met3 (41 um, 465.50 against 400 at a flop's D pin) lay in the broadcast
# repeaters' full rows; routed again with its pins unchanged, it took the
# same wires (run 35).
#
# The antenna stage's via stacks are not the router's own wires: given
# them, the router dropped six met4 stacks of a net that it touched (net156)
# and left their diodes open, with no marker (run 35). So every net that
# carries a diode of that stage (named antenna_eco_diode_*) is routed again
# here as a whole, and the antenna stage that follows puts its stacks on
# the new wires.
#
# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not changed. The stage then writes that net's name to
# MEND_OUTPUT_reroute.txt and ends with exit code 3; the make rule runs it
# again, and every net named there is routed again as well. Running the
# route a second time in the same session had stopped making progress (run
# 34's electrical trial, record of run 34).

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
source flow/incremental.tcl
source flow/antenna_report.tcl
set out $::env(BUILD_DIR)/$design_name
set_thread_count $::env(THREADS)
set input  $::env(MEND_INPUT)
set output $::env(MEND_OUTPUT)

set mend_upsize_buffers {sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__buf_12}
set mend_buffers        {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6
                         sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
set mend_small_buffer   sky130_fd_sc_hd__buf_2
set mend_gate_buffer    sky130_fd_sc_hd__buf_8
set mend_clock_gates    {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set mend_clock_buffers  {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set mend_skew_clock     core_clk
set mend_skew_limit     0.6
set mend_skew_margin    0.02
# The router's passes, as the closing round's (flow/finish.tcl)
set route_rounds 64

read_physical $hardened_blocks
read_corners $hardened_blocks
read_db $out/$input.odb
read_spef -corner ss $out/${input}_ss.spef
read_spef -corner ff $out/${input}_ff.spef
set ::clock_tree_built 1
read_sdc constraints/${design_name}_flow.sdc
set_layer_parasitics
set_dont_use $repair_dont_use
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set reroute_file $out/${output}_reroute.txt
set retry_nets {}
if {[file exists $reroute_file]} {
  set file [open $reroute_file]
  set retry_nets [lsort -unique [split [string trim [read $file]] \n]]
  close $file
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    odb::dbInst_destroy $inst
  }
}
set before [cell_places]
set nets   [net_pins]

# ============================================================================
# What to mend
# ============================================================================

# The nets over a slew or capacitance limit on the extraction, each with its
# driver
set report_file $out/${output}_electrical_input.rpt
report_check_types -max_slew -max_capacitance -violators > $report_file
set file [open $report_file]
set text [read $file]
close $file
set electrical {}
foreach line [split $text \n] {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
  set inst [find_inst_named $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    utl::error FLW 265 "mend_eco: violating pin $inst_name/$pin_name not found in the database"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net ne "NULL" && $net ni $electrical} {
    lappend electrical $net
  }
}
utl::info FLW 266 "mend_eco: [llength $electrical] nets over a slew or capacitance limit on $input"

set report_file $out/${output}_antennas_input.rpt
set over [check_antennas -report_file $report_file]
set violations [antenna_violations $report_file]
if {[dict size $violations] != $over} {
  utl::error FLW 267 "mend_eco: $report_file names [dict size $violations] nets, check_antennas counted $over"
}
utl::info FLW 268 "mend_eco: $over nets over the antenna ratio on $input"

# The free span (dbu) to the right of a cell's left edge in its row: up to
# the next cell, macro or the core's edge
proc room_right {inst} {
  set box  [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set limit [$core xMax]
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} continue
    set b [$other getBBox]
    if {[$b yMax] <= [$box yMin] || [$b yMin] >= [$box yMax] || [$b xMax] <= [$box xMin]} continue
    set limit [expr {min($limit, max([$b xMin], [$box xMin]))}]
  }
  return [expr {$limit - [$box xMin]}]
}

# A cell given another master keeps its lower left corner
proc swap_in_place {inst master} {
  set place [$inst getLocation]
  if {![$inst swapMaster $master]} {
    return 0
  }
  $inst setLocation {*}$place
  return 1
}

# ============================================================================
# Edits, inside the incremental global route
# ============================================================================

# The level's layers and adjustments, and no room on met5 for the nets
# routed again: on run 34 the electrical trial's new net, routed along met5
# over the supply straps and the H-tree's lanes, ended at 97 router markers.
set_level_routing_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer [expr {$layer eq "met5" ? 1.0 : $adjustment}]
}
global_route -start_incremental

set swapped {}
set left {}
foreach net $electrical {
  set name [$net getName]
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
    lappend left "$name (not one driver)"
    continue
  }
  set driver [lindex $drivers 0]
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set loads [lmap iterm [$net getITerms] {
      expr {$iterm eq $driver || [string match *diode* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
    set load [lindex $loads 0]
    if {[llength $loads] == 1 && [[[$load getInst] getMaster] getName] in $mend_buffers} {
      set buffer [$load getInst]
      set old [[$buffer getMaster] getName]
      if {$old ne $mend_small_buffer && [swap_in_place $buffer [$db findMaster $mend_small_buffer]]} {
        lappend swapped $buffer
        utl::info FLW 269 "mend_eco: $name: load [$buffer getName] $old -> $mend_small_buffer"
        continue
      }
    }
    lappend left "$name (macro output, not one buffer load)"
  } elseif {[$master getName] in $mend_buffers} {
    set room [room_right $inst]
    set done 0
    foreach candidate $mend_upsize_buffers {
      set new [$db findMaster $candidate]
      if {$candidate eq [$master getName]} break
      if {[$new getWidth] <= $room && [swap_in_place $inst $new]} {
        lappend swapped $inst
        utl::info FLW 269 "mend_eco: $name: driver [$inst getName] [$master getName] -> $candidate"
        set done 1
        break
      }
    }
    if {!$done} {
      lappend left "$name (no room for a stronger driver)"
    }
  } else {
    lappend left "$name (driver [$master getName])"
  }
}

# The latest arrival (ns) of the skew clock's rising edge at a register's
# clock pin, propagated and derated, over both corners (the slow one is the
# later), as tests/clock_targets.tcl reads it
proc clock_arrival {pin} {
  set clock  [sta::find_clock $::mend_skew_clock]
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $::mend_skew_clock} {
        continue
      }
      set time [sta::time_sta_ui [expr {[$path arrival] - [$clock time rise]}]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}

# The earliest and latest arrival at the given clock pins, with the timer
# brought up to date first
proc arrival_range {pins} {
  # the worst slack brings the timer up to date after a change of master
  worst_slack -max
  set times [lmap pin $pins {clock_arrival $pin}]
  set times [lsort -real [lmap time $times {expr {$time eq "" ? [continue] : $time}}]]
  return [list [lindex $times 0] [lindex $times end]]
}

set flop_pins {}
set flop_by_name [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match sky130_fd_sc_hd__* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flop_pins $pin
    dict set flop_by_name [get_full_name $pin] $pin
  }
}
lassign [arrival_range $flop_pins] earliest latest
set lower [expr {$latest - $mend_skew_limit + $mend_skew_margin}]
utl::info FLW 283 [format "mend_eco: %d registers of %s from %.3f to %.3f ns at ss; window from %.3f ns" \
  [llength $flop_pins] $mend_skew_clock $earliest $latest $lower]
set buffered {}
set early_gates [dict create]
foreach pin $flop_pins {
  set time [clock_arrival $pin]
  if {$time eq "" || $time >= $lower} continue
  set inst [find_inst_named [get_full_name [get_cells -of_objects $pin]]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $mend_clock_gates} {
      dict set early_gates [$iterm getInst] 1
    }
  }
  if {![llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] && \
      [[[$iterm getInst] getMaster] getName] in $mend_clock_gates ? 1 : [continue]}}]]} {
    lappend left "[get_full_name $pin] (at [format %.3f $time] ns, not behind a clock gate)"
  }
}
foreach gate [dict keys $early_gates] {
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {[dict exists $flop_by_name $name]} {
      lappend pins [dict get $flop_by_name $name]
    }
  }
  lassign [arrival_range $pins] first last
  set clock_in [$gate findITerm CLK]
  set source [$clock_in getNet]
  set buffer [buffer_pins $source [$db findMaster [lindex $mend_clock_buffers 0]] skew [$gate getLocation] [list $clock_in]]
  [[$buffer findITerm X] getNet] setSigType [$source getSigType]
  set chosen ""
  foreach candidate $mend_clock_buffers {
    swap_in_place $buffer [$db findMaster $candidate]
    lassign [arrival_range $pins] new_first new_last
    if {$new_first >= $lower && $new_last <= $latest && ($chosen eq "" || $new_last < [lindex $chosen 2])} {
      set chosen [list $candidate $new_first $new_last]
    }
  }
  if {$chosen eq ""} {
    set output [[$buffer findITerm X] getNet]
    $clock_in disconnect
    $clock_in connect $source
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    lappend left "[$gate getName] (its registers from [format %.3f $first] ns; no delay buffer brings them inside)"
    continue
  }
  lassign $chosen candidate new_first new_last
  swap_in_place $buffer [$db findMaster $candidate]
  lappend buffered $buffer
  utl::info FLW 284 [format "mend_eco: clock gate %s: %s %s on its clock input, %d registers from %.3f-%.3f to %.3f-%.3f ns" \
    [$gate getName] $candidate [$buffer getName] [llength $pins] $first $last $new_first $new_last]
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set reach  [expr {round(($macro_halo + 1.0) * $dbu)}]
set buffer_master [$db findMaster $mend_gate_buffer]
dict for {name pins} $violations {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 270 "mend_eco: net $name not found"
  }
  dict for {pin layers} $pins {
    set slash [string last / $pin]
    set inst [find_inst_named [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL"} {
      utl::error FLW 271 "mend_eco: pin $pin not found"
    }
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      lassign [$inst getLocation] px py
    }
    set place [list $px $py]
    if {[[$inst getMaster] isBlock]} {
      set place [clear_point $px $py $px $py $reach]
      if {$place eq ""} {
        lappend left "$name (no place clear of the macros for a buffer)"
        continue
      }
    }
    set buffer [buffer_pins $net $buffer_master mend $place [list $iterm]]
    lappend buffered $buffer
    utl::info FLW 273 [format "mend_eco: %s: %s moved to buffer %s at %.1f, %.1f um" $name $pin [$buffer getName] \
      [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]
  }
}

# The nets of the resized cells, those with the antenna stage's diodes and
# those of the router's earlier stops are made dirty, so that the global route gives
# them new guides, and lose their wires below.
set cleared {}
set stacked 0
foreach inst $swapped {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $cleared} {
      lappend cleared $net
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match antenna_eco_diode_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $cleared} {
      lappend cleared $net
      incr stacked
    }
  }
}
foreach name $retry_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 274 "mend_eco: net $name of $reroute_file not found"
  }
  if {$net ni $cleared} {
    lappend cleared $net
  }
}
foreach net $cleared {
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $net
  }
}
legalize_changed $before
global_route -end_incremental -allow_congestion
clear_changed_wires $nets
foreach net $cleared {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 275 "mend_eco: [llength $swapped] cells resized, [llength $buffered] buffers added,\
  $stacked nets with the antenna stage's diodes and [llength $retry_nets] nets after router stops routed again"
foreach item $left {
  utl::warn FLW 276 "mend_eco: left $item"
}
require_guides

# ============================================================================
# Route
# ============================================================================

set drc_report $out/${output}_drc.rpt
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $route_rounds -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {![regexp {Pin (\S+) does not have access point} $log -> pin]} {
    utl::error FLW 277 "mend_eco: detailed route failed: $message"
  }
  set slash [string last / $pin]
  set inst [find_inst_named [string range $pin 0 [expr {$slash - 1}]]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 278 "mend_eco: detailed route stopped on $pin, which is not a connected pin"
  }
  set name [[$iterm getNet] getName]
  if {$name in $retry_nets} {
    utl::error FLW 279 "mend_eco: detailed route stopped again on $pin of $name"
  }
  set file [open $reroute_file a]
  puts $file $name
  close $file
  utl::warn FLW 280 "mend_eco: no access point on $pin: $name is routed again in a new session"
  exit 3
}
set file [open $drc_report]
set markers [regexp -all {violation type:} [read $file]]
close $file
utl::info FLW 281 "mend_eco: $markers router markers"

filler_placement $filler_cells
set_placement_padding -masters [lindex $tie_cell 0] -left 0 -right 0
check_placement
global_connect
set over [check_antennas -report_file $out/${output}_antennas.rpt]
utl::info FLW 282 "mend_eco: $over nets over the antenna ratio on $output"

write_db $out/$output.odb
