# ----------------------------------------------------------------------------
# fanout_tree.tcl: buffer trees by location on the few nets of very high fanout
# ----------------------------------------------------------------------------

# The gain buffering of repair_design -pre_placement groups a net's sinks by
# timing, not by place. On the top's core reset (4,281 sinks) its tree and
# the wire buffers after it ran back and forth across the die through 18
# buffers and 10.3 ns, and left 5 recovery endpoints up to -0.182 ns at ss
# (run 20). Here such a net is split by place first: its sinks are cut in
# halves across the longer side of their bounding box, twice a level, until
# a group holds at most the leaf size, and each group gets a buffer beside
# the sink nearest its centroid, so that every buffer stands on a legal row
# near its loads. repair_design then buffers the long wires between levels.

proc fanout_tree_pin_xy {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks as {term x y} are halved across the longer side of their box by the
# clock-gate split's own rule.
source flow/gate_split.tcl

# Places a new buffer at the sink nearest to the group's centroid.
proc fanout_tree_place {inst sinks} {
  set cx [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]]] / [llength $sinks]}]
  set cy [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]]] / [llength $sinks]}]
  set best ""
  set best_distance 0
  foreach sink $sinks {
    lassign $sink term x y
    set master [[$term getInst] getMaster]
    # A pin of a macro or site gives no legal row; its group's other sinks do.
    if {[$master isBlock]} continue
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best [lindex $sinks 0]
  }
  lassign [[[lindex $best 0] getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Builds the tree below a net and returns the number of buffers added.
proc fanout_tree_level {net sinks buffer_master leaf_size prefix} {
  global fanout_tree_count
  set block [ord::get_db_block]
  set groups [list $sinks]
  # Two cuts a level: up to four groups below each buffer
  for {set cut 0} {$cut < 2} {incr cut} {
    set next {}
    foreach group $groups {
      if {[llength $group] > $leaf_size} {
        lappend next {*}[gate_sinks_split $group]
      } else {
        lappend next $group
      }
    }
    set groups $next
  }
  foreach group $groups {
    set name "${prefix}_[incr fanout_tree_count]"
    set inst [odb::dbInst_create $block $buffer_master $name]
    set child [odb::dbNet_create $block ${name}_net]
    fanout_tree_place $inst $group
    foreach sink $group {
      set term [lindex $sink 0]
      $term disconnect
      $term connect $child
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $child
    if {[llength $group] > $leaf_size} {
      # The buffer stands in for its group one level up, and the group is
      # split again below it.
      fanout_tree_level $child $group $buffer_master $leaf_size $prefix
    }
  }
}

proc build_fanout_trees {min_fanout buffer leaf_size} {
  global fanout_tree_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  if {$master eq "NULL"} {
    utl::error FLW 150 "no master $buffer for the fanout trees"
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] < $min_fanout} continue
    # Clock nets are left to the clock tree.
    set clock 0
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
        break
      }
    }
    if {!$clock} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set sinks {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend sinks [list $term {*}[fanout_tree_pin_xy $term]]
      }
    }
    set fanout_tree_count 0
    set prefix "fanout_[string map {[ _ ] _ . _ / _ \\ {}} [$net getName]]"
    fanout_tree_level $net $sinks $master $leaf_size $prefix
    utl::info FLW 151 "[$net getName]: [llength $sinks] sinks under $fanout_tree_count buffers by location"
  }
  if {![llength $nets]} {
    utl::warn FLW 152 "no net with $min_fanout or more sinks"
  }
}
