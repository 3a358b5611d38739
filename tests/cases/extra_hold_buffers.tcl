# ----------------------------------------------------------------------------
# extra_hold_buffers.tcl: site database with a hold buffer per flop
# ----------------------------------------------------------------------------

# One delay cell beside every flip-flop, named the way repair_timing names
# its hold buffers, as if hold repair had run on an unbalanced tree.
read_db $::env(DB)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]

set next 0
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^hold(\d+)$} [$inst getName] -> index]} {
    set next [expr {max($next, $index + 1)}]
  }
  if {[regexp {__(s|e|se)?df} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach flop $flops {
  set buffer [odb::dbInst_create $block $master hold$next]
  lassign [$flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr next
}
puts "[llength $flops] hold buffers added"
write_db $::env(OUT)
