# ----------------------------------------------------------------------------
# flat_design.tcl: final layouts of both levels loaded in sta
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/mstg_top.tcl

set corner_names {ss ss_100C_1v60 ff ff_n40C_1v95}
set corner_key   $::env(CORNER)
set corner       [dict get $corner_names $corner_key]
set view         $::env(VIEW)
set site_layout  $::env(SITE_LAYOUT)
set top_layout   $::env(TOP_LAYOUT)
set site_views   $::env(SITE_VIEWS)
set out_dir      $::env(OUT_DIR)
file mkdir $out_dir

# ============================================================================
# Netlists and timing views
# ============================================================================

# The flat view links the site netlist under every site instance. The top
# alone sees the sites through their timing view of the same corner.
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
  read_liberty [sram_lib $master]
}
if {$view eq "flat"} {
  read_verilog $site_layout/layout/final.v
} elseif {$view eq "top"} {
  read_liberty $site_views/mstg_site_$corner_key.lib
} else {
  error "VIEW must be flat or top, not $view"
}
read_verilog $top_layout/layout/final.v
link_design mstg_top

foreach site $site_instances {
  set cell [get_cells -quiet $site]
  if {![llength $cell] || [get_property $cell ref_name] ne "mstg_site"} {
    error "$site is no mstg_site instance in $top_layout/layout/final.v"
  }
}

# ============================================================================
# Parasitics
# ============================================================================

read_spef $top_layout/parasitics/$corner.spef
if {$view eq "flat"} {
  foreach site $site_instances {
    read_spef -path $site $site_layout/parasitics/$corner.spef
  }
}

# A driver without parasitics counts only where its net has a load: tie
# cells, unused SRAM read ports and unconnected ports have none.
proc loads_of {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "annotation report names $name, which is no pin or port"
  }
  if {![llength $net]} {
    return 0
  }
  set loads 0
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] in {input inout}} {
      incr loads
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] in {output inout}} {
      incr loads
    }
  }
  return $loads
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set partial     {}
set section     ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
    if {[loads_of $name]} {
      lappend unannotated $name
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partial $name
  } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
    continue
  } elseif {[string trim $line] ne ""} {
    error "unparsed line in the annotation report: $line"
  }
}
if {$section ne "partial" || [llength $unannotated] || [llength $partial]} {
  error "parasitics incomplete: [llength $unannotated] loaded drivers without parasitics\
    [lrange $unannotated 0 4], [llength $partial] partly annotated [lrange $partial 0 4]"
}

# ============================================================================
# Constraints
# ============================================================================

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set ::clock_tree_built 1
read_sdc constraints/mstg_top_$mode.sdc
set_propagated_clock [all_clocks]

# Arrivals are searched here, ahead of the path iterators below.
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# ============================================================================
# Report helpers
# ============================================================================

set checks {}

proc say {line} {
  puts $line
  puts $::report $line
}

proc check {name ok detail} {
  lappend ::checks [list $name $ok]
  say [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# The last line of every report
proc verdict {label} {
  set missed {}
  foreach entry $::checks {
    if {![lindex $entry 1]} {
      lappend missed [lindex $entry 0]
    }
  }
  if {[llength $missed]} {
    say "$label: FAIL, missed [join $missed {, }]"
  } else {
    say "$label: PASS, [llength $::checks] checks met"
  }
  close $::report
  return [llength $missed]
}

# Latest arrival at a pin of a rising edge of the clock, in ns from that
# edge, over both transitions at the pin; empty where the clock does not
# arrive propagated.
proc late_arrival {pin clock_name} {
  set clock  [sta::find_clock $clock_name]
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock_name} {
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
