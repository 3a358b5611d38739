# ----------------------------------------------------------------------------
# check_handoff.tcl: hand-off views read back in OpenROAD
# ----------------------------------------------------------------------------

source flow/platform.tcl

set handoff      $::env(HANDOFF)
set step         $::env(STEP)
set corner_names {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}

proc verdict {passed view message} {
  puts "HANDOFF [expr {$passed ? "PASS" : "FAIL"}] $view: $message"
}

# ============================================================================
# Timing views against the abstract
# ============================================================================

if {$step eq "liberty"} {
  set corner_key $::env(CORNER)
  set corner     [dict get $corner_names $corner_key]
  read_lef $tech_lef
  read_lef $handoff/abstract/mstg_site.lef
  read_liberty $handoff/timing/mstg_site_$corner_key.lib

  set library_name mstg_site_$corner
  set cell [get_lib_cells -quiet $library_name/mstg_site]
  if {![llength $cell]} {
    verdict 0 timing "no cell mstg_site in library $library_name"
  } else {
    set master [[ord::get_db] findMaster mstg_site]
    set missing {}
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      incr signal_pins
      if {![llength [get_lib_pins -quiet $library_name/mstg_site/[$mterm getName]]]} {
        lappend missing [$mterm getName]
      }
    }
    set arcs [llength [$cell timing_arc_sets]]
    if {[llength $missing]} {
      verdict 0 timing "$corner_key: [llength $missing] abstract pins missing from the Liberty view: [lrange $missing 0 4]"
    } elseif {$arcs == 0} {
      verdict 0 timing "$corner_key: mstg_site has no timing arcs"
    } else {
      verdict 1 timing "$corner_key: library $library_name, $signal_pins pins as in the abstract, $arcs arc sets"
    }
  }
}

# ============================================================================
# Power-aware netlists
# ============================================================================

if {$step eq "supply"} {
  set level $::env(LEVEL)
  read_lef $tech_lef
  read_lef $cell_lef
  if {$level eq "mstg_top"} {
    foreach master $sram_masters {
      read_lef [sram_lef $master]
    }
    read_lef $handoff/abstract/mstg_site.lef
  }
  read_verilog $handoff/netlist/${level}_pg.v
  link_design $level

  set supply_pins 0
  set open_pins   {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      incr supply_pins
      if {[$iterm getNet] eq "NULL"} {
        lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {$supply_pins == 0} {
    verdict 0 netlist "${level}_pg.v connects no supply pin"
  } elseif {[llength $open_pins]} {
    verdict 0 netlist "${level}_pg.v leaves [llength $open_pins] supply pins open: [lrange $open_pins 0 4]"
  } else {
    verdict 1 netlist "${level}_pg.v: [llength [[ord::get_db_block] getInsts]] instances, $supply_pins supply pins connected"
  }
}

# ============================================================================
# Netlist, parasitics and constraints of one corner and mode
# ============================================================================

if {$step eq "timing"} {
  set level      $::env(LEVEL)
  set corner_key $::env(CORNER)
  set corner     [dict get $corner_names $corner_key]
  set mode       $::env(MODE)
  read_lef $tech_lef
  read_lef $cell_lef
  read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  if {$level eq "mstg_top"} {
    foreach master $sram_masters {
      read_lef [sram_lef $master]
      read_liberty [sram_lib $master]
    }
    read_lef $handoff/abstract/mstg_site.lef
    read_liberty $handoff/timing/mstg_site_$corner_key.lib
  }
  read_verilog $handoff/netlist/$level.v
  link_design $level
  if {$corner_key eq "ss" && $mode eq "func"} {
    set cells [llength [get_cells *]]
    set scan_flops [llength [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdf*" *]]
    if {$scan_flops == 0} {
      verdict 0 netlist "$level.v holds no scan flop"
    } else {
      verdict 1 netlist "$level.v: $cells cells, $scan_flops scan flops"
    }
  }

  read_spef $handoff/parasitics/${level}_$corner_key.spef

  # A driver without parasitics counts only where its net has a load, since
  # open outputs and dummy clock loads have no net to extract.
  set report [sta::with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }]
  set unloaded 0
  set bare {}
  foreach line [split $unannotated \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      lappend bare $name
      continue
    }
    set net [$pin net]
    if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      incr unloaded
    } else {
      lappend bare $name
    }
  }
  set nets [llength [get_nets -hierarchical *]]
  if {[llength $bare]} {
    verdict 0 parasitics "${level}_$corner_key.spef leaves [llength $bare] loaded drivers without parasitics: [lrange $bare 0 4]"
  } else {
    verdict 1 parasitics "${level}_$corner_key.spef annotates every loaded driver of $nets nets ($unloaded drivers without load)"
  }

  # The sign-off SDC counts port budgets from the built tree.
  set clock_tree_built 1
  read_sdc $handoff/constraints/${level}_$mode.sdc
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  set paths  [find_timing_paths -path_delay max -group_path_count 1]
  if {![llength $clocks]} {
    verdict 0 constraints "${level}_$mode.sdc defines no clock"
  } elseif {![llength $paths] || ![string is double -strict [get_property [lindex $paths 0] slack]]} {
    verdict 0 constraints "${level}_$mode.sdc at $corner_key gives no constrained path"
  } else {
    verdict 1 constraints "${level}_$mode.sdc at $corner_key: clocks [join $clocks {, }], worst setup slack [format %.3f [get_property [lindex $paths 0] slack]] ns"
  }

  # Every site of the top is timed through its own Liberty view.
  if {$level eq "mstg_top"} {
    set sites [get_cells -quiet -filter "ref_name == mstg_site" *]
    set timed 0
    foreach site $sites {
      set output [lindex [get_pins -quiet -filter "direction == output" [get_full_name $site]/*] 0]
      if {[llength [find_timing_paths -path_delay max -through $output]]} {
        incr timed
      }
    }
    if {![llength $sites] || $timed != [llength $sites]} {
      verdict 0 timing "$timed of [llength $sites] sites have a timed path through mstg_site_$corner_key.lib"
    } else {
      verdict 1 timing "[llength $sites] sites timed through mstg_site_$corner_key.lib in the top at $corner_key"
    }
  }
}

puts "HANDOFF DONE"
