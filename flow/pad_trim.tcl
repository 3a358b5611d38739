# ----------------------------------------------------------------------------
# pad_trim.tcl: the padding below the top taps set again on the extracted layout
# ----------------------------------------------------------------------------

# The tree stage pads each unit below a top tap (a part buffer, or a clock
# gate on the tap net) on placement parasitics, with tap buffers and one
# smaller trim buffer in front of it (flow/htree.tcl). The route moves some
# units away from that: on run 22's sign-off extraction at ss a part of one
# register below tap 2_core_1 read 5.622 ns with four padding cells, and
# clones of the timing-set table's clock gates 4.879 ns, against registers
# of the sites between 5.287 and 5.541 ns, so that the core skew read 0.743
# ns against its limit of 0.6 ns. Each ECO round of the top therefore reads
# every unit's registers on the round before's extraction, and takes padding
# cells out of a unit that ends after the sites' latest register, or puts
# more in front of a unit that starts earlier than the window below that
# register allows. New cells go in front of the unit as the tree stage's do
# and are legalized with the round's other new cells.

source flow/site_insertion.tcl

# The registers' clock pins of the top below each unit, by anchor name:
# {anchor {pads from the tap down} {pins}}
proc pad_units {} {
  set found [dict create]
  set memo [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match sky130_fd_sc_hd__* [[[$pin instance] cell] name]]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    set key [$net getName]
    if {![dict exists $memo $key]} {
      dict set memo $key [unit_of_net $net]
    }
    set unit [dict get $memo $key]
    if {$unit eq ""} continue
    lassign $unit anchor pads
    set name [$anchor getName]
    if {![dict exists $found $name]} {
      dict set found $name [list $anchor $pads {}]
    }
    set entry [dict get $found $name]
    lset entry 2 [concat [lindex $entry 2] [list $pin]]
    dict set found $name $entry
  }
  return $found
}

# The unit above a clock net: below the tap's own tree (the tree stage's
# buffers of the tap net), its padding cells from the tap down and the cell
# that they drive, the anchor; empty below no top tap
proc unit_of_net {net} {
  set path {}
  for {set depth 0} {$depth < 40} {incr depth} {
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
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match clk_tap_* $name]} {
      break
    }
    set path [linsert $path 0 $inst]
    set input [clock_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  if {$depth == 40} {
    return ""
  }
  set index 0
  while {$index < [llength $path] && [string match clkbuf_*_clk_tap_* [[lindex $path $index] getName]]} {
    incr index
  }
  set pads {}
  while {$index < [llength $path] && [string match clk_pad_* [[lindex $path $index] getName]]} {
    lappend pads [lindex $path $index]
    incr index
  }
  if {$index >= [llength $path]} {
    return ""
  }
  return [list [lindex $path $index] $pads]
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc pin_arrival {inst pin_name} {
  set pin [sta::find_pin [string map {\\ {}} [$inst getName]]/$pin_name]
  return [get_property $pin arrival_max_rise]
}

# Delay that each padding master adds, read on the cells in the layout
proc pad_steps {units} {
  set samples [dict create]
  dict for {name unit} $units {
    foreach pad [lindex $unit 1] {
      dict lappend samples [[$pad getMaster] getName] [expr {[pin_arrival $pad X] - [pin_arrival $pad A]}]
    }
  }
  set steps [dict create]
  dict for {master values} $samples {
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    dict set steps $master [expr {$sum / [llength $values]}]
  }
  return $steps
}

# Padding to add: tap buffers and at most one trim cell of the measured
# steps; the least delay of at least low that stays at most high, or else
# the least of at least low
proc padding_within {steps tap_cell trim_cells low high} {
  if {![dict exists $steps $tap_cell]} {
    return {}
  }
  set inside {}
  set over {}
  for {set count 0} {$count <= 6} {incr count} {
    foreach last [concat {{}} $trim_cells] {
      if {$last ne "" && ![dict exists $steps $last]} continue
      set delay [expr {$count * [dict get $steps $tap_cell] + ($last eq "" ? 0 : [dict get $steps $last])}]
      if {$delay < $low} continue
      set cells [concat [lrepeat $count $tap_cell] $last]
      if {$delay <= $high} {
        lappend inside [list $delay $cells]
      } else {
        lappend over [list $delay $cells]
      }
    }
  }
  foreach candidates [list $inside $over] {
    if {[llength $candidates]} {
      lassign [lindex [lsort -real -index 0 $candidates] 0] delay cells
      return [list $cells $delay]
    }
  }
  return {}
}

proc add_pad {anchor master} {
  set block [ord::get_db_block]
  set input [clock_input $anchor]
  set net [$input getNet]
  set index 0
  while {[$block findInst clk_pad_[$anchor getName]_$index] ne "NULL"} {
    incr index
  }
  set name clk_pad_[$anchor getName]_$index
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set padded [odb::dbNet_create $block ${name}_net]
  $padded setSigType CLOCK
  $input disconnect
  $input connect $padded
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $padded
  return $inst
}

proc remove_pad {pad} {
  set in_net  [[$pad findITerm A] getNet]
  set out_net [[$pad findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $pad} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $out_net
}

# window: width of the window of register insertion at ss (ns), which ends
# at the sites' latest register. A unit that ends more than the tolerance
# after it gives up padding cells, at most two in a round; where units stay
# later than that, the window ends at the latest of them, by at most
# late_limit after the sites (in the rebuild of run 23, tap 1_core_0's
# units ended up to 0.16 ns after the sites with no padding left). A unit
# whose registers see a clock slew over max_slew is left to the clock-gate
# split that follows (flow/gate_split.tcl).
proc pad_trim {window tolerance late_limit site_lateness max_slew tap_cell trim_cells report_file} {
  set block [ord::get_db_block]
  set report [open $report_file w]
  set units [pad_units]
  set steps [pad_steps $units]
  dict for {master step} $steps {
    puts $report [format "padding step %-28s %.3f ns" $master $step]
  }

  # The sites' registers: clock pin arrival and the view's insertion
  set site_low {}
  set site_high {}
  set views [site_views core_clk]
  lassign [dict get $views [balance_view $views]] insertion_min insertion_max
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::hardened_blocks} continue
    set time [pin_arrival $inst core_clk]
    lappend site_low  [expr {$time + $insertion_min + $site_lateness}]
    lappend site_high [expr {$time + $insertion_max + $site_lateness}]
  }
  if {![llength $site_high]} {
    utl::error FLW 172 "no site instance of $::hardened_blocks found for the padding window"
  }
  set end [tcl::mathfunc::max {*}$site_high]
  puts $report [format "sites' registers %.3f to %.3f ns" [tcl::mathfunc::min {*}$site_low] $end]

  # Ranges of the units' registers; units with a slow clock are left out
  set ranges [dict create]
  set slow 0
  dict for {name unit} $units {
    set pins [lindex $unit 2]
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    set times [lmap pin $pins {get_property $pin arrival_max_rise}]
    set range [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    if {$slew > $max_slew} {
      puts $report [format "%-50s %4d registers  %.3f %.3f ns  clock slew %.3f ns, left to the gate split" \
        [string map {\\ {}} $name] [llength $pins] {*}$range $slew]
      incr slow
      continue
    }
    dict set ranges $name $range
  }
  set before $ranges

  # Late units first: padding cells out, the nearest the anchor first, while
  # the unit still ends after the window's end
  set plans [dict create]
  dict for {name range} $ranges {
    lassign $range low high
    set pads [lindex [dict get $units $name] 1]
    set removed {}
    while {$high > $end + $tolerance && [llength $pads] && [llength $removed] < 2} {
      set pad [lindex $pads end]
      set step [dict get $steps [[$pad getMaster] getName]]
      set low  [expr {$low - $step}]
      set high [expr {$high - $step}]
      lappend removed $pad
      set pads [lrange $pads 0 end-1]
    }
    if {[llength $removed]} {
      dict set plans $name [list remove $removed $low $high]
    }
    dict set ranges $name [list $low $high]
  }
  set late [tcl::mathfunc::max {*}[lmap range [dict values $ranges] {lindex $range 1}]]
  set end [expr {min(max($end, $late), $end + $late_limit)}]
  set start [expr {$end - $window}]
  puts $report [format "window %.3f to %.3f ns" $start $end]

  # Early units: padding in front, the least that brings the unit's first
  # register into the window
  dict for {name range} $ranges {
    lassign $range low high
    if {$low >= $start} continue
    lassign [padding_within $steps $tap_cell $trim_cells [expr {$start - $low}] [expr {$end - $high}]] cells delay
    if {![llength $cells]} {
      utl::warn FLW 173 [format "%s: registers %.3f to %.3f ns, no padding fits the window" $name $low $high]
      continue
    }
    dict set plans $name [list add $cells [expr {$low + $delay}] [expr {$high + $delay}]]
  }

  set added 0
  set removed 0
  dict for {name plan} $plans {
    lassign $plan action cells low high
    lassign [dict get $before $name] was_low was_high
    set anchor [lindex [dict get $units $name] 0]
    if {$action eq "remove"} {
      foreach pad $cells {
        remove_pad $pad
        incr removed
      }
      set what "[llength $cells] padding cells out"
    } else {
      foreach master $cells {
        add_pad $anchor $master
        incr added
      }
      set what "padding in: [lmap master $cells {string map {sky130_fd_sc_hd__ {}} $master}]"
    }
    puts $report [format "%-50s %4d registers  %.3f %.3f ns -> %.3f %.3f ns  %s" [string map {\\ {}} $name] \
      [llength [lindex [dict get $units $name] 2]] $was_low $was_high $low $high $what]
  }
  close $report
  utl::info FLW 174 [format "padding below the taps: %d units, %d with a slow clock left, window %.3f to %.3f ns, %d cells added, %d removed" \
    [dict size $units] $slow $start $end $added $removed]
}
