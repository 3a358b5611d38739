# ----------------------------------------------------------------------------
# fences.tcl: unit regions by instance name
# ----------------------------------------------------------------------------

# ============================================================================
# Fences
# ============================================================================

# Fence on the placement grid, with the named cells and the gates feeding them
proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc fence {name box cells} {
  global core_x0 core_y0 row_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {[[$::tap getSite] getWidth] / double($dbu)}]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [expr {round([snap $x0 $core_x0 $step] * $dbu)}] [expr {round([snap $y0 $core_y0 $row_height] * $dbu)}] \
    [expr {round([snap $x1 $core_x0 $step] * $dbu)}] [expr {round([snap $y1 $core_y0 $row_height] * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  return [llength $cells]
}

# ============================================================================
# Units
# ============================================================================

# Every named cell takes the unit of the first pattern that it matches, or
# none (free). An unnamed gate takes the unit of the cells that it drives once
# they all have one, if they agree, so that a register's input cone follows
# it and logic shared between units stays free. Port and repair buffers come
# later and join no group.
proc assign_units {patterns} {
  global units members
  set block [ord::get_db_block]
  set units [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq [lindex $::tie_cell 0]} continue
    set name [string map {\\ {}} [$inst getName]]
    set unit ""
    if {![regexp {^_\d+_$} $name]} {
      set unit free
      foreach {pattern label} $patterns {
        if {[regexp $pattern $name]} {
          set unit $label
          break
        }
      }
    }
    dict set units $inst $unit
  }

  set pending [dict keys [dict filter $units value ""]]
  while {[llength $pending]} {
    set waiting {}
    foreach inst $pending {
      set found [sink_units $inst]
      if {"" in $found} {
        lappend waiting $inst
      } else {
        dict set units $inst [expr {[llength $found] == 1 ? [lindex $found 0] : "free"}]
      }
    }
    if {[llength $waiting] == [llength $pending]} {
      foreach inst $waiting {
        dict set units $inst free
      }
      break
    }
    set pending $waiting
  }

  set members [dict create]
  dict for {inst unit} $units {
    if {$unit ni {"" free}} {
      dict lappend members $unit $inst
    }
  }
}

proc sink_units {inst} {
  global units
  set found {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![$term isOutputSignal]} continue
    foreach other [$net getITerms] {
      set sink [$other getInst]
      if {$sink ne $inst && [dict exists $units $sink]} {
        lappend found [dict get $units $sink]
      }
    }
  }
  return [lsort -unique $found]
}

proc members_of {unit} {
  global members
  return [expr {[dict exists $members $unit] ? [dict get $members $unit] : {}}]
}
