# ----------------------------------------------------------------------------
# flat_timing.tcl: timing across both levels and at the site boundary
# ----------------------------------------------------------------------------

source tests/flat_design.tcl

# ============================================================================
# Boundary pins
# ============================================================================

# Top registers are all registers outside the sites, SRAMs included.
set top_registers {}
foreach inst [all_registers] {
  if {[lindex [split [get_full_name $inst] /] 0] ni $site_instances} {
    lappend top_registers $inst
  }
}

# Every data pin of every site, and in the flat view the cell pins on the
# net behind it, by which a path is traced back to the pin it crosses.
set site_inputs  {}
set site_outputs {}
set behind       {}
foreach site $site_instances {
  foreach pin [get_pins $site/*] {
    set name [get_full_name $pin]
    if {[get_property $pin name] eq "core_clk"} {
      continue
    }
    switch [get_property $pin direction] {
      input   { dict lappend site_inputs $site $pin }
      output  { dict lappend site_outputs $site $pin }
      default { continue }
    }
    if {$view eq "flat"} {
      foreach inner [get_pins -quiet -of_objects [get_nets -quiet $name]] {
        dict set behind [get_full_name $inner] $name
      }
    }
  }
}

set site_pin_names {}
foreach site $site_instances {
  foreach pin [concat [dict get $site_inputs $site] [dict get $site_outputs $site]] {
    lappend site_pin_names [get_full_name $pin]
  }
}

# Worst path of the arguments: slack, first pin, site pin crossed, last pin
proc worst_path {direction args} {
  set worst {}
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {[llength $worst] && $slack >= [lindex $worst 0]} {
      continue
    }
    set pins {}
    foreach point [get_property $path_end points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    if {$direction eq "out"} {
      set pins [lreverse $pins]
    }
    set crossed ""
    foreach pin $pins {
      if {[dict exists $::behind $pin]} {
        set crossed [dict get $::behind $pin]
        break
      }
      if {$pin in $::site_pin_names} {
        set crossed $pin
        break
      }
    }
    set worst [list $slack [lindex $pins [expr {$direction eq "out" ? "end" : 0}]] $crossed \
      [lindex $pins [expr {$direction eq "out" ? 0 : "end"}]]]
  }
  return $worst
}

# The table of flat paths names the top layout it was read from, so that a
# stale table is never compared.
set table $out_dir/boundary_flat_$corner_key.txt
set stamp {}
foreach file [list $top_layout/layout/final.v $top_layout/parasitics/$corner.spef] {
  lappend stamp [file normalize $file] [file mtime $file]
}
set directions {into "top to site" out "site to top"}

# ============================================================================
# Flat view
# ============================================================================

if {$view eq "flat"} {
  set report [open $out_dir/flat_timing_$corner_key.rpt w]
  set boundary {}
  foreach site $site_instances {
    foreach check {setup hold} side {max min} {
      dict set boundary $site into $check [worst_path into -path_delay $side \
        -from $top_registers -through [dict get $site_inputs $site]]
      dict set boundary $site out $check [worst_path out -path_delay $side \
        -through [dict get $site_outputs $site] -to $top_registers]
    }
  }

  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

  say "Flat timing of mstg_top with mstg_site under [join $site_instances {, }], $corner, func mode"
  say ""
  say [format "%-14s  %10s  %12s  %10s  %12s" "" "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  say [format "%-14s  %10.3f  %12.3f  %10.3f  %12.3f" "whole design" $setup_wns $setup_tns $hold_wns $hold_tns]
  say ""

  set row_format "%-8s  %-11s  %-5s  %9s  %-22s  %s"
  say "Worst paths between top registers and each site (ns)"
  say [format $row_format site path check slack "site pin" "endpoint"]
  set rows [open $table w]
  puts $rows [list inputs {*}$stamp]
  set missing    0
  set worst_hold {}
  foreach site $site_instances {
    foreach direction {into out} {
      foreach check {setup hold} {
        set path [dict get $directions $direction]
        set worst [dict get $boundary $site $direction $check]
        if {![llength $worst] || [lindex $worst 2] eq ""} {
          incr missing
          say [format $row_format $site $path $check none - -]
          continue
        }
        lassign $worst slack start crossed end
        say [format $row_format $site $path $check [format %.3f $slack] $crossed $end]
        puts $rows [list $site $direction $check $slack $start $crossed $end]
        if {$check eq "hold" && (![llength $worst_hold] || $slack < [lindex $worst_hold 0])} {
          set worst_hold [list $slack "$site $path"]
        }
      }
    }
  }
  close $rows
  say ""

  check flat:setup [expr {$setup_wns >= 0}] [format "WNS %.3f ns, TNS %.3f ns" $setup_wns $setup_tns]
  check flat:hold [expr {$hold_wns >= 0}] [format "WNS %.3f ns, TNS %.3f ns" $hold_wns $hold_tns]
  check boundary:found [expr {!$missing}] "$missing of [expr {4 * [llength $site_instances]}] boundary groups without a constrained path"
  if {[llength $worst_hold]} {
    check boundary:hold [expr {[lindex $worst_hold 0] >= 0}] [format "worst %.3f ns (%s)" {*}$worst_hold]
  } else {
    check boundary:hold 0 "no boundary hold path"
  }
  exit [verdict "flat_timing $corner"]
}

# ============================================================================
# Top alone against the flat view
# ============================================================================

set report [open $out_dir/boundary_top_$corner_key.rpt w]
set file [open $table]
set lines [split [string trim [read $file]] "\n"]
close $file
if {[lindex $lines 0] ne [list inputs {*}$stamp]} {
  error "$table was not read from this top layout: [lindex $lines 0]"
}

# A path is given again by the instance or port it starts from and the pin
# or port it ends at.
proc start_object {name} {
  set port [get_ports -quiet $name]
  return [expr {[llength $port] ? $port : [get_cells -of_objects [get_pins $name]]}]
}

proc end_object {name} {
  set port [get_ports -quiet $name]
  return [expr {[llength $port] ? $port : [get_pins $name]}]
}

say "Flat boundary paths timed by the top alone, sites by their $corner_key timing view, $corner, func mode"
say "Each flat path against the same path in the top alone, and the top alone's own worst (ns)"
say ""
set row_format "%-8s  %-11s  %-5s  %9s  %9s  %10s  %9s  %s"
say [format $row_format site path check flat "top alone" "flat - top" "top worst" "site pin"]
set compared 0
set missing  0
set widest   {}
foreach line [lrange $lines 1 end] {
  if {[catch {lassign $line site direction check slack start crossed end} problem] || [llength $line] != 7 \
      || $site ni $site_instances || $direction ni {into out} || $check ni {setup hold} \
      || ![string is double -strict $slack]} {
    error "unparsed line in $table: $line"
  }
  set side [dict get {setup max hold min} $check]
  if {$direction eq "into"} {
    set same [worst_path into -path_delay $side -from [start_object $start] -to [get_pins $crossed]]
    set own  [worst_path into -path_delay $side -from $top_registers -to [dict get $site_inputs $site]]
  } else {
    set same [worst_path out -path_delay $side -through [get_pins $crossed] -to [end_object $end]]
    set own  [worst_path out -path_delay $side -through [dict get $site_outputs $site] -to $top_registers]
  }
  set path [dict get $directions $direction]
  if {![llength $same] || ![llength $own]} {
    incr missing
    say [format $row_format $site $path $check [format %.3f $slack] none - - $crossed]
    continue
  }
  incr compared
  set difference [expr {1000.0 * ($slack - [lindex $same 0])}]
  say [format $row_format $site $path $check [format %.3f $slack] [format %.3f [lindex $same 0]] \
    [format "%.1f ps" $difference] [format %.3f [lindex $own 0]] $crossed]
  if {![llength $widest] || abs($difference) > abs([lindex $widest 0])} {
    set widest [list $difference "$site $path $check"]
  }
}
say ""
if {[llength $widest]} {
  say [format "largest difference, flat minus top alone: %.1f ps (%s)" {*}$widest]
}
check boundary:same_paths [expr {$compared && !$missing}] "$compared flat boundary paths timed by the top alone, $missing not found"
exit [verdict "boundary_top $corner"]
