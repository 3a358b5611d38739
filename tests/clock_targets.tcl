# ----------------------------------------------------------------------------
# clock_targets.tcl: tap spread, insertion and skew on the flat layout
# ----------------------------------------------------------------------------

source tests/flat_design.tcl
if {$view ne "flat"} {
  error "the clock targets are read on the flat view"
}
set report [open $out_dir/clock_targets_$corner_key.rpt w]

# ============================================================================
# Limits
# ============================================================================

# The specification's targets (ns)
set tap_spread_limit   0.100
set insertion_limit    6.0
set skew_limit         0.6
set skew_clock         core_clk

# ============================================================================
# Taps
# ============================================================================

# A site's clock pin is hierarchical in the flat view and has no arrival of
# its own, so it is read at the earliest cell input on the net behind it.
set taps {}
foreach site $site_instances {
  set earliest ""
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $site/core_clk]] {
    if {![llength [$pin vertices]] || [get_property $pin direction] ne "input"} {
      continue
    }
    set time [late_arrival $pin core_clk]
    if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
      set earliest $time
    }
  }
  lappend taps [list $site/core_clk $earliest]
}
set top_taps [get_cells -quiet clk_tap_*]
foreach inst $top_taps {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    lappend taps [list [get_full_name $pin] [late_arrival $pin core_clk]]
  }
}

# ============================================================================
# Registers
# ============================================================================

# Flip-flops of the standard-cell library at both levels; SRAM clock pins
# and clock gates are no sinks here.
set flops {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match sky130_fd_sc_hd__* [[[$pin instance] cell] name]]} {
    continue
  }
  set clocked 0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set time [late_arrival $pin $name]
    if {$time ne ""} {
      dict lappend flops $name [list $time [get_full_name $pin]]
      set clocked 1
    }
  }
  if {!$clocked} {
    incr unclocked
  }
}

proc extremes {entries} {
  set sorted [lsort -real -index 0 $entries]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

# ============================================================================
# Report
# ============================================================================

say "Clock targets of the flat layout, $corner, func mode"
say "Late arrivals of the rising edge of the clock at its source, propagated and derated (ns)"
say ""
say [format "%-40s  %8s" tap arrival]
set measured {}
foreach tap $taps {
  lassign $tap name time
  say [format "%-40s  %8s" $name [if {$time eq ""} {list none} else {format %.3f $time}]]
  if {$time ne ""} {
    lappend measured [list $time $name]
  }
}
say ""

say [format "%-10s  %7s  %8s  %8s  %s" clock flops earliest latest "latest at"]
dict for {name entries} $flops {
  lassign [extremes $entries] early late
  say [format "%-10s  %7d  %8.3f  %8.3f  %s" $name [llength $entries] [lindex $early 0] [lindex $late 0] [lindex $late 1]]
}
say [format "%-10s  %7d" "no clock" $unclocked]
say ""

# Tap spread
set complete [expr {[llength $top_taps] && [llength $measured] == [llength $taps]}]
if {$complete} {
  lassign [extremes $measured] early late
  set spread [expr {[lindex $late 0] - [lindex $early 0]}]
  check taps:spread [expr {$spread <= $tap_spread_limit}] [format "%.3f ns over %d taps, limit %.3f ns, %s to %s" \
    $spread [llength $taps] $tap_spread_limit [lindex $early 1] [lindex $late 1]]
} else {
  check taps:spread 0 "[llength $top_taps] top taps (clk_tap_*), [expr {[llength $taps] - [llength $measured]}] taps without an arrival"
}

# Insertion
set all_flops {}
dict for {name entries} $flops {
  lappend all_flops {*}$entries
}
if {[llength $all_flops]} {
  set late [lindex [extremes $all_flops] 1]
  check insertion:max [expr {[lindex $late 0] <= $insertion_limit}] [format "%.3f ns at %s, limit %.1f ns" \
    [lindex $late 0] [lindex $late 1] $insertion_limit]
} else {
  check insertion:max 0 "no flip-flop with a propagated clock"
}

# Skew
if {[dict exists $flops $skew_clock]} {
  lassign [extremes [dict get $flops $skew_clock]] early late
  set skew [expr {[lindex $late 0] - [lindex $early 0]}]
  check skew:$skew_clock [expr {$skew <= $skew_limit}] [format "%.3f ns over %d flops, limit %.1f ns, %s to %s" \
    $skew [llength [dict get $flops $skew_clock]] $skew_limit [lindex $early 1] [lindex $late 1]]
} else {
  check skew:$skew_clock 0 "no $skew_clock flip-flop with a propagated clock"
}

exit [verdict "clock_targets $corner"]
