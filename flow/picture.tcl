# ----------------------------------------------------------------------------
# picture.tcl: instance boxes of a placed level, by unit
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
read_physical $hardened_blocks
read_db $::env(DB)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set file  [open $::env(BOXES) w]

# Each line: unit, x0, y0, x1, y1 in um. The unit is the first level of the
# instance name, with the column index kept for the site's channel columns.
set die [$block getDieArea]
puts $file [format "die %.2f %.2f %.2f %.2f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set units [dict create]
set boxes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match "*TAPCELL*" [$inst getName]] || [string match "PHY_*" [$inst getName]]} {
    continue
  }

  # A cell that synthesis named after no register takes the name of a net on it.
  set names [list [$inst getName]]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$term isInputSignal]} {
      lappend names [$net getName]
    }
  }
  set unit glue
  if {[$master isBlock]} {
    set unit macro
  } else {
    foreach name $names {
      set plain [string map {\\ {}} $name]
      if {[regexp {^(g_column\[\d+\]|g_site_if\[\d+\]|u_[a-z_]+[0-9]*)[./]} $plain -> unit]} {
        break
      }
    }
  }
  dict set units $inst $unit
}

# Logic between unnamed nets takes the unit of the cells that it drives, a few
# levels deep, since every cone ends at a named register.
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst [dict keys $units] {
    if {[dict get $units $inst] ne "glue"} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$term isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $units $neighbour] && [dict get $units $neighbour] ni {glue macro}} {
          dict set units $inst [dict get $units $neighbour]
          break
        }
      }
      if {[dict get $units $inst] ne "glue"} {
        break
      }
    }
  }
}

dict for {inst unit} $units {
  set box [$inst getBBox]
  puts $file [format "%s %.2f %.2f %.2f %.2f" $unit [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $file
