# ----------------------------------------------------------------------------
# bad_floorplan_top.tcl: placed top level with macro, channel and fence faults
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/mstg_top.tcl

read_physical $hardened_blocks
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# A pattern-buffer macro upright, its read port away from the sequencer
set macro [lindex [instances_of $pattern_master] 1]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

# The last site moved 30 um east, which widens its channel past the limit
set site [lindex [instances_of mstg_site] end]
lassign [$site getLocation] x y
$site setPlacementStatus PLACED
$site setLocation [expr {$x + round(30 * $dbu)}] $y
$site setPlacementStatus FIRM

# The soft blockages removed from the channels
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# A receiver cell moved out of its fence, and the write fence removed
set receiver [$block findRegion receiver]
set stray [lindex [[lindex [$receiver getGroups] 0] getInsts] 0]
lassign [$stray getLocation] x y
$stray setLocation [expr {$x - round(400 * $dbu)}] $y
set write [$block findRegion write]
foreach group [$write getGroups] {
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $write

write_db $::env(OUT)
