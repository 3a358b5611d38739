# ----------------------------------------------------------------------------
# site_budgets_flat.tcl: site port budgets against the flat view
# ----------------------------------------------------------------------------

source tests/flat_design.tcl
if {$view ne "flat"} {
  error "the site budgets are read on the flat view"
}
set report [open $out_dir/site_budgets_${mode}_$corner_key.rpt w]
set label  "site_budgets $corner, $mode mode"

set budget_sdc   [expr {[info exists ::env(BUDGET_SDC)] ? $::env(BUDGET_SDC) : "constraints/mstg_site_$mode.sdc"}]
set budget_clock core_clk
set helpers_sdc  /opt/signoff/sdc.tcl
set mean_marker  mean_arrival

say "Site port budgets in the flat view, $corner, $mode mode"
say "Budgets from $budget_sdc; times in ns from the mean $budget_clock arrival at each site's registers"
say ""

# ============================================================================
# Budgets from the site SDC
# ============================================================================

# The site SDC runs in a child interpreter whose commands only record their
# arguments. A command that is not stood in for here, or a delay in a form
# that the table cannot compare, stops the reading and fails the check.
set budgets      {}
set periods      {}
set clock_ports  {}
set uncertainty  {setup 0.0 hold 0.0}

# Object stand-ins
proc sdc_get_ports {args} {
  if {[llength $args] != 1} {
    error "get_ports with options: $args"
  }
  return [list ports [lindex $args 0]]
}

proc sdc_get_clocks {args} {
  if {[llength $args] != 1} {
    error "get_clocks with options: $args"
  }
  return [list clocks [lindex $args 0]]
}

proc sdc_all_ports {kind args} {
  return [list all $kind $args]
}

proc sdc_environment {args} {}

# Clock and uncertainty
proc sdc_create_clock {args} {
  lassign $args name_option name period_option period target
  if {[llength $args] != 5 || $name_option ne "-name" || $period_option ne "-period" \
      || ![string is double -strict $period] || [lindex $target 0] ne "ports"} {
    error "create_clock in an unparsed form: $args"
  }
  dict set ::periods $name $period
  lappend ::clock_ports {*}[lindex $target 1]
}

proc sdc_set_clock_uncertainty {args} {
  if {[llength $args] != 3 || [lindex $args 0] ni {-setup -hold} \
      || ![string is double -strict [lindex $args 1]] || [lindex $args 2 0] ne "clocks"} {
    error "set_clock_uncertainty in an unparsed form: $args"
  }
  if {$::budget_clock in [lindex $args 2 1]} {
    dict set ::uncertainty [string range [lindex $args 0] 1 end] [lindex $args 1]
  }
}

# Port delays
proc sdc_at_mean_arrival {clock} {
  return [list -clock $clock -reference_pin $::mean_marker]
}

proc sdc_port_delay {direction args} {
  set side      ""
  set clock     ""
  set reference ""
  set words     $args
  while {[llength $words] > 2} {
    set words [lassign $words option]
    switch -- $option {
      -clock         { set words [lassign $words clock] }
      -reference_pin { set words [lassign $words reference] }
      -max - -min {
        if {$side ne ""} {
          error "set_${direction}_delay with both -max and -min: $args"
        }
        set side [string range $option 1 end]
      }
      default { error "set_${direction}_delay option $option" }
    }
  }
  lassign $words value target
  if {[llength $words] != 2 || $side eq "" || ![string is double -strict $value] || [lindex $target 0] ne "ports"} {
    error "set_${direction}_delay in an unparsed form: $args"
  }
  if {$clock ne $::budget_clock || $reference ne $::mean_marker} {
    error "set_${direction}_delay not against at_mean_arrival $::budget_clock: $args"
  }
  if {[dict exists $::budgets $target direction] && [dict get $::budgets $target direction] ne $direction} {
    error "[lindex $target 1] given both input and output delays"
  }
  dict set ::budgets $target direction $direction
  dict set ::budgets $target $side $value
}

proc read_budgets {file} {
  set reader [interp create]
  foreach {command target} {
    get_ports             sdc_get_ports
    get_clocks            sdc_get_clocks
    create_clock          sdc_create_clock
    set_clock_uncertainty sdc_set_clock_uncertainty
    at_mean_arrival       sdc_at_mean_arrival
    set_input_delay       {sdc_port_delay input}
    set_output_delay      {sdc_port_delay output}
    all_inputs            {sdc_all_ports inputs}
    all_outputs           {sdc_all_ports outputs}
    set_case_analysis     sdc_environment
    set_driving_cell      sdc_environment
    set_load              sdc_environment
    set_timing_derate     sdc_environment
  } {
    interp alias $reader $command {} {*}$target
  }
  # The sign-off helpers measure the tree, which this session does itself;
  # at_mean_arrival above stands in for them.
  $reader eval [list set helpers [file normalize $::helpers_sdc]]
  $reader eval {
    rename source tcl_source
    proc source {file} {
      if {[file normalize $file] ne $::helpers} {
        uplevel #0 [list tcl_source $file]
      }
    }
    proc unknown {args} {
      error "unparsed command [lindex $args 0]"
    }
  }
  if {![file readable $file]} {
    interp delete $reader
    return [list 0 "$file not readable"]
  }
  set failed [catch {$reader eval [list source $file]} problem options]
  if {$failed} {
    if {[regexp {\(file "([^"]+)" line (\d+)\)} [dict get $options -errorinfo] -> where line]} {
      set problem "$problem, at $where line $line"
    }
    interp delete $reader
    return [list 0 $problem]
  }

  # A group is named by the SDC variable that holds its ports, else by its
  # first port.
  set names {}
  foreach name [$reader eval {info globals}] {
    if {[$reader eval [list array exists $name]]} {
      continue
    }
    set value [$reader eval [list set $name]]
    if {[dict exists $::budgets $value] && ![dict exists $names $value]} {
      dict set names $value $name
    }
  }
  interp delete $reader
  set groups {}
  dict for {target budget} $::budgets {
    if {[dict exists $names $target]} {
      set name [dict get $names $target]
    } else {
      regsub {\[\*\]$} [lindex $target 1 0] {} name
    }
    foreach side {max min} {
      if {![dict exists $budget $side]} {
        return [list 0 "no -$side delay for [lindex $target 1]"]
      }
    }
    dict set groups $name [dict merge $budget [list patterns [lindex $target 1]]]
  }
  return [list 1 $groups]
}

lassign [read_budgets $budget_sdc] readable groups
if {!$readable} {
  check sdc:read 0 $groups
  exit [verdict $label]
}
check sdc:read 1 "[dict size $groups] port groups from $budget_sdc"

# Period against the flat view
set flat_period [get_property [get_clocks $budget_clock] period]
if {![dict exists $periods $budget_clock]} {
  check sdc:period 0 "$budget_sdc creates no $budget_clock"
  exit [verdict $label]
}
set period [dict get $periods $budget_clock]
check sdc:period [expr {abs($period - $flat_period) < 1e-6}] \
  [format "%s %.3f ns in the site SDC, %.3f ns in the flat view" $budget_clock $period $flat_period]

# ============================================================================
# Groups timed in this mode
# ============================================================================

# Func mode holds scan_en and test_mode at 0 and shift mode holds them at 1,
# so the scan groups are judged in shift mode and every other group in func
# mode.
set scan_groups {scan_inputs scan_out}
set held_at     {func 0 shift 1}
if {![dict exists $held_at $mode]} {
  check sdc:mode 0 "no port groups are judged in $mode mode"
  exit [verdict $label]
}
set held [dict get $held_at $mode]

set missing {}
foreach group $scan_groups {
  if {![dict exists $groups $group]} {
    lappend missing $group
  }
}
check sdc:mode [expr {![llength $missing]}] [expr {[llength $missing] \
  ? "$budget_sdc has no group [join $missing { or }]" : "scan groups [join $scan_groups { and }] in $budget_sdc"}]

set judged {}
set left   {}
dict for {group budget} $groups {
  if {($group in $scan_groups) == ($mode eq "shift")} {
    lappend judged $group
  } else {
    lappend left $group
  }
}

# ============================================================================
# Site pins by group
# ============================================================================

# Coverage on one site
set grouped {}
set stray   {}
set site    [lindex $site_instances 0]
dict for {group budget} $groups {
  foreach pattern [dict get $budget patterns] {
    set pins [get_pins -quiet $site/$pattern]
    if {![llength $pins]} {
      lappend stray "$pattern matches no pin"
    }
    foreach pin $pins {
      set name [get_property $pin name]
      if {[get_property $pin direction] ne [dict get $budget direction]} {
        lappend stray "$name is no [dict get $budget direction]"
      }
      dict lappend grouped $name $group
    }
  }
}
foreach pin [get_pins $site/*] {
  set name [get_property $pin name]
  if {$name in $clock_ports} {
    continue
  }
  if {![dict exists $grouped $name]} {
    lappend stray "$name has no budget"
  } elseif {[llength [lsort -unique [dict get $grouped $name]]] > 1} {
    lappend stray "$name in [join [lsort -unique [dict get $grouped $name]] { and }]"
  }
}
check sdc:ports [expr {![llength $stray]}] [expr {[llength $stray] ? [join [lrange $stray 0 4] {, }] \
  : "[dict size $grouped] ports of $site in [dict size $groups] groups, clock [join $clock_ports { }]"}]

# ============================================================================
# Reference: mean clock arrival at each site's registers
# ============================================================================

# The same mean as at_mean_arrival, from the same helpers, over the
# registers under each site instance. SRAMs are blocks in the site's own
# OpenROAD session and count as no sinks there.
set latencies [::clock_arrival::latencies $sram_masters]
set references {}
foreach site $site_instances {
  set times {}
  if {[dict exists $latencies $budget_clock]} {
    dict for {pin corners} [dict get $latencies $budget_clock] {
      if {[string match $site/* [get_full_name $pin]]} {
        lappend times {*}[dict values $corners]
      }
    }
  }
  set mean ""
  if {[llength $times]} {
    set mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }

  # Clock pin arrival
  set tap ""
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $site/$budget_clock]] {
    if {![llength [$pin vertices]] || [get_property $pin direction] ne "input"} {
      continue
    }
    set time [late_arrival $pin $budget_clock]
    if {$time ne "" && ($tap eq "" || $time < $tap)} {
      set tap $time
    }
  }
  dict set references $site [list $mean [llength $times] $tap]
}

# ============================================================================
# Boundary figures
# ============================================================================

# Budget clock times at a cell pin
proc pin_times {pin side what} {
  set clock  [sta::find_clock $::budget_clock]
  set vertex [lindex [$pin vertices] 0]
  set times  {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag  [$path tag]
      if {![regexp {^\S+ \S+ \S+ (\S+) [v^] } $tag -> name] || $name ne $::budget_clock \
          || [string match "*(clock *" $tag]} {
        continue
      }
      set time [$path $what]
      if {abs($time) < 1.0} {
        lappend times [sta::time_sta_ui [expr {$time - [$clock time rise]}]]
      }
    }
    $paths finish
  }
  return $times
}

# Cells behind a site pin
proc cells_behind {site_pin direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $site_pin]]] {
    if {![get_property $pin is_hierarchical] && [llength [$pin vertices]] \
        && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

proc extreme {pick values} {
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$pick {*}$values]
}

# The site pin is hierarchical and has no times of its own, so it is read
# at the cells behind it in the site, as the clock pin is: the nearest load
# of an input, the driver of an output. The site's own wire from the pin
# to that cell is counted as outside, which errs safe for setup and by as
# much unsafe for hold.
proc pin_figures {site_pin direction} {
  set setup {}
  set hold  {}
  if {$direction eq "input"} {
    foreach load [cells_behind $site_pin input] {
      set late [extreme max [pin_times $load max arrival]]
      if {$late ne ""} {
        lappend setup $late
      }
      lappend hold {*}[pin_times $load min arrival]
    }
    return [list [extreme min $setup] [extreme min $hold]]
  }
  foreach driver [cells_behind $site_pin output] {
    lappend setup {*}[pin_times $driver max required]
    lappend hold {*}[pin_times $driver min required]
  }
  return [list [extreme min $setup] [extreme max $hold]]
}

# Held by case analysis or a tie
proc is_constant {site_pin} {
  foreach pin [concat [cells_behind $site_pin input] [cells_behind $site_pin output]] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      return 1
    }
  }
  return 0
}

# Worst slack through pins
proc worst_slack {pins side} {
  set worst ""
  foreach path_end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Pins of a group on one site
proc site_pins {site patterns} {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet $site/$pattern]
  }
  return $pins
}

sta::find_requireds

# The implied delay is the input or output delay at which the site's own
# timing would see the flat view's arrival or required time at the pin.
set rows {}
foreach site $site_instances {
  lassign [dict get $references $site] reference
  foreach group $judged {
    set budget    [dict get $groups $group]
    set direction [dict get $budget direction]
    set pins      [site_pins $site [dict get $budget patterns]]
    set row       [list timed 0 constant 0 total [llength $pins]]
    set setup     {}
    set hold      {}
    foreach pin $pins {
      lassign [pin_figures $pin $direction] late early
      if {$late eq "" && $early eq "" && [is_constant $pin]} {
        dict incr row constant
        continue
      }
      if {$late ne "" && $early ne ""} {
        dict incr row timed
      }
      if {$late ne ""} {
        lappend setup [list $late [get_full_name $pin]]
      }
      if {$early ne ""} {
        lappend hold [list $early [get_full_name $pin]]
      }
    }
    set untimed [expr {[dict get $row total] - [dict get $row constant] - [dict get $row timed]}]

    foreach figure {setup hold} side {max min} {
      set order  [expr {($direction eq "input") == ($side eq "max") ? "-decreasing" : "-increasing"}]
      set values [set $figure]
      set slack  [worst_slack $pins $side]
      set limit  [dict get $budget $side]
      if {$reference eq ""} {
        dict set row $figure [list "" "" "" $slack 0 "no register mean in $site"]
        continue
      }
      if {![llength $values] || $slack eq ""} {
        dict set row $figure [list "" "" "" $slack 0 \
          "no constrained path through [dict get $row total] pins, [dict get $row constant] constant"]
        continue
      }
      # Worst pin against the budget
      lassign [lindex [lsort -real $order -index 0 $values] 0] time pin
      set time [expr {$time - $reference}]
      if {$direction eq "input"} {
        set delay $time
      } elseif {$side eq "max"} {
        set delay [expr {$period - [dict get $uncertainty setup] - $time}]
      } else {
        set delay [expr {[dict get $uncertainty hold] - $time}]
      }
      set ok [expr {!$untimed && ($side eq "max" ? $delay <= $limit + 1e-6 : $delay >= $limit - 1e-6)}]
      set detail [format "%s delay %.3f ns at %s, SDC -%s %.3f ns, slack %.3f ns" \
        $direction $delay $pin $side $limit $slack]
      if {$untimed} {
        append detail ", $untimed pins untimed"
      }
      if {[dict get $row constant]} {
        append detail ", [dict get $row constant] pins constant"
      }
      dict set row $figure [list $time $delay $pin $slack $ok $detail]
    }
    dict set rows $site $group $row
  }
}

# ============================================================================
# Report
# ============================================================================

proc ns {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.3f $value]
}

# Clock per site
say ""
say [format "%-8s  %9s  %13s  %9s  %9s" site "clock pin" "register mean" registers insertion]
foreach site $site_instances {
  lassign [dict get $references $site] mean count tap
  set insertion [expr {$mean ne "" && $tap ne "" ? $mean - $tap : ""}]
  say [format "%-8s  %9s  %13s  %9d  %9s" $site [ns $tap] [ns $mean] $count [ns $insertion]]
}
say ""

# Budgets as read
say [format "%-12s  %-6s  %7s  %7s  %s" group ports -max -min patterns]
dict for {group budget} $groups {
  say [format "%-12s  %-6s  %7.3f  %7.3f  %s" $group [dict get $budget direction] \
    [dict get $budget max] [dict get $budget min] [join [dict get $budget patterns] { }]]
}
say [format "period %.3f ns, uncertainty %.3f ns setup, %.3f ns hold" \
  $period [dict get $uncertainty setup] [dict get $uncertainty hold]]
say ""

# Site by group
say "Inputs: latest and earliest arrival at the site pin. Outputs: setup and hold required time at the site pin."
say "Site pins are read at the cells behind them in the site; pins not timed are held constant."
say "Delay: the input or output delay that gives the site's own timing the same time at the pin."
set row_format "%-8s  %-12s  %-3s  %7s  %7s  %7s  %7s  %7s  %7s  %7s  %7s  %7s  %s"
say [string trimright [format $row_format "" "" "" pins setup hold -max -max -min -min setup hold ""]]
say [format $row_format site group dir timed "at pin" "at pin" flat SDC flat SDC slack slack budget]
dict for {site entries} $rows {
  dict for {group row} $entries {
    set budget [dict get $groups $group]
    lassign [dict get $row setup] setup_time setup_delay - setup_slack setup_ok
    lassign [dict get $row hold] hold_time hold_delay - hold_slack hold_ok
    say [format $row_format $site $group [string map {input in output out} [dict get $budget direction]] \
      "[dict get $row timed]/[dict get $row total]" [ns $setup_time] [ns $hold_time] \
      [ns $setup_delay] [ns [dict get $budget max]] [ns $hold_delay] [ns [dict get $budget min]] \
      [ns $setup_slack] [ns $hold_slack] [expr {$setup_ok && $hold_ok ? "kept" : "broken"}]]
  }
}
say ""

# Groups left out
foreach group $left {
  say [format "%-12s  not judged in %s mode: scan_en and test_mode held at %d" $group $mode $held]
}
if {[llength $left]} {
  say ""
}

# ============================================================================
# Checks
# ============================================================================

# Reference per site
foreach site $site_instances {
  lassign [dict get $references $site] mean count tap
  check reference:$site [expr {$mean ne "" && $tap ne ""}] [format "%d registers, mean %s ns, %s/%s at %s ns" \
    $count [ns $mean] $site $budget_clock [ns $tap]]
}

# Budget per site and group
dict for {site entries} $rows {
  dict for {group row} $entries {
    foreach figure {setup hold} {
      lassign [dict get $row $figure] - - - - ok detail
      check budget:$site:$group:$figure $ok $detail
    }
  }
}

exit [verdict $label]
