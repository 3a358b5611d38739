# ----------------------------------------------------------------------------
# scan_chains.tcl: scan chains stitched by location
# ----------------------------------------------------------------------------

set block       [ord::get_db_block]
set dbu         [expr {double([$block getDbUnitsPerMicron])}]
set scan_master [[ord::get_db] findMaster $scan_buffer_cell]

# ============================================================================
# Netlist helpers
# ============================================================================

proc scan_net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_is_port {object} {
  return [string match *dbBTerm $object]
}

proc scan_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan_input_terms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# A buffer, inverter or delay cell: one signal input, one signal output
proc scan_is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$outputs == 1 && [llength [scan_input_terms $inst]] == 1}]
}

proc scan_is_inverter {inst} {
  return [regexp {__(clk)?inv} [[$inst getMaster] getName]]
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

proc scan_port_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

proc scan_term_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

proc scan_new_net {name} {
  set base $name
  set count 0
  while {[[ord::get_db_block] findNet $name] ne "NULL"} {
    set name ${base}_[incr count]
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# A port buffer placed at the pin, clamped into the core, for detailed
# placement to legalize
proc scan_new_buffer {name bterm} {
  set block [ord::get_db_block]
  set base $name
  set count 0
  while {[$block findInst $name] ne "NULL"} {
    set name ${base}_[incr count]
  }
  set inst [odb::dbInst_create $block $::scan_master $name]
  set core [$block getCoreArea]
  lassign [scan_port_centre $bterm] x y
  set x [expr {min(max(round($x * $::dbu), [$core xMin]), [$core xMax] - [$::scan_master getWidth])}]
  set y [expr {min(max(round($y * $::dbu), [$core yMin]), [$core yMax] - [$::scan_master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_buffer_terms {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [list $input $output]
}

# The net behind an input port's buffer; a buffer is added if the port has none
proc scan_input_net {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 40 "no port $port_name"
  }
  set net [$bterm getNet]
  set loads [scan_net_loads $net]
  if {[llength $loads] == 1 && [regexp {__buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set output [lindex [scan_buffer_terms [[lindex $loads 0] getInst]] 1]
    if {[$output getNet] eq "NULL"} {
      $output connect [scan_new_net [string map {[ _ ] {}} $port_name]_buffered]
    }
    return [$output getNet]
  }
  set name [string map {[ _ ] {}} $port_name]
  set inst [scan_new_buffer ${name}_buffer $bterm]
  set buffered [scan_new_net ${name}_buffered]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  lassign [scan_buffer_terms $inst] input output
  $input connect $net
  $output connect $buffered
  incr ::scan_buffers_added
  return $buffered
}

# The input terminal of an output port's buffer; the port is taken off a tie
# net and given a buffer if it has none
proc scan_output_term {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 41 "no port $port_name"
  }
  set net [$bterm getNet]
  set driver [expr {$net eq "NULL" ? "" : [scan_net_driver $net]}]
  if {$driver ne "" && ![scan_is_port $driver] && [llength [$net getITerms]] == 1
      && [regexp {__buf_} [[[$driver getInst] getMaster] getName]]} {
    set input [lindex [scan_buffer_terms [$driver getInst]] 0]
    set old [$input getNet]
    $input disconnect
    if {$old ne "NULL"} {
      scan_remove_unused $old
    }
    return $input
  }
  if {$net ne "NULL"} {
    $bterm disconnect
    scan_remove_unused $net
  }
  set port_net [scan_new_net $port_name]
  $bterm connect $port_net
  set name [string map {[ _ ] {}} $port_name]
  set inst [scan_new_buffer ${name}_buffer $bterm]
  lassign [scan_buffer_terms $inst] input output
  $output connect $port_net
  incr ::scan_buffers_added
  return $input
}

# A net left without loads goes, with its tie cell once that drives nothing
proc scan_remove_unused {net} {
  if {[llength [scan_net_loads $net]] || [llength [$net getBTerms]]} {
    return
  }
  set driver [scan_net_driver $net]
  odb::dbNet_destroy $net
  if {$driver eq "" || [scan_is_port $driver]
      || [[[$driver getInst] getMaster] getName] ne [lindex $::tie_cell 0]} {
    return
  }
  set tie [$driver getInst]
  foreach iterm [$tie getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  odb::dbInst_destroy $tie
}

# ============================================================================
# Scan flops and their clocks
# ============================================================================

# A clock net's source port, traced back through repeaters and clock gates;
# an inversion on the way marks it with "!"
set clock_sources [dict create]
proc scan_clock_source {net} {
  if {[dict exists $::clock_sources $net]} {
    return [dict get $::clock_sources $net]
  }
  set source ""
  set driver [scan_net_driver $net]
  if {$driver ne "" && [scan_is_port $driver]} {
    set source [$driver getName]
  } elseif {$driver ne ""} {
    set inst [$driver getInst]
    set input ""
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set input [$inst findITerm CLK]
    } elseif {[scan_is_repeater $inst]} {
      set input [lindex [scan_input_terms $inst] 0]
    }
    if {$input ne "" && [$input getNet] ne "NULL"} {
      set source [scan_clock_source [$input getNet]]
      if {$source ne "" && [scan_is_inverter $inst]} {
        set source [expr {[string index $source 0] eq "!" ? [string range $source 1 end] : "!$source"}]
      }
    }
  }
  dict set ::clock_sources $net $source
  return $source
}

set flops_by_clock [dict create]
set clock_gates {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} {
    if {[$inst findITerm SCE] ne "NULL"} {
      lappend clock_gates $inst
    } elseif {[regexp {__(e?df|dlx|dlr)} [$master getName]]} {
      lappend unscanned [$inst getName]
    }
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set source [expr {$clock_net eq "NULL" ? "" : [scan_clock_source $clock_net]}]
  dict lappend flops_by_clock $source [concat [list $inst] [scan_centre $inst]]
}
if {[llength $unscanned]} {
  utl::error FLW 42 "[llength $unscanned] registers without a scan twin, such as [lindex $unscanned 0]"
}
foreach source [dict keys $flops_by_clock] {
  if {![dict exists $scan_chains $source]} {
    set flop [lindex [dict get $flops_by_clock $source] 0 0]
    utl::error FLW 43 "[llength [dict get $flops_by_clock $source]] scan flops on clock \"$source\",\
      which has no chains, such as [$flop getName]"
  }
}

# Synchronizer first stages (mstg_sync and mstg_reset_sync). No chain may
# end on one, since the crossing check fails a first stage that reaches a port.
set first_stages [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[$inst findITerm SCD] ne "NULL" && [regexp {(\.first_stage|_reset_sync\.stage\[0\])(_reg)?$} $name]} {
    dict set first_stages $inst 1
  }
}

# ============================================================================
# Chain order
# ============================================================================

# The scan ports' edge decides the axes: across it (u) the flops are split
# into one slab a chain, and each slab is walked in an even number of
# stripes running away from the edge and back (v), so that a chain starts
# and ends near its ports.
set port_x 0.0
set port_y 0.0
set port_count 0
dict for {source ports} $scan_chains {
  foreach index $ports {
    lassign [scan_port_centre [$block findBTerm "scan_in\[$index\]"]] x y
    set port_x [expr {$port_x + $x}]
    set port_y [expr {$port_y + $y}]
    incr port_count
  }
}
set port_x [expr {$port_x / $port_count}]
set port_y [expr {$port_y / $port_count}]
set die [$block getDieArea]
set edges [list \
  south [expr {$port_y - [$die yMin] / $dbu}] north [expr {[$die yMax] / $dbu - $port_y}] \
  west  [expr {$port_x - [$die xMin] / $dbu}] east  [expr {[$die xMax] / $dbu - $port_x}]]
set scan_edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
set u_index [expr {$scan_edge in {north south} ? 1 : 2}]
set v_index [expr {$scan_edge in {north south} ? 2 : 1}]
set v_from_high [expr {$scan_edge in {north east}}]

# Equal shares of a sorted list
proc scan_split {items count} {
  set parts {}
  set total [llength $items]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last  [expr {($part + 1) * $total / $count - 1}]
    lappend parts [lrange $items $first $last]
  }
  return $parts
}

# One slab in an even number of stripes, counted so that a hop costs as much
# across a stripe (a third of its width) as along it (its length over its
# flops)
proc scan_serpentine {flops start_u} {
  global u_index v_index v_from_high
  set count [llength $flops]
  if {$count < 2} {
    return $flops
  }
  set us [lsort -real [lmap flop $flops {lindex $flop $u_index}]]
  set vs [lsort -real [lmap flop $flops {lindex $flop $v_index}]]
  set width  [expr {max([lindex $us end] - [lindex $us 0], 1.0)}]
  set length [expr {max([lindex $vs end] - [lindex $vs 0], 1.0)}]
  set stripes [expr {2 * max(1, round(sqrt($width * $count / (3.0 * $length)) / 2))}]
  set stripes [expr {min($stripes, 2 * ($count / 2))}]

  set across [lsort -real -index $u_index $flops]
  if {abs($start_u - [lindex $us 0]) > abs($start_u - [lindex $us end])} {
    set across [lreverse $across]
  }
  set order {}
  set stripe 0
  foreach part [scan_split $across $stripes] {
    set descending [expr {($stripe % 2 == 0) == $v_from_high}]
    set sorted [lsort -real -index $v_index $part]
    lappend order {*}[expr {$descending ? [lreverse $sorted] : $sorted}]
    incr stripe
  }
  return $order
}

# Crossings between nearby hops are removed by reversing the stretch between
# them (2-opt within a window), with the port ends held.
proc scan_untangle {order start end window} {
  set xs [concat [lindex $start 0] [lmap flop $order {lindex $flop 1}] [lindex $end 0]]
  set ys [concat [lindex $start 1] [lmap flop $order {lindex $flop 2}] [lindex $end 1]]
  set items [concat [list {}] $order [list {}]]
  set last [expr {[llength $items] - 1}]
  for {set pass 0} {$pass < 20} {incr pass} {
    set changed 0
    for {set i 0} {$i < $last - 2} {incr i} {
      set ax [lindex $xs $i]
      set ay [lindex $ys $i]
      set bx [lindex $xs [expr {$i + 1}]]
      set by [lindex $ys [expr {$i + 1}]]
      set hop [expr {abs($ax - $bx) + abs($ay - $by)}]
      set stop [expr {min($i + $window, $last - 1)}]
      for {set j [expr {$i + 2}]} {$j <= $stop} {incr j} {
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set dx [lindex $xs [expr {$j + 1}]]
        set dy [lindex $ys [expr {$j + 1}]]
        set gain [expr {$hop + abs($cx - $dx) + abs($cy - $dy) - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        if {$gain > 1e-6} {
          set from [expr {$i + 1}]
          set xs [lreplace $xs $from $j {*}[lreverse [lrange $xs $from $j]]]
          set ys [lreplace $ys $from $j {*}[lreverse [lrange $ys $from $j]]]
          set items [lreplace $items $from $j {*}[lreverse [lrange $items $from $j]]]
          set bx [lindex $xs $from]
          set by [lindex $ys $from]
          set hop [expr {abs($ax - $bx) + abs($ay - $by)}]
          set changed 1
        }
      }
    }
    if {!$changed} break
  }
  return [lrange $items 1 end-1]
}

proc scan_wire_length {points} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
  }
  return $length
}

set scan_window 40
set chains {}
set moved_ends 0
dict for {source ports} $scan_chains {
  if {![dict exists $flops_by_clock $source]} {
    utl::error FLW 44 "no scan flops on clock $source"
  }
  set flops [lsort -real -index $u_index [dict get $flops_by_clock $source]]
  set ports [lsort -command {apply {{a b} {
    set ua [lindex [scan_port_centre [[ord::get_db_block] findBTerm "scan_in\[$a\]"]] [expr {$::u_index - 1}]]
    set ub [lindex [scan_port_centre [[ord::get_db_block] findBTerm "scan_in\[$b\]"]] [expr {$::u_index - 1}]]
    expr {$ua < $ub ? -1 : $ua > $ub}
  }}} $ports]
  foreach index $ports slab [scan_split $flops [llength $ports]] {
    set in_point [scan_port_centre [$block findBTerm "scan_in\[$index\]"]]
    set out_point [scan_port_centre [$block findBTerm "scan_out\[$index\]"]]
    set order [scan_serpentine $slab [lindex $in_point [expr {$u_index - 1}]]]
    set order [scan_untangle $order $in_point $out_point $scan_window]

    # The last flop swaps with the nearest one before it that is no first stage.
    set last [expr {[llength $order] - 1}]
    if {[dict exists $first_stages [lindex $order $last 0]]} {
      for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
        if {![dict exists $first_stages [lindex $order $other 0]]} break
      }
      if {$other < 0} {
        utl::error FLW 45 "chain $index holds only synchronizer first stages"
      }
      set held [lindex $order $other]
      lset order $other [lindex $order $last]
      lset order $last $held
      incr moved_ends
    }
    lappend chains [list $index $source $order]
  }
}

# ============================================================================
# Stitching
# ============================================================================

set scan_buffers_added 0
set scan_enable [scan_input_net scan_en]
scan_input_net test_mode

foreach inst $clock_gates {
  set enable [$inst findITerm SCE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
  }
}

set chain_rows {}
foreach chain $chains {
  lassign $chain index source order
  set previous [scan_input_net "scan_in\[$index\]"]
  foreach flop $order {
    set inst [lindex $flop 0]
    set data [$inst findITerm SCD]
    set enable [$inst findITerm SCE]
    foreach {term net} [list $data $previous $enable $scan_enable] {
      if {[$term getNet] ne "NULL"} {
        $term disconnect
      }
      $term connect $net
    }
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [scan_new_net [string map {\\ {}} [$inst getName]]_scan]
    }
    set previous [$output getNet]
  }
  [scan_output_term "scan_out\[$index\]"] connect $previous

  set points [concat [list [scan_port_centre [$block findBTerm "scan_in\[$index\]"]]] \
    [lmap flop $order {lrange $flop 1 2}] [list [scan_port_centre [$block findBTerm "scan_out\[$index\]"]]]]
  lappend chain_rows [list $index $source [llength $order] [string map {\\ {}} [[lindex $order 0 0] getName]] \
    [string map {\\ {}} [[lindex $order end 0] getName]] [scan_wire_length $points]]
}

# ============================================================================
# Chains through hardened blocks
# ============================================================================

# Follows a net forward (or back) through repeaters to a hardened block's pin.
proc scan_block_pin {net forward} {
  while {1} {
    set next ""
    if {$forward} {
      foreach load [scan_net_loads $net] {
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} {
          return $load
        }
        if {[scan_is_repeater $inst]} {
          set next [[lindex [scan_buffer_terms $inst] 1] getNet]
        }
      }
    } else {
      set driver [scan_net_driver $net]
      if {$driver ne "" && ![scan_is_port $driver]} {
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
          return $driver
        }
        if {[scan_is_repeater $inst]} {
          set next [[lindex [scan_buffer_terms $inst] 0] getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
}

set stitched [lmap row $chain_rows {lindex $row 0}]
set block_rows {}
set block_chains [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] || $index in $stitched} continue
  set in_pin  [scan_block_pin [$bterm getNet] 1]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set out_pin [expr {$out_net eq "NULL" ? "" : [scan_block_pin $out_net 0]}]
  if {$in_pin eq "" || $out_pin eq "" || [$in_pin getInst] ne [$out_pin getInst]} {
    utl::error FLW 46 "scan_in\[$index\] and scan_out\[$index\] reach neither a stitched chain nor one block"
  }
  set inst [$in_pin getInst]
  regexp {\[(\d+)\]$} [[$in_pin getMTerm] getName] -> block_in
  regexp {\[(\d+)\]$} [[$out_pin getMTerm] getName] -> block_out
  if {$block_in ne $block_out} {
    utl::error FLW 47 "scan_in\[$index\] reaches [$inst getName] chain $block_in, scan_out\[$index\] chain $block_out"
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $block_chains $master]} {
    set file_name $::env(BUILD_DIR)/$master/scan_chains.txt
    if {![file exists $file_name]} {
      utl::error FLW 48 "$file_name is missing"
    }
    set file [open $file_name]
    foreach line [split [read $file] \n] {
      if {[string match #* $line] || [string trim $line] eq ""} continue
      dict set block_chains $master [lindex $line 0] [lrange $line 1 end]
    }
    close $file
  }
  if {![dict exists $block_chains $master $block_in]} {
    utl::error FLW 49 "$master has no chain $block_in"
  }
  lassign [dict get $block_chains $master $block_in] length - - block_clock
  set clock_net [[$inst findITerm $block_clock] getNet]
  set points [list [scan_port_centre $bterm] [scan_term_centre $in_pin] [scan_term_centre $out_pin] \
    [scan_port_centre [$block findBTerm "scan_out\[$index\]"]]]
  lappend block_rows [list $index [scan_clock_source $clock_net] $length "[$inst getName]/[[$in_pin getMTerm] getName]" \
    "[$inst getName]/[[$out_pin getMTerm] getName]" [scan_wire_length $points]]
}

# ============================================================================
# Checks
# ============================================================================

# Every scan flop on scan_en and on a chain
set floating {}
foreach inst [$block getInsts] {
  foreach pin {SCD SCE} {
    set term [$inst findITerm $pin]
    if {$term ne "NULL" && [$term getNet] eq "NULL"} {
      lappend floating [$inst getName]/$pin
    }
  }
  set term [$inst findITerm SCE]
  if {$term ne "NULL" && [$term getNet] ne $scan_enable} {
    lappend floating "[$inst getName]/SCE off scan_en"
  }
}
if {[llength $floating]} {
  utl::error FLW 50 "[llength $floating] scan pins open, such as [lindex $floating 0]"
}

# Each chain walked again from scan_in, flop by flop from SCD to Q, to a
# net that reaches scan_out through its port buffer
proc scan_reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach load [scan_net_loads $net] {
    set inst [$load getInst]
    if {[scan_is_repeater $inst]} {
      set output [[lindex [scan_buffer_terms $inst] 1] getNet]
      if {$output ne "NULL" && [llength [$output getBTerms]] && [scan_reaches_port $output $name]} {
        return 1
      }
    }
  }
  return 0
}

foreach row $chain_rows {
  lassign $row index - length
  set net [[lindex [scan_buffer_terms [[lindex [scan_net_loads [[$block findBTerm "scan_in\[$index\]"] getNet]] 0] getInst]] 1] getNet]
  set count 0
  while {$count <= $length} {
    set next ""
    foreach load [scan_net_loads $net] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        set next [[[$load getInst] findITerm Q] getNet]
        break
      }
    }
    if {$next eq ""} break
    incr count
    set net $next
  }
  if {$count != $length || ![scan_reaches_port $net "scan_out\[$index\]"]} {
    utl::error FLW 51 "chain $index walks $count flops to [$net getName], ordered $length"
  }
}

global_connect

# ============================================================================
# Reports
# ============================================================================

set rows [lsort -integer -index 0 [concat $chain_rows $block_rows]]
set report [open $out/4_scan.rpt w]
puts $report [format "%-6s %-9s %7s %10s  %-60s %s" chain clock length "wire (um)" "first" "last"]
set total_wire 0.0
foreach row $rows {
  lassign $row index source length first last wire
  puts $report [format "%-6d %-9s %7d %10.0f  %-60s %s" $index $source $length $wire $first $last]
  set total_wire [expr {$total_wire + $wire}]
}
puts $report ""
set flop_total 0
dict for {source flops} $flops_by_clock {
  puts $report [format "%-36s %d" "scan flops on $source" [llength $flops]]
  incr flop_total [llength $flops]
}
puts $report [format "%-36s %d" "clock gates on scan_en" [llength $clock_gates]]
puts $report [format "%-36s %d" "synchronizer first stages" [dict size $first_stages]]
puts $report [format "%-36s %d" "chain ends moved off them" $moved_ends]
puts $report [format "%-36s %d" "scan port buffers added" $scan_buffers_added]
puts $report [format "%-36s %.0f um" "chain wire estimate" $total_wire]
close $report

set table [open $out/scan_chains.txt w]
puts $table "# chain length scan_in scan_out clock"
foreach row $rows {
  lassign $row index source length
  puts $table "$index $length scan_in\[$index\] scan_out\[$index\] $source"
}
close $table

foreach row $rows {
  lassign $row index source length
  if {$length > $scan_max_length} {
    utl::warn FLW 52 "chain $index holds $length flops, above $scan_max_length"
  }
}
utl::info FLW 53 "[llength $rows] scan chains, $flop_total flops stitched, [format %.0f $total_wire] um"
