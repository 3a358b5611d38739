# ----------------------------------------------------------------------------
# pins.tcl: ordered pin rows along the die edge
# ----------------------------------------------------------------------------

# Block terminals matching the glob patterns, in pattern order and by bit
# within each pattern. Each pattern must match at least one terminal.
proc ordered_bterms {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} {
        regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
        lappend found [list $base [expr {$bit eq "" ? -1 : $bit}] $name]
      }
    }
    if {![llength $found]} {
      utl::error FLW 1 "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 1 [lsort -index 0 $found]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# The track of a layer nearest to a coordinate along the edge.
proc snap_to_track {layer_name coordinate} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set offset [lindex [$grid getGridPatternX 0] 0]
    set pitch  [lindex [$grid getGridPatternX 0] 2]
  } else {
    set offset [lindex [$grid getGridPatternY 0] 0]
    set pitch  [lindex [$grid getGridPatternY 0] 2]
  }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set steps [expr {round(($coordinate * $dbu - $offset) / $pitch)}]
  return [expr {($offset + $steps * $pitch) / $dbu}]
}

# The track pitch of a layer in microns.
proc track_pitch {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set pitch [lindex [$grid getGridPatternX 0] 2]
  } else {
    set pitch [lindex [$grid getGridPatternY 0] 2]
  }
  return [expr {$pitch / double([$block getDbUnitsPerMicron])}]
}

# Places one pin on a die edge at a coordinate along that edge.
proc place_pin_at {name edge layer along} {
  lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
  set size [expr {$edge in {south north} ? $::pin_size : [lreverse $::pin_size]}]
  set along [snap_to_track $layer $along]
  switch $edge {
    south { set location [list $along $die_y0] }
    north { set location [list $along $die_y1] }
    west  { set location [list $die_x0 $along] }
    east  { set location [list $die_x1 $along] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Places pins one per step from a start coordinate along one die edge:
# south and north edges run west to east, west and east edges south to north.
proc place_pin_row {names edge layer start step} {
  set position $start
  foreach name $names {
    place_pin_at $name $edge $layer $position
    set position [expr {$position + $step}]
  }
}
