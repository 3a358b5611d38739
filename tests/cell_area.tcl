# ----------------------------------------------------------------------------
# cell_area.tcl: hold-buffer share and utilization of both levels
# ----------------------------------------------------------------------------

source flow/platform.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set report [open $out_dir/cell_area.rpt w]

# ============================================================================
# Limits
# ============================================================================

# The specification's limit on hold buffers, in percent of the standard-cell
# area of the assembled design
set hold_share_limit 8.0

# repair_timing -hold names every buffer it inserts hold<N>.
set hold_pattern {^hold\d+$}

# Fillers come from filler_placement, which names them FILLER_<row>_<n>.
set filler_pattern {^FILLER_}

# The site is held to the specification's placement utilization, the top to
# the flow's own ceiling.
set ceilings {}
foreach level {mstg_site mstg_top} {
  source flow/$level.tcl
  dict set ceilings $level $max_placed_utilization
  if {$level eq "mstg_site"} {
    set site_utilization $core_utilization
  }
}
set site_utilization_tolerance 2.0

# ============================================================================
# Databases
# ============================================================================

proc say {line} {
  puts $line
  puts $::report $line
}

set checks {}
proc check {name ok detail} {
  lappend ::checks [list $name $ok]
  say [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Areas in um2 of one level: standard cells, hold buffers, macros and core
proc level_areas {file expected} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $expected} {
    error "$file holds [$block getName], not $expected"
  }
  set dbu  [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set areas [dict create cells 0.0 cell_count 0 hold 0.0 hold_count 0 macros 0.0 sites 0 \
    core [expr {[$core dx] / $dbu * [$core dy] / $dbu}]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    set type   [$master getType]
    if {$type eq "BLOCK"} {
      dict set areas macros [expr {[dict get $areas macros] + $area}]
      if {[$master getName] eq "mstg_site"} {
        dict incr areas sites
      }
    } elseif {[string match CORE* $type] && $type ne "CORE_SPACER" && ![regexp $::filler_pattern [$inst getName]]} {
      dict set areas cells [expr {[dict get $areas cells] + $area}]
      dict incr areas cell_count
      if {[regexp $::hold_pattern [$inst getName]]} {
        dict set areas hold [expr {[dict get $areas hold] + $area}]
        dict incr areas hold_count
      }
    }
  }
  if {[dict get $areas core] <= 0 || [dict get $areas cell_count] == 0} {
    error "$file has no core area or no standard cells"
  }
  return $areas
}

set site [level_areas $::env(SITE_DB) mstg_site]
set top  [level_areas $::env(TOP_DB) mstg_top]
set sites [dict get $top sites]
if {$sites != 4} {
  error "the top database holds $sites mstg_site instances, not 4"
}

# Synthesized area of the site, from the Yosys statistics
set file [open $::env(SITE_SYNTH_STAT)]
set text [read $file]
close $file
if {![regexp {Chip area for module '\\mstg_site': ([0-9.]+)} $text -> synthesized]} {
  error "no chip area for mstg_site in $::env(SITE_SYNTH_STAT)"
}

# ============================================================================
# Hold buffers
# ============================================================================

proc share {hold cells} {
  return [expr {100.0 * $hold / $cells}]
}

say "Standard cells of both levels, from their final databases (um2)"
say ""
say [format "%-22s  %8s  %12s  %8s  %10s  %7s" level cells area "hold" "hold area" share]
foreach level {mstg_site mstg_top} areas [list $site $top] {
  say [format "%-22s  %8d  %12.1f  %8d  %10.1f  %6.2f%%" $level [dict get $areas cell_count] \
    [dict get $areas cells] [dict get $areas hold_count] [dict get $areas hold] \
    [share [dict get $areas hold] [dict get $areas cells]]]
}
set total_cells [expr {[dict get $top cells] + $sites * [dict get $site cells]}]
set total_hold  [expr {[dict get $top hold] + $sites * [dict get $site hold]}]
set total_count [expr {[dict get $top hold_count] + $sites * [dict get $site hold_count]}]
set total_share [share $total_hold $total_cells]
say [format "%-22s  %8s  %12.1f  %8d  %10.1f  %6.2f%%" "assembled, $sites sites" "" $total_cells \
  $total_count $total_hold $total_share]
say ""

# ============================================================================
# Utilization
# ============================================================================

say "Utilization over the core"
say ""
say [format "%-10s  %12s  %8s  %11s  %8s" level "core um2" cells "with macros" ceiling]
set utilization {}
foreach level {mstg_site mstg_top} areas [list $site $top] {
  set core  [dict get $areas core]
  set cells [expr {100.0 * [dict get $areas cells] / $core}]
  set all   [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros]) / $core}]
  dict set utilization $level $all
  say [format "%-10s  %12.1f  %7.1f%%  %10.1f%%  %7.1f%%" $level $core $cells $all \
    [expr {100.0 * [dict get $ceilings $level]}]]
}
say [format "site synthesized area %.0f um2, %.1f%% of its core against the plan's 52%%" \
  $synthesized [expr {100.0 * $synthesized / [dict get $site core]}]]
say ""

# ============================================================================
# Verdict
# ============================================================================

check hold_buffers:share [expr {$total_share < $hold_share_limit}] \
  [format "%.2f%% of the assembled standard-cell area, limit %.0f%%" $total_share $hold_share_limit]
set placed [expr {100.0 * [dict get $site cells] / [dict get $site core]}]
set planned [expr {100.0 * $site_utilization}]
check utilization:mstg_site [expr {abs($placed - $planned) <= $site_utilization_tolerance}] \
  [format "%.1f%% of the core placed (fillers and decaps left out), %.0f%% within %.0f points" \
    $placed $planned $site_utilization_tolerance]
set ceiling [expr {100.0 * [dict get $ceilings mstg_top]}]
check utilization:mstg_top [expr {[dict get $utilization mstg_top] <= $ceiling}] \
  [format "%.1f%% with macros, flow ceiling %.0f%%" [dict get $utilization mstg_top] $ceiling]

set missed {}
foreach entry $checks {
  if {![lindex $entry 1]} {
    lappend missed [lindex $entry 0]
  }
}
if {[llength $missed]} {
  say "cell_area: FAIL, missed [join $missed {, }]"
} else {
  say "cell_area: PASS, [llength $checks] checks met"
}
close $report
exit [llength $missed]
