# ----------------------------------------------------------------------------
# channels.tcl: no cells in the channels between neighbouring macros
# ----------------------------------------------------------------------------

# The floorplan's soft blockages keep global placement out of the channels
# between neighbouring sites and SRAMs, but detailed placement does not read
# them: in run 20 the tie cells of the log and pattern macros' side pins,
# which repair_tie_fanout puts 5 um from the pin, and one read-data register
# of the pattern row were legalized into them. Before the first legalization
# each cell inside a channel is moved past the nearer end of the channel,
# beyond the macros' halo, and hard blockages over the channels keep the
# placer from taking them back, which it did with 4 of 23 cells moved (run
# 21). The blockages are lifted again before check_placement, which counts
# the floorplan's tap cells in the channels' rows as misplaced under them
# (1,830 cells).

# Channels as {x0 y0 x1 y1} in database units, between the neighbours of each
# row of equal macros
proc macro_channels {masters} {
  set block [ord::get_db_block]
  set channels {}
  foreach master_name $masters {
    set row {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name} {
        lappend row [list [[$inst getBBox] xMin] $inst]
      }
    }
    set row [lmap item [lsort -integer -index 0 $row] {lindex $item 1}]
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
      set lbox [$left getBBox]
      set rbox [$right getBBox]
      lappend channels [list [$lbox xMax] [expr {max([$lbox yMin], [$rbox yMin])}] \
        [$rbox xMin] [expr {min([$lbox yMax], [$rbox yMax])}]]
    }
  }
  return $channels
}

proc clear_channels {masters halo} {
  set block [ord::get_db_block]
  set reach [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set channels [macro_channels $masters]
  set blockages {}
  foreach channel $channels {
    lappend blockages [odb::dbBlockage_create $block {*}$channel]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      lassign [$inst getLocation] x y
      if {[$box yMin] - $y0 < $y1 - [$box yMax]} {
        set y [expr {$y0 - $reach - [$box getDY]}]
      } else {
        set y [expr {$y1 + $reach}]
      }
      $inst setLocation $x $y
      incr moved
      break
    }
  }
  utl::info FLW 155 "$moved cells moved out of [llength $channels] macro channels"
  return $blockages
}

proc lift_channel_blockages {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}
